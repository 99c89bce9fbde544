# pme implementation flow: make place builds through placement, make help lists the targets

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include flow/config.mk
include tools/tools.mk
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow

export DESIGN HISTORY_DEPTH RTL_FILES THREADS
export BUILD_DIR REPORT_DIR PLATFORM_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TRACKS_TCL RC_TCL TAP_CELL SITE
export LINE_MACRO FIFO_MACRO
export FUNC_SDC SHIFT_SDC DONT_USE LAYOUT_DONT_USE SLVT_MAX_PCT
export ASPECT_RATIO CORE_UTILIZATION DIE_MARGIN MACRO_HALO TAP_DISTANCE
export CHANNEL_LAYERS LINE_CHANNEL_SHARE FIFO_CHANNEL_SHARE
export PIN_HOR_LAYER PIN_VER_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PDN_TOP_LAYER PLACE_DENSITY SCAN_CHAINS

.PHONY: all help platform synth floorplan pdn scan gplace place picture early ci-flow versions clean-flow FORCE \
        test bench cases-check checks check-floorplan check-withdrawn check-vt check-selftest reset-x scan-shift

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
	@echo "make early       early sign-off on 3_place.def"
	@echo "make ci-flow     the flow through placement with its checks, as CI runs it"
	@echo "make test        cases, own checks, four-state reset check and the bench sign-off"

# Stage stamps
# A stamp holds the checksums of a stage's input files and the values of its settings. It is
# rewritten only when they change, so a stage is redone for new content, never for a new date.
define stamp
	@mkdir -p $(STAMP_DIR)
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

$(PLATFORM_STAMP):
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(PLATFORM_DIR)
	rsync -a --chmod=u+w --exclude='*$(WITHDRAWN_MACRO)*' $(FLOW_HOME)/platforms/asap7/ $(PLATFORM_DIR)/
	@if find $(PLATFORM_DIR) -name '*$(WITHDRAWN_MACRO)*' | grep -q . || grep -rlI $(WITHDRAWN_MACRO) $(PLATFORM_DIR); then \
	    echo "ERROR: $(WITHDRAWN_MACRO) is still in $(PLATFORM_DIR)"; exit 1; fi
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
LAYOUT_SETTINGS = THREADS LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

FLOORPLAN_INPUTS   = $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON) \
                     $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TRACKS_TCL)
FLOORPLAN_SETTINGS = ASPECT_RATIO CORE_UTILIZATION DIE_MARGIN MACRO_HALO TAP_DISTANCE TAP_CELL \
                     CHANNEL_LAYERS LINE_CHANNEL_SHARE FIFO_CHANNEL_SHARE \
                     PIN_HOR_LAYER PIN_VER_LAYER $(LAYOUT_SETTINGS)

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMP_DIR)/2_floorplan.md5: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.md5
	$(call run,$(PNR_RUN) flow/floorplan.tcl,2_floorplan)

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

GPLACE_INPUTS   = $(BUILD_DIR)/3_1_scan.odb flow/global_place.tcl $(LAYOUT_COMMON)
GPLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS $(LAYOUT_SETTINGS)

gplace: $(BUILD_DIR)/3_2_gplace.odb

$(STAMP_DIR)/3_2_gplace.md5: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call stamp,$(GPLACE_INPUTS),$(GPLACE_SETTINGS))

$(BUILD_DIR)/3_2_gplace.odb: $(STAMP_DIR)/3_2_gplace.md5
	$(call run,$(PNR_RUN) flow/global_place.tcl,3_2_gplace)

PLACE_INPUTS   = $(BUILD_DIR)/3_2_gplace.odb flow/place.tcl $(LAYOUT_COMMON)
PLACE_SETTINGS = SLVT_MAX_PCT $(LAYOUT_SETTINGS)

place: $(BUILD_DIR)/3_place.odb

$(STAMP_DIR)/3_place.md5: $(BUILD_DIR)/3_2_gplace.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place.md5
	$(call run,$(PNR_RUN) flow/place.tcl,3_place)

# Picture of the placed layout, drawn by OpenROAD from the DEF and scaled down by ImageMagick
picture: $(BUILD_DIR)/3_place.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(BUILD_DIR)/3_place_full.png \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	convert $(BUILD_DIR)/3_place_full.png -resize 1600x $@
	rm $(BUILD_DIR)/3_place_full.png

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
CHECK_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_DEF ?= $(BUILD_DIR)/3_place.def
NETLIST       ?= $(BUILD_DIR)/3_place.v

checks: check-floorplan check-withdrawn check-vt scan-shift

check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --synth $(BUILD_DIR)/1_synth.v \
	    --chains $(BUILD_DIR)/3_2_scan_chains.tsv --config flow/config.mk --rtl rtl --lef $(CHECK_LEFS)

# Every netlist, DEF and GDS of the build, listed when the recipe runs. An empty list fails.
check-withdrawn: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_withdrawn_macro.py $$(ls $(BUILD_DIR)/*.v $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds 2>/dev/null)

check-vt: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_vt_share.py $(BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(BUILD_DIR)/3_place.def

check-selftest: $(PLATFORM_STAMP)
	scripts/selftest_checks.sh

reset-x:
	tools/run_reset_x.sh

scan-shift: $(BUILD_DIR)/3_place.odb
	tools/run_scan_shift.sh $(NETLIST) $(BUILD_DIR)/3_2_scan_chains.tsv $(REPORT_DIR)/3_2_scan_chains.txt

# Continuous integration: the flow through placement, its checks and the early sign-off
ci-flow: $(BUILD_DIR)/3_place.odb checks early

versions:
	@$(TOOL_VERSIONS)
	@openroad -version

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:
