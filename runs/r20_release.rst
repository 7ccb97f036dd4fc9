r20: release 1.3, one database signed off at 1,250 and 1,125 MHz
===================================================================

r20 started as a clean clone of ``61233a4`` on eight threads with an empty home folder::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"

Its flow is r19's with the control branch advanced by 45 ps. The tree stage took the net 43.9 ps up the control
gate's chain and removed ``delaybuf_8`` and ``delaybuf_9``. The global-route stage ended at -13.8 ps in the flow's
own view (r19: -22.9 ps), detailed routing with 0 violations, and the routed block before the hold stage read +0.9
ps of setup and +4.9 ps of hold at FF. The hold stage added 12 hold buffers (hold +10.0 ps). The Vt stage::

    Vt recovery: 3186 of 4250 fast cells that may change go to L
    Vt speed-up: 154 cells to SL, 0 put back for hold, worst setup 1.1 -> 10.1 ps at SS, worst hold 9.6 ps at FF
    Vt recovery: cells SL/L/R 4250/55238/0 before, 1218/31872/26398 after

First sign-off
--------------

Both grades failed on two checks and passed the other 28; the floorplan check and every own check passed::

    fail slew/func/SS: 2 pins over; worst _58461_/B 0.325 ns (at most 0.32), _58452_/B 0.3249 ns (at most 0.32)

Both pins load net ``_11909_``, whose driver ``_58444_`` (``AOI21x1``) the Vt recovery had moved to RVT: its paths
kept their setup and hold margins, but the weaker cell left its loads 5 ps over the kit's slew limit. The recovery
judged timing alone. ``rebuilt`` failed as well, since the committed views were release 1.2's.

Fix and second sign-off
-----------------------

The recovery now also puts back every swapped cell that drives a pin over its slew or capacitance limit
(``limit_drivers`` in ``flow/vt_recover.tcl``, ``40e4b5e``). The clone took that commit, and the same ``make
signoff`` ran the Vt stage and every later stage again; the stages before it kept their stamps. The recovery put
back nine more cells, ``_58444_`` among them (26,398 cells to RVT against 26,399), with the same slacks. Both grades
then failed on ``rebuilt`` alone, and the views of this build were committed (``55e9032``), with the
``runs/signoff.csv`` that this run's ``--record`` wrote. With both in the clone, on the same build::

    signoff run signoff/eldfell_pce_1250.toml --release -j 3   SIGNOFF PASS eldfell_pce_1250: 31 passed
    signoff run signoff/eldfell_pce.toml --release -j 3        SIGNOFF PASS eldfell_pce: 31 passed
    make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"           (r20t, below)

Lock, antenna and levels were not applicable (no lock beside a clone, no antenna rules in the kit, no hardened
block below). A single clean pass of the release commit, from synthesis to sign-off without the second Vt stage,
has not been run.

Trial revision (r20t)
---------------------

The trial's ECO stopped at first in ``02_defaults_polarity.tcl``::

    [ERROR FLW-0098] ECO: hold11015 carries the DEFAULTS synchronizer to a scan input

r20's hold stage had put a buffer between the DEFAULTS synchronizer's output and the next flop's scan input. The
script now leaves a buffer that feeds only scan inputs on the flop's own output, as it does a scan input itself
(``0544c88``), and still stops if the output reaches the chain through any other cell. The trial then passed its
proofs: 18 of 18 layers below M1 equal to the release's, the comparison failing as it must on a copy with one cell
swapped (5 of 18 layers differ), the spare inverter ``spare_44_INV_3`` taken 1.9 um from the synchronizer, and the
trial sign-off SIGNOFF PASS at both grades (30 passed each; rebuilt not applicable, since the trial hands over no
views). ``make trial`` took about 45 minutes on six threads beside the two ``--release`` runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.2) at 888.8 ps
     - r20 at 888.8 ps
     - r20 at 800 ps
   * - Setup at SS, func / shift
     - +14.1 / +460.3 ps
     - +98.9 / +448.2 ps
     - +10.1 / +359.4 ps
   * - Hold at FF, both modes
     - +9.7 ps
     - +9.6 ps
     - +9.6 ps
   * - Port registers from the mean at SS (window)
     - 35.9 ps (44.4)
     - 30.9 ps (44.4)
     - 30.9 ps (40.0)
   * - Broadcasts, worst setup at SS
     - +55.6 ps
     - +146.0 ps
     - +57.2 ps
   * - Power at TT, standard cells
     - 64.2 mW, 25.6 mW
     - 64.7 mW, 26.1 mW
     - 69.6 mW, 28.8 mW
   * - Cell leakage, TT / SS 100 C
     - 0.033 / 0.322 mW
     - 0.053 / 0.464 mW
     - same cells
   * - IR drop, worst rail
     - 1.10%
     - 1.21%
     - 1.32%
   * - SLVT / LVT / RVT cells
     - 164 / 22,870 / 33,384
     - 1,218 / 31,872 / 26,398
     - same cells
   * - Placed cells, cell area, wire
     - 56,418, 7,381 um2, 260,008 um
     - 57,780, 7,493 um2, 261,692 um
     - same layout

The SRAM figures rest on the typical-only view, so the power and IR figures are estimates.

Times on eight threads, from the file dates: 3 minutes of synthesis, 13 minutes to the placed database, 4 for the
tree stage, 10 for the global-route stage, 40 of detailed routing, 14 for the hold stage, 7 for the Vt stage (its
second run) and about 5 for the final stage, the GDS and the views. The flow ran beside the pilot's sign-off and a CI
run for part of that time.
