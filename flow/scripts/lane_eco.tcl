# Hold repair of one sign-off mode on the routed lane. The result is the fill stage of the
# ECO's own flow variant, which the flow's final report and GDS stages then finish.
# make ... run RUN_SCRIPT=flow/scripts/lane_eco.tcl FLOW_VARIANT=eco LANE_ECO_MODE=SHIFT
# LANE_ECO_SOURCE names the results folder of the routed lane.
set mode $::env(LANE_ECO_MODE)
set source $::env(LANE_ECO_SOURCE)
set sdc $::env(MOORHEN_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
foreach file [list $source/6_final.odb $source/6_final.spef $source/6_final.sdc $sdc] {
  if { ![file exists $file] } {
    error "eco: $file is missing"
  }
}

# routed lane with its extracted parasitics at both corners
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
# SHIFT holds scan_en at 1, and scan_en is the test enable of the pipeline clock gates. With
# it held this session times no path to the registers behind those gates, while sign-off's
# hold check reaches their data inputs in every mode. The session therefore leaves scan_en
# free, so that the repair sees the data and scan paths of every register on scan_clk.
if { $mode eq "SHIFT" } {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

puts "eco: $mode before"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# clock leaves over the slew limit at the slow corner
# The tree builder does not hold its leaves to the sign-off limit, so a leaf buffer whose
# sinks see a slower edge than LANE_ECO_CLOCK_SLEW there is given the next larger size.
set buffer_sizes [split $::env(LANE_CTS_BUFFERS)]
set slow_leaves {}
foreach cell [get_cells clkbuf_*] {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set worst 0.0
  foreach sink [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr { max($worst, [get_property $sink slew_max]) }]
  }
  set size [lsearch -exact $buffer_sizes [get_property $cell ref_name]]
  if { $worst > $::env(LANE_ECO_CLOCK_SLEW) && $size >= 0 && $size < [llength $buffer_sizes] - 1 } {
    lappend slow_leaves $cell [lindex $buffer_sizes $size+1]
    puts "eco: [get_full_name $cell] sinks at [format %.1f $worst] ps"
  }
}

# Without a hold miss inside the margin or a slow leaf the routed lane passes on unchanged.
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(LANE_ECO_HOLD_MARGIN) && [llength $slow_leaves] == 0 } {
  puts "eco: no hold miss in $mode, the routed lane is kept"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  foreach stage {5_route 6_1_fill} {
    file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
  }
  return
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# clock leaves, then hold repair
# Fillers leave room for the new buffers.
remove_fillers
global_route -start_incremental
foreach { cell master } $slow_leaves {
  replace_cell $cell $master
}
repair_timing -hold -hold_margin $::env(LANE_ECO_HOLD_MARGIN) -verbose

# Every cell that existed is locked, so that legalisation moves only the new ones.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend touched $inst
  } elseif { ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
puts "eco: [llength $touched] cells added or resized"

# routing
# Routing only the touched nets stopped on pins far from the new cells whose access points
# the old wires of other nets covered (DRT-1231, on scan enable pins in three attempts).
# Every signal wire is removed instead, and the lane is routed again on its global routes.
global_route -end_incremental
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report reads the flow's own constraints, not the mode's.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {5_route 6_1_fill} {
  file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
