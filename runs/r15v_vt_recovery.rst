r15v: Vt recovery on r15's routed block
=======================================

r15v tried the new Vt recovery stage (``5_4_vt``, ``flow/vt_recover.tcl``) on the routed block of r15, to judge
the lever against the leakage target before a full run. A scratch clone of the working tree (the flow of commit
``3535a71``) took r15's synthesized netlist and its databases up to the hold stage, the stamps of those stages were
renewed without running them, and ``make final views NUM_CORES=6`` then ran only the new stage, the final stage
and the views; ``make signoff NUM_CORES=6 SIGNOFF_FLAGS="-j 6"`` followed, with the views just built copied into
``views/`` of the scratch clone. No commit holds these views.

The stage times the hold stage's database on its own extraction. SLVT cells whose paths keep 15 ps of setup slack
at SS go back to LVT one at a time; LVT cells with at least 80 ps go to RVT in one batch, and those then left on a
path under the margin go back. In r15's block 890 of 1,048 SLVT cells went back to LVT, and 33,269 of 43,855 LVT
cells with 80 ps of slack went to RVT (10,586 went back in the first round, none in the second). Taps, fill,
decaps, spares, ties and every cell that drives a clock net kept their flavour. The stage's own timing read setup
+29.6 -> +13.2 ps at SS and hold +7.3 -> +9.4 ps at FF.

Three faults of the first drafts were found on this block before r15v and are mended in ``3535a71``:

- The timer's incremental worst slack read -388 ps after three swaps where a full update read +29.6 ps, so each
  round of the stage ends with a full update (``sta::delays_invalid``).
- A slack query after each swap timed the block again each time; the batch now reads every slack first.
- The taps matched the LVT pattern, and the final stage's fill had no RVT filler (DPL-0050, "No fillers found for
  RVTN"); both are mended.

The kit's SS and FF views of the RVT XOR, XNOR and half-adder cells differ in their timing arcs (STA-1111), which the
flow's two-corner session cannot time, so those cells stay LVT.

Verdict
-------

SIGNOFF FAIL: 29 checks passed; ``record`` failed, since power (64.18 against 69.46 mW) and setup (+13.2 against
+33.9 ps) are more than 2% off r13's recorded figures, as a changed block must be; ``clocks`` stayed open on r15's
port register (54.7 ps against 44.4 ps), which this stage does not touch. ``frozen`` passed with 34,159 cells
resized and none moved, and ``equiv``, ``rtl``, ``gatesim``, ``lvs`` and ``drc`` passed on the block with RVT cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r15v
   * - Setup at SS (func)
     - +29.6 ps
     - +13.2 ps
   * - Hold at FF
     - +7.5 ps
     - +9.4 ps
   * - Power (sign-off)
     - 65.377 mW
     - 64.183 mW
   * - Standard-cell power
     - 26.736 mW
     - 25.543 mW
   * - Cell leakage at TT / SS 100 C
     - 0.073 / 0.660 mW
     - 0.033 / 0.322 mW
   * - Cells SLVT / LVT / RVT (standard cells, taps and fill left out)
     - 1,048 / 55,324 / 0
     - 158 / 22,945 / 33,269

Power by class, mW (``runs/excerpts/r15v_power.txt`` against ``r15_power.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - r15
     - r15v
   * - SRAMs
     - 38.640
     - 38.640
   * - Combinational logic
     - 15.555
     - 14.608
   * - Flops
     - 7.056
     - 6.857
   * - Clock buffers
     - 3.249
     - 3.235
   * - Hold buffers
     - 0.821
     - 0.788
   * - Clock gates and spares
     - 0.056
     - 0.056
   * - Standard cells
     - 26.736
     - 25.543

Power by unit, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - r15
     - r15v
   * - Drift
     - 1.539
     - 1.484
   * - Phase
     - 0.087
     - 0.081
   * - Coefficient unit
     - 1.317
     - 1.279
   * - Lane 0 / lane 1
     - 5.293 / 5.309
     - 5.012 / 5.044
   * - X / Y delay line
     - 0.487 / 0.494
     - 0.467 / 0.471
   * - FIR
     - 7.286
     - 6.854
   * - Register file
     - 0.008
     - 0.006
   * - Top level
     - 0.722
     - 0.697

The RVT cells draw less internal power as well as less leakage, so the dynamic power fell too (1.19 mW in all).

The worst setup path at SS runs from the period position (``pair_count[1]``) through the drift unit's operand
selection to ``drift.newton[3].partial_sum[23]`` (+13.2 ps), the same path as in r15 with slower cells off its
critical part; the worst hold path at FF is in ``runs/excerpts/r15v_hold_FF.txt``, the setup path in
``r15v_setup_SS.txt``.

Not run
-------

- ``--release`` and the trial were not run: r15v judged the stage, and the release candidate is a full run. The
  floorplan check and the own checks ran in ``make signoff`` and passed (scan shift, x-reset on the RTL and the
  final netlist, latency 13, SLVT 0.28%, broadcasts single-cycle at +53.9 ps setup and +13.6 ps hold, spares 1.62%
  within 13.0 um).
- The congestion excerpt was not written, since the scratch clone holds no global-route log.
