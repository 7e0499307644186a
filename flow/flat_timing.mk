# ============================================================================
# flat_timing.mk    Flat timing of the routed array and tiles
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_ARRAY_NETLIST ?= build/eca_array/$(ARRAY_FINAL).v
FLAT_ARRAY_SPEF    ?= build/eca_array/$(ARRAY_FINAL).spef
FLAT_TILE_NETLIST  ?= build/eca_tile/final.v
FLAT_TILE_SPEF     ?= build/eca_tile/final.spef
FLAT_OUT           ?= build/flat_timing
FLAT_TILES         ?= 12
FLAT_THREADS       ?= 2

# Extra driver options, for example --no-parasitics --ideal-clocks for an
# estimate on placed netlists, or --only func_SS for the crossbar table
# alone. Either always ends in FAIL.
FLAT_OPTIONS       ?=

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The inputs are not prerequisites, so a missing one is reported by the
# driver as a failed check.
.PHONY: flat-timing

flat-timing:
	python3 flow/flat_timing.py \
	  --array-netlist $(FLAT_ARRAY_NETLIST) --array-spef $(FLAT_ARRAY_SPEF) \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
	  --tiles $(FLAT_TILES) --threads $(FLAT_THREADS) --out $(FLAT_OUT) $(FLAT_OPTIONS)
