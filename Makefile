# ==============================================================================
# Makefile  Build of the Crabapple-STS block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP      := sts_top
BUILD    := build
NUM_TAPS ?= 48

# Core period in ns that synthesis and layout optimize for: the 160 MHz
# grade. The constraints read it; sign-off sets it for each grade it judges.
CORE_PERIOD ?= 6.25
export CORE_PERIOD

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
ifeq ($(RTL_FILES),)
$(error no RTL files found)
endif

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on its stamp, which holds the hash of its inputs and
# settings. The stamp is rewritten only when that hash changes, so a stage is
# redone when the content of an input changes, whatever the file dates say.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/$(TOP).stamp: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),NUM_TAPS=$(NUM_TAPS) CORE_PERIOD=$(CORE_PERIOD) $(SYNTH) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/$(TOP).stamp
	$(SYNTH) $(SYNTH_DIR) $(NUM_TAPS) $(SYNTH_THREADS) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(BUILD)/equiv

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/$(TOP).pass

$(EQUIV_DIR)/$(TOP).stamp: $(EQUIV_NETLIST) FORCE
	$(call stamp,$@,$(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_JOB),NUM_TAPS=$(NUM_TAPS) $(EQUIV_HINTS) $(EQUIV_VERSION))

$(EQUIV_DIR)/$(TOP).pass: $(EQUIV_DIR)/$(TOP).stamp
	$(EQUIV_RUN)
	touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

include flow/layout.mk
include flow/ci.mk
include tb/taps.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/gating.mk
include scripts/pins.mk
include scripts/spares.mk
include tb/secure.mk
include tb/port_rules.mk
include tb/coverage.mk
include scripts/clamp_cases.mk

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

# The layout is optimized for 160 MHz and judged at both grades. The 160 MHz
# configuration reads a copy of design.json with its core period, which also
# sets the bench's period.
GRADE_PERIOD  := 6.25
GRADE_DESIGN  := $(BUILD)/grade_160/design.json
GRADE_CFG     := signoff/$(TOP)_160.toml

.PHONY: design-160
design-160: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py --period $(GRADE_PERIOD) design.json $@

# ------------------------------------------------------------------------------
# Tests, as continuous integration runs them
# ------------------------------------------------------------------------------

# Each step runs even when an earlier one failed, so that one run lists every
# failure. The summary line gives the counts, and any failure fails the target.
CI_DIR      ?= $(BUILD)/ci
SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/$(TOP).toml

CI_STEPS := model function function-140 gate-watch secure-watch port-rules port-rules-bad unit-coverage \
            unit-coverage-bad place-check \
            place-equivalence placed-timing early floorplan floorplan-bad spares spares-bad checks taps

CI_LAYOUT        = $(MAKE) --no-print-directory SYNTH_DIR=$(CI_DIR)/synth LAYOUT_DIR=$(CI_DIR)/layout \
                       LAYOUT_NETLIST=$(CI_DIR)/synth/$(TOP).v
ci_model         = python3 -m unittest discover -s model -q
ci_function      = $(MAKE) --no-print-directory design-160 \
                   && $(SIGNOFF) run $(GRADE_CFG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
ci_function-140  = $(SIGNOFF) run $(SIGNOFF_CFG) --only design,bench --out $(CI_DIR)/function_140
ci_gate-watch    = $(MAKE) --no-print-directory gate-watch
ci_secure-watch  = $(MAKE) --no-print-directory secure-watch SECURE_DIR=$(CI_DIR)/secure
ci_port-rules    = $(MAKE) --no-print-directory port-rules PORT_RULES_DIR=$(CI_DIR)/port_rules
ci_port-rules-bad = $(MAKE) --no-print-directory port-rules-bad PORT_RULES_DIR=$(CI_DIR)/port_rules
ci_unit-coverage  = $(MAKE) --no-print-directory unit-coverage COVERAGE_DIR=$(CI_DIR)/unit_coverage
ci_unit-coverage-bad = $(MAKE) --no-print-directory unit-coverage-bad COVERAGE_DIR=$(CI_DIR)/unit_coverage
ci_spares        = $(CI_LAYOUT) spare-check SPARE_DEF=$(CI_DIR)/layout/place.def SPARE_BUILT=$(CI_DIR)/layout/place.odb
ci_spares-bad    = $(CI_LAYOUT) spare-check-bad SPARE_DEF=$(CI_DIR)/layout/place.def SPARE_BUILT=$(CI_DIR)/layout/place.odb
ci_place-check   = $(CI_LAYOUT) place-check
ci_place-equivalence = $(CI_LAYOUT) place-equivalence
ci_placed-timing = $(CI_LAYOUT) placed-timing
ci_early         = $(SIGNOFF) run $(GRADE_CFG) --early $(CI_DIR)/layout/place.def --out $(CI_DIR)/early
ci_floorplan     = $(CI_LAYOUT) floorplan-check
ci_floorplan-bad = $(CI_LAYOUT) floorplan-check-bad
ci_checks        = $(CI_LAYOUT) checks checks-bad CHECKS_DIR=$(CI_DIR)/checks
ci_taps          = $(MAKE) --no-print-directory taps TAPS_DIR=$(CI_DIR)/taps

.PHONY: test
test:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    case $$step in \
	        model)              command='$(ci_model)' ;; \
	        function)           command='$(ci_function)' ;; \
	        function-140)       command='$(ci_function-140)' ;; \
	        gate-watch)         command='$(ci_gate-watch)' ;; \
	        secure-watch)       command='$(ci_secure-watch)' ;; \
	        port-rules)         command='$(ci_port-rules)' ;; \
	        port-rules-bad)     command='$(ci_port-rules-bad)' ;; \
	        unit-coverage)      command='$(ci_unit-coverage)' ;; \
	        unit-coverage-bad)  command='$(ci_unit-coverage-bad)' ;; \
	        spares)             command='$(ci_spares)' ;; \
	        spares-bad)         command='$(ci_spares-bad)' ;; \
	        place-check)        command='$(ci_place-check)' ;; \
	        place-equivalence)  command='$(ci_place-equivalence)' ;; \
	        placed-timing)      command='$(ci_placed-timing)' ;; \
	        early)              command='$(ci_early)' ;; \
	        floorplan)          command='$(ci_floorplan)' ;; \
	        floorplan-bad)      command='$(ci_floorplan-bad)' ;; \
	        checks)             command='$(ci_checks)' ;; \
	        taps)               command='$(ci_taps)' ;; \
	    esac; \
	    start=$$(date +%s); \
	    if bash -c "$$command" > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; failures="$$failures $$step"; \
	        tail -25 $(CI_DIR)/$$step.log; \
	    fi; \
	    printf '%-4s  %-18s %5d s   %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $(CI_DIR)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off feed points
# ------------------------------------------------------------------------------

# The power grid stage places the TopMetal1 taps of each rail and writes them
# as the sign-off sources. The committed copy follows the committed floorplan,
# and make signoff fails when the two differ.
SOURCES_FILE := signoff/$(TOP).sources.toml

define sources_text
{ echo '# generated by flow/pdn.tcl through make signoff-sources, do not edit'; \
  grep -v '^#' $(L)/power_sources.toml; }
endef

.PHONY: signoff-sources signoff-sources-check
signoff-sources: $(L)/pdn.odb
	$(sources_text) > $(SOURCES_FILE)

signoff-sources-check: $(L)/pdn.odb
	$(sources_text) | diff - $(SOURCES_FILE)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout is rebuilt as far as the GDS, and the sign-off command judges it
# under the release bars at both grades side by side: 160 MHz, for which it
# is built, and 140 MHz. The project's own checks of the routed design
# follow, each also on its broken input. Every step runs, and the summary
# gives the counts.
SIGNOFF_DIR     ?= $(BUILD)/signoff
SIGNOFF_OUT      = $(SIGNOFF_DIR)/$(TOP)
SIGNOFF_OUT_160  = $(SIGNOFF_DIR)/$(TOP)_160
SIGNOFF_STEPS   := sources commands equivalence cell-report checks checks-bad power-cycle power-cycle-bad \
                   clock-report clock-report-bad floorplan floorplan-bad path-report-160 path-report \
                   handoff handoff-bad abstract-trial abstract-trial-bad gate-watch gate-watch-bad \
                   spare-check spare-check-bad secure-clear secure-clear-bad secure-watch secure-watch-bad \
                   clamp-case clamp-case-bad glitch-case glitch-case-bad glitch-root-case glitch-root-case-bad

so_sources            = $(MAKE) --no-print-directory signoff-sources-check
so_commands           = $(SIGNOFF) run $(GRADE_CFG) --release --out $(SIGNOFF_OUT_160) \
                            > $(SIGNOFF_DIR)/command-160.log 2>&1 & grade=$$!; \
                        $(SIGNOFF) run $(SIGNOFF_CFG) --release --out $(SIGNOFF_OUT) > $(SIGNOFF_DIR)/command.log 2>&1; \
                        base=$$?; wait $$grade; grade=$$?; \
                        tail -n 3 $(SIGNOFF_DIR)/command-160.log $(SIGNOFF_DIR)/command.log; \
                        test $$grade -eq 0 -a $$base -eq 0
so_equivalence        = $(MAKE) --no-print-directory routed-equivalence
so_cell-report        = $(MAKE) --no-print-directory cell-report
so_checks             = $(MAKE) --no-print-directory checks CHECK_DEF=$(L)/final.def CHECKS_DIR=$(SIGNOFF_DIR)/checks
so_checks-bad         = $(MAKE) --no-print-directory checks-bad CHECK_DEF=$(L)/final.def CHECKS_DIR=$(SIGNOFF_DIR)/checks
so_power-cycle        = $(MAKE) --no-print-directory sim-power-cycle CHECK_DEF=$(L)/final.def CHECKS_DIR=$(SIGNOFF_DIR)/checks
so_power-cycle-bad    = $(MAKE) --no-print-directory sim-power-cycle-bad CHECK_DEF=$(L)/final.def CHECKS_DIR=$(SIGNOFF_DIR)/checks
so_clock-report       = $(MAKE) --no-print-directory clock-report CLOCK_REPORT_STAGE=eco
so_clock-report-bad   = $(MAKE) --no-print-directory clock-report-bad CLOCK_REPORT_STAGE=eco
so_floorplan          = $(MAKE) --no-print-directory floorplan-check
so_floorplan-bad      = $(MAKE) --no-print-directory floorplan-check-bad
so_path-report-160    = for mode in func shift off; do \
                            $(MAKE) --no-print-directory path-report PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT_160) \
                                PATH_REPORT_DIR=$(BUILD)/paths/160 PATH_REPORT_MODE=$$mode CORE_PERIOD=$(GRADE_PERIOD) || exit 1; \
                        done
so_path-report        = $(MAKE) --no-print-directory path-report PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT) \
                            PATH_REPORT_DIR=$(BUILD)/paths/140 CORE_PERIOD=7.142
so_handoff            = $(MAKE) --no-print-directory handoff IR_FROM=$(SIGNOFF_OUT_160)
so_handoff-bad        = $(MAKE) --no-print-directory handoff-check-bad IR_FROM=$(SIGNOFF_OUT_160)
so_abstract-trial     = $(MAKE) --no-print-directory abstract-trial IR_FROM=$(SIGNOFF_OUT_160)
so_abstract-trial-bad = $(MAKE) --no-print-directory abstract-trial-bad IR_FROM=$(SIGNOFF_OUT_160)
so_gate-watch         = $(MAKE) --no-print-directory gate-watch
so_gate-watch-bad     = $(MAKE) --no-print-directory gate-watch-bad
so_spare-check        = $(MAKE) --no-print-directory spare-check
so_spare-check-bad    = $(MAKE) --no-print-directory spare-check-bad
so_secure-clear       = $(MAKE) --no-print-directory secure-clear PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT_160)
so_secure-clear-bad   = $(MAKE) --no-print-directory secure-clear-bad PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT_160)
so_secure-watch       = $(MAKE) --no-print-directory secure-watch
so_secure-watch-bad   = $(MAKE) --no-print-directory secure-watch-bad
so_clamp-case         = $(MAKE) --no-print-directory clamp-case CLAMP_CASE_DIR=$(SIGNOFF_DIR)/checks/clamp_case
so_clamp-case-bad     = $(MAKE) --no-print-directory clamp-case-bad CLAMP_CASE_DIR=$(SIGNOFF_DIR)/checks/clamp_case
so_glitch-case        = $(MAKE) --no-print-directory glitch-case GLITCH_CASE_DIR=$(SIGNOFF_DIR)/checks/enable_glitch \
                            GLITCH_CASE_SPEF=$(SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef
so_glitch-case-bad    = $(MAKE) --no-print-directory glitch-case-bad GLITCH_CASE_DIR=$(SIGNOFF_DIR)/checks/enable_glitch \
                            GLITCH_CASE_SPEF=$(SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef
so_glitch-root-case   = $(MAKE) --no-print-directory glitch-root-case GLITCH_CASE_DIR=$(SIGNOFF_DIR)/checks/enable_glitch \
                            GLITCH_CASE_SPEF=$(SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef
so_glitch-root-case-bad = $(MAKE) --no-print-directory glitch-root-case-bad GLITCH_CASE_DIR=$(SIGNOFF_DIR)/checks/enable_glitch \
                            GLITCH_CASE_SPEF=$(SIGNOFF_OUT_160)/parasitics/slow_1p08V_125C.spef

case_end := )

.PHONY: signoff
signoff: final eco-timing design-160
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    case $$step in \
	        $(foreach step,$(SIGNOFF_STEPS),$(step)$(case_end) command='$(so_$(step))' ;;) \
	    esac; \
	    start=$$(date +%s); \
	    if bash -c "$$command" > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; failures="$$failures $$step"; \
	        tail -25 $(SIGNOFF_DIR)/$$step.log; \
	    fi; \
	    printf '%-4s  %-18s %5d s   %s\n' $$verdict $$step $$(( $$(date +%s) - start )) $(SIGNOFF_DIR)/$$step.log; \
	done; \
	for log in command-160 command; do \
	    grep -h '^SIGNOFF' $(SIGNOFF_DIR)/$$log.log || echo "no verdict line in $(SIGNOFF_DIR)/$$log.log"; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0
