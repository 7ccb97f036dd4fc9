r10: clock-branch stitching and the first hold stage
====================================================

r10 took the flow of r09 with three changes from the floorplan on: scan links stitched within clock-gate branches,
one open row at the foot of each SRAM pin channel for the SRAM's clock buffer, and a new stage ``5_3_hold`` that
repairs hold on the routed block. It ran from the frozen RTL of ``a975f9b`` on eight threads, reusing r09's
synthesis, and stopped in the new stage.

Cause of the short hold in r09
------------------------------

In r09 the five worst hold paths at FF (0.9 to 2.1 ps) were all scan links between two gated branches whose capture
clock arrives 25 to 40 ps after the launch clock, for example::

    Startpoint: lane_first.output_component[3].result[4]$_DFF_P_   (behind rotator_first_gate)
    Endpoint: delay_line_y.data_odd$_DFF_P_                          (behind delay_y_read_gate)
      0.1476 ^ lane_first.output_component[3].result[4]$_DFF_P_/CLK
      0.1783 ^ delay_line_y.data_odd$_DFF_P_/CLK
      0.0009   slack (MET)

Of the 4,283 scan links of r09, 1,012 crossed between clock branches, and they carried 911 of the 926 hold buffers
that sit on scan inputs (2,052 hold buffers in all). The flow repaired hold to 5 ps at global route on estimated
wires, and detailed routing took 4.1 ps of it back on the extracted ones.

Changes
-------

- ``scan_stitch.tcl`` links each flop to the nearest flop behind the same clock gate while one lies within 25 um.
  The chains keep their strips and lengths and now cross between branches 78 times.
- ``floorplan.tcl`` opens one row in each pin channel at the SRAM's clock pins, and ``cts.tcl`` places the SRAM's
  clock buffer there. ``pdn.tcl`` moves the M5 straps by 0.642 um so that every channel holds a supply pair for the
  row's rails.
- ``hold_repair.tcl`` extracts the routed block, repairs hold at FF to 10 ps with the placed cells locked, and
  routes the changed nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Hold endpoints missing 5 ps after the tree (before repair)
     - 928
     - 508
   * - Hold buffers inserted by the tree stage, by global route
     - 1,566, 486
     - 1,234, 120
   * - Setup and hold after global route repair, ps
     - +20.4, +5.0
     - +20.1, +5.0
   * - Setup and hold after detailed routing, extracted, ps
     - +9.8, +0.95
     - +31.8, +0.8
   * - Wire length after detailed routing, router violations
     - 255,918 um, 0
     - 252,636 um, 0

The chains by branch cut the hold endpoints of the tree stage by 45%, and setup after routing came out 22 ps better
than in r09. Hold after routing was still short by the same 4 ps.

The hold stage found 324 endpoints under its 10 ps margin and met it on the estimate (``final | 0 | 25 | 0 | +0.2%
| 10.008``), then its detailed route failed::

    Completing 30% with 594438 violations.
    Error: checkConnectivity break, net _13229_
    Segmentation fault      openroad -no_init -threads 8 -exit flow/hold_repair.tcl

Every net of the block was reported, not only the 550 whose pins the repair had changed. A second trial that loaded
global routing's guides first failed in the same way (594,390 violations at 30%). The stage had extracted the
parasitics in its own session, and extraction drops the router's patches from the wires that it reads, as
``final.tcl`` already notes, so the router met broken wires everywhere. A third trial with extraction in a child
session reached 30% with 117 violations.

Fixes for the next run: extraction in a session of its own, and hold repaired to 13 ps at global route so that
detailed routing leaves the block near its own margin and the hold stage repairs only the rest (r11).

Not run: the final stage, the views and sign-off.
