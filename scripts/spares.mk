# ==============================================================================
# spares.mk  Spare cell table and its check
# ==============================================================================

SPARE_DEF   ?= $(L)/final.def
SPARE_BUILT ?= $(L)/final.gds
SPARE_PLAN  ?= $(L)/spares.tsv
SPARE_TABLE ?= $(L)/spare_table.tsv
SPARE_BAD   ?= $(L)/spare_bad

# Spares that a metal-only ECO wired, one a line, held to rules of their own
SPARE_USED  ?=

SPARE_ARGS   = --settings flow/settings.tcl --def $(SPARE_DEF) $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-table spare-check spare-check-bad

# ------------------------------------------------------------------------------
# Table and check
# ------------------------------------------------------------------------------

spare-table: $(SPARE_BUILT) scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py $(SPARE_ARGS) --table $(SPARE_TABLE)
	@echo "wrote $(SPARE_TABLE)"

# The plan of the placement stage names every spare, so that a spare that a
# later stage removed or resized fails too.
spare-check: $(SPARE_BUILT) scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py $(SPARE_ARGS) --plan $(SPARE_PLAN) --check \
	    > $(L)/spare_check.txt || { cat $(L)/spare_check.txt; exit 1; }
	cat $(L)/spare_check.txt

# The check must also be seen to fail: a floating spare input, and a spare
# moved out of its domain, each in a broken copy of the DEF, and after a
# metal-only ECO the wired spares left off the list of used ones.
spare-check-bad: $(SPARE_BUILT) scripts/spare_table.py tests/spares/bad_spares.py
	$(PYTHON) tests/spares/bad_spares.py $(SPARE_ARGS) --plan $(SPARE_PLAN) --out-dir $(SPARE_BAD)
