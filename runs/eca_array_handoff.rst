.. ===========================================================================
.. eca_array_handoff.rst    Array hand-off corrections, round 1.3
.. ===========================================================================

===============================
Array Hand-off Corrections
===============================

1. Design
=========

Release 1.2 signed off the array, but its hand-off had defects of its own:
bumps past the die, two drop feed points of each rail with no bump, a LEF
that obstructed the keep-out, clock tree path arcs that did not bound the
sinks, and an ECO log whose setup figure was an artifact. This round
corrects them without a change of RTL, constraints, limits or tile. The
work was judged on release 1.2's build (clean-checkout run of 7ee1bb7) and
on a copy of it, at four threads, and then by one ``make signoff`` from a
clean checkout (runs/release_1_3.rst).

2. Bumps and Drop Sources
=========================

pdn.tcl placed each rail's bumps on a 40 um grid counted from the die's
lower left corner and moved each one to the nearest strap of its rail. The
east VSS column fell on the strap at 662.5 um, 2.46 um inside the 664.956 um
edge, so its 16 um pads reached 5.54 um past the die, and the east VDD
column 0.54 um. bump_sources.tcl read every block pin of each rail,
including the pin that pdngen makes for the stripe ends at the die edge,
and fed the rail at two points under it at the north-east corner, where
the chip has no bump.

The new plan puts both rails on one lattice of 15 um columns and 20 um rows
centred on the strap pattern (Integration Notes, section 6), and
bump_sources.tcl reads only the M9 pins of a pad's height. The floorplan
check now holds every pad inside the die and every drop source under a pad
of its rail. On release 1.2's placed database and power sources it reads as
follows.

::

    FAIL bump pads      102 VDD, 102 VSS bumps of 16 um, nearest -5.544 um from the die
                        edge, 12 past it {VDD (657.500, 220.000)} ...
    FAIL drop sources   616 sources in power_1_2.toml, 4 without a bump of their net
                        {VDD M9 (657.500, 251.500)} {VDD M9 (657.500, 257.500)}
                        {VSS M9 (662.500, 256.500)} {VSS M9 (662.500, 262.500)}

On the placed database of this round it reads as follows.

::

    pass bump pads      132 VDD, 147 VSS bumps of 16 um, nearest 4.500 um from the die
                        edge, 0 past it
    pass drop sources   837 sources in eca_array.power.toml, 0 without a bump of their net

The placement of this round equals release 1.2's: all 54,940 instances
have the same master, location and orientation. The bump pins lie on M9,
above the routing layers. Even so, in the clean-checkout run the tree
stage's optimize_mirroring mirrored 21,717 cells where release 1.2's run
mirrored 21,719, with the bump pins as the only difference in its input
database, and the routed arrays part from there. The
figures before and after are given in the following table.

=============================  ===================  ========================
Figure                         Release 1.2          Release 1.3
=============================  ===================  ========================
Bumps, VDD / VSS               102 / 102            132 / 147
Pitch of one rail              40 x 40 um           30 x 40 um
Nearest pad edge to the die    -5.54 um (outside)   4.50 um inside
Drop feed points, VDD / VSS    308 / 308, 2 each    396 / 441, all under a
                               without a bump       bump
=============================  ===================  ========================

3. Keep-out in the LEF
======================

write_abstract_lef -bloat_occupied_layers obstructs each used layer over
the whole die, so the keep-out was closed on M1 to M4. abstract.tcl now
replaces each of those four obstructions by the four rectangles around the
box, which it finds as the hard placement blockage with obstructions on
M1 to M4. The floorplan check reads the committed LEF and fails when an
M1 to M4 obstruction reaches into the box or when the rectangles leave any
other area open. On two altered copies of the new LEF it reads as follows.

::

    FAIL LEF keep-out   obstructed.lef, box 255.982 123.245 275.982 143.245 um open on M1
                        to M4, M2 obstructs 400.000 um2 of the box
    FAIL LEF keep-out   gap.lef, box 255.982 123.245 275.982 143.245 um open on M1 to
                        M4, M3 leaves 5119.640 um2 open outside the box

4. Clock Tree Path Arcs
=======================

write_timing_model takes its clock tree path arcs from OpenSTA's clock
latency search with the macros' own insertion included. It picks the sink
whose network latency plus that insertion is latest (earliest) and writes
only the network latency of that sink. On release 1.2's array at FF,
``report_clock_latency -include_internal_latency`` reads as follows.

::

    rise -> rise
        min     max
        0.0     0.0 source latency
      298.0         network latency tiles[7].scan_lockup[0].lockup.latch/CLK
              333.0 network latency tiles[0].tile/clk
        0.0   135.7 internal clock latency
    ---------------
      298.0   468.6 latency

At SS the same search picks an SRAM for the maximum (731.0 ps), which the
registers of the tiles do not pass at the rising edge (727.0 ps), and the
lockup latch again for the minimum. clock_arrivals.tcl now measures early
and late arrivals of both edges, and clock_tree_arcs.py sets each arc to
the earliest or latest clock pin of any register or macro, the tiles'
registers counted at their pin plus the tile's own arcs. liberty_arcs.py
compares the arcs with the arrivals in ``make views``, with a tolerance of
0.5 ps. On release 1.2's views it failed on six arcs.

::

    liberty_arcs: SS min_clock_tree_path rise 470.6 ps, clock pins 445.1 ps, beyond 0.5 ps
    liberty_arcs: FF max_clock_tree_path rise 333.0 ps, clock pins 468.6 ps, beyond 0.5 ps
    liberty_arcs: FF max_clock_tree_path fall 355.0 ps, clock pins 496.3 ps, beyond 0.5 ps

The arcs before and after are given in the following table, rise and
fall, without derates.

====================  ===================  ===================
Arc                   Release 1.2          Release 1.3
====================  ===================  ===================
SS min                470.6 / 517.6 ps     445.1 / 489.7 ps
SS max                731.0 / 801.3 ps     731.0 / 801.3 ps
FF min                298.0 / 313.4 ps     282.0 / 296.1 ps
FF max                333.0 / 355.0 ps     468.6 / 496.3 ps
====================  ===================  ===================

While tracing the arcs, an SS model written with the constraints' derates
and one written after ``unset_timing_derate`` came out as the same file.
write_timing_model sets the derates aside, so the views carry none, where
the notes had said that they keep the 5% and the SRAM's 10%. The notes now
say so, and the comment in abstract.tcl was corrected.

5. ECO Logs
===========

The ECO stages reported their slacks in a session with both corners
loaded. After the Vt swaps of eco_vt.tcl that session read ``worst slack
max -3165.9`` where sign-off reads +13.4 ps. Each stage now writes its
database and reads it again in one fresh session a corner
(corner_slack.tcl). The stages' other outputs on release 1.2's databases
were unchanged (eco_place.def, eco.def, eco_vt.def and eco_vt.v byte for
byte). The eco_vt log now ends as follows.

::

    after the swaps:
    SS alone, eco_vt.odb: setup 13.4 ps (TNS 0.0 ps), hold 8.0 ps (TNS 0.0 ps)
    FF alone, eco_vt.odb: setup 291.3 ps (TNS 0.0 ps), hold 4.2 ps (TNS 0.0 ps)

6. Not Checked Here
===================

The committed views of commit e0b1437 were written from release 1.2's
routed database with this round's bump pins in place of the old, on the
reasoning that the routed array would not change. The LEF and the pin and
bump tables came out equal to those of the clean-checkout run, the Liberty
views and the clock table did not, because the tree stage mirrored two
cells differently. Commit f1fb2c4 holds the views of that run.

7. Clean-Checkout Run
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
e0b1437 with an empty build folder and HOME (array_signoff_clean_3), from
18:41. Its stage times are given in the following table beside release
1.2's.

============================  ==============  ==============
Stage                         e0b1437         7ee1bb7 (1.2)
============================  ==============  ==============
Array tree (cts)              767 s           550 s
Array global route            4,798 s         2,872 s
Array detailed route          3,800 s         2,907 s
Array ECO, route              1,432 s         986 s
Array built to views          3 h 28 min      2 h 26 min
============================  ==============  ==============

The global route repaired more (36 setup endpoints after hold repair,
against 26) and ended at -49.1 ps of setup on its own estimate, where
release 1.2's ended at +5.1 ps. The detailed route read -3.9 ps of setup
and -8.7 ps of hold at FF, against -3.6 and -16.3 ps, and the ECO touched
353 cells and 712 nets (244 and 480 in 1.2), held 60,790 nets and
extended 107 line ends. The router's check of the splice left 10 markers
on 4 spliced nets. The ECO's stages read as follows, each database at one
corner a session.

::

    eco_place   SS alone, final.odb:  setup -3.9 ps (TNS -3.9 ps), hold -0.6 ps (TNS -1.0 ps)
                FF alone, final.odb:  setup 312.6 ps (TNS 0.0 ps), hold -8.7 ps (TNS -224.4 ps)
    eco         SS alone, eco.odb:    setup 17.4 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)
                FF alone, eco.odb:    setup 312.2 ps (TNS 0.0 ps), hold 3.9 ps (TNS 0.0 ps)
    eco_vt      SS alone, eco_vt.odb: setup 17.4 ps (TNS 0.0 ps), hold 10.3 ps (TNS 0.0 ps)
                FF alone, eco_vt.odb: setup 312.2 ps (TNS 0.0 ps), hold 4.1 ps (TNS 0.0 ps)

The tile's sign-off run passed (SIGNOFF PASS, 27 checks), as did the
tile's scan check, the four-state reset check, the latency bounds and the
sustained workload on the routed netlists (570 cycles a batch, 119.6 mW at
TT).
Flat timing passed with setup +17.41 ps at SS and hold +4.00 ps at FF, and
every crossbar entry is positive (worst +24.6 ps, tiles 3 and 10,
runs/crossbar_slack.rst). The floorplan check passed, with the bump,
drop-source and LEF keep-out checks. The array's sign-off run passed 28
checks, routing, drop (0.81% VDD, 0.90% VSS) and DRC among them, and failed
its rebuilt check on the two Liberty views (section 6), as expected once the
routed array had changed. With --record it wrote its figures to
runs/signoff.csv, which is committed. The run ended with exit 2 after
4 h 49 min, and its largest process used 22.2 GB (release 1.2: 3 h 13 min,
22.3 GB). Its summary read as follows.

::

    pass signoff eca_tile     exit 0    SIGNOFF PASS eca_tile: 27 passed
    pass scan chains, tile    exit 0
    pass four-state reset     exit 0
    pass latency bounds       exit 0
    FAIL signoff eca_array    exit 1    SIGNOFF FAIL eca_array: 28 passed; failed: rebuilt
    pass flat timing          exit 0    PASS  flat timing
    pass routed workload      exit 0
    FAIL scan chains, array   exit 143
    pass floorplan            exit 0    PASS

Two faults of the run's handling stand against it. The release-bar runs
below were started in a second clone at f1fb2c4 whose build folder was a
link to this run's, and ``make picture-array picture-route-array`` was run
there. Each stage's record holds its command line, which names the clone's
own flow folder, so that make ran the array's floorplan, grid, placement,
stitch and tree stages again in the shared folder, and the run's own
``make scan-check-array`` step then did the same. That step was stopped
(exit 143) in its tree stage. The databases from global route to eco_vt,
the netlist, SPEF and GDS were not touched (their times precede the
reruns). The scan check was run by hand on build/eca_array/eco_vt.v with
the chain file, which equals release 1.2's, and passed on all eight chains
(300 bits each). The extra stages also took memory, and the kernel killed
the router check of the release-bar array run (openroad exit -9). Second,
neither clone stood beside the locked limits, so the lock check of both
levels found nothing to compare (N/A).

8. Release-Bar Runs at f1fb2c4
==============================

``signoff run --release`` ran at each level in the clone at f1fb2c4 on the
same build. The tile's run ended in SIGNOFF PASS (28 checks). The array's
run ended in SIGNOFF FAIL on the routing check alone, whose router was
killed for memory. Every other check passed, rebuilt and record included.
Its figures are given in the following table beside release 1.2's.

================================  ==============  ==============  ==============
Figure                            Margin          Round 1.3       Release 1.2
================================  ==============  ==============  ==============
Setup, SS (sign-off)              +10 ps          +17.41 ps       +13.40 ps
Hold, FF (sign-off)               +3 ps           +4.06 ps        +4.17 ps
Setup, SS (flat timing)           +10 ps          +17.41 ps       +13.40 ps
Hold, FF (flat timing)            +3 ps           +4.00 ps        +4.17 ps
Slew, SS                          304 ps          299.5 ps        286.9 ps
Clock slew, TT                    57 ps           47.3 ps         46.4 ps
Port skew, SS                     55.6 ps         28.1 ps         31.7 ps
Crossbar table, worst entry       above 0         +24.6 ps        +39.03 ps
Routed workload                   570 cycles      not read        570 cycles
Power, TT, sign-off               none            143.08 mW       143.01 mW
IR drop, VDD / VSS                2.6%            0.81% / 0.90%   1.01% / 0.97%
Cell area                         none            7,649 um2       7,606 um2
Wire length                       none            825,349 um      821,610 um
Mutants, all / control            85% / 70%       90% / 95%       93% / 95%
================================  ==============  ==============  ==============

A release run accepts no --only, so the router check was not run again at
the release bar. The sign-off run of section 7 passed it at its own bar on
the same database.

These runs did not release round 1.3. The release needed a clean-checkout
``make signoff`` of one commit whose committed views are those of its own
build, run alone on the machine from a clone that stands beside the locked
limits and with a build folder of its own, then the release runs on that
build. That run, of commit 6f3eb09, rebuilt every view equal to the
committed one and passed at the release bars at both levels
(array_signoff_clean_4, runs/release_1_3.rst). A build
folder serves one checkout only: each stage's record holds its command
line, which names the checkout's flow folder, so another checkout reruns
every stage in it.
