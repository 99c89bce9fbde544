# Simulator commands and file lists of the reset and scan checks

# Simulator
SIM_FOUR_STATE   = poppy sim --threads 4 --build-threads 4
SIM_GATE_OPTIONS = -nospecify
SIM_SEED        ?= 1
SIM_TIMEOUT     ?= 1800
SIMCHECK_DIR    ?= build/simchecks

# Models
FLOW_HOME        ?= /opt/orfs/flow
SIM_CELL_DIR      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_ICG_MODEL     = $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELL_MODELS   = $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(SIM_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                    $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    $(SIM_CELL_DIR)/empty.v
SIM_MACRO_MODELS  = sim/pme_sim_pkg.sv sim/fakeram_256x64.v sim/fakeram7_64x256.v
SIM_RTL_FILES     = $(sort $(wildcard rtl/*.v))

# Reset check on the RTL
RESET_X_TOP   = pme_reset_x_tb
RESET_X_FILES = $(SIM_MACRO_MODELS) $(SIM_ICG_MODEL) $(SIM_RTL_FILES) tests/reset_x_tb.sv

# Lockstep of release 1.4's RTL, renamed, and the grade's RTL, whose files the runner adds to the list
LOCKSTEP_TOP     = pme_lockstep_tb
LOCKSTEP_FILES   = $(SIM_MACRO_MODELS) $(SIM_ICG_MODEL) tests/lockstep_tb.sv
LOCKSTEP_SEEDS   = 1 2 3 4
LOCKSTEP_TIMEOUT = 600

# Scan shift check on a netlist, which the runner adds to the list
SCAN_SHIFT_TOP   = pme_scan_shift_tb
# SIM_EXTRA_MODELS may add macro models that a build's netlist needs (the wide-word derivative's).
SIM_EXTRA_MODELS ?=
SCAN_SHIFT_FILES = $(SIM_MACRO_MODELS) $(SIM_EXTRA_MODELS) $(SIM_CELL_MODELS) tests/scan_shift_tb.sv

# Workload activity of a netlist for the power report, which the runner adds to the list. The run
# takes 11 to 14 minutes on one thread. Synthesized nets and cells have names that start with an
# underscore, which the trace leaves out without --trace-underscore.
SIM_VERILATE         = poppy verilate --binary --threads 1 -j 4 --timing --timescale 1ns/1ps \
                       -Wno-fatal -Wno-lint -Wno-style --x-initial unique --trace-saif --trace-underscore
POWER_ACTIVITY_TOP   = pme_power_activity_tb
POWER_ACTIVITY_FILES = $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) tb/pme_tb.sv tests/power_activity_tb.sv
POWER_SIM_TIMEOUT    = 3600

# The runners read the settings above through this rule
sim-print-%:
	@echo '$($*)'
