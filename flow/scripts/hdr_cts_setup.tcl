set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, apart from the bank
# registers. Their clock pins are disconnected here and tapped from the register tree
# after it is built (hdr_cts_repair.tcl).
set ::hdr_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" && ![$iterm isClocked] } {
      continue
    }
    lappend ::hdr_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::hdr_sram_clock_pins] SRAM clock pins disconnected"

# clock ports and supplies of the clocking cells
# The clocking cells are dont_touch, which stops both a port buffer and global_connect at
# their pins (their supply pins were still open after the floorplan), so dont_touch is
# lifted for this step and set again. Each clock port then drives one buffer at its pin.
proc port_location { bterm } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu) }]
  return [list $x $y]
}

set protected {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend protected $inst
  }
}
foreach clock {pll_a pll_b scan_clk ring_clk} {
  set bterm [$block findBTerm $clock]
  set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==input"]
  insert_buffer -buffer_cell $::env(HDR_CLOCK_PORT_BUFFER) -load_pins $loads \
    -location [port_location $bterm] -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered
}
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
puts "cts: clock ports buffered, [llength $protected] dont_touch cells connected to the supplies"

# lane clock trunks
# Behind its port buffer every clock drives the four lanes and the clocking cells. One
# strong buffer beside the port takes the lane pins, and a tree of its own is built from
# it. The switch gates and test muxes stay on the buffered port net, because they are
# dont_touch or lie ahead of the mux outputs, where nothing may be buffered.
set roots {}
foreach clock {pll_a pll_b scan_clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set lane_pins {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend lane_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $lane_pins -location [port_location $port] \
    -buffer_name lane_${clock}_trunk -net_name lane_${clock}_trunk
  set trunk [get_full_name [get_nets -of_objects [lindex $lane_pins 0]]]
  puts "cts: $clock trunk $trunk to [llength $lane_pins] lane pins"
  lappend roots $trunk
}
detailed_placement

# tree roots
# A tree is built behind each test mux and on every net behind a clock gate of the core.
foreach domain {core ring a b} {
  set net [[[$block findInst u_clocking/u_mux_$domain/u_ao22] findITerm Y] getNet]
  lappend roots [$net getName]
  if { $domain ne "core" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
puts "cts: [llength $roots] tree roots: [join $roots { }]"

# Leaves of 30 registers within 50 um spread up to 88 ps on one leaf net once globally
# routed, so the clusters are smaller.
set ::env(CTS_ARGS) [list -clk_nets [join $roots " "] -sink_clustering_enable \
  -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list $::env(HDR_CTS_BUFFERS) -root_buf [lindex $::env(HDR_CTS_BUFFERS) end]]
