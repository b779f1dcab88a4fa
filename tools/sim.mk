# Simulator commands for the top-level testbench: Poppy for the tests,
# Verilator as the sign-off bench check builds it

SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tests/cases/sg13g2_slgcp_1.v
SIM_RTL = $(wildcard rtl/common/*.sv rtl/sector/*.sv rtl/top/*.sv)
SIM_BENCH := model/mtp_model_pkg.sv tb/halfbeak_mtp_tb.sv
SIM_SOURCES = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_PERIOD := +period_ns=8.316

# one bench run: $(SIM) EXTRA_OPTIONS PLUSARGS
SIM = poppy sim +define+FUNCTIONAL -nospecify --threads 1 --seed 1 --top halfbeak_mtp_tb $(SIM_SOURCES)

# the same with the sorter depth overridden
SIM_SORT_DEPTH = $(SIM) tests/sort_depth.sv --top sort_depth +define+SORT_DEPTH=$(1)

# the same from a random start state of the design
SIM_RANDOM_START = $(SIM) --two-state=random:$(1) --two-state-module halfbeak_mtp

# a directed bench of its own with the kit's models: $(call SIM_TEST,TOP,FILES) PLUSARGS
SIM_TEST = poppy sim +define+FUNCTIONAL -nospecify --threads 1 --seed 1 --top $(1) $(SIM_MODELS) $(2)

# Verilator build of the bench, as the sign-off check makes it
SIM_VERILATOR_DIR := build/tb_top/verilator
sim-verilator:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
	    --top-module halfbeak_mtp_tb -Mdir $(SIM_VERILATOR_DIR) $(SIM_SOURCES)

.PHONY: sim-verilator
