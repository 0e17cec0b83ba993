# SDC of a timing model, read without the neighbours' drivers and loads

# Every set_driving_cell and set_load line is left out of the copy that the session reads, since
# the level above times the block with its own drivers and loads and none of ours may end up in
# the model's arcs. A file that the SDC sources is read as it stands, so it must leave them out
# itself (SDC_NO_BOUNDARY in the bank's boundary constraints).
proc read_model_sdc {sdc copy} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set target [open $copy w]
  foreach line $lines {
    if {[regexp {^\s*set_(driving_cell|load)\s} $line]} continue
    puts $target $line
  }
  close $target
  read_sdc $copy
}
