# Moorhen-HDR build, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := $(abspath .)
NUM_CORES ?= 8
export TMPDIR ?= /tmp

# The flow's stages run one at a time, also under make -j. Recipes name $(MAKE) itself, so that
# make -n reaches the flow's own make and shows the stages that would run.
ORFS_ARGS = -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
LANE_CONFIG = DESIGN_CONFIG=$(ROOT)/flow/moorhen_lane/config.mk
TOP_CONFIG = DESIGN_CONFIG=$(ROOT)/flow/moorhen_hdr/config.mk
LANE_WORK = $(ROOT)/build/flow/moorhen_lane
TOP_WORK = $(ROOT)/build/flow/moorhen_hdr
LANE_RESULTS = $(LANE_WORK)/results/asap7/moorhen_lane/base
LANE_FINAL = $(LANE_WORK)/results/asap7/moorhen_lane/eco
TOP_RESULTS = $(TOP_WORK)/results/asap7/moorhen_hdr/base
TOP_FINAL = $(TOP_WORK)/results/asap7/moorhen_hdr/eco
# trial synthesis of the top on the placed lane's views, for CI
TOP_TRIAL_WORK = $(ROOT)/build/flow/moorhen_hdr_trial
TOP_TRIAL_RESULTS = $(TOP_TRIAL_WORK)/results/asap7/moorhen_hdr/base
TOP_TRIAL = WORK_HOME=$(TOP_TRIAL_WORK) LANE_RESULTS=$(LANE_RESULTS)

# Inputs of each level's flow: its configuration, the hook and stage scripts that it runs, and
# the flow's constraints. Report scripts and the sign-off modes' SDCs leave the results alone.
SHARED_HOOKS = flow/scripts/netlist_prepare.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl
LANE_INPUTS = $(SHARED_HOOKS) flow/scripts/lane_pins.tcl flow/scripts/lane_pdn.tcl flow/scripts/lane_cts_*.tcl \
  flow/scripts/lane_eco.tcl flow/scripts/lane_views*.tcl flow/scripts/lane_clock_report.tcl \
  constraints/moorhen_lane/flow.sdc constraints/moorhen_lane/views.sdc constraints/moorhen_lane/SHIFT.sdc constraints/moorhen_lane/FULL.sdc
TOP_INPUTS = $(SHARED_HOOKS) flow/scripts/hdr_geometry.py flow/scripts/hdr_macros.tcl flow/scripts/hdr_pins.tcl \
  flow/scripts/hdr_pdn.tcl flow/scripts/hdr_cts_*.tcl flow/scripts/hdr_grt_setup.tcl flow/scripts/hdr_route_final.tcl \
  flow/scripts/hdr_eco.tcl flow/scripts/hdr_views.tcl flow/scripts/hdr_drop.tcl constraints/moorhen_hdr/flow.sdc constraints/moorhen_hdr/views.sdc
lane_stamp = python3 scripts/flow_stamp.py $(1) --work $(LANE_WORK) --design designs/moorhen_lane.json \
  --synth flow/moorhen_lane/config.mk --backend flow/moorhen_lane/*.mk $(LANE_INPUTS)
# The top's synthesis also rests on the lane views that it reads (folder $(3)).
top_stamp = python3 scripts/flow_stamp.py $(1) --work $(2) --design design.json \
  --synth flow/moorhen_hdr/config.mk $(3)/moorhen_lane.lef $(3)/moorhen_lane_*.lib \
  --backend flow/moorhen_hdr/*.mk $(TOP_INPUTS)

SIGNOFF_OUT = build/signoff-runs

.PHONY: help ci generated docs bench mutants lane-place lane-route lane-final lane-views top-trial-synth top-synth \
  top-place top-route early floorplan-check signoff signoff-lane signoff-top handoff sim-four-state sim-switch \
  sim-scan sim-properties check-skew check-targets check-flat check-rebuild formal pictures clean \
  stamp-check

help:
	@echo "make ci         checks run on every landing (about 20 minutes)"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off and own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"

# generated sources
generated:
	python3 tools/gen_threshold_table.py --check
	python3 tools/gen_cases.py --check

# documents
docs:
	python3 scripts/check_docs.py
	sh tests/check_docs_bad_table.sh

# function
bench:
	signoff run signoff/moorhen_hdr.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/hdr_bench
	signoff run signoff/moorhen_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lane_bench

mutants:
	signoff run signoff/moorhen_hdr.toml --only mutants --out $(SIGNOFF_OUT)/hdr_mutants

# clock switch handshake proofs, with their planted faults
formal:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/formal/run_proofs.py

# The testbench with the handshake properties bound into every clock switch. Sign-off refuses a
# bind in its own testbench runs, so this runs apart, on the RTL and on a planted fault.
sim-properties:
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/sim/bench_properties.py
	sh tests/check_bench_properties_fault.sh

# lane partition
# The stamp check also runs under make -n, so that a dry run shows the stages that a real one
# would run.
lane-place:
	+$(call lane_stamp,check)
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc
	$(call lane_stamp,record)

# Views of the placed lane, for the top's trial synthesis in CI.
lane-views: lane-place
	for corner in slow typical fast; do \
	  $(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) run RUN_SCRIPT=$(ROOT)/flow/scripts/lane_views.tcl VIEW_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=views_$$corner; \
	done

# Routed lane: the flow to its final stage, the hold ECO of the SHIFT mode as the variant eco
# (lane_eco.tcl, then the flow's final report and GDS), the views of the ECO'd lane, one
# corner a session, and its clock report in FULL, from which the top's tree takes the lane's
# insertion delay. The variant is made by a make of its own once the base is final, so that
# it is built again whenever its base is newer.
lane-route: lane-place
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) finish
	$(call lane_stamp,record)
	$(MAKE) -j1 --no-print-directory lane-final

LANE_CLOCK_LOGS = $(LANE_WORK)/logs/asap7/moorhen_lane/eco/clock_6_final_FULL
lane-final: $(LANE_FINAL)/6_final.gds $(foreach corner,slow typical fast,$(LANE_FINAL)/moorhen_lane_$(corner).lib) \
  $(foreach corner,slow fast,$(LANE_CLOCK_LOGS)_$(corner).log)

$(LANE_FINAL)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco do-6_report do-gds

$(LANE_FINAL)/moorhen_lane_%.lib: $(LANE_FINAL)/6_final.gds
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/lane_views_final.tcl \
	  VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$*

$(LANE_CLOCK_LOGS)_%.log: $(LANE_FINAL)/6_final.gds
	$(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/lane_clock_report.tcl \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$* CLOCK_MODE=FULL RUN_LOG_NAME_STEM=clock_6_final_FULL_$*

# top
# Trial synthesis on the placed lane's views, which CI can reach.
top-trial-synth: lane-views
	+$(call top_stamp,check,$(TOP_TRIAL_WORK),$(LANE_RESULTS))
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) $(TOP_TRIAL) $(TOP_TRIAL_RESULTS)/1_synth.odb
	$(call top_stamp,record,$(TOP_TRIAL_WORK),$(LANE_RESULTS))

# The top proper, on the routed lane's views.
top-synth: lane-route
	+$(call top_stamp,check,$(TOP_WORK),$(LANE_FINAL))
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) $(TOP_RESULTS)/1_synth.odb
	$(call top_stamp,record,$(TOP_WORK),$(LANE_FINAL))

# The placed top gets the flow's own estimate of static drop at the bumps, before routing
# (hdr_drop.tcl); sign-off judges the routed top.
# The drop report is named after the placement, so that the flow order of the stamp's dates
# puts it after 3_place.odb and 3_place.sdc.
TOP_DROP = $(TOP_WORK)/reports/asap7/moorhen_hdr/base
top-place: top-synth
	+$(call top_stamp,check,$(TOP_WORK),$(LANE_FINAL))
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	$(call top_stamp,record,$(TOP_WORK),$(LANE_FINAL))
	$(MAKE) -j1 --no-print-directory $(TOP_DROP)/3_place_drop.log
	grep "^hdr_drop .* worst_pct" $(TOP_DROP)/3_place_drop.log

$(TOP_DROP)/3_place_drop.log: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	DROP_ODB=$(TOP_RESULTS)/3_place.odb DROP_DIR=$(TOP_DROP)/3_place_drop LANE_RESULTS=$(LANE_FINAL) \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/scripts/hdr_drop.tcl > $(TOP_DROP)/3_place_drop.tmp
	mv $(TOP_DROP)/3_place_drop.tmp $@

# Routed top: the flow to its final stage, then the hold ECO as the variant eco
# (hdr_eco.tcl, then the flow's final report and GDS).
top-route: top-place
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) finish
	$(call top_stamp,record,$(TOP_WORK),$(LANE_FINAL))
	$(MAKE) -j1 --no-print-directory $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/hdr_eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) FLOW_VARIANT=eco do-6_report do-gds

# constraints and floorplan, before routing
early: lane-place top-trial-synth
	signoff run signoff/moorhen_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/lane_early
	signoff run signoff/moorhen_hdr.toml -D lane_views=$(LANE_RESULTS) --early $(TOP_TRIAL_RESULTS)/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/hdr_early

floorplan-check: lane-place
	openroad -python -no_splash -exit scripts/check_floorplan.py moorhen_lane
	sh tests/check_floorplan_bad_layer.sh

# every hook script that a level's flow names is an input of its stamp
stamp-check:
	python3 scripts/check_stamp_inputs.py
	sh tests/check_stamp_inputs_missing.sh

ci: generated docs stamp-check bench mutants formal sim-properties lane-place early floorplan-check

# own simulations and checks
sim-four-state:
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/sim/four_state.py

# The simulations take the final netlists of both levels.
sim-switch: lane-route top-route
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/sim/switch_sim.py
	sh tests/check_switch_sim_fourth_edge.sh

sim-scan: lane-route top-route
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/sim/scan_shift.py

check-skew: lane-route top-route
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/checks/clock_targets.py

check-targets: lane-route top-route
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/checks/targets.py

check-flat: lane-route top-route
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/checks/flat_timing.py \
	  --top-netlist $(TOP_FINAL)/6_final.v --top-spef $(TOP_FINAL)/6_final.spef \
	  --lane-netlist $(LANE_FINAL)/6_final.v --lane-spef $(LANE_FINAL)/6_final.spef

# A second make of each built level must find every stage current.
check-rebuild: lane-route top-route
	sh tests/check_rebuild_idle.sh lane-route
	sh tests/check_rebuild_idle.sh top-route

# full rebuild and sign-off
# The steps run side by side where their inputs allow (the lane's sign-off beside the top's
# back end), each level is built once, and -k lets every step run that does not rest on a
# failed one. The top's sign-off reads the lane's sign-off report.
SIGNOFF_STEPS = formal sim-properties sim-four-state sim-switch sim-scan signoff-lane signoff-top check-skew check-targets \
  check-flat check-rebuild

signoff-lane: lane-route
	signoff run signoff/moorhen_lane.toml --record --out $(SIGNOFF_OUT)/moorhen_lane

signoff-top: top-route signoff-lane
	signoff run signoff/moorhen_hdr.toml --record --out $(SIGNOFF_OUT)/moorhen_hdr

signoff:
	$(MAKE) -k -j4 --no-print-directory $(SIGNOFF_STEPS) || { echo "make signoff: failed, see the errors above"; exit 1; }
	@echo "make signoff: every step passed"

# views for chip integration
HANDOFF = build/handoff
handoff: lane-route top-route
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/moorhen_* $(HANDOFF)/MANIFEST.txt
	cp $(LANE_FINAL)/6_final.gds $(HANDOFF)/moorhen_lane.gds
	cp $(LANE_FINAL)/6_final.v $(HANDOFF)/moorhen_lane.v
	cp $(LANE_FINAL)/moorhen_lane.lef $(LANE_FINAL)/moorhen_lane_*.lib $(HANDOFF)/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/moorhen_hdr.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/moorhen_hdr.v

# top views, one corner a session
	$(MAKE) -j1 --no-print-directory $(foreach corner,slow typical fast,$(TOP_FINAL)/moorhen_hdr_$(corner).lib)
	cp $(TOP_FINAL)/moorhen_hdr.lef $(TOP_FINAL)/moorhen_hdr_*.lib $(HANDOFF)/

# parasitics per corner, from the kit's one rules set
	for corner in SS TT FF; do \
	  $(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/write_spef.tcl SPEF_CORNER=$$corner \
	    SPEF_FILE=$(abspath $(HANDOFF))/moorhen_lane_$$corner.spef RUN_LOG_NAME_STEM=handoff_spef_$$corner; \
	  $(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/write_spef.tcl SPEF_CORNER=$$corner \
	    SPEF_FILE=$(abspath $(HANDOFF))/moorhen_hdr_$$corner.spef RUN_LOG_NAME_STEM=handoff_spef_$$corner; \
	done

# mode constraints, with the port budgets written against the routed trees
	for mode in FULL REDUCED SHIFT; do \
	  $(MAKE) $(ORFS_ARGS) $(LANE_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/write_mode_sdc.tcl SDC_MODE=$$mode \
	    SDC_FILE=$(abspath $(HANDOFF))/moorhen_lane_$$mode.sdc RUN_LOG_NAME_STEM=handoff_sdc_$$mode; \
	  $(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/write_mode_sdc.tcl SDC_MODE=$$mode \
	    SDC_FILE=$(abspath $(HANDOFF))/moorhen_hdr_$$mode.sdc RUN_LOG_NAME_STEM=handoff_sdc_$$mode; \
	done

	python3 scripts/handoff_manifest.py $(HANDOFF) --source $(LANE_FINAL) --source $(TOP_FINAL)

$(TOP_FINAL)/moorhen_hdr_%.lib: $(TOP_FINAL)/6_final.gds
	$(MAKE) $(ORFS_ARGS) $(TOP_CONFIG) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/scripts/hdr_views.tcl \
	  VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$*

# layout pictures of the routed levels
pictures:
	LAYOUT=$(LANE_FINAL)/6_final.odb PICTURE=runs/pictures/moorhen_lane_routed.png \
	  openroad -no_splash -no_settings -threads 2 -exit scripts/layout_picture.tcl
	LAYOUT=$(TOP_FINAL)/6_final.odb PICTURE=runs/pictures/moorhen_hdr_routed.png \
	  openroad -no_splash -no_settings -threads 2 -exit scripts/layout_picture.tcl

clean:
	rm -rf build/flow build/signoff-runs
