# Release 1.4: a metal-only functional ECO on release 1.3's routed database, with its own patched
# copy of the sources, its cases and its testbench sign-off

METAL_BUILD_DIR = build/pme_metal
METAL_SRC       = $(METAL_BUILD_DIR)/src
METAL_STAMP_DIR = $(METAL_BUILD_DIR)/stamps
METAL_REPORTS   = $(METAL_BUILD_DIR)/reports

# Applied in this order, to a copy of release 1.2's patched copy
METAL_PATCHES = eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch eco/metal_cases.patch

# The runs that release 1.4 adds, in a case folder of their own. The copy holds them beside the
# others, as release 1.2's copy does with its own.
METAL_CASES = tests/cases/eco/metal
METAL_RUNS  = window_off window_resets

METAL_SRC_INPUTS = $(shell find $(METAL_CASES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
                   $(METAL_PATCHES) eco/metal.mk

.PHONY: metal-src metal-cases metal-cases-check metal-bench

metal-src: $(METAL_SRC)/.patched

$(METAL_STAMP_DIR)/metal_src.md5: private STAMP_DIR = $(METAL_STAMP_DIR)
$(METAL_STAMP_DIR)/metal_src.md5: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(ECO_SRC)/.patched $(METAL_SRC_INPUTS) $(ECO_SRC_INPUTS),METAL_PATCHES METAL_CASES)

# A patch whose hunk does not apply exactly, with no fuzz, stops the recipe and leaves no
# .patched mark, so the next make starts the copy afresh.
$(METAL_SRC)/.patched: $(METAL_STAMP_DIR)/metal_src.md5
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	rsync -a --exclude=__pycache__ --exclude=.patched $(ECO_SRC)/ $(METAL_SRC)/
	for run in $(METAL_RUNS); do \
	    if [ -e $(METAL_SRC)/tests/cases/$$run ]; then echo "ERROR: $(METAL_CASES)/$$run has the name of a case folder"; exit 1; fi; \
	    cp -r $(METAL_CASES)/$$run $(METAL_SRC)/tests/cases/$$run; \
	done
	for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch; then \
	        echo "ERROR: $$patch does not apply to $(METAL_SRC)"; exit 1; \
	    fi; \
	done
	touch $@

# The patched generator against every case folder of the patched testbench
metal-cases-check: metal-src
	python3 $(METAL_SRC)/model/gen_cases.py --check

# Writes the cases of the new runs with the patched generator, in a scratch copy
metal-cases: metal-src
	rm -rf $(METAL_BUILD_DIR)/generate
	cp -r $(METAL_SRC) $(METAL_BUILD_DIR)/generate
	python3 $(METAL_BUILD_DIR)/generate/model/gen_cases.py
	for run in $(METAL_RUNS); do \
	    rm -rf $(METAL_CASES)/$$run; \
	    cp -r $(METAL_BUILD_DIR)/generate/tests/cases/$$run $(METAL_CASES)/; \
	done
	rm -rf $(METAL_BUILD_DIR)/generate

metal-bench: metal-src
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench --out build/signoff/metal_bench -j 4

# Release 1.4's layout: the metal-only stage on release 1.3's final database
# The patched copy is synthesized by the frozen synthesis script into the stage's build folder, for
# the sign-off's equivalence check. The stage itself reads no synthesis: it cuts the two changed
# registers at their D nets in release 1.3's netlist and wires the new next state from nets that
# are already there and from spare gates (flow/metal_patch.py, flow/metal_eco.tcl).
METAL_START_DIR = $(SPARE_BUILD_DIR)
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(sort $(wildcard rtl/*.v)))
METAL_HANDOFF   = views/release-1.4
METAL_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(METAL_BUILD_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
                  FINAL_SOURCE=10_metal SCAN_STITCHED=$(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv \
                  HANDOFF_DIR=$(METAL_HANDOFF) VIEW_MODEL_WRITER=$(SPARE_MODEL_WRITER) \
                  VIEW_MODEL_INPUTS="$(METAL_MODEL_INPUTS)" HANDOFF_EXTRA="$(METAL_PORT_TABLES)"
METAL_MODEL_INPUTS = flow/port_timing.tcl flow/timing_model.py $(METAL_BUILD_DIR)/6_final.def $(FUNC_SDC) \
                     /opt/signoff/sdc.tcl $(RC_TCL) $(RCX_RULES)
METAL_PORT_TABLES  = $(foreach corner,slow fast,$(METAL_BUILD_DIR)/views/$(DESIGN)_ports_$(corner).tsv)

.PHONY: metal-synth

metal-synth: metal-src
	$(METAL_MAKE) synth

# The patch, from the two syntheses and release 1.3's final netlist
METAL_PATCH        = $(METAL_BUILD_DIR)/10_metal_patch
METAL_PATCH_INPUTS = $(ECO_BUILD_DIR)/1_synth.v $(METAL_BUILD_DIR)/1_synth.v $(METAL_START_DIR)/6_final.v \
                     $(METAL_START_DIR)/6_final.def flow/metal_patch.py flow/eco_patch.py $(SLOW_LIBS)

.PHONY: metal-start metal-patch

# Release 1.3's final database, built by its own rules when it is missing or out of date
metal-start: $(SPARE_BUILD_DIR)/9_spare.odb
	$(SPARE_MAKE) final

$(METAL_STAMP_DIR)/10_metal_patch.md5: private STAMP_DIR = $(METAL_STAMP_DIR)
$(METAL_STAMP_DIR)/10_metal_patch.md5: FORCE | metal-start metal-synth eco-synth
	$(call stamp,$(METAL_PATCH_INPUTS),)

$(METAL_PATCH).tcl $(METAL_PATCH).json &: $(METAL_STAMP_DIR)/10_metal_patch.md5
	@mkdir -p $(METAL_REPORTS)
	python3 flow/metal_patch.py --liberty $(SLOW_LIBS) --frozen-synth $(ECO_BUILD_DIR)/1_synth.v \
	    --patched-synth $(METAL_BUILD_DIR)/1_synth.v --start $(METAL_START_DIR)/6_final.v \
	    --start-def $(METAL_START_DIR)/6_final.def --out $(METAL_PATCH).json --tcl $(METAL_PATCH).tcl \
	    --report $(METAL_REPORTS)/10_metal_patch.txt

metal-patch: $(METAL_PATCH).tcl

# The stage, on release 1.3's final database with its extraction
METAL_STAGE_INPUTS = $(METAL_PATCH).tcl $(addprefix $(METAL_START_DIR)/,6_final.odb 6_final.spef) \
                     flow/metal_eco.tcl flow/metal_timing.tcl $(LATE_COMMON) $(RCX_RULES)

$(METAL_STAMP_DIR)/10_metal.md5: private STAMP_DIR = $(METAL_STAMP_DIR)
$(METAL_STAMP_DIR)/10_metal.md5: $(METAL_PATCH).tcl FORCE
	$(call stamp,$(METAL_STAGE_INPUTS),$(LATE_SETTINGS))

$(METAL_BUILD_DIR)/10_metal.odb: private LOG_DIR = $(METAL_BUILD_DIR)/logs
$(METAL_BUILD_DIR)/10_metal.odb: private REPORT_DIR = $(METAL_REPORTS)
$(METAL_BUILD_DIR)/10_metal.odb: $(METAL_STAMP_DIR)/10_metal.md5
	$(call run,BUILD_DIR=$(METAL_BUILD_DIR) REPORT_DIR=$(METAL_REPORTS) METAL_PATCH_TCL=$(METAL_PATCH).tcl \
	    METAL_START_DB=$(METAL_START_DIR)/6_final.odb METAL_START_SPEF=$(METAL_START_DIR)/6_final.spef \
	    $(PNR_RUN) flow/metal_eco.tcl,10_metal)

# Final database with its extraction, GDS, views, and the picture with the used spares and the
# nets routed again marked, the whole die and the change's corner of it
METAL_DETAIL_AREA = 255 0 375 45

.PHONY: metal-layout metal-handoff metal-read-views metal-report metal-checks metal-pins-check signoff-metal

metal-layout: $(METAL_BUILD_DIR)/10_metal.odb
	$(METAL_MAKE) gds views picture-final
	$(METAL_MAKE) $(METAL_BUILD_DIR)/10_metal.png

$(METAL_BUILD_DIR)/10_metal.png: $(METAL_BUILD_DIR)/6_final.def $(METAL_REPORTS)/10_metal.txt flow/metal_picture.tcl \
                                 flow/func_eco_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_REPORT=$(METAL_REPORTS)/10_metal.txt \
	    PICTURE_PNG=$(METAL_BUILD_DIR)/10_metal_full.png PICTURE_AREA="$(METAL_DETAIL_AREA)" \
	    PICTURE_DETAIL_PNG=$(METAL_BUILD_DIR)/10_metal_detail.png openroad -gui -no_splash -exit flow/metal_picture.tcl \
	    2>&1 | tee $(METAL_BUILD_DIR)/logs/picture_metal.log
	python3 flow/func_eco_marks.py --report $(METAL_REPORTS)/10_metal.txt --section "Spares used" --def $< \
	    --width 1600 > $(METAL_BUILD_DIR)/10_metal_marks.txt
	convert $(METAL_BUILD_DIR)/10_metal_full.png -resize 1600x -fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(cat $(METAL_BUILD_DIR)/10_metal_marks.txt)" $@
	rm $(METAL_BUILD_DIR)/10_metal_full.png

metal-handoff:
	$(METAL_MAKE) handoff

# Release 1.4's committed views read afresh, the models against their port tables
metal-read-views:
	$(METAL_MAKE) read-views

# The spare report with the stage's list of used spares: exactly those are wired, every other
# spare of the plan is tied and drives nothing
metal-report:
	python3 scripts/check_spares.py --def $(METAL_BUILD_DIR)/6_final.def --lef $(CHECK_LEFS) \
	    --groups $(SPARE_GROUPS) --cells "$(SPARE_CELLS)" --max-distance $(SPARE_MAX_DISTANCE) \
	    --used $(METAL_BUILD_DIR)/10_metal_spares.txt --out $(METAL_REPORTS)/10_metal_spare_check.txt

# The project's own checks on the 1.4 layout, with release 1.2's chain order and the 1.4 copy's RTL
metal-checks:
	python3 scripts/check_floorplan.py --def $(METAL_BUILD_DIR)/6_final.def --synth $(METAL_BUILD_DIR)/1_synth.v \
	    --chains $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv --config flow/config.mk --rtl $(METAL_SRC)/rtl \
	    --lef $(CHECK_LEFS)
	python3 scripts/check_withdrawn_macro.py $$(ls $(METAL_BUILD_DIR)/*.v $(METAL_BUILD_DIR)/*.def $(METAL_BUILD_DIR)/*.gds)
	python3 scripts/check_vt_share.py $(METAL_BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(METAL_BUILD_DIR)/6_final.def
	tools/run_scan_shift.sh $(METAL_BUILD_DIR)/6_final.v $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv \
	    $(ECO_REPORTS)/8_func_eco_scan_chains.txt

# The change must leave every die edge's pin order as committed
metal-pins-check:
	@status=0; \
	for edge in north south east west; do \
	    if cmp -s $(METAL_BUILD_DIR)/views/$(DESIGN)_$${edge}_pins.txt doc/pins/$(DESIGN)_$${edge}_pins.txt; then \
	        echo "pin order $$edge: equal to doc/pins"; \
	    else \
	        echo "ERROR: pin order $$edge differs from doc/pins (or is missing)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The four-state reset check must fail on a decision unit that also judges costs outside the
# windows by the block setting, which is unknown from power-up (a stray cost before the first
# block then reads ERRORS as unknown).
METAL_RESET_X_FAULT = tests/cases/checks/reset_x_stale_setting/pme_decision.v

.PHONY: metal-reset-x-fault

metal-reset-x-fault: metal-src
	@if $(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(METAL_RTL_FILES) $(METAL_RESET_X_FAULT)" \
	        > $(METAL_REPORTS)/reset_x_fault.log 2>&1; then \
	    echo "ERROR: the four-state reset check passed on $(METAL_RESET_X_FAULT)"; exit 1; \
	fi; \
	if grep -q 'ERRORS reads 0000000X after a stray nbr_valid' $(SIMCHECK_DIR)/reset_x/sim.log; then \
	    echo "four-state reset check fails on $(METAL_RESET_X_FAULT), as it must: ERRORS unknown after a stray nbr_valid"; \
	else \
	    echo "ERROR: the four-state reset check failed on $(METAL_RESET_X_FAULT) for another reason"; \
	    tail -5 $(METAL_REPORTS)/reset_x_fault.log; exit 1; \
	fi

# Sign-off of release 1.4, then the project's checks on its layout and on its patched RTL
METAL_SIGNOFF_DIR = build/signoff/$(DESIGN)-metal

signoff-metal: metal-layout
	@status=0; \
	signoff run signoff/$(DESIGN)_metal.toml --out $(METAL_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-report || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(METAL_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory metal-reset-x-fault || status=1; \
	$(MAKE) --no-print-directory metal-pins-check || status=1; \
	$(MAKE) --no-print-directory metal-read-views || status=1; \
	exit $$status
