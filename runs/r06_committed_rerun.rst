r06: rerun from the committed scripts
=====================================

r01 to r05 ran with versions of the placement, clock-tree and global-route scripts that were revised before they
were committed. r06 reran synthesis, floorplan, scan, grid, placement and the clock tree from a clean clone of
commit ``b278bc2`` (the RTL of ``60030db``), seven threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 and r03
     - r06
   * - Placed cells, no taps
     - 50,818
     - 51,007
   * - SLVT cells after placement
     - 0
     - 62
   * - Setup WNS at SS after placement, ps
     - +14.9
     - +1.5
   * - Setup WNS at SS after the tree and repair, ps
     - +2.3
     - -83.1
   * - Setup TNS after the tree, ps
     - 0
     - -46,385
   * - Hold WNS at FF after the tree, ps
     - +5.0
     - +5.0
   * - Clock skew, core_clk, ps
     - 220
     - 203

From the clock-tree stage's log::

    Timing after clock tree repair
    core_clk                              -83.1
    core_clk                                5.0
    tns max -46385.1
       final |       5 |      73 |       29 |     17 |     0 |    +0.1% | -111.971 |   -83743.9 |   -79603.2 |   1501 | regfile.commit_index\[21\]$_SDFF_PN0_/SE

Diagnosis. The committed scripts release the case analysis on ``scan_en`` inside the flow, so that its net of over
4,000 scan enables gets buffered and the shift paths get hold repair, and they give it the sample input's budget of
355 ps on ``core_clk``. Every failing endpoint is a scan-enable pin (``SE``), including flops on ``apb_clk``. Neither
sign-off mode times these paths: ``func`` holds ``scan_en`` at 0 and ``shift`` at 1 by case analysis, and in shift
the enable has a whole 10 ns period. The setting therefore asks more of the enable tree than any mode needs, and
repair spends its effort there instead of on functional paths.

Fix for the next run. Give the freed ``scan_en`` the budget of the shift mode (a 10 ns period, the scan port budget
of 4 ns) instead of the functional one, or leave it out of setup repair and keep it for hold and slew repair only.
Then rerun from placement and judge the functional paths at global route, as r04 did.

The global-route stage of r06 then finished with no overflow (total usage 22.75%) and, after repair, setup
-92.7 ps at SS on the same scan-enable endpoints and hold +5.0 ps at FF. Detailed routing was not started from it.
