.. ===========================================================================
.. rtl_freeze.rst    RTL freeze and the outlines it fixes
.. ===========================================================================

==========
RTL Freeze
==========

1. Design
=========

The RTL of both levels is frozen at commit fb68cb5. The last changes before
it were called for by the back-end runs of this pass:

* The loader gives the microcode bus a register of its own, loaded by CODE
  beats only, so that counter beats no longer toggle the bus across the
  spine and into every tile (7c12f1b). The same enable on the tile's own cfg
  registers raced the word clock gates in the mutation bench and was taken
  out again (ee2c3d6).
* The counter stream is registered at the west edge before the clock-gated
  entries of the input buffer (270efca), because the cnt_valid port reached
  the enables of those gates in the same cycle and missed setup by 7.5 ps
  after the array's clock tree (array_cts_3) and 18 ps at its global route
  (array_groute_4).
* Each skid entry of that buffer is held in a register of its own (fb68cb5),
  because Yosys inferred the two entries as a memory that it left unmapped,
  and the array's synthesis stopped at its final check:

  ::

      Warning: Cell eca_array.loader_input.skid_data is an unmapped internal cell of type $mem_v2.
      ERROR: Found 1 problems in 'check -assert'.

2. Outlines
===========

The outlines fixed at the freeze are given in the following table. The
tile's comes from the synthesized cell area of the frozen RTL (3,979.7 um2,
6,197 flops) at 58% utilization, with the derivation of the specification,
section 7.1, and the array's from the tile outline, the 10 um channels, the
5 um edge margin and the spine.

=========  =====================  =====================  =========================
Level      Die                    Core                   Run
=========  =====================  =====================  =========================
eca_tile   100.818 x 78.300 um    99.738 x 77.220 um     tile floorplan, ee2c3d6
eca_array  664.956 x 266.490 um   664.956 x 266.490 um   array_place_5 floorplan
=========  =====================  =====================  =========================

::

    core 99.738 x 77.220 um, 286 rows, die 100.818 x 78.300 um
    spine 99.63 um (plan 100), die 664.956 x 266.490 um, aspect 2.50 (plan 2.5)

3. Checks at the Freeze
=======================

At 270efca the bench passes at both levels (552 cycles a batch on the
sustained workload, and again at fb68cb5 on the array), with coverage of 100% of lines and branches in the
tile and 99.7% and 99.5% in the array, and mutants at 100% and 90% (tile)
and 90% and 95% (array). The four-state reset check passes. Two new mutant
survivors in the array are listed in the testbench's README, section 8.
