.. ===========================================================================
.. eca_array_first_route.rst    Array stages before detailed route, round 1.2
.. ===========================================================================

=======================================
Array Closure Before the Detailed Route
=======================================

1. Design
=========

Release 1.1 reached sign-off through an ECO stage that removed every signal
wire and routed the array a second time (runs/eca_array_eco.rst). This
round moves the fixes of that ECO into the tree and global-route stages, so
that the first detailed route is the one that signs off and the ECO stage
stays small. The runs used build/eca_array (and build folders of the same
layout under /var/cache for trials) at four threads, eight in detailed
route, on a 15-core machine. The tile was rebuilt from a clean build folder
in 51 min, and its LEF and SS, TT and FF Liberty equal the committed views
byte for byte, so the array's stages now read the committed views.

2. Causes and Changes
=====================

2.1 Clock Leaves
----------------

The tree builder keeps its clusters to 20 sinks but not to their
diameter. On the stitched array it left leaves up to 152.2 um wide
(clknet_leaf_115, the leaf that gave 124 ps of clock slew at TT in release
1.0). The tree stage now splits every leaf whose loads span more than
40 um by position, clones the leaf buffer for each group away from it, and
puts back the arrival that the split took away with BUFx2 delays in front
of the split leaves (clock_balance.tcl, split_wide_leaves and
restore_leaf_arrivals). A leaf here drives at least one flop, latch or
clock gate. The builder's dummy loads (clkload*, buffers and inverters
with no output net) stay with the original buffer, and leaves that also
drive the builder's delay buffers are split too. The first two trials
missed leaves for each of these three reasons, so the rule was widened
twice (37, then 81, then 90 leaves split).

::

    top flops at ss: 6406 clock pins, 525.8 to 686.4 ps, mean 619.1 ps;
      widest leaf clknet_leaf_115_clock_spine14136_regs, 152.2 um
    leaves split: 90
    leaf round 0: 26 leaves early, worst -45.0 ps
    leaf round 2: 0 leaves early, worst -8.0 ps
    top flops at ss: 6406 clock pins, 609.6 to 704.9 ps, mean 636.6 ps;
      widest leaf clknet_leaf_79_clock_spine14136_regs, 39.7 um   (after repair)

With the register tree delayed for the late gates (section 2.5), the
spread of the top's flop arrivals at SS was 668.5 to 724.1 ps after the
tree stage (array_cts_7) and 714.9 to 807.9 ps at the end of global route
(array_groute_13), against 513.3 to 758.7 ps in release 1.1. On the
released database (eco_vt of array_signoff_clean_2), read afterwards with
``make clock-arrivals-array`` and 5% OCV, the top's flops arrive at 678.5
to 758.5 ps and the SRAM clock pins at 737.9 to 767.5 ps, so the top's
registers span 89.0 ps against 245.4 ps in release 1.1.

Splitting at global route as well stopped the stage with EST-0104
(inconsistent parasitics state), because nets made in the database are
unknown to the router's incremental state. The global route stage only
reports the widest leaf (40.9 um after the tree's repairs had moved sinks).

2.2 Lockup Latches
------------------

Placement puts each tile's four lockup latches beside its scan_out pins,
103.6 to 110.3 um from the tile clock buffer for tiles 3, 4, 5, 9, 10 and
11. The tree stage now gives every tile's latches a BUFx4f among them,
driven from the tile's clock net (tile_clock_buffer_N_latches), where
release 1.1 added it in the ECO for six tiles.

2.3 Long Nets Into the Tiles
----------------------------

The tile's Liberty view has no slew limit on its pins, so repair_design
never looks at the far end of a net into a tile. With global-route
parasitics, 1,016 tile inputs read over 208 ps (65% of the limit) at SS,
among them cfg_data up to 1,209.6 ps, batch_parity 624.5 ps, batch_start
612.0 ps, sfu_rsp_data 545.1 ps and ctr_rsp_data 463.6 ps. The global
route stage now gives each such input a BUFx4f half way along its net
(1,042 in two rounds), and runs repair_design after it, since the first
try (array_groute_12) placed the repeaters after repair_design and left
their inputs at up to 894.9 ps. A slew margin of 35% on every net
(array_groute_11) put 410 buffers on short nets as well and took 67 ps of
setup from the crossbar queues, so it was dropped.

2.4 Hold at the Tile Pins
-------------------------

Hold is repaired at both corners (SS and FF loaded together) after global
route, with a hold uncertainty of 28 ps at the tile clock pins in place of
the SDC's 8 ps. The ECO of release 1.1 used 20 ps there, for the 9.1 ps by
which flat timing read tile 0's out_credit pin worse than the tile's view;
the 8 ps more stand for part of the 20 ps that detailed routing took from
the scan_in ports into the first tiles in array_final_3.

2.5 Late Gated Branches
-----------------------

The builder balances each clock gate's clock pin with the free-running
flops, so the flops behind a gate are clocked a gate and a subtree (about
100 ps at SS) later. At global route the crossbar queues' head registers
were clocked 187 ps after the free-running flops (801.5 ps against
614.3 ps), and every one of the ten worst setup paths launched from them
(array_groute_12, -93.7 ps into banks[2].arbiter.after_last). The
existing balance only delayed gates that were early. It now first delays
the whole register tree by BUFx2 cells at its root (clkbuf_regs_*) until
no gate's flops are more than 20 ps late, and then delays the gates that
have come out early, as before. Moving each late gate's clock pin one
buffer up the tree was tried first and made the latest gate later (+76.1,
+77.5, then +102.2 ps), because the gates share the builder's delay
chains.

::

    register round 0: latest gate +76.1 ps against 631.2 ps
    register round 3: latest gate +17.9 ps against 689.4 ps
    round 0: 76 gates early, worst -162.4 ps against 689.4 ps
    round 9: 0 gates early, worst -14.3 ps against 689.4 ps

2.6 Route After the Clock Balance
---------------------------------

The balance buffers are legalized among placed cells, and the router could
not restore the incremental routes of the nets that they pushed aside
(GRT-0304), which stopped the setup repair with RSZ-0074 on one trial. The
global route stage now routes the array again after the balance and before
the repairs.

3. Incremental ECO Route
========================

The ECO stage now removes only the wires of the nets on new, resized or
moved cells and routes them with the rest of the array's wires in place
(eco_common.tcl and eco_route.tcl). It was tried on array_final_4, the
routed array from array_groute_12 (array_eco_4). The edits split one clock
leaf (clknet_leaf_115, 12 sinks over 59.4 um), buffered 9 slew violations
(15 buffers), resized 11 cells for 12 setup endpoints and added 186 hold
buffers for 148 endpoints: 210 cells new or changed and 429 nets touched.
In the edited database 59,274 of 59,704 nets kept their wires; the 430
without one are the touched nets, whose wires the repairs had already
taken off.

The router did not keep to the touched nets. Its first pass visited every
worker of the array, as in a full route, and its third pass stopped on an
untouched pin (net _04314_, which kept its wire) beside a hold buffer of
the global-route stage (hold17298):

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 110 violations.
        Completing 100% with 1473 violations.
        elapsed time = 00:15:14, memory = 17162.41 (MB).
    [INFO DRT-0199]   Number of violations = 1509.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 521.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 521 violations.
    [ERROR DRT-1231] Pin tiles\[9\].spine_port.out_end$_DFF_P_/SI does not have access point

The stage had run 34 min (19.8 GB) when it stopped, against 52 min
(3,141 s) for the first detailed route of the same array on this machine. The error reaches Tcl with its code alone, so the stage
failed to name the pin; it now reads the pin from its own log, removes the
wires of that cell's nets and starts the route again, up to four times.
That retry was not run. Each retry starts again with the first pass over
the whole array, so this router cannot route an ECO of this size in under
20 minutes, and the count of untouched nets whose wires changed
(wire_changes.py, run at the end of the stage) has no figure yet.

The router's own code shows why a pass costs the whole array: in its
first pass every worker of the die is set up and routed, and later passes
skip only the workers that hold no violation. Pin access is also derived
again for every unique instance. DRT-1231 comes from a pin beside a new
cell whose old wire the router may rip up but whose access points were
derived with the new neighbour in place.

3.1 Untouched Wires Held as Special Wiring
------------------------------------------

The ECO's route (eco_route.sh) now holds every wire that the edits did
not touch. The edit stage writes its DEF and the lists of touched cells
and nets (every signal net without a wire, which includes the clock
leaves that the leaf edits split). eco_hold.py reads that DEF in a
scratch session and turns each untouched net into special wiring, shape
by shape (segments, vias and the DEF's patch rectangles), so the router
treats those shapes as fixed and neither routes nor needs access to their
pins. A held net with a shape on M1 or M2 within 0.1 um of a new,
resized or moved cell is released instead (its wire removed), since it
would leave that cell's pins without access. eco_scratch.tcl runs global
and detailed route on the scratch design, def_splice.py copies the routed
nets into the edited DEF, and eco_route.tcl reads that DEF, fills,
writes the database and extracts. wire_changes.py then compares every
net's route with the routed DEF before the ECO.

Two trials ran on the edits of array_eco_4 (210 cells, 429 touched nets)
beside a clean-checkout build, with a load of 17 to 19 on 15 cores, so
their times are upper bounds. Releasing nets over M1 to M3 gave 1,027
nets to route and a first pass of 9 min 53 s with 2,421 violations; it
was stopped in the second pass. Releasing over M1 and M2 only
(array_eco_5, 797 nets) routed to 0 violations:

::

    nets to route: 797
    global route: 3 s
    [INFO DRT-0081]   Complete 634 unique inst patterns.                 (pin access 1 min 20 s)
    [INFO DRT-0199]   Number of violations = 1573.                       (pass 0, 8 min 03 s)
    [INFO DRT-0199]   Number of violations = 208.                        (pass 1, 8 min 28 s)
    [INFO DRT-0199]   Number of violations = 83.                         (pass 2, 33 s)
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 1202 s
    wire comparison: 59504 nets before, 59704 after, 202 new, 2 removed
      nets whose wires the ECO removed: 796
      other routed nets: 58908, wires unchanged: 58907, changed: 1
        changed: clknet_leaf_115_clock_spine14136_regs

The one changed net is the clock leaf that the edits split: the leaf
edits had removed its wire, but its driver had not moved, so it was not
listed as touched and the scratch route routed it as a net without a
wire. The edit stage now lists every signal net without a wire.

array_eco_6 ran the whole ECO with the new lists and the hand-off margins
(section 6) on array_final_4 at six threads, beside the same build: 223
cells and 459 nets touched, 403 nets released, 862 routed to 0
violations in 1,533 s of detailed route, 28 min 42 s for the route stage
in all (peak 14.5 GB), and every one of the 58,842 untouched nets kept
its wire:

::

    eco_hold: 459 touched nets, 223 touched cells, 58842 nets held as special wiring, 403 released over touched cells (24 s)
    [INFO DRT-0199]   Number of violations = 2215.                       (pass 0, 10 min 51 s)
    def_splice: 862 routed nets spliced into 59706 nets of eco_place.def
    wire comparison: 59504 nets before, 59704 after, 202 new, 2 removed
      nets whose wires the ECO removed: 862
      other routed nets: 58842, wires unchanged: 58842, changed: 0

The router still sets up every worker of the die in its first two passes,
which are most of the time; they took 50 min and 49 min of processor
time. The flow gives the ECO's route 14 threads, since it runs alone in
make signoff.

The sign-off command's placement, grid, IR-drop and parasitics checks
passed on array_eco_6 after its Vt swaps (``--only
ir,routing,placement,grid,parasitics``), so a database read back from the
spliced DEF serves them. Its routing check failed:

::

    FAIL  routing      5 of 8 items passed, 2731 s
            fail rules/Corner_Spacing/M2: 61 in .../routing/violations.txt: _00968_ and net10030 at 162.601 149.679 um, ...
            fail rules/Corner_Spacing/M3: 128 in .../routing/violations.txt: _00882_ and sfu1.sfu.fixed[18] at 493.983 120.858 um, ...
            fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: _06649_ and net11519 at 469.788 128.772 um, ...

Each of the 191 pairs joins a routed net and a held one, at line ends on
neighbouring tracks less than the 20 nm of the convex corner spacing
apart. The router keeps its other rules against the held special wiring
but did not see these. The router's own checker (drt::check_drc) on the
spliced DEF, with every wire regular again, finds them (255 s, 19.5 GB):

::

    router check: 851 markers, 207 with a routed net, 281 nets to route again
      Metal Spacing: 3
      Lef58EolKeepOut: 12
      Corner Spacing: 191
      Lef58SpacingEndOfLine: 1

The other 644 markers name held nets only. The sign-off command's routing
check, which runs the same checker strip by strip, listed none of them,
and it passed the routed array before any ECO (array_final_5); they were
not examined further.

Three remedies were tried, each with the router's checker after the
splice:

============================================  ==================================
Remedy                                        Result
============================================  ==================================
Route the 281 nets of those markers again,    router 0 violations, 1,073 s;
all other wires held (array_eco_6 edits)      checker 293 markers with a routed
                                              net (272 corner spacing): worse
Keep every held net within 50 nm of the       17,891 of 59,706 nets regular,
guides of the nets to route as regular        7,270 violations after the first
wiring, from the first round                  pass; stopped
The same for a second round only, on the      97 nets to route, 7,437 regular
clean-checkout run's ECO (66 markers, 97      neighbours; router stalled at
nets)                                         1,204 violations for five passes;
                                              stopped
============================================  ==================================

The router's source suggests why, though it was read and not traced: its
convex corner check needs the other shape's corner to be a polygon corner
of that net (hasPolyCornerAt), and the held shapes enter each routing
worker as fixed shapes.
A mix of regular and special wiring of the same nets also gave the
router violations that it could not clear. The ECO route therefore keeps
one round (eco_route.sh), and eco_check.tcl runs the router's checker on
the splice and lists every violation that names a routed net, with the
nets it names.

3.2 Line-End Patches
--------------------

Every corner-spacing marker of the splice has the same shape: a line end
of a routed net and a line end of a held net on neighbouring tracks,
3 nm apart along the track, where the rule asks for 20 nm between the
corners (8.7 nm along the track at the 18 nm track spacing). On
array_eco_8's splice, for example, net _03164_ (routed) ended at
x = 3.448 um on M2 and the held net22287 began at x = 3.451 um on the next
track down. eco_corners.py now reads each such marker, finds the routed net's
shape whose corner is at the marker, and extends that line end along its
track past the held corner, so that the two ends overlap and stand at the
track spacing like any two parallel wires. The patch is a RECT of the
routed net in the spliced DEF; held wires are not changed. The router's
checker then runs again on the patched DEF.

An extension of half the wire width past the held corner cleared the 79
corner markers on array_eco_8's splice but brought three line ends within
the 31 nm end-to-end spacing of the next shape on their own track (12 new
end-of-line markers). An extension of one grid step (1 nm) cleared all 79
and added none:

::

    router check: 660 markers, 87 with a spliced net, naming 134 nets
      Corner Spacing: 79
      Metal Spacing: 2
      Lef58EolKeepOut: 6
    eco_corners: 79 line ends extended, 0 markers without a line end (5 s)
    router check: 581 markers, 8 with a spliced net, naming 2 nets
      Metal Spacing: 2
      Lef58EolKeepOut: 6

The eight markers left name one routed net each (net13868 and net26408),
with no other net: spacing between two shapes of the same net. The other
573 markers name held nets only, like the 644 of section 3.1.
eco_corners.py stops when it cannot read every marker of the report; it
was seen to stop on a report with a garbled marker.

The ECO with these patches ran in the clean-checkout run's build at commit
8895e69 (array_eco_9): 244 cells and 480 nets touched, 442 nets released,
the same 79 line ends extended, 952 s for the route stage with both
router checks, and every one of the 60,629 other routed nets unchanged.
The array's sign-off run on it (array_signoff_2, ``signoff run --record``
at fdeb6d4) passed the routing and DRC checks, so the eight same-net
markers are not errors to either; it is described in section 7.

3.3 Nets With Many Pins
-----------------------

array_signoff_2 failed the slew limit at FF on 23 scan-enable pins of the
loader's skid registers:

::

    fail slew/func/FF: 23 pins over; worst loader_input.skid[1].data[49]$_DFF_P_/SE
      0.3279 ns (at most 0.32)

Their net, net14039, has 87 pins. Its M2 wires passed over four hold
buffers of the ECO, so the net was released and routed again. The new
tree has the same wire capacitance as before (13.0 fF against 12.9 fF) and
3 um less wire, but the far pins read 327.9 ps against 271.1 ps on the
first route. A rerouted tree of this size can come out far slower than
the one that the earlier stages repaired, and the ECO's own repair never
sees the new tree. eco_hold.py now holds every net of more than 16 pins
(ECO_RELEASE_MAX_PINS) even over a touched cell. On the same edits
(array_eco_10) 43 such nets were held, 399 released, the router found
no pin without an access point, 49 corner-spacing line ends were extended
and 12 same-net markers stayed. No pin was over 304 ps in the flow's slew
report after the Vt swaps, setup read +13.4 ps and hold +4.2 ps, and all
60,672 untouched wires were unchanged. Its route stage took 1,288 s beside
an array sign-off run at eight threads, over the 20 min target; its time
alone is taken from the clean-checkout run.

4. Runs
=======

The runs of this round are given in the following table. The figures are
those of each stage's own log; setup at SS and hold at the worse of SS and
FF, both corners loaded in one session.

=================  =========================================================
Run                Result
=================  =========================================================
tile_route_7       tile from an empty build folder, 51 min to its views
                   (detailed route 2,584 s), views equal to the committed
                   ones; whole sign-off run SIGNOFF PASS, 29 checks
tree trials       three tree runs that missed leaves (dummy loads,
                   inverter dummy loads, leaves that also drive delay
                   buffers); not kept
array_groute_11    35% slew margin on every net in the second pass: setup
                   -67.3 ps, TNS -435.6 ps, hold -14.4 ps, no overflow
array_groute_12    repeaters after repair_design: setup -93.7 ps, TNS
                   -872.0 ps, hold +4.6 ps, no overflow, 43 slew pins
                   (40 repeater inputs, up to 894.9 ps)
array_route_4      detailed route of array_groute_12: 0 violations, 3,141 s
array_final_4      setup -39.2 ps, TNS -195.7 ps, hold -15.0 ps (loader
                   skid registers), 33 slew pins (31 repeater inputs)
array_eco_4        incremental ECO on array_final_4: stopped on DRT-1231
                   after 34 min (section 3)
array_cts_7        register tree delayed for late gates (4 BUFx2 at its
                   root): setup +6.2 ps, hold -13.9 ps after the tree's
                   repairs
array_groute_13    setup -70.4 ps, TNS -679.0 ps, hold 0.0 ps, no overflow,
                   1,079 repeaters, 2,129 hold buffers
array_route_5      detailed route of array_groute_13: 0 violations,
                   3,184 s, 19.8 GB
array_final_5      setup -27.8 ps, TNS -90.7 ps, hold -24.8 ps, 1 slew pin
                   (495.5 ps at _50153_/B2)
=================  =========================================================

5. Results and Open Items
=========================

The first detailed route of the new flow (array_final_5) against that of
release 1.1 (array_final_3, from its own records) is given in the
following table.

================================  =====================  ======================
Quantity                          array_final_3 (1.1)    array_final_5
================================  =====================  ======================
Global route, setup / hold        -20.2 ps / +5.1 ps     -70.4 ps / 0.0 ps
First route, setup SS             +0.0 ps                -27.8 ps, TNS -90.7 ps
First route, hold                 -17.0 ps               -24.8 ps
Slew pins over 320 ps at SS       8 (sign-off)           1 (flow report)
Widest clock leaf                 152.2 um               40.9 um (global route)
Lockup latch clock buffers        6, in the ECO          12, in the tree stage
Detailed route                    0 violations           0 violations, 3,184 s
================================  =====================  ======================

Every setup path of array_final_5 under -2 ps launches from one flop,
xbar.queues[10].queue.head_data[9] (SDFHx1, fanout 7, 238.5 ps of output
slew at global route), which sizing can mend. The hold misses are the
loader's input register into its two gated skid registers
(loader_input.input_data into skid[0] and skid[1]), -24.8 ps at the
worse corner. The flow balances the gated branches at SS only, and the
register tree's new BUFx2 delays scale differently from the gate
branches at FF.

5.1 Whole Sign-off Run on the First Route
-----------------------------------------

A whole run of the sign-off command on array_final_5 and its GDS
(``signoff run signoff/eca_array.toml -D layout=final -j 8``, 57 min, not
recorded, since its abstract views had not been built) ended as follows.

::

    FAIL  electrical   7 of 13 items passed, 2104 s
            fail slew/func/SS: 1 pins over; worst _50153_/B2 0.4955 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 2108 s
            fail setup/func/SS: -0.02781 ns, xbar.queues[10].queue.head_data[9]$_DFF_P_/QN
              to xbar.read_address[19]$_DFF_P_/D; 7 of 14925 endpoints miss, by 0.09065 ns in all
            fail hold/func/FF: -0.024753 ns, loader_input.input_data[53]$_DFF_P_/QN
              to loader_input.skid[0].data[53]$_DFF_P_/D; 188 of 14925 endpoints miss, by 0.9468 ns in all
    FAIL  clocks       8 of 10 items passed, 2609 s
            fail slew/func/TT: 99.436 ps (at most 60), sfu1.sfu.s3_coef2[2]$_SDFF_PN0_/CLK; 20 of 6454 pins over
    SIGNOFF FAIL eca_array (not signed off): 26 passed; failed: slack, clocks,
      electrical, rebuilt, record; not applicable: frozen, antenna, faults

DRC, LVS, IR drop, power (142.72 mW), equivalence, mutants, placement,
grid, macros and corners passed. The rebuilt and record checks failed
because the array's views had not been built from this database, which
the run did not need for the rest. The 20 pins over the TT clock slew
limit hang on clknet_leaf_115, whose buffer the split left at x = 433.6 um
while the 12 sinks it kept lie at x = 487 to 491 um (five of them
upsized to SDFHx4 by repair). The split now moves the leaf buffer to the
centre of the group it keeps and counts the buffer in a leaf's span; this
was run through the tree stage only (section 5.2).

5.2 Trials After the Sign-off Run
---------------------------------

Two trials ran beside the sign-off run, each from a copy of a database of
this round, with the scripts started directly rather than through make.

================  ==========================================================
Run               Result
================  ==========================================================
array_cts_8       tree stage with the leaf buffer moved to its kept group:
                  setup +10.1 ps, hold +7.1 ps after the repairs, top
                  flops 685.4 to 738.6 ps at SS, widest leaf 39.7 um with
                  its buffer counted
array_groute_14   global route of array_cts_7 with hold repaired to 10 ps
                  and setup repaired again (5 ps margin) in the incremental
                  pass: setup -19.2 ps at one endpoint (TNS -19.2 ps), hold
                  +4.9 ps, 1 slew violation, no overflow, 68 min
================  ==========================================================

The global route stage now has the setup repair of array_groute_14. The
two changes have not yet run together, and neither has been routed.

6. Hand-off Margins and the Clean-Checkout Run
==============================================

The ECO now repairs toward the hand-off margins (setup +10 ps at SS,
hold +3 ps at FF, slew 5% under the limit) rather than to the limits:
repair_design with a 5% slew margin, setup repair to +12 ps, and Vt swaps
for hold to +4 ps and for slew against 304 ps (array.mk, ECO settings).

``make signoff`` ran once from a clean clone of commit 3ec0e7e, with an
empty build folder and HOME, on this machine (04:02 to 07:57). It ended
with exit 2 in 14,098 s (3 h 55 min, largest process 20.7 GB), with SIGNOFF
PASS at eca_tile (28 checks) and SIGNOFF FAIL at eca_array. A first clone of
a524be4 had been stopped after the array's tree stage, to take the new ECO
route. The stage times are given in the following table, beside release
1.1's clean-checkout run (clone of 39c9237), which ran on another
machine, so the two columns are not a like-for-like comparison.

============================  ================  =================
Stage                         this run          1.1, 39c9237
============================  ================  =================
Tile, build to views          3,385 s           1 h 36 min
Tile detailed route           2,892 s           5,042 s
Array global route            3,787 s           2,109 s
Array detailed route          3,119 s           6,123 s
Array ECO, route              732 s             6,053 s
Array sign-off run            56 min            about 81 min
Whole run                     14,098 s          28,024 s
Largest process               20.7 GB           20.1 GB
============================  ================  =================

The first detailed route met timing within a few picoseconds
(array_final_6: setup -3.6 ps at one endpoint, hold -16.3 ps into the
loader's skid registers, no slew pin over 320 ps, 0 router violations).
The ECO touched 163 cells and 319 nets, released 297 nets over them, and
routed 616 nets in 562 s; every one of the 60,854 other routed nets kept
its wire. The array's sign-off run read setup +13.36 ps at SS and hold
+4.13 ps at FF, and passed the clock, slew, IR-drop, LVS, power and
equivalence checks. It failed as follows.

::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail pending/*: nothing fails under the pending row eca_array:rebuilt: remove the row
    FAIL  electrical   13 of 14 items passed, 1900 s
            fail pending/*: nothing fails under the pending row eca_array:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 1901 s
            fail pending/*: nothing fails under the pending row eca_array:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 2282 s
            fail pending/*: nothing fails under the pending row eca_array:clocks: remove the row
    FAIL  drc          3 of 5 items passed, 2307 s
            fail rule/M2.S.6: 17 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
            fail rule/M3.S.6: 26 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
    FAIL  routing      5 of 7 items passed, 3525 s
            fail rules/Corner_Spacing/M2: 21 in build/signoff/eca_array/routing/violations.txt ...
            fail rules/Corner_Spacing/M3: 37 in build/signoff/eca_array/routing/violations.txt ...
            fail cell_area_um2: 7600.1, recorded as 7224.9 (within 144) [open: ...]
            fail core_area_um2: 66250, recorded as 1.772e+05 (within 3.54e+03) [open: ...]
            fail wire_length_um: 8.2166e+05, recorded as 7.9577e+05 (within 1.59e+04) [open: ...]
    figures: ... cell_area_um2=7600.1 wire_length_um=8.2166e+05 power_mw=143.01 period_ns=1.111
      setup_slack_ns=0.013357 hold_slack_ns=0.004132 ...
    SIGNOFF FAIL eca_array (not signed off): 23 passed; failed: routing, drc, slack, clocks,
      electrical, rebuilt; open: record; not applicable: lock, frozen, antenna, faults

Four of the failures are pending rows with nothing left under them; they
are removed. The corner-spacing errors are those of section 3.1: the ECO
route of this commit had one round. The record check compares with
release 1.1's figures until a recorded run; its core area read 66,250 um2
because a block read from a DEF takes the rows' extent as its core, and
eco_route.tcl now sets the floorplan's core (the die) again. Flat timing
of the routed hierarchy read setup +13.36 ps at SS and hold -0.37 ps at FF
on one path, tile 3's ctr_req_thread[2] into its spine port register,
where the array's own run read +4.13 ps; the ECO's hold repair now gives
the spine port registers the tile pins' extra hold uncertainty. The
crossbar table was positive at every position (worst request +39.12 ps,
tile 6), and the routed workload, the scan chains, the four-state reset
check, the latency bounds and the floorplan check passed.

The views in the clone were overwritten by make views before the sign-off
run compared them, so the rebuilt check could not find the difference
that git shows (views/eca_array.lef and both Liberty files changed). That
order hides a changed view from a clean-checkout run, and it is open.

The ECO as committed then ran on the clean-checkout run's array_final_6,
with the scripts started directly (array_eco_8). With a hold uncertainty
of 20 ps at the 1,406 spine port registers the edits grew from 163 to
890 cells, so the setting is 14 ps (8 ps and the 4 to 6 ps by which flat
timing reads hold worse than the views). At 14 ps the ECO touched 244
cells and 480 nets and released 442; the route stage took 851 s in all
(detailed route 533 s at 14 threads, the router's check 145 s), every
one of the 60,629 other routed nets kept its wire, and the flow's report
read setup +13.3 ps and hold -2.8 ps before the Vt swaps and +4.2 ps
after them. The check named 87 markers with a routed net (79 corner
spacing). After the Vt swaps 32 pins stayed over the 304 ps hand-off
slew in the flow's own report, the worst 327.9 ps at the scan-enable
pins of the loader's skid registers (loader_input.skid[1].data[49]/SE);
the sign-off command has not judged this database, and flat timing has
not been run on it.

The four items left after that run are taken up in sections 3.2, 3.3
and 7.

7. Sign-off of the Patched ECO
==============================

The array's sign-off run on array_eco_9 (section 3.2), recorded with
``signoff run signoff/eca_array.toml -j 8 --record`` in the clean-checkout
run's build at commit fdeb6d4 (array views committed from the same
database), ended in SIGNOFF FAIL with 26 checks passed. Routing and DRC
passed, which closes the corner-spacing errors of section 3.1. The
failures were the FF slew of section 3.3 and three pending rows with
nothing left under them (routing, drc, record), since removed. Its figures
are given in the following table beside those of the clean-checkout run
of 3ec0e7e, whose report this run replaced in the same build folder, so
three of its figures were not kept.

==============================  ====================  ====================
Figure                          array_signoff_2       3ec0e7e, clean run
==============================  ====================  ====================
Setup, SS                       +13.33 ps             +13.36 ps
Hold, FF                        +4.18 ps              +4.13 ps
Slew, SS / TT / FF              304.2 / 309.9 /       286.1 / 287.0 /
                                327.9 ps              303.4 ps
Clock slew, TT                  46.4 ps               passed, not kept
Port skew, SS                   31.8 ps               passed, not kept
IR drop, VDD / VSS              1.01% / 0.97%         passed, not kept
Corner-spacing errors (DRC)     0                     43
Cell area                       7,606.0 um2           7,600.1 um2
Power, TT                       143.01 mW             143.01 mW
==============================  ====================  ====================

Flat timing of the routed hierarchy on the same database passed: setup
+13.33 ps at SS, hold +4.18 ps at FF (the spine port hold uncertainty of
section 6 cleared the -0.37 ps path), and the crossbar table positive at
every position (worst request +39.16 ps at tile 6, response +95.35 ps at
tile 0). The routed workload took 570 cycles a batch at 119.5 mW (TT).
The scan chains, the four-state check, the latency bounds and the floorplan
check were not run on this database.

array_eco_10, with the pin-count limit of section 3.3, has not been
through a sign-off run of its own; the clean-checkout run of commit
7ee1bb7 builds and judges it.

8. Clean-Checkout Run of 7ee1bb7
================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
7ee1bb7, with an empty build folder and HOME, on this machine from 11:45.
The tile's build to its views took 45 min, and its four views equalled the
committed ones. The tile's sign-off run ended in SIGNOFF PASS (28 checks),
and its scan chains, the four-state reset check and the latency bounds
passed. The array reached its views at 14:11, and its LEF, Liberty views
and port tables equalled the committed ones, which came from array_eco_10.
Its ECO route stage took 986 s alone, under the 20 min target: 244 cells
and 480 nets touched, 43 nets of more than 16 pins held over touched
cells, 399 released, 49 line ends extended, and every one of the 60,672
untouched wires unchanged. The stage times are given in the following
table beside those of the clean-checkout run of 3ec0e7e on this machine.

============================  ================  =================
Stage                         7ee1bb7           3ec0e7e
============================  ================  =================
Tile, build to views          45 min            3,385 s
Tile detailed route           2,330 s           2,892 s
Array global route            2,872 s           3,787 s
Array detailed route          2,907 s           3,119 s
Array ECO, route              986 s             732 s
============================  ================  =================

The ECO's route takes longer than at 3ec0e7e because it routes 879 nets
against 616 and runs the router's check twice.

The array's sign-off run then ended in SIGNOFF PASS (30 checks), and flat
timing, the routed workload, the array's scan chains and the floorplan
check passed: the whole run ended with exit 0 in 11,601 s. Its figures
and the release runs that followed are in runs/release_1_2.rst.
