.. ===========================================================================
.. eca_array_eco.rst    ECO round on the routed array (array_eco_3)
.. ===========================================================================

==================================
ECO Round on the Routed Array
==================================

1. Starting Point
=================

The routed array array_final_3 (flow at commit 3a2aa30) met setup at every
corner and missed three classes in its whole sign-off run: hold at FF
(-18.9 ps, 33 endpoints), output slew at SS (8 pins, worst 386.3 ps) and
clock slew at TT (124.0 ps against 60 ps on 59 pins). Flat timing of the
routed hierarchy missed hold at FF by 15.26 ps. This round repairs the
routed database in the ECO stage (make eco-array) and keeps the placement
and clock tree of array_final_3 for every cell it does not touch. The
stage's scripts are flow/eca_array/eco.tcl, eco_clock.tcl, eco_common.tcl
and eco_route.tcl.

2. Causes
=========

2.1 Port Budgets Read Before the Parasitics
-------------------------------------------

The SDC takes its port budgets from the register nearest the mean clock
arrival (at_mean_arrival) at the moment it is read. The flow's final
session read the SDC before the extracted parasitics, so its reference was
sfu0.queues[5].queue.head_data[11], whose early clock arrival at FF is
376.4 ps, while sign-off, which reads the parasitics first, took
sfu0.sfu.s4_coef0[22] at 341.2 ps. The flow's own report therefore showed
the score_data outputs as hold misses (-17.0 ps) and the scan_in ports as
met (+16.4 ps at tiles[0].tile/scan_in[1]), the other way round from
sign-off, whose worst path is exactly that scan_in port at -18.9 ps.

A session with the same database and extraction, and the SPEF read before
the SDC (build/eco_try/hold3.tcl, not committed), listed the same 33
endpoints as sign-off, worst -18.9 ps at tiles[0].tile/scan_in[1]: the
project's extraction and sign-off's agree on these paths. final.tcl,
abstract.tcl and the ECO sessions now read the parasitics first. The
global route stage already read the SDC a second time after its first
estimate, so its hold repair had the right reference for its own
parasitics; the miss at the scan_in ports came from detailed routing
moving the arrivals after that.

2.2 Clock Slew at TT
--------------------

Twelve clock nets hold the 59 pins over 60 ps at TT. A session at SS gave
the slew of every clock pin; the ratio of TT to SS slew was 0.64 to 0.97
over the pins above 40 ps, and every pin over 60 ps at TT was over 60 ps at
SS, so the ECO takes the nets with a pin over 63 ps at SS:

==========================================  ======  =================================
Net                                         Sinks   Cause
==========================================  ======  =================================
clknet_leaf_115 (spine register tree)       20      two groups 140 um apart (xbar
                                                    lane registers, sfu1 stage-3
                                                    coefficients, seven of them
                                                    SDFHx4), one BUFx8 between
clknet_leaf_68, 162, 40, 131, 177           9-21    leaves spanning 55 to 121 um
tile_clock_3, 4, 5, 9, 10, 11               4 + 1   four lockup latches 103 to
                                                    110 um from the tile clock
                                                    buffer, on the tile's clock
                                                    net
==========================================  ======  =================================

A register leaf is split in two by position and the far group gets a copy
of the leaf buffer, driven from the same parent net, so that the sinks keep
their depth in the tree. The latches get a BUFx4f beside them, driven from
the tile clock net.

The split makes the split sinks' clock arrive earlier, since the slow
leaves had also been late: up to 66 ps at FF for leaf 115 with the new nets
left without any wire (build/eco_try/lat.tcl). With a wire load from each
changed net's pin box at 0.18 fF/um, the session's worst hold went from
-18.6 ps to -37.9 ps after the clock edits, at flops fed from the split
leaves. The hold repair after the clock edits covers those paths.

2.3 Hold Margin at the Tile Pins
--------------------------------

Flat timing of array_final_3 read tile 0's out_credit pin 9.1 ps worse than
the array session with the tile's Liberty view did (-15.26 ps against
-6.2 ps). The ECO session sets the hold uncertainty at the tile clock pins
to 20 ps instead of the SDC's 8 ps while it repairs hold, so that the tile
pins get 12 ps more margin than the rest. The committed SDC is unchanged.

2.4 Detailed Route of the Edits
-------------------------------

The first version routed the clock edits alone before the repairs
(array_eco_2), with only the touched nets and their neighbours' nets
removed. The router reworked the whole die anyway (1,171 violations after
its first pass for 12 new cells) and stopped after 35 minutes, in its third
pass, with DRT-1231 (no access point) on gather.queues[6].queue.head_data[16]
SI, 114 um from any edit. The stage now removes every signal wire and the
router redoes the array from the global route's guides, as the first route
of array_final_3 did from the same guides.

2.5 Vt Swaps After the Route
----------------------------

The routed ECO database kept six output pins over the slew limit at SS,
all drivers of long spine nets into the tiles' cfg_data and ctr_rsp_data
pins (160 to 270 um, 40 to 63 fF of wire, worst 366.7 ps at place12246/Y).
repair_design in the ECO session reported 9 violations and mended 7 nets,
but not these: the session had no estimate for the nets it examined
(EST-0027) and judged them on wire-load models. Three scan links in the
loader stayed within 2 ps of hold at FF (worst -0.3 ps,
loader_input.input_data[36] to input_data[61] SI through a hold buffer of
the slowest flavour). A last stage (eco_vt.tcl) swaps cells between the
kit's Vt flavours, which share their layout, so that no wire changes: the
six drivers from R to L, the three launching flops from L to R.

The swap session loads SS and FF together, and after replace_cell its
setup report read -2809.1 ps, which a fresh session on the written
database, with both corners or with SS alone, does not show (+11.0 ps).
The stage therefore reads the setup slack through each candidate cell
before any swap and allows a step to a slower flavour only where that slack
exceeds 10 ps by 30 ps a step; the three flops had 699.1 to 738.3 ps. The
first version of the stage read the setup after each swap instead; the
version with the guard read first wrote the same netlist and DEF
(array_eco_vt_1). Hold is judged in the same session after the swaps, and
the figures of section 4 come from fresh sessions and from sign-off.

3. Runs
=======

The runs of this round are given in the following table. The figures of
each stage are those of its own log; the checks at one corner are sessions
at SS or FF alone on the written database, with the SPEF read before the
SDC (build/eco_try, not committed).

==================  ==========================================================
Run                 Result
==================  ==========================================================
array_final_3       final stage rerun with the SDC read after the SPEF: hold
                    -18.6 ps at FF (before: -17.0 ps on the score_data
                    outputs), setup +0.0 ps, database unchanged
array_eco_1         edits and repairs in one session, the new clock nets
                    without wire: 187 hold endpoints, worst -39.2 ps, 254
                    hold buffers; stopped before routing, because the split
                    leaves' arrivals rested on no wire
array_eco_2         clock edits alone, routed with only the touched and
                    neighbouring nets removed: 1,171 violations after the
                    first pass, stopped with DRT-1231 after 2,106 s
array_eco_3         clock edits with wire loads, repair_design (2 resized,
                    1 buffer), setup (1 Vt swap), hold (191 endpoints, 258
                    buffers); full detailed route from the guides, 0
                    violations after 7 passes (16,233 after the first),
                    3,015 s; setup +11.0 ps, hold -0.3 ps at FF, 6 slew pins
                    at SS; TT clock slew worst 53.2 ps, none over 60 ps
array_eco_vt_1      6 slew and 3 hold Vt swaps: at SS alone setup +11.0 ps
                    and no slew or capacitance violation, at FF alone hold
                    +3.1 ps
==================  ==========================================================

4. Results
==========

The figures of the routed array before and after this round are given in
the following table. The sign-off figures come from the whole runs on each
database, the flat figures from make flat-timing.

==================================  =======================  =======================
Quantity                            array_final_3            array_eco_vt_1
==================================  =======================  =======================
Setup, SS (sign-off)                +0.034 ps                +11.0 ps
Setup, SS (flat hierarchy)          +0.03 ps                 +11.02 ps
Hold, FF (sign-off)                 -18.9 ps, 33 endpoints   +3.1 ps
Hold, FF (flat hierarchy)           -15.26 ps                +0.25 ps
Slew over 320 ps at SS              8 pins, worst 386.3 ps   none, worst 319.8 ps
Clock slew at TT                    124.0 ps, 59 pins over   53.2 ps, none over
Port skew at SS                     40.7 ps                  42.2 ps
Crossbar table, worst entry         +11.9 ps (request,       +16.2 ps (request,
                                    tile 10)                 tile 10)
Cell area (sign-off)                7,204.2 um2              7,224.9 um2
Power (sign-off, TT)                141.62 mW                141.65 mW
Static drop VDD / VSS               1.01% / 0.97%            1.01% / 0.97%
Routed workload                     570 cycles, 118.0 mW     570 cycles, 118.1 mW
Scan chains (shift check)           10,094 to 10,101 flops   10,094 to 10,101 flops
==================================  =======================  =======================

4.1 Whole Sign-off Runs
-----------------------

The first whole run on array_eco_vt_1 (``signoff run signoff/eca_array.toml
-j 5``, commit 9a2fb3a, 02:30 to 03:23) ended as follows.

::

    PASS  drc          3 of 3 items passed, 3183 s
    FAIL  electrical   13 of 14 items passed, 2202 s
            fail pending/*: nothing fails under the pending row eca_array:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 2204 s
            fail pending/*: nothing fails under the pending row eca_array:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 2733 s
            fail pending/*: nothing fails under the pending row eca_array:clocks: remove the row
    SIGNOFF FAIL eca_array (not signed off): 27 passed; failed: slack, clocks,
      electrical; not applicable: frozen, antenna, faults, record

The pending rows were removed (commit 07629e1), and the run with --record
followed on the same database.

The run with --record (``signoff run signoff/eca_array.toml --record -j
5 --out build/signoff_rec``, commit 07629e1, 03:17 to 04:08) ended as
follows.

::

    PASS  lvs          7 of 7 items passed, 925 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  electrical   13 of 13 items passed, 1754 s
    PASS  slack        36 of 36 items passed, 1754 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  clocks       10 of 10 items passed, 2549 s
    PASS  routing      6 of 6 items passed, 3020 s
    PASS  drc          3 of 3 items passed, 3212 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_batch_cycles=570 synth_cells=43883 die_area_um2=1.772e+05
      core_area_um2=1.772e+05 cell_area_um2=7224.9 wire_length_um=7.9577e+05
      power_mw=141.65 period_ns=1.111 setup_slack_ns=0.011023
      hold_slack_ns=0.003086 timed_endpoints=29984 exceptions=2
      excepted_endpoints=0
    SIGNOFF PASS eca_array: 30 passed; not applicable: frozen, antenna,
      faults, record

The other 21 checks (lock, rebuilt, size, structure, design, equiv, bench,
coverage, gatesim, placement, rtl, grid, crossings, macros, corners,
parasitics, power, exceptions, constrained, sdc, goals) passed as well.
The project's checks on the same database passed: make flat-timing (setup
+11.02 ps, hold +0.25 ps, crossbar table all positive), make
scan-check-array (eight chains, 300 bits each), make workload-routed (570
cycles a batch, 118.1 mW at TT), make latency-check and make
check-floorplan.

5. Margins and Weaknesses
=========================

* The worst output slew at SS, 319.8 ps at place12221/Y against 320 ps,
  and the worst flat hold at FF, +0.25 ps from tile 3's
  control.sfu_req_data[15] into its spine port, pass with almost no margin.
* The hold repair margin at the tile pins (20 ps uncertainty in the ECO
  session) rests on one measured difference between flat timing and the
  tile's Liberty view (9.1 ps at tile 0's out_credit).
* The clock split made the split leaves' sinks earlier; the tree was not
  balanced again, and the repairs after the split absorbed the skew it made.
* The ECO stage removes and redoes every signal wire (50 minutes), since
  the incremental route stopped on DRT-1231; any later ECO costs the same.
* ``make signoff`` has not been run as one command from a clean checkout.
