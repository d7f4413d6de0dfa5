# ===========================================================================
# verify.mk : the tools that run the project's own checks
# ===========================================================================

# Equivalence: tools/equiv.sh reads its inputs from the environment
# run_equiv LOG
run_equiv = bash tools/equiv.sh 2>&1 | tee $(1)

# Four-state simulation
# run_sim FILE_LIST TOP PLUSARGS LOG
run_sim = poppy sim -f $(1) --top $(2) --seed 1 $(3) 2>&1 | tee $(4)

# Gate-level simulation of a netlist, with the cells' timing left out
# run_gate_sim FILE_LIST TOP PLUSARGS LOG
run_gate_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) $(3) 2>&1 | tee $(4)
