# Verification of release 1.5's mend

.PHONY: cdc-reset-x

# The four-state reset check on release 1.5's RTL: from an all-unknown start, both resets bring the
# status crossing to a known state through its drop handshake.
cdc-reset-x: cdc-src
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACEMENTS="$(CDC_RTL_FILES)" SIMCHECK_DIR=$(CDC_BUILD_DIR)/simchecks

# Status crossing probe on each release that carries the mend. The testbench runs fabric_reset and
# then status_crossing at the release's clk period, and the probe checks that every snapshot the
# register file loads has been stable for two hclk periods. The self-test takes the mend back out of
# a scratch copy, where the probe must fire after a core reset and after a fabric reset, and the
# testbench alone must fail its port checks in the core resets. Any other error fails the self-test.
STATUS_PROBE_RUNNER = tools/run_status_probe.sh
STATUS_PROBE_OTHERS = STATUS PROBE FAIL \((core|fabric) reset\): |$(STATUS_BENCH_OTHERS)
STATUS_BENCH_CAUSE  = ahb_hrdata: core reset .* while rst_n is low
STATUS_BENCH_OTHERS = t=[0-9.]+ ns ahb_hrdata: (core reset [0-9.]+ hclk periods after an hclk edge, expected|fabric reset [0-9]+ hclk cycles after a new BLOCKS value(,|: ERRORS))
status_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

.PHONY: cdc-status-probe cdc-status-probe-selftest grade-status-probe grade-status-probe-selftest wide-status-probe wide-status-probe-selftest

cdc-status-probe cdc-status-probe-selftest: cdc-src
cdc-status-probe cdc-status-probe-selftest: STATUS_SRC = $(CDC_SRC)
cdc-status-probe cdc-status-probe-selftest: STATUS_RTL = $(CDC_RTL_FILES)
cdc-status-probe cdc-status-probe-selftest: STATUS_MODELS =
cdc-status-probe cdc-status-probe-selftest: STATUS_DESIGN = cdc/design.json
cdc-status-probe cdc-status-probe-selftest: STATUS_DIR = $(CDC_BUILD_DIR)/status_probe

grade-status-probe grade-status-probe-selftest: grade-src
grade-status-probe grade-status-probe-selftest: STATUS_SRC = $(GRADE_SRC)
grade-status-probe grade-status-probe-selftest: STATUS_RTL = $(GRADE_RTL_FILES)
grade-status-probe grade-status-probe-selftest: STATUS_MODELS =
grade-status-probe grade-status-probe-selftest: STATUS_DESIGN = grade/design.json
grade-status-probe grade-status-probe-selftest: STATUS_DIR = $(GRADE_BUILD_DIR)/status_probe

wide-status-probe wide-status-probe-selftest: wide-src
wide-status-probe wide-status-probe-selftest: STATUS_SRC = $(WIDE_SRC)
wide-status-probe wide-status-probe-selftest: STATUS_RTL = $(WIDE_RTL_FILES)
wide-status-probe wide-status-probe-selftest: STATUS_MODELS = $(WIDE_SIM_MODELS)
wide-status-probe wide-status-probe-selftest: STATUS_DESIGN = wide/design.json
wide-status-probe wide-status-probe-selftest: STATUS_DIR = $(WIDE_BUILD_DIR)/status_probe

cdc-status-probe grade-status-probe wide-status-probe:
	$(STATUS_PROBE_RUNNER) --period $(call status_period,$(STATUS_DESIGN)) $(STATUS_DIR)/mended \
	    $(STATUS_SRC)/tb/pme_tb.sv $(STATUS_RTL) $(STATUS_MODELS)

cdc-status-probe-selftest grade-status-probe-selftest wide-status-probe-selftest: STATUS_COPY = $(STATUS_DIR)/unmended_src
cdc-status-probe-selftest grade-status-probe-selftest wide-status-probe-selftest: STATUS_PERIOD = $(call status_period,$(STATUS_DESIGN))
cdc-status-probe-selftest grade-status-probe-selftest wide-status-probe-selftest:
	rm -rf $(STATUS_COPY)
	mkdir -p $(STATUS_COPY)
	rsync -a --exclude=.patched $(STATUS_SRC)/ $(STATUS_COPY)/
	patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(STATUS_COPY) < $(CDC_RTL_PATCH)
	@if $(STATUS_PROBE_RUNNER) --period $(STATUS_PERIOD) $(STATUS_DIR)/unmended $(STATUS_COPY)/tb/pme_tb.sv \
	        $(patsubst $(STATUS_SRC)/%,$(STATUS_COPY)/%,$(STATUS_RTL)) $(STATUS_MODELS) > $(STATUS_DIR)/unmended.log 2>&1; then \
	    echo "ERROR: the status probe passed on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out"; exit 1; \
	fi; \
	failures=$(STATUS_DIR)/unmended/failures.txt; \
	if grep -q -F 'STATUS PROBE FAIL (core reset): run status_crossing' $$failures && \
	        grep -q -F 'STATUS PROBE FAIL (fabric reset): run status_crossing' $$failures && \
	        ! grep -v -E '^($(STATUS_PROBE_OTHERS))' $$failures | grep -q .; then \
	    echo "status probe fails on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out, as it must:"; \
	    grep -h -m 1 -F 'STATUS PROBE FAIL (core reset): run status_crossing' $$failures; \
	    grep -h -m 1 -F 'STATUS PROBE FAIL (fabric reset): run status_crossing' $$failures; \
	else \
	    echo "ERROR: the status probe failed on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out for another reason"; \
	    grep -v -E '^($(STATUS_PROBE_OTHERS))' $$failures | head -3 || true; tail -3 $(STATUS_DIR)/unmended.log; exit 1; \
	fi
	@if $(STATUS_PROBE_RUNNER) --bench --period $(STATUS_PERIOD) $(STATUS_DIR)/unmended_bench $(STATUS_COPY)/tb/pme_tb.sv \
	        $(patsubst $(STATUS_SRC)/%,$(STATUS_COPY)/%,$(STATUS_RTL)) $(STATUS_MODELS) > $(STATUS_DIR)/unmended_bench.log 2>&1; then \
	    echo "ERROR: the testbench's run status_crossing passed on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out"; exit 1; \
	fi; \
	failures=$(STATUS_DIR)/unmended_bench/failures.txt; \
	if grep -q -E '$(STATUS_BENCH_CAUSE)' $$failures && ! grep -v -E '^($(STATUS_BENCH_OTHERS))' $$failures | grep -q .; then \
	    echo "the testbench's run status_crossing fails on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out, as it must:"; \
	    grep -h -m 1 -E '$(STATUS_BENCH_CAUSE)' $$failures | cut -c 1-240; \
	else \
	    echo "ERROR: the testbench failed on $(STATUS_SRC) with $(CDC_RTL_PATCH) taken out for another reason"; \
	    grep -v -E '^($(STATUS_BENCH_OTHERS))' $$failures | head -3 || true; tail -3 $(STATUS_DIR)/unmended_bench.log; exit 1; \
	fi
