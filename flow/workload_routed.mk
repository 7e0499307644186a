# ============================================================================
# workload_routed.mk    Sustained workload and power of the routed netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The databases and extraction are taken from beside each netlist, so that
# a netlist from eco is read with its own database and SPEF.
WORKLOAD_ARRAY_NETLIST ?= build/eca_array/$(ARRAY_FINAL).v
WORKLOAD_TILE_NETLIST  ?= build/eca_tile/final.v
WORKLOAD_ARRAY_ODB     ?= $(basename $(WORKLOAD_ARRAY_NETLIST)).odb
WORKLOAD_ARRAY_SPEF    ?= $(basename $(WORKLOAD_ARRAY_NETLIST)).spef
WORKLOAD_TILE_ODB      ?= $(basename $(WORKLOAD_TILE_NETLIST)).odb
WORKLOAD_TILE_SPEF     ?= $(basename $(WORKLOAD_TILE_NETLIST)).spef
WORKLOAD_TILE_LIB      ?= $(dir $(WORKLOAD_TILE_NETLIST))eca_tile_tt.lib
WORKLOAD_ARRAY_SDC     ?= constraints/eca_array.flow.sdc
WORKLOAD_TILE_SDC      ?= constraints/eca_tile.flow.sdc
WORKLOAD_OUT           ?= build/workload_routed
WORKLOAD_THREADS       ?= 4

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

# The activity window is the one of the array's drop analysis.
WORKLOAD_PERIOD_NS     ?= 1.111
WORKLOAD_BOUND         ?= 640
WORKLOAD_FROM_NS       ?= $(ARRAY_WORKLOAD_FROM_NS)
WORKLOAD_TO_NS         ?= $(ARRAY_WORKLOAD_TO_NS)

WORKLOAD_SCRIPT   := flow/workload_routed.sh
WORKLOAD_SOURCES  := tb/eca_array_tb.sv tb/fakeram_256x64.sv flow/workload/clock_gate.sv \
                     flow/workload/trace_ports.awk flow/workload/workload_routed.sv
WORKLOAD_CASE     := tests/cases/workload.len.hex tests/cases/workload.stream.hex tests/cases/workload.scores.hex
WORKLOAD_BINARY    = $(WORKLOAD_OUT)/obj/workload_routed
WORKLOAD_ENV       = WORKLOAD_OUT=$(WORKLOAD_OUT) WORKLOAD_THREADS=$(WORKLOAD_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The inputs are not prerequisites, so a missing one fails its stage.
.PHONY: workload-routed

workload-routed:
	mkdir -p $(WORKLOAD_OUT)
	$(STAGE) workload_build $(WORKLOAD_OUT) \
	  --inputs $(WORKLOAD_ARRAY_NETLIST) $(WORKLOAD_TILE_NETLIST) $(WORKLOAD_SOURCES) $(WORKLOAD_SCRIPT) \
	  --outputs $(WORKLOAD_BINARY) -- \
	  env $(WORKLOAD_ENV) WORKLOAD_ARRAY_NETLIST=$(WORKLOAD_ARRAY_NETLIST) \
	  WORKLOAD_TILE_NETLIST=$(WORKLOAD_TILE_NETLIST) \
	  $(WORKLOAD_SCRIPT) build
	$(STAGE) workload_run $(WORKLOAD_OUT) \
	  --inputs $(WORKLOAD_BINARY) $(WORKLOAD_CASE) $(WORKLOAD_SCRIPT) \
	  --outputs $(WORKLOAD_OUT)/workload.log $(WORKLOAD_OUT)/batch_cycles.txt -- \
	  env $(WORKLOAD_ENV) WORKLOAD_PERIOD_NS=$(WORKLOAD_PERIOD_NS) WORKLOAD_BOUND=$(WORKLOAD_BOUND) \
	  $(WORKLOAD_SCRIPT) run
	$(STAGE) workload_activity $(WORKLOAD_OUT) \
	  --inputs $(WORKLOAD_BINARY) $(WORKLOAD_CASE) $(WORKLOAD_SCRIPT) \
	  --outputs $(WORKLOAD_OUT)/workload.saif -- \
	  env $(WORKLOAD_ENV) WORKLOAD_PERIOD_NS=$(WORKLOAD_PERIOD_NS) \
	  WORKLOAD_FROM_NS=$(WORKLOAD_FROM_NS) WORKLOAD_TO_NS=$(WORKLOAD_TO_NS) \
	  $(WORKLOAD_SCRIPT) activity
	$(STAGE) workload_power $(WORKLOAD_OUT) \
	  --inputs $(WORKLOAD_OUT)/workload.saif $(WORKLOAD_OUT)/eca_array.v $(WORKLOAD_ARRAY_ODB) $(WORKLOAD_ARRAY_SPEF) $(WORKLOAD_TILE_ODB) \
	    $(WORKLOAD_TILE_SPEF) $(WORKLOAD_TILE_LIB) $(WORKLOAD_ARRAY_SDC) $(WORKLOAD_TILE_SDC) \
	    flow/common/asap7.tcl flow/workload/tile_power.tcl flow/workload/array_power.tcl $(WORKLOAD_SCRIPT) \
	  --outputs $(WORKLOAD_OUT)/power.txt $(WORKLOAD_OUT)/tile_power.txt -- \
	  env $(WORKLOAD_ENV) WORKLOAD_ARRAY_ODB=$(WORKLOAD_ARRAY_ODB) WORKLOAD_ARRAY_SPEF=$(WORKLOAD_ARRAY_SPEF) \
	  WORKLOAD_TILE_ODB=$(WORKLOAD_TILE_ODB) WORKLOAD_TILE_SPEF=$(WORKLOAD_TILE_SPEF) \
	  WORKLOAD_TILE_LIB=$(WORKLOAD_TILE_LIB) WORKLOAD_ARRAY_SDC=$(WORKLOAD_ARRAY_SDC) \
	  WORKLOAD_TILE_SDC=$(WORKLOAD_TILE_SDC) \
	  $(WORKLOAD_SCRIPT) power
