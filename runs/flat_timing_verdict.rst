.. ===========================================================================
.. flat_timing_verdict.rst    Crossbar table verdict on the release 1.3 layout
.. ===========================================================================

===================================================
Crossbar Table Verdict on the Release 1.3 Layout
===================================================

1. Change
=========

The requirements ask for a crossbar slack table in which every entry is
positive. flow/flat_timing.py passed the table when its worst entry was 0 ps
or more, so a table with a worst entry of exactly 0 ps would have passed.
From commit dd3c73e the table passes only when its worst entry is above
0 ps. The change is in the verdict alone. The sessions, the reports and the
table are made as before, and no layout, constraint or limit changed.

2. Run on the Release Layout
============================

The release 1.3 build did not survive on the development machine, so the
release layout was made again. ``make signoff`` ran from a clean clone of
commit dd3c73e with an empty build folder of its own, from 15:04 (run
array_signoff_clean_5). Apart from flow/flat_timing.py, that commit holds the
design and flow files of release 1.3 (6f3eb09). The rebuild gave the
release's figures at every stage of the array (global route -49.1 ps and
+3.7 ps, detailed route -3.9 ps and -8.7 ps, ECO +17.4 ps at SS and
+4.1 ps at FF), and every committed view of both levels equals the rebuilt
one byte for byte. The flat timing below therefore ran on the release
database.

Flat timing (``make flat-timing``, step 21 of the run) ended with exit 0 at
19:12. Its crossbar and overall verdicts were:

::

    PASS  crossbar table               12 positions, worst request +24.55 ps at tile 3, response +114.49 ps at tile 0, other channels +286.94 ps at tile 5, 0 crossbar paths negative
    PASS  flat timing

The generated table equals runs/crossbar_slack.rst below its header, entry
for entry. Every other verdict of the six sessions passed with the release
figures (functional hold +4.00 ps at FF, shift-mode hold with ``scan_en``
free +10.26 ps at SS and +4.00 ps at FF).

3. Bad Input
============

The stored reports of that flat timing run were judged again without new
STA sessions, by a scratch script outside the repository that imports
flow/flat_timing.py and replaces its session runner with one that returns
the stored reports. In one copy the slack of the worst crossbar stage
(``tiles_3_tile_arbitration``, +24.55 ps) was set to 0.00 ps. The results
are given in the following table.

=====================  ==============  =====================  =======================
Reports                Worst entry     Verdict before change  Verdict from dd3c73e
=====================  ==============  =====================  =======================
As stored              +24.55 ps       not run                PASS
Worst stage at 0 ps    +0.00 ps        PASS                   FAIL (1 check failed)
=====================  ==============  =====================  =======================

The failing line was::

    FAIL  crossbar table               12 positions, worst request +0.00 ps at tile 3, response +114.49 ps at tile 0, other channels +286.94 ps at tile 5, 0 crossbar paths negative
    FAIL  flat timing (1 checks failed)

4. Not Checked
==============

The table's section of paths with negative slack still lists only paths
below 0 ps, so a path of exactly 0 ps would be named by the failing verdict
line alone, not listed there.
