proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# free sites
# a run of abutting fillers in one row is free; a new cell takes the nearest stretch of whole fillers
# as wide as itself, so that no filler is added and no other cell moves
proc filler_runs {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x [$inst getBBox] $inst]
    }
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x box inst
      if {$x != $end && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [$box xMax]
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  return $runs
}

proc take_gap {width x y} {
  global runs
  set best {}
  set best_distance 1e18
  set index 0
  foreach run $runs {
    set count [llength $run]
    for {set first 0} {$first < $count} {incr first} {
      set left [[[lindex $run $first] getBBox] xMin]
      for {set last $first} {$last < $count} {incr last} {
        set span [expr {[[[lindex $run $last] getBBox] xMax] - $left}]
        if {$span >= $width} {
          break
        }
      }
      if {$last == $count || $span != $width} {
        continue
      }
      lassign [[lindex $run $first] getLocation] rx ry
      set d [distance $x $y [expr {$rx + $width / 2}] $ry]
      if {$d < $best_distance} {
        set best [list $index $first $last]
        set best_distance $d
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "no free stretch of width $width in the rows"
  }
  lassign $best index first last
  set run [lindex $runs $index]
  set taken [lrange $run $first $last]
  set runs [lreplace $runs $index $index [lrange $run 0 [expr {$first - 1}]] [lrange $run [expr {$last + 1}] end]]
  set place [concat [[lindex $taken 0] getLocation] [[lindex $taken 0] getOrient]]
  foreach inst $taken {
    odb::dbInst_destroy $inst
  }
  return $place
}
