# Verification of the 1.2 GHz grade against release 1.4

.PHONY: grade-cases grade-cases-check

# The grade's own cases, written by its generator from release 1.4's model
grade-cases: metal-src
	python3 grade/gen_cases.py

grade-cases-check: metal-src
	python3 grade/gen_cases.py --check

# Lockstep of release 1.4's RTL against the grade's. Release 1.4's modules are renamed in a copy
# in the build folder, so that both copies elaborate together.
GRADE_LOCKSTEP_DIR   = $(GRADE_BUILD_DIR)/lockstep
GRADE_REFERENCE_RTL  = $(GRADE_LOCKSTEP_DIR)/reference_rtl
GRADE_LOCKSTEP_FAULT = tests/cases/grade/mode_late.patch
GRADE_RENAME_FAULT   = tests/cases/grade/rename_stale.v
GRADE_COPY_FAULT     = tests/cases/grade/copy_swapped.patch

.PHONY: grade-reference-rtl grade-lockstep grade-lockstep-selftest grade-reset-x

grade-reference-rtl: cdc-src
	rm -rf $(GRADE_REFERENCE_RTL)
	python3 scripts/rename_modules.py --prefix reference_ --out $(GRADE_REFERENCE_RTL) $(CDC_RTL_FILES)

grade-lockstep: grade-src grade-reference-rtl
	tools/run_lockstep.sh $(GRADE_LOCKSTEP_DIR)/run $(GRADE_REFERENCE_RTL) $(GRADE_RTL_FILES)

# The lockstep must fail on a grade whose mode_valid and mode_pattern come one cycle late and on one
# whose color copy differs from the colors, and the renaming must refuse a module that is still
# referenced under its old name.
grade-lockstep-selftest: grade-src grade-reference-rtl
	rm -rf $(GRADE_LOCKSTEP_DIR)/late_rtl
	cp -r $(GRADE_SRC)/rtl $(GRADE_LOCKSTEP_DIR)/late_rtl
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_LOCKSTEP_DIR)/late_rtl < $(GRADE_LOCKSTEP_FAULT)
	@if tools/run_lockstep.sh $(GRADE_LOCKSTEP_DIR)/late $(GRADE_REFERENCE_RTL) \
	        $(patsubst $(GRADE_SRC)/rtl/%,$(GRADE_LOCKSTEP_DIR)/late_rtl/%,$(GRADE_RTL_FILES)) \
	        > $(GRADE_LOCKSTEP_DIR)/late.log 2>&1; then \
	    echo "ERROR: the lockstep passed on the grade with $(GRADE_LOCKSTEP_FAULT)"; exit 1; \
	fi; \
	if grep -q ' mode_valid: release 1.4 ' $(GRADE_LOCKSTEP_DIR)/late/sim_seed*.log; then \
	    echo "lockstep fails on $(GRADE_LOCKSTEP_FAULT), as it must:"; \
	    grep -h -m 3 ' mode_valid: release 1.4 \| mode_pattern: release 1.4 ' $(GRADE_LOCKSTEP_DIR)/late/sim_seed*.log; \
	else \
	    echo "ERROR: the lockstep failed on $(GRADE_LOCKSTEP_FAULT) for another reason"; \
	    tail -5 $(GRADE_LOCKSTEP_DIR)/late.log; exit 1; \
	fi
	rm -rf $(GRADE_LOCKSTEP_DIR)/copy_rtl
	cp -r $(GRADE_SRC)/rtl $(GRADE_LOCKSTEP_DIR)/copy_rtl
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_LOCKSTEP_DIR)/copy_rtl < $(GRADE_COPY_FAULT)
	@if tools/run_lockstep.sh $(GRADE_LOCKSTEP_DIR)/copy $(GRADE_REFERENCE_RTL) \
	        $(patsubst $(GRADE_SRC)/rtl/%,$(GRADE_LOCKSTEP_DIR)/copy_rtl/%,$(GRADE_RTL_FILES)) \
	        > $(GRADE_LOCKSTEP_DIR)/copy.log 2>&1; then \
	    echo "ERROR: the lockstep passed on the grade with $(GRADE_COPY_FAULT)"; exit 1; \
	fi; \
	if grep -q ' grade copy match_colors: ' $(GRADE_LOCKSTEP_DIR)/copy/sim_seed*.log; then \
	    echo "lockstep fails on $(GRADE_COPY_FAULT), as it must:"; \
	    grep -h -m 1 ' grade copy match_colors: ' $(GRADE_LOCKSTEP_DIR)/copy/sim_seed*.log | head -1; \
	else \
	    echo "ERROR: the lockstep failed on $(GRADE_COPY_FAULT) for another reason"; \
	    tail -5 $(GRADE_LOCKSTEP_DIR)/copy.log; exit 1; \
	fi
	@if python3 scripts/rename_modules.py --prefix reference_ --out $(GRADE_LOCKSTEP_DIR)/stale $(GRADE_RENAME_FAULT) \
	        > $(GRADE_LOCKSTEP_DIR)/stale.log 2>&1; then \
	    echo "ERROR: the renaming passed on $(GRADE_RENAME_FAULT)"; exit 1; \
	fi; \
	if grep -q 'stale_leaf is still referenced under its old name' $(GRADE_LOCKSTEP_DIR)/stale.log; then \
	    echo "renaming refuses $(GRADE_RENAME_FAULT), as it must: $$(head -1 $(GRADE_LOCKSTEP_DIR)/stale.log)"; \
	else \
	    echo "ERROR: the renaming failed on $(GRADE_RENAME_FAULT) for another reason"; \
	    cat $(GRADE_LOCKSTEP_DIR)/stale.log; exit 1; \
	fi

# The four-state reset check on the grade's RTL
GRADE_NEW_RTL_FILES = $(addprefix $(GRADE_SRC)/rtl/,$(GRADE_NEW_RTL))

grade-reset-x: grade-src
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(filter-out $(GRADE_NEW_RTL_FILES),$(GRADE_RTL_FILES))" \
	    RESET_X_ADDITIONS="$(GRADE_NEW_RTL_FILES)" SIMCHECK_DIR=$(GRADE_BUILD_DIR)/simchecks
