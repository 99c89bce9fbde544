# Release 1.2 ECO: a patched copy of the frozen sources, its cases and its testbench sign-off

ECO_BUILD_DIR = build/pme_eco
ECO_SRC       = $(ECO_BUILD_DIR)/src
ECO_STAMP_DIR = $(ECO_BUILD_DIR)/stamps

# Applied in this order
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch

# The runs that the ECO adds keep their cases in a folder of their own, so that the frozen
# generator's check does not take them for its own. The copy holds them beside the others.
ECO_CASES = tests/cases/eco
ECO_RUNS  = pattern_off pattern_resets

ECO_SRC_INPUTS = $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' -not -path 'tests/cases/eco/metal/*' \
                   -not -path 'tests/cases/grade/*' -not -path 'tests/cases/wide/*' \
                   | LC_ALL=C sort) \
                 $(ECO_PATCHES) eco/eco.mk

.PHONY: eco-src eco-cases eco-cases-check eco-bench

eco-src: $(ECO_SRC)/.patched

$(ECO_STAMP_DIR)/eco_src.md5: private STAMP_DIR = $(ECO_STAMP_DIR)
$(ECO_STAMP_DIR)/eco_src.md5: FORCE
	$(call stamp,$(ECO_SRC_INPUTS),ECO_PATCHES ECO_CASES)

# A patch whose hunk does not apply exactly, with no fuzz, stops the recipe and leaves no
# .patched mark, so the next make starts the copy afresh.
$(ECO_SRC)/.patched: $(ECO_STAMP_DIR)/eco_src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	rsync -a --exclude=__pycache__ rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/$(ECO_CASES) $(ECO_SRC)/tests/cases/grade $(ECO_SRC)/tests/cases/wide
	for name in $(ECO_RUNS); do \
	    if [ -e $(ECO_SRC)/tests/cases/$$name ]; then echo "ERROR: $(ECO_CASES)/$$name has the name of a frozen case folder"; exit 1; fi; \
	    cp -r $(ECO_CASES)/$$name $(ECO_SRC)/tests/cases/$$name; \
	done
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; then \
	        echo "ERROR: $$patch does not apply to $(ECO_SRC)"; exit 1; \
	    fi; \
	done
	touch $@

# The patched generator against every case folder of the patched testbench
eco-cases-check: eco-src
	python3 $(ECO_SRC)/model/gen_cases.py --check

# Writes the cases of the new runs with the patched generator, in a scratch copy so that the
# patched copy stays as eco-src made it
eco-cases: eco-src
	rm -rf $(ECO_BUILD_DIR)/generate
	cp -r $(ECO_SRC) $(ECO_BUILD_DIR)/generate
	python3 $(ECO_BUILD_DIR)/generate/model/gen_cases.py
	for run in $(ECO_RUNS); do \
	    rm -rf $(ECO_CASES)/$$run; \
	    cp -r $(ECO_BUILD_DIR)/generate/tests/cases/$$run $(ECO_CASES)/; \
	done
	rm -rf $(ECO_BUILD_DIR)/generate

eco-bench: eco-src
	signoff run signoff/pme_eco.toml --only lock,design,bench --out build/signoff/eco_bench -j 4

# Release 1.2: the functional ECO on release 1.1's routed database
# The patched copy is synthesized by the frozen synthesis script into the ECO's build folder. The
# patch (flow/eco_patch.py) compares the two syntheses and cuts each changed cone at the nets that
# release 1.1's final netlist already has; the stage (flow/func_eco.tcl) applies it to release
# 1.1's 6_final.odb. The final database, GDS, views and picture of the ECO come from the flow's own
# rules, run with the ECO's build folder.
ECO_BASE_DIR  = build/$(DESIGN)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO_REPORTS   = $(ECO_BUILD_DIR)/reports
ECO_HANDOFF   = views/release-1.2
ECO_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
                FINAL_SOURCE=8_func_eco SCAN_STITCHED=$(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv \
                HANDOFF_DIR=$(ECO_HANDOFF)

.PHONY: eco-synth eco-layout eco-handoff eco-checks eco-pins-check signoff-eco

eco-synth: eco-src
	$(ECO_MAKE) synth

# The patch, from the two syntheses and release 1.1's final netlist
ECO_PATCH        = $(ECO_BUILD_DIR)/8_func_eco_patch
ECO_INVERTER     = INVx1_ASAP7_75t_R
ECO_PATCH_INPUTS = $(ECO_BASE_DIR)/1_synth.v $(ECO_BUILD_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.v \
                   flow/eco_patch.py $(SLOW_LIBS)

$(ECO_STAMP_DIR)/8_func_eco_patch.md5: private STAMP_DIR = $(ECO_STAMP_DIR)
$(ECO_STAMP_DIR)/8_func_eco_patch.md5: $(ECO_BASE_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.v FORCE | eco-synth
	$(call stamp,$(ECO_PATCH_INPUTS),ECO_INVERTER)

$(ECO_PATCH).tcl $(ECO_PATCH).json &: $(ECO_STAMP_DIR)/8_func_eco_patch.md5
	@mkdir -p $(ECO_REPORTS)
	python3 flow/eco_patch.py --liberty $(SLOW_LIBS) --frozen-synth $(ECO_BASE_DIR)/1_synth.v \
	    --patched-synth $(ECO_BUILD_DIR)/1_synth.v --start $(ECO_BASE_DIR)/6_final.v --inserted 'scan_out*' \
	    --inverter $(ECO_INVERTER) --out $(ECO_PATCH).json --tcl $(ECO_PATCH).tcl \
	    --report $(ECO_REPORTS)/8_func_eco_patch.txt

# The stage, on release 1.1's final database with its extraction and scan chain order
ECO_STAGE_INPUTS = $(ECO_PATCH).tcl $(addprefix $(ECO_BASE_DIR)/,6_final.odb 6_final.spef 4_cts_scan_chains.tsv) \
                   flow/func_eco.tcl $(LATE_COMMON)

$(ECO_STAMP_DIR)/8_func_eco.md5: private STAMP_DIR = $(ECO_STAMP_DIR)
$(ECO_STAMP_DIR)/8_func_eco.md5: $(ECO_PATCH).tcl $(ECO_BASE_DIR)/6_final.odb FORCE
	$(call stamp,$(ECO_STAGE_INPUTS),FILL_CELLS $(LATE_SETTINGS))

$(ECO_BUILD_DIR)/8_func_eco.odb $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv &: private LOG_DIR = $(ECO_BUILD_DIR)/logs
$(ECO_BUILD_DIR)/8_func_eco.odb $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv &: private REPORT_DIR = $(ECO_REPORTS)
$(ECO_BUILD_DIR)/8_func_eco.odb $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv &: $(ECO_STAMP_DIR)/8_func_eco.md5
	$(call run,BUILD_DIR=$(ECO_BUILD_DIR) REPORT_DIR=$(ECO_REPORTS) ECO_PATCH_TCL=$(ECO_PATCH).tcl \
	    ECO_START_DB=$(ECO_BASE_DIR)/6_final.odb ECO_START_SPEF=$(ECO_BASE_DIR)/6_final.spef \
	    ECO_START_CHAINS=$(ECO_BASE_DIR)/4_cts_scan_chains.tsv $(PNR_RUN) flow/func_eco.tcl,8_func_eco)

# Final database with its extraction, GDS, views and picture of the ECO, and the timing of the
# edge-12 compare and of the worst paths after it
eco-layout: $(ECO_BUILD_DIR)/8_func_eco.odb
	$(ECO_MAKE) gds views picture-final
	$(ECO_MAKE) $(ECO_REPORTS)/8_func_eco_after.txt $(ECO_BUILD_DIR)/8_func_eco.png

$(ECO_REPORTS)/8_func_eco_after.txt: $(ECO_BUILD_DIR)/6_final.odb $(ECO_BUILD_DIR)/6_final.spef flow/func_eco_report.tcl
	$(call run,ECO_FINAL_DB=$(ECO_BUILD_DIR)/6_final.odb ECO_FINAL_SPEF=$(ECO_BUILD_DIR)/6_final.spef \
	    $(PNR_RUN) flow/func_eco_report.tcl,8_func_eco_after)

# The ECO's layout with the new cells highlighted, and ringed since most are a pixel wide
$(ECO_BUILD_DIR)/8_func_eco.png: $(ECO_BUILD_DIR)/6_final.def $(ECO_REPORTS)/8_func_eco.txt flow/func_eco_picture.tcl \
                                 flow/func_eco_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(ECO_REPORTS)/8_func_eco.txt \
	    PICTURE_PNG=$(ECO_BUILD_DIR)/8_func_eco_full.png openroad -no_splash -exit flow/func_eco_picture.tcl \
	    2>&1 | tee $(ECO_BUILD_DIR)/logs/picture_eco.log
	python3 flow/func_eco_marks.py --report $(ECO_REPORTS)/8_func_eco.txt --def $< --width 1600 \
	    > $(ECO_BUILD_DIR)/8_func_eco_marks.txt
	convert $(ECO_BUILD_DIR)/8_func_eco_full.png -resize 1600x -fill none -stroke yellow -strokewidth 2 \
	    -draw "$$(cat $(ECO_BUILD_DIR)/8_func_eco_marks.txt)" $@
	rm $(ECO_BUILD_DIR)/8_func_eco_full.png

eco-handoff:
	$(ECO_MAKE) handoff

# The project's own checks on the ECO layout: floorplan and scan targets, the withdrawn macro,
# the SLVT share and the scan shift through every chain, with the ECO's chain order
eco-checks:
	python3 scripts/check_floorplan.py --def $(ECO_BUILD_DIR)/6_final.def --synth $(ECO_BUILD_DIR)/1_synth.v \
	    --chains $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv --config flow/config.mk --rtl $(ECO_SRC)/rtl \
	    --lef $(CHECK_LEFS)
	python3 scripts/check_withdrawn_macro.py $$(ls $(ECO_BUILD_DIR)/*.v $(ECO_BUILD_DIR)/*.def $(ECO_BUILD_DIR)/*.gds)
	python3 scripts/check_vt_share.py $(ECO_BUILD_DIR)/1_synth.v
	python3 scripts/check_vt_share.py $(ECO_BUILD_DIR)/6_final.def
	tools/run_scan_shift.sh $(ECO_BUILD_DIR)/6_final.v $(ECO_BUILD_DIR)/8_func_eco_scan_chains.tsv \
	    $(ECO_REPORTS)/8_func_eco_scan_chains.txt

# The ECO must leave every die edge's pin order as release 1.1 committed it
eco-pins-check:
	@status=0; \
	for edge in north south east west; do \
	    if cmp -s $(ECO_BUILD_DIR)/views/$(DESIGN)_$${edge}_pins.txt doc/pins/$(DESIGN)_$${edge}_pins.txt; then \
	        echo "pin order $$edge: equal to doc/pins"; \
	    else \
	        echo "ERROR: pin order $$edge differs from doc/pins (or is missing)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Sign-off of release 1.2, then the project's checks on its layout and its patched RTL
ECO_SIGNOFF_DIR = build/signoff/$(DESIGN)-eco

signoff-eco: eco-layout
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory eco-pins-check || status=1; \
	$(ECO_MAKE) read-views || status=1; \
	exit $$status
