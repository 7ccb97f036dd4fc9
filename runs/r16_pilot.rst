r16: pilot of release 1.2, sign-off passed but for the record
=============================================================

r16 was the pilot of the release 1.2 build: the tree stage's split buffers fed from the leaf buffer's input
(``aeb6f33``) on a full run, and the Vt recovery of ``3535a71`` on its routed block. It started as a clean clone of
``075dc0f`` on eight threads with an empty home folder (``make final views NUM_CORES=8``). Its floorplan to
detailed-routing stages ran that commit's flow; ``3535a71`` changes none of their scripts and only adds, in
``flow/common.tcl`` and ``flow/settings.tcl``, what the later stages read, so those stages are the same in both.
After the hold stage the working tree of the clone took the flow of ``3535a71`` (only the Vt stage, the final stage,
the GDS and the views differ), the stage stamps up to the hold stage were renewed without running the stages, and
the run went on with the Vt stage. The hold stage's database was lost once, since the build was stopped while the
stage wrote it, and the hold stage ran again from the routed database at the same thread count before the Vt stage.
The clone was then brought to ``1108493``, whose flow files equal those that ran, and ``make signoff NUM_CORES=6
SIGNOFF_FLAGS="-j 6"`` ran on the same build (no stage ran again; 16 minutes with the views, the sign-off run, the
floorplan check and the own checks). The LEF and timing models of ``views/`` were committed from r16 in ``1108493``.

Times on eight threads: 19 minutes to the global-route stage, 37 minutes of detailed routing, 13 minutes for the
hold stage (each of its two runs), 4 for the Vt stage, and 8 for the final stage, the GDS and the views.

Verdict
-------

SIGNOFF FAIL: 30 checks passed and ``record`` failed, since power (64.22 against 69.46 mW), setup (+14.1 against
+33.9 ps) and wire length (260,008 against 254,749 um) lie more than 2% from r13's recorded figures, as the changed
block must; lock, antenna and levels were not applicable. Every own check and the floorplan check passed. A sign-off
of clocks and slack alone (``--only clocks,slack``) ran first: slack passed, and clocks failed only on the pending
row of the port register, under which nothing failed any more (35.9 ps against 44.4 ps), so the pending list was
removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
     - r16
   * - Setup at SS (func / shift)
     - +33.9 / +523.5 ps
     - +29.6 ps (func)
     - +14.1 / +460.3 ps
   * - Hold at FF (both modes)
     - +9.6 ps
     - +7.5 ps
     - +9.7 ps
   * - Setup / hold on the routed block before the hold stage (flow)
     - hold +1.0 ps
     - +29.6 / +7.3 ps
     - +31.2 / +5.9 ps
   * - Hold buffers added by the hold stage
     - 25
     - 0
     - 20 (25 endpoints), no clock split
   * - Setup / hold after the hold stage, before the Vt stage (flow)
     - not run
     - not run
     - +31.2 / +10.1 ps
   * - Port registers from the mean arrival at SS / TT / FF
     - 22.7 ps at SS
     - 54.7 / 40.9 / 32.8 ps
     - 35.9 / 26.6 / 21.4 ps (window 44.4 ps)
   * - Clock-pin slew at TT
     - 50.5 ps
     - 45.5 ps
     - 43.0 ps
   * - Power (sign-off)
     - 69.46 mW
     - 65.38 mW
     - 64.22 mW
   * - Standard-cell power
     - 30.82 mW
     - 26.74 mW
     - 25.58 mW (-17.0% of r13)
   * - Cell leakage at TT / SS 100 C
     - 0.061 / 0.585 mW
     - 0.073 / 0.660 mW
     - 0.033 / 0.322 mW
   * - SLVT share
     - 0.19%
     - 1.86%
     - 0.29% (SLVT/LVT/RVT 164/22,870/33,384)
   * - Static IR drop VDD / VSS
     - 1.08% / 0.98%
     - 1.08% / 1.03%
     - 1.09% / 1.10%
   * - Synthesized cells / placed cells
     - 53,495 / 55,126
     - 53,543 / 56,372
     - 53,543 / 56,418
   * - Wire
     - 254,749 um
     - 259,760 um
     - 260,008 um
   * - Broadcasts, worst setup / hold
     - +118.9 / +11.8 ps
     - +105.4 / +12.9 ps
     - +55.6 / +13.8 ps

The Vt stage: 888 of 1,052 SLVT cells went back to LVT (setup +31.2 -> +15.2 ps on the stage's timing), then
33,384 of 43,845 LVT cells with 80 ps of slack went to RVT (10,461 went back in the first round, none in the second),
ending at +14.1 ps setup and +9.7 ps hold. Sign-off ``frozen`` counted 20 cells added (the hold buffers), 34,252
resized (the swaps) and none moved, with 147 nets routed again, and passed with no exception.

Power by class (``runs/excerpts/r16_power.txt`` against ``r13_power.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - r13 cells
     - r13 mW
     - r16 cells
     - r16 mW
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
     - 25.577

Power by unit, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - r13
     - r16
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

The worst setup path at SS runs from the period position (``pair_count[1]``) through the drift unit's operand
selection to ``drift.newton[0].partial_sum[18]`` (+14.1 ps). The worst hold path at FF runs between two FIR product
registers, ``fir.slow_sample[0].slow_component[0].partial[59]`` to ``fir.slow_sample[1].slow_component[0].partial[157]``
(+9.7 ps). The release run r17 repeats these (``runs/excerpts/r17_setup_SS.txt`` and ``r17_hold_FF.txt``).
