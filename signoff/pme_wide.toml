name = "pme-wide"
include = "signoff/pme_wide.limits.toml"
design = "wide/design.json"

# The wide-word derivative runs the whole flow on its own copy of release 1.5's sources, with its
# RTL patch set, constraints, floorplan and line-store macro, on release 1.1's die with release
# 1.4's pins.
[files]
synth = "build/pme_wide/1_synth.v"
def = "build/pme_wide/6_final.def"
gds = "build/pme_wide/6_final.gds"

[[mode]]
name = "func"
sdc = "constraints/pme_wide_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/pme_wide_shift.sdc"

# line store, with the package that records its reads for the testbench. The kit's own model
# ORs a write into memory and drives X on an edge with ce_in low, so ours stands in for it.
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" }
model = ["sim/pme_sim_pkg.sv", "sim/fakeram7_256x256.v"]

# FIFO store; the kit ships no simulation model for it
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

# The fabric releases hresetn on hclk, as it does the AHB-Lite inputs, so it
# has their budget.
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tester holds the functional ports still while it shifts, and they keep their functional
# budgets in shift mode, so that every path from and to them stays clocked.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "blk_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "nbr_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mode_*"
modes = ["shift"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fifo_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Tester timing of the scan ports in shift mode, from the mean clock arrival at the registers
# like every port budget: inputs change 0.5 to 1.5 ns after the shift edge, scan_out is
# strobed 8.0 ns after it with a 0.5 ns window.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.5, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.5, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The layout swaps every flop but the synchronizers' first stages for a scan flop and stitches
# sixteen chains after placement. The RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

# The registers are word aligned and at most 12 bits wide, and a transfer is taken on
# htrans[1] alone (NONSEQ and SEQ alike), so these AHB-Lite input bits are never read.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]",
         "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
         "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word-aligned registers of at most 12 bits; htrans[0] does not change how a transfer is taken"

# Crossings between clk and hclk, as the specification's Clocks section describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.ack", "u_config_cdc.configured", "u_config_cdc.req", "u_status_cdc.ack", "u_status_cdc.core_reset",
        "u_status_cdc.drop", "u_status_cdc.dropped", "u_status_cdc.req"]
reason = "the requests and acknowledges of both four-phase handshakes, the status crossing's drop handshake and core reset flag, and the configured level, each into a pme_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.crossing"]
to = ["u_config_cdc.cfg_enable", "u_config_cdc.cfg_lambda", "u_config_cdc.cfg_qstep", "u_config_cdc.cfg_slice_h",
      "u_config_cdc.cfg_slice_w", "u_config_cdc.cfg_thresh", "u_config_cdc.cfg_pattern_off"]
reason = "the crossing register holds while its request crosses, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
to = ["u_regfile.blocks", "u_regfile.errors", "u_regfile.fifo_level", "u_regfile.wins"]
reason = "the snapshot holds while its request crosses, and the register file loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

# Behind the synchronizer's asynchronous clear, the core reset reaches every register's
# synchronous reset at any time. It stays asserted for at least two clk edges after rst_n
# rises, so a register that samples it while it settles still resets, and its release is
# synchronous to clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion of the core reset through the synchronizer's clear; synchronous release"

# Release 3.1 hand-off views, committed under views/release-3.1/, each equal to the one that make
# wide-layout builds, from release 1.3's model writer
# abstract of the routed block
[[rebuilt]]
committed = "views/release-3.1/pme.lef"
built = "build/pme_wide/views/pme.lef"

# timing model at the slow corner
[[rebuilt]]
committed = "views/release-3.1/pme_slow.lib"
built = "build/pme_wide/views/pme_slow.lib"

# timing model at the fast corner
[[rebuilt]]
committed = "views/release-3.1/pme_fast.lib"
built = "build/pme_wide/views/pme_fast.lib"

# functional constraints as written
[[rebuilt]]
committed = "views/release-3.1/pme_func.sdc"
built = "build/pme_wide/views/pme_func.sdc"

# shift constraints as written
[[rebuilt]]
committed = "views/release-3.1/pme_shift.sdc"
built = "build/pme_wide/views/pme_shift.sdc"

# flat port timing at the slow corner, which the slow model is read against
[[rebuilt]]
committed = "views/release-3.1/pme_ports_slow.tsv"
built = "build/pme_wide/views/pme_ports_slow.tsv"

# flat port timing at the fast corner, which the fast model is read against
[[rebuilt]]
committed = "views/release-3.1/pme_ports_fast.tsv"
built = "build/pme_wide/views/pme_ports_fast.tsv"

# scan chain order for the test program
[[rebuilt]]
committed = "views/release-3.1/pme_scan_chains.tsv"
built = "build/pme_wide/views/pme_scan_chains.tsv"

# A drop-in of release 1.4: the same ports, pin shapes, pin order and outline, and the same
# supply straps on M8 and M9 with their V8 vias. The start is release 1.4's final layout as a
# database that carries its own 256x64 masters (make build/pme_metal/6_final_start.odb); its DEF
# names a macro that this configuration does not load, and the router's own database has a schema
# that the sign-off's reader refuses.
[frozen]
start = "build/pme_metal/6_final_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]

# release 1.1's size bound, as for releases 1.4 and 2.0
[[goal]]
figure = "placed_cells"
max = 70000
