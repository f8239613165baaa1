# Clock wires are estimated on M5, where the tree is routed. The platform's default of
# 51 ohm/um is nearly three times M5's and overstates the insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core registers
set core_mux [$block findInst u_clocking/u_mux_core/u_ao22]
set registers {}
set nets [list [[$core_mux findITerm Y] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend next [[$inst findITerm GCLK] getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  set nets $next
}

# clocking cells
# The placer leaves the switch at the clock pins and the core test mux among its data
# loads, half the lane apart, and the OR and the mux then drive that wire with slow edges.
# The two branch gates, their OR and the core test mux are moved side by side to the mean
# position of the core registers, and the long wire is driven by a buffer at each pin.
set x_sum 0.0
set y_sum 0.0
foreach inst $registers {
  lassign [$inst getLocation] x y
  set x_sum [expr { $x_sum + $x }]
  set y_sum [expr { $y_sum + $y }]
}
set centre_x [expr { round($x_sum / [llength $registers]) }]
set centre_y [expr { round($y_sum / [llength $registers]) }]
puts "cts: [llength $registers] core registers, mean position\
  [format {%.2f %.2f} [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]] um"

set x $centre_x
foreach name {u_switch/u_gate_a/u_icg u_switch/u_gate_b/u_icg u_switch/u_or u_mux_core/u_ao22} {
  set inst [$block findInst u_clocking/$name]
  $inst setLocation $x $centre_y
  $inst setPlacementStatus PLACED
  set x [expr { $x + [[$inst getMaster] getWidth] }]
}

# clock ports and supplies of the switch
# The switch cells are dont_touch, which stops both the port buffers and global_connect at
# their pins (their supply pins were still open after the floorplan), so dont_touch is
# lifted for this step and set again.
set protected {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend protected $inst
  }
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==input"]
    if { [llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]] } {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(LANE_CLOCK_PORT_BUFFER) -load_pins $loads \
      -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
      -buffer_name [get_full_name $port]_buffer -net_name [get_full_name $port]_buffered
  }
}
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
puts "cts: clock ports buffered, [llength $protected] dont_touch cells connected to the supplies"

# core trunk
# One strong buffer beside the core test mux drives the fifteen pipeline clock gates and
# the root of the port register tree, in place of the three buffer levels that the tree
# builder puts above the gates. The branches are balanced after the tree is built.
# insert_buffer appends a number to the names given, so the new cells are found by their
# connections, and instance and net names start differently to stay apart in Verilog.
set mux_net [[$core_mux findITerm Y] getNet]
set loads [get_pins -of_objects [get_nets [$mux_net getName]] -filter "direction==input"]
set location [list [expr { $x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $loads -location $location \
  -buffer_name core_clock_trunk -net_name trunk_clock
foreach iterm [$mux_net getITerms] {
  if { [$iterm isInputSignal] } {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}

# The ungated registers on the core clock, which are the port registers, get a tree of
# their own below the trunk.
set port_pins {}
foreach pin [get_pins -of_objects [get_nets [$trunk getName]] -filter "direction==input"] {
  if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend port_pins $pin
  }
}
set x_sum 0.0
set y_sum 0.0
foreach pin $port_pins {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set x_sum [expr { $x_sum + $x }]
  set y_sum [expr { $y_sum + $y }]
}
set location [list [expr { $x_sum / [llength $port_pins] / $dbu }] \
  [expr { $y_sum / [llength $port_pins] / $dbu }]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $port_pins \
  -location $location -buffer_name port_register_root -net_name port_register_clock
set port_net [get_full_name [get_nets -of_objects [lindex $port_pins 0]]]
puts "cts: trunk [$trunk getName], [llength $port_pins] port registers on $port_net"
detailed_placement

# tree roots
# A tree is built on every net behind a clock gate of the core, on the port register net,
# and behind the ring and switch branch test muxes. Nothing between the port buffers and
# the mux outputs is buffered, so the switch stays as built.
set roots [list $port_net]
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach domain {ring a b} {
  lappend roots [[[[$block findInst u_clocking/u_mux_$domain/u_ao22] findITerm Y] getNet] getName]
}
puts "cts: [llength $roots] tree roots: [join $roots { }]"

# The tree builder reads the net list as words, so bus names keep their escapes.
set ::env(CTS_ARGS) [list -clk_nets [join $roots " "] -sink_clustering_enable \
  -repair_clock_nets -sink_clustering_size 40 -sink_clustering_max_diameter 50 \
  -buf_list $::env(LANE_CTS_BUFFERS) -root_buf [lindex $::env(LANE_CTS_BUFFERS) end]]
