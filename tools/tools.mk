# Tool commands for the project's make rules. Only this folder names the tools.

THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

-include tools/synth.mk tools/equiv.mk tools/pnr.mk tools/kit_eco.mk tools/sim.mk tools/checks.mk
