# Size breakdown by unit, report only: make size

SIZE_DIR    = build/size
SIZE_RUN    = gatesyn tools/size_breakdown.tcl
SIZE_DEPTHS = 16 32 48
SIZE_UNITS  = pme_pixel_in pme_line_store pme_block_former pme_coder pme_palette pme_matcher \
              pme_history pme_cost pme_decision pme_fifo pme_ahb_slave pme_regfile \
              pme_config_cdc pme_status_cdc pme_sync2 pme_reset_sync

# A run with its log, whose end is shown if it fails
size_run = $(SIZE_RUN) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: size

size: $(PLATFORM_STAMP)
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR)

# Flat, as the flow's synthesis. It must give the frozen netlist byte for byte, or the
# breakdown would describe another design.
	SIZE_MODE=flat SIZE_OUT=$(SIZE_DIR)/flat $(call size_run,$(SIZE_DIR)/flat.log)
	cmp $(SIZE_DIR)/flat/pme.v $(BUILD_DIR)/1_synth.v

# Grouped: the flat optimization, each cell put back into its module
	SIZE_MODE=grouped SIZE_OUT=$(SIZE_DIR)/grouped $(call size_run,$(SIZE_DIR)/grouped.log)

# Units kept apart, at the build's depth and at others for the cost of an entry
	for depth in $(SIZE_DEPTHS); do \
	    HISTORY_DEPTH=$$depth SIZE_MODE=units SIZE_UNITS="$(SIZE_UNITS)" SIZE_OUT=$(SIZE_DIR)/units_$$depth \
	        $(call size_run,$(SIZE_DIR)/units_$$depth.log); \
	done

# A unit that lost its borders (built once, flattened, or an instance dropped) would not be
# a unit of its own in the table.
	@if grep -E '\[(FLOW-066|FLOW-085|SV-014)\]' $(SIZE_DIR)/units_*.log; then \
	    echo "ERROR: a unit did not keep its borders"; exit 1; fi

	python3 scripts/size_breakdown.py --size-dir $(SIZE_DIR) --depth $(HISTORY_DEPTH) --depths $(SIZE_DEPTHS) \
	    --netlist $(BUILD_DIR)/1_synth.v --final-def $(BUILD_DIR)/6_final.def \
	    --stage-def "at global placement" $(BUILD_DIR)/3_2_gplace.def \
	    --stage-def "at placement" $(BUILD_DIR)/3_place.def --later "from the clock tree on" \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --fill-cells "$(FILL_CELLS)" --tap-cell $(TAP_CELL) \
	    --signoff-report build/signoff/$(DESIGN)/report.json --out $(SIZE_DIR)/size_breakdown.rst
