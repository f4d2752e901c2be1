Test procedures
===============

Production test of the tensor sync unit uses the JTAG TAP and the scan ports.
Through the TAP the tester starts the memory self-test on all 64 SRAMs and
reads its result, and it sets ``test_mode`` before a scan test. The scan
chains themselves are described in STIL files that are written from the final
databases. The behaviour behind the registers is in the Interface
specification (sections Test access port and MBIST), and the chip-level rules
are in the Integration notes (sections Scan and MBIST).

The two sequences below are kept as files of TAP steps. The MBIST and scan
simulations of the project read and run these same files against the
netlists, so what is printed here is what was simulated.

Test access port
----------------

The TAP controller, instruction capture, IDCODE and BYPASS follow IEEE
1149.1. The boundary-scan register, EXTEST and SAMPLE/PRELOAD belong to the
chip's TAP, and TDO is launched at the rising edge of TCK and always driven.
The TAP has a 4-bit instruction register and runs at up to 50 MHz. TMS and
TDI are sampled at the rising edge of ``jtag_tck``. ``jtag_tdo`` holds each
bit for one full period, so the tester strobes it just before the next
rising edge (the chip re-times it onto the falling edge at its pad). Every
data register shifts least significant bit first. The instruction register
captures ``0101``.

A new instruction takes effect at the rising edge of ``jtag_tck`` that leaves
Update-IR, and a write to MBIST_CTRL or SCAN_CFG at the edge that leaves
Update-DR. ``jtag_trst_n`` low, or five TCK cycles with TMS high, puts the TAP
in Test-Logic-Reset, selects IDCODE and clears MBIST_CTRL and SCAN_CFG.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture-DR loads
     - Update-DR writes
   * - ``0001``
     - IDCODE (after reset)
     - 32
     - ``10751001`` (hex)
     - nothing
   * - ``1000``
     - MBIST_CTRL
     - 2
     - the present value
     - ``mbist_en`` and start
   * - ``1001``
     - MBIST_STATUS
     - 66
     - done, running and the 64 fail bits
     - nothing
   * - ``1010``
     - SCAN_CFG
     - 1
     - the present value
     - ``test_mode``
   * - ``1111`` and every other code
     - BYPASS
     - 1
     - 0
     - nothing

Data registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - IDCODE
     - [31:28], [27:12], [11:1], [0]
     - version 1, part number ``0751`` (hex), manufacturer 0 (assigned at
       chip integration), 1
   * - MBIST_CTRL
     - [0]
     - ``mbist_en``: hands the SRAMs to their collars and holds every
       ``prod_`` and ``cons_`` ready low
   * - MBIST_CTRL
     - [1]
     - start: a rising edge starts one test
   * - MBIST_STATUS
     - [0]
     - done: the last test ran to its end
   * - MBIST_STATUS
     - [1]
     - running: a test is under way
   * - MBIST_STATUS
     - [65:2]
     - fail bit of macro ``8s + b`` at bit ``2 + 8s + b`` (slice ``s``, bank
       ``b``), read as 0 while running is 1
   * - SCAN_CFG
     - [0]
     - ``test_mode``: clock gates forced on, resets taken from the pins
   * - BYPASS
     - [0]
     - no function

Sequence steps
--------------

A sequence is a list of steps, one a line, with ``#`` starting a comment.
Every step starts and ends in Run-Test/Idle, apart from ``reset``, which may
start in any state. Instruction codes are written in binary, most
significant bit first, as in the table above. Register values are written in
hex, and bit 0 is the first bit shifted. TDI is 0 wherever the table gives no
value.

.. list-table::
   :header-rows: 1

   * - Step
     - TCK cycles
     - TMS, one value per cycle
     - TDI and TDO
   * - ``reset``
     - 6
     - 1 1 1 1 1 0
     -
   * - ``ir C``
     - 10
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - TDI gives ``C`` from bit 0 to bit 3 in cycles 5 to 8, and TDO shows
       the captured ``0101`` there from bit 0 on (1 0 1 0)
   * - ``dr N V``
     - ``N + 5``
     - 1 0 0, then ``N - 1`` zeros and a 1, then 1 0
     - TDI gives ``V`` from bit 0 to bit ``N - 1`` in cycles 4 to ``N + 3``,
       and TDO shows the captured register there, bit 0 first
   * - ``dr N V expect E``
     - ``N + 5``
     - as ``dr N V``
     - as ``dr N V``, and the captured bits must equal ``E``
   * - ``idle N``
     - ``N``
     - all 0
     -
   * - ``clk N``
     - none, TCK stopped
     -
     - ``N`` pulses of ``clk`` and ``ring_clk`` together at 10 ns, with
       ``scan_en`` low and the resets high

In state terms, ``ir`` walks Select-DR, Select-IR, Capture-IR, four cycles of
Shift-IR, Exit1-IR and Update-IR back to Run-Test/Idle, and ``dr`` walks
Select-DR, Capture-DR, ``N`` cycles of Shift-DR, Exit1-DR and Update-DR. The
write of a ``dr`` step therefore takes effect at its last TCK edge.

MBIST
-----

The test runs March C- on all 64 macros at once and needs ``clk`` running
(900 MHz) with ``rst_n`` high. The sequence checks the IDCODE, enables MBIST,
raises start, waits and reads the status:

.. literalinclude:: sequences/mbist.tap

The two writes to MBIST_CTRL make start rise even if a previous test left it
at 1, since the sequencer starts only on a rising edge of start. A test takes
at most 3,000 ``clk`` cycles from the edge that takes start to the edge that
raises done. The capture of MBIST_STATUS comes 213 TCK edges after the write
of start, 4.26 us at 50 MHz against 3.33 us for 3,000 cycles at 900 MHz. With
a slower ``clk`` the ``idle`` count must grow in proportion.

A good unit reads ``1`` from MBIST_STATUS: done 1, running 0 and no fail bit.
A failing macro sets its own bit. With a fault in bank 3 of slice 6 alone, for
example, the register reads ``20000000000001`` (bit ``2 + 8 x 6 + 3`` = 53).
The whole sequence takes 365 TCK cycles, 7.3 us at 50 MHz.

The last step clears ``mbist_en``. The SRAMs then hold the last background
written, so ``rst_n`` must be applied, or every ring updated, before
functional traffic.

Scan
----

Set-up
~~~~~~

The scan test starts with the functional clocks stopped, ``jtag_trst_n``,
``rst_n`` and ``ring_rst_n`` high and ``scan_en`` low. The set-up writes
SCAN_CFG through the TAP and reads it back:

.. literalinclude:: sequences/scan_setup.tap

``test_mode`` reaches each slice's logic through a two-flop synchronizer on
``clk`` (architecture plan, section Clocks, resets and crossings), so at least
two ``clk`` cycles must follow the last TCK edge of the write before the first
shift. The ``clk 2`` step gives them. The TAP is not in the chains and keeps
``test_mode`` until Test-Logic-Reset or ``jtag_trst_n``.

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - pulsed at up to 100 MHz (10 ns)
     - pulsed at speed, 900 MHz, launched off capture
   * - ``ring_clk``
     - pulsed on the same edges as ``clk``
     - as the pattern gives it
   * - ``rst_n``, ``ring_rst_n``
     - high, and may be pulsed low
     - high
   * - ``jtag_trst_n``
     - high
     - high

A reset pulse in a shift cycle reaches only the non-scan flops, because every
scan flop takes its scan input then. The chains pass through flops of both
clock domains, which is why ``clk`` and ``ring_clk`` share every shift edge.

Chain definitions
~~~~~~~~~~~~~~~~~

``make scan-defs`` writes one STIL file for each level from the chain files
and netlists of the views, and ``make handoff`` copies them beside the
netlists. It stops without writing a file when a chain file lists a cell
that the netlist does not place at that point of the chain, or when a scan
flop is in no chain. Each file holds:

- the ports, with ``scan_in`` and ``scan_out`` marked,
- one ScanChain per chain with its ports, length, clocks and inversion, and
  its cells in shift order from ``scan_in`` to ``scan_out``,
- an annotation per clock segment, naming the lockup latch ahead of it and
  the latch's clock,
- the shift (``load_unload``) and ``capture`` procedures with the held pins
  of the table above, and
- ``test_setup``, which at the unit is the set-up sequence above expanded to
  one vector per TCK cycle, followed by the two ``clk`` cycles.

The slice has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Unit chain
``2s + h`` runs through slice chains ``4h`` to ``4h + 3`` of slice ``s``,
then a lockup latch, then its share of the top's flops. Chain 0 also carries
the top's ``ring_clk`` flops, between a lockup latch on ``clk`` and one on
``ring_clk``.

ASAP7's scan flop (SDFH) has only a QN output, so each flop passes the
inverse of its value to the next. The files take a cell's value to be the
value at its SI pin when it is clocked, put ``!`` before every cell whose
input is inverted relative to the cell before it, and give each chain's
``ScanInversion``, which is its length modulo two since the stitching adds
no inverter. A cell inside a slice is
named at the unit level by its slice instance, a slash and its flat instance
name in the slice netlist (for example
``u_slice_0/g_bank[2].u_collar/check_q$_SDFF_PN0_``). Synchronizer flops and
the TAP are not scanned and must be treated as non-scan cells.
