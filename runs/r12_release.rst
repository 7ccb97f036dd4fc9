r12: sign-off and release from a clean checkout
===============================================

r12 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"`` in a clean clone, from synthesis of the frozen RTL
of ``a975f9b`` to the views, the whole sign-off run and the own checks. The clone followed the landing branch while
the flow ran, and every file that the run read has the content of commit ``cd57a0a``. The stages up to global
routing repeated r11 exactly (1,234 hold buffers at the tree, 708 at global route, +20.1 ps and +13.0 ps after its
repair, 253,085 um after detailed routing), so the block is the one that r11 routed.

First pass
----------

The hold stage kept the routed block as it was::

    Hold repair: worst hold 7.1 ps at FF meets the target of 6.0 ps, the block stays as routed

Sign-off then failed two checks::

    FAIL  rebuilt      1 of 5 items passed
    FAIL  lvs          6 of 7 items passed
      wells: 4 n-wells reach no tap (fill every row): 122.364,1.2825 um, 79.164,1.2825 um, 93.528,1.2825 um, ...

``rebuilt`` compared the committed r09 timing models with the new ones, since the renewed models were committed
while the run was under way. The four n-wells are those of the SRAM clock buffers. The blockages of the clock buffer
rows had kept fill out of the gap between each row's tap and its buffer, so the buffer's n-well stood apart from the
tap's. The final stage now removes those blockages before fill (``cd57a0a``), and the floorplan check accepts a row
that holds its tap, its buffer and fill.

Second pass
-----------

``make signoff`` ran again in the same clone. Only the final stage, the GDS, the views, sign-off and the own checks
ran, since no earlier stage's inputs had changed::

    SIGNOFF PASS eldfell_pce: 31 passed; not applicable: antenna, levels, record
    PASS scan-shift: 9 chains return 4882 bits of an LFSR pattern after their expected length and polarity
    PASS x-reset-rtl: no control output unknown after both resets
    PASS x-reset: no control output unknown after both resets
    PASS latency: 13 cycles, as specified (12 for sample 0, 13 for sample 1), at most 16
    PASS slvt-share: SLVT share 0.32% of 53906 cells, at most 25%
    PASS broadcast-timing: adv, matrix and taps single-cycle without exceptions, worst setup slow func 140.4 ps, hold fast func 12.4 ps, hold fast shift 12.4 ps
    Floorplan check: all passed
    make signoff passed

``frozen`` held the final database to the routed one (no cell added, moved, removed or resized), ``rebuilt`` found
the committed LEF and the four timing models equal to the new ones, and ``goals`` held the die to 14,962 um2.
``signoff run signoff/eldfell_pce.toml --release`` then ran on the same build, with r12's figures committed in
``runs/signoff.csv`` (commit ``3a5f733``), and compared them with the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eldfell_pce: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - Setup at SS, func and shift, ps
     - +9.8, +530.9
     - +27.6, +528.9
   * - Hold at SS, func and shift, ps
     - +17.2, +17.2
     - +16.0, +16.0
   * - Setup at FF, func and shift, ps
     - +325.1, +695.4
     - +314.6, +696.5
   * - Hold at FF, func and shift, ps
     - +0.95, +0.95
     - +7.1, +7.1
   * - Clock skew over all registers, port registers from the mean, ps
     - 43, 24.4
     - 67, 32.6
   * - Worst clock-pin slew at TT, ps
     - 36.2
     - 42.5
   * - SRAM clock buffer from the clock pins, um
     - 6.3 to 30.1
     - 2.6
   * - SRAM clock-pin slew, SS and FF, ps
     - up to 92.4 and 77.4
     - up to 49.1 and 28.4
   * - SRAM clock-pin latency at SS, ps
     - 320.6 to 338.1
     - 338.1 to 364.6
   * - Worst SRAM path, setup at SS and hold at FF, ps
     - +375.1, +5.5
     - +391.6, +8.0
   * - Placed cells, cell area
     - 54,034, 7,175 um2
     - 53,906, 7,169 um2
   * - Wire length, vias, router violations
     - 255,918 um, 578,601, 0
     - 253,086 um, 571,980, 0
   * - DRC beyond the stock classes (stock markers)
     - 0 (23,033)
     - 0 (23,219)
   * - Static drop, VDD and VSS
     - 1.01%, 1.54%
     - 1.08%, 0.96%
   * - Power of the workload at TT
     - 69.4 mW
     - 69.4 mW

The SRAM rows come from ``scripts/memory_clocks.tcl`` on each run's final database and SPEF. The worst hold path
at FF is again a scan link between two gated branches (``delay_x[7]`` behind the configuration gate into
``delay_line_x.pair[19]``), now at +7.1 ps. Skew over all registers grew from 43 to 67 ps and the port registers
from 24.4 to 32.6 ps of the mean, within the 44.4 ps window. The highest drop on ``VDD`` is now at the clock buffer
of Y0 in its channel row.

The worst paths, the congestion table and the DRC, IR and broadcast summaries are in ``runs/excerpts/r12_*.txt``.
Not run: timing of the block inside a chip, and a repair by the hold stage, which r12 did not need.
