eldfell-pce design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it step
by step. The cases covered area and pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Every finding came with a failing case, and the plan was
fixed for each of them (R1 to R16). A second review of the fixed plan found five more cases (S1 to S5), and each is
settled in the design as the table shows. Release 1.1 adds spare cells, a metal-programmable revision and a
metal-only ECO stage; the ways in which that path could fail are M1 to M6, each with the check or run that settles
it.
Release 1.2 gives each impairment step of ``pce_drift``, ``pce_phase`` and ``pce_coef`` a clock gate that opens only
at the adv edge of its period position, to save clock power, and P1 is the way in which that change could alter the
output. Release 1.3 signs off the same database at a second speed grade of 1,250 MHz, and its review is given under
1,250 MHz speed grade below.

A serious finding gives wrong output, loses data or leaves a part that cannot be built. A minor one costs a margin or
a limit. Bench runs are named by their ``+test=`` argument and model tests by their class and name in
``model/test_model.py``. Flow checks are named by their Makefile target ``check-floorplan`` and by the sign-off
checks ``signoff slack``, ``signoff grid`` and ``ir``, ``signoff clocks`` and ``signoff gatesim``. Runs of the flow
are named as in runs/.

All eleven bench runs pass, and the 44 model tests pass. Run r13 took the RTL of release 1.1 from a clean checkout
to GDS and passed the whole sign-off (``make signoff``), with the own checks (scan shift, four-state reset, latency,
SLVT share, broadcast timing, spares) and ``check-floorplan`` on the final database; run r13t passed sign-off on the
trial metal-only revision. Run r17 took the RTL of release 1.2 from a clean checkout through the same sign-off and
checks, and run r17t passed sign-off on the trial revision on r17's final database. The timing figures rest on the
typical-only SRAM view, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - During a core reset ``adv`` is 0, so every clock gate stays closed and the synchronous reset never reaches the
       registers behind them. The pipeline, LFSRs, quaternion, phase and fill count keep their state (X at power-up),
       and the first pairs after a mid-traffic reset are stale. The register file's write gates fail the same way on
       an APB reset.
     - serious
     - Every clock gate is enabled during its domain's reset (enable OR the local reset copy), with ``scan_en`` on
       its test enable. Each reset's minimum length covers two gated edges.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=both_resets`` (minimum-length resets in each cycle of
       the commit handshake, from a random state), the four-state reset simulation, ``signoff gatesim`` from random
       and all-ones starts
     - passes, four-state simulation and ``signoff gatesim`` pass in r13
   * - R2
     - A gated S0 loads one cycle late and drops the first pair of a burst. A ``dout_valid`` enabled by ``adv``
       stays high through a gap, and one equal to a delayed ``adv`` sends the cleared pipeline after a reset as ten
       extra pairs.
     - serious
     - S0 and the ``adv`` replicas load every cycle. A valid bit travels with each pair from S1 to S11 and reset
       clears it. ``dout_valid`` is registered every cycle as ``adv`` AND the S10 valid bit.
     - ``+test=gaps`` (bursts of one pair, output count equal to the model's), ``+test=core_reset`` (first output
       after the reset)
     - passes
   * - R3
     - With every stage held by ``adv``, the latency in cycles holds only on an unbroken stream. At one pair every
       other cycle, pair ``n`` leaves 22 cycles after it arrived, and the last pairs of a burst wait for the next
       burst.
     - serious
     - Latency is defined on an unbroken stream (12 cycles, 13 for a sample moved by the fast-axis offset), and pair
       ``n`` leaves once pair ``n + 10`` has arrived. The trailing pairs after a burst are given in the integration
       notes (see S4).
     - ``+test=workload`` (``FIGURE latency_cycles``), ``+test=gaps`` (n+10 rule)
     - passes, latency 13 cycles
   * - R4
     - Fields used at different depths do not change on one pair, so a model that switches at the recorded pair
       disagrees with the pairs already inside. A delay change with odd alignment mixed a word read with the old
       pointer and one read with the new, which gave a delay of 1 that was never programmed.
     - serious
     - Each delay-line word holds three consecutive samples, so any delay is read from one word with one pointer.
       The specification tables the pair on which each field first acts, relative to ``R``.
     - ``+test=delays`` (even to odd and back in traffic), ``+test=taps`` (change in traffic),
       ``CommitTimingTest``, ``DelayLineTest.test_delay_change_one_pointer_r4``
     - passes
   * - R5
     - A toggle commit misbehaves under one reset alone. After an odd number of commits an APB reset commits the
       defaults, a core reset alone sees a phantom commit after its release, and a commit written during a core
       reset is lost.
     - serious
     - Four-phase level request and acknowledge. The core acts only on a request still high at a boundary, so a
       reset cancels a commit and never creates one.
     - ``+test=core_reset`` and ``+test=apb_reset``, each after one and after two commits, with a commit written
       during a core reset
     - passes
   * - R6
     - A commit written while the stream is stopped waits with no limit, and the shadow registers stay writable. A
       write can land on the edge at which the core loads them and give a torn value. ``DELAY_Y`` going from 255 to
       256 can be read as 511, which puts a read on the address being written.
     - serious
     - While a commit is pending, shadow writes and a second commit return PSLVERR. The commit acts at the next
       boundary that the stream reaches, and ``STATUS.PENDING`` shows it waiting.
     - ``+test=registers`` (writes while pending), commits during a stop in ``+test=workload`` and
       ``+test=matrix``
     - passes
   * - R7
     - From (2^17 - 1, 0, 0, 0) the Newton factor is 1 + 2^-17, the product rounds to 2^17 and wraps to -1.0, so the
       matrix jumps from I to -I.
     - serious
     - Every quaternion component saturates to plus or minus (2^17 - 1) after the rotation and after the Newton
       step, in RTL and model. The factor has one more integer bit. The reset value is (2^17 - 1, 0, 0, 0).
     - ``DriftTest.test_newton_overflow_case_r7``, ``test_identity_holds_r7``, ``test_largest_step_r7``,
       ``+test=drift_max``
     - passes
   * - R8
     - The core's working configuration had no reset. At power-up it holds random values (all ones gives a delay that
       puts a read on the write address and taps of -1/1024) while the model runs on the defaults.
     - serious
     - A core reset loads the defaults into the working configuration, and ``STATUS.DEFAULTS`` shows that no commit
       has acted since.
     - ``signoff gatesim`` from all ones, ``+test=core_reset`` (traffic without a commit after the reset)
     - passes, ``signoff gatesim`` passes in r13
   * - R9
     - The grid had no path from M8 down to the rails. M6 and M8 both run horizontally, so every connection down from
       M8 needs M7 metal, and via stacks along the M8 straps would cut every reserved M7 stripe.
     - serious
     - M7 straps and via landings only in the two thirds of M7 that the block keeps.
     - ``signoff grid`` and ``ir``, ``check-floorplan`` (M7 reservation on the routed database)
     - passes in r13, drop 1.08% on VDD and 0.98% on VSS, no supply shape in a reserved stripe
   * - R10
     - The delay cannot reach 511 samples. A word offset of 255 puts the read on the address being written, so the
       largest offset is 254 and the largest delay 509.
     - minor
     - The range is 0 to 509, derived from the read and write spacing. A write of 510 or 511 returns PSLVERR.
     - ``DelayLineTest.test_delay_bound_509``, ``test_delay_max_output``, ``+test=delays`` (509 on both axes),
       ``+test=registers`` (write of 510)
     - passes
   * - R11
     - The timing budget was about 45 ps optimistic. Loaded SDFHx1 clock to Q is about 90 ps, setup about 30 ps,
       block-wide OCV about 55 ps, and an ICG enable needs about 50 ps of setup with its clock up to 100 ps early.
     - minor
     - Separate budgets for flop to flop (687 ps), flop to clock-gate enable (547 ps) and SRAM to flop (552 ps).
     - ``signoff slack`` at SS with scan, clock gates, OCV and uncertainty in, and the ``broadcast-timing`` check
       (valid enable, matrix and taps single-cycle with no exception)
     - passes in r13, setup +33.9 ps at SS and hold +9.6 ps at FF
   * - R12
     - Port registers split between gated and free clock branches miss the 30 ps window around the mean clock
       arrival, since the tree builder leaves tens of ps between such branches.
     - minor
     - Port registers are never gated. The output register uses a multiplexer enable.
     - ``signoff clocks``
     - passes in r13, port registers within 22.7 ps of the mean arrival
   * - R13
     - Synthesis merges equal flip-flops, so the ``adv`` replicas would collapse into one register that drives the
       whole block.
     - minor
     - The replicas are kept apart in synthesis.
     - ``check-floorplan`` (count of ``adv`` replicas in the synthesized netlist)
     - passes in r13, five replicas on the final database
   * - R14
     - In the R0 orientation the read data pins sit at the bottom of each macro, 25 to 34 um from a window above the
       row, and the hold buffers of the SRAM inputs have no room in the blocked channels.
     - minor
     - Macros in MX with the read data at the top. Sample windows and hold buffers at the channel mouths. The clock
       pins are at the foot of the channel, so each SRAM's clock buffer has a row of its own there.
     - ``check-floorplan`` (orientation, clock buffer rows), ``signoff slack`` (read path at SS, hold at FF),
       ``scripts/memory_clocks.tcl`` (buffer distance and clock-pin slew)
     - passes in r13
   * - R15
     - An even tap count has no centre tap, so the fast-axis offset was undefined at 2 and 4 taps.
     - minor
     - The offset is ``floor((FD_TAPS - 1) / 2)``.
     - ``StreamTest.test_unit_centre_tap_aligns_axes_r15``, ``CaseTest.test_every_tap_count`` (2 to 5 taps),
       ``+test=taps`` at the chosen count with a unit centre tap
     - passes
   * - R16
     - An LFSR seeded or reset to all zeros stays there.
     - minor
     - A zero seed is replaced by 0xACE1 for drift and 0x5EED for phase.
     - ``LfsrTest.test_zero_seed_replaced_r16``, ``test_zero_seed_run_r16``, ``+test=registers`` (seed 0 written
       and committed)
     - passes
   * - S1
     - A commit is pending with the stream running, and an APB reset clears the request and the shadow registers on
       one ``apb_clk`` edge. The core's synchronizer still shows the request high for about two core cycles, and if a
       boundary falls there the core loads defaults or a mixture of old and default bits, possibly a delay of 510 or
       511. RTL simulation shows clean defaults at worst.
     - serious
     - The APB reset clears the request at its first ``apb_clk`` edge and the shadow registers one edge later, so the
       core loads settled values or none. The minimum APB reset of four ``apb_clk`` periods includes this.
     - ``+test=apb_reset`` (reset in each cycle around a commit crossing and a minimum-length reset in each cycle of
       the handshake, output checked against the model)
     - passes
   * - S2
     - The core acts on a commit and raises the acknowledge. A core reset of the first planned length (about 4 ns)
       follows before the APB side has dropped the request. The reset clears the acknowledge, and at the next
       boundary the core loads the commit a second time, so a reset creates a commit.
     - serious
     - The core reset reaches the APB side through a synchronizer and holds the request low. The minimum core reset
       of four ``apb_clk`` and eight ``core_clk`` periods (40 ns in func mode) lets the request fall before the core
       leaves reset.
     - ``+test=core_reset`` (minimum-length reset right after a commit acts and in each synchronizer stage of the
       request and the acknowledge, the core stays on the defaults), ``+test=both_resets``
     - passes
   * - S3
     - The source sends pairs from the first cycle after ``core_rst_n`` rises. The internal reset lasts two or three
       more cycles, depending on how the synchronizer resolves, so a varying number of pairs is lost and every later
       matrix change shifts against the data. RTL simulation always resolves one way, so a test that learned the
       offset passes.
     - serious
     - ``din_valid`` must be low at the first four ``core_clk`` edges after ``core_rst_n`` rises, and a pair at the
       fifth edge is accepted in both outcomes. The same count applies to ``apb_psel`` after an APB reset.
     - ``+test=core_reset`` and ``+test=both_resets`` (first pair at the fifth edge, with the release just before
       and just after a ``core_clk`` edge)
     - passes
   * - S4
     - At ``FD_TAPS`` 3 and zero delay, ten trailing pairs leave sample ``2n + 1`` of the last pair ``n`` inside the
       block, because the fast-axis offset puts it in output pair ``n + 1``. At a delay of 509 the full response
       needs 266 pairs. Stream comparisons pass because the pairs that do come out are right.
     - serious
     - ``10 + floor((D + FD_TAPS) / 2)`` trailing pairs, ``D`` the larger delay, in the specification and the
       integration notes.
     - ``CaseTest.test_trailing_count_is_exact``, ``test_trailing_full_response``, ``+test=trailing`` (a burst
       that ends with exactly that count, full response checked)
     - passes
   * - S5
     - At ``FD_TAPS`` 3 with the Y delay changing from 0 to 100 at pair ``n``, the two FIR outputs need four
       consecutive samples, and the word read holds three. The fourth comes from the window filled at the old delay,
       so one output pair mixes two delays. A model that uses the new delay for all four disagrees with the
       hardware, and four samples would need 80 bits of a 64-bit word.
     - serious
     - The specification states that a delay or tap change acts on the delay-line output pairs, and that the FIR
       window and the fast-axis offset still hold pairs read before the change. The model works the same way.
     - ``DelayLineTest.test_delay_change_one_pointer_r4``, ``+test=delays`` (delay change in traffic against the
       model)
     - passes
   * - M1
     - A late fix needs a gate kind that no spare near the fault offers, so the fix takes a long wire and misses
       timing, or cannot be made in metal at all.
     - serious
     - 48 clusters on a 16.8 x 16.2 um grid, each with every kind (inverter, buffer, NAND2, NOR2, AOI21, OAI21,
       XOR2, scan flop, tie cells), placed after global placement and kept FIRM and dont_touch.
     - ``spares`` check on the final database (every kind within 20 um of every logic cell, 40 um in the SRAM pin
       channels), ``check-spares-selftest`` (fails with six clusters removed), both in CI on the spare stage
     - passes (r13)
   * - M2
     - Synthesis folds the revision constant into the read logic, so no metal change can alter ``ID``.
     - serious
     - Each revision bit comes from a tie pair kept as a module (``pce_tie_pair``); the spare stage takes out the
       buffers that synthesis puts behind the pair and sets the two cells side by side.
     - ``spares`` check (revision items: two abutting cells, one driving the bit), ``+test=registers`` and the
       power-up read (``ID`` 0x50430104), the trial revision reading 0x02
     - passes (r13, r13t)
   * - M3
     - The routed block does not route again after an edit (r10: 594,000 violations; r11: 186), so neither a hold
       repair nor a metal fix can be finished.
     - serious
     - ``flow/eco_route.tcl``: extraction in a session of its own, the tree's non-default rules off for the route,
       a restart after each pin without an access point, a stop on any violation left.
     - r13d (no edit: the causes shown, and a clean route with the rules off and one restart), r13 (the hold
       stage on a routed block that missed its target: a clock split of 2 nets and 25 hold buffers on 50 nets, each
       routed clean and kept, hold from +1.0 to +9.6 ps at FF), r13t (the trial ECO, 7 nets routed clean)
     - passes (r13d, r13, r13t)
   * - M4
     - An ECO that moves, resizes or adds a cell, or changes a layer below M1, needs new base masks, which a
       metal-only release cannot pay for.
     - serious
     - The ECO stage stops on any cell added, removed, moved, resized or re-mastered; the fill stays in place.
     - sign-off ``frozen`` on the trial (base layers and placement against the release's final database),
       ``scripts/gds_base_layers.py`` (every layer below M1 equal, fails on a copy with one cell swapped)
     - passes (r13t)
   * - M5
     - Spare flops with a tied clock leave unclocked registers, and flops off the chains break the scan checks.
     - minor
     - The spare flops' clock pins are on ``core_clk`` and built into the tree; data, scan input and scan enable are
       tied, and the scan-shift check leaves ``spare_*`` flops out.
     - the flow's constraint check at placement, sign-off ``constrained``, ``scan-shift``, ``spares`` (a spare
       flop's inputs tied, its output open, its clock on ``core_clk``)
     - passes (r13)
   * - M6
     - The spares take area and placement room from the logic and cost setup or hold margin.
     - minor
     - 1.64% of the placed cell area, placed before timing repair so that repair works around them.
     - r13 against r12 in ``runs/runs.rst``: setup +33.9 against +27.6 ps, hold +9.6 against +7.1 ps (after the
       hold stage's repair), cell area 7,282 against 7,169 um2, wire 254,749 against 253,086 um
     - passes (r13)
   * - P1
     - A step register now loads only at the adv edge of its own ``pos``, and several are read at a later ``pos``:
       ``rotated`` (``pos`` 2) by the Newton product at 3 and 6, ``next_phase`` (``pos`` 1) by the phase state at 7,
       the entry pairs (``pos`` 3 to 6) by the active matrix at 7. A gate that opens one position early, or misses
       the reset edges, feeds a stale value into the next matrix. With the ``rotated`` gate at ``pos`` 1, for
       example, the rotation of the previous period is added to the quaternion, and from the first period with a
       non-zero ``DRIFT_STEP`` the output pairs differ from the model.
     - serious
     - Each step's gate is enabled by ``adv_band`` AND its decoded ``pos``, OR ``band_reset``, so every reset edge
       still loads every step. A step's inputs change only at boundary and reset edges, and each of its readers
       loads later in the same period, before the step loads again. The period state and both LFSRs load on the
       ``pos`` 7 gates. The enables come from ``core_clk`` registers through each gate's latch, and ``scan_en``
       opens every gate.
     - ``+test=workload``, ``+test=gaps``, ``+test=matrix``, ``+test=drift_max``, ``+test=core_reset``,
       ``+test=apb_reset``, ``+test=both_resets`` and ``+test=registers``. The co-simulation
       ``make cosim COSIM_REF=d5ba3a8`` of the release 1.1 RTL against the changed RTL (Verilator, random power-up
       values), 20 million core cycles over four seeds, with random data and ``din_valid`` gaps, core and APB resets
       at random times (some shorter than the minimum), and APB writes of seeds, steps, phase settings, delays, taps
       and commits. It compares every output port at every core cycle, and ``make cosim-selftest`` shows that it
       fails on a copy with the ``rotated`` gate at ``pos`` 1. ``signoff equiv``, ``signoff rtl`` and
       ``signoff gatesim`` on the release 1.2 build.
     - bench runs and co-simulation pass, with no output difference. ``signoff equiv`` (6 of 6),
       ``signoff rtl`` (7 of 7) and ``signoff gatesim`` (22 of 22) pass on the release 1.2 candidate r15 and
       on release 1.2 (r17)

1,250 MHz speed grade
---------------------

Release 1.3 signs off one database twice, with ``signoff/eldfell_pce.toml`` at 1,125 MHz and
``signoff/eldfell_pce_1250.toml`` at 1,250 MHz (``core_clk`` 800 ps at SS). The grades differ only in the ``core_clk``
period, the bound on the clock crossings and the throughput, and the flow closes against 800 ps. The failing cases of
G1 and G2 come from release 1.2's routed database timed at 800 ps, and the release 1.3 runs in the rows below close
both.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 25 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - One database replaces release 1.2 at 1,125 MHz as well. At 800 ps release 1.2's worst path has about -75 ps of
       slack and the broadcasts about -33 ps, so the layout changes and the 1,125 MHz grade pays for 800 ps. An SLVT
       cell costs about 13 nW of leakage at TT (1,050 cells took 0.014 mW), so about 2,100 SLVT cells use all of the
       headroom below release 1.1's leakage, and fewer swaps to RVT give back part of the 1.2 mW that release 1.2
       saved.
     - serious
     - The 1,125 MHz grade moves to the new database, and its timing, power and leakage are measured again there. The
       product's leakage budget is the SLVT share. Standard-cell power at 1,125 MHz stays at most 27.7 mW.
     - sign-off of both configurations on one build from a clean checkout, ``make power-report`` at both clocks
       (``POWER_GRADE``), cell leakage at TT and SS, in the release 1.3 run
     - r20 and r21: both configurations on one build. In r21 (the released RTL) at 1,125 MHz standard cells 25.6 mW
       and setup +103.7 ps, cell leakage 0.039 mW at TT and 0.382 mW at SS with 77 SLVT cells (0.14%); r20 had 26.1
       mW, 0.053 and 0.464 mW with 1,218 SLVT cells. Verdicts in ``runs/r20_release.rst`` and
       ``r21_ones_complement.rst``
   * - G2
     - The 65 ps by which release 1.2's worst path launches late at 800 ps is the gross gap. Reconvergence credit
       returns 20 ps, and taking out three delay buffers gains about 55 ps, which leaves about -20 ps. The path's
       first eight cells are already SLVT, so the last 25 ps must come from its 511 ps of LVT logic.
     - minor
     - The clock tree is planned to give about 55 ps, and the rest is left to SLVT and to restructuring of the logic.
       The control branch's gate joins its chain about 44 ps higher, and the flow's repairs at 800 ps and the Vt
       stage's speed-up give the rest; no restructuring was needed.
     - timing at 800 ps after placement and after routing, with the path before and after in the run record of the
       release 1.3 run
     - passes: the drift class from ``pair_count`` is -74.7 ps in r17p, +0.9 ps in r19 (advance 20.5 ps) and
       +10.1 ps in r20 (43.9 ps) and +14.9 ps in r21 (45.6 ps), the block's worst (``runs/r17p_timing_800.rst``,
       ``r19_pilot_800.rst``, ``r20_release.rst``, ``r21_ones_complement.rst``)
   * - G3
     - Sign-off runs the bench with ``+period_ns`` from the first clock of the design file. With one design file for
       both grades (0.8888 ns), the 1,250 MHz run prints 2.2502 GS/s against its minimum of 2.5, and a shared file at
       0.8 ns would break the target of the 1,125 MHz grade instead.
     - minor
     - The 1,250 MHz configuration has a design file of its own, ``design_1250.json``, at 0.8 ns.
     - bench and goals of ``signoff/eldfell_pce_1250.toml`` (2.5 GS/s, latency 13 cycles)
     - passes, ``signoff run signoff/eldfell_pce_1250.toml --only design,bench`` 15 of 15, 2.5 GS/s, latency 13
   * - G4
     - The shift SDC of the 1,125 MHz grade bounds both crossings at 888.8 ps, above the 0.8 ns of the 1,250 MHz
       grade, so the ``sdc`` check of that grade fails if the shift SDC is shared.
     - minor
     - Every SDC of the 1,250 MHz grade, the shift SDC included, bounds the crossings at 800 ps.
     - ``signoff sdc`` and ``signoff constrained`` of both configurations
     - passes in the early sign-off of the 1,250 MHz configuration on a placed database (``placement``,
       ``constrained``, ``sdc`` and ``exceptions``, ``max_delays_ns`` 0.8)
   * - G5
     - A change for 800 ps that is meant to keep the cycle behaviour, such as restructured logic in the drift or
       coefficient unit (G2), alters an output in a state or input sequence that the bench runs do not reach.
     - serious
     - ``make cosim`` runs the current RTL and an earlier commit's side by side (release 1.2's ``1108493`` by
       default) from random power-up states, with random gaps, resets and APB traffic, and compares every output
       port at every core cycle. ``make cosim-short`` runs one short seed of it in ``make ci``.
     - ``make cosim``, and ``make cosim-selftest``, which must fail on the copy with the ``rotated`` gate at ``pos`` 1
       (P1)
     - passes against ``1108493`` with ``PHASE_WALK`` and ``DRIFT_STEP`` held at 0, since the ones' complement
       reading of their LFSR nibbles (``29e2106``) is meant to change the output wherever either is not 0
       (``make walk-mean`` measures that change); the self-test finds the fault
