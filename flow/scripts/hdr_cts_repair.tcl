proc tree_registers { nets } {
  set registers {}
  while { [llength $nets] } {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [regexp {^(BUF|INV|ICG)} $master] } {
        lappend next {*}[get_nets -quiet -of_objects \
          [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
        lappend registers $load
      }
    }
    set nets $next
  }
  return $registers
}

proc mean_arrival { pins property } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin $property] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Insertion delay of the lane's core and ring trees from its clock pin at one corner: the
# routed lane's clock report in FULL gives them from the port's clock edge, which includes
# the delay of the lane SDC's driving cell, so the port's own arrival is taken off.
proc lane_latency { corner } {
  set log $::env(HDR_LANE_CLOCK_LOGS)/clock_6_final_FULL_$corner.log
  if { ![file exists $log] } {
    error "cts: the routed lane's clock report $log is missing"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if { ![regexp {clock: port pll_a arrival +([-0-9.]+) ps} $text -> port] } {
    error "cts: no port arrival in $log"
  }
  set latency [dict create]
  foreach domain {core ring} {
    if { ![regexp "clock: tree $domain +\\d+ sinks +insertion +\\S+ to +\\S+ mean +(\\S+)" $text -> mean] } {
      error "cts: no $domain tree in $log"
    }
    dict set latency $domain [expr { $mean - $port }]
  }
  return $latency
}

proc mux_net { domain } {
  return [get_nets -of_objects [get_pins u_clocking/u_mux_$domain/u_ao22/Y]]
}

proc lane_pins { clock } {
  return [get_pins -quiet u_lane*/$clock]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM taps
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net two levels
# above the leaves that clock its bank registers. The SRAM is then clocked about one
# buffer ahead of them, so that its inputs keep their hold with few buffers. Hung on the
# tree directly, its two 25 fF pins slowed the whole branch by some 300 ps.
proc driver_input { net } {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
    return $net
  }
  return [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
}

set sram_pins {}
foreach entry $::hdr_sram_clock_pins {
  lassign $entry name pin
  dict lappend sram_pins $name $pin
}
dict for {name pins} $sram_pins {
  regexp {^([^/]+)/} $name -> bank
  set counts {}
  foreach register [get_pins -quiet $bank/*/CLK] {
    dict incr counts [get_full_name [driver_input [driver_input [get_nets -of_objects $register]]]]
  }
  set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set loads {}
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] connect [$block findNet $tap]
    lappend loads [get_pins $name/$pin]
  }
  estimate_parasitics -placement
  set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  insert_buffer -buffer_cell $::env(HDR_SRAM_CLOCK_CELL) -load_pins $loads \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name sram_clock -net_name sram_clock
  puts "cts: $name [join $pins { }] on $tap"
}
detailed_placement
estimate_parasitics -placement

# far leaf sinks
# The tree builder's leaves reached some registers and lane pins 50 to 100 um from their
# buffer, which the first routed top clocked with up to 112 ps of slew at the typical corner
# against 60. Sinks over 35 um from their leaf buffer are gathered in groups of 20 um and get
# a buffer of their own beside them.
proc pin_location { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set far_buffers 0
foreach db_net [$block getNets] {
  if { ![string match clknet* [$db_net getName]] } {
    continue
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [$db_net getName]]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > 35 * $dbu } {
      lappend far [list $load $x $y $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  while { [llength $far] } {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    set x_sum 0.0
    set y_sum 0.0
    foreach entry $far {
      lassign $entry load x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= 20 * $dbu } {
        lappend group $load
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set count [llength $group]
    insert_buffer -buffer_cell $::env(HDR_SRAM_CLOCK_CELL) -load_pins $group \
      -location [list [expr { $x_sum / $count / $dbu }] [expr { $y_sum / $count / $dbu }]] \
      -buffer_name far_clock -net_name far_sinks
    incr far_buffers
  }
}
puts "cts: $far_buffers buffers beside far leaf sinks"
detailed_placement
estimate_parasitics -placement

# core branch balance
# The core tree is built on the mux output and, apart from it, behind the statistics pass
# gate, and the tree builder does not balance the two: after the first tree the gated
# registers arrived some 60 ps after the others. The earlier branch gets buffers ahead of its
# head until the branch means meet within half a measured step.
proc branch_heads { } {
  return [get_pins -of_objects [mux_net core] -filter "direction==input"]
}

proc head_registers { head } {
  set cell [get_cells -of_objects $head]
  return [tree_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
}

set_case_analysis 0 [get_ports test_mode]
set branch_steps {}
set branch_last {}
for { set round 0 } { $round < 16 } { incr round } {
  estimate_parasitics -placement
  set heads {}
  set means {}
  foreach head [branch_heads] {
    set registers [head_registers $head]
    if { [llength $registers] == 0 } {
      continue
    }
    lappend heads $head
    lappend means [mean_arrival $registers arrival_max_rise]
  }
  set target [tcl::mathfunc::max {*}$means]
  set behind {}
  set report {}
  foreach head $heads mean $means {
    set key [get_full_name $head]
    if { [dict exists $branch_last $key] && $mean > [dict get $branch_last $key] + 1.0 } {
      dict set branch_steps $key [expr { $mean - [dict get $branch_last $key] }]
    }
    dict set branch_last $key $mean
    set step [expr { [dict exists $branch_steps $key] ? [dict get $branch_steps $key] : 20.0 }]
    lappend report "$key [format %.1f $mean]"
    if { $target - $mean > $step / 2.0 } {
      lappend behind $head
    }
  }
  puts "cts: core branch round $round, [join $report {, }] ps, [llength $behind] behind"
  if { [llength $behind] == 0 } {
    break
  }
  foreach head $behind {
    lassign [[[sta::sta_to_db_pin $head] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(HDR_BALANCE_CELL) -load_pins $head \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name branch_balance -net_name balanced_branch
  }
  detailed_placement
}

# top to lane balance
# The top's core and ring registers are brought to the arrival of the lane's port
# registers, which is the lane pin's arrival plus the lane's own insertion delay from its
# pin at the slow corner, as the routed lane's clock report gives it. Buffers go ahead of the
# top's tree when it is early, and ahead of the lane trunk when it is late. Each step is
# measured, and a buffer is added only while the gap is over half a step.
# The switch synchroniser trees follow the top's core, because in SHIFT their flops share
# scan_clk and the chains with it.
set_case_analysis 0 [get_ports test_mode]
set lane_latency [lane_latency slow]
puts "cts: lane insertion from its pins, slow corner: core [format %.1f [dict get $lane_latency core]] ps,\
  ring [format %.1f [dict get $lane_latency ring]] ps"
set balance_count 0
foreach {domain clock} {core pll_a ring ring_clk a core b core} {
  set step 20.0
  set last ""
  for { set round 0 } { $round < 24 } { incr round } {
    estimate_parasitics -placement
    set registers [tree_registers [mux_net $domain]]
    set top [mean_arrival $registers arrival_max_rise]
    if { $clock eq "core" } {
      set lane [mean_arrival [tree_registers [mux_net core]] arrival_max_rise]
    } else {
      set lane [expr { [mean_arrival [lane_pins $clock] arrival_max_rise] + [dict get $lane_latency $domain] }]
    }
    set gap [expr { $lane - $top }]
    if { $last ne "" && abs($gap - $last) > 1.0 } {
      set step [expr { abs($gap - $last) }]
    }
    set last $gap
    puts "cts: $domain balance round $round, top [format %.1f $top] ps over [llength $registers]\
      registers, lane [format %.1f $lane] ps, gap [format %.1f $gap] ps"
    if { abs($gap) <= $step / 2.0 } {
      break
    }
    if { $gap > 0 } {
      set loads [get_pins -of_objects [mux_net $domain] -filter "direction==input"]
    } else {
      set loads {}
      set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $clock] -filter "direction==input"]]
      set buffered [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
      foreach load [get_pins -of_objects $buffered -filter "direction==input"] {
        if { [string match BUF* [get_property [get_cells -of_objects $load] ref_name]] } {
          lappend loads $load
        }
      }
    }
    lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
    # insert_buffer appends a number to both names, so instance and net must start apart, or
    # the final netlist declares a wire and a cell of one name.
    insert_buffer -buffer_cell $::env(HDR_BALANCE_CELL) -load_pins $loads \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clock_balance -net_name balanced_clock
    incr balance_count
  }
}
puts "cts: $balance_count balance buffers"
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
# The lane views are written from the routed lane, so their arcs hold the lane's own tree.
unset_case_analysis [get_ports test_mode]
set ::clock_tree_built 1
source $::env(HDR_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

# long nets
# The threshold bus runs from one inverter to all four lanes, about 400 um, and left the
# first routed top at 0.46 ns of slew, over the 0.32 ns limit. Such nets are split here.
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20

# setup at the slow corner, hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
