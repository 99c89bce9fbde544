# Release 1.5: release 1.4 with the status crossing mended. The whole flow runs on a copy of release
# 1.4's sources with the mend's patch set, on release 1.1's die with release 1.4's pins, at release
# 1.4's clock. The grade (release 2.1) and the derivative (release 3.1) copy this copy, so that all
# three carry the same mend.

CDC_BUILD_DIR = build/pme_cdc
CDC_SRC       = $(CDC_BUILD_DIR)/src
CDC_STAMP_DIR = $(CDC_BUILD_DIR)/stamps
CDC_REPORTS   = $(CDC_BUILD_DIR)/reports

# Applied in this order to a copy of release 1.4's patched copy: the RTL, then the testbench's
# status-crossing run
CDC_RTL_PATCH   = cdc/rtl.patch
CDC_BENCH_PATCH = cdc/bench.patch
CDC_PATCHES     = $(CDC_RTL_PATCH) $(CDC_BENCH_PATCH)

CDC_SRC_INPUTS = $(CDC_PATCHES) cdc/cdc.mk

.PHONY: cdc-src cdc-synth cdc-place cdc-final

cdc-src: $(CDC_SRC)/.patched

$(CDC_STAMP_DIR)/cdc_src.md5: private STAMP_DIR = $(CDC_STAMP_DIR)
$(CDC_STAMP_DIR)/cdc_src.md5: $(METAL_SRC)/.patched FORCE
	$(call stamp,$(METAL_SRC)/.patched $(CDC_SRC_INPUTS) $(METAL_SRC_INPUTS) $(ECO_SRC_INPUTS),CDC_PATCHES)

# A patch whose hunk does not apply exactly, with no fuzz, stops the recipe and leaves no
# .patched mark, so the next make starts the copy afresh.
$(CDC_SRC)/.patched: $(CDC_STAMP_DIR)/cdc_src.md5
	rm -rf $(CDC_SRC)
	mkdir -p $(CDC_SRC)
	rsync -a --exclude=__pycache__ --exclude=.patched $(METAL_SRC)/ $(CDC_SRC)/
	for patch in $(CDC_PATCHES); do \
	    echo "applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CDC_SRC) < $$patch; then \
	        echo "ERROR: $$patch does not apply to $(CDC_SRC)"; exit 1; \
	    fi; \
	done
	touch $@

# Release 1.5's flow settings: release 1.4's constraints, release 1.1's die and release 1.4's pins,
# with the grade's flow (spares after scan stitching, setup repair on failing paths alone)
CDC_RTL_FILES = $(addprefix $(CDC_SRC)/,$(sort $(wildcard rtl/*.v)))
CDC_HANDOFF   = views/release-1.5
CDC_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(CDC_BUILD_DIR) RTL_FILES="$(CDC_RTL_FILES)" \
                FUNC_SDC=constraints/pme_func.sdc SHIFT_SDC=constraints/pme_shift.sdc \
                FLOORPLAN_DIE="$(GRADE_DIE)" PIN_TABLE=$(GRADE_PIN_TABLE) LATE_REPAIR_OPTIONS=$(REPAIR_FAILING_PATHS) \
                SPARE_ROUTED=0 SPARE_STAGE=3_3_spare CTS_START=3_3_spare UNCLOCKED_SPARES='spare_g*_sdfh_*/CLK' \
                HANDOFF_DIR=$(CDC_HANDOFF) VIEW_MODEL_WRITER=$(SPARE_MODEL_WRITER) \
                VIEW_MODEL_SETUP=$(CDC_MODEL_SETUP) \
                VIEW_MODEL_INPUTS="$(CDC_MODEL_INPUTS)" HANDOFF_EXTRA="$(CDC_PORT_TABLES)" \
                PORT_TABLE_DETAIL=port

# Views by release 1.3's model writer, with flat port tables of every port. The timer's settings
# for the models are shared with the grade and the derivative.
CDC_MODEL_SETUP  = tools/model_timing.tcl
CDC_MODEL_INPUTS = flow/port_timing.tcl flow/timing_model.py $(CDC_BUILD_DIR)/6_final.def constraints/pme_func.sdc \
                   /opt/signoff/sdc.tcl $(RC_TCL) $(RCX_RULES) $(CDC_MODEL_SETUP)
CDC_PORT_TABLES  = $(foreach corner,slow fast,$(CDC_BUILD_DIR)/views/$(DESIGN)_ports_$(corner).tsv)

$(CDC_BUILD_DIR)/views/$(DESIGN)_ports_%.tsv: $(CDC_BUILD_DIR)/views/$(DESIGN)_%.lib
	@test -s $@ || { echo "ERROR: the model writer left no $@"; exit 1; }

cdc-synth: cdc-src
	$(CDC_MAKE) synth

cdc-place: cdc-synth
	$(CDC_MAKE) place

cdc-final: cdc-synth
	$(CDC_MAKE) final

# Final database, GDS, views, the clock tree report and the picture
.PHONY: cdc-layout cdc-handoff cdc-read-views cdc-report cdc-checks cdc-pins-check

cdc-layout: cdc-synth
	$(CDC_MAKE) gds views picture-final $(CDC_REPORTS)/4_cts_clock_tree.txt
	$(CDC_MAKE) $(CDC_BUILD_DIR)/6_final_spares.png

# The routed layout with the spare groups ringed, as release 1.3's picture
$(CDC_BUILD_DIR)/6_final_spares.png: $(CDC_BUILD_DIR)/6_final.def $(CDC_REPORTS)/3_3_spare.txt \
                                     flow/func_eco_picture.tcl flow/func_eco_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(CDC_REPORTS)/3_3_spare.txt \
	    PICTURE_PNG=$(CDC_BUILD_DIR)/6_final_spares_full.png openroad -no_splash -exit flow/func_eco_picture.tcl \
	    2>&1 | tee $(CDC_BUILD_DIR)/logs/picture_spares.log
	python3 flow/func_eco_marks.py --report $(CDC_REPORTS)/3_3_spare.txt --def $< --width 1600 \
	    > $(CDC_BUILD_DIR)/6_final_spares_marks.txt
	convert $(CDC_BUILD_DIR)/6_final_spares_full.png -resize 1600x -fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(cat $(CDC_BUILD_DIR)/6_final_spares_marks.txt)" $@
	rm $(CDC_BUILD_DIR)/6_final_spares_full.png

cdc-handoff:
	$(CDC_MAKE) handoff

# The committed views read afresh, the models against their port tables
cdc-read-views:
	$(CDC_MAKE) read-views READ_VIEWS_BUDGETS=signoff/$(DESIGN)_cdc.toml

# The spare report on release 1.5's layout: the plan's 32 groups, every spare tied and unused
cdc-report:
	python3 scripts/check_spares.py --def $(CDC_BUILD_DIR)/6_final.def --lef $(CHECK_LEFS) \
	    --groups $(SPARE_GROUPS) --cells "$(SPARE_CELLS)" --max-distance $(SPARE_MAX_DISTANCE) \
	    --out $(CDC_REPORTS)/3_3_spare_check.txt

# The project's own checks on release 1.5's layout: floorplan and scan targets on the given die,
# the withdrawn macro, the SLVT share and the scan shift through every chain
cdc-checks:
	$(CDC_MAKE) checks FLOORPLAN_DEF=$(CDC_BUILD_DIR)/6_final.def NETLIST=$(CDC_BUILD_DIR)/6_final.v \
	    SCAN_ORDER=4_cts_scan_chains FLOORPLAN_CHECK_OPTIONS="--die $(GRADE_DIE)" SIMCHECK_DIR=$(CDC_BUILD_DIR)/simchecks
	python3 scripts/check_vt_share.py $(CDC_BUILD_DIR)/6_final.def

# Release 1.5 keeps release 1.4's pins, so every die edge's pin order is the committed one.
cdc-pins-check:
	@status=0; \
	for edge in north south east west; do \
	    if cmp -s $(CDC_BUILD_DIR)/views/$(DESIGN)_$${edge}_pins.txt doc/pins/$(DESIGN)_$${edge}_pins.txt; then \
	        echo "pin order $$edge: equal to doc/pins"; \
	    else \
	        echo "ERROR: pin order $$edge differs from doc/pins (or is missing)"; status=1; \
	    fi; \
	done; \
	exit $$status

include cdc/verify.mk

# Continuous integration of release 1.5: its testbench checks, and its flow through placement with
# the early sign-off, equivalence and the floorplan and scan checks
.PHONY: cdc-bench cdc-early cdc-ci-flow

cdc-bench: cdc-src
	signoff run signoff/$(DESIGN)_cdc.toml --only lock,design,bench --out build/signoff/cdc_bench -j 4

cdc-early: cdc-place
	signoff run signoff/$(DESIGN)_cdc.toml --early $(CDC_BUILD_DIR)/3_place.def --out build/flow/cdc_early -j 4

cdc-ci-flow: cdc-place
	$(MAKE) --no-print-directory cdc-early
	$(CDC_MAKE) equiv checks FLOORPLAN_CHECK_OPTIONS="--die $(GRADE_DIE)" SIMCHECK_DIR=$(CDC_BUILD_DIR)/simchecks

# Sign-off of release 1.5, then the project's checks on its layout and RTL. The frozen checks
# compare the layout with release 1.4's, which must be built first.
CDC_SIGNOFF_DIR = build/signoff/$(DESIGN)-cdc

.PHONY: signoff-cdc

signoff-cdc: cdc-layout metal-layout
	@status=0; \
	signoff run signoff/$(DESIGN)_cdc.toml --out $(CDC_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory cdc-report || status=1; \
	$(MAKE) --no-print-directory cdc-checks || status=1; \
	$(MAKE) --no-print-directory cdc-reset-x || status=1; \
	$(MAKE) --no-print-directory cdc-pins-check || status=1; \
	$(MAKE) --no-print-directory cdc-read-views || status=1; \
	exit $$status
