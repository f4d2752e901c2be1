First synthesis and the ring size
=================================

The slice was synthesized at full size as soon as its RTL elaborated, with
the flow's Yosys settings for ASAP7 at size (corner WC, ``-noabc``, no adder
map, hierarchical, ``DFFHQx4`` barred). The plan expected about 26,000 cells
per slice and 14,000 for the top's own logic.

.. list-table::
   :header-rows: 1

   * - Run
     - ``SLOTS_PER_RING``
     - Vt offered to synthesis
     - Cells
     - Flops
     - Buffers and inverters
     - Cell area (um2)
     - SLVT
   * - slice A
     - 16
     - LVT RVT SLVT
     - 56,241
     - 6,671
     - 11,461
     - 7,061.5
     - 37.6%
   * - slice B (``ABC_AREA``)
     - 16
     - LVT RVT SLVT
     - 69,279
     - 6,671
     - 14,620
     - 8,092.0
     - 36.5%
   * - slice C
     - 16
     - LVT RVT
     - 56,267
     - 6,671
     - 11,487
     - 7,042.9
     - 0%
   * - slice D
     - 8
     - LVT RVT
     - 44,211
     - 5,919
     - 9,547
     - 5,638.2
     - 0%
   * - top's own logic
     - (slices as black boxes)
     - LVT RVT
     - 18,488
     - 3,455
     - 3,728
     - 2,535.7
     - 0%

Two things follow. With SLVT offered to ABC, 38% of the cells came out SLVT
against the limit of 28%, so SLVT is kept out of synthesis and used only by
repair. And the slice is far above the planned 26,000 cells at 16 slots per
ring. The two slot tables dominate: in run A the token table took 12,374
cells and the line index table 11,915, because each has four line-commit
or line-lookup ports and lookups from both consumer ports. Both scale with
the number of slots, so ``SLOTS_PER_RING`` was set to 8, which comes nearest
26,000 (run D, 44,211 cells). The planned size in the specification was
corrected to the measured count, and the design was neither padded nor cut.

The top's own logic is 18,488 cells against 14,000 planned. Most of it is
the credit crossbar: eight source buffers of six places, eight 16-entry
queues and eight five-place output buffers.

Not checked here: the routed cell count, which adds the SRAM hold buffers
and the clock tree.
