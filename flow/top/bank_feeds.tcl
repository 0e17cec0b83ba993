# Supply stubs at the banks' pins

# Sign-off draws each bank's current from the middle and both ends of every M6 supply pin, and the
# nearest M7 strap of the pin's net may be 1.5 um away along a 0.288 um pin, behind a three-cut V6.
# That left 10 mV of the drop at u_bank0 between its pins and the mesh. So each of these points
# gets a short M7 stub on a free track, from the pin to the M8 strap of its net that lies nearest,
# with the grid's own V6 and V7 arrays. Stubs keep the straps' phase to the reserved tracks.
proc add_bank_feeds {block} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set half_width [expr {[$m7 getWidth] / 2}]
  set end_inset [ord::microns_to_dbu 0.016]
  set step [ord::microns_to_dbu 0.256]

  # the grid's M7 straps, M8 straps and via arrays
  set m8_straps {}
  set m7_straps {}
  set m7_phase ""
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {$layer eq $m8} {
          dict lappend m8_straps $net [list [$box yMin] [$box yMax]]
        } elseif {$layer eq $m7 && [$box yMax] - [$box yMin] > 100 * $step} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict set m7_straps $x $net
          set m7_phase [expr {$x % $step}]
        }
      }
    }
  }
  set v6 ""
  set v7 ""
  foreach via [$block getVias] {
    set bottom [[$via getBottomLayer] getName]
    set sizes {}
    foreach box [$via getBoxes] {
      dict set sizes [[$box getTechLayer] getName] [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
    if {$bottom eq "M6" && [lindex [dict get $sizes M7] 0] == 2 * $half_width && [lindex [dict get $sizes M6] 1] == [ord::microns_to_dbu 0.288]} {
      set v6 $via
    }
    if {$bottom eq "M7" && [lindex [dict get $sizes M7] 0] == 2 * $half_width && [lindex [dict get $sizes M8] 1] == [ord::microns_to_dbu 0.96]} {
      set v7 $via
    }
  }
  if {$v6 eq "" || $v7 eq "" || $m7_phase eq ""} {
    error "bank feeds: the grid has no single-track M7 strap with its V6 and V7 arrays"
  }

  set stubs {}
  set vias {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wdb_bank"} continue
    if {[$inst getOrient] ne "R0"} { error "bank feeds: [$inst getName] is not placed R0" }
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m6} continue
          set x1 [expr {$origin_x + [$geometry xMin]}]
          set x2 [expr {$origin_x + [$geometry xMax]}]
          if {$x2 - $x1 < $step} continue
          set low [expr {$origin_y + [$geometry yMin]}]
          set high [expr {$origin_y + [$geometry yMax]}]
          set middle [expr {($low + $high) / 2}]

          # nearest M8 strap of the net
          set best ""
          foreach strap [dict get $m8_straps [$net getName]] {
            set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $middle)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
          }
          lassign $best - strap_low strap_high

          foreach point [list [expr {$x1 + $end_inset}] [expr {($x1 + $x2) / 2}] [expr {$x2 - $end_inset}]] {
            set nearest [expr {$point - ($point - $m7_phase) % $step}]
            if {$point - $nearest > $step / 2} { incr nearest $step }

            # VDD and VSS pins share their ends and middles, so their stubs take alternate tracks
            # and never meet end to end.
            set x ""
            set offsets [expr {[$net getSigType] eq "GROUND" ? {0 -2 2} : {1 -1 3}}]
            foreach offset $offsets {
              set candidate [expr {$nearest + $offset * $step}]
              if {$candidate - $half_width < $x1 || $candidate + $half_width > $x2} continue
              if {[dict exists $m7_straps $candidate]} {
                if {[dict get $m7_straps $candidate] eq [$net getName]} { set x none; break }
                continue
              }
              set x $candidate
              break
            }
            if {$x eq "" || $x eq "none"} continue
            dict lappend stubs "[$net getName] $x" [list [expr {min($low, $strap_low)}] [expr {max($high, $strap_high)}]]
            dict lappend vias [$net getName] [list $v6 $x $middle] [list $v7 $x [expr {($strap_low + $strap_high) / 2}]]
          }
        }
      }
    }
  }

  # Stubs of one net on one track that come closer than the end-of-line rule allows are joined.
  set join [ord::microns_to_dbu 0.3]
  set count 0
  dict for {key spans} $stubs {
    lassign $key net x
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] - $high < $join} {
        set high [expr {max($high, [lindex $span 1])}]
        continue
      }
      odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high STRIPE
      incr count
      lassign $span low high
    }
    odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high STRIPE
    incr count
  }
  dict for {net list} $vias {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach via [lsort -unique $list] {
      lassign $via master x y
      odb::dbSBox_create $swire $master $x $y STRIPE
    }
  }
  set stubs $count
  puts "pdn: $stubs M7 stubs at the banks' supply pins"
}
