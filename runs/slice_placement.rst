Slice placement
===============

The slice was taken through synthesis, floorplan, power grid, global and
detailed placement with timing repair, on the designed floorplan of
``flow/tsu_slice``: the eight SRAMs in four mirrored pairs along the spine
edge, the bank registers and collars fenced into the pair channels, pins by
interface on the outer and spine edges, and the reserved M6 band over the
SRAM row.

First run
---------

At 16 slots per ring and without SLVT in repair, two paths were RTL logic
depth after placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Cells on the path
     - Slack (ps)
   * - ``g_producer[1].u_port`` line slot to ``u_line_index`` next index
     - 20
     - -193
   * - ``u_config`` ring size through ``u_reservation`` to ``u_token_table`` count
     - 20
     - -174

Both are 128-way table reads. With ``SLOTS_PER_RING`` at 8 they became
64-way, and with SLVT offered to repair they cleared.

Crossbar congestion
-------------------

Without a fence, the placer settled the read crossbar over the SRAM row,
where M4 and M6 have no horizontal capacity left, and global routing
reported 24,480 overflows. An exclusive strip of 50 rows directly above the
SRAM row now holds both crossbars, and each pair channel is an exclusive
region for its bank logic. The overflow then fell to 215, of which 158 lie
in the cells where the SRAM M4 pins meet the macro edge.

Flow traps met
--------------

- The floorplan step's timing repair ignored the dont-use list and made 36%
  of the cells SLVT. A hook now applies the list there too.
- Buffers added during placement had no supply connection (4,546 pins,
  found by the placed check). A hook now connects them.
- Exclusive fences must start on a row boundary, and buffers added later
  must be moved into their fence, or legalization fails.
- The stock step limit of 1.05 diverged (GPL-0307) once the fences were in.

Result
------

On the clean run of the landing commit, 43,482 cells (excluding 4,293 taps)
were placed at 51.6% utilization in a core of 196.0 x 171.7 um. Setup slack
at SS is +5.2 ps with no failing endpoint. SLVT is 0.3% of the cells.

.. list-table::
   :header-rows: 1

   * - Worst path group
     - Slack (ps)
     - Levels
   * - ``crd_out_ready`` port to ``u_credit``
     - +5.2
     - 8
   * - ``u_credit`` to output ports
     - +93
     - 5
   * - ``g_reader[0]`` to ``g_reader[1]``
     - +129
     - 16
   * - ``u_config`` to ``u_reservation``
     - +135
     - 19
   * - inside ``g_waiter[1]``
     - +140
     - 18

Not checked here: hold at the fast corner, the clock tree and routing.
``crd_out_ready`` enters the credit aggregator without an input register and
meets by only 5 ps, so it is the first path to watch once the tree is built.
