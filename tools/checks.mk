POPPY ?= poppy

# simulator command for scripts/checks.mk
# $(call four_state_sim,TOP,FILES,PLUSARGS,LOG) runs TOP from FILES in four
# states with every register unknown at the start, and fails on an error or a
# time-out.
four_state_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps -nospecify --top $(1) $(2) $(3) > $(4) 2>&1
