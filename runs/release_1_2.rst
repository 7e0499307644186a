.. ===========================================================================
.. release_1_2.rst    Release 1.2 runs of both levels
.. ===========================================================================

=====================
Release 1.2 Sign-off
=====================

1. Design
=========

Release 1.2 hands the core tile (unchanged since release 1.0) and the
array built by the flow of commit 7ee1bb7 to chip integration. Against
release 1.1 the array closes in its first detailed route within a few
picoseconds, and its ECO routes only the nets that it touches, with every
other wire kept (runs/eca_array_first_route.rst). Both levels were built
and judged by one ``make signoff`` from a clean checkout, then by
``signoff run --release`` at each level on the same build.

2. Clean-Checkout Run
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
7ee1bb7, with an empty build folder and HOME, on the development machine
(15 cores, 47 GB), from 11:45 to 14:59. It ended with exit 0 in 3 h 13 min
(11,601 s), and its largest process used 22.3 GB. Every step passed:

::

    pass signoff eca_tile     exit 0    SIGNOFF PASS eca_tile: 28 passed; not ap
    pass scan chains, tile    exit 0
    pass four-state reset     exit 0
    pass latency bounds       exit 0
    pass signoff eca_array    exit 0    SIGNOFF PASS eca_array: 30 passed; not a
    pass flat timing          exit 0    PASS  flat timing
    pass routed workload      exit 0
    pass scan chains, array   exit 0
    pass floorplan            exit 0    PASS

With --record, the record check of each level wrote its figures to
runs/signoff.csv instead of comparing them, and those figures were
committed (aacbebe). The committed views equalled the rebuilt ones at
both levels. The stage times are given in the following table beside
release 1.1's clean-checkout run (clone of 39c9237, another machine) and
the clean-checkout run of 3ec0e7e on this machine.

============================  ==============  ==============  ==============
Stage                         7ee1bb7         3ec0e7e         1.1, 39c9237
============================  ==============  ==============  ==============
Tile, build to views          45 min          3,385 s         1 h 36 min
Tile detailed route           2,330 s         2,892 s         5,042 s
Array global route            2,872 s         3,787 s         2,109 s
Array detailed route          2,907 s         3,119 s         6,123 s
Array ECO, route              986 s           732 s           6,053 s
Array built to views          2 h 26 min      not kept        not kept
Whole run                     11,601 s        14,098 s        28,024 s
Largest process               22.3 GB         20.7 GB         20.1 GB
============================  ==============  ==============  ==============

The ECO touched 244 cells and 480 nets, held 43 nets of more than 16
pins over touched cells, released 399, extended 49 line ends for the
corner spacing to held wires, and kept every one of the 60,672 untouched
wires.

3. Figures Against Release 1.1
==============================

The array's figures from the clean-checkout run are given in the
following table beside release 1.1's. The hand-off margins are those of
this release: setup at least +10 ps at SS, hold at least +3 ps at FF,
slew at most 304 ps at SS and clock slew at most 57 ps at TT.

================================  ==============  ==============  ==============
Figure                            Margin          Release 1.2     Release 1.1
================================  ==============  ==============  ==============
Setup, SS (sign-off)              +10 ps          +13.40 ps       +11.02 ps
Hold, FF (sign-off)               +3 ps           +4.17 ps        +3.09 ps
Setup, SS (flat timing)           +10 ps          +13.40 ps       +11.02 ps
Hold, FF (flat timing)            +3 ps           +4.17 ps        +0.25 ps
Slew, SS                          304 ps          286.9 ps        319.8 ps
Slew, FF                          320 ps limit    299.5 ps        not kept
Clock slew, TT                    57 ps           46.4 ps         53.2 ps
Port skew, SS                     55.6 ps         31.7 ps         42.2 ps
Crossbar table, worst entry       above 0         +39.03 ps       +16.21 ps
                                                  (tile 6)        (tile 10)
Routed workload                   570 cycles      570 cycles      570 cycles
Power, TT, sign-off               none            143.01 mW       141.65 mW
IR drop, VDD / VSS                2.6%            1.01% / 0.97%   1.01% / 0.97%
Cell area                         none            7,606 um2       7,224.9 um2
Wire length                       none            821,610 um      795,770 um
================================  ==============  ==============  ==============

The cell area grew by 5% through the repeaters on the long spine-to-tile
nets and the hold buffers of global route. The tile's figures are those
of release 1.1.

4. Release Runs
===============

Both release runs ran at commit aacbebe (the recorded figures of the
clean-checkout run) in the clean-checkout run's build, side by side, from
15:03. The tile's run (``signoff run signoff/eca_tile.toml --release -j 4
--out build/release_tile``, 930 s) ended as follows.

::

    PASS  drc          3 of 3 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 930 s
    figures: bench_batch_cycles=570 ... cell_area_um2=4709.5 ... power_mw=5.4091
      period_ns=1.111 setup_slack_ns=0.026287 ...
    SIGNOFF PASS eca_tile: 29 passed; not applicable: frozen, macros, antenna,
      levels, faults

The array's run (``signoff run signoff/eca_array.toml --release -j 10
--out build/release_array``, 3,452 s) ended as follows.

::

    PASS  drc          3 of 3 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 3154 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_batch_cycles=570 synth_cells=43883 die_area_um2=1.772e+05
      core_area_um2=1.772e+05 cell_area_um2=7606 wire_length_um=8.2161e+05
      power_mw=143.01 period_ns=1.111 setup_slack_ns=0.013397
      hold_slack_ns=0.004167 timed_endpoints=29984 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS eca_array: 31 passed; not applicable: frozen, antenna, faults

Every other check of both runs passed as well, lock included. The record
checks held every figure to those of the clean-checkout run.

5. Release Notes
================

Release 1.2 contains the RTL of both levels (unchanged since release 1.0),
the testbenches and checks, the constraints by mode, the flow of both
levels with the array's tree, global-route and ECO stages of this round,
the sign-off configurations, the documents and the committed LEF and
Liberty views (views/). The array's views come from its ECO database
(eco_vt). signoff/pending is empty, and both levels end their release
runs in SIGNOFF PASS. The tag is release-1.2.

Not in this release: the ECO's route takes 986 s, of which the router's
two checks of the splice take about 5 min; a smaller ECO would take less.
The router's check names 12 markers of spacing between shapes of one
routed net, which the sign-off routing and DRC checks pass.
