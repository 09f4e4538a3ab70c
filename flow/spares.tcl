# spare groups of a level (specification, Spare cells)
# SPARE_CELLS lists role:cell:count, SPARE_GROUPS the number of groups (0: as few as SPARE_RADIUS
# allows). Every input of a group is tied to the group's own low tie cell, and no output is loaded.
# In a routed database (fill) each cell takes the nearest stretch of whole fillers of its width; in a
# legal placement without fill (space) it takes the nearest free stretch of sites, and is held there.

proc spare_segments {path} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set out [open $path w]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach macro $blocks {
      if {[$macro yMin] >= [$box yMax] || [$macro yMax] <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach stretch $stretches {
        lassign $stretch x0 x1
        if {[$macro xMin] > $x0} {
          lappend cut [list $x0 [expr {min($x1, [$macro xMin])}]]
        }
        if {[$macro xMax] < $x1} {
          lappend cut [list [expr {max($x0, [$macro xMax])}] $x1]
        }
      }
      set stretches $cut
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$x1 > $x0} {
        puts $out [format "%.3f %.3f %.3f" $y [expr {double($x0) / $units}] [expr {double($x1) / $units}]]
      }
    }
  }
  close $out
}

# free stretches of sites between placed cells, by row
proc free_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set free {}
  dict for {y spans} $rows {
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span $spans {
      lassign $span x0 x1 site orient
      set start $x0
      foreach cell $cells {
        lassign $cell a b
        if {$b <= $start || $a >= $x1} {
          continue
        }
        if {$a > $start} {
          lappend free [list $y $start $a $site $orient]
        }
        set start [expr {max($start, $b)}]
      }
      if {$x1 > $start} {
        lappend free [list $y $start $x1 $site $orient]
      }
    }
  }
  return $free
}

proc take_space {width x y} {
  global free_stretches
  set best {}
  set best_distance 1e18
  set index 0
  foreach stretch $free_stretches {
    lassign $stretch ry a b site orient
    if {$b - $a >= $width} {
      set left [expr {$a + (max(0, min($x - $width / 2, $b - $width) - $a) / $site) * $site}]
      set d [expr {abs($left + $width / 2 - $x) + abs($ry - $y)}]
      if {$d < $best_distance} {
        set best [list $index $left]
        set best_distance $d
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "no free stretch of width $width in the rows"
  }
  lassign $best index left
  lassign [lindex $free_stretches $index] ry a b site orient
  set parts {}
  if {$left > $a} {
    lappend parts [list $ry $a $left $site $orient]
  }
  if {$b > $left + $width} {
    lappend parts [list $ry [expr {$left + $width}] $b $site $orient]
  }
  set free_stretches [lreplace $free_stretches $index $index {*}$parts]
  return [list $left $ry $orient]
}

proc spare_pin {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "no pin $name on [$inst getName]"
}

proc spare_groups {mode report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set db [ord::get_db]

  # group places
  set segments $::env(BUILD_DIR)/spare_rows.txt
  set places $::env(BUILD_DIR)/spare_places.txt
  spare_segments $segments
  puts [exec $::env(PYTHON) flow/spare_sites.py --segments $segments --groups $::env(SPARE_GROUPS) \
    --radius $::env(SPARE_RADIUS) --out $places]
  set targets {}
  set lines [open $places]
  while {[gets $lines line] >= 0} {
    lappend targets $line
  }
  close $lines

  # cells of a group
  set kinds {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] role cell count
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell for the spare role $role"
    }
    lappend kinds [list $role $master $count]
  }

  if {$mode eq "space"} {
    set ::free_stretches [free_rows]
  }

  set log [open $report w]
  puts $log [format "%-24s %-22s %9s %9s" instance cell x y]
  set index 0
  set spare_insts {}
  foreach target $targets {
    lassign $target tx ty
    set group [format spare_g%02d $index]
    set x [expr {round($tx * $units)}]
    set y [expr {round($ty * $units)}]
    set insts {}
    foreach kind $kinds {
      lassign $kind role master count
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master ${group}_${role}_$n]
        lappend insts $inst
      }
    }

    # places
    if {$mode eq "fill"} {
      foreach inst $insts {
        lassign [take_gap [[$inst getMaster] getWidth] $x $y] gx gy orient
        $inst setOrient $orient
        $inst setLocation $gx $gy
        $inst setPlacementStatus PLACED
      }
    } else {
      foreach inst $insts {
        lassign [take_space [[$inst getMaster] getWidth] $x $y] gx gy orient
        $inst setOrient $orient
        $inst setLocation $gx $gy
        $inst setPlacementStatus FIRM
      }
    }

    # ties
    set tie [odb::dbNet_create $block ${group}_tie_lo]
    foreach inst $insts {
      set cell [[$inst getMaster] getName]
      if {[string match TIELO* $cell]} {
        [spare_pin $inst L] connect $tie
      }
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie
        }
      }
    }
    $tie setDoNotTouch 1
    foreach inst $insts {
      $inst setDoNotTouch 1
      lassign [$inst getLocation] ix iy
      puts $log [format "%-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($ix) / $units}] [expr {double($iy) / $units}]]
      lappend spare_insts $inst
    }
    incr index
  }
  close $log
  return $spare_insts
}
