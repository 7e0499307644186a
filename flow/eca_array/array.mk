# ============================================================================
# array.mk    Array floorplan, power grid, placement, routing and IR
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ARRAY_OUT       ?= build/eca_array
ARRAY_NETLIST   ?= build/eca_array/synth/1_2_yosys.v
ARRAY_SDC       ?= constraints/eca_array.flow.sdc
# The stages up to the ECO need only the tile's abstract, so they read the
# committed views, and the array is built while the tile is routed (the
# tile's build to its views takes about as long as the array's synthesis
# to global route). The tile's sign-off holds the committed views to the
# rebuilt ones, and make commit-views copies a rebuilt view that differs,
# which redoes the array stages that read it. The GDS merge and the
# array's sign-off take the rebuilt tile.
TILE_VIEWS      ?= views
TILE_BUILD      ?= build/eca_tile
TILE_LEF        ?= $(TILE_VIEWS)/eca_tile.lef
TILE_LIB        ?= $(TILE_VIEWS)/eca_tile_ss.lib
TILE_LIB_TT     ?= $(TILE_VIEWS)/eca_tile_tt.lib
TILE_PLACED_ODB ?= build/eca_tile/place.odb
TILE_NETLIST    ?= build/eca_tile/synth/1_2_yosys.v
TILE_SDC        ?= constraints/eca_tile.flow.sdc
ARRAY_THREADS   ?= 4

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

ARRAY_MIN_ROUTING_LAYER ?= M1
ARRAY_MAX_ROUTING_LAYER ?= M7

# The spine is about a tenth full, so a low target density spreads the SFU
# multipliers, whose rail current set the worst drop at 0.60.
ARRAY_PLACE_DENSITY     ?= 0.35

# Switching activity for the drop analysis: the input activity on every net,
# or, with ARRAY_WORKLOAD=1, that of the sustained workload on the array's
# registers, tile outputs and input ports. The window holds batches 1 to 7
# of the workload run (cycles 1,988 to 5,852).
ARRAY_ACTIVITY          ?= 0.1
ARRAY_WORKLOAD          ?= 0
ARRAY_WORKLOAD_FROM_NS  ?= 2209
ARRAY_WORKLOAD_TO_NS    ?= 6502

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

# Every setting that a stage reads is on its command line, so a change of
# setting redoes the stage as a change of input content does.
ARRAY_SCRIPTS    := flow/eca_array
ARRAY_COMMON     := flow/common/asap7.tcl $(ARRAY_SCRIPTS)/common.tcl
ARRAY_OPENROAD    = openroad -threads $(ARRAY_THREADS) -no_init -exit
ARRAY_LAYERS      = ARRAY_MIN_ROUTING_LAYER=$(ARRAY_MIN_ROUTING_LAYER) \
                    ARRAY_MAX_ROUTING_LAYER=$(ARRAY_MAX_ROUTING_LAYER)
ARRAY_BASE        = FLOW_DIR=$(CURDIR)/flow ARRAY_OUT=$(ARRAY_OUT)
ARRAY_ANNOTATION  = $(if $(filter 1,$(ARRAY_WORKLOAD)),$(ARRAY_OUT)/activity.tcl)
TILE_ANNOTATION   = $(if $(filter 1,$(ARRAY_WORKLOAD)),$(ARRAY_OUT)/tile_activity.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan-array pdn-array scan-array place-array groute-array \
        tile-power-array activity-array ir-array picture-array check-floorplan

floorplan-array:
	mkdir -p $(ARRAY_OUT)
	$(STAGE) floorplan $(ARRAY_OUT) \
	  --inputs $(ARRAY_NETLIST) $(TILE_LEF) $(ARRAY_COMMON) flow/common/plan.tcl $(ARRAY_SCRIPTS)/floorplan.tcl \
	  --outputs $(ARRAY_OUT)/floorplan.odb -- \
	  env $(ARRAY_BASE) ARRAY_NETLIST=$(ARRAY_NETLIST) TILE_LEF=$(TILE_LEF) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/floorplan.tcl

pdn-array: floorplan-array
	$(STAGE) pdn $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/floorplan.odb $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/pdn.tcl \
	  --outputs $(ARRAY_OUT)/pdn.odb -- \
	  env $(ARRAY_BASE) $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/pdn.tcl

scan-array: pdn-array
	$(STAGE) scan $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/pdn.odb flow/common/scan_swap.tcl \
	  --outputs $(ARRAY_OUT)/scan.odb -- \
	  env SCAN_DIR=$(ARRAY_OUT) $(ARRAY_OPENROAD) flow/common/scan_swap.tcl

place-array: scan-array
	$(STAGE) place $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/scan.odb $(ARRAY_SDC) $(TILE_LIB) $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/place.tcl \
	  --outputs $(ARRAY_OUT)/place.odb $(ARRAY_OUT)/reports/place_shapes.txt -- \
	  env $(ARRAY_BASE) ARRAY_SDC=$(ARRAY_SDC) TILE_LIB=$(TILE_LIB) $(ARRAY_LAYERS) \
	  ARRAY_PLACE_DENSITY=$(ARRAY_PLACE_DENSITY) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/place.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched in the placed array, before the clock tree. The
# shift check models each tile by its chain lengths from TILE_CHAINS.
TILE_CHAINS ?= build/eca_tile/cts_chains.txt

.PHONY: stitch-array scan-check-array

stitch-array: place-array
	$(STAGE) stitch $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/place.odb $(ARRAY_SDC) $(TILE_LIB) $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/stitch.tcl \
	  --outputs $(ARRAY_OUT)/stitch.odb $(ARRAY_OUT)/stitch.v $(ARRAY_OUT)/scan_chains.txt -- \
	  env $(ARRAY_BASE) ARRAY_SDC=$(ARRAY_SDC) TILE_LIB=$(TILE_LIB) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------

# The tree starts from the stitched database once the chain stage exists.
ARRAY_CTS_FROM   ?= $(if $(wildcard $(ARRAY_SCRIPTS)/stitch.tcl),stitch,place)
TILE_LIB_FF      ?= $(TILE_VIEWS)/eca_tile_ff.lib
ARRAY_CORNERS     = $(ARRAY_COMMON) flow/eca_tile/corners.tcl
ARRAY_VIEWS       = ARRAY_SDC=$(ARRAY_SDC) TILE_LIB=$(TILE_LIB) TILE_LIB_FF=$(TILE_LIB_FF) $(ARRAY_LAYERS)

.PHONY: cts-array route-array final-array eco-array eco-vt-array gds-array abstract-array clock-arrivals-array liberty-array power-sources-array picture-route-array

cts-array: $(ARRAY_CTS_FROM)-array
	$(STAGE) cts $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_CTS_FROM).odb $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_CORNERS) \
	    $(ARRAY_SCRIPTS)/clock_balance.tcl $(ARRAY_SCRIPTS)/cts.tcl \
	  --outputs $(ARRAY_OUT)/cts.odb -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) ARRAY_CTS_FROM=$(ARRAY_CTS_FROM) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/cts.tcl

groute-array: cts-array
	$(STAGE) groute $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/cts.odb $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_CORNERS) \
	    $(ARRAY_SCRIPTS)/clock_balance.tcl $(ARRAY_SCRIPTS)/groute.tcl \
	  --outputs $(ARRAY_OUT)/groute.odb $(ARRAY_OUT)/reports/groute_congestion.csv -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/groute.tcl
	$(STAGE) congestion $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/reports/groute_congestion.csv $(ARRAY_SCRIPTS)/picture.py \
	  --outputs $(ARRAY_OUT)/reports/groute_congestion.png -- \
	  python3 $(ARRAY_SCRIPTS)/picture.py --congestion $(ARRAY_OUT)/reports/groute_congestion.csv \
	  --width 800 $(ARRAY_OUT)/reports/groute_congestion.png

# ----------------------------------------------------------------------------
# Detailed route and views
# ----------------------------------------------------------------------------

# The detailed router's result depends on its thread count, so the count is
# fixed here and not taken from the command line.
ARRAY_ROUTE_THREADS := 8
ARRAY_ROUTER         = openroad -threads $(ARRAY_ROUTE_THREADS) -no_init -exit

# The views, GDS and project checks take the database after the ECO's Vt
# swaps (eco_vt); ARRAY_FINAL=eco or final takes an earlier one.
ARRAY_FINAL     ?= eco_vt
ARRAY_FINAL_AT   = $(or $(filter eco-array eco-vt-array,$(subst _,-,$(ARRAY_FINAL))-array),final-array)
TILE_GDS        ?= $(TILE_BUILD)/final.gds
POWER_SOURCES   := signoff/eca_array.power.toml

route-array: groute-array
	$(STAGE) route $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/groute.odb $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_CORNERS) $(ARRAY_SCRIPTS)/route.tcl \
	  --outputs $(ARRAY_OUT)/route.odb -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(ARRAY_ROUTER) $(ARRAY_SCRIPTS)/route.tcl

# Fill, the final database and extraction are a stage of their own, so that
# a fault there never costs a new detailed route.
final-array: route-array
	$(STAGE) final $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/route.odb $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_CORNERS) $(ARRAY_SCRIPTS)/final.tcl \
	  --outputs $(ARRAY_OUT)/final.odb $(ARRAY_OUT)/final.def $(ARRAY_OUT)/final.v $(ARRAY_OUT)/final.spef -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/final.tcl

# The ECO is two stages: the edits, placed and legal (eco.tcl, with the
# clock leaf edits of eco_clock.tcl), and the incremental detailed route of
# the touched nets, fill and extraction (eco_route.sh), so that a change
# of routing settings keeps the edits. The route holds every other wire
# as special wiring in a scratch design (eco_hold.py, eco_scratch.tcl) and
# splices the routed nets back into the edited DEF (def_splice.py). The
# router's check of the splice names the line ends that miss the corner
# spacing to held wires, which are extended (eco_check.tcl, eco_corners.py).
# The margins leave the hand-off margins of the specification's limits
# (setup +10 ps at SS, hold +3 ps at FF, slew 304 ps at SS) after the ECO's
# own route and extraction.
ECO_CLOCK_SLEW            ?= 63
ECO_CLOCK_WIRE_CAP        ?= 0.18
ECO_SLEW_MARGIN           ?= 5
ECO_SETUP_MARGIN          ?= 12
ECO_HOLD_MARGIN           ?= 5
ECO_TILE_HOLD_UNCERTAINTY ?= 20
ECO_SPINE_PORT_HOLD_UNCERTAINTY ?= 14
ECO_SETTINGS = ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_WIRE_CAP=$(ECO_CLOCK_WIRE_CAP) \
               ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
               ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_TILE_HOLD_UNCERTAINTY=$(ECO_TILE_HOLD_UNCERTAINTY) \
               ECO_SPINE_PORT_HOLD_UNCERTAINTY=$(ECO_SPINE_PORT_HOLD_UNCERTAINTY)

# The ECO's route runs alone in make signoff, so it takes most of the
# machine. Its result, like the detailed route's, depends on the count.
ECO_ROUTE_THREADS := 14

# Nets with more pins than this keep their wires even over a touched cell
# (eco_hold.py), since a rerouted scan-enable tree of 87 pins came out 57 ps
# slower at its far pins.
ECO_RELEASE_MAX_PINS ?= 16

eco-array: final-array
	$(STAGE) eco_place $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/final.odb $(ARRAY_OUT)/final.spef $(ARRAY_SCRIPTS)/eco_common.tcl $(ARRAY_CORNERS) \
	    $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_SCRIPTS)/clock_balance.tcl $(ARRAY_SCRIPTS)/eco_clock.tcl \
	    $(ARRAY_SCRIPTS)/eco.tcl $(ARRAY_SCRIPTS)/corner_slack.tcl \
	  --outputs $(ARRAY_OUT)/eco_place.odb $(ARRAY_OUT)/eco_place.def $(ARRAY_OUT)/eco_place_nets.txt \
	    $(ARRAY_OUT)/eco_place_cells.txt -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) $(ECO_SETTINGS) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/eco.tcl
	$(STAGE) eco $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/eco_place.def $(ARRAY_OUT)/eco_place_nets.txt $(ARRAY_OUT)/eco_place_cells.txt \
	    $(ARRAY_OUT)/final.def $(TILE_LEF) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_CORNERS) \
	    $(ARRAY_SCRIPTS)/eco_route.sh $(ARRAY_SCRIPTS)/eco_hold.py $(ARRAY_SCRIPTS)/eco_scratch.tcl \
	    $(ARRAY_SCRIPTS)/def_splice.py $(ARRAY_SCRIPTS)/eco_check.tcl $(ARRAY_SCRIPTS)/eco_corners.py \
	    $(ARRAY_SCRIPTS)/eco_def.py $(ARRAY_SCRIPTS)/eco_route.tcl \
	    $(ARRAY_SCRIPTS)/wire_changes.py $(ARRAY_SCRIPTS)/corner_slack.tcl \
	  --outputs $(ARRAY_OUT)/eco.odb $(ARRAY_OUT)/eco.def $(ARRAY_OUT)/eco.v $(ARRAY_OUT)/eco.spef -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) TILE_LEF=$(TILE_LEF) ECO_IN=eco_place ECO_OUT=eco \
	    ECO_RELEASE_MAX_PINS=$(ECO_RELEASE_MAX_PINS) \
	    ECO_BASE_DEF=$(ARRAY_OUT)/final.def ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(ARRAY_SCRIPTS)/eco_route.sh $(ECO_ROUTE_THREADS)

# Vt swaps on the routed ECO database for the last slew and hold misses,
# with no change of wire (eco_vt.tcl).
ECO_VT_HOLD_MARGIN  ?= 4
ECO_VT_SETUP_MARGIN ?= 10
ECO_VT_SETUP_STEP   ?= 30
ECO_VT_SLEW_LIMIT   ?= 304

eco-vt-array: eco-array
	$(STAGE) eco_vt $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/eco.odb $(ARRAY_OUT)/eco.spef $(ARRAY_SCRIPTS)/eco_common.tcl $(ARRAY_CORNERS) \
	    $(ARRAY_SDC) $(TILE_LIB) $(TILE_LIB_FF) $(ARRAY_SCRIPTS)/clock_balance.tcl $(ARRAY_SCRIPTS)/eco_vt.tcl \
	    $(ARRAY_SCRIPTS)/corner_slack.tcl \
	  --outputs $(ARRAY_OUT)/eco_vt.odb $(ARRAY_OUT)/eco_vt.def $(ARRAY_OUT)/eco_vt.v $(ARRAY_OUT)/eco_vt.spef -- \
	  env $(ARRAY_BASE) $(ARRAY_VIEWS) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	    ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_SETUP_STEP=$(ECO_VT_SETUP_STEP) \
	    ECO_VT_SLEW_LIMIT=$(ECO_VT_SLEW_LIMIT) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/eco_vt.tcl

# The chains are simulated in the routed netlist, hold buffers included.
scan-check-array: $(ARRAY_FINAL_AT)
	python3 tests/scan_check_array.py --netlist $(ARRAY_OUT)/$(ARRAY_FINAL).v --chains $(ARRAY_OUT)/scan_chains.txt \
	  --tile-chains $(TILE_CHAINS) --work $(ARRAY_OUT)/scan_check

gds-array: $(ARRAY_FINAL_AT)
	$(STAGE) gds $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).def $(TILE_LEF) $(TILE_GDS) $(ARRAY_SCRIPTS)/gds.sh \
	  --outputs $(ARRAY_OUT)/$(ARRAY_FINAL).gds -- \
	  env ARRAY_OUT=$(ARRAY_OUT) ARRAY_FINAL=$(ARRAY_FINAL) TILE_LEF=$(TILE_LEF) TILE_GDS=$(TILE_GDS) \
	  $(ARRAY_SCRIPTS)/gds.sh

# One session a corner, so that each view has its own corner's delays.
abstract-array: $(ARRAY_FINAL_AT)
	$(STAGE) abstract_ss $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).odb $(ARRAY_OUT)/$(ARRAY_FINAL).spef $(ARRAY_SDC) $(TILE_LIB) \
	    $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/abstract.tcl \
	  --outputs $(ARRAY_OUT)/eca_array.lef $(ARRAY_OUT)/timing_model_ss.lib -- \
	  env $(ARRAY_BASE) ARRAY_SDC=$(ARRAY_SDC) ARRAY_FINAL=$(ARRAY_FINAL) CORNER=SS TILE_LIB=$(TILE_LIB) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/abstract.tcl
	$(STAGE) abstract_ff $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).odb $(ARRAY_OUT)/$(ARRAY_FINAL).spef $(ARRAY_SDC) $(TILE_LIB_FF) \
	    $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/abstract.tcl \
	  --outputs $(ARRAY_OUT)/timing_model_ff.lib -- \
	  env $(ARRAY_BASE) ARRAY_SDC=$(ARRAY_SDC) ARRAY_FINAL=$(ARRAY_FINAL) CORNER=FF TILE_LIB=$(TILE_LIB_FF) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/abstract.tcl

# Clock arrivals at the sinks of each kind, one session a corner, read with
# the views' constraints
.PHONY: clock-arrivals-array

clock-arrivals-array: abstract-array
	$(STAGE) clock_arrivals_ss $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).odb $(ARRAY_OUT)/$(ARRAY_FINAL).spef $(ARRAY_OUT)/abstract_ss.sdc \
	    $(TILE_LIB) $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/clock_arrivals.tcl \
	  --outputs $(ARRAY_OUT)/clock_arrivals_ss.txt -- \
	  env $(ARRAY_BASE) ARRAY_FINAL=$(ARRAY_FINAL) CORNER=SS TILE_LIB=$(TILE_LIB) \
	  ARRIVALS_OUT=$(ARRAY_OUT)/clock_arrivals_ss.txt $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/clock_arrivals.tcl
	$(STAGE) clock_arrivals_ff $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).odb $(ARRAY_OUT)/$(ARRAY_FINAL).spef $(ARRAY_OUT)/abstract_ff.sdc \
	    $(TILE_LIB_FF) $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/clock_arrivals.tcl \
	  --outputs $(ARRAY_OUT)/clock_arrivals_ff.txt -- \
	  env $(ARRAY_BASE) ARRAY_FINAL=$(ARRAY_FINAL) CORNER=FF TILE_LIB=$(TILE_LIB_FF) \
	  ARRIVALS_OUT=$(ARRAY_OUT)/clock_arrivals_ff.txt $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/clock_arrivals.tcl

# The Liberty views: write_timing_model's arcs, with the clock tree path
# arcs set to the earliest and latest clock pin measured above, the
# registers inside the tiles included (clock_tree_arcs.py)
.PHONY: liberty-array

liberty-array: clock-arrivals-array
	$(STAGE) liberty_ss $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/timing_model_ss.lib $(ARRAY_OUT)/clock_arrivals_ss.txt $(TILE_LIB) \
	    $(ARRAY_SCRIPTS)/clock_tree_arcs.py flow/liberty_arcs.py \
	  --outputs $(ARRAY_OUT)/eca_array_ss.lib -- \
	  python3 $(ARRAY_SCRIPTS)/clock_tree_arcs.py --model $(ARRAY_OUT)/timing_model_ss.lib \
	    --arrivals $(ARRAY_OUT)/clock_arrivals_ss.txt --tile $(TILE_LIB) --out $(ARRAY_OUT)/eca_array_ss.lib
	$(STAGE) liberty_ff $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/timing_model_ff.lib $(ARRAY_OUT)/clock_arrivals_ff.txt $(TILE_LIB_FF) \
	    $(ARRAY_SCRIPTS)/clock_tree_arcs.py flow/liberty_arcs.py \
	  --outputs $(ARRAY_OUT)/eca_array_ff.lib -- \
	  python3 $(ARRAY_SCRIPTS)/clock_tree_arcs.py --model $(ARRAY_OUT)/timing_model_ff.lib \
	    --arrivals $(ARRAY_OUT)/clock_arrivals_ff.txt --tile $(TILE_LIB_FF) --out $(ARRAY_OUT)/eca_array_ff.lib

# Sign-off's drop analysis feeds each rail at its bumps, as written here
# from the power grid.
power-sources-array: pdn-array
	$(STAGE) power_sources $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/pdn.odb $(ARRAY_SCRIPTS)/common.tcl $(ARRAY_SCRIPTS)/bump_sources.tcl \
	  --outputs $(POWER_SOURCES) -- \
	  env $(ARRAY_BASE) POWER_SOURCES=$(POWER_SOURCES) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/bump_sources.tcl

# The testbench's workload run, traced over its sustained batches
activity-array:
	mkdir -p $(ARRAY_OUT)
	$(STAGE) activity $(ARRAY_OUT) \
	  --inputs $(ARRAY_RTL) tb/eca_array_tb.sv tb/fakeram_256x64.sv $(ARRAY_NETLIST) $(TILE_LEF) $(TILE_NETLIST) \
	    $(ARRAY_SCRIPTS)/workload_saif.sv $(ARRAY_SCRIPTS)/saif_activity.py $(ARRAY_SCRIPTS)/activity.sh \
	  --outputs $(ARRAY_OUT)/activity.tcl $(ARRAY_OUT)/tile_activity.tcl -- \
	  $(ARRAY_SCRIPTS)/activity.sh $(ARRAY_OUT) $(ARRAY_NETLIST) $(TILE_LEF) $(TILE_NETLIST) \
	  $(ARRAY_WORKLOAD_FROM_NS) $(ARRAY_WORKLOAD_TO_NS)

# Each tile draws its own placed netlist's power through the array grid.
tile-power-array: $(if $(filter 1,$(ARRAY_WORKLOAD)),activity-array)
	mkdir -p $(ARRAY_OUT)
	$(STAGE) tile_power $(ARRAY_OUT) \
	  --inputs $(TILE_PLACED_ODB) $(TILE_SDC) $(TILE_ANNOTATION) flow/common/asap7.tcl $(ARRAY_SCRIPTS)/tile_power.tcl \
	  --outputs $(ARRAY_OUT)/tile_power.txt -- \
	  env $(ARRAY_BASE) TILE_PLACED_ODB=$(TILE_PLACED_ODB) TILE_SDC=$(TILE_SDC) \
	  ARRAY_ACTIVITY=$(ARRAY_ACTIVITY) TILE_ANNOTATION=$(TILE_ANNOTATION) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/tile_power.tcl

ir-array: place-array tile-power-array
	$(STAGE) ir $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/place.odb $(ARRAY_OUT)/tile_power.txt $(ARRAY_SDC) $(TILE_LIB_TT) \
	    $(ARRAY_ANNOTATION) $(ARRAY_COMMON) $(ARRAY_SCRIPTS)/ir.tcl \
	  --outputs $(ARRAY_OUT)/ir.rpt -- \
	  env $(ARRAY_BASE) ARRAY_SDC=$(ARRAY_SDC) TILE_LIB=$(TILE_LIB_TT) \
	  ARRAY_ACTIVITY=$(ARRAY_ACTIVITY) ARRAY_ANNOTATION=$(ARRAY_ANNOTATION) \
	  $(ARRAY_OPENROAD) $(ARRAY_SCRIPTS)/ir.tcl

picture-array: place-array
	$(STAGE) picture $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/reports/place_shapes.txt $(ARRAY_SCRIPTS)/picture.py \
	  --outputs runs/eca_array_place.png -- \
	  python3 $(ARRAY_SCRIPTS)/picture.py --shapes $(ARRAY_OUT)/reports/place_shapes.txt \
	  --width 900 runs/eca_array_place.png

# The routed picture shows the wires of M4 to M7 without cell outlines.
picture-route-array: $(ARRAY_FINAL_AT)
	$(STAGE) picture_route $(ARRAY_OUT) \
	  --inputs $(ARRAY_OUT)/$(ARRAY_FINAL).def $(TILE_LEF) flow/common/layout_png.py \
	  --outputs runs/eca_array_route.png -- \
	  python3 flow/common/layout_png.py $(ARRAY_OUT)/$(ARRAY_FINAL).def runs/eca_array_route.png \
	  --no-cells --size 900 --height 380 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(TILE_LEF) \
	  --layer M4=\#c03030 --layer M5=\#9090d0 --layer M6=\#20a040 --layer M7=\#d09000

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# CI places only the tile, so CHECK_LEVELS=tile checks the tile's database
# and the array's settings without an array database. The routed level
# reads the keep-out again on the array's final database.
CHECK_LEVELS ?= tile array routed

# The routed level reads the committed abstract of the array.
ARRAY_LEF ?= views/eca_array.lef

check-floorplan:
	env $(ARRAY_BASE) $(ARRAY_LAYERS) CHECK_LEVELS="$(CHECK_LEVELS)" \
	  TILE_PLACED_ODB=$(TILE_PLACED_ODB) ARRAY_PLACED_ODB=$(ARRAY_OUT)/place.odb \
	  ARRAY_ROUTED_ODB=$(ARRAY_OUT)/$(ARRAY_FINAL).odb \
	  POWER_SOURCES=$(POWER_SOURCES) ARRAY_LEF=$(ARRAY_LEF) \
	  ARRAY_SETTINGS="flow/eca_array/array.mk $(ARRAY_SCRIPTS)/place.tcl $(ARRAY_SCRIPTS)/groute.tcl" \
	  openroad -no_init -exit flow/check_floorplan.tcl
