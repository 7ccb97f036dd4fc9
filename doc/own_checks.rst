eldfell-pce own checks
======================

The installed ``signoff`` command is the sign-off of eldfell-pce. Five short scripts of the project cover what it
does not measure: a scan shift through every chain, a four-state simulation of both resets, the SLVT share, the
latency from input port to output port, and the single-cycle timing of the block's three broadcasts. They run on the
final build after ``signoff run`` in ``make signoff``, and you can run them alone on any netlist and database.

::

    make own-checks                                  build/flow/6_final.v, .odb and .spef
    make own-checks NETLIST=FILE.v DB=FILE.odb SPEF=FILE.spef
                                                     another netlist, database and parasitics
    make check-selftest                              every check on the small inputs of tests/checks
    make check-broadcast-selftest                    the broadcast check on spoiled constraints

``own-checks`` prints the progress of each check and ends with one line for each, ``PASS name: ...`` or
``FAIL name: ...``. It fails if any check fails. Work files go to ``build/checks/own``.

Cell models
-----------

The PDK ships no Verilog for its standard cells. Every simulation check writes its models at run time with
``scripts/cell_models.tcl``, which reads the LVT and SLVT SS Liberty files of the kit with ``read_liberty`` and writes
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
     - every chain is traced from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters, every flop of
       chain 0 to 7 is clocked by ``core_clk`` and every flop of chain 8 by ``apb_clk``, every scan flop is on a
       chain, every ``scan_out`` bit has one driver, and a random pattern comes back at every ``scan_out`` after
       exactly the traced length with the traced polarity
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

Scan shift
~~~~~~~~~~

The trace follows each chain through the netlist itself. A flop counts as a link when the net reaches its ``SI``
pin through buffers (``BUF*``, ``HB*``) and inverters (``INV*``), and the parity counts one inversion for every
flop (``QN`` only) and every inverter. The trace fails on a net that reaches no scan input, reaches two, loops back
or ends on another ``scan_out`` bit. The simulation then holds ``scan_en`` at 1 and both resets inactive, and
shifts each clock's chains on that clock alone at 10 ns, so a flop on the wrong clock cannot shift with its chain.
The pattern is the traced length plus 64 cycles long, and every bit that has passed the whole chain is compared.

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
(``DECAP*``). The SRAMs are left out as well. The final stage fills with both flavours, so counting the SLVT fill and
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

``make signoff`` ran the checks on ``build/flow/6_final.v`` and ``6_final.odb`` of run r09.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - scan-shift
     - PASS. Chains 0 to 6 have 512 flops each and do not invert, chain 7 has 513 and inverts, chain 8 on
       ``apb_clk`` has 195 and inverts. All 4,292 scan flops are on a chain, and the 6 flops of the three reset
       synchronizers have no scan. Every chain returned its pattern with 0 mismatches.
   * - x-reset
     - PASS on the RTL (1,495 checks) and on the final netlist (1,501 checks). ``ID`` reads 0x50430104 and
       ``STATUS`` 0x2, and both bad addresses return PSLVERR.
   * - latency
     - PASS, 12 cycles for sample 0 and 13 for sample 1
   * - slvt-share
     - PASS, 93 of 54,034 logic cells (0.17%), or 195 of 121,987 with taps, fill and decap
   * - broadcast-timing
     - not part of r09. Run later on the database and SPEF of r09, it fails in shift mode (see below).

The broadcast check on ``6_final.odb`` and ``6_final.spef`` of r09 gave these figures. Slack is in ps, and no
start-end pair of any group is under an exception (6 exceptions in func, 4 in shift).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 16 16 16

   * - Group
     - Registers
     - Endpoints
     - Start-end pairs
     - Setup, SS, func
     - Hold, FF, func
     - Hold, FF, shift
   * - adv
     - 5
     - 120
     - 120
     - +385.8
     - +18.7
     - +46.9, 37 endpoints without a timed path
   * - matrix
     - 96
     - 1,120
     - 9,104
     - +268.3
     - +3.6
     - no timed path at any of 1,120 endpoints
   * - taps
     - 48
     - 580
     - 5,852
     - +130.1
     - +5.9
     - no timed path at any of 580 endpoints

The 17 clock gates that the valid enables clock 3,959 registers, and the valid reaches the data input of 98
registers, 66 of them not behind these gates. The matrix endpoints lie in ``lane_first`` (468), ``lane_second``
(497), ``coef`` (96 data inputs of the active register, which reloads itself, and 56 scan inputs) and three scan
inputs of ``sample_data``, and all 96 bits reach both lanes.
The worst setup paths end on ``drift.random_source.value[15]`` (adv), ``lane_first.output_component[2].partial[104]``
(matrix) and ``fir.slow_sample[1].slow_component[0].partial[13]`` (taps).

In shift mode the SDC holds ``scan_en`` at 1 by case analysis, and the constant reaches the ``SE`` pin of every clock
gate. With ``SE`` at 1, OpenSTA disables the gate's unconditional ``CLK`` to ``GCLK`` arcs and keeps only the falling
arc of the condition ``ENA+(!ENA*SE)``. No rising edge of ``core_clk`` then reaches a register behind any of the 29
gates, and ``check_setup`` counts 6,801 unconstrained endpoints of the design in shift mode. Every endpoint of the
matrix and the taps and 37 of the valid's are among them, so shift-mode hold of these paths is not analysed at all. In a session of its own,
holding only the flops' ``SE`` pins at 1 and leaving the gates' ``SE`` free brought the unconstrained endpoints down
to 29, which were not examined further. The constraints are not changed, and the miss stands in
``signoff/pending``.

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
     - PASS, a gated chain of three flops with a buffer and an inverter, and an ``apb_clk`` chain of two
   * - ``scan_broken.patch``
     - FAIL, broken link after the second flop
   * - ``scan_no_enable.patch``
     - FAIL in simulation, a flop with ``SE`` tied low
   * - ``scan_two_drivers.patch``
     - FAIL, a tie buffer beside the chain on ``scan_out[1]``
   * - ``scan_wrong_clock.patch``
     - FAIL, a flop of chain 0 on ``apb_clk``
   * - ``scan_unparsed.patch``
     - FAIL, a behavioural register that the netlist reader does not know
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

Limits
------

The simulation checks run at zero delay, so they show neither a hold fault in the scan chains nor a race in the clock tree.
The latency is measured at the defaults only. The four-state simulation starts from one unknown state and one reset
timing. The self-test shows that each check can fail on its own kind of fault. It does not show that a check finds
every fault of that kind. The broadcast check matches a ``-through`` against the whole fanout of the start, so it can
count a pair that no path of the exception covers, and it finds the groups by the register names of the RTL, so a
renamed register leaves its group empty and fails.
