export DESIGN_NAME     = moorhen_lane
export DESIGN_NICKNAME = moorhen_lane
export PLATFORM        = asap7

export MOORHEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export MOORHEN_SCRIPTS = $(MOORHEN_ROOT)/flow/scripts
export WORK_HOME ?= $(MOORHEN_ROOT)/build/flow/moorhen_lane

# synthesis
export SYNTH_HDL_FRONTEND = slang
# Unpacked pipeline arrays are registers. The SRAMs are macros, so nothing is inferred as memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories
# expanded once, because make expands every exported variable for each shell that it starts
export VERILOG_FILES := $(addprefix $(MOORHEN_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(MOORHEN_ROOT)/designs/moorhen_lane.json))
export SDC_FILE = $(MOORHEN_ROOT)/constraints/moorhen_lane/flow.sdc

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The platform assigns DONT_USE_CELLS after this file is read, so only an override sticks.
# DFFHQx4 has no scan twin, and every flop must become an SDFH at the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export CORE_UTILIZATION = 62.4
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(MOORHEN_SCRIPTS)/netlist_prepare.tcl
export POST_FLOORPLAN_TCL = $(MOORHEN_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(MOORHEN_SCRIPTS)/lane_pdn.tcl

# placement
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MOORHEN_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(MOORHEN_SCRIPTS)/lane_pins.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.08
export SKIP_REPORT_METRICS = 1

# clock tree, routing and ECO
include $(MOORHEN_ROOT)/flow/moorhen_lane/backend.mk
