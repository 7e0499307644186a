.. ===========================================================================
.. eca_array_backend.rst    Array clock tree, routing and views
.. ===========================================================================

==========================================
Array Clock Tree, Routing and Hand-off Views
==========================================

1. Design
=========

The back end of the array takes the placed (or, once the chains are
stitched, the stitched) database through four stages of
flow/eca_array/array.mk, each run by the stage runner and each saving its
database: cts-array, groute-array, route-array and then gds-array and
abstract-array. An ECO stage (eco-array) is provided for the routed
database and is not needed by the runs below. The runs recorded here used
ARRAY_OUT=build/array_be and the views of the placed tile
(TILE_VIEWS=build/tile_views_placed), whose clock tree path arcs read 0 to
122.5 ps at SS and 0 to 62.5 ps at FF. Every figure that rests on those
views, or on the typical-only SRAM model, is an estimate.

The stages use the settings in the following table.

========================  ===========================================
Setting                   Value
========================  ===========================================
Signal layers             M2 to M7 (M1 holds the cell pins and rails)
Clock layers              M4 to M7, estimated on M5
Supply only               M8 and M9
Repair corners            setup at SS, hold at FF, in one session
Margins                   setup 10 ps, hold 15 ps
Global route adjustment   0.25 on M2 to M7
Detailed route threads    4, fixed in array.mk
========================  ===========================================

2. Clock Tree
=============

2.1 Structure
-------------

clk enters on the north edge between tiles 2 and 3 and runs straight down
the channel to a BUFx16f root buffer on the spine axis (333.9, 133.25 um).
A second BUFx16f 2 um east of it drives the tile branch, which ends in one
BUFx16f beside each tile's clk pin. The register tree is built from the
root buffer by clock_tree_synthesis with LVT buffers (BUFx4, BUFx8,
BUFx12, BUFx16f at the root), sink clusters of 20 within 30 um, in one run
with the tile branch. The builder puts the clock gates on a tree of their
own and delays the free-running flops to match them.

The SRAM clock pins are taken off the net before the tree and each is
joined afterwards to the nearest register leaf whose flops are clocked
within 25 ps of the mean arrival and which traces back to the root without
a clock gate. The first attempt took any leaf and put banks 1 and 6 behind
the clock gates of a gather queue and a crossbar queue, which would have
stopped their clocks with those gates.

2.2 Tile Alignment
------------------

A tile's registers are clocked at its clk pin's arrival plus the insertion
delay in its Liberty view, which gives that delay as min and max clock
tree path arcs on clk. cts.tcl reads both arcs from the view, takes their
mean (rise and fall averaged) as the tile's insertion delay, and compares
the mean over the 12 tiles of pin arrival plus that delay with the mean
arrival at the top's own registers (mean_clock_arrival, SS). It then puts
one BUFx2 at a time in front of the early branch, the tile driver or the
root buffer, until the offset is within 10 ps or changes sign. With the
placed views the tiles were 37 to 46 ps late, and two buffers went in
front of the tile branch.

The stock flow was tried first and dropped. With the tiles and SRAMs on
the net, the builder put them and the 82 clock gates on one macro tree and
inserted 1,182 delay buffers in the register tree (mean arrival 2,659 ps at
SS). With the tiles and SRAMs off the net it inserted 127 and the mean was
766 ps, but the tiles could not then be set apart from the registers.

2.3 Clock Gate Clones
---------------------

The first full tree (array_cts_1) left 141.8 ps of setup missing at the
enable of loader_input.tail_gate. The loader's two stream registers are
gated as one 128-bit word each, but their flops spread 196 um along the
spine, so each gate sat five buffer levels above its flops and its own
clock arrived about 415 ps before the mean. cts.tcl now clones every gate
whose flops span more than 60 um, one gate for each 50 um, and splits the
flops by x. Five gates were cloned::

    _76681_: 137 flops over 64 um, 2 gates
    loader_input.head_gate.gate: 128 flops over 194 um, 4 gates
    loader_input.tail_gate.gate: 128 flops over 196 um, 4 gates
    sfu1.queues\[3\].queue.head_gate.gate: 37 flops over 63 um, 2 gates
    sfu1.queues\[3\].queue.tail_gate.gate: 37 flops over 61 um, 2 gates

The clock at a cloned loader gate then arrived at 682 ps against 412 ps.
