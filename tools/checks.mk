# Simulator behind the project's own sign-off checks

# Four-state run of a netlist bench: $(call check_simulate,BENCH_TOP,FILES,LOG)
# The run fails on $error; the caller also looks for the bench's last line.
check_simulate = poppy sim --threads $(THREADS) --seed 1 +define+FUNCTIONAL -nospecify --top $(1) $(2) > $(3) 2>&1
