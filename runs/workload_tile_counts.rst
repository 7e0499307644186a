.. ===========================================================================
.. workload_tile_counts.rst    Sustained workload at 12, 14 and 16 tiles
.. ===========================================================================

==========================================
Sustained Workload at 12, 14 and 16 Tiles
==========================================

1. Result
=========

The RTL of release 1.3 (unchanged up to commit dd3c73e) was simulated with
the sustained workload at NUM_TILES of 14 and 16, to give the figures of the
specification, sections 1 and 4. At 16 tiles with every tile programmed a
batch takes 655 cycles, over the 640-cycle target. At 14 tiles it takes 588
cycles. The 12-tile figure of 570 cycles is the sign-off bench check of the
release 1.3 run. Only 12 and 14 tiles therefore meet the target.

The batch period at each count is given in the following table. The period
is the largest interval between the last scores of successive batches, over
every pair, as the testbench's workload run prints it (``FIGURE
batch_cycles``).

=========  ================  ==============  ==========
NUM_TILES  Tiles programmed  Cycles a batch  Bench
=========  ================  ==============  ==========
12         12                570             BENCH PASS
14         14                588             BENCH PASS
16         16                655             BENCH FAIL
16         12                558             BENCH PASS
=========  ================  ==============  ==========

The last row programs tiles 0 to 11 of 16 and leaves four tiles empty. It is
not the sustained workload as the specification, section 12, defines it.

The 16-tile run fails on its batch interval and on nothing else::

    batch 1: 512 scores, complete at cycle 3037, 655 cycles after the previous one
    ...
    batch 7: 512 scores, complete at cycle 6967, 655 cycles after the previous one
    FIGURE batch_cycles 655
    BENCH FAIL cycle 7368: workload: batch interval 655 cycles exceeds 640

At 14 tiles every interval after the first batch is 588 cycles, and the run
ends with ``BENCH PASS``.

2. Method
=========

The testbench and the case generator are written for 12 tiles, so each run
used copies made outside the repository. The cases came from
``write_case`` of model/gen_cases.py with its ``NUM_TILES`` set to the count
and ``CASES`` set to a scratch folder, with the stream
``workload.stream(8, N)`` of model/workload.py (``workload.stream(8, 12)``
for the last row). The copy of tb/eca_array_tb.sv had ``TILES`` set to the
count and the ``dut`` instance given ``#(.NUM_TILES(N))``. It was built with
the Verilator command of tests/latency/run.sh (the RTL files of
flow/common/rtl_files.py, tb/fakeram_256x64.sv and the cell models of
flow/eca_array/workload_saif.sv) and run with ``+test=workload`` and
``cnt_valid`` and ``score_ready`` held high, as that run does. Every score of
every run was checked against the reference model at the given count.

3. Not Run
==========

The placement of the OUTs was not varied in these runs. No layout was made
at 14 or 16 tiles, so the counts are judged on the RTL alone.
