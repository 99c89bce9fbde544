# Release 3.1: the wide-word derivative. The whole flow runs on a copy of release 1.5's sources with
# the derivative's RTL patch set, on release 1.1's die with release 1.4's pins, and its line store
# is four fakeram7_256x256.

WIDE_BUILD_DIR = build/pme_wide
WIDE_SRC       = $(WIDE_BUILD_DIR)/src
WIDE_STAMP_DIR = $(WIDE_BUILD_DIR)/stamps
WIDE_REPORTS   = $(WIDE_BUILD_DIR)/reports

# RTL only, applied after release 1.2's, release 1.4's and release 1.5's patch sets. The set adds the 256x256
# wrapper and removes the 256x64 one.
WIDE_PATCHES     = wide/rtl.patch
WIDE_NEW_RTL     = pme_line_ram_wide.v
WIDE_REMOVED_RTL = pme_line_ram.v

# The derivative's own runs, in a case folder of their own, copied beside release 1.4's
WIDE_CASES = tests/cases/wide
WIDE_RUNS  = wide_rows wide_resets wide_widths

WIDE_SRC_INPUTS = $(if $(WIDE_RUNS),$(shell find $(addprefix $(WIDE_CASES)/,$(WIDE_RUNS)) -type f \
                      -not -path '*/__pycache__/*' | LC_ALL=C sort)) $(WIDE_PATCHES) wide/wide.mk

.PHONY: wide-src wide-synth wide-floorplan wide-gplace wide-place wide-final

wide-src: $(WIDE_SRC)/.patched

$(WIDE_STAMP_DIR)/wide_src.md5: private STAMP_DIR = $(WIDE_STAMP_DIR)
$(WIDE_STAMP_DIR)/wide_src.md5: $(CDC_SRC)/.patched FORCE
	$(call stamp,$(CDC_SRC)/.patched $(WIDE_SRC_INPUTS) $(CDC_SRC_INPUTS) $(METAL_SRC_INPUTS) $(ECO_SRC_INPUTS),WIDE_PATCHES WIDE_NEW_RTL WIDE_REMOVED_RTL WIDE_RUNS)

# A patch whose hunk does not apply exactly, with no fuzz, stops the recipe and leaves no
# .patched mark. The patch set empties the file that it removes, and -E deletes it.
$(WIDE_SRC)/.patched: $(WIDE_STAMP_DIR)/wide_src.md5
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	rsync -a --exclude=__pycache__ --exclude=.patched $(CDC_SRC)/ $(WIDE_SRC)/
	for run in $(WIDE_RUNS); do \
	    if [ ! -f $(WIDE_CASES)/$$run/script.mem ]; then echo "ERROR: $(WIDE_CASES)/$$run has no cases"; exit 1; fi; \
	    if [ -e $(WIDE_SRC)/tests/cases/$$run ]; then echo "ERROR: $(WIDE_CASES)/$$run has the name of a case folder"; exit 1; fi; \
	    cp -r $(WIDE_CASES)/$$run $(WIDE_SRC)/tests/cases/$$run; \
	done
	for patch in $(WIDE_PATCHES); do \
	    echo "applying $$patch"; \
	    if ! patch -p1 -E --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE_SRC) < $$patch; then \
	        echo "ERROR: $$patch does not apply to $(WIDE_SRC)"; exit 1; \
	    fi; \
	done
	for file in $(WIDE_NEW_RTL); do \
	    if [ ! -f $(WIDE_SRC)/rtl/$$file ]; then echo "ERROR: the patch set adds no rtl/$$file"; exit 1; fi; \
	done
	for file in $(WIDE_REMOVED_RTL); do \
	    if [ -e $(WIDE_SRC)/rtl/$$file ]; then echo "ERROR: the patch set leaves rtl/$$file"; exit 1; fi; \
	done
	touch $@

# The derivative's flow settings: its constraints, release 1.1's die, release 1.4's pins, its own
# copy of the platform without either withdrawn line-store macro, and its own floorplan
WIDE_DIE          = 459.702 93.690
WIDE_PIN_TABLE    = grade/pins.tsv
WIDE_PLATFORM_DIR = $(WIDE_BUILD_DIR)/platform/asap7
WIDE_WITHDRAWN    = fakeram_256x128 fakeram_256x64
WIDE_LINE_MACRO   = fakeram7_256x256
WIDE_RTL_FILES    = $(addprefix $(WIDE_SRC)/,$(filter-out $(addprefix rtl/,$(WIDE_REMOVED_RTL)),$(sort $(wildcard rtl/*.v)))) \
                    $(addprefix $(WIDE_SRC)/rtl/,$(WIDE_NEW_RTL))
WIDE_FUNC_SDC     = constraints/pme_wide_func.sdc
WIDE_SHIFT_SDC    = constraints/pme_wide_shift.sdc
WIDE_HANDOFF      = views/release-3.1

# Floorplan of the derivative (flow/floorplan_wide.tcl). The lower pair's channel is centred on
# the pixel pins, the upper pair stands west of it, and the hclk logic has a band of its own at the
# west end. Channel widths come from the used pins, as for release 1.1.
WIDE_FLOORPLAN_SETTINGS = WIDE_LINE_CHANNEL_SHARE WIDE_WEST_BAND WIDE_PAIR_CENTRE WIDE_CHANNEL_BLOCKAGE
WIDE_LINE_CHANNEL_SHARE = 0.56
WIDE_WEST_BAND          = 27
WIDE_PAIR_CENTRE        = pix
# Global placement stays out of the channels, which carry the macros' pins (soft or none), and the
# registers on hclk stay in the west band (on or off).
WIDE_CHANNEL_BLOCKAGE   = soft
WIDE_HCLK_REGION        = on
export $(WIDE_FLOORPLAN_SETTINGS) WIDE_HCLK_REGION

# Spares on the derivative's own grid (SPARE_GRID regions): a grid in each full-height region and a
# column in each channel, 46 groups on this floorplan. A group may stand up to 4 um from its grid
# point, because the logic region's grid points fall among large cells.
WIDE_SPARE_GROUPS        = 46
WIDE_SPARE_CENTRE_OFFSET = 4

WIDE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(WIDE_BUILD_DIR) RTL_FILES="$(WIDE_RTL_FILES)" \
            PLATFORM_DIR=$(WIDE_PLATFORM_DIR) WITHDRAWN_MACROS="$(WIDE_WITHDRAWN)" LINE_MACRO=$(WIDE_LINE_MACRO) \
            FUNC_SDC=$(WIDE_FUNC_SDC) SHIFT_SDC=$(WIDE_SHIFT_SDC) \
            FLOORPLAN_DIE="$(WIDE_DIE)" PIN_TABLE=$(WIDE_PIN_TABLE) FLOORPLAN_SCRIPT=flow/floorplan_wide.tcl \
            FLOORPLAN_EXTRA_SETTINGS="$(WIDE_FLOORPLAN_SETTINGS)" LATE_REPAIR_OPTIONS=$(REPAIR_FAILING_PATHS) \
            GLOBAL_PLACE_HOOK=flow/wide_hclk_region.tcl GPLACE_EXTRA_SETTINGS="WIDE_HCLK_REGION MACRO_HALO" \
            SPARE_ROUTED=0 SPARE_STAGE=3_3_spare CTS_START=3_3_spare UNCLOCKED_SPARES='spare_g*_sdfh_*/CLK' \
            SPARE_GRID=regions SPARE_GROUPS=$(WIDE_SPARE_GROUPS) SPARE_CENTRE_OFFSET=$(WIDE_SPARE_CENTRE_OFFSET) \
            HANDOFF_DIR=$(WIDE_HANDOFF) VIEW_MODEL_WRITER=$(SPARE_MODEL_WRITER) VIEW_MODEL_SETUP=$(CDC_MODEL_SETUP) \
            VIEW_MODEL_INPUTS="$(WIDE_MODEL_INPUTS)" HANDOFF_EXTRA="$(WIDE_PORT_TABLES)" \
            PORT_TABLE_DETAIL=port

# Views by release 1.3's model writer, with flat port tables of every port
WIDE_MODEL_INPUTS = flow/port_timing.tcl flow/timing_model.py $(WIDE_BUILD_DIR)/6_final.def $(WIDE_FUNC_SDC) \
                    /opt/signoff/sdc.tcl $(RC_TCL) $(RCX_RULES) $(CDC_MODEL_SETUP)
WIDE_PORT_TABLES  = $(foreach corner,slow fast,$(WIDE_BUILD_DIR)/views/$(DESIGN)_ports_$(corner).tsv)

$(WIDE_BUILD_DIR)/views/$(DESIGN)_ports_%.tsv: $(WIDE_BUILD_DIR)/views/$(DESIGN)_%.lib
	@test -s $@ || { echo "ERROR: the model writer left no $@"; exit 1; }

wide-synth: wide-src
	$(WIDE_MAKE) synth

wide-floorplan: wide-synth
	$(WIDE_MAKE) floorplan

wide-gplace: wide-synth
	$(WIDE_MAKE) gplace

wide-place: wide-synth
	$(WIDE_MAKE) place

wide-final: wide-synth
	$(WIDE_MAKE) final

include wide/verify.mk

# Global route of the placed layout, to judge a floorplan before the clock tree. The lines are the
# middles of the line macros, where nets between the pairs and the logic region cross them.
PROBE_STAGE     ?= 3_place
PROBE_CROSSINGS ?= 51.6 121.0 156.2 225.6

.PHONY: wide-probe route-probe

wide-probe: wide-place
	$(WIDE_MAKE) route-probe

route-probe: $(BUILD_DIR)/$(PROBE_STAGE).odb flow/global_route_probe.tcl
	@mkdir -p $(LOG_DIR)
	PROBE_DB=$< PROBE_OUT=$(REPORT_DIR)/probe_$(PROBE_STAGE) PROBE_CROSSINGS="$(PROBE_CROSSINGS)" \
	    $(PNR_RUN) flow/global_route_probe.tcl 2>&1 | tee $(LOG_DIR)/probe_$(PROBE_STAGE).log

wide-picture: wide-place
	$(WIDE_MAKE) picture

# Final database, GDS, views, the clock tree report and the picture with the spare groups ringed
.PHONY: wide-layout wide-handoff wide-read-views wide-checks wide-pins-check wide-scan-shift signoff-wide

wide-layout: wide-synth
	$(WIDE_MAKE) gds views picture-final $(WIDE_REPORTS)/4_cts_clock_tree.txt
	$(WIDE_MAKE) $(WIDE_BUILD_DIR)/6_final_spares.png

$(WIDE_BUILD_DIR)/6_final_spares.png: $(WIDE_BUILD_DIR)/6_final.def $(WIDE_REPORTS)/3_3_spare.txt \
                                      flow/func_eco_picture.tcl flow/func_eco_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(WIDE_REPORTS)/3_3_spare.txt \
	    PICTURE_PNG=$(WIDE_BUILD_DIR)/6_final_spares_full.png openroad -no_splash -exit flow/func_eco_picture.tcl \
	    2>&1 | tee $(WIDE_BUILD_DIR)/logs/picture_spares.log
	python3 flow/func_eco_marks.py --report $(WIDE_REPORTS)/3_3_spare.txt --def $< --width 1600 \
	    > $(WIDE_BUILD_DIR)/6_final_spares_marks.txt
	convert $(WIDE_BUILD_DIR)/6_final_spares_full.png -resize 1600x -fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(cat $(WIDE_BUILD_DIR)/6_final_spares_marks.txt)" $@
	rm $(WIDE_BUILD_DIR)/6_final_spares_full.png

wide-handoff:
	$(WIDE_MAKE) handoff

# The committed views read afresh, the models against their port tables
wide-read-views:
	$(WIDE_MAKE) read-views READ_VIEWS_BUDGETS=signoff/$(DESIGN)_wide.toml

# Scan shift through every chain of the final netlist, with the 256x256 model
wide-scan-shift:
	SIMCHECK_DIR=$(WIDE_BUILD_DIR)/simchecks SIM_EXTRA_MODELS=sim/fakeram7_256x256.v tools/run_scan_shift.sh $(WIDE_BUILD_DIR)/6_final.v \
	    $(WIDE_BUILD_DIR)/4_cts_scan_chains.tsv $(WIDE_REPORTS)/4_cts_scan_chains.txt

# Floorplan and scan targets, both withdrawn macros, the SLVT share and the scan shift
wide-checks:
	$(MAKE) --no-print-directory wide-check-floorplan
	$(MAKE) --no-print-directory wide-check-withdrawn
	python3 scripts/check_vt_share.py $(WIDE_BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(WIDE_BUILD_DIR)/6_final.def
	$(MAKE) --no-print-directory wide-scan-shift

# The derivative keeps release 1.4's pins, so every die edge's pin order is the committed one.
wide-pins-check:
	@status=0; \
	for edge in north south east west; do \
	    if cmp -s $(WIDE_BUILD_DIR)/views/$(DESIGN)_$${edge}_pins.txt doc/pins/$(DESIGN)_$${edge}_pins.txt; then \
	        echo "pin order $$edge: equal to doc/pins"; \
	    else \
	        echo "ERROR: pin order $$edge differs from doc/pins (or is missing)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Continuous integration of the derivative: its flow through placement, the early sign-off of the
# placed layout, equivalence of its placed netlist and the floorplan check on it
.PHONY: wide-early wide-ci-flow

wide-early: wide-place
	signoff run signoff/$(DESIGN)_wide.toml --early $(WIDE_BUILD_DIR)/3_place.def --out build/flow/wide_early -j 4

wide-ci-flow: wide-place
	$(MAKE) --no-print-directory wide-early
	$(WIDE_MAKE) equiv
	$(MAKE) --no-print-directory wide-check-floorplan FLOORPLAN_DEF=$(WIDE_BUILD_DIR)/3_place.def SCAN_ORDER=3_2_scan_chains

# Sign-off of release 3.1, then the project's checks on its layout and RTL. The frozen checks
# compare the layout with release 1.4's, which must be built first.
WIDE_SIGNOFF_DIR = build/signoff/$(DESIGN)-wide

# The frozen checks start from release 1.4's final layout. The sign-off's reader refuses the
# router's own database (a newer schema), so the start is written by OpenROAD from release 1.4's
# final DEF with release 1.4's macros, whose masters it then carries.
WIDE_FROZEN_START = $(METAL_BUILD_DIR)/6_final_start.odb

$(WIDE_FROZEN_START): $(METAL_BUILD_DIR)/6_final.def flow/start_db.tcl
	START_DEF=$< START_DB=$@ openroad -no_splash -exit flow/start_db.tcl > $(METAL_BUILD_DIR)/logs/start_db.log 2>&1 \
	    || { tail -5 $(METAL_BUILD_DIR)/logs/start_db.log; exit 1; }

signoff-wide: wide-layout metal-layout $(WIDE_FROZEN_START)
	@status=0; \
	signoff run signoff/$(DESIGN)_wide.toml --out $(WIDE_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory wide-spare-report || status=1; \
	$(MAKE) --no-print-directory wide-checks || status=1; \
	$(MAKE) --no-print-directory wide-reset-x || status=1; \
	$(MAKE) --no-print-directory wide-lockstep || status=1; \
	$(MAKE) --no-print-directory wide-pins-check || status=1; \
	$(MAKE) --no-print-directory wide-read-views || status=1; \
	exit $$status
