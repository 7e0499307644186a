# ============================================================================
# Makefile    Implementation stages of the core tile and the array
# ============================================================================

THREADS  ?= 4
BUILD    := build
TILE     := $(BUILD)/eca_tile
ARRAY    := $(BUILD)/eca_array

STAGE    := python3 flow/common/stage.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

export PROJECT_ROOT := $(CURDIR)

# The platform overwrites DONT_USE_CELLS from the design configuration, so it
# is given on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis runs in OpenROAD-flow-scripts with every output under build/.
define orfs
$(MAKE) --no-print-directory -C $(CURDIR)/$(1) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$(CURDIR)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(1) \
  LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(1)/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'
endef

.PHONY: place synth-tile floorplan-tile pdn-tile scan-tile place-tile abstract-tile ir-tile picture-tile synth-array

place: place-tile abstract-tile synth-array $(if $(wildcard flow/eca_array/array.mk),place-array)

# ============================================================================
# Core tile
# ============================================================================

TILE_RTL     := $(shell python3 flow/common/rtl_files.py rtl eca_tile)
TILE_SDC     := constraints/eca_tile.flow.sdc
TILE_NETLIST := $(TILE)/synth/1_2_yosys.v
TILE_COMMON  := flow/common/asap7.tcl

export TILE_DIR      := $(TILE)
export FLOW_SDC      := $(TILE_SDC)
export SYNTH_NETLIST := $(TILE_NETLIST)

synth-tile:
	mkdir -p $(TILE)/synth
	$(STAGE) synth $(TILE) \
	  --inputs $(TILE_RTL) $(TILE_SDC) flow/eca_tile/config.mk flow/common/synth.tcl flow/common/rtl_files.py \
	  --outputs $(TILE_NETLIST) -- \
	  $(call orfs,$(TILE)/synth,eca_tile) clean_synth synth

floorplan-tile: synth-tile
	$(STAGE) floorplan $(TILE) \
	  --inputs $(TILE_NETLIST) $(TILE_SDC) $(TILE_COMMON) flow/common/plan.tcl flow/eca_tile/floorplan.tcl \
	  --outputs $(TILE)/floorplan.odb -- \
	  $(OPENROAD) flow/eca_tile/floorplan.tcl

pdn-tile: floorplan-tile
	$(STAGE) pdn $(TILE) \
	  --inputs $(TILE)/floorplan.odb $(TILE_COMMON) flow/eca_tile/pdn.tcl \
	  --outputs $(TILE)/pdn.odb -- \
	  $(OPENROAD) flow/eca_tile/pdn.tcl

scan-tile: pdn-tile
	$(STAGE) scan $(TILE) \
	  --inputs $(TILE)/pdn.odb flow/common/scan_swap.tcl \
	  --outputs $(TILE)/scan.odb -- \
	  env SCAN_DIR=$(TILE) $(OPENROAD) flow/common/scan_swap.tcl

place-tile: scan-tile
	$(STAGE) place $(TILE) \
	  --inputs $(TILE)/scan.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/place.tcl \
	  --outputs $(TILE)/place.odb -- \
	  $(OPENROAD) flow/eca_tile/place.tcl


ir-tile: place-tile
	$(STAGE) ir $(TILE) \
	  --inputs $(TILE)/place.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/ir.tcl \
	  --outputs $(TILE)/reports/ir_VDD.csv $(TILE)/reports/ir_VSS.csv -- \
	  $(OPENROAD) flow/eca_tile/ir.tcl

picture-tile: place-tile
	$(STAGE) picture $(TILE) \
	  --inputs $(TILE)/place.def flow/common/layout_png.py \
	  --outputs runs/eca_tile_place.png -- \
	  python3 flow/common/layout_png.py $(TILE)/place.def runs/eca_tile_place.png

# ----------------------------------------------------------------------------
# Core tile back end
# ----------------------------------------------------------------------------

# The back-end stages run on a fixed eight threads, since the detailed
# router's result depends on the thread count.
BACKEND_THREADS := 8
BACKEND         := openroad -exit -no_init -threads $(BACKEND_THREADS)

# The router's own limit. A lower figure stops it early, with the violations
# of that iteration left in the database.
ROUTE_ITERATIONS ?= 64

.PHONY: stitch-tile scan-check-tile cts-tile groute-tile route-tile final-tile gds-tile

stitch-tile: place-tile
	$(STAGE) stitch $(TILE) \
	  --inputs $(TILE)/place.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/stitch.tcl \
	  --outputs $(TILE)/stitch.odb $(TILE)/stitch.v $(TILE)/scan_chains.txt -- \
	  $(BACKEND) flow/eca_tile/stitch.tcl

cts-tile: stitch-tile
	$(STAGE) cts $(TILE) \
	  --inputs $(TILE)/stitch.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/corners.tcl flow/eca_tile/cts.tcl \
	    flow/eca_tile/scan_order.tcl \
	  --outputs $(TILE)/cts.odb $(TILE)/cts_chains.txt -- \
	  $(BACKEND) flow/eca_tile/cts.tcl

groute-tile: cts-tile
	$(STAGE) groute $(TILE) \
	  --inputs $(TILE)/cts.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/corners.tcl flow/eca_tile/groute.tcl \
	  --outputs $(TILE)/groute.odb -- \
	  $(BACKEND) flow/eca_tile/groute.tcl

# The detailed route alone takes over two hours on eleven threads, so it has
# a stage and a thread count of its own, and fill and extraction follow in
# the final stage.
ROUTE_THREADS := 11

route-tile: groute-tile
	$(STAGE) route $(TILE) \
	  --inputs $(TILE)/groute.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/corners.tcl flow/eca_tile/route.tcl \
	  --outputs $(TILE)/route.odb -- \
	  env ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eca_tile/route.tcl

final-tile: route-tile
	$(STAGE) final $(TILE) \
	  --inputs $(TILE)/route.odb $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/corners.tcl flow/eca_tile/final.tcl \
	  --outputs $(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef -- \
	  $(BACKEND) flow/eca_tile/final.tcl

gds-tile: final-tile
	$(STAGE) gds $(TILE) \
	  --inputs $(TILE)/final.def flow/eca_tile/gds.sh \
	  --outputs $(TILE)/final.gds -- \
	  flow/eca_tile/gds.sh

# The chains are simulated in the routed netlist, hold buffers included.
scan-check-tile: final-tile
	python3 tests/scan_check.py --netlist $(TILE)/final.v --chains $(TILE)/cts_chains.txt \
	  --work $(TILE)/scan_check

# One session a corner, so that each view has its own corner's delays. The
# typical view serves the top's power and drop analysis.
abstract-tile: final-tile
	$(STAGE) abstract_ss $(TILE) \
	  --inputs $(TILE)/final.odb $(TILE)/final.spef $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/abstract.tcl \
	  --outputs $(TILE)/eca_tile.lef $(TILE)/eca_tile_ss.lib -- \
	  env CORNER=SS $(OPENROAD) flow/eca_tile/abstract.tcl
	$(STAGE) abstract_ff $(TILE) \
	  --inputs $(TILE)/final.odb $(TILE)/final.spef $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/abstract.tcl \
	  --outputs $(TILE)/eca_tile_ff.lib -- \
	  env CORNER=FF $(OPENROAD) flow/eca_tile/abstract.tcl
	$(STAGE) abstract_tt $(TILE) \
	  --inputs $(TILE)/final.odb $(TILE)/final.spef $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/abstract.tcl \
	  --outputs $(TILE)/eca_tile_tt.lib -- \
	  env CORNER=TT $(OPENROAD) flow/eca_tile/abstract.tcl

# ============================================================================
# Array
# ============================================================================

ARRAY_RTL     := $(shell python3 flow/common/rtl_files.py rtl eca_array)
ARRAY_SDC     := constraints/eca_array.flow.sdc
ARRAY_NETLIST := $(ARRAY)/synth/1_2_yosys.v

# The array's netlist keeps eca_tile as a black box, so it needs no view of
# the tile and can be built before the tile is placed.
synth-array:
	mkdir -p $(ARRAY)/synth
	$(STAGE) synth $(ARRAY) \
	  --inputs $(ARRAY_RTL) $(ARRAY_SDC) flow/eca_array/config.mk flow/common/synth.tcl flow/common/rtl_files.py \
	  --outputs $(ARRAY_NETLIST) -- \
	  $(call orfs,$(ARRAY)/synth,eca_array) clean_synth $(CURDIR)/$(ARRAY_NETLIST)

-include flow/eca_array/array.mk
-include flow/flat_timing.mk
-include flow/workload_routed.mk
-include flow/views.mk
-include flow/latency.mk

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Rebuilds both levels to GDS and views, then runs the sign-off command at
# each level and the project's own checks. Each stage is skipped when its
# inputs are unchanged.
.PHONY: signoff tile-views

# The array's stages up to the ECO read the committed tile views, so the
# array is built beside the tile. Once the tile is rebuilt, tile-views
# names any committed view that differs from the rebuilt one; the tile's
# rebuilt check then fails, and make commit-views copies the new views.
# The tile's sign-off run and its checks run beside the array's GDS and
# views, and the array's run beside the checks on the routed array
# (flow/signoff.sh). SIGNOFF_FLAGS=--release gives both runs the release
# bars.
signoff:
	rm -rf $(BUILD)/signoff_logs
	$(MAKE) gds-tile abstract-tile & tile=$$!; \
	  $(MAKE) synth-array $(ARRAY_FINAL_AT); array=$$?; \
	  wait $$tile && test $$array -eq 0
	$(MAKE) tile-views
	flow/signoff.sh tile & tile=$$!; \
	  $(MAKE) gds-array abstract-array views; built=$$?; \
	  wait $$tile; test $$built -eq 0
	flow/signoff.sh array
	flow/signoff.sh summary

TILE_VIEW_FILES := eca_tile.lef eca_tile_ss.lib eca_tile_tt.lib eca_tile_ff.lib

tile-views: abstract-tile
	@for name in $(TILE_VIEW_FILES); do \
	  if cmp -s $(TILE)/$$name views/$$name; then \
	    echo "views/$$name equals the rebuilt view"; \
	  else \
	    echo "views/$$name differs from the rebuilt view (make commit-views copies it)"; \
	  fi; \
	done

# ============================================================================
# Core tile drop with the workload's activity
# ============================================================================

# The array's workload run over the array's window gives the activity of its
# busiest tile instance, which is mapped by register name onto the placed
# tile. Both stages only read the tile's placed database and netlist, and
# they write under TILE_IR, so the tile's back end is left alone.
TILE_IR := $(BUILD)/tile_ir

.PHONY: activity-tile ir-tile-workload

activity-tile:
	mkdir -p $(TILE_IR)
	$(STAGE) activity $(TILE_IR) \
	  --inputs $(ARRAY_RTL) tb/eca_array_tb.sv tb/fakeram_256x64.sv $(TILE_NETLIST) \
	    flow/eca_array/workload_saif.sv flow/eca_array/saif_activity.py \
	    flow/eca_tile/busiest_tile.py flow/eca_tile/workload_activity.sh \
	  --outputs $(TILE_IR)/activity.tcl $(TILE_IR)/tile_toggles.txt -- \
	  flow/eca_tile/workload_activity.sh $(TILE_IR) $(TILE_NETLIST) \
	  $(ARRAY_WORKLOAD_FROM_NS) $(ARRAY_WORKLOAD_TO_NS)

ir-tile-workload: activity-tile
	$(STAGE) ir $(TILE_IR) \
	  --inputs $(TILE)/place.odb $(TILE_IR)/activity.tcl $(TILE_SDC) $(TILE_COMMON) flow/eca_tile/ir.tcl \
	  --outputs $(TILE_IR)/ir.rpt $(TILE_IR)/ir_VDD.csv $(TILE_IR)/ir_VSS.csv -- \
	  env IR_REPORTS=$(TILE_IR) TILE_ANNOTATION=$(TILE_IR)/activity.tcl \
	  $(OPENROAD) flow/eca_tile/ir.tcl

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow through the tile's placement run side by
# side under make -j. Each sign-off run has its own output folder.
CI := $(BUILD)/ci

.PHONY: test test-model test-function-tile test-function-array test-flow

test:
	$(MAKE) -j4 test-model test-function-tile test-function-array test-flow xcheck latency-check

test-model:
	python3 tests/test_model.py

test-function-tile:
	signoff run signoff/eca_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out $(CI)/eca_tile

test-function-array:
	signoff run signoff/eca_array.toml --only lock,design,bench,mutants,coverage -j 6 --out $(CI)/eca_array

test-flow: place-tile synth-array
	signoff run signoff/eca_tile.toml --early $(TILE)/place.odb --out $(CI)/eca_tile.early
	signoff run signoff/eca_array.toml --early $(ARRAY_NETLIST) --out $(CI)/eca_array.early
	$(MAKE) check-floorplan CHECK_LEVELS=tile

# ============================================================================
# Four-state reset check
# ============================================================================

.PHONY: xcheck

xcheck:
	tests/xcheck/run.sh
