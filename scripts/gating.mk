# ==============================================================================
# gating.mk  Clock gate activity check beside the locked testbench
# ==============================================================================
#
# gate-watch runs every test of the testbench on the RTL with a watch on each
# clock gate and on the stop of both switched clocks
# (tests/gating/gate_watch.sv), at the core period of design.json and at that
# of the speed grade. gate-watch-bad widens each gate's enable in turn, and
# each run must fail on the watch. gate-watch-faults applies each fault patch
# of tests/gating/faults to a copy of the RTL, and the off sequence test must
# fail at both periods on the stop watch of the clock that the patch name
# starts with, and not on that domain gate's enable watch. gate-widen-bench
# gives the widened runs without the watch, for the record of what the
# locked testbench alone catches; it judges nothing.

GATING_DIR     ?= $(BUILD)/gating
GATING_GATES   ?= 44
GATING_JOBS    ?= 4
GATING_PERIODS ?= $(GRADE_PERIOD)
GATING_FAULTS  := $(wildcard tests/gating/faults/*.patch)
GATING_SIM      = $(SIM) $(GATE_SIM_FLAGS) $(GATE_SIM_SEED) 1 $(GATE_SIM_TOP) sts_tb
GATING_RUN      = $(CHECK_PYTHON) scripts/gate_watch.py --sim '$(GATING_SIM)' --models $(CHECK_MODELS) \
                      --gates $(GATING_GATES) --jobs $(GATING_JOBS) --out $(GATING_DIR) \
                      $(foreach period,$(GATING_PERIODS),--period $(period))
GATING_FAULT_RUN = $(GATING_RUN) faults --faults $(GATING_FAULTS) --fault-test +test=off_sequence,scan_entry

.PHONY: gate-watch gate-watch-bad gate-watch-faults gate-widen-bench
gate-watch: CHECK_THREADS = 1
gate-watch:
	$(GATING_RUN) check

gate-watch-bad: CHECK_THREADS = 1
gate-watch-bad: gate-watch
	$(GATING_FAULT_RUN)
	$(GATING_RUN) widen

gate-watch-faults: CHECK_THREADS = 1
gate-watch-faults:
	$(GATING_FAULT_RUN)

gate-widen-bench: CHECK_THREADS = 1
gate-widen-bench: gate-watch
	$(GATING_RUN) widen --without-watch
