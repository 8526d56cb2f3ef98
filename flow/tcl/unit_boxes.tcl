read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set boxes [open $::env(UNITS_BOXES) w]

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# macros and logic cells; filler, decap and tap cells are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $boxes "macro [$inst getName] $corners"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts $boxes "cell [$inst getName] $corners"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $boxes "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes
