.. ===========================================================================
.. release_1_1.rst    Release 1.1 runs of both levels
.. ===========================================================================

=====================
Release 1.1 Sign-off
=====================

1. Design
=========

Release 1.1 hands the core tile (tile_final_2) and the array after its ECO
stage (array_eco_vt_1) to chip integration with the views of make views.
Each level was judged with ``signoff run --release``, which applies the
release bars and compares the figures with runs/signoff.csv. Against
release 1.0 it closes the array's hold at FF, output slew at SS and clock
slew at TT (runs/eca_array_eco.rst).

2. Core Tile
============

The tile's release run (``signoff run signoff/eca_tile.toml --release -j 3
--out build/release_tile``, at commit cd038dc, with the
tile unchanged since release 1.0, 1,009 s) ended as follows.

::

    PASS  lvs          7 of 7 items passed, 76 s
    PASS  slack        30 of 30 items passed, 167 s
    PASS  equiv        5 of 5 items passed, 215 s
    PASS  rtl          5 of 5 items passed, 780 s
    PASS  clocks       10 of 10 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1005 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_batch_cycles=570 ... cell_area_um2=4709.5 ... power_mw=5.4091
      period_ns=1.111 setup_slack_ns=0.026287 hold_slack_ns=0.007031
    SIGNOFF PASS eca_tile: 29 passed; not applicable: frozen, macros, antenna,
      levels, faults

The other 20 checks (lock, rebuilt, placement, structure, size, design,
parasitics, electrical, corners, crossings, grid, routing, bench, power,
coverage, ir, constrained, exceptions, sdc, goals) passed as well.

3. Array
========

The array's release run (``signoff run signoff/eca_array.toml --release -j 6
--out build/release_array``, at commit 9520e30 on array_eco_vt_1, after the
whole run with --record, 04:08 to 04:55) ended as follows.

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 248 s
    PASS  rtl          7 of 7 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 970 s
    PASS  electrical   13 of 13 items passed, 1569 s
    PASS  slack        36 of 36 items passed, 1573 s
    PASS  ir           2 of 2 items passed, 2239 s
    PASS  clocks       10 of 10 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2392 s
    PASS  routing      6 of 6 items passed, 2812 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_batch_cycles=570 synth_cells=43883 die_area_um2=1.772e+05
      core_area_um2=1.772e+05 cell_area_um2=7224.9 wire_length_um=7.9577e+05
      power_mw=141.65 period_ns=1.111 setup_slack_ns=0.011023
      hold_slack_ns=0.003086 timed_endpoints=29984 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS eca_array: 31 passed; not applicable: frozen, antenna, faults

The other 19 checks (lock, size, structure, design, equiv, bench, coverage,
placement, grid, lvs, crossings, macros, power, parasitics, corners,
exceptions, constrained, sdc, goals) passed as well. The levels check read
the tile's release run of section 2.

4. Release Notes
================

Release 1.1 contains the RTL of both levels (unchanged since release 1.0),
the testbenches and checks, the constraints by mode, the flow of both
levels with the array's ECO stage (eco.tcl, eco_clock.tcl, eco_common.tcl,
eco_route.tcl, eco_vt.tcl), the sign-off configurations, the documents and
the committed LEF and Liberty views (views/). Its routed databases are
tile_final_2 and array_eco_vt_1. Both levels end their release runs in
SIGNOFF PASS, and signoff/pending is empty. The project's checks pass on
the same databases: flat timing of the routed hierarchy with the crossbar
table (worst entry +16.2 ps), the scan chains, the routed workload (570
cycles a batch), the latency bounds and the floorplan check.

Not in this release: a run of ``make signoff`` as one command from a clean
checkout, so its wall time is not measured. The worst output slew at SS
(319.8 ps against 320 ps) and the worst flat hold at FF (+0.25 ps) pass
with almost no margin.
