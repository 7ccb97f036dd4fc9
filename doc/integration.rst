eldfell-pce integration notes
=============================

eldfell-pce is a flat ASAP7 macro that sits between the pattern source and the DAC serializers. The chip carries two
instances, one for each link direction. These notes give what you need to place and connect the macro. The function is given in *eldfell-pce specification* and the ports and
registers in *eldfell-pce ports and registers*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - func
     - shift
     - Note
   * - ``core_clk``
     - 888.8 ps (1,125 MHz)
     - 10 ns
     - Shared with the pattern source and the serializer. Setup uncertainty 27 ps, hold 10 ps.
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``core_clk``, same uncertainty.

The port budgets count from the mean clock arrival at the macro's port registers, which are all on ungated branches
within 30 ps of that mean. Inputs on ``din`` may arrive up to 355 ps after the clock edge, and outputs on ``dout`` have
400 ps outside the macro. APB signals have 5 ns in and out. Scan shift runs at 100 MHz on both clocks with
``scan_en`` high, and the capture cycle uses the func constraints.

Resets
------

Each reset acts on its own domain alone. Both are asserted asynchronously and released through a synchronizer
inside the macro, and both clocks must run throughout either reset.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum low time
     - After release
   * - ``core_rst_n``
     - 4 ``apb_clk`` and 8 ``core_clk`` periods, 40 ns in func mode
     - ``din_valid`` low at the first four ``core_clk`` rising edges. The first pair may come at the fifth.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` periods, 40 ns
     - ``apb_psel`` low at the first four ``apb_clk`` rising edges. The first transfer may start at the fifth.

A core reset clears the stream and the impairment state and puts the core back on the default configuration. Pairs
presented while it is low are ignored. An APB reset returns the registers to their defaults and leaves the stream
running on the configuration last committed. The APB master must be reset with ``apb_rst_n``, because the macro
abandons a transfer in progress. In shift mode both resets are held inactive.

Sample stream
-------------

The source may present a pair in any cycle and leave gaps of any length. The block has no ready signal. It advances
only on accepted pairs, so its output depends on the pair sequence alone.

On an unbroken stream with zero programmed delay a sample takes 12 ``core_clk`` cycles from ``din_data`` to
``dout_data``, or 13 when the fast-axis offset moves it into the next output pair. With ``FD_TAPS`` at 3 the latency
you should plan for is 13 cycles. Because nothing moves without a new pair, output pair ``n`` leaves only once input
pair ``n + 10`` has arrived.

If you need the full response of the last useful pair of a burst, follow it with

::

    10 + floor((D + FD_TAPS) / 2)

more pairs, where ``D`` is the larger of ``DELAY_X`` and ``DELAY_Y``. That is 11 pairs at zero delay and 266 at the
largest delay of 509 samples, with three taps. The values of the trailing pairs do not matter for the pairs before
them.

Configuration
-------------

Out of a core reset the block runs on the defaults, which pass every sample unchanged, delayed by the centre-tap
index ``floor((FD_TAPS - 1) / 2)`` samples. To configure it, you write the shadow registers over APB, write 1 to
``CTRL.COMMIT`` and wait for ``STATUS.PENDING`` to read 0. The core loads the whole configuration at one
matrix-period boundary, so a commit takes effect only while pairs arrive.

Physical integration
--------------------

Outline and pins
~~~~~~~~~~~~~~~~

The outline is a rectangle of about 1.5:1, long sides north and south, near 141 x 94 um. Its exact size is set by
the first synthesis and fixed at RTL freeze, which has not been declared, so plan with the LEF of the latest run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Side
     - Layer
     - Pins
   * - west
     - M4
     - ``din_valid``, ``din_data[63:0]``, sample 0 in the south half and sample 1 in the north half
   * - east
     - M4
     - ``dout_valid``, ``dout_data[63:0]``, in the same order as the west side
   * - north
     - M5
     - ``apb_clk``, ``apb_rst_n`` and the ``apb_p*`` signals
   * - south
     - M5
     - ``core_clk`` near the middle, ``core_rst_n``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, all west of
       the SRAM row

Place the macro with the pattern source on its west side and the serializer path on its east side. The SRAM row
lies flush with the south edge in the east half, so no pin is there.

Routing over the macro
~~~~~~~~~~~~~~~~~~~~~~

The macro routes its signals on M1 to M7 and uses M8 and M9 for its power grid. Top-level buses may cross it on M7
only, in the reserved stripes. The stripes repeat every 7.68 um (120 M7 tracks), and stripe ``i`` covers
``x = 7.68 i + 2.56`` um to ``x = 7.68 i + 5.12`` um from the west edge, over the full height. That is 40 tracks
each, 18 stripes at a width of 141 um, and one third of the M7 tracks. The LEF leaves these stripes free of
obstruction on M7 and obstructs the rest of M1 to M8.

Power
~~~~~

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the macro's mesh. Connect the chip grid to them from above.
The macro's static drop limit is 2% of the supply on each net, measured from its M9 pins, with 4 mW assumed for each
of the four SRAMs. Your grid's drop down to those pins adds to it, so budget the chip's share separately.

Hand-off views
--------------

The Makefile builds these views.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the routed macro. The kit has no layout for the SRAM, so the four SRAM instances are empty cells of that name.
   * - LEF
     - outline, pins, obstructions and the reserved M7 stripes
   * - Liberty
     - timing model of the macro at SS and FF in func mode
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - one set of constraints for each mode, func and shift

The SRAM has a typical view only. Its timing carries a 10% derate at every corner, and every timing figure that rests
on it, in the Liberty and in the run reports, is an estimate. The same holds for the IR figures, which rest on the
assumed 4 mW for each SRAM.
