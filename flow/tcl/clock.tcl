if {![info exists ::root_gates_moved]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # root gates to the core_clk pin, side by side in the first two rows, so that the
  # ungated part of the tree is short. detailed_placement after the tree legalizes them.
  set clock_net [[$block findBTerm core_clk] getNet]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [$block getCoreArea]
  set row_height [expr {int(0.27 * $dbu)}]
  set root_gates {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    if {![string match "u_gate_*" [$inst getName]]} continue
    lappend root_gates $inst
  }
  if {[llength $root_gates] != 5} {
    utl::error FLW 921 "[llength $root_gates] root clock gates on core_clk, not 5"
  }
  set x [expr {$pin_x - int(2.0 * $dbu)}]
  set row 0
  foreach inst $root_gates {
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$row == 1} { set x [expr {$x + [[$inst getMaster] getWidth]}] }
    set row [expr {1 - $row}]
    utl::info FLW 922 "root gate [$inst getName] at the clock pin"
  }

  # each macro gate drives its macro clock pin directly, where ICGx1 gave a 400 ps
  # slew. It is sized up before the tree, so that the tree builder balances the
  # macro branches with their real delay.
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match "ICG*" [[$gate getMaster] getName]]} {
      utl::error FLW 923 "[$inst getName] has no clock gate of its own"
    }
    $gate swapMaster $gate_master
  }
  set ::root_gates_moved 1
  return
}

# port budgets follow the mean clock arrival, so the constraints are read again before repair
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# hold only. Setup repair took about 10 s a move here and stalled near -108 ps on clock
# gate enables, which sizing alone does not mend, so setup is left to the routed ECO.
# the platform bars every xp cell, the hold buffers (HB) among them, which leaves
# only full-size buffers of about 12 ps each for hold at the fast corner
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
