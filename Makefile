# pme implementation flow: make place builds through placement, make help lists the targets

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include flow/config.mk
include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk

FLOW_HOME ?= /opt/orfs/flow

export DESIGN HISTORY_DEPTH RTL_FILES THREADS
export BUILD_DIR REPORT_DIR PLATFORM_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TRACKS_TCL RC_TCL TAP_CELL SITE
export LINE_MACRO FIFO_MACRO
export FUNC_SDC SHIFT_SDC DONT_USE LAYOUT_DONT_USE SLVT_MAX_PCT
export ASPECT_RATIO CORE_UTILIZATION DIE_MARGIN MACRO_HALO TAP_DISTANCE FLOORPLAN_DIE PIN_TABLE
export CHANNEL_LAYERS LINE_CHANNEL_SHARE FIFO_CHANNEL_SHARE
export PIN_HOR_LAYER PIN_VER_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PDN_TOP_LAYER PLACE_DENSITY SCAN_CHAINS
export FAST_LIBS UNCLOCKED_SPARES CTS_START CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW SRAM_CLOCK_BUFFER
export SCAN_SKEW_COST SCAN_SKEW_ALLOWANCE
export SETUP_MARGIN PLACE_VT_MARGIN LATE_REPAIR_OPTIONS HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
export MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS RCX_RULES FILL_CELLS FINAL_SOURCE ECO_SPEF
export KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY VIEW_DIR VIEW_SDC PORT_TABLE_DETAIL

.PHONY: all help platform synth floorplan pdn scan gplace place cts route final eco gds views pins picture picture-final \
        signoff early ci-flow versions clean-flow FORCE \
        test bench cases-check checks check-floorplan check-withdrawn check-vt check-selftest reset-x scan-shift equiv \
        power-groups

all: place

help:
	@echo "make platform    copy the ASAP7 platform into $(PLATFORM_DIR), less the withdrawn macro"
	@echo "make synth       synthesis to $(BUILD_DIR)/1_synth.v"
	@echo "make floorplan   outline, macros, pins and taps: 2_floorplan.odb"
	@echo "make pdn         power grid: 2_pdn.odb"
	@echo "make scan        scan flop swap: 3_1_scan.odb"
	@echo "make gplace      global placement and scan stitching: 3_2_gplace.odb, .def, .v"
	@echo "make place       repair, detailed placement and timing repair: 3_place.odb, .def, .v"
	@echo "make picture     $(BUILD_DIR)/3_place.png"
	@echo "make cts         clock tree, scan order by clock leaf, repair at both corners: 4_cts.odb, clock tree report"
	@echo "make route       global and detailed routing, fill: 5_route.odb"
	@echo "make final       6_final.odb, .def, .v, .spef and the final report (FINAL_SOURCE=7_eco after an ECO)"
	@echo "make eco         ECO round on the routed database: 7_eco.odb"
	@echo "make gds         $(BUILD_DIR)/6_final.gds"
	@echo "make views       abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin orders, scan chain order"
	@echo "make handoff     copies the built views from $(VIEW_DIR) into $(HANDOFF_DIR)"
	@echo "make read-views  reads the committed views afresh: port timing, GDS outline and layers, SDC"
	@echo "make picture-final  $(BUILD_DIR)/6_final.png"
	@echo "make signoff     releases 1.5, 2.1 and 3.1: every stage to GDS and views, the whole sign-off and the project's checks"
	@echo "make signoff-history  the same for releases 1.1 to 1.4 as they stand"
	@echo "make early       early sign-off on 3_place.def"
	@echo "make ci-flow     the flow through placement with its checks"
	@echo "make ci          make test, the benches and the flows of releases 1.5, 2.1 and 3.1 through placement, for make -j as in .ci/run"
	@echo "make test        cases, own checks, four-state reset check and the bench sign-off"
	@echo "make equiv       equivalence of NETLIST (default the placed one) with the RTL, in functional mode"
	@echo "make cdc-status-probe  the status crossing's load condition on release 1.5's RTL (grade-, wide- likewise;"
	@echo "                 -selftest: the probe and the testbench must fail without the mend)"
	@echo "make power-groups  workload power by group of the routed layout: $(REPORT_DIR)/power_groups.txt"

# Stage stamps
# A stamp holds the checksums of a stage's input files and the values of its settings. It is
# rewritten only when they change, so a stage is redone for new content, never for a new date.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	{ md5sum $(1); $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# A stage's run, with its log and elapsed time
define run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOG_DIR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(REPORT_DIR)/$(2).time
endef

# Platform
PLATFORM_STAMP = $(PLATFORM_DIR)/.copied

platform: $(PLATFORM_STAMP)

# WITHDRAWN_MACROS may name more macros that a build's copy leaves out (the wide-word derivative's).
WITHDRAWN_MACROS ?= $(WITHDRAWN_MACRO)

$(PLATFORM_STAMP):
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(PLATFORM_DIR)
	rsync -a --chmod=u+w $(foreach macro,$(WITHDRAWN_MACROS),--exclude='*$(macro)*') $(FLOW_HOME)/platforms/asap7/ $(PLATFORM_DIR)/
	@for macro in $(WITHDRAWN_MACROS); do \
	    if find $(PLATFORM_DIR) -name "*$$macro*" | grep -q . || grep -rlI $$macro $(PLATFORM_DIR); then \
	        echo "ERROR: $$macro is still in $(PLATFORM_DIR)"; exit 1; fi; \
	done
	touch $@

# Synthesis
SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC) /opt/signoff/sdc.tcl \
                 $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_SETTINGS = DESIGN HISTORY_DEPTH THREADS DONT_USE SLVT_MAX_PCT

synth: $(BUILD_DIR)/1_synth.v

$(STAMP_DIR)/1_synth.md5: $(PLATFORM_STAMP) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.md5
	@if [ ! -f rtl/$(DESIGN).v ]; then echo "ERROR: rtl/$(DESIGN).v is missing"; exit 1; fi
	rm -rf $(BUILD_DIR)/stages
	$(call run,$(SYNTH_RUN),1_synth)

# Layout stages, each from the database of the one before
LAYOUT_COMMON = flow/common.tcl tools/tools.mk $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(RC_TCL)
LAYOUT_SETTINGS = THREADS LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER UNCLOCKED_SPARES

# FLOORPLAN_SCRIPT may name a floorplan of another build (the wide-word derivative's), and
# FLOORPLAN_EXTRA_SETTINGS the settings that it reads.
FLOORPLAN_SCRIPT         ?= flow/floorplan.tcl
FLOORPLAN_EXTRA_SETTINGS ?=

FLOORPLAN_INPUTS   = $(BUILD_DIR)/1_synth.v $(FLOORPLAN_SCRIPT) $(LAYOUT_COMMON) \
                     $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TRACKS_TCL) $(PIN_TABLE)
FLOORPLAN_SETTINGS = ASPECT_RATIO CORE_UTILIZATION DIE_MARGIN MACRO_HALO TAP_DISTANCE TAP_CELL \
                     FLOORPLAN_DIE PIN_TABLE CHANNEL_LAYERS LINE_CHANNEL_SHARE FIFO_CHANNEL_SHARE \
                     PIN_HOR_LAYER PIN_VER_LAYER $(LAYOUT_SETTINGS) $(FLOORPLAN_EXTRA_SETTINGS)

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMP_DIR)/2_floorplan.md5: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.md5
	$(call run,$(PNR_RUN) $(FLOORPLAN_SCRIPT),2_floorplan)

PDN_INPUTS   = $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
PDN_SETTINGS = PDN_TOP_LAYER $(LAYOUT_SETTINGS)

pdn: $(BUILD_DIR)/2_pdn.odb

$(STAMP_DIR)/2_pdn.md5: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(BUILD_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.md5
	$(call run,$(PNR_RUN) flow/pdn.tcl,2_pdn)

SCAN_INPUTS   = $(BUILD_DIR)/2_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
SCAN_SETTINGS = $(LAYOUT_SETTINGS)

scan: $(BUILD_DIR)/3_1_scan.odb

$(STAMP_DIR)/3_1_scan.md5: $(BUILD_DIR)/2_pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(BUILD_DIR)/3_1_scan.odb: $(STAMP_DIR)/3_1_scan.md5
	$(call run,$(PNR_RUN) flow/scan_swap.tcl,3_1_scan)

# GLOBAL_PLACE_HOOK may name a script that adds placement regions before global placement, and
# GPLACE_EXTRA_SETTINGS the settings that it reads.
GLOBAL_PLACE_HOOK     ?=
GPLACE_EXTRA_SETTINGS ?=
export GLOBAL_PLACE_HOOK

GPLACE_INPUTS   = $(BUILD_DIR)/3_1_scan.odb flow/global_place.tcl $(LAYOUT_COMMON) $(GLOBAL_PLACE_HOOK)
GPLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS $(LAYOUT_SETTINGS) $(GPLACE_EXTRA_SETTINGS)

gplace: $(BUILD_DIR)/3_2_gplace.odb

$(STAMP_DIR)/3_2_gplace.md5: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call stamp,$(GPLACE_INPUTS),$(GPLACE_SETTINGS))

$(BUILD_DIR)/3_2_gplace.odb: $(STAMP_DIR)/3_2_gplace.md5
	$(call run,$(PNR_RUN) flow/global_place.tcl,3_2_gplace)

PLACE_INPUTS   = $(BUILD_DIR)/3_2_gplace.odb flow/place.tcl flow/threshold_recovery.tcl $(LAYOUT_COMMON)
PLACE_SETTINGS = SLVT_MAX_PCT PLACE_VT_MARGIN $(LAYOUT_SETTINGS)

place: $(BUILD_DIR)/3_place.odb

$(STAMP_DIR)/3_place.md5: $(BUILD_DIR)/3_2_gplace.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place.md5
	$(call run,$(PNR_RUN) flow/place.tcl,3_place)

# Stages timed at both corners
LATE_COMMON   = flow/corners.tcl $(LAYOUT_COMMON) $(FAST_LIBS)
LATE_SETTINGS = SETUP_MARGIN LATE_REPAIR_OPTIONS HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN $(LAYOUT_SETTINGS)

CTS_INPUTS   = $(BUILD_DIR)/$(CTS_START).odb $(BUILD_DIR)/3_2_scan_chains.tsv flow/cts.tcl flow/scan_order.py \
               $(LATE_COMMON)
CTS_SETTINGS = CTS_START CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW SRAM_CLOCK_BUFFER MACRO_HALO \
               SCAN_SKEW_COST SCAN_SKEW_ALLOWANCE $(LATE_SETTINGS)

cts: $(BUILD_DIR)/4_cts.odb $(REPORT_DIR)/4_cts_clock_tree.txt

$(STAMP_DIR)/4_cts.md5: $(BUILD_DIR)/$(CTS_START).odb FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

# The stage orders the scan chains again behind the tree and writes their new order beside the database.
$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts_scan_chains.tsv &: $(STAMP_DIR)/4_cts.md5
	$(call run,$(PNR_RUN) flow/cts.tcl,4_cts)

# Insertion delay and skew at the south-edge port registers. The script's FAIL (exit 1) is kept
# in the report as a figure; a script that can't run (exit 2) stops the build.
$(REPORT_DIR)/4_cts_clock_tree.txt: $(BUILD_DIR)/4_cts.odb scripts/report_clock_tree.tcl
	@status=0; CLOCK_TREE_DB=$< $(PNR_RUN) scripts/report_clock_tree.tcl > $@.log 2>&1 || status=$$?; \
	grep -E '^(clk at|  insertion|  skew|report_clock_tree)' $@.log | tee $@; \
	if [ $$status -gt 1 ] || ! grep -q '^report_clock_tree: \(PASS\|FAIL\)' $@; then \
	    tail -20 $@.log; rm -f $@; exit 1; fi

ROUTE_INPUTS   = $(BUILD_DIR)/4_cts.odb flow/route.tcl $(LATE_COMMON) $(RCX_RULES)
ROUTE_SETTINGS = MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS FILL_CELLS $(LATE_SETTINGS)

route: $(BUILD_DIR)/5_route.odb

$(STAMP_DIR)/5_route.md5: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/5_route.md5
	$(call run,$(PNR_RUN) flow/route.tcl,5_route)

# Final database, DEF, netlist and report, from the routed database or from the ECO's
FINAL_INPUTS   = $(BUILD_DIR)/$(FINAL_SOURCE).odb flow/final.tcl $(LATE_COMMON) $(RCX_RULES)
FINAL_SETTINGS = FINAL_SOURCE $(LATE_SETTINGS)
FINAL_FILES    = $(addprefix $(BUILD_DIR)/6_final.,odb def v spef)

final: $(FINAL_FILES)

$(STAMP_DIR)/6_final.md5: $(BUILD_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_FILES) &: $(STAMP_DIR)/6_final.md5
	$(call run,$(PNR_RUN) flow/final.tcl,6_final)

# ECO round on the routed database. The final outputs come from it while FINAL_SOURCE is 7_eco.
ECO_INPUTS   = $(BUILD_DIR)/5_route.odb flow/eco.tcl $(LATE_COMMON) $(RCX_RULES)
ECO_SETTINGS = ECO_SPEF FILL_CELLS $(LATE_SETTINGS)

eco: $(BUILD_DIR)/7_eco.odb

$(STAMP_DIR)/7_eco.md5: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS) $(subst CORNER,*,$(ECO_SPEF)),$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco.md5
	$(call run,$(PNR_RUN) flow/eco.tcl,7_eco)

# GDS, merged by KLayout from the final DEF and the kit's cell layouts
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_INPUTS   = $(BUILD_DIR)/6_final.def flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

gds: $(BUILD_DIR)/6_final.gds

$(STAMP_DIR)/6_final_gds.md5: $(BUILD_DIR)/6_final.def FORCE
	$(call stamp,$(GDS_INPUTS),GDS_ALLOW_EMPTY)

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.md5
	$(call run,GDS_DEF=$(BUILD_DIR)/6_final.def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py,6_final_gds)

# Hand-off views: a Liberty model and SPEF per corner and the constraints of each mode, each from
# a session of its own, the abstract LEF, netlist and pin orders, and the scan chain order. Every
# view that is committed starts with VIEW_HEADER, which its generator writes.
export VIEW_HEADER = generated by make views from the routed layout; do not edit
VIEW_PINS   = $(foreach edge,north south east west,$(VIEW_DIR)/$(DESIGN)_$(edge)_pins.txt)
VIEW_SDCS   = $(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_CHAINS = $(VIEW_DIR)/$(DESIGN)_scan_chains.tsv
VIEW_FILES  = $(foreach corner,slow fast,$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
              $(VIEW_SDCS) $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_PINS) $(VIEW_CHAINS)

views: $(VIEW_FILES)

# Pin orders for the neighbors, committed under doc/pins for integration
pins: $(VIEW_PINS)
	mkdir -p doc/pins
	cp $^ doc/pins/

# The models' constraints leave out the inputs' driving cell (see flow/views.tcl).
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Releases 1.1 and 1.2 keep the writer that made their committed models. Release 1.3 names its
# corrected writer and that writer's other inputs (eco/spare.mk).
VIEW_MODEL_WRITER ?= flow/views.tcl
VIEW_MODEL_INPUTS ?=

# VIEW_MODEL_SETUP may name the timer's settings for flow/timing_model.tcl (releases 1.5, 2.1 and 3.1).
VIEW_MODEL_SETUP ?=
export VIEW_MODEL_SETUP

$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef &: $(BUILD_DIR)/6_final.odb $(VIEW_SDC) $(VIEW_MODEL_WRITER) \
                                                          $(VIEW_MODEL_INPUTS)
	$(call run,VIEW_PART=$* $(PNR_RUN) $(VIEW_MODEL_WRITER),views_$*)

# Each mode's constraints are read against the slow corner's extraction.
$(VIEW_DIR)/$(DESIGN)_func.sdc: $(FUNC_SDC)
$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
$(VIEW_SDCS): $(VIEW_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/6_final.odb $(VIEW_DIR)/$(DESIGN)_slow.spef \
                                        /opt/signoff/sdc.tcl flow/views.tcl
	$(call run,VIEW_PART=$* $(PNR_RUN) flow/views.tcl,views_$*)

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_PINS) &: $(BUILD_DIR)/6_final.odb flow/views.tcl
	$(call run,VIEW_PART=layout $(PNR_RUN) flow/views.tcl,views_layout)

# Scan chain order for the test team, traced link by link in the final netlist and held against
# the order that the clock-tree stage stitched (or, after a functional ECO, the ECO stage)
SCAN_STITCHED ?= $(BUILD_DIR)/4_cts_scan_chains.tsv

$(VIEW_CHAINS): $(VIEW_DIR)/$(DESIGN).v $(SCAN_STITCHED) scripts/scan_chain_order.py
	python3 scripts/scan_chain_order.py --netlist $< --stitched $(SCAN_STITCHED) \
	    --liberty $(SLOW_LIBS) --header '$(VIEW_HEADER)' --out $@

# Committed copies of the views for the parent, a folder for each release (views/README.rst)
.PHONY: handoff read-views
HANDOFF_DIR  ?= views/release-1.1
HANDOFF_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN),.lef _slow.lib _fast.lib _func.sdc _shift.sdc _scan_chains.tsv)

# HANDOFF_EXTRA names views that a release adds (eco/spare.mk).
HANDOFF_EXTRA ?=

handoff: $(HANDOFF_FILES) $(HANDOFF_EXTRA)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# The committed views read afresh by the open tools, with the routed GDS and netlist of the build.
# It reads what is there and builds nothing, so a missing file fails it.
# READ_VIEWS_BUDGETS names the configuration whose port budgets the models are read against.
READ_VIEWS_BUDGETS ?= signoff/$(DESIGN).toml

read-views:
	scripts/read_views.sh --views $(HANDOFF_DIR) --gds $(BUILD_DIR)/6_final.gds --netlist $(VIEW_DIR)/$(DESIGN).v \
	    --budgets $(READ_VIEWS_BUDGETS) --out $(BUILD_DIR)/read_views

# Picture of the routed layout
picture-final: $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD_DIR)/6_final_full.png \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture_final.log
	convert $(BUILD_DIR)/6_final_full.png -resize 1600x $@
	rm $(BUILD_DIR)/6_final_full.png

# Picture of the placed layout, drawn by OpenROAD from the DEF and scaled down by ImageMagick
picture: $(BUILD_DIR)/3_place.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(BUILD_DIR)/3_place_full.png \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	convert $(BUILD_DIR)/3_place_full.png -resize 1600x $@
	rm $(BUILD_DIR)/3_place_full.png

# Whole sign-off of the routed block, then the project's own checks on the final layout. Both
# run whatever the other's verdict, and either failing fails the target.
SIGNOFF_DIR = build/signoff/$(DESIGN)
# Parallel checks of the whole run; the figures do not depend on it
SIGNOFF_JOBS ?= 4

# SIGNOFF_FLAGS=--record records the run's figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The releases on offer are 1.5, 2.1 and 3.1, each a layout of its own from the mended sources
# (signoff-cdc in cdc/cdc.mk, signoff-grade in grade/grade.mk, signoff-wide in wide/wide.mk). Their
# frozen checks compare against release 1.4's layout, which this build's flow, release 1.2's
# functional ECO, release 1.3's spare stage and release 1.4's metal-only stage still make. The
# three run side by side, each layout on the flow's threads and each sign-off on SIGNOFF_JOBS, once
# the platform copy and the reference, which they share, are built.
signoff:
	$(MAKE) --no-print-directory platform
	$(MAKE) --no-print-directory metal-layout
	$(MAKE) --no-print-directory $(WIDE_FROZEN_START) cdc-src
	$(MAKE) --no-print-directory -j 3 --output-sync=target cdc-layout grade-layout wide-layout
	$(MAKE) --no-print-directory --keep-going -j 3 --output-sync=target signoff-cdc signoff-grade signoff-wide

# Sign-off of releases 1.1 to 1.4 as they stand, with the status crossing's fault
.PHONY: signoff-history
signoff-history: $(BUILD_DIR)/6_final.gds $(VIEW_FILES) $(BUILD_DIR)/6_final.png $(REPORT_DIR)/4_cts_clock_tree.txt
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks FLOORPLAN_DEF=$(BUILD_DIR)/6_final.def NETLIST=$(BUILD_DIR)/6_final.v \
	    SCAN_ORDER=4_cts_scan_chains || status=1; \
	$(MAKE) --no-print-directory read-views || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-spare || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	exit $$status

# Early sign-off of the placed layout
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def --out build/flow/early -j 4

# Tests
# The sign-off of the RTL bench runs in its own folder, because a run empties its folder first.
test: cases-check check-selftest reset-x bench

cases-check:
	python3 model/gen_cases.py --check

bench:
	signoff run signoff/$(DESIGN).toml --only $(BENCH_CHECKS) --out build/signoff/bench -j 4

# Project checks beside the sign-off command
# The scan order is the one stitched after global placement up to the clock tree, and the one
# that the clock-tree stage stitched from there on (4_cts_scan_chains).
CHECK_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_DEF ?= $(BUILD_DIR)/3_place.def
NETLIST       ?= $(BUILD_DIR)/3_place.v
SCAN_ORDER    ?= 3_2_scan_chains

checks: check-floorplan check-withdrawn check-vt scan-shift

# FLOORPLAN_CHECK_OPTIONS may give a die (--die WIDTH HEIGHT) in place of the derived outline.
FLOORPLAN_CHECK_OPTIONS ?=

check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --synth $(BUILD_DIR)/1_synth.v \
	    --chains $(BUILD_DIR)/$(SCAN_ORDER).tsv --config flow/config.mk --rtl rtl --lef $(CHECK_LEFS) \
	    $(FLOORPLAN_CHECK_OPTIONS)

# Every netlist, DEF and GDS of the build, listed when the recipe runs. An empty list fails.
check-withdrawn: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_withdrawn_macro.py $$(ls $(BUILD_DIR)/*.v $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds 2>/dev/null)

check-vt: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(BUILD_DIR)/3_place.def

check-selftest: $(PLATFORM_STAMP)
	scripts/selftest_checks.sh

# RESET_X_REPLACEMENTS may name RTL files that stand in for those of the same name (a patched copy),
# and RESET_X_ADDITIONS module files that a patched copy adds.
RESET_X_REPLACEMENTS ?=
RESET_X_ADDITIONS ?=

reset-x:
	tools/run_reset_x.sh $(addprefix --add ,$(RESET_X_ADDITIONS)) $(RESET_X_REPLACEMENTS)

scan-shift: $(BUILD_DIR)/3_place.odb
	tools/run_scan_shift.sh $(NETLIST) $(BUILD_DIR)/$(SCAN_ORDER).tsv $(REPORT_DIR)/$(SCAN_ORDER).txt

# Equivalence of a netlist with the RTL in functional mode, the placed one by default
equiv: $(BUILD_DIR)/3_place.odb
	$(call run,$(EQUIV_RUN) $(NETLIST),equiv_$(basename $(notdir $(NETLIST))))

# Continuous integration: the flow through placement, its checks, equivalence and the early sign-off
# The early sign-off takes longest, so it is listed first for make -j to start it first.
ci-flow: $(BUILD_DIR)/3_place.odb early equiv checks

# Tests and flow together, for make -j. The bench run is named ahead of the other tests so that
# it starts at once beside the flow, since the two take about as long.
.PHONY: ci
ci: cdc-ci-flow grade-ci-flow wide-ci-flow bench test eco-bench metal-bench cdc-bench cdc-reset-x \
    cdc-status-probe cdc-status-probe-selftest grade-bench grade-status-probe grade-status-probe-selftest \
    grade-lockstep grade-lockstep-selftest wide-bench wide-status-probe wide-status-probe-selftest \
    wide-lockstep wide-lockstep-selftest

versions:
	@$(TOOL_VERSIONS)
	@openroad -version

clean-flow:
	rm -rf $(BUILD_DIR)

# Workload power by group, a report. The bench's workload run on the final netlist gives the
# activity, and the final layout is timed at the typical corner on its own extraction.
# POWER_SOURCE_DIR may name another build's folder, which is only read, and every output goes to
# this build's folder.
POWER_SOURCE_DIR ?= $(BUILD_DIR)
POWER_DIR         = $(BUILD_DIR)/power
POWER_SAIF        = $(POWER_DIR)/workload.saif
POWER_SAIF_SCOPE  = $(POWER_ACTIVITY_TOP)/bench/dut
TYPICAL_LIBS      = $(subst _SS_,_TT_,$(SLOW_LIBS))
# Below this share of pins with their own activity the figures would rest on defaults.
POWER_MIN_ANNOTATED_PCT = 95

POWER_ACTIVITY_INPUTS = $(POWER_SOURCE_DIR)/6_final.v tools/run_power_activity.sh tools/sim.mk \
                        $(SIM_MACRO_MODELS) tb/$(DESIGN)_tb.sv tests/power_activity_tb.sv design.json \
                        $(wildcard tests/cases/workload/*)
POWER_GROUP_INPUTS    = $(POWER_SAIF) $(addprefix $(POWER_SOURCE_DIR)/6_final.,odb spef) \
                        scripts/report_power_groups.tcl scripts/power_groups.py tools/tools.mk $(FUNC_SDC) \
                        $(TYPICAL_LIBS) signoff/$(DESIGN).limits.toml

power-groups: $(REPORT_DIR)/power_groups.txt

$(STAMP_DIR)/power_activity.md5: $(POWER_SOURCE_DIR)/6_final.v FORCE
	$(call stamp,$(POWER_ACTIVITY_INPUTS),POWER_SOURCE_DIR)

$(POWER_SAIF): $(STAMP_DIR)/power_activity.md5
	$(call run,tools/run_power_activity.sh $(POWER_SOURCE_DIR)/6_final.v $@,power_activity)

$(STAMP_DIR)/power_groups.md5: $(POWER_SAIF) $(addprefix $(POWER_SOURCE_DIR)/6_final.,odb spef) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(POWER_GROUP_INPUTS),POWER_SOURCE_DIR POWER_SAIF_SCOPE POWER_MIN_ANNOTATED_PCT THREADS)

$(REPORT_DIR)/power_groups.txt: $(STAMP_DIR)/power_groups.md5
	@mkdir -p $(POWER_DIR) $(LOG_DIR)
	TYPICAL_LIBS="$(TYPICAL_LIBS)" POWER_DB=$(POWER_SOURCE_DIR)/6_final.odb POWER_SPEF=$(POWER_SOURCE_DIR)/6_final.spef \
	    POWER_SAIF=$(POWER_SAIF) POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	    POWER_TABLE=$(POWER_DIR)/power_groups.tsv $(PNR_RUN) scripts/report_power_groups.tcl \
	    > $(LOG_DIR)/power_groups.log 2>&1 || { grep -v STA-1212 $(LOG_DIR)/power_groups.log | tail -20; exit 1; }
	grep '^activity:' $(LOG_DIR)/power_groups.log
	python3 scripts/power_groups.py --table $(POWER_DIR)/power_groups.tsv --limits signoff/$(DESIGN).limits.toml \
	    --layout $(POWER_SOURCE_DIR)/6_final.odb --parasitics $(POWER_SOURCE_DIR)/6_final.spef \
	    --activity "$(POWER_SAIF), the bench's workload run on $(POWER_SOURCE_DIR)/6_final.v" --out $@

# Size breakdown by unit, a report for the specification's Planned size
include tools/size.mk
include eco/eco.mk
include eco/spare.mk
include eco/metal.mk
include cdc/cdc.mk
include grade/grade.mk
include wide/wide.mk

FORCE:
include wide/checks.mk
