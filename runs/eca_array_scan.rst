.. ===========================================================================
.. eca_array_scan.rst    Array scan chains, lockup latches and shift check
.. ===========================================================================

==================
Array Scan Chains
==================

1. Scan Chains
==============

1.1 Design
----------

The array has eight chains. Chain ``4r+j`` enters at ``scan_in[4r+j]`` on
the west edge, passes through chain ``j`` of the six tiles of row ``r`` from
west to east, as the RTL connects them, and then through one eighth of the
spine's own scan flops to ``scan_out[4r+j]`` on the east edge. The stitch
stage (``make stitch-array``, flow/eca_array/stitch.tcl) starts from the
placed database. It traces each chain from its input port buffer through the
tiles to its output port buffer, so the tile order is that of the netlist.
It writes stitch.odb, which the clock tree stage takes, the netlist
stitch.v and the chain list scan_chains.txt.

The 5,988 spine flops are cut into eight stripes of equal count by height.
Each chain takes the stripe of the same rank as its ``scan_out`` pin on the
east edge. It enters the stripe from the last tile of its row, runs west
along the half of the stripe nearer that tile and comes back east along the
other half to the port buffer of ``scan_out``, which is kept. SE of every
spine flop joins the net behind the ``scan_en`` port buffer, which already
feeds the tiles and the 83 clock-gate test enables, and repair_design
buffers it. The 749 tie cells that held SE and SI low since the scan swap
drive nothing afterwards and are removed.

The chains of the run are given in the following table. Each tile chain
holds 1,549 flops, or 1,550 for tile chain 3.

=====  ====  ==========  ===========  ======  ==========================================
Chain  Row   Tile chain  Spine flops  Total   Last spine flop
=====  ====  ==========  ===========  ======  ==========================================
0      0     0           749          10,043  columns[5].spine_column.tile_sfu_rsp_data[7]
1      0     1           748          10,042  tiles[5].spine_port.sfu_req_data[10]
2      0     2           749          10,043  sfu1.queues[2].queue.head_data[21]
3      0     3           748          10,048  sfu1.sfu.s4_square_low[7]
4      1     0           748          10,042  gather_output.score_data[50]
5      1     1           749          10,043  gather.queues[11].queue.tail_data[34]
6      1     2           749          10,043  gather_output.score_data[23]
7      1     3           748          10,048  sfu1.queues[5].queue.tail_data[32]
=====  ====  ==========  ===========  ======  ==========================================

Every SDFHx flop shifts through QN, so a chain inverts when its flop count
is odd (chains 0, 2, 5 and 6).

1.2 Lockup Latches
------------------

A DLLx1_ASAP7_75t_L latch, open while its clock is low, follows every tile
on every chain, 48 in all. Latch ``scan_lockup_<c>_<n>`` of chain ``c``
takes ``scan_out`` of the ``n``-th tile of the row (``n`` = 0 to 5). For
``n`` = 0 to 4 it drives ``scan_in`` of the next tile, and for ``n`` = 5 the
first spine flop of the chain. Its clock is the net on the launching tile's
``clk`` pin, and it is placed on the spine side of the tile's ``scan_out``
pin. After legalization every latch stands within 1.9 um of that pin.

The latches are needed because the last flop of a tile chain takes the
clock through the tile's own tree, about 250 ps after the tile pin at SS
(Core Tile Back End and First Sign-off, section 3), while the first flop of
the next tile and the spine flops take it at other points of the top tree.
A latch clocked at the launching tile's pin closes before the new bit
leaves the tile and holds the old one until the falling edge. The receiving
flop can then take its edge at any time in that half period, so none of
these links needs hold buffers for the skew between tiles or between a
tile and the spine. Note that the latch must stay on the launching tile's
clock branch through the clock tree stage. A latch that the tree balanced
like a spine flop would close as late as the tile's last flop launches, and
its link would be a plain hold check again.

1.3 Stitch Run
--------------

The first stitch ran only repair_design after the chains were connected,
and lost 86 ps of setup. In its lane the chain jumps 76 um west from
sfu0.sfu.s2_position[6] to loader_input.tail_data[24], across a stretch of
the spine without flops of that stripe. The wire loaded the QN of the SFU
flop, which also starts the worst functional path of the squarer:

::

    sfu0.sfu.s2_position[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   15.9 fF  158.0 ps slew
    sfu0.sfu.s3_square[12]$_DFF_P_/D                           -84.2   slack (VIOLATED)

The links total 15.5 mm. Half of them are under 1.5 um, but about 50 exceed
30 um, because each chain runs the length of the spine twice. The stage now
repairs setup again with a margin of 5 ps before legalization. That took
171 resized cells and 4 buffers. The figures are given in the following
table (SS, parasitics estimated from placement, ideal clocks).

=========================  ===========  ==============  ==================
Quantity                   place        stitch, first   stitch, repaired
=========================  ===========  ==============  ==================
Worst setup slack          +2.0 ps      -84.2 ps        +5.1 ps
Total negative slack       0            -986.0 ps       0
Worst hold slack           --           +35.2 ps        +30.9 ps
Cells                      47,710       47,107          47,109
Cell area                  6,257.3 um2  6,274.6 um2     6,275.8 um2
SLVT share                 7.6%         7.7%            8.0%
=========================  ===========  ==============  ==================

repair_design added 98 buffers on 17 nets, 80 of them on the scan enable
tree. Legalization moved cells by at most 5.4 um.

1.4 Shift Check
---------------

The check (``make scan-check-array``, tests/scan_check_array.py) simulates
the stitched netlist of the array in Icarus with the kit's cell models, as
the tile's check does (L and SL cells as their RVT twins, every SI pin read
through a 100 ps net delay). The project's own SRAM model stands in for the
macros. Each tile instance is a behavioural model with one shift register a
chain, whose length is read from the tile's chain list and which inverts
when that length is odd. The tile's own netlist is covered by the tile's
check. The model shifts only while ``scan_en`` is 1 and loads X otherwise,
and it drives no output but ``scan_out``, so a chain that loses the enable
or picks up a tile output reads X. With ``scan_en`` high, each chain is fed
ones, zeros, an alternation and then random bits, and ``scan_out`` is
compared with the input of n cycles before, inverted where the chain
inverts, on 300 bits a chain. A missing file, a netlist whose flop count
differs from the chain list, a tile chain that the list misses or passes
twice, a mismatch and an X each fail the check with exit code 1.

The results are given in the following table. The broken netlists are
scratch copies of a stitched netlist with the same chains, with one change
each.

=============================================  ==============================================
Netlist                                        Result
=============================================  ==============================================
stitched (stitch.v)                            pass, 300 bits on each chain, 6.6 min
SI of sfu0.sfu.s4_square_low[9] tied low       fail, chain 4, 149 of 300 bits wrong
scan_in[1] of tiles[3] from latch 1_1          fail, chain 1, 131 of 300 bits wrong
SE of sfu0.sfu.s4_square_low[9] left open      fail, chain 4, 145 of 300 bits wrong (x)
tile chain list missing                        fail before simulation
=============================================  ==============================================

The third netlist takes scan_in[1] of tiles[3] from the latch after tiles[1]
(scan_lockup_1_1), so that chain 1 skips tiles[2]. Each failing run exits
with code 1 and prints its first wrong bits:

::

    chain 4: cycle 10058 scan_out 1, expected 0
    ...
    SCAN CHECK FAIL: 149 bits wrong

1.5 Not Checked
---------------

The chains were checked on the stitched netlist before the clock tree. The
check has not been run on the netlist after the clock tree or on the routed
netlist, and the tiles were modelled, not simulated. The tile chain lengths
came from the tile's clock tree stage. The shift timing of the links through
the latches has not been checked with propagated clocks, which the clock
tree stage first gives. The sign-off configuration does not yet list the
latches as allowed cells.
