proc fail {message} {
  puts "VT SHARE FAIL: $message"
  exit 1
}

if {[info exists ::env(VT_DB)]} {
  set path $::env(VT_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set path $::env(RESULTS_DIR)/6_final.odb
} else {
  fail "no database: set VT_DB or RESULTS_DIR"
}
if {![file isfile $path]} { fail "$path not found" }
if {[file extension $path] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  set status [catch {read_def $path} message]
} else {
  set status [catch {read_db $path} message]
}
if {$status} { fail "$path cannot be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$path holds no design" }

# fill, decap, taps and end caps are physical only and are left out, while tie cells,
# clock buffers and clock gates count like any other cell
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    fail "[$inst getName] is a [$master getName], which names no threshold voltage"
  }
  dict incr counts $flavor
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { fail "$path holds no standard cells" }
puts "database $path"
puts "counts every standard cell with clock buffers, clock gates and tie cells, and leaves out fill, decap, taps and end caps"
puts "FIGURE vt_cells $total"
puts "FIGURE vt_physical_only_cells $left_out"
puts "FIGURE vt_macros $macros"
foreach {flavor name} {L lvt R rvt SL slvt} {
  set count [dict get $counts $flavor]
  puts [format "FIGURE vt_%s_cells %d" $name $count]
  puts [format "FIGURE vt_%s_pct %.2f" $name [expr {100.0 * $count / $total}]]
}

# the specification allows SLVT on at most 32% of cells, and LVT and RVT freely
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 32.0} { fail [format "SLVT share %.2f%% is over 32%%" $share] }
puts [format "VT SHARE PASS: SLVT %.2f%% of %d cells" $share $total]
