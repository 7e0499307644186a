.. ===========================================================================
.. integration.rst    Hand-off views and chip integration of eca_array
.. ===========================================================================

===============================
Silkweed-ECA Integration Notes
===============================

1. Design
=========

Silkweed-ECA (eca_array) is a hard block of 664.956 x 266.490 um in ASAP7,
clocked at 1111 ps (900 MHz) at SS, and the chip places four of them, one
for each document stream. It holds twelve placements of the core tile
(eca_tile), eight counter SRAMs (fakeram_256x64) and the spine logic. Its
ports, packet formats and ordering rules are those of the Silkweed-ECA
Interface Datasheet, and its timing targets those of the Silkweed-ECA
Specification, section 11.

The views are those of release 1.3. They were built by the clean-checkout
run of commit e0b1437 (array_signoff_clean_3, runs/eca_array_handoff.rst),
committed in f1fb2c4, and built again, equal to the committed ones, by the
release run, one ``make signoff`` from a clean checkout of commit 6f3eb09
with the release bars (array_signoff_clean_4, runs/release_1_3.rst). The
array's views come from the last stage of its ECO (eco_vt) on the routed
array. The tile was rebuilt in the
same run, and its views equal those of tile_final_2 (commit 0e51f97), which
are the committed ones. The figures of section 8 name the run they come
from.

2. Views
========

``make views`` builds whatever stage is missing or out of date and collects
the views of both levels into build/views. It fails, and writes nothing,
when any view is missing. ``make commit-views`` does the same and also
copies the LEF and Liberty views and the generated tables into views/. The
sign-off run of each level checks that the committed copies equal the
views just built. The views are given in the following table.

=========  =======  =========  ================================================
View       Level    Corner     Generator
=========  =======  =========  ================================================
LEF        array    --         flow/eca_array/abstract.tcl (make abstract-array),
                               keep-out open on M1 to M4
Liberty    array    SS, FF     flow/eca_array/abstract.tcl, one session a corner,
                               clock tree path arcs set by
                               flow/eca_array/clock_tree_arcs.py
                               (make liberty-array)
GDS        array    --         flow/eca_array/gds.sh (make gds-array), tile merged
Netlist    array    --         flow/eca_array/eco_vt.tcl (make eco-vt-array)
SPEF       array    SS and FF  flow/eca_array/eco_route.tcl (make eco-array),
                               one extraction, unchanged by eco_vt
SDC        array    func,      mode constraints in constraints/
                    shift
Tables     array    --         flow/handoff_tables.tcl, flow/liberty_arcs.py and
                               flow/eca_array/clock_arrivals.tcl (make views)
LEF        tile     --         flow/eca_tile/abstract.tcl (make abstract-tile)
Liberty    tile     SS, TT,    flow/eca_tile/abstract.tcl, one session a corner
                    FF
GDS        tile     --         flow/eca_tile/gds.sh (make gds-tile)
Netlist    tile     --         flow/eca_tile/final.tcl (make final-tile)
SPEF       tile     SS and FF  flow/eca_tile/final.tcl, one extraction
SDC        tile     func,      mode constraints in constraints/
                    shift
=========  =======  =========  ================================================

The LEF, the Liberty files and the tables are committed in views/. GDS,
netlists, SPEF and SDC are in build/views only, with a MANIFEST that gives
each file's source and SHA-256.

The kit has one set of extraction rules and no separate RC corners, so the
SS and the FF SPEF are one and the same extraction. Each level has one SPEF
file, to be read at both corners.

The array's netlist instantiates eca_tile twelve times, and the tile's
netlist and SPEF complete the flat hierarchy. The kit ships fakeram_256x64
as LEF and a typical Liberty view only, with no layout, so the array's GDS
holds an empty cell of that name, which the chip's stream must fill or
leave as a black box.

The Liberty views are written without a driving cell on the inputs, so that
the clock port's driver is not counted into every arc. write_timing_model
sets the derates of the constraints aside while it measures: an SS model
of the release 1.2 array written with them and one written after
``unset_timing_derate`` are the same file. The arcs of both levels
therefore carry no derate, neither the 5% OCV nor the 10% of the SRAM
arcs, and the chip's timer applies its own. No port of the array has a
path through an SRAM.

3. Reset
========

All resets are synchronous, so ``clk`` must run while ``rst_n`` is low. One
rising edge with ``rst_n`` sampled low is a complete reset, and the internal
reset lasts at least eight edges after ``rst_n`` is sampled high again
(Interface Datasheet, section 7). In the RTL the spine leaves reset at the
ninth edge at which ``rst_n`` is sampled high, each tile two edges later, and
``cnt_ready`` can first rise at the fourteenth edge.

The state of each port during and after reset is given in the following
table.

===============  ==================================  ===========================================
Port             During reset                        After reset
===============  ==================================  ===========================================
clk              running                             running
rst_n            low for one edge or more            high
cnt_valid        low (a held beat is withdrawn)      the first accepted beat is a packet header
cnt_data         ignored                             the beat while cnt_valid is high
cnt_ready        low from the first edge with        high whenever the loader has room
                 rst_n low
score_valid      low from the first edge with        high once a score of batch 0 is ready
                 rst_n low
score_data       no beat offered                     batch field counts from 0
score_ready      ignored                             any value
scan_en          0                                   0 in func mode
scan_in          ignored in func mode                ignored in func mode
scan_out         no function in func mode            no function in func mode
===============  ==================================  ===========================================

A beat taken at the first edge with ``rst_n`` low follows the Interface
Datasheet, section 7.1. Everything else in flight is discarded, the reads in
the counter read path beside the SRAMs included. Every tile program is lost,
so the stream after a reset must send a CODE packet to each tile whose program
is needed before its first BATCH packet.

4. Scan Test
============

The block is full scan with eight chains, shifted at 10 ns (100 MHz) with
``scan_en`` at 1. Chain ``4r+j`` enters at ``scan_in[4r+j]`` on the west edge,
passes through chain ``j`` of the six tiles of row ``r`` from west to east,
each tile followed by a lockup latch, and then through 800 or 801 of the
spine's own flops to ``scan_out[4r+j]`` on the east edge. The tiles, their
chains and the 48 lockup latches (DLLx1_ASAP7_75t_R in the RTL, open while
the clock is low) are linked in the RTL, and the spine's flops are stitched
between the last latch of each chain and its ``scan_out`` port at layout.
The latches of each tile are clocked by a BUFx4f placed among them and
driven from the net of the tile's ``clk`` pin. Each latch holds the
shifted bit until the falling edge, so the links between tiles need no
hold margin. A latch adds no shift cycle, so the length of a chain is its count
of flops (section 8.3).

Every scan flop shifts through its inverting output, so a chain of odd
length inverts its data. The test enable of every clock gate is tied to
``scan_en``, so every flop is clocked in shift. The SRAMs are not in the
chains.

``scan_en`` switches only in cycles of the 10 ns shift clock, and capture
runs at that clock as well. The flow constraints give its paths nine
functional cycles for setup, and the sign-off modes hold it at 0 (func) or
1 (shift). Its setup and hold times at the pin are given in section 8.2.

5. Port Budgets
===============

Each port budget counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The budgets are given in the following
table, with a BUFx2_ASAP7_75t_R driving each input and 5 fF on each output.

=========================================  =======================  ===========
Ports                                      Outside the block, func  Shift
=========================================  =======================  ===========
cnt_valid, cnt_data, cnt_ready             500 ps                   3 ns
score_valid, score_data, score_ready       440 ps                   3 ns
rst_n, scan_en, scan_in, scan_out          500 ps                   3 ns
=========================================  =======================  ===========

The hold budget of every port is 0 ps from the same reference. The mode SDC
files take that reference from a procedure of the sign-off command
(``at_mean_arrival clk``). A chip flow without that command can time the
ports against a virtual clock of the same period whose latency is the mean
arrival of section 8.2.

6. Power Hook-up
================

The array is fed only at bumps on its M9 straps. M8 (horizontal) and M9
(vertical) carry VDD and VSS in straps 2 um wide, each rail at a pitch of
10 um, and are reserved for power. Below them the array's grid uses M7 at
10.8 um, M6 at 5.4 um (joined to the tiles' M5 straps over each tile), M5 at
2.7 um and M1 and M2 rails in the spine.

The bumps are 16 um pads on one lattice of 15 um columns and 20 um rows,
centred on the strap pattern at (332.5, 132.5) um, which is 0.02 um left of
and 0.75 um below the die centre. VSS takes the lattice points whose column
and row numbers are both even, VDD those whose numbers are both odd. Each
rail thus has a bump every 30 um across and 40 um up, and the VSS bumps sit
half a pitch off the VDD bumps in both directions. Each point falls on an
M9 strap of its own rail, because the straps of the two rails alternate
every 5 um and the column step is three times that. A point is kept where
its pad lies wholly inside the die. The bumps are given in the following
table.

====  =====  ==============  ===========  =============  ==============
Rail  Bumps  Columns (x)     Rows (y)     Nearest edge   Margin
====  =====  ==============  ===========  =============  ==============
VDD   132    22, 17.5 to     6, 32.5 to   west, east     9.50, 9.46 um
             647.5 um        232.5 um
VSS   147    21, 32.5 to     7, 12.5 to   south, north   4.50, 5.99 um
             632.5 um        252.5 um
====  =====  ==============  ===========  =============  ==============

The margin is the distance from the pad's edge to the die edge. For the
chip, the VDD bumps of an array placed in R0 with its lower left corner at
(x0, y0) stand at (x0 + 17.5 + 30i, y0 + 32.5 + 40j) um and the VSS bumps
at (x0 + 32.5 + 30i, y0 + 12.5 + 40j) um. Arrays in R0 whose corners differ
by multiples of 30 um across and 40 um up share one bump lattice, for
example side by side at a pitch of 690 um (25.0 um between dies) and one
above the other at 280 um (13.5 um between dies). A mirrored array moves
the lattice by twice the offset of its centre from the die centre
(0.04 um for MY, 1.49 um for MX), so the arrays are placed in R0.

The LEF gives VDD 132 and VSS 147 M9 ports, one under each bump, and each
rail one further port that holds the stripe ends of M1, M2, M6 and M8 at
the die edge. The chip connects the M9 ports only.

The static drop on each rail is limited to 3% of the supply from the bumps
to the cells. The tile takes 0.4% of it and the top level 2.6%, because the
top also feeds the SRAM cluster. The drop ahead of the bumps is the chip's.

7. Keep-out
===========

A keep-out of 20 x 20 um for the chip's thermal sensor and process monitor
is centred on the spine axis at 0.40 of the die width (x = 265.98 um,
y = 133.25 um from the lower left corner in R0), so it spans x = 255.98 to
275.98 um and y = 123.25 to 143.25 um, in the spine between tiles 2 and 8.
It holds no cells of the array and no wiring on M1 to M4, while the
array's signal wires (M5 to M7) and supply straps (M5 to M9) pass over it.
The LEF leaves the box open on M1 to M4 and obstructs the rest of the die
on those layers with four rectangles around it. On the implant layers and
on M5 to M9 it obstructs the whole die. The project's floorplan check reads
the box again on the array's final database and in the committed LEF
(``make check-floorplan``, routed keep-out and LEF keep-out). In the
release 1.3 array the box holds no cell and no signal or supply shape on
M1 to M4, and 167 signal shapes of M5 and M6, and the LEF's M1 to M4
obstructions cover exactly the die less the box.

8. Measured Figures
===================

8.1 Pins, Bumps and Keep-out
----------------------------

The die size, the signal pins, the bumps and the keep-out (its placement
blockage and the layers of its routing obstructions) of the routed array
are read from its database by flow/handoff_tables.tcl and given in the
following tables, which ``make views`` regenerates with every routed array
(the release 1.3 array at present). Pin positions are the pin centres along
the edge, and bump positions the centres of the M9 ports, from the lower
left corner of the die in R0. Pins of one side are interleaved where the
ranges overlap. The bumps of each rail stand in columns 30 um apart and
rows 40 um apart (section 6).

.. include:: ../views/eca_array_tables.rst

8.2 Clock and Port Arcs
-----------------------

The clock arrivals and the port arcs of the release 1.3 array are given in
the following tables, which ``make views`` generates from the array's
Liberty views and from a timing session of the routed array at each corner
alone (flow/eca_array/clock_arrivals.tcl). For each kind of sink the
arrivals of the rising edge are given from the earliest early arrival to the
latest late arrival, with the mean late arrival in parentheses, without
derates and with the 5% OCV of the constraints. The tile registers are
those inside the tiles, clocked after their tile's ``clk`` pin by the
tile's own clock tree path arcs (171.0 to 219.0 ps at SS for the rising
edge). The Liberty and clock pin rows give the rising and the falling edge.
Port arcs are the worst entry of each group, outputs at 5.76 fF.
Constraints count from the edge at the ``clk`` pin. A negative setup lets
the data arrive that long after the edge, and the hold time is the time
after the edge for which the data must stay.

.. include:: ../views/eca_array_timing.rst

The clock tree path arcs bound every register and macro clock pin of the
array, the registers inside the tiles included, at both edges. The minimum
is the earliest tile ``clk`` pin and the maximum the latest SRAM clock pin,
at both corners. The registers inside the tiles come within 39.0 ps of it
at SS and 26.6 ps at FF. ``make views`` fails when an arc differs from the
bound of the arrivals by more than 0.5 ps.

write_timing_model does not give these arcs. Like ``report_clock_latency
-include_internal_latency``, it picks the sink whose network latency plus
its own Liberty clock tree path is latest (or earliest), but it writes only
the network part. At FF the latest sink is then tile 0's ``clk`` pin, and
the arc lost the 135.7 ps by which the tile clocks its registers after the
pin. OpenSTA's report on the release 1.2 array at FF reads as follows.

::

    rise -> rise
        min     max
        0.0     0.0 source latency
      298.0         network latency tiles[7].scan_lockup[0].lockup.latch/CLK
              333.0 network latency tiles[0].tile/clk
        0.0   135.7 internal clock latency
    ---------------
      298.0   468.6 latency

The model's arcs were 298.0 and 333.0 ps. Its minimum is also not the
earliest pin, because the early arrival at a tile ``clk`` pin (282.0 ps) is
earlier than the lockup latch it picks. The arcs are therefore set from the
measured arrivals by flow/eca_array/clock_tree_arcs.py. The setup and hold
arcs of the ports carry the clock latency of the registers behind each
port, so the ports are timed correctly from the views. With a copy of the
release 1.2 FF view whose two clock tree path arcs were raised by 300 ps,
OpenSTA gave the same port slacks as with the view itself, so the arcs
serve to balance a chip tree.

The ECO's extraction in the same run puts the mean arrival at the block's
registers, from which the port budgets count, at 724.3 ps at SS and
437.1 ps at FF. Flat timing of the whole hierarchy in the same run gives an
insertion delay of 495.6 to 864.5 ps and a skew of 369.0 ps at SS, and
296.9 to 539.6 ps and 242.6 ps at FF. Hold
times of 280 to 570 ps at the inputs follow from the clock's insertion in
the array. A chip tree that clocks the flops on these ports near the
array's mean register arrival meets them.

8.3 Scan Chains
---------------

The chains of the release 1.2 array are given in the following table.
Every tile chain holds 1,549 flops, or 1,550 for tile chain 3, and each top
chain takes 800 or 801 spine flops. The longest chain holds 10,101
flops, so a complete load or unload takes 10,101 shift cycles. A chain of
odd length inverts. The shift check on the routed netlist passed on all
eight chains, 300 bits each.

=====  ===============  ==========  ==========  ===========  ======  ========
Chain  Row              Tile chain  Tile flops  Spine flops  Length  Inverts
=====  ===============  ==========  ==========  ===========  ======  ========
0      upper (tiles     0           9,294       800          10,094  no
       0 to 5)
1      upper            1           9,294       801          10,095  yes
2      upper            2           9,294       801          10,095  yes
3      upper            3           9,300       800          10,100  no
4      lower (tiles     0           9,294       801          10,095  yes
       6 to 11)
5      lower            1           9,294       801          10,095  yes
6      lower            2           9,294       801          10,095  yes
7      lower            3           9,300       801          10,101  yes
=====  ===============  ==========  ==========  ===========  ======  ========

8.4 Drop and Power
------------------

The drops and power are given in the following table.

=========================  ==========================  ============  ==================
Quantity                   Measured                    Limit         Run
=========================  ==========================  ============  ==================
Static drop, top level     0.81% VDD, 0.90% VSS        2.6% a rail   array_signoff_clean_4
Static drop, tile          0.12% (0.85 mV)             0.4% a rail   tile_final_2
Power, sustained workload  143.1 mW (estimate)         none          array_signoff_clean_4
Power, routed workload TT  119.6 mW (estimate)         none          array_signoff_clean_4,
                                                                     make workload-routed
Power of one tile          5.41 mW                     none          tile_final_2
=========================  ==========================  ============  ==================

The first power figure is the sign-off command's, the second that of the
routed netlists' own workload activity; both count the SRAMs from their
typical-only view.

The drop analysis of the top level feeds each rail on the M9 strap under
each bump, at the pad's centre line and 6 um either side of it, and at no
other place: 396 points for VDD and 441 for VSS
(signoff/eca_array.power.toml, written from the power grid by
flow/eca_array/bump_sources.tcl). The floorplan check fails on a pad that
reaches past the die and on a feed point without a pad of its rail above
it.

9. Estimates
============

The SRAM has only a typical Liberty view, and the figures that rest on it
are estimates. They are given in the following table.

====================================  ===============================================
Figure                                Resting on
====================================  ===============================================
SRAM access, about 240 ps             typical arcs with a 10% derate at SS and FF
Array setup and hold on SRAM paths    the same arcs (the worst response path from the
                                      SRAM outputs has 114.5 ps of setup slack at SS
                                      in array_signoff_clean_4, flat timing,
                                      runs/crossbar_slack.rst)
Liberty clock tree paths              the SRAM clock pins among the sinks, whose
                                      capacitance is the typical view's
Top-level drop, array power           5 mW for each SRAM, the specification's figure
====================================  ===============================================

10. Open Items
==============

The block is signed off only when its sign-off run ends in SIGNOFF PASS,
and it is not signed off while the sign-off pending list (signoff/pending)
has rows. The list is empty. Release 1.3 is signed off: its clean-checkout
``make signoff`` with the release bars ended in SIGNOFF PASS at both levels,
and every project check passed (runs/release_1_3.rst).

The hand-off has the following open items of its own, which are not rows of
that list.

* The array's GDS holds the SRAM as an empty cell (section 2), because the
  kit provides no layout for fakeram_256x64.
* The Liberty views of both levels carry no derate (section 2).
