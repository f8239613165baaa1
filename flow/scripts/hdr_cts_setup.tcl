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

# lane clock trunks
# Every clock port drives the four lanes and the clocking cells directly. One strong
# buffer beside the port takes the lane pins, and a tree of its own is built from it. The
# switch gates and test muxes stay on the port net, because they are dont_touch or lie
# ahead of the mux outputs, where nothing may be buffered.
set roots {}
foreach clock {pll_a pll_b scan_clk ring_clk} {
  set port [$block findBTerm $clock]
  set lane_pins {}
  foreach iterm [[$port getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend lane_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu) }]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $lane_pins -location [list $x $y] \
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
