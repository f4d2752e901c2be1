Runs
====

Each row is a run that decided something. Placed slack is at SS with 5%
derates, 33 ps setup uncertainty and ideal clocks; overflow is the global
router's estimate on the placed database. Hold, DRC and routed figures start
with the clock tree and routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice synthesis A to C, 16 slots per ring
     - synthesis
     -
     -
     -
     -
     -
     - 7,042.9 to 8,092.0
     - synthesis_slots_per_ring.rst
   * - slice synthesis D, 8 slots per ring
     - synthesis
     -
     -
     -
     -
     -
     - 5,638.2
     - synthesis_slots_per_ring.rst
   * - slice placement 1, 16 slots, 196 x 185 um core
     - detailed placement
     - -193
     - not kept
     - not run
     - not kept
     - not run
     - not kept
     - slice_placement.rst
   * - slice placement, crossbars without a fence
     - global route estimate
     - not kept
     - not kept
     - not run
     - 24,480
     - not run
     - not kept
     - slice_placement.rst
   * - slice placement, 8 slots, 196.0 x 171.7 um core
     - detailed placement
     - +5.2
     - 0
     - not run
     - 215
     - not run
     - 6,001.8
     - slice_placement.rst
