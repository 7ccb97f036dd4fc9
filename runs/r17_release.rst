r17: release 1.2 from a clean checkout, SIGNOFF PASS
=====================================================

r17 built release 1.2 from a clean clone of ``1108493`` with an empty home folder, on eight threads, with
``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"``: every stage from synthesis to GDS, the views, the
sign-off run, the floorplan check and the own checks. ``signoff run signoff/eldfell_pce.toml --release -j 8`` then
ran on the same build, and ``make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"`` beside it (run r17t). The commit
holds the LEF and timing models of the pilot run r16, and r17's views equal them byte for byte.

Times
-----

``make signoff`` took 79 minutes on eight threads, with the trial and other runs on the machine for part of it:
synthesis 2 minutes, floorplan to placement 7, the tree stage 3, global routing 3, detailed routing 33, the hold
stage 11, the Vt stage 3, the final stage and GDS 2, the views 2; the sign-off run and the own checks then took 13
minutes. ``--release`` took 10 minutes on eight threads, and ``make trial`` 32 minutes on six.

Verdict
-------

``make signoff``: SIGNOFF PASS, 30 checks passed, not applicable lock (no lock to compare in a clone outside the
project's folder), antenna (the kit has none), levels (no hardened block below) and record (written by
``--record``, not compared); ``make signoff passed`` with the floorplan check and every own check.

``--release``: SIGNOFF PASS, 31 checks passed (``record`` now compared with the figures that ``--record`` wrote), not
applicable lock, antenna and levels; nothing open, and no pending list.

Repeatability
-------------

r17 repeats r16 exactly: the flow logs of every stage agree but for times and paths, the hold stage added the same
20 hold buffers with the same log, the Vt stage swapped the same cells, the sign-off figures of
``runs/signoff.csv`` and the power breakdown are equal, and the built LEF and four Liberty files equal the committed
ones byte for byte. The databases differ only in the source paths that synthesis writes into the netlist.

Figures
-------

Those of r16 (``runs/r16_pilot.rst``), which r17 repeats: setup +14.1 ps at SS in func and +460.3 ps in shift, hold
+9.7 ps at FF in both modes (+5.9 ps on the routed block before the hold stage, which added 20 hold buffers and
split no clock leaf; +10.1 ps after it, before the Vt stage), port registers within 35.9 ps of the mean arrival at
SS, 26.6 ps at TT and 21.4 ps at FF (window 44.4 ps), clock-pin slew 43.0 ps at TT, power 64.22 mW with 25.58 mW in
the standard cells, cell leakage 0.033 mW at TT and 0.322 mW at SS (100 C), IR drop 1.09% on VDD and 1.10% on VSS,
SLVT 0.29% (SLVT/LVT/RVT 164/22,870/33,384), 53,543 synthesized and 56,418 placed cells, 7,381 um2 of cell area,
260,008 um of wire and no router violation, 0 DRC markers beyond the stock classes, LVS 7 of 7, coverage 97.6% of
lines and 97.3% of branches, mutants 29 of 30 and 18 of 20 in control logic, gate simulation 22 of 22. The own
checks: scan shift 9 chains and 4,882 bits, x-reset on the RTL and the final netlist, latency 13 cycles, SLVT
0.29%, broadcasts single-cycle (+55.6 ps setup, +13.8 ps hold), spares 1.62% within 13.0 um (33.8 um in the SRAM
pin channels).

Power by class against release 1.1 (``runs/excerpts/r17_power.txt`` against ``r13_power.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - r13 cells
     - r13 mW
     - r17 cells
     - r17 mW
   * - SRAMs
     - 4
     - 38.640
     - 4
     - 38.640
   * - Combinational logic
     - 47,085
     - 16.429
     - 48,479
     - 14.609
   * - Flops
     - 4,346
     - 8.346
     - 4,346
     - 6.854
   * - Clock buffers
     - 659
     - 5.192
     - 456
     - 3.251
   * - Hold buffers
     - 1,807
     - 0.812
     - 1,895
     - 0.808
   * - Clock gates and spares
     - 1,229
     - 0.044
     - 1,242
     - 0.056
   * - Standard cells
     - 55,126
     - 30.822
     - 56,418
     - 25.577 (-17.0%)

Power by unit, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - r13
     - r17
   * - Drift
     - 2.533
     - 1.484
   * - Phase
     - 0.233
     - 0.082
   * - Coefficient unit
     - 2.380
     - 1.279
   * - Lane 0 / lane 1
     - 5.221 / 5.349
     - 5.003 / 5.052
   * - X / Y delay line
     - 0.487 / 0.489
     - 0.468 / 0.471
   * - FIR
     - 7.282
     - 6.852
   * - Register file
     - 0.007
     - 0.006
   * - Top level
     - 0.725
     - 0.697

Hold buffers by the pins they serve (r17): scan inputs 460 (0.129 mW), SRAM inputs 158 (0.273 mW), input ports 373
(0.131 mW), between branches 853 (0.266 mW), others 51 (0.009 mW).

The worst setup path at SS runs from the period position (``pair_count[1]``) through the drift unit's operand
selection to ``drift.newton[0].partial_sum[18]`` (+14.1 ps); the worst hold path at FF runs between two FIR product
registers, ``fir.slow_sample[0].slow_component[0].partial[59]`` to ``fir.slow_sample[1].slow_component[0].partial[157]``
(+9.7 ps). Both are in ``runs/excerpts/r17_setup_SS.txt`` and ``r17_hold_FF.txt``; the congestion, DRC and IR
excerpts are beside them.
