.. ===========================================================================
.. design_review.rst    Review findings of Silkweed-ECA and their fixes
.. ===========================================================================

===========================
Silkweed-ECA Design Review
===========================

This table records the faults found by working concrete cases through the
architecture of Silkweed-ECA. Each row gives the failing case, its severity,
the fix now in the design and the test or run that covers it.

1. Findings
===========

The findings are listed in the following table. Bench runs are those of the
top-level testbench, named by their ``+test`` argument, and the bench check is
the sign-off command's, which runs them on the RTL and the routed netlists.
Every row is closed. The release 1.3 runs are the release-bar sign-off
runs and the project checks of the clean-checkout ``make signoff`` of commit
6f3eb09 (array_signoff_clean_4, runs/release_1_3.rst).
DR-19 to DR-25 come from the review of the change after the first routed array
(read and lane registers in the counter fetch, lockup latches in the RTL),
worked against the requirements and the changed specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status and covering run
   * - DR-1
     - A MUL of thread 1 selected at cycle 10 writes at cycle 17, and a CVT
       of thread 3 selected at cycle 12 in a two-stage unit also writes at
       17, so one result is lost. Within one thread, MUL r0 followed by
       MIN r0 writes out of order.
     - serious
     - Every fixed-latency unit is four stages deep and writes at S7, seven
       cycles after its select.
     - Closed. The write_mix run and the write-port assertion pass in the bench
       check of the release 1.3 sign-off runs, on the RTL and the routed
       netlists.
   * - DR-2
     - The swap waited until the gather had taken every score, at one a
       cycle. With the four OUTs at the end of a 48-instruction program the
       first OUT comes near cycle 352, so a batch takes at least 864 cycles.
     - serious
     - OUT writes an output buffer in the tile, with a full bit and batch
       parity for each word. Done means that all threads have ended, and the
       buffer drains during the next batch.
     - Closed. The workload run (OUTs last) gives ``FIGURE batch_cycles`` 570
       at 12 tiles and the stalls run passes, in the release 1.3 bench check and
       on the routed netlists (make workload-routed).
   * - DR-3
     - BATCH n+1, CODE, BATCH n+2 arrive while batch n runs. After the swap,
       done still reads high from batch n for about three cycles, so the
       held CODE packet is accepted and late threads run batch n+1 on the
       new program.
     - serious
     - Done carries the parity of the finished batch, and batch control
       counts a tile as done only for the current batch.
     - Closed. The code_seq run passes in the release 1.3 bench check.
   * - DR-4
     - A one-cycle pulse on rst_n resets the top at edge 3 only and the
       tiles at edge 4 only. A request launched at edge 3 lands in a running
       spine, the tile restarts with two credits and a stale return, and a
       two-entry queue overflows.
     - serious
     - A reset stretcher holds the internal reset for at least eight cycles
       after rst_n is sampled high, so the reset windows of the top and the
       tiles overlap.
     - Closed. The reset_pulse and reset_busy runs pass in the release 1.3 bench
       check.
   * - DR-5
     - The kit's model of fakeram_256x64 ORs each write into the old word.
       A counter written as 0x0001 and later as 0x0002 reads 0x0003, so
       every reuse of a half gives wrong scores in simulation.
     - serious
     - The project simulates the macro with its own overwrite model, named
       as the macro's model in the sign-off configuration.
     - Closed. The workload run (eight batches, each half reused four times,
       every score checked) passes with the overwrite model in the release 1.3
       bench check.
   * - DR-6
     - Eight SRAMs at 5 mW put 40 mW into about 107 x 84 um (4.5 W/mm2).
       With a 50 um bump array the cluster alone reads 3.6 to 7.5% of
       drop, more than the whole 3% limit.
     - serious
     - The limit is split into 0.4% for the tile and 2.6% for the top, and
       the cluster is fed from M8 and M9 straps with bumps at most 40 um
       apart.
     - Closed. The sign-off IR check of release 1.3 feeds each rail only under
       its bumps, 30 x 40 um apart (Integration Notes, section 6), and reads
       0.90% on the worse rail against 2.6% at the top and 0.4% in the tile.
   * - DR-7
     - The spine height was set from the cut through the keep-out, but the
       binding cut is through the SRAM cluster, where M1 to M4 are blocked
       on 84 of 100 um and about 1,060 wires cross.
     - minor
     - The spine height and the lane between the SRAM rows are derived from
       the cut through the cluster (specification, section 7.2).
     - Closed. The array's global route has no overflow (array_groute_15,
       runs/eca_array_first_route.rst), and the release 1.3 build routes the same
       placement.
   * - DR-8
     - A registered cnt_ready stays high through the first cycles of a
       reset, so a beat can be taken by logic that is entering reset.
     - minor
     - cnt_ready and score_valid are reset straight from rst_n and stay low
       until all parts have left reset. A beat offered at the first edge
       that samples rst_n low is not accepted.
     - Closed. The reset_first and reset_pulse runs pass in the release 1.3 bench
       check.
   * - DR-9
     - After reset no thread has executed END, so done is low, the first
       batch never swaps in and cnt_ready stays low after 513 beats.
     - minor
     - Tiles leave reset with all threads ended and report done with
       parity 1.
     - Closed. Every bench run of the release 1.3 bench check starts from reset
       and checks its first batch.
   * - DR-10
     - In shift mode the test enable of every clock gate is held at 1, and
       OpenSTA passes no clock through such a gate, so the flow leaves the
       gated flops untimed and unrepaired for hold.
     - minor
     - The flow's SDC leaves scan_en free, and only the sign-off modes hold
       it by case analysis.
     - Closed. Sign-off timing in shift mode at SS and FF passes in the release
       1.3 runs, and make scan-check-tile and scan-check-array shift through
       every chain.
   * - DR-11
     - Shift-mode sign-off never times the scan paths of clock-gated flops.
       With scan_en held at 1 no clock passes the gates, so the shift paths
       of the microcode flops get no setup or hold check.
     - serious
     - A project timing run at the 10 ns shift clock with scan_en left free,
       on the flat routed netlist at SS and FF, which fails on any hold
       violation or any scan flop without a clock.
     - Closed. make flat-timing times shift mode with ``scan_en`` free on the
       routed netlists of both levels, failing on any hold miss or unclocked
       register. In the release 1.3 run its hold slack is +10.26 ps at SS and
       +4.00 ps at FF, with every register clocked. The misses of array_final_2
       (-3.68 ps at SS, -25.10 ps at FF) were repaired by the hold stages of
       global route and the ECO.
   * - DR-12
     - Scores of the next batch could overtake older scores still waiting in
       the gather's queues, because the drained state of a tile was reported
       outside the out\_ channel.
     - serious
     - Each tile sends an end marker for each batch on its out\_ channel,
       behind its last score of that batch. The gather takes nothing from a
       tile after its end marker until the markers of all tiles for that
       batch have been taken.
     - Closed. The stalls and parity3 runs pass in the release 1.3 bench check.
   * - DR-13
     - One parity bit cannot tell three batches apart. With score_ready low,
       a score of batch n could be overwritten by batch n+2.
     - serious
     - batch_done waits until the end marker of the batch before the current
       one has been sent, so a tile never holds scores of two batches of one
       parity, and an OUT waits while its word is full.
     - Closed. The parity3 run passes in the release 1.3 bench check.
   * - DR-14
     - Two OUTs to one index in a batch gave one or two scores, depending on
       back-pressure.
     - minor
     - An OUT waits while its word is full, whatever the batch, so each OUT
       produces a score beat, in program order.
     - Closed. The dup_out case passes in the release 1.3 bench check.
   * - DR-15
     - Flush to zero was undefined for a product that rounds up to the
       smallest normal number (0x20000001 x 0x1FFFFFFE).
     - minor
     - Results are rounded to 24 bits at unbounded exponent, then flushed if
       below 2^-126. The product gives 0x00800000 in the RTL and the model.
     - Closed. The fp_special case passes in the release 1.3 bench check, and the
       model's self-test in make test.
   * - DR-16
     - After a reset in the middle of a packet, the sender's held payload
       beat would be taken as a header.
     - minor
     - The first beat accepted after a reset is a header, and the sender
       must withdraw a held beat while rst_n is low and restart with a
       header (Silkweed-ECA Interface Datasheet, section 7.2).
     - Closed. The reset_pulse run passes in the release 1.3 bench check.
   * - DR-17
     - The threads of a tile run one program in step, so with bank
       ``c[3:2]`` every thread of every tile loads from the same bank at
       nearly the same time. The sustained workload took 1,085 cycles a
       batch.
     - serious
     - The bank of counter c of slot s is ``c[3:2] xor s[1:0]``, in the
       loader and in the crossbar alike. The change is not visible at the
       ports.
     - Closed. The workload run gives 570 cycles a batch in the release 1.3 bench
       check.
   * - DR-18
     - In the array's placement the SFU of five stages missed the 1111 ps
       clock at SS by up to 310 ps, and by 170 ps after repair. One stage
       formed the 26 x 17 and 20 x 17 bit products of the quadratic.
     - minor
     - The SFU has eight stages, which brings the special-function round
       trip to 12 cycles, the bound itself.
     - Closed. The SFU unit test against the model passes, and the array meets
       setup at SS in the release 1.3 sign-off run (+17.4 ps).
   * - DR-19
     - Read and lane registers in the counter fetch: a reset in mid-traffic
       with one load in the read register and another in the lane register
       could deliver a response to a tile that has already entered reset,
       if those valid bits had no reset.
     - minor
     - The read, SRAM-stage, lane and spine-port valid bits are reset with
       the spine, one edge after the internal reset is asserted, while the
       tile's reset follows two edges later (specification, section 6.2).
     - Closed. The reset_busy run passes in the release 1.3 bench check.
   * - DR-20
     - The throughput section quoted 552 cycles a batch, measured with the
       five-cycle fetch. Twelve loads a thread, two cycles longer each, can
       add up to 24 cycles.
     - minor
     - Measured again with the seven-cycle fetch: 570 cycles a batch.
     - Closed. 570 cycles a batch in the release 1.3 bench check and on the
       routed netlists (make workload-routed).
   * - DR-21
     - The text said both fixed paths crossed half the spine, while the
       queue-to-macro path sits beside the cluster.
     - minor
     - The specification (section 5) now gives the queues' place and what
       each new cycle holds.
     - Closed. The crossbar slack table of the release 1.3 run gives every entry
       positive by direction (runs/crossbar_slack.rst).
   * - DR-22
     - With the lockups in the RTL, the RTL's ``scan_out`` is 0 while the
       netlist's follows the last spine flop of the chain, so the ports can
       never compare equal.
     - minor
     - ``scan_out`` is listed as inserted at layout and is not compared.
       The tiles are macros at the top, so the 48 latches compare pin for
       pin.
     - Closed. Sign-off equivalence of eca_array on the routed netlist passes
       in the release 1.3 run.
   * - DR-23
     - The datasheet promised ``scan_out`` = 0, which holds in the RTL only.
       In the netlist with ``scan_en`` at 0 it follows a flop that may have
       no reset, so a four-state netlist run shows X.
     - minor
     - ``scan_out`` is defined only while ``scan_en`` is 1 (Interface
       Datasheet, section 2).
     - Closed. The four-state reset check (RTL) and the scan shift simulation
       pass in the release 1.3 run.
   * - DR-24
     - The latches pass a tile scan output that the tile RTL ties low, so
       a mutant of the scan links is invisible to the bench.
     - minor
     - Such mutants are killed, if at all, by the shift simulation over the
       routed netlist, not by the bench. Survivors are listed with the
       mutant results.
     - Closed. The sign-off mutants check passes in the release 1.3 runs, with
       the survivors listed in the testbench's README, and make scan-check-
       array passes on the routed netlist.
   * - DR-25
     - The chain length was given as about 10,043, which mixes rounded
       figures. A tester needs the exact count of each chain.
     - minor
     - The scan section gives each chain's length from the stitched
       netlist, and the shift count is the longest.
     - Closed. make scan-check-array passes a marker through every chain of the
       release 1.3 array (10,094 to 10,101 flops).
