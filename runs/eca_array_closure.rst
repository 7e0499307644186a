.. ===========================================================================
.. eca_array_closure.rst    Array closure round after the first whole run
.. ===========================================================================

==========================================
Array Closure After the First Whole Run
==========================================

1. Design
=========

The first whole sign-off run of the routed array (array_final_2, commit
0e51f97) ended in SIGNOFF FAIL with the misses listed in signoff/pending.
This round fixed each class at its cause in one rebuild of the array from
synthesis, with the tile's routed database and views kept (the tile's RTL
change was an assertion enable, and its synthesized netlist stayed
byte-identical). The runs used build/eca_array at four threads (detailed
route eight), as fixed in flow/eca_array/array.mk.

The misses of array_final_2 and their causes are given in the following
table.

=================  ==========================================  =====================================
Class              Tool lines (array_final_2)                   Cause
=================  ==========================================  =====================================
Setup, SS          -0.0545 banks[1] rd_out -> tiles[5]          SRAM clock-to-output (typical view,
                   spine_port.tile_ctr_rsp_data[14];            10% derate) and half the spine in one
                   -0.0386 sfu1 s2_func -> s3_coef0;            cycle; the SFU function decode ahead
                   -0.0334 queues[7] head -> banks[1] addr      of the table address fan-out; grant
                                                                and macro setup in one cycle
Hold, FF           -0.0251 gather.queues[6] tail_data ->        flops behind clock gates clocked
                   tiles[6].spine_port.out_data[28] (SI)        118 ps (FF) before free-running ones
Slew, SS           96 pins over 320 ps, worst 458 ps            repair at zero margin on estimates
Clock slew, TT     123.7 ps (at most 60),                       two SRAM clk pins (25 fF each) hung
                   91 of 6,296 pins                             on one register leaf net
gatesim            credits_bounded fails from seed2 at 3 ns    assertion enabled by any one reset
                                                                edge, before the spine was reset
equiv, rtl         40 rewired tile scan inputs (tool row)       layout inserted the lockup latches
lvs                1,716 n-wells reach no tap (tool row)        array taps TAPCELL_ASAP7_75t_R, the
                                                                tile's TAPCELL_ASAP7_75t_L, so the
                                                                check took no tile tap for a tap
=================  ==========================================  =====================================

2. Fixes
========

2.1 RTL
-------

The counter fetch got two register stages beside the SRAM cluster: a read
register after the round-robin grant, and a lane register after the macro's
read and lane select (commit c4e0530). The fetch went from 5 to 7 cycles
against the bound of 8, the credit loop is unchanged, and the sustained
workload went from 552 to 570 cycles a batch in the RTL bench. The SFU's
EXP2 index select got a stage-2 register of its own, so the function
decode no longer sits in front of the table address fan-out. The 48 lockup
latches moved into the RTL (eca_scan_lockup, DLLx1_ASAP7_75t_R), so layout
stitches only the spine's flops between the last latch of each chain and
its scan_out port, and [[inserted]] lists scan_out alone. The review of the
changed specification gave DR-19 to DR-25 (doc/design_review.rst).

The tile's assertions on what the spine sends now check only after a reset
of nine edges, the shortest that the array gives (commit d0cbb43). The
counter stands under ``ifndef SYNTHESIS``, and the tile's synthesized
netlist is byte-identical, so every tile stage was kept. A gate-level run
of the previous routed array with that RTL (signoff --only gatesim,
build/gatesim_try) passed 23 of 24 items. The one failure was a scan
flush that the testbench had added at the end of smoke: shifting scrambles
the spine's netlist registers under the tiles' RTL, and the flush was
taken out again.

2.2 Clock Tree
--------------

Each SRAM clock pin has its own BUFx8, driven from the net of the nearest
register leaf buffer whose flops are within 25 ps of the mean, instead of
sitting on the leaf net. The lockup latches join their tile pin's net after
the tree is built, because the builder had given them a register branch of
their own delayed by the tile's insertion. Each clock gate whose flops are
more than 15 ps early against the free-running flops at SS gets a BUFx2 in
front of its clock pin, a round at a time. The tree stage's log reads:

::

    3444 free-running flops, 2962 flops behind 93 clock gates
    round 0: 30 gates early, worst -98.2 ps against 625.2 ps
    round 5: 0 gates early, worst -14.3 ps against 625.2 ps

The global route stage does both balances again on its own parasitics.
There the register tree came out 36 ps slower at SS than the tree stage's
estimate, while the tile branch stayed, which a diagnostic session on the
tree database showed (mean register arrival 626.6 to 662.5 ps at SS, tile
pins 416 to 418 ps). The worst hold path then ran through a register leaf
beside the lower SRAM row, whose 44 um wide net the router took around the
macros (76 ps of leaf delay at FF, where the tree stage's estimate gave its
leaves 25 to 45 ps):

::

    round 0: 9 gates early, worst -31.6 ps against 659.1 ps
    round 1: 0 gates early, worst -14.4 ps against 659.1 ps
    tile registers -26.3 ps from the top's at SS before balancing
      clock_delay20580 before the tile branch: +0.2 ps

2.3 Scan Order and Repair Margins
---------------------------------

Each top chain takes the flops of one clock gate together, at the place of
the first of them on its path, so that a chain changes clock branch at
most twice a gate (217 links between branches over the eight chains).
repair_design runs at 20% slew and capacitance margins at the tree and
global route stages. Hold repair at global route runs at 10 ps, and once
more at 5 ps on the second route's parasitics, with the changed nets routed
incrementally.

2.4 GDS Merge and Taps
----------------------

The array's taps are the tile's TAPCELL_ASAP7_75t_L. With the _R tap in
the array, the lvs well check took none of the tiles' 12,048 taps for a
tap and flagged all 1,716 of their n-wells (12 x 143, one for each row).
The merge now reads the tile's GDS first and skips the array's copies of
the same cells. KLayout's default merge had added the second copy's shapes
into the first, so 153 of the 203 kit cells were drawn twice. A trial of the
fixed merge on array_final_2 (build/gds_try) gave the same 1,716 n-wells,
since the array database there still had the _R taps.

3. Runs
=======

The runs of this round are given in the following table. The figures of
each stage are those of its own log, with estimated parasitics before
detailed route.

==================  ==========================================================
Run                 Result
==================  ==========================================================
array_synth_5       RTL c4e0530, lockup latch DLLx1_ASAP7_75t_L; dropped,
                    because the kit models only the RVT latch for Icarus
array_place_7       stopped for the latch change
array_synth_6       6,406 flops, 48 DLLx1_ASAP7_75t_R
array_place_8       placed; the stitch after it (array_stitch_4) failed:
                    ``chain 0 does not end at scan_out[0]``, because the
                    trace stopped at a buffer that placement had put on a
                    latch output
array_place_9       with the tile's tap cell, -43.6 ps before repair
array_stitch_5      setup +5.3 ps, hold +11.5 ps, 800 or 801 spine flops a
                    chain
array_cts_5         setup +5.1 ps, hold +6.9 ps; repeated as array_cts_6
                    with the balancing procedures moved to a file of their
                    own, with the same log figures
array_groute_7      stopped after 40 minutes in the first pass of hold repair
                    at a 30 ps margin (8,359 endpoints within it, worst
                    -51.4 ps), each buffer costing an incremental route
array_groute_8      stopped on SIGFPE in dpl::Opendp::pointOffMacro at the
                    first insert_buffer after global route
array_groute_9      stopped by hand, to lower the hold margin to 10 ps
array_groute_10     no overflow; first route -100.2 ps, repaired to +10.1 ps
                    (300 slew violations, 199 setup endpoints, 698 hold
                    buffers); second route -20.2 ps setup, TNS -44.7 ps,
                    hold -15.2 ps repaired to +5.1 ps with 116 buffers
array_route_3       zero violations after the sixth pass (16,222 after the
                    first), 3,034 s
array_final_3       setup +0.0 ps at SS, TNS 0, hold -17.0 ps at FF on the
                    score_data outputs (the flow's own report)
==================  ==========================================================

4. Results
==========

The figures of the routed array before and after this round are given in
the following table. The sign-off figures come from its whole run on each
database, the flat figures from make flat-timing.

==================================  =======================  =======================
Quantity                            array_final_2            array_final_3
==================================  =======================  =======================
Setup, SS (sign-off)                -54.5 ps, 21 endpoints   met at every corner
Setup, SS (flat hierarchy)          -54.54 ps                +0.03 ps
Hold, FF (sign-off)                 -25.1 ps, 39 endpoints   -18.9 ps, 33 endpoints
Hold, FF (flat hierarchy)           -25.10 ps                -15.26 ps
Slew over 320 ps at SS              96 pins, worst 458 ps    8 pins, worst 386.3 ps
Crossbar table, worst entry         -54.5 ps (response,      +11.9 ps (request,
                                    tile 5, new definition)  tile 10)
gatesim                             12 of 24                 24 of 24 runs pass
equiv / rtl                         tool rows, 40 inputs     pass / pass
lvs                                 1,716 n-wells untied     pass
Scan chains                         10,075 to 10,081 flops   10,094 to 10,101 flops
Counter fetch                       5 cycles                 7 cycles (bound 8)
==================================  =======================  =======================

The flat hierarchy's clock reaches its registers from 365.1 ps (the lockup
latch after tiles[7] chain 2) to 758.2 ps (loader.cfg_address[3]) at SS,
393.1 ps apart. The latches are now clocked at their tile's clk pin by
design, which sets the early end, and the figure counts them among the
registers. Setup is met on every path, so the late end costs no setup. The
remaining hold misses are on the scan_in ports into the first tiles, on a
spine port register into tile 0 (flat) and on loader skid registers (flat),
all below 19 ps.

4.1 Whole Sign-off Run
----------------------

The whole run on array_final_3 (``signoff run signoff/eca_array.toml
--record -j 4``, commit c92547f, 21:54 to 23:05) ended as follows.

::

    FAIL  rebuilt      0 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 86 s
    FAIL  gatesim      24 of 25 items passed, 341 s
            fail pending/*: nothing fails under the pending row eca_array:gatesim
    PASS  rtl          7 of 7 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 793 s
    OPEN  electrical   11 of 13 items passed, 1469 s
    OPEN  slack        34 of 36 items passed, 1471 s
    OPEN  clocks       8 of 10 items passed, 1955 s
    PASS  ir           2 of 2 items passed, 2745 s
    PASS  drc          3 of 3 items passed, 4154 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row eca_array:record
    figures: ... cell_area_um2=7204.2 ... power_mw=141.62 period_ns=1.111
      setup_slack_ns=3.4e-05 hold_slack_ns=-0.018857 timed_endpoints=29984
    SIGNOFF FAIL eca_array (not signed off): 25 passed; failed: gatesim,
      rebuilt, record; open: slack, clocks, electrical

The views were refreshed by make views eight minutes after the run had
started, so rebuilt compared the old ones. The rows of gatesim, equiv, rtl,
lvs and record were then taken out of signoff/pending, and a run of the
three failed checks alone (``--only rebuilt,gatesim,record``,
build/signoff_recheck) gave ``PASS rebuilt 3 of 3`` and ``PASS gatesim 24
of 24``. Its record check had no figure to compare (``the checks that ran
gave no figure``), so the record stands on the whole run's 13 figures in
runs/signoff.csv.

The clock slew misses at TT were traced on the routed database (59 pins):
20 on one register leaf of SFU 1 stage-3 flops that spans 147 um, seven of
them upsized to SDFHx4 by repair, 24 on the lockup latches, which hang on
their tile's clock net up to 112 um from its buffer, and 15 on three other
long leaves.

5. Open
=======

The hold misses at FF and the 8 slew pins stand in signoff/pending. The
global route stage repaired hold to 10 ps and to 5 ps after its second
route, and the detailed route took up to 24 ps of that. The gate balance
judges SS alone, while the gate of the score_data output registers sat
54 ps before the mean arrival at FF in the flow's final report. The next
round balances at both corners, repairs the port paths with a wider margin
before detailed route, and, failing that, repairs the routed database in
the ECO stage (flow/eca_array/eco.tcl).

Not run in this round: the ECO stage, and ``make signoff`` as one command
from a clean checkout.

The misses of section 5 were closed in the next round by the ECO stage on
array_final_3 (runs/eca_array_eco.rst), whose whole and release sign-off
runs end in SIGNOFF PASS.
