# Release 2.1: the 1.2 GHz grade. The whole flow runs on a copy of release 1.5's sources with the
# grade's RTL patch set, on release 1.1's die with release 1.4's pins.

GRADE_BUILD_DIR = build/pme_1200
GRADE_SRC       = $(GRADE_BUILD_DIR)/src
GRADE_STAMP_DIR = $(GRADE_BUILD_DIR)/stamps
GRADE_REPORTS   = $(GRADE_BUILD_DIR)/reports

# RTL only, applied after release 1.2's, release 1.4's and release 1.5's patch sets. GRADE_NEW_RTL names the
# module files that the patch set adds.
GRADE_PATCHES = grade/rtl.patch
GRADE_NEW_RTL =

# The grade's own runs, in a case folder of their own. The copy holds them beside release 1.4's.
GRADE_CASES = tests/cases/grade
GRADE_RUNS  = qstep6

GRADE_SRC_INPUTS = $(shell find $(addprefix $(GRADE_CASES)/,$(GRADE_RUNS)) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
                   $(GRADE_PATCHES) grade/grade.mk

.PHONY: grade-src grade-synth grade-place

grade-src: $(GRADE_SRC)/.patched

$(GRADE_STAMP_DIR)/grade_src.md5: private STAMP_DIR = $(GRADE_STAMP_DIR)
$(GRADE_STAMP_DIR)/grade_src.md5: $(CDC_SRC)/.patched FORCE
	$(call stamp,$(CDC_SRC)/.patched $(GRADE_SRC_INPUTS) $(CDC_SRC_INPUTS) $(METAL_SRC_INPUTS) $(ECO_SRC_INPUTS),GRADE_PATCHES GRADE_NEW_RTL GRADE_RUNS)

# A patch whose hunk does not apply exactly, with no fuzz, stops the recipe and leaves no
# .patched mark, so the next make starts the copy afresh.
$(GRADE_SRC)/.patched: $(GRADE_STAMP_DIR)/grade_src.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	rsync -a --exclude=__pycache__ --exclude=.patched $(CDC_SRC)/ $(GRADE_SRC)/
	for run in $(GRADE_RUNS); do \
	    if [ ! -f $(GRADE_CASES)/$$run/script.mem ]; then echo "ERROR: $(GRADE_CASES)/$$run has no cases"; exit 1; fi; \
	    if [ -e $(GRADE_SRC)/tests/cases/$$run ]; then echo "ERROR: $(GRADE_CASES)/$$run has the name of a case folder"; exit 1; fi; \
	    cp -r $(GRADE_CASES)/$$run $(GRADE_SRC)/tests/cases/$$run; \
	done
	for patch in $(GRADE_PATCHES); do \
	    echo "applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch; then \
	        echo "ERROR: $$patch does not apply to $(GRADE_SRC)"; exit 1; \
	    fi; \
	done
	for file in $(GRADE_NEW_RTL); do \
	    if [ ! -f $(GRADE_SRC)/rtl/$$file ]; then echo "ERROR: the patch set adds no rtl/$$file"; exit 1; fi; \
	done
	touch $@

# The grade's flow settings: its constraints, release 1.1's die and release 1.4's pins
GRADE_DIE       = 459.702 93.690
GRADE_PIN_TABLE = grade/pins.tsv
# Setup repair from the clock tree on changes the cells of failing paths alone, and after the
# repair at placement every SLVT cell that keeps GRADE_VT_MARGIN (ps) of slack goes back to LVT, so
# that SLVT goes only where it is needed.
GRADE_LATE_REPAIR = $(REPAIR_FAILING_PATHS)
GRADE_VT_MARGIN   = 40
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.v))) $(addprefix $(GRADE_SRC)/rtl/,$(GRADE_NEW_RTL))
GRADE_FUNC_SDC  = constraints/pme_1200_func.sdc
GRADE_HANDOFF   = views/release-2.1
GRADE_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
                  PLACE_VT_MARGIN=$(GRADE_VT_MARGIN) \
                  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=constraints/pme_1200_shift.sdc \
                  FLOORPLAN_DIE="$(GRADE_DIE)" PIN_TABLE=$(GRADE_PIN_TABLE) LATE_REPAIR_OPTIONS=$(GRADE_LATE_REPAIR) \
                  SPARE_ROUTED=0 SPARE_STAGE=3_3_spare CTS_START=3_3_spare UNCLOCKED_SPARES='spare_g*_sdfh_*/CLK' \
                  HANDOFF_DIR=$(GRADE_HANDOFF) VIEW_MODEL_WRITER=$(SPARE_MODEL_WRITER) VIEW_MODEL_SETUP=$(CDC_MODEL_SETUP) \
                  VIEW_MODEL_INPUTS="$(GRADE_MODEL_INPUTS)" HANDOFF_EXTRA="$(GRADE_PORT_TABLES)" \
                  PORT_TABLE_DETAIL=port

# Views by release 1.3's model writer, with flat port tables of every port that the models are
# read against
GRADE_MODEL_INPUTS = flow/port_timing.tcl flow/timing_model.py $(GRADE_BUILD_DIR)/6_final.def $(GRADE_FUNC_SDC) \
                     /opt/signoff/sdc.tcl $(RC_TCL) $(RCX_RULES) $(CDC_MODEL_SETUP)
GRADE_PORT_TABLES  = $(foreach corner,slow fast,$(GRADE_BUILD_DIR)/views/$(DESIGN)_ports_$(corner).tsv)

$(GRADE_BUILD_DIR)/views/$(DESIGN)_ports_%.tsv: $(GRADE_BUILD_DIR)/views/$(DESIGN)_%.lib
	@test -s $@ || { echo "ERROR: the model writer left no $@"; exit 1; }

# Spare cells on the placed database, after scan stitching, on the grid of release 1.3's plan. The
# rule is the flow's own, for any build folder whose clock tree starts from 3_3_spare.
PLACED_SPARE_INPUTS = $(BUILD_DIR)/3_place.odb flow/spare_cells.tcl flow/common.tcl tools/tools.mk $(SLOW_LIBS)

$(STAMP_DIR)/3_3_spare.md5: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(PLACED_SPARE_INPUTS),SPARE_ROUTED SPARE_STAGE $(SPARE_SETTINGS))

$(BUILD_DIR)/3_3_spare.odb: $(STAMP_DIR)/3_3_spare.md5
	$(call run,SPARE_START_DB=$(BUILD_DIR)/3_place.odb $(PNR_RUN) flow/spare_cells.tcl,3_3_spare)

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-final: grade-synth
	$(GRADE_MAKE) final

# Final database, GDS, views, the clock tree report and the picture
.PHONY: grade-layout grade-handoff grade-read-views grade-report grade-checks grade-pins-check

grade-layout: grade-synth
	$(GRADE_MAKE) gds views picture-final $(GRADE_REPORTS)/4_cts_clock_tree.txt
	$(GRADE_MAKE) $(GRADE_BUILD_DIR)/6_final_spares.png

# The routed layout with the spare groups ringed, as release 1.3's picture
$(GRADE_BUILD_DIR)/6_final_spares.png: $(GRADE_BUILD_DIR)/6_final.def $(GRADE_REPORTS)/3_3_spare.txt \
                                       flow/func_eco_picture.tcl flow/func_eco_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(GRADE_REPORTS)/3_3_spare.txt \
	    PICTURE_PNG=$(GRADE_BUILD_DIR)/6_final_spares_full.png openroad -no_splash -exit flow/func_eco_picture.tcl \
	    2>&1 | tee $(GRADE_BUILD_DIR)/logs/picture_spares.log
	python3 flow/func_eco_marks.py --report $(GRADE_REPORTS)/3_3_spare.txt --def $< --width 1600 \
	    > $(GRADE_BUILD_DIR)/6_final_spares_marks.txt
	convert $(GRADE_BUILD_DIR)/6_final_spares_full.png -resize 1600x -fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(cat $(GRADE_BUILD_DIR)/6_final_spares_marks.txt)" $@
	rm $(GRADE_BUILD_DIR)/6_final_spares_full.png

grade-handoff:
	$(GRADE_MAKE) handoff

# The grade's committed views read afresh, the models against their port tables
grade-read-views:
	$(GRADE_MAKE) read-views READ_VIEWS_BUDGETS=signoff/$(DESIGN)_1200.toml

# The spare report on the grade's layout: the plan's 32 groups, every spare tied and unused
grade-report:
	python3 scripts/check_spares.py --def $(GRADE_BUILD_DIR)/6_final.def --lef $(CHECK_LEFS) \
	    --groups $(SPARE_GROUPS) --cells "$(SPARE_CELLS)" --max-distance $(SPARE_MAX_DISTANCE) \
	    --out $(GRADE_REPORTS)/3_3_spare_check.txt

# The project's own checks on the grade's layout: floorplan and scan targets on the given die,
# the withdrawn macro, the SLVT share and the scan shift through every chain
grade-checks:
	$(GRADE_MAKE) checks FLOORPLAN_DEF=$(GRADE_BUILD_DIR)/6_final.def NETLIST=$(GRADE_BUILD_DIR)/6_final.v \
	    SCAN_ORDER=4_cts_scan_chains FLOORPLAN_CHECK_OPTIONS="--die $(GRADE_DIE)" SIMCHECK_DIR=$(GRADE_BUILD_DIR)/simchecks
	python3 scripts/check_vt_share.py $(GRADE_BUILD_DIR)/6_final.def

# The grade keeps release 1.4's pins, so every die edge's pin order is the committed one.
grade-pins-check:
	@status=0; \
	for edge in north south east west; do \
	    if cmp -s $(GRADE_BUILD_DIR)/views/$(DESIGN)_$${edge}_pins.txt doc/pins/$(DESIGN)_$${edge}_pins.txt; then \
	        echo "pin order $$edge: equal to doc/pins"; \
	    else \
	        echo "ERROR: pin order $$edge differs from doc/pins (or is missing)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Release 1.4's signal pins, as the grade places them. The table is committed, so that the grade
# builds without release 1.4's layout.
.PHONY: grade-pin-table
grade-pin-table:
	python3 scripts/pin_table.py --def $(METAL_BUILD_DIR)/6_final.def --out $(GRADE_PIN_TABLE) \
	    --header "generated by scripts/pin_table.py from release 1.4's final layout (make grade-pin-table); do not edit"

include grade/verify.mk

# Continuous integration of the grade: its testbench checks, and its flow through placement with
# the early sign-off, equivalence and the floorplan and scan checks
.PHONY: grade-bench grade-early grade-ci-flow

grade-bench: grade-src
	signoff run signoff/$(DESIGN)_1200.toml --only lock,design,bench --out build/signoff/grade_bench -j 4

grade-early: grade-place
	signoff run signoff/$(DESIGN)_1200.toml --early $(GRADE_BUILD_DIR)/3_place.def --out build/flow/grade_early -j 4

grade-ci-flow: grade-place
	$(MAKE) --no-print-directory grade-early
	$(GRADE_MAKE) equiv checks FLOORPLAN_CHECK_OPTIONS="--die $(GRADE_DIE)" SIMCHECK_DIR=$(GRADE_BUILD_DIR)/simchecks

# Sign-off of release 2.1, then the project's checks on its layout and RTL. The frozen checks
# compare the layout with release 1.4's, which must be built first.
GRADE_SIGNOFF_DIR = build/signoff/$(DESIGN)-1200

.PHONY: signoff-grade

signoff-grade: grade-layout metal-layout
	@status=0; \
	signoff run signoff/$(DESIGN)_1200.toml --out $(GRADE_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-report || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-reset-x || status=1; \
	$(MAKE) --no-print-directory grade-lockstep || status=1; \
	$(MAKE) --no-print-directory grade-pins-check || status=1; \
	$(MAKE) --no-print-directory grade-read-views || status=1; \
	exit $$status
