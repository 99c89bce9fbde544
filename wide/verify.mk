# Verification of the wide-word derivative against release 1.4

.PHONY: wide-cases wide-cases-check wide-bench

# The derivative's own cases, written by its generator from release 1.4's model
wide-cases: metal-src
	python3 wide/gen_cases.py

wide-cases-check: metal-src
	python3 wide/gen_cases.py --check

wide-bench: wide-src
	signoff run signoff/$(DESIGN)_wide.toml --only lock,design,bench --out build/signoff/wide_bench -j 4

# The 256x256 line-store model joins the simulator's lists as an added file, beside the 256x64 model
# that release 1.4's renamed copy needs in the lockstep. The shared lists stay as they are.
WIDE_SIM_MODELS = sim/fakeram7_256x256.v

# Lockstep of release 1.4's RTL against the derivative's. Release 1.4's modules are renamed in a copy
# in the build folder, so that both copies elaborate together.
WIDE_LOCKSTEP_DIR   = $(WIDE_BUILD_DIR)/lockstep
WIDE_REFERENCE_RTL  = $(WIDE_LOCKSTEP_DIR)/reference_rtl
WIDE_LOCKSTEP_FAULT = tests/cases/wide/pair_full_late.patch
WIDE_WRITE_FAULT    = tests/cases/wide/read_writes.patch
WIDE_ROW_FAULT      = tests/cases/wide/row_write_late.patch

.PHONY: wide-reference-rtl wide-lockstep wide-lockstep-selftest wide-reset-x

wide-reference-rtl: cdc-src
	rm -rf $(WIDE_REFERENCE_RTL)
	python3 scripts/rename_modules.py --prefix reference_ --out $(WIDE_REFERENCE_RTL) $(CDC_RTL_FILES)

wide-lockstep: wide-src wide-reference-rtl
	tools/run_lockstep_wide.sh $(WIDE_LOCKSTEP_DIR)/run $(WIDE_REFERENCE_RTL) $(WIDE_RTL_FILES) $(WIDE_SIM_MODELS)

# The lockstep must fail on a derivative whose pair-full flag is set one cycle late, where the first
# difference is a line-store read that comes late and a block follows late, and on one whose reads of
# buffer 0 also write, which only the line-store comparison shows, and on one that writes each row
# a cycle late.
wide-lockstep-selftest: wide-src wide-reference-rtl
	rm -rf $(WIDE_LOCKSTEP_DIR)/late_rtl $(WIDE_LOCKSTEP_DIR)/write_rtl $(WIDE_LOCKSTEP_DIR)/row_rtl
	cp -r $(WIDE_SRC)/rtl $(WIDE_LOCKSTEP_DIR)/late_rtl
	cp -r $(WIDE_SRC)/rtl $(WIDE_LOCKSTEP_DIR)/write_rtl
	cp -r $(WIDE_SRC)/rtl $(WIDE_LOCKSTEP_DIR)/row_rtl
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE_LOCKSTEP_DIR)/row_rtl < $(WIDE_ROW_FAULT)
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE_LOCKSTEP_DIR)/late_rtl < $(WIDE_LOCKSTEP_FAULT)
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(WIDE_LOCKSTEP_DIR)/write_rtl < $(WIDE_WRITE_FAULT)
	@if tools/run_lockstep_wide.sh $(WIDE_LOCKSTEP_DIR)/late $(WIDE_REFERENCE_RTL) \
	        $(patsubst $(WIDE_SRC)/rtl/%,$(WIDE_LOCKSTEP_DIR)/late_rtl/%,$(WIDE_RTL_FILES)) $(WIDE_SIM_MODELS) \
	        > $(WIDE_LOCKSTEP_DIR)/late.log 2>&1; then \
	    echo "ERROR: the lockstep passed on the derivative with $(WIDE_LOCKSTEP_FAULT)"; exit 1; \
	fi; \
	first=$$(grep -h -m 1 ' line store \|: release 1.4 ' $(WIDE_LOCKSTEP_DIR)/late/sim_seed*.log | head -1); \
	if echo "$$first" | grep -q ' line store u_ram_l[01]_p[01]: read, write 00, release 1.4 10$$' && \
	        grep -q " blk_valid: release 1.4 1'h1, derivative 1'h0" $(WIDE_LOCKSTEP_DIR)/late/sim_seed*.log; then \
	    echo "lockstep fails on $(WIDE_LOCKSTEP_FAULT), as it must:"; \
	    echo "$$first"; \
	    grep -h -m 1 " blk_valid: release 1.4 1'h1, derivative 1'h0" $(WIDE_LOCKSTEP_DIR)/late/sim_seed*.log | head -1; \
	else \
	    echo "ERROR: the lockstep failed on $(WIDE_LOCKSTEP_FAULT) for another reason"; \
	    tail -5 $(WIDE_LOCKSTEP_DIR)/late.log; exit 1; \
	fi
	@if tools/run_lockstep_wide.sh $(WIDE_LOCKSTEP_DIR)/write $(WIDE_REFERENCE_RTL) \
	        $(patsubst $(WIDE_SRC)/rtl/%,$(WIDE_LOCKSTEP_DIR)/write_rtl/%,$(WIDE_RTL_FILES)) $(WIDE_SIM_MODELS) \
	        > $(WIDE_LOCKSTEP_DIR)/write.log 2>&1; then \
	    echo "ERROR: the lockstep passed on the derivative with $(WIDE_WRITE_FAULT)"; exit 1; \
	fi; \
	first=$$(grep -h -m 1 ' line store \|: release 1.4 ' $(WIDE_LOCKSTEP_DIR)/write/sim_seed*.log | head -1); \
	if echo "$$first" | grep -q ' line store u_ram_l[01]_p0: read, write 01, release 1.4 10$$'; then \
	    echo "lockstep fails on $(WIDE_WRITE_FAULT), as it must:"; \
	    echo "$$first"; \
	else \
	    echo "ERROR: the lockstep failed on $(WIDE_WRITE_FAULT) for another reason"; \
	    tail -5 $(WIDE_LOCKSTEP_DIR)/write.log; exit 1; \
	fi
	@if tools/run_lockstep_wide.sh $(WIDE_LOCKSTEP_DIR)/row $(WIDE_REFERENCE_RTL) \
	        $(patsubst $(WIDE_SRC)/rtl/%,$(WIDE_LOCKSTEP_DIR)/row_rtl/%,$(WIDE_RTL_FILES)) $(WIDE_SIM_MODELS) \
	        > $(WIDE_LOCKSTEP_DIR)/row.log 2>&1; then \
	    echo "ERROR: the lockstep passed on the derivative with $(WIDE_ROW_FAULT)"; exit 1; \
	fi; \
	first=$$(grep -h -m 1 ' line store \|: release 1.4 ' $(WIDE_LOCKSTEP_DIR)/row/sim_seed*.log | head -1); \
	if echo "$$first" | grep -q ' line store u_ram_l[01]_p[01]: read, write 00, release 1.4 01$$'; then \
	    echo "lockstep fails on $(WIDE_ROW_FAULT), as it must:"; \
	    echo "$$first"; \
	else \
	    echo "ERROR: the lockstep failed on $(WIDE_ROW_FAULT) for another reason"; \
	    tail -5 $(WIDE_LOCKSTEP_DIR)/row.log; exit 1; \
	fi

# The four-state reset check on the derivative's RTL
WIDE_NEW_RTL_FILES = $(addprefix $(WIDE_SRC)/rtl/,$(WIDE_NEW_RTL))

wide-reset-x: wide-src
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(filter-out $(WIDE_NEW_RTL_FILES),$(WIDE_RTL_FILES))" \
	    RESET_X_ADDITIONS="$(WIDE_NEW_RTL_FILES) $(WIDE_SIM_MODELS)" SIMCHECK_DIR=$(WIDE_BUILD_DIR)/simchecks
