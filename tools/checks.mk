# Simulator behind the project's own sign-off checks

# Four-state run of a netlist bench: $(call check_simulate,BENCH_TOP,FILES,LOG)
# The run fails on $error; the caller also looks for the bench's last line.
check_simulate = poppy sim --threads $(THREADS) --seed 1 +define+FUNCTIONAL -nospecify --top $(1) $(2) > $(3) 2>&1

# Two-state run of a netlist bench from a random start of the design: $(call check_simulate_random,BENCH_TOP,DESIGN,FILES,PLUSARGS,LOG)
# The SRAM model stops a four-state run at the first clock edge, whose access enables are still
# unknown before reset. The run fails on $error; the caller also looks for the bench's last line.
check_simulate_random = poppy sim --threads $(THREADS) --seed 1 +define+FUNCTIONAL -nospecify --two-state=random:1 \
	--two-state-module $(2) --top $(1) $(3) $(4) > $(5) 2>&1
