r17p: release 1.2's routed block timed at 800 ps
=================================================

r17p is no new layout. It times the final database of run r17 (release 1.2, closed at 888.8 ps) against the 1,250
MHz grade's functional SDC, on r17's own extraction at SS, to find where the time goes at 800 ps before any lever
is chosen::

    make path-classes PATH_DB=<r17 build>/build/flow/6_final.odb
    make path-classes PATH_DB=<r17 build>/build/flow/6_final.odb PATH_SDC=constraints/eldfell_pce.func.sdc

The report (``scripts/path_classes.tcl``) sorts every endpoint by the class of its worst path, times the three
broadcasts from their source registers over every endpoint they reach, and lists the registers of each clock branch
with their worst launch and capture slack. Against the 1,125 MHz SDC it reads +14.1 ps on the drift unit and +55.6
ps on the tap broadcast, the figures that sign-off gave r17. The whole report at 800 ps is
``runs/excerpts/r17_path_classes_800.txt``.

Classes at 800 ps
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst ps
     - Failing endpoints
     - Launch ps
     - Capture ps
     - Reconvergence credit ps
   * - flop to flop, drift
     - -74.7
     - 477
     - 307.0
     - 241.5
     - 19.9
   * - flop to flop, rotator lane 0
     - -73.6
     - 45
     - 285.5
     - 241.7
     - 29.1
   * - flop to flop, coefficient unit
     - -73.3
     - 121
     - 307.0
     - 247.6
     - 11.0
   * - flop to flop, phase
     - -62.2
     - 7
     - 313.7
     - 263.8
     - 11.0
   * - flop to flop, rotator lane 1
     - -60.6
     - 59
     - 277.2
     - 228.8
     - 28.4
   * - flop to flop, FIR
     - -53.0
     - 40
     - 305.7
     - 244.6
     - 21.9
   * - tap broadcast (48 registers, 580 endpoints)
     - -33.2
     - 14
     - 312.3
     - 239.2
     - 17.0
   * - flop to clock-gate enable
     - -15.9
     - 1
     - 308.5
     - 132.6
     - 0.0
   * - matrix broadcast (96 registers)
     - +23.1
     - 0
     - 291.5
     - 235.9
     - 20.0
   * - valid enable (5 registers)
     - +39.8
     - 0
     - 307.8
     - 165.0
     - 0.0
   * - output ports, input ports
     - +31.5, +158.1
     - 0
     -
     -
     -
   * - SRAM read, SRAM write
     - +258.7, +269.6
     - 0
     -
     -
     -
   * - crossings and resets
     - +371.5
     - 0
     -
     -
     -

Launch and capture are the clock arrivals of each class's worst path from the edge. 750 endpoints fail, every one of
them flop to flop or at a clock-gate enable, and every worst path launches 44 to 73 ps after it captures.

Diagnosis
---------

The worst path, ``pair_count[1]`` to ``drift.newton[0].partial_sum[18]``, launches from the control branch. Its
clock passes ``delaybuf_27``, ``delaybuf_15`` and then ``delaybuf_12`` to ``delaybuf_14`` (``BUFx12f``) ahead of
``clkbuf_leaf_3`` and the control gate, and reaches ``pair_count`` at 307.0 ps; the capture clock reaches the drift
product branch at 241.5 ps. The tree builder's latency balancer delays every gated branch to the latest one, and
the small branches, which need the most delay buffers, end up later than the large ones they were balanced
against. The branch table shows the control branch with the worst launch slack of the block (-74.7 ps) and +9.4 ps
at its own data inputs, so an earlier clock on that branch costs its captures little. The same holds, less
strongly, for the configuration branch (launch -61.6, capture +140.3), which holds the working taps. Within the
two 670-register rotator branches the worst paths launch 44 to 48 ps after they capture, from OCV on the unshared
part of a deep branch and from leaf buffers that differ by 8 to 17 ps.

The paths themselves were closed for 888.8 ps: the worst one spends 732 ps from the clock pin to the data pin, of
which its first eight cells are SLVT and the remaining 511 ps LVT.

Levers chosen
-------------

- Clock tree: the control branch's gate takes the clock higher up its chain of delay buffers
  (``clock_branch_advance`` in ``flow/settings.tcl``).
- Flow: every stage, synthesis included, closes against 800 ps, so the repairs before routing spend SLVT and sizing
  on the paths that fail there.
- Vt stage: on the routed block, the main cells of every path under 10 ps at SS get the fast Vt before the
  recovery. Tried on a copy of r17's hold-stage database with the 800 ps SDC, it took the stage's worst slack
  from -57.6 to -4.6 ps with 5,036 cells in eight rounds, the last three of which gained nothing.
- The broadcasts and the RTL were left as they are for the pilot, since the classes above are limited by the clock
  arrivals and the 888.8 ps repair, not by the broadcasts' reach.
