# wide leaves
# The tree builder's clusters of up to 40 sinks run past their 50 um diameter where registers
# stand in rows: in one build a leaf's 40 sinks spanned 95.8 um in x and y together and routed
# to 64.9 ps of slew at the typical corner on a BUFx12, over the limit of 60. Every leaf net whose
# register sinks span more than LANE_LEAF_SPAN in x and y together is cut along its longer side
# until each part is within it, each part on a buffer of the leaf's cell at its centre, fed from
# the leaf's own input, before the branches are balanced.
proc lane_sink_box { iterms } {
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
proc lane_split_sinks { iterms limit } {
  lassign [lane_sink_box $iterms] x0 y0 x1 y1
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
  return [concat [lane_split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [lane_split_sinks [lrange $sorted $half end] $limit]]
}

proc lane_place_at_centre { inst iterms } {
  lassign [lane_sink_box $iterms] x0 y0 x1 y1
  set master [$inst getMaster]
  $inst setLocation [expr { ($x0 + $x1 - [$master getWidth]) / 2 }] \
    [expr { ($y0 + $y1 - [$master getHeight]) / 2 }]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set leaf_span [expr { round($::env(LANE_LEAF_SPAN) * [$block getDbUnitsPerMicron]) }]
set leaf_count 0
set split_nets 0
set tree_nets [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getNets]]
foreach net $tree_nets {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  # a leaf drives registers only
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if { !$leaf || [llength $sinks] < 2 } {
    continue
  }
  set groups [lane_split_sinks $sinks $leaf_span]
  if { [llength $groups] < 2 } {
    continue
  }
  set inst [$driver getInst]
  set feed ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }
  lane_place_at_centre $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    incr leaf_count
    set buffer [odb::dbInst_create $block [$inst getMaster] leaf_split_buffer$leaf_count]
    set part [odb::dbNet_create $block leaf_split$leaf_count]
    $part setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $feed
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $part
      }
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part
    }
    lane_place_at_centre $buffer $group
  }
  incr split_nets
}
global_connect
detailed_placement
puts "cts: $split_nets leaf nets split, $leaf_count leaf buffers added"

source $::env(MOORHEN_SCRIPTS)/lane_cts_balance.tcl

# port budgets against the built tree
# The flow's SDC path is no longer in the environment at this stage, so the configuration
# passes it again under its own name.
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
