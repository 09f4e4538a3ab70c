read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.4f [expr {double($value) / $::units}]
}

# edge of a pin shape on the die outline, or inside when it touches none
proc edge {box outline} {
  set touching {}
  if {[$box xMin] <= [$outline xMin]} { lappend touching west }
  if {[$box xMax] >= [$outline xMax]} { lappend touching east }
  if {[$box yMin] <= [$outline yMin]} { lappend touching south }
  if {[$box yMax] >= [$outline yMax]} { lappend touching north }
  if {![llength $touching]} {
    return inside
  }
  return [join $touching ,]
}

# the level's own signal pins
# x and y are the centre of each shape, in um from the die origin; the supply pins are the abstract's straps
set file [open $::env(HANDOFF_PINS) w]
puts $file "port\tdirection\tedge\tlayer\tx\ty"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list [$bterm getName] [string tolower [$bterm getIoType]] [edge $box $die] \
        [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]] \t]
      incr shapes
    }
  }
  if {!$shapes} {
    puts $file [join [list [$bterm getName] [string tolower [$bterm getIoType]] none none {} {}] \t]
  }
}
close $file

# partition instances and their pins in the unit, with the net that each pin is on
if {[info exists ::env(HANDOFF_INSTANCES)]} {
  set file [open $::env(HANDOFF_INSTANCES) w]
  puts $file "instance\tmaster\torientation\tstatus\tx\ty\twidth\theight\tport\tedge\tlayer\tpin_x\tpin_y\tnet"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set place [list [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
      [microns [$outline xMin]] [microns [$outline yMin]] [microns [$outline getDX]] [microns [$outline getDY]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      set box [$iterm getBBox]
      set layer -
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [[$geometry getTechLayer] getName]
        }
      }
      puts $file [join [concat $place [list [[$iterm getMTerm] getName] [edge $box $outline] $layer \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] $name]] \t]
    }
  }
  close $file
}
