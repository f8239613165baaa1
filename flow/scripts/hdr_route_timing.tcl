# make ... run RUN_SCRIPT=flow/scripts/hdr_route_timing.tcl TIMING_STAGE=5_1_grt TIMING_MODE=FULL TIMING_CORNER=slow
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The port budgets follow the built tree only when the SDC is read with the tree marked
# as built.
set ::clock_tree_built 1
read_sdc $::env(MOORHEN_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]

# The lane views come from the routed lane, so their arcs hold the lane's own tree.
puts "timing: $stage $mode $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1

# top tree arrivals
set sinks {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    lappend sinks $arrival
  }
}
set sinks [lsort -real $sinks]
puts "timing: clock arrival at [llength $sinks] register and macro clock pins\
  [format {%.1f to %.1f, mean %.1f ps} [lindex $sinks 0] [lindex $sinks end] \
  [expr { [tcl::mathop::+ {*}$sinks] / [llength $sinks] }]]"
report_clock_skew
