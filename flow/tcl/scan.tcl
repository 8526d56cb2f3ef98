set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# the driver of a net, through buffers and inverters, as an iterm or a bterm
proc ::scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc ::scan_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [::scan_source $net]
    if {$source eq ""} { return "" }
    if {[::is_bterm $source]} { return [$source getName] }
    set inst [$source getInst]
    if {![string match "ICG*" [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

proc ::is_bterm {object} {
  return [string match "*dbBTerm" $object]
}

proc ::is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]
}

set placed 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [$inst isPlaced]} { set placed 1; break }
}

if {!$placed} {
  # scan flops after the floorplan
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "DFFASRH*" $master]} {
      utl::error FLW 911 "[$inst getName] has an asynchronous set or reset and no scan twin"
    }
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  utl::info FLW 910 "$swapped flops swapped to scan flops"

  # clock gates that synthesis tied off, and their tie cells
  set rewired 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set source [::scan_source [$enable getNet]]
    if {$source eq "" || [::is_bterm $source]} continue
    if {![string match "TIELO*" [[[$source getInst] getMaster] getName]]} continue
    set tie_net [$enable getNet]
    $enable disconnect
    $enable connect $scan_en
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $tie_net
    }
    incr rewired
  }
  utl::info FLW 912 "$rewired inferred clock gates joined to scan_en"
  return
}

source flow/tcl/stage_gates.tcl

# chains after global placement, 15 on core_clk and one on mgmt_clk
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![::is_scan_flop $inst]} continue
  set clock [::scan_clock [$inst findITerm CLK]]
  if {$clock ni {core_clk mgmt_clk}} {
    utl::error FLW 913 "[$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# every synchronizer is an sq_sync, whose first_stage register must be followed in its
# chain by the one flop that it feeds, or the chain would load the first stage
proc ::flops_fed_by {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[::is_scan_flop $load]} {
      if {$pin eq "D"} { lappend found $load }
    } elseif {$depth > 0 && ![[$load getMaster] isBlock]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[::flops_fed_by [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set follower [dict create]
set followed [dict create]
foreach inst $flops {
  if {![string match "*_sync.first_stage*" [$inst getName]]} continue
  set next [::flops_fed_by [[$inst findITerm QN] getNet] 2]
  if {[llength $next] != 1} {
    utl::error FLW 914 "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follower $inst $next
  dict set followed $next $inst
}
utl::info FLW 915 "[dict size $follower] synchronizer first stages kept ahead of their second stage"

proc ::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains follow the clock tree: flops of one clock gate (one leaf clock net before the
# tree) stay together, so that neighbours in a chain share a branch and shift paths need
# hold repair only where a chain passes from one gate to the next. Each gate's flops run
# in 10 um columns, north and south in turn, and gates follow their centres west to east.
proc ::order_chains {units count dbu} {
  set by_net [dict create]
  foreach unit $units { dict lappend by_net [lindex $unit 3] $unit }
  set centres {}
  dict for {net members} $by_net {
    set x 0
    set y 0
    foreach unit $members {
      incr x [lindex $unit 1]
      incr y [lindex $unit 2]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set column [expr {10 * $dbu}]
  set ordered {}
  foreach centre [lsort -integer -index 1 [lsort -integer -index 2 $centres]] {
    set keyed {}
    foreach unit [dict get $by_net [lindex $centre 0]] {
      set band [expr {[lindex $unit 1] / $column}]
      set y [lindex $unit 2]
      if {$band % 2} { set y [expr {-$y}] }
      lappend keyed [list $unit $band $y]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }
  }

  set total [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order {}
    foreach unit [lrange $ordered $first $last] { lappend order {*}[lindex $unit 0] }
    lappend chains $order
  }
  return $chains
}

set dbu [$block getDbUnitsPerMicron]
foreach clock {core_clk mgmt_clk} { set units($clock) {} }
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  set group [list $inst]
  set last $inst
  while {[dict exists $follower $last]} {
    set last [dict get $follower $last]
    lappend group $last
  }
  lassign [::center $inst] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lappend units([dict get $domain $inst]) [list $group $x $y $leaf]
}
set chains [concat [::order_chains $units(core_clk) [expr {$chain_count - 1}] $dbu] [::order_chains $units(mgmt_clk) 1 $dbu]]

# stitching: scan_in[i] to the head, each QN to the next SI, and scan_out[i] from the tail
# through an AND with scan_en, so that scan_out stays low in functional mode
set scan_en_net [[[lindex $flops 0] findITerm SE] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  set driven $out_net
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set driven [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $scan_en_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $driven
  lassign [::center [lindex $chain end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 916 "chain $index: [llength $chain] flops on [dict get $domain [lindex $chain 0]]"
  incr index
}

# port buffers
# buffer_ports passed over the scan ports, which were unread or tied until the chains were
# stitched, so each gets its own buffer here at its pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction number]} continue
  set net [$term getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$number"]
  set inner [odb::dbNet_create $block "scan_${direction}_inner_$number"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 917 "port buffer on $name"
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
global_connect
