eldfell-pce own checks
======================

The installed ``signoff`` command is the sign-off of eldfell-pce. Six short scripts of the project cover what it
does not measure: a scan shift through every chain, a four-state simulation of both resets, the SLVT share, the
latency from input port to output port, the single-cycle timing of the block's three broadcasts, and the spare
cells with the revision ties. They run on the final build after ``signoff run`` in ``make signoff``, and you can
run them alone on any netlist and database. A seventh, the comparison of two GDS files below M1, proves a
metal-only revision in ``make trial``. An eighth, a co-simulation of the RTL against the RTL of an earlier commit
(``make cosim``), shows that a change meant to keep the cycle behaviour keeps it. A ninth (``make walk-mean``)
measures on the RTL that the phase walk and the drift angles have no mean step.

::

    make own-checks                                  build/flow/6_final.v, .odb and .spef
    make own-checks NETLIST=FILE.v DB=FILE.odb SPEF=FILE.spef
                                                     another netlist, database and parasitics
    make check-selftest                              every check on the small inputs of tests/checks
    make check-broadcast-selftest                    the broadcast check on spoiled constraints
    make check-spares SPARES_DB=FILE.odb             the spare check alone (default: the spare stage's database)
    make check-spares-selftest                       the spare check with six clusters removed
    make trial-proofs                                the GDS comparison of the trial revision, and its self-test
    make cosim                                       the working tree's RTL against 1108493, 4 seeds of 5 million cycles
    make cosim COSIM_REF=COMMIT COSIM_CYCLES=N COSIM_SEEDS=N
                                                     another reference commit and length
    make cosim-short                                 one seed of 200,000 cycles, in make ci
    make cosim-selftest                              a copy with a drift fault, then a short run against 1108493
    make walk-mean                                   the walk and drift means of the working tree's RTL
    make walk-mean-selftest                          the same on the RTL of 29e2106^, which must fail

``own-checks`` prints the progress of each check and ends with one line for each, ``PASS name: ...`` or
``FAIL name: ...``. It fails if any check fails. Work files go to ``build/checks/own``.

Cell models
-----------

The PDK ships no Verilog for its standard cells. Every simulation check writes its models at run time with
``scripts/cell_models.tcl``, which reads the LVT, SLVT and RVT SS Liberty files of the kit with ``read_liberty`` and writes
them out as Verilog into the work folder. The clock gate ``ICGx2_ASAP7_75t_L`` has no Liberty function, so its
model is written by hand in ``sim/ICGx2_ASAP7_75t_L.v``: the enable ``ENA`` OR the test enable ``SE`` is latched
while ``CLK`` is low. The SRAMs use ``sim/fakeregfile_128x64.v``. All simulations run in Icarus at zero delay.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Script
     - Passes when
   * - scan-shift
     - ``scripts/scan_shift.py NETLIST --work DIR``
     - every chain is traced from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters and holds its
       expected number of flops, every flop of chain 0 to 7 is clocked by ``core_clk`` and every flop of chain 8
       by ``apb_clk``, every scan flop is on a chain, every ``scan_out`` bit has one driver, and every bit that
       leaves a chain after it is full matches an LFSR pattern delayed by the expected length, with the expected
       polarity
   * - x-reset
     - ``scripts/x_reset.py design.json`` or ``NETLIST``, ``--work DIR``
     - no control output is unknown from the release of both resets to 400 ``core_clk`` cycles after the last APB
       read
   * - latency
     - ``scripts/latency.py NETLIST --work DIR``
     - every sample takes the specified latency (12 cycles for sample 0, 13 for sample 1) and none exceeds 16
   * - slvt-share
     - ``scripts/slvt_share.py DB`` or ``NETLIST``
     - SLVT cells are at most 25% of the standard cells
   * - broadcast-timing
     - ``scripts/broadcast_timing.tcl``, run by OpenROAD with ``DB`` and ``SPEF`` set
     - every endpoint of the input valid, the active matrix and the filter taps is timed as a single-cycle path with
       positive slack, and no path exception covers any of them
   * - spares
     - ``scripts/check_spares.tcl``, run by OpenROAD with ``DB`` set (``IN_USE`` for a metal-only revision)
     - the spare cells are FIRM and dont_touch, 1 to 2% of the placed cell area, each cluster's tie net reaches only
       its own spares' inputs, exactly ``IN_USE`` spares are taken (0 in a release), every kind has a free spare
       within 20 um of every logic cell (40 um in the SRAM pin channels), and each revision bit's tie pair is a
       tie-high and a tie-low cell abutting on one row, FIRM, with exactly one of them driving the bit. A free spare
       has its outputs open and its inputs on its cluster's tie net, but for a spare flop's clock pin, which must
       reach ``core_clk`` through the tree
   * - gds-base-layers
     - ``scripts/gds_base_layers.py START.gds CHANGED.gds``, run by ``$PYTHON_EXE``
     - every layer below M1 of the two top cells (every layer that the kit's layer properties do not name M1 to M9,
       V1 to V9 or Pad, and every layer that they do not name at all) is equal after flattening, by XOR

Scan shift
~~~~~~~~~~

The expected length of a chain comes from the number of scan flops on its clock, dealt out as the scan stitching
deals them: chain *c* of the *k* chains on a clock with *n* scan flops holds floor((*c* + 1) *n* / *k*) minus
floor(*c* *n* / *k*) flops. A flop's clock is found by following its ``CLK`` pin back through buffers, inverters and
clock gates to a port. The expected length does not depend on the links, so a chain that is cut, skips a flop or
takes a flop of another chain is measured against the length that it should have.

The trace follows each chain through the netlist itself. A flop counts as a link when the net reaches its ``SI``
pin through buffers (``BUF*``, ``HB*``) and inverters (``INV*``), and the parity counts one inversion for every
flop (``QN`` only) and every inverter. The trace stops on a net that reaches no scan input, reaches two, loops back
or ends on another ``scan_out`` bit. It then reports the fault and the check goes on, so that the chain is still
shifted. Beyond a stop the links are taken as non-inverting, and the flops behind it are reported as reached from
no ``scan_in``.

The simulation holds ``scan_en`` at 1 and both resets inactive, and shifts each clock's chains on that clock alone
at 10 ns, so a flop on the wrong clock cannot shift with its chain. Every chain gets a pattern of its own from a
31-bit Galois LFSR (feedback mask ``0x7A5BC2E3``, period 2\ :sup:`31` - 1), seeded from ``--seed`` and run 64
steps before use. The dense mask spreads a sparse seed over the whole register within those steps, and the period
is far longer than any shift, so the pattern has no long runs and never repeats. A chain that is one flop short or
long therefore cannot return it at the expected delay.

Each clock shifts for twice its longest chain plus 64 cycles, which is 1,090 cycles on ``core_clk`` and 454 on
``apb_clk`` for the final build. ``scan_out`` is sampled before every edge. Every bit that leaves after the chain is
full is compared with the pattern bit that entered the expected length earlier, inverted when the parity is odd.
A chain of 512 flops is compared on 578 bits, one of 513 on 577 bits and the ``apb_clk`` chain on 259, so every
link carries more than a chain length of pattern. The bench also looks for the shortest delay and polarity at which
the whole output returns the pattern, leaving out delays that would compare fewer than 64 bits, and reports it as
the length found. It prints one line for each chain.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``flops expected``
     - the expected length, from the scan flops of the chain's clock
   * - ``found``
     - the shortest delay at which the output returns the whole pattern, or ``none``, marked ``with the opposite
       polarity`` when it returns it inverted
   * - ``inverting``, ``non-inverting``
     - the expected parity
   * - ``bits compared``
     - bits that left after the chain was full
   * - ``mismatches``
     - compared bits that differ from the pattern, an unknown value included
   * - ``first at bit``
     - the first mismatch, where bit 0 is the first bit compared, which entered ``scan_in`` in the first cycle

The check collects every fault before it fails. The ``FAIL`` line gives the first failing chain, with its shift
result ahead of its trace faults, and the number of faults in all. A chain cut in the middle, for example, reads::

    scan-shift: FAIL: chain 0: 45 of 104 shifted bits wrong from bit 0 (no length found), broken link after
    flop_19 (reaches no scan input and no scan_out) (2 faults in all)

Four-state reset
~~~~~~~~~~~~~~~~

Every register starts unknown. Both clocks run from the start, and both resets are asserted together for the
specified minimum of 40 ns and released together. From the release the bench checks ``dout_valid``,
``dout_data``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at every edge of both clocks and at every change.
``din_valid`` stays low. After the first four ``apb_clk`` edges the bench reads ``ID``, ``STATUS``,
``COMMIT_INDEX``, ``DELAY_X``, ``TAP1``, an unmapped address (0x100) and a misaligned one (0x002), and prints what
each returns. ``scan_out`` is counted but not checked, because in func mode it shows the last flop of each chain,
which can be a data register that no reset clears.

Latency
~~~~~~~

After both resets the bench keeps ``din_valid`` low for four ``core_clk`` edges and then sends 40 pairs without a
gap. Each sample carries a value that no other sample has, so every output sample is matched to the input sample it
carries. The defaults (zero delay, unit centre tap, identity matrix) pass the samples through unchanged. The first
28 pairs are checked, and each of their samples must leave exactly once. The only output sample that matches no
input is the zero of output pair 0.

SLVT share
~~~~~~~~~~

Only logic cells count: every ``*_ASAP7_75t_*`` instance except taps (``TAPCELL*``), fill (``FILLER*``) and decap
(``DECAP*``). The SRAMs are left out as well. The final stage fills with all three flavours, so counting the SLVT fill and
decap would raise the share without any timing reason. The script prints both figures and holds only the first to
the limit. On a database it reads every instance with OpenROAD, and on a netlist it reads the cell instances.

Broadcast timing
~~~~~~~~~~~~~~~~

The registered input valid enables every pipeline register and the impairment state, and the matrix and the filter
taps reach every multiplier. Each must close in one cycle. The check finds the registers of each group by name among
``all_registers``, and their endpoints with ``get_fanout`` through every timing arc, disabled ones included:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Group
     - Registers
     - Endpoints
   * - adv
     - the five ``adv_*`` replicas
     - clock gate enables (``ENA``) and the data inputs that take the valid directly
   * - matrix
     - the active matrix, 96 bits, named ``coef.matrix`` after the port that it drives
     - the multiplier pipeline registers of ``lane_first`` and ``lane_second``. Every bit must reach both lanes.
   * - taps
     - the working taps ``working_tap[*].value``
     - the product registers of ``fir``

Scan inputs (``SI``) of the next flop on a chain are endpoints too, because they are reached.

The database and the SPEF are loaded in three OpenROAD sessions with four threads, one corner and one mode each, as
the views stage does: setup at SS in func, hold at FF in func and hold at FF in shift. Each session times every
endpoint from the group's registers with ``find_timing_paths``. An endpoint whose checks the mode's case analysis
switches off is counted and passes. One with a live check but no timed path fails, and the check then says whether a
rising clock edge reaches the registers at both ends.

Path exceptions are read back from the tool with ``write_sdc``, so an exception counts however it was set. An
exception covers a start-end pair when its ``-from`` names the start register, one of its pins or its launch clock,
each ``-through`` holds a pin on the way, and its ``-to`` names the endpoint, its cell or its capture clock. The match
is made on the netlist, not on the timed paths, because a false path hides its own paths from the timer. Every
multicycle, false path, maximum and minimum delay counts, with or without ``-setup`` and ``-hold``.

The check fails on an empty group or a matrix that is not 96 bits, a matrix bit that misses a lane, an unconstrained
endpoint, an endpoint without a timed path, a check disabled by ``set_disable_timing``, any start-end pair under an
exception, a negative slack, a driver with loads but no parasitics, a constraint that matches nothing, or a session
that stops, runs past 420 s or leaves no result. It prints one table of all sessions and ends with
``broadcast-timing: PASS: ...`` or ``broadcast-timing: FAIL: ...``. The three sessions take about 80 s in all.

Results on the final build
--------------------------

``make signoff`` ran the checks on ``build/flow/6_final.v``, ``6_final.odb`` and ``6_final.spef`` of run r17.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - scan-shift
     - PASS. Chains 0 to 6 have 512 flops each, chain 7 has 513, chain 8 on ``apb_clk`` has 195. All 4,292 scan
       flops are on a chain, the 6 flops of the three reset synchronizers have no scan, and the 48 spare scan flops
       are left out. Every chain returned
       its pattern with 0 mismatches in 4,882 compared bits.
   * - x-reset
     - PASS on the RTL (1,495 checks) and on the final netlist (1,501 checks). ``ID`` reads 0x50430104 and
       ``STATUS`` 0x2, and both bad addresses
       return PSLVERR.
   * - latency
     - PASS, 12 cycles for sample 0 and 13 for sample 1
   * - slvt-share
     - PASS, 0.29% of 56,418 logic cells (164, spares counted), or 371 of 123,484 with taps, fill and decap
   * - broadcast-timing
     - PASS, figures below
   * - spares
     - PASS, 1,248 spare cells in 48 clusters, 1.62% of the placed cell area; every kind within 13.0 um of every
       logic cell, and within 33.8 um of the 3 logic cells in the SRAM pin channels; 8 revision tie pairs, each
       two abutting cells with one driving its bit

The broadcast check gave these figures. Slack is in ps, and no start-end pair of any group is under an exception
(6 exceptions in func, 4 in shift).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 12 12 12

   * - Group
     - Registers
     - Endpoints
     - Under an exception
     - Setup, SS, func
     - Hold, FF, func
     - Hold, FF, shift
   * - adv
     - 5
     - 133
     - 0
     - +128.6
     - +20.0
     - +20.0
   * - matrix
     - 96
     - 1,024
     - 0
     - +111.9
     - +19.6
     - +19.6
   * - taps
     - 48
     - 580
     - 0
     - +55.6
     - +13.8
     - +13.8

In shift mode the SDC holds ``scan_en`` at 1, and the kit's clock gate carries the condition ``ENA+(!ENA*SE)`` on
its ``CLK`` to ``GCLK`` arc, which the timer then takes for false. Read with the kit's libraries, no rising edge
reaches a register behind a clock gate, and on r09 that left 6,801 endpoints of the shift mode unconstrained. The
check therefore reads the sequential libraries as the views stage does, from copies without that condition
(``flow/one_corner.tcl``), and every endpoint of the three groups is then timed in shift mode too.

The scan shift in its present form was also run with ``make own-checks`` on the r09 netlist. It passed with
every chain found at its expected length and 0 mismatches in 4,882 compared bits::

    PASS scan-shift: 9 chains return 4882 bits of an LFSR pattern after their expected length and polarity

It took about 2.5 minutes, most of it in ``vvp``. A copy of that netlist with the ``SI`` of
``drift.rotate[1].rotation_sum[7]$_DFF_P_``, flop 257 of chain 3, tied low failed as it should::

    chain 3: 512 flops expected, none found, non-inverting, 578 bits compared, 276 mismatches, first at bit 0
    FAIL scan-shift: chain 3: 276 of 578 shifted bits wrong from bit 0 (no length found), broken link after
    drift.rotate[1].rotation_sum[8]$_DFF_P_ (reaches no scan input and no scan_out) (2 faults in all)

The first runs of scan-shift, on the placed netlists of an earlier build, failed with two drivers on every
``scan_out`` bit. Synthesis drove each tied-low bit through a buffer from one tie cell, and scan stitching left that
buffer on a net of the port's name. The scan stitching stage now removes it.

Self-test
---------

``make check-selftest`` runs every check on the small netlists of ``tests/checks`` and passes only when each gives
the verdict that ``tests/checks/cases.txt`` expects. Each bad input is a good netlist with one patch applied
(``.patch``), so that it differs from the good one only in its fault. A patch that no longer applies fails its
case. The self-test takes about 10 s and is part of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Expected verdict
   * - ``scan_good.v``
     - PASS, a chain of 40 flops on a gated ``core_clk`` with a buffer and an inverter, and an ``apb_clk`` chain
       of two
   * - ``scan_broken.patch``
     - FAIL, the last link of chain 0 cut, broken link after ``flop_38``
   * - ``scan_cut_middle.patch``
     - FAIL, the ``SI`` of ``flop_20`` in the middle of chain 0 tied low, 45 of 104 shifted bits wrong and no length
       found
   * - ``scan_skipped_flop.patch``
     - FAIL, the ``SI`` of ``flop_20`` on the ``QN`` of ``flop_18``, 55 of 104 shifted bits wrong and length 39
       found
   * - ``scan_no_enable.patch``
     - FAIL in simulation alone, ``flop_20`` with ``SE`` tied low
   * - ``scan_two_drivers.patch``
     - FAIL, a tie buffer beside the chain on ``scan_out[1]``
   * - ``scan_wrong_clock.patch``
     - FAIL, a flop of chain 0 on ``apb_clk``
   * - ``scan_unparsed.patch``
     - FAIL, a behavioural register that the netlist reader does not know
   * - ``scan_spare_flop.patch``
     - PASS, a spare flop (``spare_00_SDFH_0``) on ``core_clk`` and on no chain, its inputs tied and its output open
   * - ``scan_unchained_flop.patch``
     - FAIL, the same flop named ``flop_extra``: 40 flops traced on chain 0 where 41 are expected
   * - ``x_reset_good.v``
     - PASS
   * - ``x_reset_unknown_valid.patch``
     - FAIL, an output valid flop that no reset clears
   * - ``x_reset_oscillator.patch``
     - FAIL, a zero-delay loop that stops simulated time, after a 5 s time-out
   * - ``missing.v``
     - FAIL, missing file
   * - ``slvt_good.v``
     - PASS, 20% SLVT logic with SLVT fill that would make 44%
   * - ``slvt_high.patch``
     - FAIL, 30% SLVT
   * - ``latency_good.v``
     - PASS, twelve registers and a one-register offset of sample 1
   * - ``latency_extra_stage.patch``
     - FAIL, thirteen registers, 13 and 14 cycles

``make check-broadcast-selftest`` needs a routed database, so it is not part of ``make ci``. It runs the broadcast
check in the slow functional session on the functional SDC as it stands and with each patch of ``tests/checks``
applied to a copy. A bad case passes when the verdict is FAIL and names the expected exception. It takes about 90 s.
On the database of run r12 every case gave its expected verdict (the good constraints PASS with +140.4 ps of setup,
the multicycle patch FAIL on 9,104 matrix pairs, the false-path patch FAIL on 5,852 tap pairs).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constraints
     - Expected verdict
   * - ``eldfell_pce.func.sdc``
     - PASS
   * - ``broadcast_matrix_multicycle.patch``
     - FAIL, ``set_multicycle_path -setup 2`` and ``-hold 1`` from the matrix register
   * - ``broadcast_taps_false_path.patch``
     - FAIL, ``set_false_path`` from the working taps

The spare check and the GDS comparison have self-tests on real databases. ``make check-spares-selftest`` deletes
the six clusters nearest the core's center in memory and passes when the check then fails on reach; it runs in
``make ci`` on the spare stage's database. ``make trial-proofs`` runs the GDS comparison of the trial against the
release and again with ``--swap-one``, which gives one ``NAND2x1`` instance of the trial's GDS the ``NOR2x1``
cell, and passes only when the second comparison fails with differing layers.

The scan-shift check leaves out scan flops named ``spare_*``: the spare flops are on no chain by design, and the
spare check holds their scan input and scan enable tied and their output open. A logic flop given such a name would
escape both chain checks.

Co-simulation
-------------

``make cosim`` runs the RTL of the working tree and the RTL of a reference commit (``COSIM_REF``, release 1.2's
``1108493`` by default) side by side and fails at the first core cycle in which any output port differs. Each side
is verilated from the files of its own ``design.json``, with its own ``sim/fakeregfile_128x64.v`` and
``sim/ICGx2_ASAP7_75t_L.v``, under a prefix of its own (``Vcurrent`` and ``Vreference``), and both are linked into
one C++ harness, ``tests/cosim/cosim.cpp``, which ``tests/cosim/run_cosim.py`` builds and runs. Its clocks and
register map are in ``tests/cosim/pce_bench.h``, which the walk and drift harness shares. The reference's
``rtl/``, ``sim/`` and ``design.json`` are taken from the commit with ``git archive`` into
``build/cosim/compare/source-HASH``, so the repository must hold that commit (a shallow clone fails).
``COSIM_CURRENT_DIR`` points the current side at another folder with the same three entries. The models and the
harness are compiled at -O2, the models' start-up code at -O1.

Against ``1108493`` the harness holds ``PHASE_WALK`` and ``DRIFT_STEP`` at 0 (``--walk-drift-off``, which the
Makefile passes in ``COSIM_OPTIONS``). That RTL reads the LFSR nibbles of the walk and the drift angles as two's
complement, so the two sides differ wherever either field is not 0 (from core cycle 1,206 with seed 1). The option
makes the same random draws and writes 0 in place of the drawn value, so the traffic, resets and accesses stay those
of the seed. A run against a reference that reads the nibbles as ones' complement can leave the option out
(``COSIM_OPTIONS=``).

Every register and SRAM word of both models starts from a random value (Verilator ``--x-initial unique``), and the
two models get different seeds (2\ *s* for the current side and 2\ *s* + 1 for the reference, where *s* is the
seed of the run), so they power up in different states. Both resets are held low from time zero for 40 to 100 ns,
and the comparison starts at the first ``core_clk`` edge after both have been released. From then on a register
that a reset leaves uncleared and that reaches an output shows as a difference. An unknown value in the RTL, such
as the SRAM model's read of the row being written, also takes a random value in each model (``--x-assign unique``).

``core_clk`` runs at 889 ps, the whole picosecond nearest 1,125 MHz, and ``apb_clk`` at 10 ns with a random start
phase. Forty-five ``core_clk`` periods are 5 ps longer than four ``apb_clk`` periods, so the ``apb_clk`` edges pass
through every phase of ``core_clk`` about every 8,000 core cycles. Inputs change at the falling edge of their clock,
and ``scan_en`` and ``scan_in`` are held at 0. Both models get exactly the same inputs.

.. list-table:: Stimulus
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Drive
   * - ``din_valid``
     - Bursts of 1 to 20,000 pairs, each followed by a gap of 0 cycles (30%), 1 (20%), 2 or 3, 4 to 31, 32 to 600,
       or 600 to 30,000 (5%). One stretch in seven is 16 to 20,000 cycles of random valid at a random density.
       ``din_valid`` is low at the first four ``core_clk`` edges after ``core_rst_n`` rises, and the stream goes on
       through every core reset.
   * - ``din_data``
     - Random in every cycle, valid or not. One pair in five is built from the components 0x7f, 0x80, 0x81, 0x7e,
       0x00, 0x01, 0xff and 0xfe, for the rounding and saturation paths.
   * - ``core_rst_n``
     - Asserted 20 to 100,000 core cycles after the last release, spread evenly over the decades. In 35% of cases
       it stays low for 1 ps to 40 ns, shorter than the specified minimum, and otherwise for 40 to 160 ns, or up to
       5 us in one case in ten. One core reset in five takes ``apb_rst_n`` down at the same time.
   * - ``apb_rst_n``
     - Asserted 5 to 10,000 ``apb_clk`` cycles after the last release, with the lengths of the core reset.
   * - APB
     - After the first reset, every shadow register with a non-zero ``DRIFT_STEP`` and then a commit. From then on
       a random mix of configurations, single accesses and pauses of 1 to 3,000 cycles. A configuration writes a
       random half of the shadow registers with some read-backs, commits, polls ``STATUS`` until ``PENDING`` falls
       and reads ``COMMIT_INDEX``. A single access goes to any register, to ``TAP4`` to ``TAP15``, to another
       unmapped or a misaligned address, or writes a read-only register, a second commit, a value out of range or
       bits above a field. ``apb_psel`` is low at the first four ``apb_clk`` edges after ``apb_rst_n`` rises, and a
       transfer is dropped when an APB reset starts.

At every rising edge of ``core_clk`` the harness compares ``dout_valid``, ``dout_data``, ``apb_prdata``,
``apb_pready``, ``apb_pslverr`` and ``scan_out``, which the RTL ties low. The APB master reads its responses from
the current side, which until the first difference is the same as the reference.

``COSIM_CYCLES`` sets the compared core cycles of each seed (5,000,000), ``COSIM_SEEDS`` the number of seeds from 1
(4), and ``COSIM_JOBS`` the seeds run at a time and the threads of each Verilator build (4). Each seed prints its
progress ten times, and the run ends with ``cosim: PASS: ...`` or ``cosim: FAIL: ...``. A failure names the seed,
the core cycle counted from the start of the comparison, the port and both values. The target also fails when a
build fails, a seed stops without a verdict or no cycle is compared. Work files and one log for each seed go to
``build/cosim/compare``. ``make cosim-short`` runs one seed of 200,000 cycles and is part of ``make ci``.

.. list-table:: Results on the RTL of ``29e2106``, and of release 1.2 for the run against release 1.1
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Time
     - Result
   * - ``make cosim``, against ``1108493``, ``PHASE_WALK`` and ``DRIFT_STEP`` held at 0
     - 66 s
     - PASS, 20,000,000 core cycles over four seeds with 15,719,050 output pairs, 1,699 core resets (580 short),
       1,940 APB resets (710 short), 101,098 APB transfers and 6,733 commits seen to act
   * - ``make cosim COSIM_REF=d5ba3a8``, against release 1.1
     - 40 s
     - PASS, the same 20,000,000 core cycles. Release 1.1 clocks every step register at each adv edge, without
       the step gates.
   * - ``make cosim-short``
     - 17 s
     - PASS, 200,000 core cycles
   * - ``make cosim-selftest``
     - 36 s
     - FAIL of the faulty copy at core cycle 1206 on ``dout_data``, then PASS against ``1108493``

The times are wall-clock times with four processes, each from an empty ``build/cosim``. The two Verilator builds
of a run take 16 to 20 s, and four seeds of 5,000,000 cycles run side by side in 22 to 28 s. The run against
``1108493`` on ``29e2106`` took 66 s beside a flow run on eight threads; the other rows ran on ``1108493``'s RTL.

Self-test of the co-simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cosim-selftest`` applies ``tests/faults/cosim_rotated_gate_pos1.patch`` to a copy of the working tree's
``rtl/``, ``sim/`` and ``design.json`` in ``build/cosim/fault``. The patch opens the gate of the drift unit's
``rotated`` register at ``pos`` 1 instead of 2, so the register loads in the same edge as ``rotation_round`` and
adds the rotation of the previous period to the quaternion (design review row P1). The copy runs against the
unpatched working tree for one seed of 200,000 cycles, in which the first configuration after power-up writes a
non-zero ``DRIFT_STEP``, since the fault shows only while the quaternion moves. This run leaves walk and drift on,
because both sides read the nibbles the same way. The target passes only when that run ends in ``cosim: FAIL:``
with a mismatch and the
working tree then passes a run of the same length against ``COSIM_REF``. Seeds 1 to 9 all found the fault, between
core cycles 1,136 and 16,350.

Walk and drift means
--------------------

Laser phase noise is a random walk whose steps have zero mean, and the drift's rotations must not add up to a steady
turn. ``make walk-mean`` measures both on the RTL with a Verilator harness of its own (``tests/walk_mean``), apart
from the model. After both resets at their minimum length it sends a pair at every ``core_clk`` edge from the fifth,
commits one field and reads ``R`` from ``COMMIT_INDEX``. Each measurement covers 8,192 matrix periods from period
``R/8 + 3`` on, once round the sampled LFSR cycle.

- Phase: X = 100 + 0j and Y = 0 in both samples, ``PHASE_WALK`` = W and everything else at its reset value. The
  harness unwraps the angle of X in output sample ``16k + C`` of every period ``k``. It passes when the angle stays
  within 3.3 x 2^(W-8) turns of zero, four standard deviations of a zero-mean walk with these steps.
- Drift: X = 120 + 0j and Y = 0, ``DRIFT_STEP`` = S. Output sample ``16k + 8 + C`` carries ``(a + jb) x 120`` on X
  and ``(-c + jd) x 120`` on Y. Every 16 periods the harness forms ``conj(q_i) q_(i+16)``, whose vector part over
  its scalar part is to first order the sum of the step angles, and adds these up. It passes when the mean step on
  each axis is within 0.25 x 2^(S-1) of zero.

It runs W and S of 8 and 7 with seeds 0x1234, 0xACE1 and 0xBEEF, twelve measurements in all, and fails if any
fails. ``make walk-mean-selftest`` runs the same on the RTL of ``29e2106^``, taken by ``git archive`` as in the
co-simulation, and passes only when all twelve fail.

.. list-table:: Results (W and S of 8)
   :header-rows: 1
   :widths: 16 42 42

   * - Seed
     - ``29e2106`` (ones' complement)
     - ``29e2106^`` (two's complement)
   * - 0x1234
     - phase within 1.21 turns, drift -0.063, -0.024, -0.061
     - phase -8.98 turns, drift -0.564, -0.530, -0.561
   * - 0xACE1
     - phase within 0.68 turns, drift +0.024, +0.114, +0.025
     - phase -7.58 turns, drift -0.475, -0.375, -0.474
   * - 0xBEEF
     - phase within 0.86 turns, drift -0.026, -0.041, -0.026
     - phase -8.50 turns, drift -0.533, -0.547, -0.531

Drift figures are mean steps on x, y and z in units of 2^(S-1). At W and S of 7 the current RTL stays within 0.61
turns and 0.123, and the old RTL fails every measurement. Each target takes about 20 s, most of it in the Verilator
build. The means are not exactly zero because 8,192 periods visit only every eighth LFSR state, and y carries a
small second-order term (about -0.016 at S = 8), since each period's z angle uses the bits of the previous period's
x angle. The Python model gives the same sums to within 0.002.

Limits
------

The simulation checks run at zero delay, so they show neither a hold fault in the scan chains nor a race in the
clock tree. The scan shift expects the chain lengths that the present stitching deals out, so a change of that rule
must be made in both places.
The latency is measured at the defaults only. The four-state simulation starts from one unknown state and one reset
timing. The self-test shows that each check can fail on its own kind of fault. It does not show that a check finds
every fault of that kind. The broadcast check matches a ``-through`` against the whole fanout of the start, so it can
count a pair that no path of the exception covers, and it finds the groups by the register names of the RTL, so a
renamed register leaves its group empty and fails.
The spare cells' open outputs are drivers without parasitics whose net the timer names ``NULL``. Before the broadcast
check skipped them it asked for that net's loads about a thousand times a session, with a warning each time
(STA-0101, run r13); the answer, no loads, was right. After the change the check gave the same verdict and figures on
r13's database (worst setup 118.9 ps, hold 11.8 ps in both modes), without the warnings, and
``make check-broadcast-selftest`` gave every expected verdict on it.
The co-simulation compares two RTL versions with each other, not with the specification, so a fault that both
share passes. It runs at zero delay and resolves every synchronizer the same way in both models, so it shows no
difference that only a late synchronizer outcome would bring out. Its stimulus keeps the four idle edges after each
release and never drives ``scan_en``.
