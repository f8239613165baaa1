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

# the buffers that the port buffer of a clock drives: the head of its lane trunk
proc lane_trunk_root { clock } {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $clock] -filter "direction==input"]]
  set buffered [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
  set loads {}
  foreach load [get_pins -of_objects $buffered -filter "direction==input"] {
    if { [string match BUF* [get_property [get_cells -of_objects $load] ref_name]] } {
      lappend loads $load
    }
  }
  return $loads
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf spread
# The tree builder's clusters exceed their diameter where registers stand in long rows, as the
# stats engine's read registers do (16 sinks over 40 um, 82 ps of routed slew at the typical
# corner in one build), and it leaves a few registers on branch nets. Every register net of
# the tree is cut along its longer side until its sinks span at most HDR_LEAF_SPAN, each part
# on a leaf buffer of the same cell and level at its centre, and registers on a branch net get
# a leaf buffer of their own, so that every register hangs one leaf below the branches.
proc register_sink { iterm } {
  set master [$iterm getInst]
  set master [$master getMaster]
  return [expr { [$iterm isInputSignal] && [$iterm isClocked] && ![$master isBlock]
    && ![string match ICG* [$master getName]] }]
}

# The tree builder's dummy loads (clkload*) only even out a net's load and drive nothing, so
# they are no branch. Counted as one, they took a net's registers one leaf lower than their
# neighbours, by the 26 ps of a BUFx8.
proc dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      return [expr { $net eq "NULL" || [llength [$net getITerms]] <= 1 }]
    }
  }
  return 0
}

proc sink_box { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# halves along the longer side, in a fixed order, until each part is small enough
proc split_sinks { iterms limit } {
  lassign [sink_box $iterms] x0 y0 x1 y1
  if { [llength $iterms] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $limit } {
    return [list $iterms]
  }
  set axis [expr { $x1 - $x0 >= $y1 - $y0 ? 1 : 2 }]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] [[$iterm getInst] getName] $iterm]
  }
  set sorted [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc place_at_centre { inst iterms } {
  lassign [sink_box $iterms] x0 y0 x1 y1
  set master [$inst getMaster]
  $inst setLocation [expr { ($x0 + $x1 - [$master getWidth]) / 2 }] \
    [expr { ($y0 + $y1 - [$master getHeight]) / 2 }]
  $inst setPlacementStatus PLACED
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] has no input"
}

proc add_leaf { master input_net iterms } {
  set block [ord::get_db_block]
  set index [incr ::hdr_leaf_count]
  set inst [odb::dbInst_create $block $master leaf_split_buffer$index]
  set net [odb::dbNet_create $block leaf_split$index]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $inst $iterms
}

set leaf_span [expr { round($::env(HDR_LEAF_SPAN) * $dbu) }]
set leaf_master [[ord::get_db] findMaster $::env(HDR_LEAF_BUFFER)]
set ::hdr_leaf_count 0
set split_nets 0
set branch_nets 0
set tree_nets [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getNets]]
foreach net $tree_nets {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if { [register_sink $iterm] } {
      lappend sinks $iterm
    } elseif { [$iterm isInputSignal] && ![dummy_load [$iterm getInst]] } {
      incr branches
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set groups [split_sinks $sinks $leaf_span]
  if { $branches > 0 } {
    foreach group $groups {
      add_leaf $leaf_master $net $group
    }
    incr branch_nets
  } elseif { [llength $groups] > 1 } {
    set leaf [$driver getInst]
    set feed [input_net $leaf]
    place_at_centre $leaf [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      add_leaf [$leaf getMaster] $feed $group
    }
    incr split_nets
  }
}
global_connect
detailed_placement
puts "cts: $split_nets leaf nets split, registers taken off $branch_nets branch nets,\
  $::hdr_leaf_count leaf buffers added"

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

# tap balance
# The taps of the core trunk and of the gated trunk carry regions of different size, and the
# gated ones sit behind the clock gate. Each early tap gets buffers ahead of its tree until it
# is within half a measured step of the latest tap's first mean. The target stays fixed, since
# chasing the latest tap lets every step raise the target again.
set_case_analysis 0 [get_ports test_mode]
set tap_steps {}
set tap_last {}
set tap_added {}
for { set round 0 } { $round < 16 } { incr round } {
  estimate_parasitics -placement
  set means {}
  foreach tap $::hdr_tap_nets {
    lappend means [mean_arrival [tree_registers [get_nets $tap]] arrival_max_rise]
  }
  if { $round == 0 } {
    set target [tcl::mathfunc::max {*}$means]
  }
  set behind {}
  set report {}
  foreach tap $::hdr_tap_nets mean $means {
    if { [dict exists $tap_added $tap] && $mean > [dict get $tap_last $tap] + 1.0 } {
      dict set tap_steps $tap [expr { max(15.0, ($mean - [dict get $tap_last $tap]) / [dict get $tap_added $tap]) }]
    }
    dict set tap_last $tap $mean
    set step [expr { [dict exists $tap_steps $tap] ? [dict get $tap_steps $tap] : 22.0 }]
    lappend report "$tap [format %.1f $mean]"
    if { $target - $mean > max($step / 2.0, $::env(HDR_BALANCE_TOLERANCE)) } {
      lappend behind $tap
    }
  }
  set tap_added {}
  puts "cts: tap round $round, target [format %.1f $target], [join $report {, }] ps, [llength $behind] behind"
  if { [llength $behind] == 0 } {
    break
  }
  foreach tap $behind {
    set step [expr { [dict exists $tap_steps $tap] ? [dict get $tap_steps $tap] : 22.0 }]
    set count [expr { max(1, round(($target - [dict get $tap_last $tap]) / $step)) }]
    set driver [get_pins -of_objects [get_nets $tap] -filter "direction==output"]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    dict set tap_added $tap $count
    for { set buffer 0 } { $buffer < $count } { incr buffer } {
      insert_buffer -buffer_cell $::env(HDR_BALANCE_CELL) \
        -load_pins [get_pins -of_objects [get_nets $tap] -filter "direction==input"] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name tap_balance -net_name balanced_tap
    }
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
foreach {domain clocks} {core {pll_a pll_b scan_clk} ring ring_clk a core b core} {
  set clock [lindex $clocks 0]
  set step 22.0
  set last ""
  set count 1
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
    # A first buffer ahead of a heavily loaded driver can measure only a few ps, since it also
    # unloads that driver, so a measured step below 15 ps is not taken.
    if { $last ne "" && abs($gap - $last) > 1.0 } {
      set step [expr { max(15.0, abs($gap - $last) / $count) }]
    }
    set count [expr { $last ne "" && $gap * $last < 0 ? 1 : max(1, round(abs($gap) / $step)) }]
    set last $gap
    puts "cts: $domain balance round $round, top [format %.1f $top] ps over [llength $registers]\
      registers, lane [format %.1f $lane] ps, gap [format %.1f $gap] ps"
    if { abs($gap) <= max($step / 2.0, $::env(HDR_BALANCE_TOLERANCE)) } {
      break
    }
    if { $gap < 0 && $clock eq "core" } {
      error "cts: the $domain tree is late on the core and has no lane trunk to delay"
    }
    for { set buffer 0 } { $buffer < $count } { incr buffer } {
      if { $gap > 0 } {
        set groups [list [get_pins -of_objects [mux_net $domain] -filter "direction==input"]]
      } else {
        # the lane trunks of every clock that the lanes' core can run on, so both rates agree
        set groups {}
        foreach lane_clock $clocks {
          lappend groups [lane_trunk_root $lane_clock]
        }
      }
      foreach loads $groups {
        lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
        # insert_buffer appends a number to both names, so instance and net must start apart, or
        # the final netlist declares a wire and a cell of one name.
        insert_buffer -buffer_cell $::env(HDR_BALANCE_CELL) -load_pins $loads \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name clock_balance -net_name balanced_clock
        incr balance_count
      }
    }
  }
}
puts "cts: $balance_count balance buffers"

# pll_b after ring_clk at the lane pins
# Inside each lane a lockup latch on the pll_b synchronisers feeds a ring register's scan
# input, which the lane times in FULL with both clock pins at one arrival. scan_en deselects
# that input, but the check on it stays, so pll_b must not reach the lanes before ring_clk.
# The whole pll_b clock is delayed ahead of its port buffer, so REDUCED keeps its balance.
set pll_b_steps 0
for { set round 0 } { $round < 16 } { incr round } {
  estimate_parasitics -placement
  set pll_b_mean [mean_arrival [lane_pins pll_b] arrival_max_rise]
  set ring_mean [mean_arrival [lane_pins ring_clk] arrival_max_rise]
  puts "cts: lane pins round $round, pll_b [format %.1f $pll_b_mean] ps, ring_clk [format %.1f $ring_mean] ps"
  if { $pll_b_mean >= $ring_mean + $::env(HDR_PLL_B_AFTER_RING) } {
    break
  }
  set loads [get_pins -of_objects [get_nets pll_b] -filter "direction==input"]
  lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
  insert_buffer -buffer_cell $::env(HDR_BALANCE_CELL) -load_pins $loads \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name pll_b_delay -net_name delayed_pll_b
  incr pll_b_steps
}
puts "cts: $pll_b_steps pll_b delay buffers"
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
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20

# setup at the slow corner, hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
