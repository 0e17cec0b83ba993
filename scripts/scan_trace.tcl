# Scan chains and clock roots traced through a database

# The output net of a buffer or inverter, with 1 for an inverter, or NULL for any other cell.
proc pass_through {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential]} {
    return NULL
  }
  if {[string match INV* $name] || [string match CKINV* $name]} {
    set invert 1
  } elseif {[string match BUF* $name] || [string match HB* $name] || [string match CKBUF* $name]} {
    set invert 0
  } else {
    return NULL
  }
  set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  if {[llength $outputs] != 1} {
    return NULL
  }
  list [[lindex $outputs 0] getNet] $invert
}

# Chain elements that a net reaches through buffers and inverters: {port NAME INVERT},
# {flop INST INVERT} at an SI pin, {latch INST INVERT} at a lockup latch's D pin, or
# {block ITERM INVERT} at a block's scan_in pin.
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net invert
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $invert]
        }
      } elseif {[string match DLL* [[$inst getMaster] getName]] || [string match DHL* [[$inst getMaster] getName]]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst $invert]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $invert]
        }
      } else {
        set next [pass_through $iterm]
        if {$next ne "NULL"} {
          lappend pending [list [lindex $next 0] [expr {$invert ^ [lindex $next 1]}]]
        }
      }
    }
  }
  return $found
}

# Follows the chain from a scan_in port to its end. The result holds flops (in shift order),
# latches (each lockup latch with the flop before it), blocks (the scan_in pins passed),
# inversions (buffers and inverters that invert, and every flop, since a scan flop drives the
# chain from QN), end (the scan_out port) and error (empty for a whole chain). A latch passes
# its D to Q and adds no shift cycle.
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set result [dict create flops {} latches {} blocks {} inversions 0 end "" error ""]
  set seen {}
  set last $port
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      dict set result error "branches or stops after $last ([llength $next] successors)"
      return $result
    }
    lassign [lindex $next 0] kind object invert
    dict incr result inversions $invert
    if {$kind eq "port"} {
      dict set result end $object
      return $result
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      dict lappend result blocks "[$inst getName]/$pin"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      set last "[$inst getName]/$pin"
      continue
    }
    if {$kind eq "latch"} {
      if {[dict exists $seen $object]} {
        dict set result error "meets [$object getName] a second time"
        return $result
      }
      dict set seen $object 1
      dict lappend result latches [list $object [lindex [dict get $result flops] end]]
      set net [[$object findITerm Q] getNet]
      set last [$object getName]
      continue
    }
    if {[dict exists $seen $object]} {
      dict set result error "meets [$object getName] a second time"
      return $result
    }
    dict set seen $object 1
    dict lappend result flops $object
    dict incr result inversions
    set net [[$object findITerm QN] getNet]
    set last [$object getName]
  }
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
