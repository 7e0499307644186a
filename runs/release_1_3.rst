.. ===========================================================================
.. release_1_3.rst    Release 1.3 runs of both levels
.. ===========================================================================

=====================
Release 1.3 Sign-off
=====================

1. Design
=========

Release 1.3 hands the core tile (unchanged since release 1.0) and the
array built by the flow of commit 6f3eb09 to chip integration. It
corrects the array's hand-off (runs/eca_array_handoff.rst): the bumps
stand on one lattice wholly inside the die, the drop analysis is fed only
under bumps, the LEF leaves the keep-out open on M1 to M4, the clock tree
path arcs of the Liberty views bound every register and macro clock pin,
and the ECO logs give the slack of each corner alone. The RTL, the
constraints and the limits are those of release 1.2. Both levels were
built by one ``make signoff`` from a clean checkout and judged at the
release bars on that build.

2. Clean-Checkout Run
=====================

The clean checkout was a clone of commit 6f3eb09 beside the locked
limits, with an empty build folder of its own and an empty HOME, on the
development machine (15 cores, 47 GB), and nothing else ran on the
machine. ``make signoff SIGNOFF_FLAGS="--release --record"`` ran from
23:56 to 03:14 and built both levels to GDS and views in 2 h 38 min. It
ended with exit 2 in 3 h 18 min (11,861 s), and its largest process used
20.2 GB. Both sign-off runs stopped at once, because the command takes no
record in a release run:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every project check of that run passed (scan chains of both levels,
four-state reset, latency bounds, flat timing, routed workload and
floorplan). Every committed view equalled the rebuilt one, at the tile
(``make tile-views``) and at the array, where the LEF, both Liberty
views and both tables are byte for byte those committed in f1fb2c4 from
the clean-checkout run of e0b1437 (array_signoff_clean_3). The array was
rebuilt to the same figures at every stage (global route -49.1 ps and
+3.7 ps, detailed route -3.9 ps and -8.7 ps, ECO +17.4 ps at SS and
+4.1 ps at FF), so runs/signoff.csv, which the run of e0b1437 wrote,
was kept as the record.

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout
and build from 03:14 to 04:25. Every stage was up to date and none was
rebuilt (every stage printed "inputs unchanged, kept"), so it ran the
sign-off command at the release bars at both levels and every project
check again. It ended with exit 0 in
1 h 10 min (4,204 s) (largest process 16.6 GB). Every step passed:

::

    pass signoff eca_tile     exit 0    SIGNOFF PASS eca_tile: 29 passed; not ap
    pass scan chains, tile    exit 0
    pass four-state reset     exit 0
    pass latency bounds       exit 0
    pass signoff eca_array    exit 0    SIGNOFF PASS eca_array: 31 passed; not a
    pass flat timing          exit 0    PASS  flat timing
    pass routed workload      exit 0
    pass scan chains, array   exit 0
    pass floorplan            exit 0    PASS

The stage times are given in the following table beside release 1.2's
clean-checkout run (7ee1bb7) and that of e0b1437, on a machine of the
same size that this one has since replaced.

============================  ==============  ==============  ==============
Stage                         6f3eb09         e0b1437         1.2, 7ee1bb7
============================  ==============  ==============  ==============
Tile, build to views          46 min          not kept        45 min
Tile detailed route           2,385 s         not kept        2,330 s
Array clock tree              569 s           767 s           not kept
Array global route            3,544 s         4,798 s         2,872 s
Array detailed route          3,192 s         3,800 s         2,907 s
Array ECO, route              1,111 s         1,432 s         986 s
Array built to views          2 h 38 min      3 h 28 min      2 h 26 min
Whole run                     11,861 s        17,340 s        11,601 s
Release bars on the build     4,204 s         not run         3,452 s
Largest process               20.2 GB         22.2 GB         22.3 GB
============================  ==============  ==============  ==============

The release bars of 6f3eb09 ran as a second ``make signoff``, the tile's
phase before the array's, while those of release 1.2 ran the two sign-off
runs side by side.

The run of e0b1437 includes about 25 min of a scan check that was
stopped (runs/eca_array_handoff.rst, section 7). The cause of the longer
global route against 1.2's was not traced.

The ECO touched 353 cells and 712 nets, held 53 nets of more than 16 pins
over touched cells, released 620, extended 107 line ends for the corner
spacing to held wires, and kept every one of the 60,790 untouched wires.
The router's last check of the splice named 638 markers, 10 of them on
4 spliced nets and the rest on held nets only, and the sign-off routing
(0 violations) and DRC checks pass.

3. Figures Against Release 1.2
==============================

The array's figures from the release run are given in the following
table beside release 1.2's. The hand-off margins are those of release
1.2.

================================  ==============  ==============  ==============
Figure                            Margin          Release 1.3     Release 1.2
================================  ==============  ==============  ==============
Setup, SS (sign-off)              +10 ps          +17.41 ps       +13.40 ps
Hold, FF (sign-off)               +3 ps           +4.06 ps        +4.17 ps
Setup, SS (flat timing)           +10 ps          +17.41 ps       +13.40 ps
Hold, FF (flat timing)            +3 ps           +4.00 ps        +4.17 ps
Slew, SS                          304 ps          299.5 ps        286.9 ps
Slew, FF                          320 ps limit    295.3 ps        299.5 ps
Clock slew, TT                    57 ps           47.3 ps         46.4 ps
Port skew, SS                     55.6 ps         28.1 ps         31.7 ps
Crossbar table, worst entry       above 0         +24.55 ps       +39.03 ps
                                                  (tiles 3, 10)   (tile 6)
Routed workload                   570 cycles      570 cycles      570 cycles
Power, TT, sign-off               none            143.08 mW       143.01 mW
Power, routed workload, TT        none            119.56 mW       119.5 mW
IR drop, VDD / VSS                2.6%            0.81% / 0.90%   1.01% / 0.97%
Cell area                         none            7,649 um2       7,606 um2
Wire length                       none            825,350 um      821,610 um
Mutants, all / control            85% / 70%       93% / 95%       93% / 95%
Bumps, VDD / VSS                  none            132 / 147       102 / 102
Pad edge margin                   inside          4.5 um inside   5.54 um past
================================  ==============  ==============  ==============

The worst drop of both rails is at SRAM bank 6 (5.68 mV on VDD, 6.28 mV
on VSS). The crossbar table equals the one committed from the run of
e0b1437 (runs/crossbar_slack.rst). The tile's figures are those of
release 1.2, and its release run ended as follows.

::

    figures: bench_batch_cycles=570 synth_cells=29174 die_area_um2=7894
      core_area_um2=7701.8 cell_area_um2=4709.5 wire_length_um=1.4553e+05
      power_mw=5.4091 period_ns=1.111 setup_slack_ns=0.026287
      hold_slack_ns=0.007031 timed_endpoints=25274 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS eca_tile: 29 passed; not applicable: frozen, macros, antenna,
      levels, faults

The array's release run (``signoff run signoff/eca_array.toml -j 8
--release``, 3,330 s beside the project checks) ended as follows.

::

    PASS  ir           2 of 2 items passed, 2703 s
    PASS  drc          3 of 3 items passed, 2802 s
    PASS  routing      6 of 6 items passed, 3330 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_batch_cycles=570 synth_cells=43883 die_area_um2=1.772e+05
      core_area_um2=1.772e+05 cell_area_um2=7649.1 wire_length_um=8.2535e+05
      power_mw=143.08 period_ns=1.111 setup_slack_ns=0.01741
      hold_slack_ns=0.00406 timed_endpoints=29984 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS eca_array: 31 passed; not applicable: frozen, antenna, faults

Every other check of both runs passed as well, lock included. The record
checks held every figure to runs/signoff.csv, which the clean-checkout run
of e0b1437 wrote. The layout pictures made from this build
(``make picture-array picture-route-array``) are byte for byte those
committed from the run of e0b1437, so runs/eca_array_place.png and
runs/eca_array_route.png stand for release 1.3.

4. Release Notes
================

Release 1.3 contains the RTL of both levels (unchanged since release
1.0), the testbenches and checks, the constraints by mode, the flow of
both levels, the sign-off configurations, the documents and the
committed LEF and Liberty views (views/). Against release 1.2 it changes
the array's power grid and bumps, its LEF, its Liberty clock tree path
arcs, the ECO logs and the floorplan check, as listed in section 1. The
array's views come from its ECO database (eco_vt). signoff/pending is
empty, and both levels end their release runs in SIGNOFF PASS. The tag is
release-1.3.

Not in this release: the array's GDS holds the SRAM as an empty cell,
because the kit provides no layout for fakeram_256x64, and the Liberty
views of both levels carry no derate (Silkweed-ECA Integration Notes,
section 10).
