r13: release 1.1 with spare cells, revision ties and a hold stage that repairs
==============================================================================

r13 is the flow of release 1.1 on eight threads: the revision field from tie pairs (``6afcd57``), the spare stage,
the shared incremental route and the clock split of the hold stage (``43f5157``). It ran in the working build
until every check passed, and then from a clean checkout of ``d5ba3a8`` (run r13c below), which gave the
figures of this record.

Up to detailed routing
----------------------

Synthesis kept the eight tie pairs (16 cells), with buffers behind them that the spare stage takes out again. The
spare stage set 48 clusters of 26 cells on its grid, 1.73% of the placed cell area at that stage, and the revision
pairs side by side near the read logic. The rest of the flow ran as in r12: +20.4 ps of setup and +13 ps of hold at
global routing, and a clean detailed route. After detailed routing the extracted hold at FF was +1.0 ps, below the
6 ps target, so the hold stage had to repair the routed block.

Hold stage, four passes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Pass
     - What the hold stage did
     - Result
   * - 1
     - repaired hold (21 buffers, 42 nets routed again; 28, 7, 7, 0 violations in 8 minutes)
     - routed clean, hold +10.1 ps and setup +33.9 ps extracted. Sign-off: every check passed but ``clocks``
       (slew at TT 60.241 ps at ``delay_line_y.write_word[26]/CLK``, limit 60) and ``rebuilt`` (views not yet
       renewed). The four registers of that leaf hung 64 to 79 um of wire from their leaf buffer (63.2 to
       64.9 ps at SS).
   * - 2
     - split those four clock pins onto a buffer of their own
     - stopped: ``insert_buffer`` numbers the names that it is given (``clock_split_buffer_06328``), so the net
       was not found by the name given. The stage now reads both names back from a moved pin.
   * - 3
     - split, then judged hold at once and repaired it
     - stopped: hold read -10.7 ps at the SRAM data pin ``wdata_in[26]``, because the routed SPEF gave the leaf net
       the wire to its old pins and the new buffer's input none, so the split registers seemed clocked early. The
       repair put 26 buffers on that false miss and the legalizer found no site for one (DPL-0036).
   * - 4
     - split, routed and extracted the split (2 nets; 25, 2, 2, 0 violations, 10 minutes), then judged hold (+1.5 ps) and repaired it: 25
       buffers, 50 nets routed again (330, 25, 24, 0 violations). No pin lost its access point in either route
     - routed clean, hold +9.6 ps and setup +33.9 ps extracted, clock slew at TT 50.5 ps

The fourth pass's sign-off then failed two checks, both on the configuration rather than the block::

    FAIL  frozen       6 of 7 items passed
      fail clock_tree: 4 changes: delay_line_y.write_word[20]$_DFF_P_ (was on clkbuf_3_2_0_clk_delay_y_write.Y, is on clock_split_buffer_06328.Y), ...
    ERROR faults       1 of 2 items passed
      error status_core_reset_low: patch exited with 1: 1 out of 1 hunk FAILED

The frozen exception named only the split buffer, not the four registers that move to it, and the bench's
``STATUS`` fault no longer applied to the register file, whose read logic now holds the revision term. Both were
mended in ``080cc4d``: the exception names the four registers, the fault patch is renewed, and the faults moved
into the variant files so that the trial plants its ``STATUS`` fault in its own register file. Every own check and
the floorplan check passed on this pass.

r13c: from a clean checkout
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"`` in a clean clone of ``d5ba3a8`` (the flow of
``43f5157``, the configuration of ``080cc4d`` and the renewed timing models), with an empty home folder, took 106
minutes on eight threads while other runs shared the machine. Every stage repeated the working build exactly: 652
hold buffers at global routing with +20.4 ps of setup and +13.0 ps of hold, the same clock split and the same 25
hold buffers, and the same sign-off figures. The hold stage printed::

    Clock split: 4 pins of clknet_3_2_0_clk_delay_y_write (driven by clkbuf_3_2_0_clk_delay_y_write) on clock_split_buffer_06328, net clock_split_06318, at (86.5, 27.5)
    ECO route: routed clean
    Hold repair: worst hold 1.5 ps at FF misses the target of 6.0 ps
    ECO route: 50 nets to route again
    ECO route: routed clean

Sign-off and the own checks::

    SIGNOFF PASS eldfell_pce: 30 passed; not applicable: lock, antenna, levels, record
    Floorplan check: all passed
    PASS scan-shift: 9 chains return 4882 bits of an LFSR pattern after their expected length and polarity
    PASS x-reset-rtl: no control output unknown after both resets
    PASS x-reset: no control output unknown after both resets
    PASS latency: 13 cycles, as specified (12 for sample 0, 13 for sample 1), at most 16
    PASS slvt-share: SLVT share 0.19% of 55126 cells, at most 25%
    PASS broadcast-timing: adv, matrix and taps single-cycle without exceptions, worst setup slow func 118.9 ps, hold fast func 11.8 ps, hold fast shift 11.8 ps
    PASS spares: 1248 spare cells in 48 clusters, 1.64% of the placed area, every kind within 12.9 um of every logic cell (33.8 um in the memory pin channels), 8 revision tie pairs
    make signoff passed

``lock`` has nothing to compare in a clone outside the project's own folder; in the working build it passed (2 of
2). ``frozen`` passed 7 of 7 against the routed database, with the split buffer and its four registers as the only
change of the tree. ``rebuilt`` found the committed LEF and timing models equal to the new ones. The figures went
to ``runs/signoff.csv`` (commit ``ab7859e``), and ``signoff run signoff/eldfell_pce.toml --release`` then ran on the
same build:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 48 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eldfell_pce: 31 passed; not applicable: lock, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r13 (release 1.1)
   * - Setup at SS, func and shift, ps
     - +27.6, +528.9
     - +33.9, +523.5
   * - Hold at SS, func and shift, ps
     - +16.0, +16.0
     - +27.3, +27.3
   * - Setup at FF, func and shift, ps
     - +314.6, +696.5
     - +327.9, +692.7
   * - Hold at FF, func and shift, ps
     - +7.1, +7.1
     - +9.6, +9.6
   * - Clock skew over all registers, port registers from the mean, ps
     - 67, 32.6
     - 60.1, 22.7
   * - Worst clock-pin slew at TT, ps
     - 42.5
     - 50.5
   * - SRAM clock buffer from the clock pins, um
     - 2.6
     - 2.6
   * - SRAM clock-pin slew, SS and FF, ps
     - up to 49.1 and 28.4
     - up to 49.0 and 28.4
   * - Worst SRAM path, setup at SS and hold at FF, ps
     - +391.6, +8.0
     - +386.5, +9.6
   * - Synthesized cells, placed cells, cell area
     - 53,527, 53,906, 7,169 um2
     - 53,495, 55,126, 7,282 um2
   * - Spare cells, share of the cell area, largest distance to a spare of each kind
     - none
     - 1,248, 1.64%, 12.9 um (33.8 um in the SRAM pin channels)
   * - Wire length, vias, router violations
     - 253,086 um, 571,980, 0
     - 254,749 um, 577,867, 0
   * - DRC beyond the stock classes (stock markers)
     - 0 (23,219)
     - 0 (24,002)
   * - Static drop, VDD and VSS
     - 1.08%, 0.96%
     - 1.08%, 0.98%
   * - Power of the workload at TT
     - 69.4 mW
     - 69.5 mW

The SRAM rows come from ``scripts/memory_clocks.tcl`` on the final database and SPEF. The worst setup path is
``drift.newton[0].partial_sum[10]`` to ``drift.quaternion[13]``; the worst hold path at FF is
``delay_line_x.write_word[2]`` into the SRAM ``delay_line_x.memory_upper``, at +9.6 ps. Excerpts:
``runs/excerpts/r13_setup_SS.txt``, ``r13_hold_FF.txt``, ``r13_congestion.txt``, ``r13_drc.txt``, ``r13_ir.txt``,
``r13_broadcast.txt`` and ``r13_spares.txt``.

Decided: release 1.1 is this block. The hold stage repairs and routes a routed block clean, so no run with a raised
target was needed to show it. Not run: a second clean checkout at another thread count.
