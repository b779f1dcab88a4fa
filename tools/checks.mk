# Simulator and cell models behind the project's own sign-off checks

# Four-state run of a netlist bench: $(call check_simulate,BENCH_TOP,FILES,LOG)
# The run fails on $error; the caller also looks for the bench's last line.
check_simulate = poppy sim --threads $(THREADS) --seed 1 +define+FUNCTIONAL -nospecify --top $(1) $(2) > $(3) 2>&1

# Two-state run of a netlist bench from a given start of the design:
# $(call check_simulate_start,BENCH_TOP,DESIGN,START,FILES,PLUSARGS,LOG), where START is ones, or seedN
# for a random start drawn with seed N, which also seeds the bench.
# The SRAM model stops a four-state run at the first clock edge, whose access enables are still
# unknown before reset. The run fails on $error; the caller also looks for the bench's last line.
check_start_seed = $(if $(filter ones,$(1)),1,$(patsubst seed%,%,$(1)))
check_start_state = $(if $(filter ones,$(1)),1,$(if $(filter seed%,$(1)),random:$(patsubst seed%,%,$(1)),$(error \
	unknown start $(1), neither ones nor seedN)))
check_simulate_start = poppy sim --threads $(THREADS) --seed $(call check_start_seed,$(3)) +define+FUNCTIONAL -nospecify \
	--two-state=$(call check_start_state,$(3)) --two-state-module $(2) --top $(1) $(4) $(5) > $(6) 2>&1

# Simulation models of the kit's cells from a Liberty file: $(call write_cell_models,LIBERTY,OUTPUT,LOG)
# Synthesis writes no model for a clock gate, which has one of its own in tests/cases.
write_cell_models = $(SYNTHESIS) models --lib $(1) -o $(2) > $(3) 2>&1
