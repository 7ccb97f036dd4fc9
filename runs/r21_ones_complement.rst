r21: the ones' complement reading of the LFSR nibbles, laid out and signed off at both grades
=============================================================================================

The phase walk and the drift angles read their 4-bit LFSR fields as two's complement, -8 to 7, whose mean over the
LFSR cycle is -1/2. The walk therefore added a carrier frequency offset of -2^(W-2) units of 2^-16 turn a matrix
period on top of ``PHASE_INC``, and the drift a steady turn about the axis (-1, -1, -1). On release 1.3's RTL
(``2ecdf56``) ``make walk-mean`` reads it directly: at ``PHASE_WALK`` 8 the carrier turns -7.6 to -9.0 times over
8,192 periods, and at ``DRIFT_STEP`` 8 the mean step is -0.37 to -0.56 x 2^(S-1) on every axis.

Commit ``29e2106`` reads each field as ones' complement, ``ones4(b) = sx4(b) + b[3]`` (-7 to 7, zero mean over the
cycle). In ``pce_phase`` the walk nibble is the field plus its top bit before the shift. In ``pce_drift`` the top bit
enters the Booth recoding below the lowest digit, which adds it with no extra logic. The model, the cases, the
locked testbench's own model and the specification follow. The searched cases were searched again under the new
reading (``model/search_cases.py``), and one more ``drift_rounding`` segment catches a carry mutant in the Newton
product tree of ``b`` that the new seeds no longer reached.

Run
---

r21 started as a clean clone of ``29e2106`` on eight threads with an empty home folder::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"

During the hold stage the clone was brought forward to ``15c12df``. The commits between touch no flow input (no
file under ``rtl/``, ``flow/``, ``constraints/`` or ``sim/``, nor the design files), only the model, the cases, the
co-simulation, the new walk test, the documents and ``signoff/eldfell_pce.release.toml`` (below), so every stage ran
once, from synthesis to the views, on the RTL of ``29e2106``.

The flow's own view at 800 ps, against r20's at the same points:

.. list-table::
   :header-rows: 1

   * - Point
     - r20
     - r21
   * - Tree stage, after repair (setup / hold)
     - not recorded
     - -36.4 / -17.4 ps
   * - Global route, after repair
     - -13.8 ps
     - +20.1 / +13.0 ps
   * - Routed, before the hold stage
     - +0.9 / +4.9 ps (sign-off view)
     - +27.3 / +7.0 ps
   * - After the Vt stage
     - +10.1 / +9.6 ps
     - +14.9 / +9.5 ps

The control branch's gate joined its chain 45.6 ps higher (planned 45). The hold stage found five registers of leaf
20 of ``clk_rotator_second`` at 60.8 to 61.2 ps of clock slew at SS after routing::

    Clock slew: lane_second.output_component[3].partial[13]$_DFF_P_/CLK 61.2 ps at SS on clknet_leaf_20_clk_rotator_second
    Clock split: 5 pins of clknet_leaf_20_clk_rotator_second (driven by clkbuf_leaf_20_clk_rotator_second) on clock_split_buffer_010605, ...
    Hold repair: worst hold -3.2 ps at FF misses the target of 6.0 ps
    [INFO RSZ-0032] Inserted 17 hold buffers.

The split took hold from +7.0 to -3.2 ps, and 17 hold buffers took it to +10.0 ps. The frozen check of
``signoff/eldfell_pce.release.toml`` now excepts the split buffer and the five registers, with its reason, as it
did for r15. With setup at +14.9 ps after recovery, no path was under the speed-up's 10 ps, so the Vt stage gave no
cell SLVT::

    Vt recovery: 26524 of 41257 main cells with 80 ps of setup slack go to R
    Vt speed-up: 0 cells to SL, 0 put back for hold, worst setup 14.9 -> 14.9 ps at SS, worst hold 9.5 ps at FF
    Vt recovery: cells SL/L/R 835/57864/0 before, 77/32098/26524 after

First sign-off
--------------

Both grades passed every check but ``rebuilt`` (29 passed each), since the committed timing models were r20's; the
LEF was equal. The floorplan check and every own check passed. The views of this build and the
``runs/signoff.csv`` that ``--record`` wrote were committed (``3549250``). Lock, antenna and levels were not
applicable (no lock beside a clone, no antenna rules in the kit, no hardened block below).

The worst path at SS is again the period counter into the drift unit, +14.9 ps at 800 ps::

    Startpoint: pair_count[2]$_SDFF_PP0_
    Endpoint: drift.newton[2].partial_sum[30]$_DFF_P_
                                            1.0138   data arrival time
                                            1.0287   data required time
                                            0.0149   slack (MET)

Release sign-off and trial
--------------------------

On the same build, with the clone at ``c3b3140``::

    signoff run signoff/eldfell_pce.toml --release -j 4 --out build/signoff/release_1125
    signoff run signoff/eldfell_pce_1250.toml --release -j 4 --out build/signoff/release_1250
    make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"                 (r21t)

Both ``--release`` runs gave SIGNOFF PASS, 31 passed each, with lock, antenna and levels not applicable::

    SIGNOFF PASS eldfell_pce: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS eldfell_pce_1250: 31 passed; not applicable: lock, antenna, levels

The trial revision 0x02 (r21t) ran its ECO scripts unchanged on r21's final database. It took the spare inverter
``spare_44_INV_0``, 4.7 um from the DEFAULTS synchronizer, moved two revision bits, and routed seven nets again::

    ECO: metal-only, 124135 cells as they were
    ECO route: routed clean
    gds-base-layers: PASS: 18 layers below M1 equal in build/trial/rev02/6_final.gds and build/flow/6_final.gds
    gds-base-layers: FAIL: 5 of 18 layers below M1 differ: 11/0, 16/0, 17/0, 18/0, 88/0      (self-test, one cell swapped)
    SIGNOFF PASS eldfell_pce: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS eldfell_pce_1250: 30 passed; not applicable: lock, antenna, rebuilt, levels

The trial's setup and hold equal the release's (+103.7 and +14.9 ps, +9.5 ps). ``make trial`` took 65 minutes on
six threads beside the two ``--release`` runs, which took about 25 minutes each on four. Excerpts:
``runs/excerpts/r21t_base_layers.txt`` and ``r21t_cells.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 at 888.8 ps
     - r21 at 888.8 ps
     - r20 at 800 ps
     - r21 at 800 ps
   * - Setup at SS, func / shift
     - +98.9 / +448.2 ps
     - +103.7 / +427.8 ps
     - +10.1 / +359.4 ps
     - +14.9 / +339.0 ps
   * - Hold at FF, both modes
     - +9.6 ps
     - +9.5 ps
     - +9.6 ps
     - +9.5 ps
   * - Port registers from the mean at SS (window)
     - 30.9 ps (44.4)
     - 22.1 ps (44.4)
     - 30.9 ps (40.0)
     - 22.1 ps (40.0)
   * - Broadcasts, worst setup at SS / hold at FF
     - +146.0 / +14.9 ps
     - +132.4 / +12.4 ps
     - +57.2 / +14.9 ps
     - +43.6 / +12.4 ps
   * - Power at TT, standard cells
     - 64.7 mW, 26.1 mW
     - 64.2 mW, 25.6 mW
     - 69.6 mW, 28.8 mW
     - 69.1 mW, 28.2 mW
   * - IR drop, worst rail
     - 1.21%
     - 1.08%
     - 1.32%
     - 1.17%

.. list-table::
   :header-rows: 1

   * - Figure (same cells at both grades)
     - r20
     - r21
   * - Cell leakage, TT / SS 100 C
     - 0.053 / 0.464 mW
     - 0.039 / 0.382 mW
   * - SLVT / LVT / RVT cells
     - 1,218 / 31,872 / 26,398
     - 77 / 32,098 / 26,524
   * - Placed cells, cell area, wire
     - 57,780, 7,493 um2, 261,692 um
     - 56,991, 7,426 um2, 259,753 um
   * - Cells added and nets routed again after detailed routing
     - 12, not recorded
     - 18, 196

The SRAM figures rest on the typical-only view, so the power and IR figures are estimates. Excerpts:
``runs/excerpts/r21_1125_*`` and ``r21_1250_*`` (setup, hold, power, IR, congestion, DRC, broadcasts, spares).

Times on eight threads, from the file dates: 3 minutes of synthesis, 13 minutes to the placed database, 3 for the
tree stage, 7 for the global-route stage, 46 of detailed routing, 33 for the hold stage (the split and the hold
buffers each took an incremental route), 7 for the Vt stage and 2 for the final stage; about 13 minutes for each
grade's sign-off and 10 for the own checks. A CI run on eight threads ran beside it from the Vt stage on.

What was not checked
--------------------

The mutants check of the 1,125 MHz sign-off counted 17 of 20 control mutants caught, and that of the 1,250 MHz
sign-off 18 of 20, on the same RTL and bench. The difference is mutant 108, ``eldfell_pce.v:359`` (``band_reset``
held at 0 in the drift norm gate's enable): the 1,250 MHz run set it aside ("set aside by rule, without proof, and
redrawn: 108") and the 1,125 MHz run listed it as a survivor. It went both ways in the mutant runs of the case search
as well; the cause was not found. Both runs are above the limit of 70%, and the other three survivors are the known
ones (``eldfell_pce.v:397``, ``pce_delay_line.v:50``, ``eldfell_pce.v:172``).
