include = "signoff/pme.limits.toml"
design = "design.json"

[files]
synth = "build/pme/1_synth.v"
def = "build/pme/6_final.def"
gds = "build/pme/6_final.gds"

[[mode]]
name = "func"
sdc = "constraints/pme_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/pme_shift.sdc"

# line store, with the package that records its reads for the testbench
[[macro]]
name = "fakeram_256x64"
model = ["sim/pme_sim_pkg.sv", "sim/fakeram_256x64.v"]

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
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
