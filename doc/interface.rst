eldfell-pce ports and registers
===============================

The block has a sample stream on ``core_clk`` from the west edge to the east edge, an APB3 slave on ``apb_clk`` on
the north edge, and clock, reset and scan pins on the south edge. This page gives what you see at each port and
register, enough to verify the block from. How the block computes its output stream is given in *eldfell-pce
specification*.

Ports
-----

Budgets are the delays outside the block, minimum to maximum, counted from the mean clock arrival at the block's port
registers. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 21 14 26

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``din_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - input 0 to 355 ps
   * - ``din_data``
     - in
     - 64
     - ``core_clk``
     - west
     - input 0 to 355 ps
   * - ``dout_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - output 0 to 400 ps
   * - ``dout_data``
     - out
     - 64
     - ``core_clk``
     - east
     - output 0 to 400 ps
   * - ``apb_clk``
     - in
     - 1
     - 
     - north
     - 10 ns period
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous, active low
     - north
     - at least 4 ``apb_clk`` periods low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - north
     - input 0 to 5 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - north
     - input 0 to 5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - input 0 to 5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - output 0 to 5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - north
     - output 0 to 5 ns
   * - ``core_clk``
     - in
     - 1
     - 
     - south, near the middle
     - 888.8 ps in func, 10 ns in shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
     - at least 4 ``apb_clk`` and 8 ``core_clk`` periods low
   * - ``scan_en``
     - in
     - 1
     - constant in each mode
     - south
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 9
     - ``core_clk`` (7:0), ``apb_clk`` (8)
     - south
     - input 0 to 4 ns in shift, 0 to 355 ps in func
   * - ``scan_out``
     - out
     - 9
     - ``core_clk`` (7:0), ``apb_clk`` (8)
     - south
     - output 0 to 4 ns in shift, 0 to 400 ps in func

All sampling is on rising edges. ``scan_out`` is tied low and ``scan_in`` is unused until the chains are stitched
after synthesis. The supply pins ``VDD`` and ``VSS`` are on M9.

Sample stream
-------------

Word layout
~~~~~~~~~~~

``din_data`` and ``dout_data`` carry one pair of dual-polarization samples. Each component is a signed 8-bit
integer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 7:0
     - sample 0, X I
   * - 15:8
     - sample 0, X Q
   * - 23:16
     - sample 0, Y I
   * - 31:24
     - sample 0, Y Q
   * - 39:32
     - sample 1, X I
   * - 47:40
     - sample 1, X Q
   * - 55:48
     - sample 1, Y I
   * - 63:56
     - sample 1, Y Q

Sample 0 is the earlier of the two.

Input
~~~~~

A pair is accepted at every ``core_clk`` edge at which ``din_valid`` is 1, outside a core reset. There is no ready
signal, and the block accepts a pair in every cycle. Gaps of any length are allowed and leave the output stream
bit-exact, because the block advances only on accepted pairs. ``din_data`` is ignored when ``din_valid`` is 0.

Output
~~~~~~

``dout_valid`` is 1 for one cycle for each output pair. ``dout_data`` changes only when ``dout_valid`` is 1 and holds
the last pair while ``dout_valid`` is 0. Both are 0 from the second ``core_clk`` edge after ``core_rst_n`` falls
until the first output pair after the reset.

Output pair ``n`` leaves once input pair ``n + 10`` has arrived, so the first ten accepted pairs after a core reset
produce no output, and once they have arrived ``dout_valid`` repeats ``din_valid`` two cycles later. On an unbroken
stream with zero delay a sample takes 12 cycles from ``din_data`` to ``dout_data``, or 13 when the fast-axis offset
moves it into the next output pair. At the built ``FD_TAPS`` of 4 that is 12 cycles for sample 0 and 13 for
sample 1. The full response of the last useful input pair needs ``10 + floor((D + FD_TAPS) / 2)`` pairs after it,
where ``D`` is the larger of ``DELAY_X`` and ``DELAY_Y``. At four taps that is 12 pairs at zero delay and 266 at a
delay of 509.

APB
---

Transfer
~~~~~~~~

The slave follows APB3 with 32-bit registers, a byte address on ``apb_paddr[11:0]``, zero wait states and registered
outputs. Every transfer takes exactly two ``apb_clk`` cycles. After ``apb_rst_n`` rises, ``apb_psel`` must stay low
for the first four ``apb_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Cycle
     - psel
     - penable
     - Slave
   * - setup
     - 1
     - 0
     - decodes the address, checks the transfer and registers ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` at
       the edge that ends the cycle
   * - access
     - 1
     - 1
     - ``apb_pready`` is 1, and ``apb_pslverr`` and ``apb_prdata`` are valid. A write that returns no PSLVERR takes
       effect at the edge that ends the cycle.
   * - any other
     - 
     - 
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0

The state at the setup phase decides the response. A read returns the register's value at the setup phase, or 0 with
PSLVERR. A transfer that returns PSLVERR changes nothing.

.. list-table:: Transfers that return PSLVERR
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Note
   * - any access with ``apb_paddr[1:0]`` not 0
     - 
   * - any access to an unmapped address
     - includes ``TAPk`` for ``k >= FD_TAPS``
   * - a write to ``ID``, ``STATUS`` or ``COMMIT_INDEX``
     - read-only registers
   * - a write of 1 to ``CTRL.COMMIT`` while ``STATUS.PENDING`` is 1
     - a second commit
   * - a write of 1 to ``CTRL.COMMIT`` while ``STATUS.CORE_RESET`` is 1
     - the core is in reset
   * - a write to any shadow register while ``STATUS.PENDING`` is 1
     - ``DELAY_X`` to ``PHASE_SEED`` and the taps
   * - a write to ``DELAY_X`` or ``DELAY_Y`` with ``apb_pwdata[8:0]`` of 510 or 511
     - beyond the 509-sample bound
   * - a write to ``PHASE_WALK`` or ``DRIFT_STEP`` with ``apb_pwdata[3:0]`` of 9 or more
     - 

The range checks look only at the field's own bits, and bits above a field are ignored. A write of 512 to
``DELAY_X`` therefore sets it to 0, and a write of 16 to ``DRIFT_STEP`` sets it to 0.

Registers
~~~~~~~~~

Reads of the read-write registers return the shadow value. Bits outside a field read as 0, so a tap reads back
zero-extended.

.. list-table::
   :header-rows: 1
   :widths: 11 16 8 25 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50430100 + ``FD_TAPS``
     - 31:16 product 0x5043; 15:8 ``REVISION``, 0x01 in release 1.1, metal-programmable (below); 7:0
       ``FD_TAPS``. Reads 0x50430104 as built.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - 0 ``COMMIT``, write 1 to request a commit. Reads as 0. A write of 0 returns OKAY and changes nothing, even
       while ``PENDING`` or ``CORE_RESET`` is 1.
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - 0 ``PENDING``, 1 ``DEFAULTS``, 2 ``CORE_RESET``
   * - 0x00C
     - ``COMMIT_INDEX``
     - RO
     - 0
     - 31:0 ``R`` of the last commit that acted
   * - 0x010
     - ``DELAY_X``
     - RW
     - 0
     - 8:0 integer delay of X in samples, 0 to 509
   * - 0x014
     - ``DELAY_Y``
     - RW
     - 0
     - 8:0 integer delay of Y in samples, 0 to 509
   * - 0x018
     - ``PHASE_INC``
     - RW
     - 0
     - 15:0 phase increment for each matrix period, 2^16 to a turn
   * - 0x01C
     - ``PHASE_WALK``
     - RW
     - 0
     - 3:0 random walk, 0 off, 1 to 8
   * - 0x020
     - ``DRIFT_STEP``
     - RW
     - 0
     - 3:0 drift step, 0 off, 1 to 8
   * - 0x024
     - ``DRIFT_SEED``
     - RW
     - 0xACE1
     - 15:0 drift LFSR seed, 0 is replaced by 0xACE1 when loaded
   * - 0x028
     - ``PHASE_SEED``
     - RW
     - 0x5EED
     - 15:0 phase LFSR seed, 0 is replaced by 0x5EED when loaded
   * - 0x040 + 4k
     - ``TAPk``
     - RW
     - 0x400 for ``k = C``, else 0
     - 11:0 FIR tap ``k``, Q2.10, for ``k`` from 0 to ``FD_TAPS - 1``

``C = floor((FD_TAPS - 1) / 2)``. The block is built with ``FD_TAPS`` 4, so ``C`` is 1 and the reset taps are
``TAP0`` 0, ``TAP1`` 0x400, ``TAP2`` 0 and ``TAP3`` 0. Every other offset is unmapped, ``TAP4`` included.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``PENDING``
     - 1 from the end of a successful write of 1 to ``CTRL.COMMIT`` until the commit handshake is complete or
       cancelled. 0 after an APB reset. After the ``core_clk`` edge at which the commit acts, a read of ``STATUS``
       whose setup phase is sampled at one of the next five ``apb_clk`` edges returns ``PENDING`` 1, and one sampled
       from the sixth edge on returns 0, or from the seventh or eighth when a synchronizer resolves late.
   * - ``DEFAULTS``
     - 1 from a core reset until a commit acts, so the core runs on the defaults. It passes through a synchronizer and
       shows a change two or three ``apb_clk`` edges after the core makes it.
   * - ``CORE_RESET``
     - 1 while the APB side sees the core reset. It rises as ``core_rst_n`` falls, and falls after the second, third
       or fourth ``apb_clk`` edge after ``core_rst_n`` rises.

Revision field
~~~~~~~~~~~~~~

``ID[15:8]`` is the revision. Each of its eight bits comes from a tie pair of its own, one ``TIEHIx1`` and one
``TIELOx1`` cell placed side by side (``rtl/pce_tie_pair.v``, kept as a module through synthesis), and the bit's net
leaves one of the two cells; the other cell's output stays open. A metal-only release changes the revision by moving
each changed bit's net to the other cell of its pair, which takes metal and vias only. Release 1.1 reads revision
0x01; a metal-only release that follows it is expected to read 0x02 and up. The trial revision 0x02
(``trial/rev02``, *eldfell-pce integration notes*, section Metal-only changes) was built and signed off this way.

Commit
~~~~~~

To change the configuration, you write the shadow registers, then write 1 to ``CTRL.COMMIT``, then read ``STATUS``
until ``PENDING`` is 0. The core loads all the shadow values together at the next matrix-period boundary that the
stream reaches and records ``R``, the index of the first pair of the new period, counted from the last core reset.
When ``PENDING`` returns to 0 after a commit that acted, ``COMMIT_INDEX`` holds its ``R`` and ``DEFAULTS`` reads 0.
``R`` is a multiple of 8. It is 32 bits and wraps, so it is at least 8 until 2^32 pairs have passed since the core
reset. The pairs on which each field first acts, relative to ``R``, are tabled in *eldfell-pce specification*, section
Configuration and commit.

A commit written while the stream is stopped stays pending until the first boundary after traffic resumes. Meanwhile
every shadow write and a second commit return PSLVERR, and only a reset can cancel it.

Where requests meet
-------------------

APB transfers never overlap, so two requests meet only where a transfer, the commit handshake, the stream or a
reset share a register or a memory. The outcome is defined in every case below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A shadow write while ``PENDING`` is 1
     - PSLVERR, nothing changes.
   * - A second commit while ``PENDING`` is 1
     - PSLVERR, nothing changes. The first commit goes on.
   * - A write of 0 to ``CTRL`` while ``PENDING`` is 1
     - OKAY, nothing changes. The pending commit goes on.
   * - A read of a shadow register while ``PENDING`` is 1
     - Served. It returns the value being committed.
   * - ``PENDING`` falls between the setup and access phase of a write
     - The setup phase decides, so the write still returns PSLVERR.
   * - A read of ``COMMIT_INDEX`` while a commit completes
     - Returns the old or the new ``R``, by the cycle. After ``PENDING`` reads 0 it returns the new one.
   * - A commit while ``CORE_RESET`` is 1
     - PSLVERR, nothing changes.
   * - A commit accepted just before the APB side sees a core reset
     - ``req`` is held low and the commit is cancelled. ``PENDING`` returns to 0, ``DEFAULTS`` reads 1, the shadow
       registers keep their values, and you commit again once ``CORE_RESET`` reads 0.
   * - A core reset while the handshake of a commit that has acted is still running
     - The core returns to the defaults and ``DEFAULTS`` reads 1. The commit never acts again. ``COMMIT_INDEX`` may or
       may not show its ``R``.
   * - An APB reset while a commit is pending
     - The commit acts with the values written before the reset, or not at all, never with default or mixed values.
       After the reset ``PENDING`` reads 0 and the shadow registers hold their defaults. ``COMMIT_INDEX`` reads 0.
       If the commit acted and was the first since the core reset, ``DEFAULTS`` reads 0.
   * - Both resets while a commit is pending
     - The commit is cancelled or discarded. The core comes out on the defaults with ``DEFAULTS`` at 1, no commit
       pending and the shadow registers at their defaults.
   * - A commit and the impairment step on one boundary edge
     - The step uses the old configuration, and the LFSRs load the new seeds. The new fields reach the matrix from
       input pair ``R + 16``.
   * - A delay-line read and write in one SRAM at one edge
     - Never on one address. At each edge the read address trails the write address by ``floor(D / 2) + 1`` words,
       1 to 255 in a ring of 256, which the 509-sample bound guarantees. They may reach one macro, on different rows.
   * - Pairs in the pipeline when a core reset starts
     - The pairs sampled before ``core_rst_n`` falls form the segment, and the output pairs they complete are sent,
       the last no later than the first ``core_clk`` edge after the fall. Later pairs are discarded. A segment of
       ``N`` pairs gives ``max(0, N - 10)`` output pairs.
   * - A transfer whose access phase ends at the first ``apb_clk`` edge of an APB reset
     - Completes with ``apb_pready`` 1, but a write is dropped and changes nothing.
   * - A transfer whose access phase would end later in an APB reset
     - Abandoned. ``apb_pready`` stays low and a write takes no effect. The APB master must be reset with
       ``apb_rst_n``.

After each reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset that ends
     - First access
     - Outcome
   * - core
     - a pair presented at the fifth ``core_clk`` edge after ``core_rst_n`` rises, ``din_valid`` low at the first
       four
     - Accepted as pair 0 in either synchronizer outcome. It is rotated by the identity matrix, and output pair 0
       leaves when pair 10 arrives.
   * - core
     - an APB transfer whose setup phase is sampled at the first or second ``apb_clk`` edge after ``core_rst_n``
       rises
     - Served. ``STATUS`` reads ``CORE_RESET`` 1, ``DEFAULTS`` 1 and ``PENDING`` 0, and a commit returns PSLVERR.
       From the fifth edge on a commit is accepted.
   * - APB
     - an APB transfer whose setup phase is sampled at the fifth ``apb_clk`` edge after ``apb_rst_n`` rises,
       ``apb_psel`` low at the first four
     - Served with every register at its reset value and ``PENDING`` 0. ``COMMIT_INDEX`` reads 0. A commit is
       accepted unless the core is in reset. The sample stream is not disturbed by the APB reset.
   * - both
     - both of the above
     - As above, with the core on the defaults.
