# ==============================================================================
# pins.mk  Pin table of the released outline
# ==============================================================================

# The floorplan check holds every placed layout to this table. It is written
# once from the final DEF of the release whose outline, pins and supply taps
# later releases keep, with that release's sign-off taps beside it. Release
# 1.6 has an outline of its own, and release 1.2's table keeps the edges and
# the order along each edge.
PIN_TABLE         ?= flow/pins_release_1_6.tsv
PIN_TABLE_DEF     ?=
PIN_TABLE_SOURCES ?= signoff/$(TOP).sources.toml
PIN_TABLE_LABEL   ?= $(PIN_TABLE_DEF)
PYTHON            ?= python3

.PHONY: pin-table
pin-table:
	@test -n "$(PIN_TABLE_DEF)" || { echo "pin-table: set PIN_TABLE_DEF to the final DEF of the release"; exit 1; }
	$(PYTHON) scripts/pin_table.py --def $(PIN_TABLE_DEF) --sources $(PIN_TABLE_SOURCES) \
	    --label '$(PIN_TABLE_LABEL)' --out $(PIN_TABLE)
