# make ... run RUN_SCRIPT=flow/scripts/hdr_views.tcl VIEW_CORNER=typical
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
set libraries [concat $kit $::env(LANE_RESULTS)/moorhen_lane_$corner.lib $::env(SRAM_LIB)]
set sdc $::env(MOORHEN_ROOT)/constraints/$::env(DESIGN_NAME)/views.sdc
foreach file [concat $libraries [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef $sdc]] {
  if { ![file exists $file] } {
    error "views: $file is missing"
  }
}

source $::env(PLATFORM_TCL)
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# arcs of every mode's clock
set handle [open $view]
set text [read $handle]
close $handle
foreach clock {pll_a pll_b scan_clk} {
  set arcs [regexp -all "related_pin : \"$clock\"" $text]
  puts "views: $corner $clock $arcs arcs"
  if { $arcs == 0 } {
    error "views: the $corner view has no arc on $clock"
  }
}

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
