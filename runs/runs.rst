Runs
====

Each row is one run of the flow on the full design. Slack is in ps at the flow's own corners (setup at SS with
maximum RC, hold at FF with minimum RC), with 5% OCV, the 10% SRAM derate and the clock uncertainty in. Before the
clock tree the clocks are ideal. Area is the placed standard-cell area without taps and fill. From r07 on, the rows
that reach sign-off give sign-off's slack, cell count and cell area. A record of each run
that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS setup
     - TNS setup
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - r01
     - FD_TAPS 3
     - placement
     - +20.2
     - 0
     - -14.1 (ideal clock)
     - not run
     - not run
     - 47,993
     - 6,425
     - ``r01_r02_tap_count.rst``
   * - r02
     - FD_TAPS 4
     - placement
     - +14.9
     - 0
     - -14.0 (ideal clock)
     - not run
     - not run
     - 50,818
     - 6,819
     - ``r01_r02_tap_count.rst``
   * - r03
     - FD_TAPS 4
     - clock tree, repaired
     - +2.3
     - 0
     - +5.0
     - not run
     - not run
     - 54,652
     - 7,188
     - ``r03_clock_tree.rst``
   * - r04
     - FD_TAPS 4
     - global route, repaired
     - +2.3
     - 0
     - +5.0
     - 0
     - not run
     - see record
     - see record
     - ``r04_global_route.rst``
   * - r05
     - FD_TAPS 4
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - 54,652 and repair buffers
     - see r04
     - ``r05_detailed_route.rst``
   * - r06
     - FD_TAPS 4
     - clock tree, repaired
     - -83.1 (scan_en into SE pins)
     - -46,385
     - +5.0
     - not run
     - not run
     - 54,784
     - 7,251
     - ``r06_committed_rerun.rst``
   * - r06
     - FD_TAPS 4
     - global route, repaired
     - -92.7 (scan_en into SE pins)
     - not read
     - +5.0
     - 0
     - not run
     - see record
     - see record
     - ``r06_committed_rerun.rst``
   * - r07
     - FD_TAPS 4
     - detailed route, final, whole sign-off
     - +16.8 (sign-off, SS)
     - 0
     - +2.0 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 54,853
     - 7,240
     - ``r07_first_signoff.rst``
   * - r08
     - FD_TAPS 4, frozen RTL
     - detailed route, final, whole sign-off
     - -15.5 (sign-off, SS)
     - -103.6
     - +0.9 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 54,017
     - 7,172
     - ``r08_frozen_rtl.rst``
   * - r09
     - FD_TAPS 4, frozen RTL
     - whole sign-off, SIGNOFF PASS
     - +9.8 (sign-off, SS)
     - 0
     - +0.95 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 54,034
     - 7,175
     - ``r09_signoff_pass.rst``

   * - r10
     - FD_TAPS 4, frozen RTL
     - detailed route; the hold stage's route failed
     - +31.8 (extracted, SS)
     - 0
     - +0.8 (extracted, FF)
     - 0
     - not run
     - not counted
     - not counted
     - ``r10_hold_stage.rst``
   * - r11
     - FD_TAPS 4, frozen RTL
     - detailed route; the hold stage's route kept 186 violations
     - +27.6 (extracted, SS)
     - 0
     - +7.1 (extracted, FF)
     - 0
     - not run
     - not counted
     - not counted
     - ``r11_hold_margin.rst``
   * - r12
     - FD_TAPS 4, frozen RTL
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +27.6 (sign-off, SS)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 53,906
     - 7,169
     - ``r12_release.rst``
   * - r13d
     - FD_TAPS 4, frozen RTL (r12's routed database)
     - detailed route again with no edit, four cases; diagnostic
     - not timed
     - not timed
     - not timed
     - 0
     - 54 spacing violations, then DRT-1231; clean with the rules off and one restart
     - not counted
     - not counted
     - ``r13d_reroute_diagnostic.rst``
   * - r13
     - FD_TAPS 4, revision ties, spare cells
     - whole sign-off from a clean checkout, SIGNOFF PASS; hold stage repaired the routed block
     - +33.9 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 55,126
     - 7,282
     - ``r13_release.rst``
   * - r13t
     - trial revision 0x02 (``trial/rev02``) on r13's final database
     - metal-only ECO, proofs and sign-off with the trial RTL, SIGNOFF PASS
     - +33.9 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 55,126
     - 7,282
     - ``r13t_trial.rst``
   * - r14a
     - r13's placement, tree stage only
     - six tree-stage cases with the builder's settings changed, estimated with r13's workload activity
     - +0.2 to +1.7 (tree stage, SS)
     - 0
     - +5.0 (tree stage, FF)
     - not run
     - not run
     - not counted
     - not counted
     - ``r14a_clock_tree_power.rst``
   * - r14
     - step gates (release 1.2 RTL)
     - final database and views, sign-off ``power`` only: 65.39 mW
     - +31.3 (flow, SS)
     - 0
     - +10.3 (flow, FF; +3.4 before the hold stage)
     - 0
     - not run
     - 56,420
     - not counted
     - ``r14_first_pass.rst``
   * - r15
     - step gates, release 1.2 candidate
     - final database, views and sign-off from a clean clone, SIGNOFF FAIL (port skew of one scan-out register)
     - +29.6 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF; +7.3 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 56,372
     - 7,378
     - ``r15_release_candidate.rst``
   * - r15t
     - trial revision 0x02 (``trial/rev02``) on r15's final database
     - metal-only ECO and proofs pass; sign-off of the trial SIGNOFF FAIL on the same port register as r15
     - +29.7 (sign-off, SS)
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,372
     - 7,378
     - ``r15t_trial.rst``
   * - r15v
     - step gates; Vt recovery (``3535a71``) on r15's routed block
     - Vt recovery, final database, views and sign-off in a scratch clone, SIGNOFF FAIL (``record``, as a changed block must; port skew open as in r15)
     - +13.2 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,372
     - 7,378
     - ``r15v_vt_recovery.rst``
   * - r16
     - step gates; tree split from the leaf's input (``aeb6f33``), Vt recovery (``3535a71``)
     - pilot of release 1.2: final database and views (committed in ``1108493``) and sign-off, SIGNOFF FAIL on ``record`` alone (changed block against release 1.1's record)
     - +14.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF; +5.9 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r16_pilot.rst``
   * - r17
     - step gates, release 1.2 (``1108493``)
     - clean checkout to GDS, views and sign-off: SIGNOFF PASS, ``--release`` SIGNOFF PASS (31 passed); repeats r16 exactly
     - +14.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF; +5.9 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r17_release.rst``
   * - r17t
     - trial revision 0x02 (``trial/rev02``) on r17's final database
     - metal-only ECO and proofs pass; sign-off of the trial SIGNOFF PASS
     - +14.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r17t_trial.rst``
   * - r18
     - ``655b520``, release 1.2 with the shared extraction procedure, clean checkout
     - sign-off SIGNOFF PASS, ``--release`` SIGNOFF PASS, every figure equal to r17's
     - +14.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r18_head_rebuild.rst``
   * - r18t
     - trial revision 0x02 (``trial/rev02``) on r18's final database
     - metal-only ECO and proofs pass; sign-off of the trial SIGNOFF PASS
     - +14.1 (sign-off, SS)
     - 0
     - +9.7 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r18_head_rebuild.rst``
   * - r17p
     - r17's final database timed at 800 ps (``make path-classes``)
     - report only, no stage run
     - -74.7 (800 ps, 750 failing endpoints)
     - not read
     - not read
     - 0
     - 0 beyond the stock classes
     - 56,418
     - 7,381
     - ``r17p_timing_800.rst``
   * - r19a
     - release 1.2, the flow closed against 800 ps (``501a050``)
     - global-route stage
     - -36.3 (flow, SS, global-route estimates)
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``r19_pilot_800.rst``
   * - r19
     - release 1.2, control branch advanced 20.5 ps, Vt speed-up (``cfe99f4`` with an advance of 30)
     - final stage and views, sign-off of both grades: only ``rebuilt`` and ``record`` failed
     - +0.9 at 800 ps, +89.7 at 888.8 ps (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF; +5.9 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 57,756
     - 7,497
     - ``r19_pilot_800.rst``
   * - r20
     - release 1.2's RTL, release 1.3's flow (``61233a4``, then ``40e4b5e`` from the Vt stage on)
     - clean checkout to GDS, views and sign-off of both grades; see the record for the verdicts
     - +10.1 at 800 ps, +98.9 at 888.8 ps (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF, both grades; +4.9 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 57,780
     - 7,493
     - ``r20_release.rst``
   * - r20t
     - trial revision 0x02 (``trial/rev02``) on r20's final database
     - metal-only ECO and proofs pass; trial sign-off SIGNOFF PASS at both grades
     - +9.9 at 800 ps, +98.7 at 888.8 ps (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 57,780
     - 7,493
     - ``r20_release.rst``
   * - r21
     - ones' complement reading of the LFSR nibbles (``29e2106``), release 1.3's flow
     - clean checkout to GDS, views and sign-off of both grades; see the record for the verdicts
     - +14.9 at 800 ps, +103.7 at 888.8 ps (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF, both grades; +7.0 before the hold stage)
     - 0
     - 0 beyond the stock classes
     - 56,991
     - 7,426
     - ``r21_ones_complement.rst``
   * - r21t
     - trial revision 0x02 (``trial/rev02``) on r21's final database
     - metal-only ECO and proofs pass; trial sign-off SIGNOFF PASS at both grades
     - +14.9 at 800 ps, +103.7 at 888.8 ps (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0 beyond the stock classes
     - 56,991
     - 7,426
     - ``r21_ones_complement.rst``
