# placement repair
# Nets from the SRAMs and across the die run 100 um and more, and their routed slew came out
# over the estimate at placement, so repair keeps a wider margin to the slew limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# clock tree
# Every clock reaches the lane pins through a buffered trunk of its own, and the top's core
# through a trunk of the same shape with one tap over each lane (hdr_cts_setup.tcl). The trees
# under the taps are then balanced to each other and to the lane port registers, and timing is
# repaired once the port budgets follow the built tree (hdr_cts_repair.tcl).
export PRE_CTS_TCL = $(MOORHEN_SCRIPTS)/hdr_cts_setup.tcl
export POST_CTS_TCL = $(MOORHEN_SCRIPTS)/hdr_cts_repair.tcl
export HDR_CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HDR_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export HDR_TRUNK_SEGMENT = 55
export HDR_BALANCE_CELL = BUFx4_ASAP7_75t_SL
export HDR_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
export HDR_LEAF_SPAN = 24
export HDR_BALANCE_TOLERANCE = 12.5
export HDR_PLL_B_AFTER_RING = -15
export HDR_SRAM_CLOCK_CELL = BUFx8_ASAP7_75t_SL
export HDR_CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
export HDR_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# The routed lane's clock report, from which the top's tree takes the lane's insertion delay.
export HDR_LANE_CLOCK_LOGS = $(subst /results/,/logs/,$(LANE_RESULTS))

# routing
# The stage's pin access runs in one thread, so that the global route database repeats
# (hdr_grt_setup.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(MOORHEN_SCRIPTS)/hdr_grt_setup.tcl
# Clock nets keep to M5 and above, whose resistance per um is at most 60% of M4's, so the trunks'
# long edges keep their slew.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_FINAL_REPORT_TCL = $(MOORHEN_SCRIPTS)/hdr_route_final.tcl

# The routed lane's GDS is merged into the top's. The SRAM model has no layout, so its cell
# stays empty.
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# routed ECO
# Hold repair on the routed top against the flow constraints and the shift budgets
# (hdr_eco.tcl), written as the fill stage of the variant eco and finished by the flow's final
# report and GDS stages.
export HDR_ECO_HOLD_MARGIN = 10
export HDR_ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
