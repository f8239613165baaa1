# Insertion delay, skew and port register alignment of the lane's trees, one corner and one
# rate mode a session.
# make ... run RUN_SCRIPT=flow/scripts/lane_clock_report.tcl CLOCK_STAGE=4_cts CLOCK_CORNER=slow CLOCK_MODE=FULL
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set clock [dict get {FULL pll_a REDUCED pll_b SHIFT scan_clk} $mode]

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(MOORHEN_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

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

# Sinks of one tree, found from the net behind its test mux through buffers and gates. A
# gate is followed through its output, a register or latch ends the walk.
proc tree_sinks { pin } {
  set sinks {}
  set nets [get_nets -of_objects $pin]
  while { [llength $nets] } {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if { [regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]] } {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        lappend sinks $load
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Each sink's latency is taken midway between its early and late arrival, as for the port
# budgets.
proc latency { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if { ![string is double -strict $value] || [regexp -nocase {inf|nan} $value] } {
      return ""
    }
  }
  return [expr { ($late + $early) / 2 }]
}

# The arrival properties crash on a timing graph that no report has built yet.
report_worst_slack -max -digits 1

# Latencies count from the clock edge at the lane's port, the delay of the SDC's driving
# cell included.
puts "clock: $stage $mode $corner, $clock"
# The port's own arrival is the delay of the SDC's driving cell, which the top replaces by
# its trunk: the top's tree subtracts it from the insertion delays below.
set port_net [get_nets [[[sta::sta_to_db_port [get_ports $clock]] getNet] getName]]
set port_loads [get_pins -of_objects $port_net -filter "direction==input"]
puts [format "clock: port %s arrival %.1f ps" $clock [get_property [lindex $port_loads 0] arrival_max_rise]]

foreach domain {core ring a b} {
  set sinks [tree_sinks [get_pins u_clocking/u_mux_$domain/u_ao22/Y]]
  set latencies {}
  foreach sink $sinks {
    set value [latency $sink]
    if { $value ne "" } {
      dict set latencies [get_full_name $sink] $value
    }
  }
  if { [dict size $latencies] == 0 } {
    puts "clock: tree $domain, [llength $sinks] sinks, not clocked in $mode"
    continue
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock: tree %-4s %5d sinks  insertion %6.1f to %6.1f mean %6.1f  skew %5.1f ps" \
    $domain [dict size $latencies] $low $high [mean $values] [expr { $high - $low }]]
  if { $domain eq "core" } {
    set core_latencies $latencies
  }
}

# port registers of the core, against the mean of every core register
# A port register is found from its port through buffers and inverters only, as the lane's
# port registers are.
proc is_repeater { cell } {
  return [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]
}

proc port_net { port } {
  return [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
}

set core_mean [mean [dict values $core_latencies]]
set input_registers {}
foreach port [get_ports {rd_* th_*}] {
  set nets [port_net $port]
  while { [llength $nets] } {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if { [is_repeater $cell] } {
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend input_registers [get_full_name $cell]
      }
    }
    set nets $next
  }
}
set output_registers {}
foreach port [get_ports {mo_* hb_*}] {
  set driver [get_pins -quiet -of_objects [port_net $port] -filter "direction==output"]
  while { [llength $driver] } {
    set cell [get_cells -of_objects $driver]
    if { ![is_repeater $cell] } {
      lappend output_registers [get_full_name $cell]
      break
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
      [get_pins -of_objects $cell -filter "direction==input"]] -filter "direction==output"]
  }
}

foreach group {input output} {
  set offsets {}
  set worst ""
  set worst_offset 0.0
  set beyond 0
  foreach register [lsort -unique [set ${group}_registers]] {
    if { ![dict exists $core_latencies $register/CLK] } {
      continue
    }
    set offset [expr { [dict get $core_latencies $register/CLK] - $core_mean }]
    lappend offsets $offset
    if { abs($offset) > 35.0 } {
      incr beyond
    }
    if { abs($offset) > abs($worst_offset) } {
      set worst_offset $offset
      set worst $register
    }
  }
  puts [format "clock: %-6s port registers %4d  offset %6.1f to %6.1f ps from the core mean, %d beyond 35 ps, worst %s" \
    $group [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    $beyond $worst]
}
