export DESIGN_NAME     = moorhen_hdr
export DESIGN_NICKNAME = moorhen_hdr
export PLATFORM        = asap7

export MOORHEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export MOORHEN_SCRIPTS = $(MOORHEN_ROOT)/flow/scripts
export WORK_HOME ?= $(MOORHEN_ROOT)/build/flow/moorhen_hdr

# hardened lane, placed four times, and the bank SRAM
# The lane enters through the views of its routed and ECO'd database (variant eco). The
# trial synthesis in CI passes the views of the placed lane (variant base) instead.
export LANE_RESULTS ?= $(MOORHEN_ROOT)/build/flow/moorhen_lane/results/asap7/moorhen_lane/eco
export LANE_LEF := $(LANE_RESULTS)/moorhen_lane.lef
export SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_RESULTS)/moorhen_lane_slow.lib $(SRAM_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
# The lane enters as the cell of its Liberty view, so its RTL stays out. Variables that run
# a shell are expanded once here, because make expands every exported variable for each shell.
DESIGN_FILES := $(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(MOORHEN_ROOT)/design.json)
export VERILOG_FILES := $(filter-out rtl/lane/%,$(DESIGN_FILES))
export VERILOG_FILES := $(addprefix $(MOORHEN_ROOT)/,$(VERILOG_FILES))
export SDC_FILE = $(MOORHEN_ROOT)/constraints/moorhen_hdr/flow.sdc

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
# The outline follows from the placed lane and the SRAM (flow/scripts/hdr_geometry.py).
HDR_GEOMETRY := python3 $(MOORHEN_SCRIPTS)/hdr_geometry.py \
  --lane-lef $(LANE_LEF) --sram-lef $(SRAM_LEF)
export DIE_AREA := $(shell $(HDR_GEOMETRY) die)
export CORE_AREA := $(shell $(HDR_GEOMETRY) core)
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(MOORHEN_SCRIPTS)/netlist_prepare.tcl
export POST_FLOORPLAN_TCL = $(MOORHEN_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MOORHEN_SCRIPTS)/hdr_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(MOORHEN_SCRIPTS)/hdr_pdn.tcl

# placement
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_RESULTS)/moorhen_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_RESULTS)/moorhen_lane_fast.lib $(SRAM_LIB)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MOORHEN_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(MOORHEN_SCRIPTS)/hdr_pins.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# clock tree and routing
include $(MOORHEN_ROOT)/flow/moorhen_hdr/backend.mk
