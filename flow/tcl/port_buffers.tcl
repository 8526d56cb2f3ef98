set block [ord::get_db_block]
set core [$block getCoreArea]

# output port buffers at their pins
# Placement leaves an output buffer next to its register, up to 150 um from the pin. The
# block's timing model adds the top's load as if it sat on the buffer, where the block has
# the wire's resistance in between, so each buffer is moved to its pin and the longer net
# in front of it is repaired.
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    set master [$buffer getMaster]
    if {![string match "BUF*" [$master getName]]} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
  }
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 918 "placement violations after the port buffers [check_placement -verbose]"
