# clock tree
# The tree is built from the clocking block's test mux outputs (lane_cts_setup.tcl), and
# timing is repaired only once the port budgets follow the built tree (lane_cts_repair.tcl).
export PRE_CTS_TCL = $(MOORHEN_SCRIPTS)/lane_cts_setup.tcl
export POST_CTS_TCL = $(MOORHEN_SCRIPTS)/lane_cts_repair.tcl
export LANE_CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export LANE_BALANCE_CELL = BUFx4_ASAP7_75t_SL
export LANE_BALANCE_STEP = 20
export LANE_CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
# Leaf nets whose sinks span more than this in x and y together are split (lane_cts_repair.tcl).
export LANE_LEAF_SPAN = 60
export LANE_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8

# routed ECO
# Hold repair of one sign-off mode on the routed lane (lane_eco.tcl), written as the fill
# stage of the variant eco and finished by the flow's final report and GDS stages. The port
# delays of the ECO's session count from the slow corner's mean clock arrival, about 10 ps
# later than the fast corner's that sign-off takes for hold, and the ECO then routes every
# signal and clock net again, which moved a register path's hold slack at the fast corner by
# 12.7 ps in the first run of build 1.3 (+9.8 to -2.9 ps). The margin covers both with room.
# Clock leaves are held to the sign-off slew limit of 60 ps at the slow corner.
export LANE_ECO_MODE ?= SHIFT
export LANE_ECO_HOLD_MARGIN = 20
export LANE_ECO_CLOCK_SLEW = 58
export LANE_ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
