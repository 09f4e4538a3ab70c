# the flat timing session sources this ahead of its verdict, with its reports folder, summary,
# partition instances and owner_of procedure in place

# owners and their kinds
# a register belongs to its partition instance or to the top, and a partition's kind is its master
set owner_kinds [dict create top top]
foreach instance $partitions {
  dict set owner_kinds $instance [get_property [get_cells $instance] ref_name]
}
set owner_registers [dict create]
foreach cell [all_registers -cells] {
  dict lappend owner_registers [owner_of [get_full_name $cell] $partitions] $cell
}

proc crossing_kind {from to owner_kinds} {
  if {$from eq $to} {
    return inside:[dict get $owner_kinds $from]
  }
  return [dict get $owner_kinds $from]>[dict get $owner_kinds $to]
}

# kinds that must have a path
# two owners are joined where a net at a partition pin has its driver in one and a load in the other;
# every owner also has paths inside itself
set expected [lsort -unique [lmap owner [dict keys $owner_kinds] { crossing_kind $owner $owner $owner_kinds }]]
set outer_nets [get_nets -quiet -of_objects [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]]
foreach net $outer_nets {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set owner [owner_of [get_full_name $pin] $partitions]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $owner
    } else {
      lappend loads $owner
    }
  }
  foreach from [lsort -unique $drivers] {
    foreach to [lsort -unique $loads] {
      if {$from ne $to} {
        lappend expected [crossing_kind $from $to $owner_kinds]
      }
    }
  }
}
set expected [lsort -unique $expected]

# worst path of each kind
# every ordered pair of owners is searched, so a kind that no net joins directly still shows
set sides {setup max hold min}
set worst [dict create]
dict for {check side} $sides {
  dict for {from launch} $owner_registers {
    dict for {to capture} $owner_registers {
      set paths [find_timing_paths -path_delay $side -from $launch -to $capture]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set kind [crossing_kind $from $to $owner_kinds]
      if {![dict exists $worst $check $kind] || $slack < [lindex [dict get $worst $check $kind] 0]} {
        dict set worst $check $kind [list $slack [get_property $path startpoint] [get_property $path endpoint]]
      }
      if {$kind ni $expected} {
        lappend expected $kind
      }
    }
  }
}

# clock paths of each worst path
# the same two pins are also reported for the other check, which times each clock path at its other
# extreme, so that the spread of the unshared clock path can be read from the pair
set file [open $reports/credit.rpt w]
foreach kind $expected {
  dict for {check side} $sides {
    if {![dict exists $worst $check $kind]} {
      puts $summary "credit $check $kind none"
      continue
    }
    lassign [dict get $worst $check $kind] slack start end
    set other [expr {$side eq "max" ? "min" : "max"}]
    foreach {label path_side} [list worst $side other $other] {
      with_output_to_variable text {
        report_checks -path_delay $path_side -format full_clock_expanded -digits 2 -from $start -to $end
      }
      puts $file "==== $check $kind $label"
      puts $file $text
    }
    set names [lmap pin [list $start $end] { get_full_name [get_cells -of_objects $pin] }]
    puts $summary [format "credit %s %s %.2f %s %s" $check $kind $slack {*}$names]
  }
}
close $file
