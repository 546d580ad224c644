# Simulator command of the project's own checks in scripts/checks.mk:
# $(call four_state_sim,TOP,FILES,PLUSARGS,LOG) runs TOP from FILES in four
# states, every register unknown at the start, and exits non-zero on an
# error or a time-out.
POPPY ?= poppy
four_state_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps -nospecify --top $(1) $(2) $(3) > $(4) 2>&1
