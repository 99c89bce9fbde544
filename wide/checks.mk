# The project's own checks of the wide-word derivative, and the settings of its spare grid

# Spare grid
# SPARE_GRID gives the spare stage's grid: band, release 1.3's two rows under the line store, or
# regions, a grid in each region of the rows. The regions rule reads the reach and the channel
# pitch, which join the stage's settings only with it, so that the band builds keep their stamps.
SPARE_GRID          ?= band
SPARE_CHANNEL_PITCH ?= 22
export SPARE_GRID SPARE_CHANNEL_PITCH SPARE_MAX_DISTANCE
SPARE_SETTINGS += $(if $(filter regions,$(SPARE_GRID)),SPARE_GRID SPARE_CHANNEL_PITCH SPARE_MAX_DISTANCE)

# The derivative's LEFs: the kit's from its own platform copy, and its two macros
WIDE_CHECK_LEFS = $(patsubst $(PLATFORM_DIR)/%,$(WIDE_PLATFORM_DIR)/%,$(TECH_LEF) $(CELL_LEFS)) \
                  $(foreach macro,$(WIDE_LINE_MACRO) $(FIFO_MACRO),$(WIDE_PLATFORM_DIR)/lef/$(macro).lef)

# A layout and chain order given on the command line replace the final ones.
wide_given        = $(filter command line environment,$(origin $(1)))
WIDE_CHECK_DEF    = $(if $(call wide_given,FLOORPLAN_DEF),$(FLOORPLAN_DEF),$(WIDE_BUILD_DIR)/6_final.def)
WIDE_CHECK_CHAINS = $(WIDE_BUILD_DIR)/$(if $(call wide_given,SCAN_ORDER),$(SCAN_ORDER),4_cts_scan_chains).tsv

# A starting utilization over the bound for a given die passes only with a written reason.
WIDE_UTILIZATION_REASON ?=

.PHONY: wide-check-floorplan wide-check-withdrawn wide-spare-report spare-check-layout

# Floorplan and scan targets on the derivative's die, macros and RTL copy
wide-check-floorplan:
	python3 scripts/check_floorplan.py --variant wide --die $(WIDE_DIE) --def $(WIDE_CHECK_DEF) \
	    --synth $(WIDE_BUILD_DIR)/1_synth.v --chains $(WIDE_CHECK_CHAINS) --config flow/config.mk \
	    --rtl $(WIDE_SRC)/rtl --lef $(WIDE_CHECK_LEFS) \
	    $(if $(WIDE_UTILIZATION_REASON),--utilization-reason "$(WIDE_UTILIZATION_REASON)")

# Neither withdrawn line-store macro in any netlist, DEF or GDS of the build. An empty list fails.
wide-check-withdrawn:
	python3 scripts/check_withdrawn_macro.py $(addprefix --macro ,$(WIDE_WITHDRAWN)) \
	    $$(ls $(WIDE_BUILD_DIR)/*.v $(WIDE_BUILD_DIR)/*.def $(WIDE_BUILD_DIR)/*.gds 2>/dev/null)

# Spare report of a build's layout, with that build's group count
SPARE_CHECK_DEF ?= $(BUILD_DIR)/6_final.def

spare-check-layout:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) --lef $(CHECK_LEFS) \
	    --groups $(SPARE_GROUPS) --cells "$(SPARE_CELLS)" --max-distance $(SPARE_MAX_DISTANCE) \
	    --out $(REPORT_DIR)/$(basename $(notdir $(SPARE_CHECK_DEF)))_spare_check.txt

wide-spare-report:
	$(WIDE_MAKE) spare-check-layout
