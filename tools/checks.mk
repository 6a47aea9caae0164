# Simulator command of the project's own checks (mk/checks.mk)

CHECK_SIM_THREADS ?= 3

# $(call check_sim,FILE_LIST,TOP,LOG[,PLUSARGS]): four-state run of one testbench. The
# log ends in "SIM EXIT n", n the simulator's exit code, for the rule to judge.
check_sim = $(SIM) --timescale 1ns/1ps -f $(1) --top $(2) --threads $(CHECK_SIM_THREADS) --seed 1 $(4) \
  > $(3) 2>&1; echo "SIM EXIT $$?" >> $(3)
