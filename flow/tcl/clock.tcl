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

# ungated branch near the mean
# The tree builder pads the ungated registers (root gate enables, reset synchronizers, the
# link's port registers) to the latest gated branch, about 85 ps after the mean at the slow
# corner. That costs the paths from these registers into clock gate enables, and takes the
# port registers outside their skew bound, so buffers of the padding chain are taken out
# until the branch arrives near the mean.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  return ""
}

set padding {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set chain {}
  set load $iterm
  while {$load ne "" && [string match "delaybuf_*" [[$load getInst] getName]]} {
    lappend chain [$load getInst]
    set load [single_load [[[$load getInst] findITerm Y] getNet]]
  }
  if {[llength $chain] > [llength $padding]} {
    set padding $chain
    set branch_root [$load getInst]
  }
}
if {[llength $padding] < 2} {
  utl::error FLW 924 "no padding chain on core_clk"
}

set ungated {}
set front [list $branch_root]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match "BUF*" $master]} {
        lappend next $sink
      } elseif {[$sink isBlock] == 0 && ![string match "ICG*" $master]} {
        dict set ungated [string map {\\ {}} [$sink getName]] 1
      }
    }
  }
  set front $next
}

lassign [::clock_arrival::measure core_clk] name pins means
set mean [dict get $means slow]
set branch_times {}
dict for {pin corners} $pins {
  if {[dict exists $ungated [string map {\\ {}} [get_name [$pin instance]]]]} {
    lappend branch_times [dict get $corners slow]
  }
}
if {![llength $branch_times]} {
  utl::error FLW 925 "no register arrival found below [$branch_root getName]"
}
set branch_mean [expr {[tcl::mathop::+ {*}$branch_times] / [llength $branch_times]}]
proc arrival_at {inst} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A] vertices] 0] rise]
  return [dict get $times core_clk slow]
}
set step [expr {([arrival_at $branch_root] - [arrival_at [lindex $padding 0]]) / [llength $padding]}]
# the routed tree has read this branch about 40 ps later against the mean than this
# estimate, so the branch is aimed 30 ps before the mean
set target [expr {$mean - 30e-12}]
set count [expr {min([llength $padding] - 1, max(0, round(($branch_mean - $target) / $step)))}]
utl::info FLW 926 [format "ungated branch: %d registers at %.1f ps against the mean of %.1f ps, %d of %d padding buffers of %.1f ps removed" \
  [llength $branch_times] [expr {$branch_mean * 1e12}] [expr {$mean * 1e12}] $count [llength $padding] [expr {$step * 1e12}]]

# each removed buffer's load moves to the clock port's net
set port_net [[$block findBTerm core_clk] getNet]
foreach inst [lrange $padding 0 [expr {$count - 1}]] {
  set output [[$inst findITerm Y] getNet]
  set load [single_load $output]
  $load disconnect
  $load connect $port_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

# port budgets follow the mean clock arrival, so the constraints are read again before repair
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
