.. ===========================================================================
.. interface.rst    Ports, formats and ordering rules of Silkweed-ECA
.. ===========================================================================

=================================
Silkweed-ECA Interface Datasheet
=================================

1. Overview
===========

Silkweed-ECA (eca_array) evaluates FP32 ranking formulas over per-document
counters. It receives a 128-bit counter stream on its west edge and returns
a 64-bit score stream on its east edge. Inside, NUM_TILES copies of the
core tile (eca_tile) each run eight threads, one for each document slot of
the current batch. This document gives every port, format and ordering rule
that is visible at the ports of eca_array and eca_tile. Everything not stated
here is free for the implementation.

All logic is clocked by the rising edge of ``clk``. All resets are
synchronous. A transfer on a valid/ready stream takes place at a rising edge
of ``clk`` where valid and ready are both high. A source that raises valid
must hold valid and its data unchanged until the transfer, except while a
reset is applied (section 7).

2. Top-Level Ports
==================

The ports of eca_array are listed in the following table. Directions are seen
from eca_array.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
clk                in     1      core clock, 1111 ps (func), 10 ns (shift)
rst_n              in     1      reset, active low, synchronous to clk
cnt_valid          in     1      counter stream beat valid
cnt_ready          out    1      counter stream beat accepted
cnt_data           in     128    counter stream beat
score_valid        out    1      score beat valid
score_ready        in     1      score beat accepted
score_data         out    64     score beat (section 5)
scan_en            in     1      scan shift enable, 0 in func mode
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  ==============================================

The counter stream is placed on the west edge and the score stream on the east
edge. ``scan_out`` carries a defined value only while ``scan_en`` is 1. In the
RTL it reads 0, because the tile RTL ties its scan outputs low and the top
passes them through the lockup latches. In the netlist the top's own flops
are stitched into the chains after synthesis, and with ``scan_en`` at 0 each
``scan_out`` follows the last flop of its chain, which may have no reset.

3. Counter Stream Packets
=========================

3.1 Header
----------

The counter stream carries packets. Each packet is a header beat followed by
``length`` payload beats. The fields of the header beat are given in the
following table. Bits not listed are ignored.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
7:0         type         0x01 BATCH, 0x02 CODE, any other value is skipped
31:16       length       number of payload beats, 0 to 65535
39:32       tile         CODE only: target tile
45:40       address      CODE only: microcode word address of the first word
==========  ===========  ==================================================

A packet of any type other than BATCH and CODE is skipped: its header and
its ``length`` payload beats are accepted and discarded. A BATCH header whose
``length`` is not 512 is skipped in the same way.

3.2 BATCH
---------

A BATCH packet has 512 payload beats holding the counters of eight document
slots, slot 0 first, 64 beats a slot. Counter ``8k+i`` (k = 0 to 63, i = 0 to
7) of slot ``s`` is in bits ``16i+15:16i`` of payload beat ``64s+k``. Counters
are unsigned 16-bit integers. A batch takes 513 beats of the stream.

3.3 CODE
--------

A CODE packet writes ``length`` 48-bit microcode words into tile ``tile``, the
first at word ``address``. Each payload beat carries one word in bits 47:0,
and the address increments by one a beat, modulo 64. Bits 127:48 are ignored.
A CODE packet for a tile number of NUM_TILES or more is accepted and
discarded.

A CODE packet applies to every batch that follows it in the stream and to
none before it. The loader accepts the header and at most two payload beats
into its input buffer, and then holds ``cnt_ready`` low until every batch that
came before the packet in the stream has finished evaluation and every tile
reports ``batch_done`` for the last of them (section 9.4). Note that this
includes the end marker of the batch before that one, so a CODE packet can
wait for scores to drain while ``score_ready`` is low. The payload is then
accepted at up to one beat a cycle. Scores of earlier batches may still be
draining while a CODE packet is written, because they are already in the
output buffers.

4. Tile Programs
================

4.1 Threads
-----------

When a batch starts, every thread of a tile starts at microcode word 0 with
its own four registers r0 to r3 (FP32), whose contents are undefined until
written. Thread ``t`` evaluates document slot ``t`` of the batch. A thread runs
its words in order, one after the other, and the address wraps from 63 to 0.
A thread ends when it executes END. There are no branches.

A tile whose microcode store has not been written since reset holds an empty
program, and every thread of it ends as soon as a batch starts. Every word
that a thread can reach must have been written since reset.

4.2 Microcode Word
------------------

The fields of a 48-bit microcode word are given in the following table.

========  ======  =======================================================
Bits      Field   Use
========  ======  =======================================================
47:44     op      operation code (section 4.3)
43:42     rd      destination register
41:40     ra      first source register
39:38     rb      second source register
37:32     --      ignored
31:0      imm     immediate, counter index, condition or output index
========  ======  =======================================================

Fields that an operation does not use are ignored.

4.3 Operations
--------------

The operations are given in the following table. ``imm[a:b]`` is a field of
the immediate. Operations 14 and 15 execute as END.

====  ======  ====================================================  ==========
Code  Name    Result                                                Unit
====  ======  ====================================================  ==========
0     END     the thread ends                                       --
1     ADD     rd = ra + rb                                          add
2     SUB     rd = ra - rb                                          add
3     MUL     rd = ra * rb                                          multiply
4     MIN     rd = minimum of ra and rb                             compare
5     MAX     rd = maximum of ra and rb                             compare
6     SEL     rd = rb if cond(ra, imm[1:0]) else +0.0               compare
7     CVT     rd = FP32 of the signed 16-bit integer in ra[15:0]    convert
8     MOVI    rd = imm (the 32 bits unchanged)                      move
9     LDC     rd = FP32 of counter imm[8:0] of the thread's slot    spine
10    LOG2    rd = log2(ra)                                         SFU
11    EXP2    rd = 2 to the power ra                                SFU
12    RCP     rd = 1 / ra                                           SFU
13    OUT     score of output index imm[1:0] = ra (32 bits)         output
====  ======  ====================================================  ==========

The conditions of SEL are given in the following table. A NaN in ra makes
every condition false, and a zero of either sign counts as zero.

========  =========
imm[1:0]  cond
========  =========
0         ra > 0
1         ra >= 0
2         ra < 0
3         ra <= 0
========  =========

Divide is RCP followed by MUL. LDC returns the counter as an exact FP32
value. CVT and OUT read the raw bits of their register, and MOVI writes its
immediate without change. Every other operation reads its registers as
FP32 values by the rules of section 6.

4.4 Outputs
-----------

Each thread has four output words, one for each output index. OUT writes its
score into the word of its thread and index, and the tile sends every written
word toward the score stream. An OUT waits while its word still holds a score
that has not been sent, whatever batch that score belongs to. Repeated OUTs
to one index in one batch therefore each produce a score beat, in program
order. A thread may execute any number of OUTs, and the sizing of the block
assumes at most four a thread a batch.

5. Score Stream
===============

Each score beat carries one score and its tag. The fields are given in the
following table.

======  ===========  =======================================================
Bits    Field        Meaning
======  ===========  =======================================================
31:0    score        the 32 bits written by OUT
35:32   index        output index, 0 to 3
39:36   slot         document slot (thread), 0 to 7
47:40   tile         tile number, 0 to NUM_TILES - 1
63:48   batch        batch number modulo 65536, counted from 0 after reset
======  ===========  =======================================================

Batches are numbered in stream order, from 0 after each reset. Every BATCH
packet of 512 payload beats is one batch, and a skipped BATCH packet takes no
number. Every score of batch ``n`` leaves before any score of batch ``n+1``.
Within a batch the order between tiles, slots and indices is free, and scores
of one thread and index leave in program order.

6. Arithmetic
=============

6.1 Values
----------

Every operation reads an FP32 operand whose exponent field is 0 as a zero of
the same sign (subnormal inputs are flushed). A NaN result is always
0x7FC00000. Infinities follow IEEE 754.

6.2 ADD, SUB and MUL
--------------------

The exact result is rounded to 24 significant bits, to nearest with ties to
even, with an unbounded exponent. A rounded magnitude of 2^128 or more
becomes infinity of its sign. A rounded magnitude below 2^-126 becomes a zero
of its sign. An exact zero sum of operands of opposite sign is +0. SUB is ADD
with the sign of rb inverted. Invalid operations (infinity minus infinity,
zero times infinity) and every NaN operand give NaN.

6.3 MIN, MAX, SEL and CVT
-------------------------

MIN and MAX give NaN if either operand is NaN, and otherwise the smaller or
larger operand, with -0 ordered below +0. The result is the operand as read,
so a subnormal operand gives a zero. SEL gives rb as read, or NaN where rb is
NaN and the condition is true. CVT is exact.

6.4 LOG2, EXP2 and RCP
----------------------

The special functions use a table of 128 entries for each function and a
quadratic. For an input with 23-bit fraction ``m`` (RCP and LOG2) or with the
23-bit fraction ``f`` of the fixed-point input (EXP2), the entry index is
``i = bits 22:16`` and ``d = bits 15:0``. Entry ``i`` holds the coefficients
``c0`` (unsigned, 32 bits), ``c1`` (signed, 26 bits) and ``c2`` (signed, 20
bits). The polynomial value is formed exactly as follows, where ``>>`` is an
arithmetic shift that rounds toward minus infinity:

::

    d2 = (d * d) >> 16
    y  = c0 + ((c1 * d) >> 16) + ((c2 * d2) >> 16)

``y`` is the function of the segment position scaled by 2^30. The result is
then a value ``V * 2^k`` for an integer ``V`` and an integer scale ``k``, given
below, converted to FP32 as in section 6.2: rounded to 24 bits with ties to
even, with overflow to infinity and flush below 2^-126. The coefficients
are made by model/sfu_tables.py, which writes the model's table and
rtl/eca_sfu_table.sv.

==========  =========================================  =====================
Function    Input cases                                 Result
==========  =========================================  =====================
RCP         NaN                                         NaN
            zero                                        infinity, sign of ra
            infinity                                    zero, sign of ra
            normal, exponent field e                    V = y, k = 97 - e,
                                                        sign of ra
LOG2        NaN, or ra below zero (not -0)              NaN
            zero of either sign                         -infinity
            +infinity                                   +infinity
            normal positive, exponent field e           V = (e-127)*2^30 + y,
                                                        k = -30, V = 0 gives
                                                        +0
EXP2        NaN                                         NaN
            +infinity, or ra >= 128                     +infinity
            -infinity, or ra <= -256                    +0
            other                                       see below
==========  =========================================  =====================

For EXP2 of other inputs, ``X = floor(ra * 2^23)`` is a signed integer,
``n = X >> 23`` and ``f = X mod 2^23``. Then ``V = y`` (the table of EXP2 at
``f``) and ``k = n - 30``. A zero input gives exactly 1.0.

7. Reset
========

7.1 Behaviour
-------------

``rst_n`` is sampled at every rising edge. The block holds its internal reset
from the first edge at which ``rst_n`` is sampled low until at least eight
edges after ``rst_n`` is sampled high again. A reset discards the batch being
evaluated, the batch being loaded, every queued counter or special-function
request, every score that has not been accepted, the batch number and the
program of every tile.

``cnt_ready`` and ``score_valid`` are driven by registers that are reset
straight from ``rst_n``. They are low after the first edge at which ``rst_n``
is sampled low and stay low until the internal reset has ended in every tile.
At that first edge the registers still hold their old values. A counter beat
taken at that edge is discarded. A score beat taken at that edge is a correct
score of the batch that it names, and it is not offered again. No score beat
is offered after that edge while any part of the block is in reset.

7.2 Restarting the Stream
-------------------------

The first beat accepted after a reset is taken as a packet header. A sender
must withdraw a held beat (lower ``cnt_valid``) while ``rst_n`` is low,
abandon the packet that the reset interrupted, and restart with a header.
Because the programs are lost, the stream after a reset must send CODE
packets for every tile whose program is needed before the first batch.

The first batch after a reset is numbered 0. Every tile leaves reset with
every thread ended, so the first batch that is completely loaded starts at
once.

8. Concurrency and Ordering
===========================

Where requests can meet on one resource, the outcome is given in the
following table.

==================================  =========================================
Requests                            Outcome
==================================  =========================================
Tiles reading one counter bank      one grant a cycle, round-robin; order
                                    between tiles is free
Tiles on one SFU                    one operation a cycle, round-robin; order
                                    between tiles is free
Tiles on the score gather           one score a cycle, round-robin; batch
                                    order is kept, other order is free
Loader and tiles on one bank        cannot meet: the loader writes only the
                                    loading half, tiles read only the other
Fixed-latency result and returned   the fixed-latency result writes first;
load or SFU result on the write     the returned value waits in the return
port                                queue
Two OUTs on one output word         the second waits until the first is sent
Thread selection                    round-robin among ready threads, one a
                                    cycle
CODE against running batches        CODE waits for every earlier batch to
                                    finish evaluation
CODE words for one address          the later word wins
Reset against traffic in flight     every transfer in flight is discarded
                                    (section 7)
==================================  =========================================

9. Tile Ports
=============

The ports of eca_tile are listed in the following table. Directions are seen
from the tile. Every input is registered at the tile edge before use, except
``clk``. Every output is driven by a register. All signal pins are on the
spine-facing edge.

=====================  =====  =====  =========================================
Port                   Dir    Width  Function
=====================  =====  =====  =========================================
clk                    in     1      core clock
rst_n                  in     1      tile reset from the spine, active low
scan_en                in     1      scan shift enable
scan_in                in     4      scan chain inputs
scan_out               out    4      scan chain outputs
ctr_req_valid          out    1      counter request
ctr_req_thread         out    3      requesting thread (the slot)
ctr_req_index          out    9      counter index
ctr_req_credit         in     1      one credit returned
ctr_rsp_valid          in     1      counter response
ctr_rsp_thread         in     3      thread of the response
ctr_rsp_data           in     16     unsigned counter value
sfu_req_valid          out    1      SFU request
sfu_req_func           out    2      0 LOG2, 1 EXP2, 2 RCP
sfu_req_thread         out    3      requesting thread
sfu_req_data           out    32     operand, raw register bits
sfu_req_credit         in     1      one credit returned
sfu_rsp_valid          in     1      SFU response
sfu_rsp_thread         in     3      thread of the response
sfu_rsp_data           in     32     FP32 result
out_valid              out    1      output beat
out_end                out    1      end marker of the oldest open batch
out_slot               out    3      slot of the score
out_index              out    2      output index of the score
out_data               out    32     score
out_credit             in     1      one credit returned
cfg_valid              in     1      microcode write
cfg_address            in     6      word address
cfg_data               in     48     microcode word
batch_start            in     1      one-cycle pulse: a batch starts
batch_parity           in     1      parity of the batch that starts
batch_done             out    1      tile is ready for the next batch
batch_done_parity      out    1      parity of the batch that it has finished
=====================  =====  =====  =========================================

9.1 Credits
-----------

Each of the channels ``ctr_req``, ``sfu_req`` and ``out`` feeds a two-entry queue
in the spine and is flow-controlled by credits. The tile holds two credits
for each channel after reset, spends one for each beat with valid high, and
gains one for each cycle in which the credit input is high. The spine raises
the credit input for one cycle each time an entry leaves the queue. A tile
never sends without a credit.

9.2 Responses
-------------

A counter response and an SFU response are each accepted in every cycle;
the tile never refuses one. A thread has at most one counter load or special
function outstanding, so a tile has at most eight responses outstanding.

9.3 Output Channel
------------------

The out channel carries the scores of the tile in batch order. After every
thread has ended batch ``n`` and every score of batch ``n`` has been sent, the
tile sends one beat with ``out_end`` high (the end marker of batch ``n``,
whose other fields are zero), before any score of batch ``n+1``. The gather
counts a batch as drained when it has taken the end marker of that batch from
every tile, and it takes nothing after an end marker of a tile until the
batch is drained.

9.4 Batch Control
-----------------

``batch_done`` is high when every thread has ended the batch that the tile
started last, and the end marker of the batch before that one has been sent.
``batch_done_parity`` gives the parity of the batch that the tile started
last. After reset the tile reports done with parity 1, as if batch -1 had
finished, and it owes no end marker.

The spine starts batch ``n`` (``batch_start`` for one cycle, ``batch_parity``
the parity of ``n``) when the loading half holds all of batch ``n`` and every
tile reports done with the parity of batch ``n-1``. Because done waits for the
end marker of the batch before, no output word can hold scores of two batches
of one parity.
