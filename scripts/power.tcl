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

# the stated power of each macro in the locked limits is added to the Liberty power of
# every instance, as sign-off does for its own power figure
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
    foreach part {standard_cell_mw macro_mw macro_liberty_mw total_mw} {
      set name ${workload}_$part
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        fail "the $workload session gave no $name"
      }
    }
  }
  if {[dict get $figures full_standard_cell_mw] <= 0 || [dict get $figures full_total_mw] <= 0} {
    fail "full-load power is zero"
  }

  # the idle limit counts standard cells alone. The stated macro figures are full-load
  # figures for the drop analysis and do not follow the accesses, so the quarter-load
  # ratio takes each macro's Liberty power from its activity; the ratio with the stated
  # figures added is printed beside it.
  set idle [expr {100.0 * [dict get $figures idle_standard_cell_mw] / [dict get $figures full_standard_cell_mw]}]
  set quarter [expr {100.0 * ([dict get $figures quarter_standard_cell_mw] + [dict get $figures quarter_macro_liberty_mw]) /
    ([dict get $figures full_standard_cell_mw] + [dict get $figures full_macro_liberty_mw])}]
  set quarter_stated [expr {100.0 * [dict get $figures quarter_total_mw] / [dict get $figures full_total_mw]}]
  puts [format "FIGURE power_idle_standard_cell_pct %.2f" $idle]
  puts [format "FIGURE power_quarter_total_pct %.2f" $quarter]
  puts [format "FIGURE power_quarter_total_stated_macros_pct %.2f" $quarter_stated]

  set failures {}
  if {$idle > 12.0} { lappend failures [format "idle standard-cell power is %.2f%% of full load, over 12%%" $idle] }
  if {$quarter > 40.0} { lappend failures [format "quarter-load total power is %.2f%% of full load, over 40%%" $quarter] }
  if {[llength $failures]} { fail [join $failures "; "] }
  puts [format "POWER PASS: idle %.2f%% (at most 12%%), quarter load %.2f%% (at most 40%%)" $idle $quarter]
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

set macro_liberty 0.0
set macro_stated 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $stated $master]} { fail "[$inst getName] is a $master, which has no stated power" }
  set macro_liberty [expr {$macro_liberty + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
  set macro_stated [expr {$macro_stated + [dict get $stated $master] * 1e-3}]
  incr macro_count
}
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
  macro_stated_mw $macro_stated \
  macro_mw [expr {$macro_liberty + $macro_stated}] \
  total_mw [expr {$standard + $macro_liberty + $macro_stated}]] {
  puts [format "FIGURE power_%s_%s %.3f" $workload $name [expr {$value * 1e3}]]
}
puts "FIGURE power_${workload}_macros $macro_count"
