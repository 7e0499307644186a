.. ===========================================================================
.. specification.rst    Specification of the Silkweed-ECA expression core array
.. ===========================================================================

==========================
Silkweed-ECA Specification
==========================

1. Design
=========

Silkweed-ECA (eca_array) is the expression core array of the search-ranking
accelerator. It evaluates configurable FP32 ranking formulas over per-document
counters, eight documents (one batch) at a time, and returns a tagged score for
every output of every formula. The chip carries four arrays, one for each
document stream.

The array is hardened in ASAP7 at 900 MHz in two levels. The core tile
(eca_tile) is a logic-only in-order core with eight threads, and it is placed
NUM_TILES times. NUM_TILES is 12, set from the first synthesis (section 7.1).
The RTL builds with any even NUM_TILES from 12 to 16, but only 12 and 14 meet
the 640-cycle batch period on the sustained workload (section 4), so only
these two counts are accepted. Thread ``t`` of every tile evaluates the
formulas of that tile for document slot ``t``, so the formula capacity of a
batch grows with the tile count. The top level places the tiles in two rows of
six around a horizontal spine, which contains eight counter SRAMs, the counter
crossbar, two special-function units (eca_sfu), the packet loader, batch
control and the score gather.

The counter store is double-buffered. While the tiles read batch ``n`` from one
half, the loader writes batch ``n+1`` into the other half, and the output
buffers of the tiles drain the scores of batch ``n-1`` toward the score stream.
These three activities overlap, and a batch completes every 640 cycles or fewer
on the sustained workload (section 4).

Ports, formats, arithmetic, reset at the ports and ordering rules are given in
the Silkweed-ECA Interface Datasheet. Sizes are taken from the first synthesis
and the trial placements where these exist. The figures that are still
planning estimates are marked as such and given with their formulas.

2. Function
===========

2.1 Tiles and Threads
---------------------

Each tile has eight hardware threads that share one pipeline. Each thread has a
6-bit PC, four FP32 registers (r0 to r3) and a scoreboard entry for its one
outstanding long-latency operation. On ``batch_start`` every thread starts at
microcode word 0 and runs its words in order until END, without branches
(Interface Datasheet, section 4.1). A tile reports done for a batch when all
eight threads have ended it and the end marker of the batch before has been
sent (section 2.7).

2.2 Microcode Store and Register File
-------------------------------------

The microcode store holds 64 words in flops and serves all eight threads. Bits
37:32 of a microcode word are ignored, so they are not stored, and a word takes
42 flops (2,688 in all). The store is written from the cfg\_ port at one word a
cycle. Each word has its own clock gate (eca_clock_gate), enabled by a write to
that word, so the store is clocked only while it is loaded. A program-present
flag is cleared by reset and set by the first write. While it is clear, every
thread ends as soon as its batch starts. The word format and the operations are
given in the Interface Datasheet, sections 4.2 and 4.3.

The store has two read ports. The first reads the whole word at the fetch
address. The second reads 12 bits of the word that follows it (op, rd, ra, rb
and imm[1:0]), which the scheduler keeps for each thread to decide at select
whether the next instruction of the thread can issue (section 2.4). At batch
start every thread takes these fields from word 0.

The register file holds the registers of all threads, 32 words of 32 bits in
flops (1,024 flops), addressed by thread and register. It has two read ports,
used at S2, and one write port, used at S7 by fixed-latency results and in the
other cycles by returns from the spine (section 3). It has no reset.

2.3 Execution Units
-------------------

The units that execute the operations are listed in the following table.

====================  ======================  ===================  =========
Unit                  Operations              Latency              Place
====================  ======================  ===================  =========
Add                   ADD, SUB                4 stages (S3 to S6)  tile
Multiply              MUL                     4 stages             tile
Compare and convert   MIN, MAX, SEL, CVT      4 stages             tile
Move and output       MOVI, OUT               4 stages             tile
Counter load          LDC                     7 cycles             spine
Special function      LOG2, EXP2, RCP         12 cycles            spine
====================  ======================  ===================  =========

Units shorter than four stages are padded with registers, so that every
fixed-latency result reaches S7 seven cycles after its select. The 24 x 24
significand product is split over the four stages of the multiplier to fit the
1111 ps period at the slow corner. Divide is RCP followed by MUL. The
latencies of the counter load and the special functions are the round trips
of section 5.

Arithmetic follows the Interface Datasheet, section 6. As in the FPU of
Strategies for Sharing a Floating Point Unit between SPEs, section 4.1.2,
gradual underflow is not implemented. Subnormal operands are read as zero, and
a result is rounded at unbounded exponent before it is flushed, so a product
that rounds up to 2^-126 (0x20000001 x 0x1FFFFFFE) gives 0x00800000.

2.4 Scheduler
-------------

In every cycle the scheduler selects one ready thread at S0, round-robin
starting after the thread selected last, and loads the microcode address
register with its PC. A thread is ready when it has not ended and its next
instruction can complete. The decision is made at select from the 12 bits of
the next word that the thread keeps (section 2.2), so an instruction is never
cancelled after it is fetched. A thread is not ready while one of the
following holds:

- Its previous instruction is still in S1 or S2, where the PC and the next
  fields of the thread are updated. A thread is therefore selected at most
  once in three cycles.
- The next instruction reads or writes the destination of the long-latency
  operation that the thread has outstanding, or it is LDC, LOG2, EXP2, RCP
  or END and the thread already has one outstanding.
- It is LDC or a special function, and the tile has no free credit on the
  channel that it needs. A credit is free when no request in S1 or S2 is
  about to spend it, and a credit returned in the cycle counts at once.
- It is OUT, and its output word is full or will be written by an OUT of the
  thread that is in S3 to S7.
- It reads a register that a fixed-latency instruction of the thread in S3
  or S4 will write. A result that is at S5 or later at the select is
  forwarded from S7 when the reader is at S2, or is already written.
- It is LDC or a special function, and a fixed-latency instruction of the
  thread in S3 to S7 will write its destination.
- It is END, and the thread has an instruction in S3 to S7.

An instruction that reads the result of the one before it is therefore
selected five cycles after it. The other threads go on meanwhile, so the
latency of one thread's loads and dependences is covered by the work of the
other seven.

2.5 Counter Store and Crossbar
------------------------------

The counter store is eight eca_sram banks (fakeram_256x64, 256 words of 64
bits). Banks 0 to 3 form half 0 and banks 4 to 7 form half 1. One half holds
one batch, because 8 slots x 512 counters x 16 bits = 65,536 bits = 4 banks x
256 words x 64 bits. The location of counter ``c`` of slot ``s`` within a half
is given in the following table.

=========  ===================================
Item       Value
=========  ===================================
Bank       ``c[3:2] xor s[1:0]``
Word       ``{s, c[8:4]}``
Lane       ``c[1:0]``, bits ``16 lane+15 : 16 lane``
=========  ===================================

The bank is rotated by the slot because the threads of a tile run one program
in step. With the plain mapping (bank ``c[3:2]``) the eight threads of every
tile load the same counter index at nearly the same time, all loads of a
program step fall into one bank, and the sustained workload took 1,085 cycles
a batch at 16 tiles (design review DR-17). With the rotation, slots 0 to 3 of
one step read four different banks, and so do slots 4 to 7. Every counter
index is then read from each bank by two slots, so each bank serves a quarter
of the reads of a batch whatever indices a program uses (section 4).

Payload beat ``64s+k`` of a BATCH packet holds counters ``8k`` to ``8k+7``. It
writes word ``{s, k[5:1]}`` of two banks of the loading half and fills all
four lanes of each word. The lower four counters go to bank
``{k[0], 0} xor s[1:0]`` and the upper four to bank
``{k[0], 1} xor s[1:0]``. The tiles read only the reading half and the loader
writes only the loading half, so no bank is read and written in one cycle.

Each tile's ctr_req\_ channel enters a two-entry queue in the spine, with two
credits (Interface Datasheet, section 9.1). Each bank of the reading half
grants one queue head that addresses it in a cycle, round-robin. The grant is
registered beside the macros (the read register), and the macro registers
the address once more at the next edge. The lane that the request names is
selected from the macro's output and registered beside the macros (the lane
register), and the crossbar then returns 16 bits and the thread on that
tile's ctr_rsp\_ port. The tile converts the unsigned value to FP32, which is
exact. The queue entry leaves, and its credit returns, when the grant is
given, so the two registers lengthen the fetch but not the credit loop.

2.6 Special-Function Units
--------------------------

Two eca_sfu units compute LOG2, EXP2 and RCP in eight pipeline stages at one
operation a cycle (section 5). SFU 0 serves the west half of each row (tiles 0
to 2 and 6 to 8) and SFU 1 the east half (tiles 3 to 5 and 9 to 11). Each
tile's sfu_req\_ channel enters a two-entry queue with two credits. Each SFU
takes one operation a cycle from the queue heads of its six tiles, round-robin,
and returns the result on the sfu_rsp\_ port of the requesting tile. The result
and its thread are registered once for each column of tiles, and the two tiles
of a column share that register. The method, a table of 128 entries and a
quadratic for each function, is given in the Interface Datasheet, section 6.4.
The coefficient ROM (eca_sfu_table) is generated by model/sfu_tables.py, and
the results match the reference model bit for bit.

The handoff between a tile and its SFU follows the request and valid scheme of
Strategies for Sharing a Floating Point Unit between SPEs, section 4.2, in
which a core sends the request and its operand to a unit that several cores use
and resumes when the result returns with its valid. Two changes are made. The
SFU is pipelined and accepts a new operation every cycle instead of holding
later requests until the active one is finished, and credits replace the busy
signal, so no ready signal crosses the spine within one cycle.

2.7 Output Buffer and Score Gather
----------------------------------

OUT writes its score into the output buffer of the tile, 32 words of 32 bits (8
threads x 4 output indices), each with a full bit and the parity of its batch
(1,088 flops). An OUT waits while its word is full, whatever batch the score in
it belongs to, so every OUT produces one score beat, in program order. The
out\_ channel sends the full words of the oldest open batch. When every thread
has ended that batch and all of its scores have been sent, the tile sends the
end marker of the batch (``out_end`` high) and moves on to the next batch
(Interface Datasheet, section 9.3).

Each out\_ channel enters a two-entry queue in the spine with two credits. The
gather takes one beat a cycle, round-robin, into a FIFO that feeds the score
output register at the east edge. From each tile it takes scores until the end
marker of that tile, and then nothing more from that tile until the end markers
of all tiles for the batch have been taken. The batch counter of the gather
then increments. End markers are not sent on the score stream. The tag is
formed from the batch counter, the queue number (the tile), ``out_slot`` and
``out_index``.

2.8 Loader and Batch Control
----------------------------

The counter stream is registered at the west edge. ``cnt_valid`` and
``cnt_data`` drive only the input register, whose data flops load every cycle
without a clock gate, because the port's 500 ps input delay leaves too little
of the cycle for the enable of a clock gate. A beat accepted at one edge moves
at the next edge into a buffer of three gated entries, the loader's beat
register and a two-entry skid, so the loader can take it two edges after it
is accepted.

``cnt_ready`` comes from a register. It stays high only while the buffer, as
it will be after the edge, has room for the beat that the edge may accept and
one more. The stream therefore runs at one beat a cycle while the loader
takes one a cycle. While the loader waits after a CODE header the limit is
one beat lower, so at most two payload beats are taken in (Interface
Datasheet, section 3.3).

The loader parses each header, writes BATCH payloads into the loading half,
sends CODE payloads to the addressed tile on its cfg\_ port and skips other
packets by their length. A CODE packet waits after its header until
every earlier batch has finished evaluation (Interface Datasheet, section 3.3).

Batch control swaps the halves when the loading half holds a complete batch and
every tile reports ``batch_done`` with ``batch_done_parity`` equal to the
parity of the current batch. The swap flips the reading half, increments the
batch number and sends ``batch_start`` with ``batch_parity`` to every tile.
After reset the current batch counts as batch -1 (parity 1, done) and half 0 is
the loading half. Done waits for the end marker of the batch before the current
one, so a tile never holds scores of two batches of one parity in its output
buffer.

3. Tile Pipeline
================

The tile pipeline has eight stages, given in the following table with the
registers that each stage loads.

=====  =========  ==========================================  ================
Stage  Name       Work                                        Loads
=====  =========  ==========================================  ================
S0     select     eight ready bits, round-robin pick, PC mux  word address
S1     fetch      64-to-1 read of the 42-bit word and of 12   instruction,
                  bits of the next word, LDC request          ctr_req\_ port
S2     read       decode, two register-file reads,            operands,
                  forwarding from S7, thread PC update,       sfu_req\_ port
                  special-function request
S3     execute 1  first stage of every unit                   unit stage 1
S4     execute 2  second stage of every unit                  unit stage 2
S5     execute 3  third stage of every unit                   unit stage 3
S6     execute 4  fourth stage, rounding and flush            result
S7     write      register-file or output-buffer write        register file
=====  =========  ==========================================  ================

Every fixed-latency result is written at S7, seven cycles after its select.
Because one instruction is selected a cycle, no two fixed-latency results claim
the write port in one cycle, and results of one thread are written in program
order.

An LDC sends its request from S1, because its counter index is in the fetched
word and it reads no register. A special function sends its request from S2
with its operand. Neither goes on to S3, and both mark their thread as having a
long-latency operation outstanding at S2. Responses are registered at the tile
edge. In a cycle in which no fixed-latency result is at S7, a response is
written into the register file straight from that input register (a counter
value through its conversion to FP32). Otherwise it waits in the return entry
of its thread. Waiting entries are written first, lowest thread first, then a
counter response, then an SFU response. There is one entry for each thread, and
a thread has at most one long-latency operation outstanding, so the entries
cannot overflow. END waits until its thread has nothing outstanding.

4. Throughput
=============

In steady state the loading of batch ``n+1``, the evaluation of batch ``n`` and
the draining of batch ``n-1`` proceed together, so the batch period is set by
the longest of the three. The block is sized for ``I`` = 48 instructions a
thread and batch (END included), of which ``L`` = 12 are LDC, ``F`` = 4 are
special functions and ``O`` = 4 are OUT. The load of each resource in one
batch is given in the following table for NUM_TILES = ``N`` = 12.

=======================  ====================  ======  ============
Resource                 Cycles a batch        N = 12  Share of 640
=======================  ====================  ======  ============
Counter stream           1 + 512               513     80%
Score stream             N x 8 x O             384     60%
Score gather             N x (8 O + 1)         396     62%
Selection in a tile      8 x I                 384     60%
One counter bank         N x 8 x L / 4         288     45%
One SFU                  (N / 2) x 8 x F       192     30%
=======================  ====================  ======  ============

A BATCH packet is one header and 512 payload beats, and the stream moves at
most one beat a cycle, so a batch needs 513 cycles whatever the tile count.
This makes the counter stream the busiest resource at 12 tiles. The gather
takes at most 384 scores and one end marker from each tile, 396 beats a batch.

The sustained workload (section 12) takes 570 cycles a batch in the RTL
testbench (``bench_batch_cycles`` of the sign-off bench check of the release
1.3 run). In the workload run the loading half holds the next batch about 40
cycles before each swap, so the period is set by the evaluation of the
program, not by the busiest resource. Evaluation needs at least the 384
cycles of selection. In the other cycles no thread of a tile is ready,
because each waits for a result, a load or a special function, or the tile
has ended and waits for the swap.

The batch period of the sustained workload at each tile count that the RTL
builds is given in the following table. Every tile is programmed. The figures
come from the testbench's workload run at each count, on the RTL of release
1.3 (runs/workload_tile_counts.rst). Evaluation sets the period at every
count, and at 16 tiles it exceeds 640 cycles.

=========  ==============  ============
NUM_TILES  Cycles a batch  Share of 640
=========  ==============  ============
12         570             89%
14         588             92%
16         655             102%
=========  ==============  ============

Because the output buffers drain during the next batch, the draining of the
scores does not add to the batch period. Because the bank is rotated by the
slot (section 2.5), each bank serves exactly a quarter of the reads of a
batch, 288 at 12 tiles, whatever counter indices the programs use. Loads of many tiles that meet on one bank in
one cycle are spread over the following cycles by the round-robin grant.

5. Latency
==========

The latencies fixed by the architecture are upper bounds without contention.
They are given in the following table with the latencies of the RTL, counted
from its registers. Each is counted from the clock edge that loads the tile's
request register to the edge that loads the tile's response register.

============================  =========  =========
Path                          Bound      RTL
============================  =========  =========
Counter fetch                 8 cycles   7 cycles
Special-function round trip   12 cycles  12 cycles
Thread select                 1 cycle    1 cycle
============================  =========  =========

The stages of the counter fetch are given in the following table, with the
edges counted from the edge (0) that loads the tile's ctr_req\_ register.

====  ==============================  ========================================
Edge  Register loaded                 Work in the cycle before
====  ==============================  ========================================
0     tile request register           LDC at S1 in the tile
1     spine port register             wire from the tile edge into the spine
2     crossbar queue entry            spine wire to the crossbar
3     read register, at the macros    round-robin grant
4     SRAM address, inside the macro  half select at the macro pins
5     lane register, at the macros    SRAM read, half and lane select
6     spine port register             tile match, spine wire back to the
                                      tile's port
7     tile response register          wire from the spine into the tile
====  ==============================  ========================================

The read and lane registers were added after the first routed array, whose
worst setup paths at SS were the macro's read data into the spine port
register of an end tile (-54.5 ps) and a queue head through the grant into
the macro's address pins (-33.4 ps). The macro has only a typical timing view,
so its clock-to-output carries a 10% derate. The first path crossed half the
spine in the same cycle as the macro's own delay. The second held the bank
decode, the 12-way round-robin grant, the half select and the macro's 50 ps
setup in one cycle. The queues sit beside the SRAM cluster, so the read
register now takes the grant alone, and the half select and macro setup have
the next cycle.

The stages of the special-function round trip are given in the following
table.

====  ==============================  ========================================
Edge  Register loaded                 Work in the cycle before
====  ==============================  ========================================
0     tile request register           special function at S2 in the tile
1     spine port register             wire from the tile edge into the spine
2     SFU queue entry                 spine wire to the SFU
3     SFU stage 1, input register     round-robin pick of a queue head
4     SFU stage 2                     classification, special results, EXP2
                                      fixed point, table index
5     SFU stage 3                     table read, square of the position
6     SFU stage 4                     partial products
7     SFU stage 5                     polynomial sum
8     SFU stage 6                     magnitude, leading-zero count
9     SFU stage 7                     normalization, rounding
10    SFU stage 8, response register  range and special cases
11    column and port registers       spine wire to the tile column
12    tile response register          wire from the spine into the tile
====  ==============================  ========================================

The thread select is the single stage S0. Its path runs from the ready bits,
through the round-robin pick and the PC mux, to the microcode address register,
about 12 gate levels.

The longest spine wire runs from the port register of an end tile to the SRAM
cluster, about 330 um (from x = 5 um to the die centre at x = 333 um). Buffered
at the slow corner it takes about 200 to 280 ps (planning estimate), well
within the cycle that it has to itself between the spine port register and the
crossbar queue. The counter fetch has one spare cycle left. The special-function round
trip has none, so its request and response wires must each close in one cycle.
They are shorter, because each SFU serves the tiles of its own half of the die.

6. Clocking and Reset
=====================

6.1 Clock and Modes
-------------------

The block has one clock domain, ``clk``, and two modes. The timing of each mode
is given in the following table.

=====  ========  =======  ===================================================
Mode   Period    scan_en  Corners
=====  ========  =======  ===================================================
func   1111 ps   0        setup at SS (0.63 V, 100 C), hold at SS and FF
shift  10 ns     1        setup at SS, hold at SS and FF
=====  ========  =======  ===================================================

Both modes are timed with 5% OCV on cells and nets, early and late, and with a
clock uncertainty of 33 ps for setup and 8 ps for hold. The SRAM has only a
typical Liberty view, so its arcs carry a further 10% derate, and every figure
that rests on them (the SRAM access of about 240 ps among them) is an estimate.
The counter stream has 500 ps outside the block in both directions and the
score stream 440 ps. Tile ports are registered on both sides and budgeted at
778 ps outside the tile, which leaves 333 ps inside.

All clock gating uses eca_clock_gate (ICGx1_ASAP7_75t_R) with its test enable
on ``scan_en``, so every gated flop is clocked in shift mode. OpenSTA passes no
clock through a gate whose test enable is held at 1. For that reason the flow's
SDC leaves ``scan_en`` free, and only the sign-off modes hold it by case
analysis (0 in func, 1 in shift). The same effect hides the shift paths of
every gated flop (the microcode store) from the shift-mode sign-off, so a
project timing run at the 10 ns shift clock with ``scan_en`` left free checks
them on the flat routed netlist at SS and FF. This run closes design review
DR-11.

6.2 Reset
---------

All resets are synchronous to ``clk``, and ``rst_n`` is active low. ``rst_n``
is sampled at the top into a reset stretcher, which holds the internal reset
asserted until at least eight cycles after ``rst_n`` is sampled high. The
internal reset is registered again on its way into each tile. This delay of a
few cycles is shorter than the stretch, so the reset windows of the spine and
of every tile overlap even for a one-cycle pulse on ``rst_n``, and no request,
credit or score crosses from a part that is running into one that has already
left reset. The port registers (``cnt_ready``, ``score_valid``) are reset
straight from ``rst_n`` and stay low until the last tile has left reset.

A reset discards the batch being evaluated, the batch being loaded, every
queued request and score, the batch number and every program (Interface
Datasheet, section 7). The state that reset returns to a known value is given
in the following table. Data storage (microcode words, register file,
output-buffer data, SRAM words and pipeline data) has no reset.

========================  ====================================================
State                     Value after reset
========================  ====================================================
Loader                    waiting for a header, loading half 0, no batch held
Batch control             current batch -1 (parity 1, done), next number 0
Spine queues              empty
Counter read path         read, SRAM-stage, lane and port valid bits clear
Tile credit counters      two on each of ctr_req\_, sfu_req\_ and out\_
Score gather              FIFO empty, batch counter 0, no end marker taken
Threads                   all ended, done with parity 1, no end marker owed
Tile flags                program-present and output-buffer full bits clear
Return queue              empty
========================  ====================================================

7. Floorplan
============

7.1 Tile Count and Outline
--------------------------

The first synthesis gave a tile of 29,246 cells (3,983.1 um2) with 6,197
flops: microcode 2,688, register file 1,024, output buffer 1,088, and the rest
pipeline, control and port registers. The top's own logic came to 41,519 cells
at 12 tiles. The placed totals for the allowed tile counts are given in the
following table, with each tile counted as placed in the first trial (28,846
cells) and the top estimated at its synthesized count plus 10% for port
buffers, repair and taps (run record Tile Count from the First Synthesis).

=====  ============  =====================  ========================
N      Top (est.)    Placed total (est.)    From 417,000
=====  ============  =====================  ========================
12     45,700        391,900                -25,100
14     47,600        451,400                +34,400
16     49,600        511,100                +94,100
=====  ============  =====================  ========================

Twelve tiles come nearest the requirements' 417,000 placed cells, so
NUM_TILES is 12.

The core of the tile is sized at 58% utilization of its cell area with scan:

::

    A_cells = A_synth + A_scan  =  3,983.1 + 485.7  =  4,468.8 um2
    A_core  = A_cells / 0.58                        =  7,704.8 um2

where ``A_scan`` is the area added when each DFFHQNx flop becomes the SDFHx of
the same drive and flavour, plus one TIELOx1 for every eight flops, which
holds their scan inputs low until the chains are stitched.

The shape of the tile sets the aspect ratio of the die, so it is chosen to give
2.5:1 with two rows of six tiles. With ``n`` = 6 tiles a row, channels ``c`` =
10 um, an edge margin ``m`` = 5 um, the planned spine height ``S`` = 100 um and
the aspect ``r`` = 2.5, a tile of width ``w`` and height ``h`` gives

::

    W_die = n w + (n - 1) c + 2 m  =  6 w + 60
    H_die = 2 h + S + 2 m          =  2 h + 110

and ``W_die = r H_die`` with ``w h = A_core`` is a quadratic in the height:

::

    2 r h^2 + (r (S + 2 m) - (n - 1) c - 2 m) h - n A_core = 0
    5 h^2 + 215 h - 6 x 7,704.8 = 0
    h = (-215 + sqrt(215^2 + 120 x 7,704.8)) / 10  =  77.03 um

The core height is rounded up to an even number of rows, 286 rows of 0.27 um
(77.22 um), so that the outline has the same rail at top and bottom in R0 and
MX. The width is rounded up to whole sites of 0.054 um,
``7,704.8 / 77.22 = 99.78``, giving 99.792 um. A margin of two rows (0.54 um)
on each side makes the outline. The placed tile is given in the following
table.

=====================  ==========================================
Quantity               Value
=====================  ==========================================
Outline                100.872 x 78.300 um
Core                   99.792 x 77.220 um, 286 rows
Placed cells           28,862 with taps, 4,400 um2
Utilization            57%
Signal pins            219 on M3 along the bottom edge, 0.401 um
                       pitch
=====================  ==========================================

7.1.1 Outline at RTL Freeze
---------------------------

The RTL was frozen at commit fb68cb5. The tile's netlist of that RTL has
3,979.7 um2 of cells, so the same derivation gives the outlines of the
following table, which are fixed from then on. The die of the array follows
from the tile outline, the 10 um channels, the 5 um edge margin and a spine of
99.63 um.

=========  =====================  =====================
Level      Die                    Core
=========  =====================  =====================
eca_tile   100.818 x 78.300 um    99.738 x 77.220 um
eca_array  664.956 x 266.490 um   664.956 x 266.490 um
=========  =====================  =====================

The signal pins are spread along the bottom edge, 1.08 um (two margins) in
from each corner, in eight groups from west to east: cfg\_, batch\_, ctr_req\_,
ctr_rsp\_, then ``clk``, ``rst_n`` and the scan pins, then sfu_req\_,
sfu_rsp\_ and out\_. A gap of four pin positions separates the groups, which
gives ``(100.872 - 4 x 0.54) / (219 + 7 x 4 - 1) = 0.401 um``, about eleven
M3 tracks.

7.2 Spine Height
----------------

The spine height is set by the wires that cross the SRAM cluster. The top's
own cells (7,300 um2 placed in the 16-tile trial) fill about an eighth of the
57,000 um2 of spine outside the cluster, so area does not set it.

The cluster is two rows of four upright macros, each 16.72 x 42 um, so it fills
84 um of the spine height. M1 to M4 are blocked over the macros, and only M6
crosses them horizontally (M8 carries power). The wires that cross a vertical
cut through the middle of the cluster are estimated as the counter, output,
configuration and batch channels of the tiles on one side of it, because the
loader lies west of the cut, the gather east of it and the banks on both
sides. The SFU channels stay within their half of the width and do not cross.
Per tile:

::

    ctr_req_ 14 + ctr_rsp_ 20 + out_ 40 + cfg_ 55 + batch_ 4 = 133 wires
    8 tiles x 133 = 1,064, about 1,060 wires (16 tiles)
    6 tiles x 133 =   798 wires (12 tiles)

The array's floorplan script sizes the spine for 1,060 wires, the count at
16 tiles, so the spine of 12 tiles has margin for about 260 more. For the
crossing wires to fill no more than half of the tracks at the cut, which
leaves the rest for the power grid's via stacks and for detours, the cut must
offer 2 x 1,060 = 2,120 horizontal tracks. Over the macros M6 has 15.6 tracks
a um (0.064 um pitch), of which 13% are taken by the M6 power straps. Where
the cut is open, M2, M4 and M6 offer 27.8 + 20.8 + 15.6 = 64.2 tracks a um.
The open height ``H`` is the lane ``L`` between the two SRAM rows plus a gap
of 2.70 um between each SRAM row and its tile row:

::

    T(H)  = 84 x 15.6 x 0.87 + 64.2 H  =  1,142 + 64.2 H  >=  2,120
    H    >= 15.23 um
    L     = H - 2 x 2.70  =  9.83, rounded up to rows:  9.99 um
    spine = 84 + 9.99 + 2 x 2.70  =  99.39, rounded up:  99.63 um

The spine is 99.63 um high (369 rows). The planning estimate gave a lane of 16
um and a spine of 100 um, which the tile outline of section 7.1 still uses. Its
derivation differed from the script in three points. It counted only half of
the M2 tracks in the lane, for the wiring of the cells placed there, where the
script counts all of them. It counted every M6 track over the macros, where the
script leaves 13% to the power straps. And it took the lane alone as the open
height, with the tile rows directly against the SRAM rows, where the script
counts the two gaps of 2.70 um as part of the cut. The open height of 15.39 um
in the script replaces the lane of 16 um, and the spine is 0.37 um lower than
planned.

The global route of the 16-tile trial placement has no overflow. Its fullest
spine bins, at 88% of their capacity, lie over the middle SRAM macros, which
confirms that the cut through the cluster is the binding one (run record
Array Floorplan, Placement, Global Route and IR Drop, section 3). The keep-out
blocks M1 to M4 on only 20 um of the spine height, and the cut through it has
about 99.63 x 15.6 + 79.63 x (27.8 + 20.8) = 5,420 tracks.

7.3 Die
-------

The die holds two rows of six tiles, the spine between them, 10 um channels
between the tiles and a 5 um margin at each edge:

::

    W_die = 6 W_tile + 5 x 10 + 2 x 5  =  6 x 100.872 + 60         =  665.2 um
    H_die = 2 H_tile + S + 2 x 5       =  2 x 78.3 + 99.63 + 10    =  266.2 um

The array's floorplan script rounds the edge margins up to the placement grid
(5.022 um across, 5.13 um up), so the die is 665.28 x 266.49 um, an aspect
ratio of 2.50. The upper row holds tiles 0 to 5 from west to east in
orientation R0 with their pins on the bottom edge. The lower row holds tiles 6
to 11 in orientation MX with their pins on the top edge. Tile column ``j``
starts at ``x = 5.022 + 110.872 j`` um, and the spine runs from y = 83.43 to
183.06 um, with its axis at y = 133.25 um. The channels carry power and the
top clock only and have no placement rows. A channel of 10 um leaves 2 um
below the specification's limit of 12 um for rounding the outline to the
placement grid.

7.4 Keep-out
------------

A 20 x 20 um keep-out for the chip's thermal sensor and process monitor has its
centre on the spine axis at 0.40 of the die width (x = 266.1 um, y = 133.25
um), so it spans x = 256.1 to 276.1 um, in the spine between tiles 2 and 8. It
is a hard placement blockage with routing blockages on M1 to M4, and the
placement rows and power rails are cut around it. Crossbar wires cross it on M5
to M7. It lies on the busiest stretch of the crossbar, between the west tiles
and the SRAM cluster.

7.5 SRAM Cluster and Spine Units
--------------------------------

The SRAM cluster is centred on the die, east of the keep-out. Each macro has
its 139 signal pins on its west edge (M4), where they turn onto M3 or M5 in a
routing channel in front of that edge. With half of the M3 and M5 tracks left
for other wires and a halo of 1.08 um on each side, the channel is

::

    139 / (0.5 x (27.8 + 20.8)) + 2 x 1.08  =  7.88 um

so a row is 4 x (16.72 + 7.88) = 98.42 um wide and the cluster spans x =
283.45 to 381.86 um. This leaves 7.3 um between the keep-out and the cluster.
Both rows are placed upright in R0, on either side of the 9.99 um lane.

The spine units are placed by the timing-driven placer without regions. SFU 0
serves columns 0 to 2, whose middle is at x = 166 um (0.25 of the width), and
SFU 1 columns 3 to 5, whose middle is at x = 499 um (0.75). In the 16-tile
trial each SFU settled between the middle of its tiles and the spine centre,
at 0.31 and 0.69 of the width.

7.6 Pins
--------

The pin sides are given in the following table.

===================================  =======================================
Pins                                 Side
===================================  =======================================
Counter stream (``cnt_*``)           west edge, within the spine height
Score stream (``score_*``)           east edge, within the spine height
``clk``                              north edge, in the channel between
                                     tiles 2 and 3 (x = 333.9 um)
``rst_n``                            north edge, in the same channel
                                     (x = 331.2 um)
``scan_en``, ``scan_in``             west edge
``scan_out``                         east edge
Tile signal pins                     spine-facing edge of the tile
===================================  =======================================

``rst_n`` resets the counter-stream port register at the west edge and the
score port register at the east edge directly (section 6.2), so it enters at
the middle of the die, where both paths are shortest. The scan pins are
placed so that each top chain runs west to east along its row. The clock tree of the top is rooted at the spine centre.

7.7 Routing Layers
------------------

The tile routes signals on M2 to M5, since M1 holds the cell pins and rails,
and presents its power pins as M5 straps. The top routes signals on M2 to M7
and carries power on M1, M2 and M5 to M9, with M8 and M9 reserved for power
and fed from the bump array.

8. Power
========

8.1 Grid
--------

The tile has M1 and M2 rails on every row and M5 straps the full height of the
tile at a pitch of 2.7 um, and the straps are its power pins. The top has M1
and M2 rails in the spine, M5 straps at 2.7 um, M6 straps at 5.4 um across
the tiles, joined to the tiles' M5 straps over the whole tile area, M7 at
10.8 um, and M8 and M9 straps 2 um wide at a pitch of 10 um. The M9 straps
carry bumps of 16 um, 40 um apart on each rail over the SRAM cluster and
elsewhere, with the VSS bumps offset by half a pitch. The SRAMs are counted at
5 mW each, an estimate.

8.2 IR Drop
-----------

The static drop is limited to 3% of the supply on each rail. The drops of the
two levels add at a cell of a tile, so the limit is split into 0.4% for the
tile and 2.6% for the top. The top receives most of it because it also feeds
the SRAM cluster, whose load is estimated as follows:

::

    P_cluster = 8 x 5 mW                     = 40 mW
    A_cluster = 98.4 x 84 um                 = 8,270 um2
    density   = 40 mW / 8,270 um2            = 4.8 W/mm2
    current   = 40 mW / 0.7 V (nominal)      = 57 mA, 6.9 uA/um2
    per bump  = 6.9 uA/um2 x (40 um)^2       = 11 mA
    top limit = 2.6% x 0.7 V                 = 18.2 mV

The effective resistance from a bump to the macro pins that it feeds (through
M9, M8 and a via stack to the M4 pins) must therefore stay below
``18.2 mV / 11 mA = 1.65 ohm``. At a bump pitch of 50 um each bump would carry
17 mA, and the drop grows roughly with the square of the pitch, so the pitch
over the cluster is held to 40 um (design review DR-6). Scaled by
``(40 / 50)^2 = 0.64``, the estimate of 3.6 to 7.5% at 50 um becomes 2.3 to
4.8%, so the M8 and M9 straps over the cluster must also be denser than in
that estimate.

The static drop of both levels is analysed at the floorplan stage, and the
results are kept in runs/ (run records Core Tile Runs Through Placement,
section 4, and Array Floorplan, Placement, Global Route and IR Drop,
section 4). They rest on the default switching activity, the estimated SRAM
power and, for the top, a netlist of 16 tiles, so they are not final. The
sign-off IR check at both levels, with the sustained workload's activity,
decides.

9. Vt Mix
=========

Flops and clock buffers are LVT. The other cells are LVT or SLVT, and SLVT
cells are at most 35% of the cells at each level (tile and top), which limits
leakage while allowing timing repair to use the fast flavour on critical paths.

10. Scan
========

The design is full scan. Scan flops are inserted after synthesis. The RTL
links the tiles' chains and their lockup latches, and the top's own flops are
stitched into the chains at layout. Each tile has four
chains of about ``6,197 / 4 = 1,549`` flops. In each chain the flops are
visited one clock-tree leaf at a time, so that a scan link seldom joins two
branches of the tree and needs no hold buffer.

The top has eight chains. Chain ``j`` of row ``r`` enters at
``scan_in[4r+j]``, passes through chain ``j`` of the six tiles of row ``r``
from west to east, then through a share of the top's own flops, and leaves at
``scan_out[4r+j]``. The 5,988 top flops of the 12-tile netlist are cut into
eight stripes of equal count by height, and each chain takes the stripe of
the same rank as its ``scan_out`` pin on the east edge. A top chain holds
about

::

    6 x 1,549 + 5,988 / 8  =  9,294 + 749  =  about 10,043 flops

A lockup latch (DLLx1 in the wrapper eca_scan_lockup) follows every tile
scan output in the RTL, 48 in all. The tile chains are linked through these
latches in the RTL, and the last latch of each row's chain ``j`` drives
``scan_out[4r+j]`` there. At layout the top's flops of the chain are stitched
between that last latch and the port, so the tile pins keep the links of the
RTL and only the ``scan_out`` ports change. The layout clocks each latch from
the net on the launching tile's ``clk`` pin. The last flop of a tile chain is
clocked through the tile's own tree, about 250 ps after the tile pin, while
the next tile and the top's flops are clocked at other points of the top
tree. The latch holds the shifted bit until the falling edge, which removes
the hold check from the link.

The test enable of every clock gate is tied to ``scan_en`` (section 6.1). The
project's scripts simulate a shift through every chain, with each tile
modelled at the top by shift registers of its chain lengths.

11. Targets
===========

The targets of the block are given in the following table.

==========================  ============================================
Target                      Value
==========================  ============================================
Core clock                  1111 ps (900 MHz) at SS, 0.63 V, 100 C
On-chip variation           5%, early and late, on cells and nets
Clock uncertainty           33 ps setup, 8 ps hold
Hold                        met at SS and FF, in both modes
Modes                       func, and scan shift at 10 ns (100 MHz)
Test and reset              full scan, clock gating, synchronous resets
Counter stream budget       500 ps outside the block
Score stream budget         440 ps outside the block
Tile utilization            58%
Channels between tiles      12 um at most (10 um used)
Routing layers              tile M1 to M5, top M1 to M7, M8 and M9 power
Static IR drop              3% a rail (tile 0.4%, top 2.6%), SRAM 5 mW
Vt mix                      SLVT at most 35% of cells at each level
Sign-off                    tile and top at 900 MHz within the outline
                            fixed at RTL freeze
Throughput                  640 cycles a batch or fewer, sustained
                            workload on the routed netlist
Crossbar slack              worst setup slack of crossbar paths for each
                            tile position, from flat timing of the whole
                            hierarchy, every entry positive
==========================  ============================================

12. Sustained Workload
======================

The sustained workload is defined in model/workload.py and runs with
``cnt_valid`` and ``score_ready`` held high. The stream is one CODE packet for
every tile, NUM_TILES packets at any tile count (48 words from address 0, 49
beats each), followed by BATCH packets, eight in the testbench's workload run
(4,692 beats in all at 12 tiles). The batch period is the largest interval
between the acceptance of the last score of one batch and that of the next,
over every pair of successive batches. It must not exceed 640 cycles.

Each tile runs a program of 48 words, END included, with the instruction mix
given in the following table. It matches the sizing case of section 4.

==============================================  =====
Operations                                      Count
==============================================  =====
LDC                                             12
LOG2, EXP2                                      1 each
RCP, each followed by a MUL (divide)            2
ADD, MUL, MOVI                                  7 each
SUB                                             2
MIN, MAX, SEL (ra >= 0), CVT                    1 each
OUT, indices 0 to 3, placed last before END     4
END                                             1
==============================================  =====

The program loads the counters ``c0`` to ``c11`` of its slot and forms the four
outputs given in the following table, in the order of the terms and with every
step rounded as in the Interface Datasheet, section 6.

======  ================================================================
Output  Value
======  ================================================================
0       ``r0 = (max(c0 + a c1 - b c2, c3) + c5 log2(c4 + 1)) 2^(d c8)``
1       ``min(c7 / (c6 + 1), r0)``
2       ``c11 / (c9 + c10 + e) + f``
3       output 1 where ``r0 - g >= 0``, otherwise +0
======  ================================================================

The constants of tile ``t`` are ``a = 0.25 (t+1)``,
``b = 0.125 (t mod 5 + 1)``, ``d = -(1 + t/16) / 4096``, ``e = 0.5 + t/64``,
``g = 1000 (t mod 4 + 1)`` and ``f``, the CVT of the 16-bit integer
``37t - 300``. Load ``j`` (0 to 11) of tile ``t`` gives ``cj`` and reads the
counter with index

::

    k = 16 (p mod 32) + 4 (j mod 4) + floor(p / 32),   p = 3t + floor(j / 4)

so every thread reads three counters from each bank (``k[3:2] = j mod 4``,
bank ``k[3:2] xor s[1:0]``), and the indices of all tiles are different (144
at 12 tiles, 192 at 16). The counters of batch ``n``
are 16-bit values drawn from Python's ``random.Random`` seeded with
``0x5EED x 65536 + n``, slot 0 first and counter 0 first within a slot, so the
scores change from batch to batch.

