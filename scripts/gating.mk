# ==============================================================================
# gating.mk  Clock gate activity check beside the locked testbench
# ==============================================================================
#
# gate-watch runs every test of the testbench on the RTL with a watch on each
# clock gate (tests/gating/gate_watch.sv). gate-watch-bad widens each gate's
# enable in turn, and each run must fail on the watch. gate-widen-bench gives
# the same runs without the watch, for the record of what the locked
# testbench alone catches; it judges nothing.

GATING_DIR   ?= $(BUILD)/gating
GATING_GATES ?= 44
GATING_JOBS  ?= 4
GATING_SIM    = $(SIM) $(GATE_SIM_FLAGS) $(GATE_SIM_SEED) 1 $(GATE_SIM_TOP) sts_tb
GATING_RUN    = $(CHECK_PYTHON) scripts/gate_watch.py --sim '$(GATING_SIM)' --models $(CHECK_MODELS) \
                    --gates $(GATING_GATES) --jobs $(GATING_JOBS) --out $(GATING_DIR)

.PHONY: gate-watch gate-watch-bad gate-widen-bench
gate-watch: CHECK_THREADS = 1
gate-watch:
	$(GATING_RUN) check

gate-watch-bad: CHECK_THREADS = 1
gate-watch-bad: gate-watch
	$(GATING_RUN) widen

gate-widen-bench: CHECK_THREADS = 1
gate-widen-bench: gate-watch
	$(GATING_RUN) widen --without-watch
