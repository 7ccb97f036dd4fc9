r19a and r19: the flow closed against 800 ps
=============================================

Both runs took the flow of the 1,250 MHz grade on eight threads: every stage, synthesis included, reads the 800 ps
SDC (``flow_constraints``, ABC period 800). r19a ran the flow as it stood (``501a050``) from synthesis to the
global-route stage. r19 took r19a's stages up to placement, whose scripts it shares, with their stamps renewed
without running them, and ran the clock tree with the control branch advanced by a planned 30 ps
(``clock_branch_advance``), then every later stage with the Vt speed-up (the flow of ``cfe99f4`` with the advance at
30 ps). Both were judged with ``make path-classes``.

Clock tree stage
----------------

The advance found the control gate's chain ``delaybuf_10``, ``delaybuf_11``, ``delaybuf_8``, ``delaybuf_9``::

    Clock branch: control_gate.gate joins delaynet_8_core_clk, 20.5 ps earlier (planned 30.0)
    Clock branch: delaybuf_9_core_clk has no load left and is removed

.. list-table:: Worst setup by class after the tree stage, placement estimates, ps
   :header-rows: 1

   * - Class
     - r19a
     - r19
   * - flop to flop, drift (from ``pair_count``)
     - -25.5 (115 endpoints)
     - -4.8 (14)
   * - flop to flop, coefficient unit
     - -20.7
     - -0.8
   * - flop to flop, rotator lane 1
     - -20.0
     - +0.7
   * - flop to flop, rotator lane 0
     - -14.4
     - -14.4
   * - tap, matrix and valid-enable broadcasts
     - +60.2, +108.6, +117.3
     - +60.2, +108.0, +117.3

The drift path's launch clock moved from 321.8 to 305.6 ps against a capture at 249 to 251 ps. Setup after the
global-route stage's repair (the flow's own view with both corners loaded) was -36.3 ps in r19a and -22.9 ps in
r19, with no overflow in either (r19: 348,674 um).

Routed block and the late stages of r19
---------------------------------------

Detailed routing ended with 0 violations. On the routed block before the hold stage the flow read -4.9 ps of setup
(TNS -17.1 ps) and +5.9 ps of hold at FF. The hold stage added 10 hold buffers (hold +10.1 ps). The Vt stage::

    Vt recovery: 3119 of 5038 fast cells that may change go to L
    Vt recovery: 26101 of 40664 main cells with 80 ps of setup slack go to R
    Vt speed-up: 321 cells to SL, 3 put back for hold, worst setup -4.4 -> 0.9 ps at SS, worst hold 8.1 ps at FF
    Vt recovery: cells SL/L/R 5038/54426/0 before, 2240/31123/26101 after

The speed-up gained nothing after its first round, which took 314 cells: its later rounds found only one to three
main cells on the paths left under 10 ps.

.. list-table:: r19's final database at 800 ps, extracted, ps (``make path-classes``)
   :header-rows: 1

   * - Class
     - Worst
     - Launch
     - Capture
     - Credit
   * - flop to flop, drift (``pair_count[2]`` to ``drift.newton[2].partial_carry[13]``)
     - +0.9
     - 285.7
     - 228.3
     - 10.9
   * - flop to flop, coefficient unit (from ``pair_count[0]``)
     - +10.4
     - 285.7
     - 252.9
     - 10.9
   * - flop to flop, rotator lanes 0 and 1
     - +14.8, +15.5
     - 292.9
     - 240.8
     - 30.1
   * - tap, matrix and valid-enable broadcasts
     - +60.2, +51.9, +128.6
     -
     -
     -

In the branch table the control branch has the worst launch slack (+0.9 ps) and +18.9 ps at its own data inputs,
and that capture comes from ``pair_count`` itself, which an advance leaves as it is; its captures from other
branches (``band_reset`` to ``pair_count``) keep 57.6 ps.

Decision
--------

The advance was raised to 45 ps (``61233a4``), the next buffer of the chain up, so that ``pair_count`` launches about
22 ps earlier again; its captures from other branches can give that up. This is the release run's flow.
