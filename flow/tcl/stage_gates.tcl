# A stage gate of several hundred registers gets a tree of five levels below it, so its
# enable is checked some 200 ps ahead of the registers. Each gate's registers are halved
# by location until a group holds at most STAGE_GATE_LOAD registers within STAGE_GATE_SPAN
# um (width plus height), and each group gets a clone of the gate at its centre. The span
# bound keeps the leaf nets short, whose slew the tree builder's own clustering left at up
# to 160 ps where a group stretched across a bank. The gates are cloned ahead of scan
# stitching, so that the chains follow the clones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {int(0.27 * $dbu)}]

proc split_sinks {sinks load_limit span_limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $load_limit && $width + $height <= $span_limit} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $load_limit $span_limit] \
            [split_sinks [lrange $sorted $cut end] $load_limit $span_limit]]
}

set load_limit $::env(STAGE_GATE_LOAD)
set clone_master [[ord::get_db] findMaster $::env(STAGE_GATE)]
set stage_gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  if {[string match "u_gate_*" [$inst getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] isBlock]} { set sinks {}; break }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks]} { lappend stage_gates [list $inst $output $sinks] }
}

set clones 0
foreach entry $stage_gates {
  lassign $entry gate output sinks
  set groups [split_sinks $sinks $load_limit [expr {int($::env(STAGE_GATE_SPAN) * $dbu)}]]
  $gate swapMaster $clone_master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $clone_master "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      foreach pin {CLK ENA SE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$inst findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / $row_height * $row_height + [$core yMin] % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 927 "[llength $stage_gates] stage gates, $clones clones of at most $load_limit registers within $::env(STAGE_GATE_SPAN) um"
