proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  if {![info exists ::env(RESULTS_DIR)]} { fail "no $name and no RESULTS_DIR" }
  return $::env(RESULTS_DIR)/$default
}

proc existing {path} {
  if {![file isfile $path]} { fail "$path not found" }
  if {[file size $path] == 0} { fail "$path is empty" }
  return $path
}

set workloads {full FULL_VCD quarter QUARTER_VCD idle IDLE_VCD}
set database [existing [input POWER_DB 6_final.odb]]
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) eq "1"}]
if {!$estimate} { set spef [existing [input POWER_SPEF 6_final.spef]] }
set sdc [existing [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]]
set scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "barasat_sq_tb/dut"}]

# stated macro figures from the limits
set limits [existing [expr {[info exists ::env(POWER_LIMITS)] ? $::env(POWER_LIMITS) : "signoff/barasat_sq.limits.toml"}]]
set channel [open $limits]
set text [read $channel]
close $channel
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $text -> table]} { fail "no macro_mw table in $limits" }
set stated [dict create]
foreach entry [split $table ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> macro milliwatts]} { fail "unparsed macro_mw entry '$entry' in $limits" }
  dict set stated $macro $milliwatts
}

if {![info exists ::env(POWER_WORKLOAD)]} {
  # each workload in a session of its own, so that no activity is left over from the one before
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]
  set figures [dict create]
  foreach {workload variable} $workloads {
    set ::env(POWER_WORKLOAD) $workload
    set ::env(POWER_VCD) [existing [input $variable ""]]
    puts "workload $workload: $::env(POWER_VCD)"
    set session [open "|[list $executable -exit -no_splash -no_init -threads $threads [info script]] 2>@1" r]
    while {[gets $session line] >= 0} {
      puts $line
      if {[regexp {^FIGURE power_(\w+) (\S+)$} $line -> name value]} { dict set figures $name $value }
    }
    if {[catch {close $session} message]} { fail "the $workload session stopped: [lindex [split $message \n] end]" }
  }

  foreach {workload variable} $workloads {
    foreach part {standard_cell_mw macro_liberty_mw macro_stated_scaled_mw total_liberty_mw total_stated_mw} {
      set name ${workload}_$part
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        fail "the $workload session gave no $name"
      }
    }
  }
  foreach part {standard_cell_mw total_liberty_mw total_stated_mw} {
    if {[dict get $figures full_$part] <= 0} { fail "full-load $part is zero" }
  }

  # the idle limit counts standard cells alone. The quarter-load limit is judged twice,
  # with the macros' Liberty power and with their stated figures, each following the
  # cycles in which the macro's clock gate was open.
  proc percent {figures workload part} {
    expr {100.0 * [dict get $figures ${workload}_$part] / [dict get $figures full_$part]}
  }
  set idle [percent $figures idle standard_cell_mw]
  set quarter_liberty [percent $figures quarter total_liberty_mw]
  set quarter_stated [percent $figures quarter total_stated_mw]
  puts [format "FIGURE power_idle_standard_cell_pct %.2f" $idle]
  puts [format "FIGURE power_quarter_liberty_pct %.2f" $quarter_liberty]
  puts [format "FIGURE power_quarter_stated_pct %.2f" $quarter_stated]

  set failures {}
  if {$idle > 12.0} { lappend failures [format "idle standard-cell power is %.2f%% of full load, over 12%%" $idle] }
  if {$quarter_liberty > 40.0} {
    lappend failures [format "quarter-load power with the macros' Liberty power is %.2f%% of full load, over 40%%" $quarter_liberty]
  }
  if {$quarter_stated > 40.0} {
    lappend failures [format "quarter-load power with the stated macro figures is %.2f%% of full load, over 40%%" $quarter_stated]
  }
  if {[llength $failures]} { fail [join $failures "; "] }
  puts [format "POWER PASS: idle %.2f%% (at most 12%%), quarter load %.2f%% with Liberty macros and %.2f%% with stated macros (at most 40%%)" \
    $idle $quarter_liberty $quarter_stated]
  exit 0
}

# one workload at the typical corner
set workload $::env(POWER_WORKLOAD)
set vcd [existing $::env(POWER_VCD)]
foreach variable {TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  if {![info exists ::env($variable)]} { fail "$variable is not set" }
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
if {[catch {read_db $database} message]} { fail "$database cannot be read: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }
set_propagated_clock [all_clocks]
if {$estimate} {
  source flow/tcl/setup.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  source [file join [file dirname [info script]] read_parasitics.tcl]
  read_parasitics $spef
}

if {[catch {read_vcd -scope $scope $vcd} message]} { fail "$vcd: $message" }
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts [dict create]
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} { fail "unparsed annotation line '$line'" }
  dict set counts $source $count
}
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
set from_vcd [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
if {$pins == 0} { fail "no pins counted in the activity annotation" }
set covered [expr {100.0 * $from_vcd / $pins}]
puts [format "FIGURE power_%s_vcd_pins_pct %.2f" $workload $covered]
if {$covered < 95.0} { fail [format "%s VCD gives the activity of %.2f%% of the pins, under 95%% (scope %s)" $workload $covered $scope] }

# power groups (total, sequential, combinational, clock, macro, pad), each as internal,
# switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} { fail "unexpected power result: $groups" }
set total [lindex $groups 3]
set macro_group [lindex $groups 19]
set pad [lindex $groups 23]

# macros: Liberty power with the clock that the simulation gave each one, and the stated
# full-load figure scaled by the share of core cycles in which its clock gate was open
set macro_liberty 0.0
set macro_stated 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set type [$master getName]
  if {![dict exists $stated $type]} { fail "$name is a $type, which has no stated power" }

  set clock_terms {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "CLOCK"} { lappend clock_terms [$term getName] }
  }
  if {[llength $clock_terms] != 1} { fail "$name has [llength $clock_terms] clock pins" }
  set clock_pin [get_pins $name/[lindex $clock_terms 0]]
  set activity [get_property $clock_pin activity]
  set density [lindex $activity 0]
  set origin [lindex $activity 2]
  if {$origin ne "vcd"} { fail "the clock pin of $name takes its activity from $origin, not from the VCD" }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} { fail "$name is reached by [llength $clocks] clocks" }
  set root_density [lindex [get_property [lindex [get_property [lindex $clocks 0] sources] 0] activity] 0]
  if {!($root_density > 0)} { fail "the root of [get_full_name [lindex $clocks 0]] has no activity" }

  # a gated clock toggles twice in every cycle that its gate is open
  set enabled [expr {$density / $root_density}]
  if {$enabled > 1.01} { fail [format "the clock of %s toggles %.3f times as often as its root" $name $enabled] }
  set liberty [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set scaled [expr {[dict get $stated $type] * 1e-3 * $enabled}]
  puts [format "macro %-26s %-16s enabled %6.2f%%  Liberty %.3f mW  stated %.3f mW" \
    $name $type [expr {100.0 * $enabled}] [expr {$liberty * 1e3}] [expr {$scaled * 1e3}]]
  set macro_liberty [expr {$macro_liberty + $liberty}]
  set macro_stated [expr {$macro_stated + $scaled}]
  incr macro_count
}
if {$macro_count == 0} { fail "no macro in $database" }
if {abs($macro_liberty - $macro_group) > 1e-3 * max($macro_group, 1e-9)} {
  fail [format "macro instances sum to %.4g W, the macro group to %.4g W" $macro_liberty $macro_group]
}
set standard [expr {$total - $macro_liberty - $pad}]

foreach {name value} [list \
  standard_cell_mw $standard \
  standard_cell_internal_mw [expr {[lindex $groups 0] - [lindex $groups 16]}] \
  standard_cell_switching_mw [expr {[lindex $groups 1] - [lindex $groups 17]}] \
  standard_cell_leakage_mw [expr {[lindex $groups 2] - [lindex $groups 18]}] \
  clock_mw [lindex $groups 15] \
  sequential_mw [lindex $groups 7] \
  macro_liberty_mw $macro_liberty \
  macro_stated_scaled_mw $macro_stated \
  total_liberty_mw [expr {$standard + $macro_liberty}] \
  total_stated_mw [expr {$standard + $macro_stated}]] {
  puts [format "FIGURE power_%s_%s %.3f" $workload $name [expr {$value * 1e3}]]
}
puts "FIGURE power_${workload}_macros $macro_count"
