if {![info exists ::clock_tree_prepared]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # root gates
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

  # root gate enables
  # A root gate's clock arrives some 300 ps before the registers', so its enable (the gate's
  # register ORed with the reset) has that much less time. The OR gate drives the enable pin
  # without the placer's wire buffers and takes both inputs from the heads of their buffer
  # trees, the reset's deepest among them. It is moved beside its gate after the tree, since
  # the tree builder moves each gate to the centre of the net it drives.
  proc unbuffered {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }
  proc remove_unloaded_buffers {block} {
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst [$block getInsts] {
        if {![string match "BUF*" [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
  foreach gate $root_gates {
    set enable [$gate findITerm ENA]
    set source [unbuffered [$enable getNet]]
    $enable disconnect
    $enable connect $source
    set logic [[$source getFirstOutput] getInst]
    foreach iterm [$logic getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input_source [unbuffered [$iterm getNet]]
      $iterm disconnect
      $iterm connect $input_source
    }
    utl::info FLW 929 "[$gate getName] enabled by [$logic getName]"
  }
  remove_unloaded_buffers $block

  # ungated branch behind a buffer of its own
  # The tree builder takes every sink of the port's net to one depth, the root gates beside
  # the pin as deep as the registers across the core. Everything but the root gates moves
  # behind one buffer at the pin, so that the root gates are clocked first and the ungated
  # branch is balanced against the gated ones as a subtree.
  set ungated_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $root_gates} { lappend ungated_loads $iterm }
  }
  set ungated_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] ungated_clock_buffer]
  set ungated_net [odb::dbNet_create $block core_clk_ungated]
  $ungated_net setSigType CLOCK
  foreach iterm $ungated_loads {
    $iterm disconnect
    $iterm connect $ungated_net
  }
  [$ungated_buffer findITerm A] connect $clock_net
  [$ungated_buffer findITerm Y] connect $ungated_net
  $ungated_buffer setLocation $pin_x [$core yMin]
  $ungated_buffer setPlacementStatus PLACED
  utl::info FLW 928 "[llength $ungated_loads] ungated clock loads behind [$ungated_buffer getName]"

  # each macro gate drives its macro clock pin directly, where ICGx1 gave a 400 ps
  # slew. It is sized up and placed at the pin before the tree, so that the tree builder
  # balances the macro branches with their real delay.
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
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] [expr {$pin_y / $row_height * $row_height}]
    $gate setPlacementStatus PLACED
  }
  foreach inst $root_gates { $inst swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_GATE)] }

  # the enables' nets changed above
  estimate_parasitics -placement
  repair_design

  set ::clock_tree_prepared 1
  return
}

# root gate enables beside their gates
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match "u_gate_*" [$gate getName]] || ![string match "ICG*" [[$gate getMaster] getName]]} continue
  set logic [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y
  $logic setLocation $gate_x [expr {$gate_y + int(0.27 * [$block getDbUnitsPerMicron])}]
  $logic setPlacementStatus PLACED
  utl::info FLW 930 "[$logic getName] placed beside [$gate getName]"
}
detailed_placement
source flow/tcl/setup.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
repair_design

# port budgets follow the mean clock arrival, so the constraints are read again before repair
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# useful skew
# The registers that launch the worst paths sit behind root gates and see their clock up to
# 150 ps after the ungated registers that capture them. Each takes its clock one level up the
# tree where both its sides gain, as in the routed ECO, here with the 100 ps that global
# routing took from these paths in the seventh pass, and before repair so that repair sees it.
source flow/tcl/eco_procs.tcl
set ::eco_tag skew
set ::eco_leaves_removed 0
useful_skew slow 100 -15 72
estimate_parasitics -placement

# setup, then hold
# Setup repair runs about 13 s a move at this size, so it is bounded, and the rest is left
# to global routing and the routed ECO. Hold is repaired here on placement parasitics,
# where a buffer takes about 0.1 s, and what is left on global-route parasitics afterwards,
# where a buffer took 1 s. Hold repair is bounded by its buffer count, since it ignores
# -max_iterations: from 19,309 endpoints and -62.9 ns it reached -98 ps with about 2,700
# buffers, and then added some 850 buffers every 1,000 moves with no gain. Reaching the
# bound stops it with RSZ-0060, which is an error, so the rest of the stage goes on.
# the platform bars every xp cell, the hold buffers (HB) among them, which leaves
# only full-size buffers of about 12 ps each for hold at the fast corner
repair_timing_helper -setup -max_iterations 100
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  utl::warn FLW 931 "hold repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
