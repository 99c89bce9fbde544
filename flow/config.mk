# Flow settings for pme, by stage

# Design
DESIGN        = pme
HISTORY_DEPTH = 16
RTL_FILES     = $(sort $(wildcard rtl/*.v))
THREADS       = 4

# Folders
BUILD_DIR    = build/$(DESIGN)
REPORT_DIR   = $(BUILD_DIR)/reports
LOG_DIR      = $(BUILD_DIR)/logs
STAMP_DIR    = $(BUILD_DIR)/stamps
PLATFORM_DIR = build/platform/asap7

# Platform
# The 256x128 line-store macro is withdrawn, so the platform copy leaves out every file of it.
WITHDRAWN_MACRO = fakeram_256x128
LINE_MACRO      = fakeram_256x64
FIFO_MACRO      = fakeram7_64x256
MACROS          = $(LINE_MACRO) $(FIFO_MACRO)
SITE            = asap7sc7p5t
VT_NAMES        = RVT LVT SLVT
VT_TAGS         = R L SL
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
slow_libs       = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
fast_libs       = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
# Macro views come last: the first library sets the time unit (ps), and theirs is ns.
SLOW_LIBS       = $(foreach vt,$(VT_NAMES),$(call slow_libs,$(vt))) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# The macros have a typical view only, which both corners read.
FAST_LIBS       = $(foreach vt,$(VT_NAMES),$(call fast_libs,$(vt))) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TRACKS_TCL      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL          = $(PLATFORM_DIR)/setRC.tcl
TAP_CELL        = TAPCELL_ASAP7_75t_R

# Constraints
FUNC_SDC  = constraints/pme_func.sdc
SHIFT_SDC = constraints/pme_shift.sdc

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and the fractional sizes are barred as in the kit's own flow.
# Scan flops come only from the scan step.
LAYOUT_DONT_USE = DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE        = $(LAYOUT_DONT_USE) SDF*
SLVT_MAX_PCT    = 32

# Floorplan
ASPECT_RATIO       = 5
CORE_UTILIZATION   = 52
DIE_MARGIN         = 1.08
MACRO_HALO         = 2.0
TAP_DISTANCE       = 25
# Channels are sized from the used pins that cross them on the vertical layers M3 and M5. The
# FIFO macros put about three times as many pins on each um of their edge as the line store
# (409 on 46.8 um against 135 on 42 um), so less of their channel's tracks can be used.
CHANNEL_LAYERS     = M3 M5
LINE_CHANNEL_SHARE = 0.80
FIFO_CHANNEL_SHARE = 0.56
PIN_HOR_LAYER      = M4
PIN_VER_LAYER      = M5
# A given die (width and height in um) and a table of pin shapes replace the derived outline and
# pins. Both are empty here, so the outline follows from the synthesized area.
FLOORPLAN_DIE      =
PIN_TABLE          =
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7

# Power grid
PDN_TOP_LAYER = M9

# Placement
PLACE_DENSITY = 0.62
SCAN_CHAINS   = 16

# Clock pins of spare flops (a pattern) that the stage checks accept as unclocked; empty, every
# register must be clocked
UNCLOCKED_SPARES  =

# Clock tree
# The database that the tree is built on: the placed one, or one with cells added after placement
CTS_START         = 3_place
# Clock wires are estimated on M5, where the trunks are routed. The platform's clock value
# (51 ohm/um) is nearly three times M5's and overstates the insertion delay.
CTS_WIRE_LAYER    = M5
CTS_ROOT_BUFFER   = BUFx24_ASAP7_75t_SL
CTS_BUFFERS       = BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW      = 40
SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# Scan chains are ordered again leaf by leaf of the tree. A link between leaves pays this many um
# of wire for each ps that the capture clock's late arrival exceeds the launch clock's early one,
# net of their common path, beyond the allowance (ps).
SCAN_SKEW_COST      = 2
SCAN_SKEW_ALLOWANCE = 5
# Margins of the repairs (ps). SRAM inputs get theirs on top of the general hold margin.
SETUP_MARGIN      = 0
# Setup slack (ps) that an SLVT cell must keep at placement to go back to LVT after the repair
# (flow/threshold_recovery.tcl), no recovery if empty
PLACE_VT_MARGIN =
# Options of the setup repairs from the clock tree on. Empty, a repair sizes all cells together,
# on paths that met too. The router's option for failing paths alone is in tools/tools.mk.
LATE_REPAIR_OPTIONS =
HOLD_MARGIN       = 5
SRAM_HOLD_MARGIN  = 15
# Slew and capacitance limits are repaired with this much in hand (percent), for the
# difference between estimated and extracted wires.
SLEW_MARGIN       = 15
CAP_MARGIN        = 10

# Routing
# Clock trunks start at M4, as in the platform's own flow. The capacity cuts are above the
# platform's 0.25: they spread the global routes, so that 0.2% of the die (against 2.8%)
# asks more of a gcell than detailed routing can fill.
MIN_CLOCK_LAYER     = M4
ROUTING_ADJUSTMENTS = M2 0.35 M3-M7 0.30
RCX_RULES           = $(PLATFORM_DIR)/rcx_patterns.rules
# Each threshold has its own fill, to match its neighbors' implant.
FILL_CELLS          = $(foreach tag,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(tag)) \
                          FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Final outputs
# The database that becomes 6_final: 5_route, or 7_eco with the ECO round in the chain. The
# round is in because extraction of the routed layout left a slew violation on the scan_en tree.
FINAL_SOURCE = 7_eco

# ECO
# One SPEF per corner, CORNER standing for its name; empty: the ECO extracts the routed
# database itself.
ECO_SPEF =

# GDS
KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The kit ships no layout of its fake SRAMs, so their cells stay empty.
GDS_ALLOW_EMPTY = fakeram.*

# Views
VIEW_DIR = $(BUILD_DIR)/views
# The corrected model writer's flat port table: a row for each port group (group) or for each
# port (port)
PORT_TABLE_DETAIL = group
VIEW_SDC = $(VIEW_DIR)/$(DESIGN)_views.sdc

# Tests
# Checks of the sign-off command that the bench run covers
BENCH_CHECKS = lock,design,bench,coverage,mutants
