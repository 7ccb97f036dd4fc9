eldfell-pce integration notes
=============================

eldfell-pce is a flat ASAP7 macro that sits between the pattern source and the DAC serializers. The chip carries two
instances, one for each link direction. These notes give what you need to place, connect and time the macro. The
function is given in *eldfell-pce specification* and the ports and registers in *eldfell-pce ports and registers*.

Every measured number below names the run that made it. The layout tables are generated from the final database by
``make integration-tables RUN=<run>`` (``scripts/integration_tables.tcl``), which writes them to ``doc/tables/``
with the run in each caption. The other figures are collected in `Measured figures`_ at the end, so that a new run
changes that table and the generated ones only.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - func
     - shift
     - Note
   * - ``core_clk``
     - 888.8 ps (1,125 MHz grade) or 800 ps (1,250 MHz grade)
     - 10 ns
     - Shared with the pattern source and the serializer. Setup uncertainty 27 ps, hold 10 ps.
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``core_clk``, same uncertainty.

The port budgets count from the mean clock arrival at the macro's port registers, which are all on ungated branches
near that mean. Inputs on ``din`` may arrive up to 355 ps after the clock edge, and outputs on ``dout`` have 400 ps
outside the macro. APB signals have 5 ns in and out. Scan shift runs at 100 MHz on both clocks with ``scan_en`` high,
and the capture cycle uses the func constraints.

Clock latency and the timing models
-----------------------------------

``core_clk`` reaches the port registers through the macro's own tree, with the latency given in `Measured figures`_
for each corner. The pattern source and the serializer must see the same edge at their own registers, so
balance the chip's ``core_clk`` tree to the macro's registers and not to its pin. The timing models carry the
latency in two ways:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Model content
     - Use
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and ``apb_clk``
     - The insertion delay from the pin to the macro's registers, early and late. Give it to clock tree synthesis as
       the pin's sink delay, so that the chip's tree arrives early at the macro pin by that much.
   * - Setup, hold and clock-to-output arcs of every port
     - Counted from the clock at the macro's pin, with the internal tree included. The setup arcs of ``din`` are
       negative and its hold arcs positive, because the capturing registers see the edge late by the tree's latency,
       and the ``dout`` clock-to-output includes the latency.

A flat chip timing run on the netlist and SPEF needs neither, because it propagates the clock through the macro.
The models are written without the ports' driving cells, so the arcs hold only the macro's own paths.

Hold margin for flat timing
---------------------------

In a flat chip timing run, hold inside a block reads 4 to 6 ps worse than in the block's own sign-off. The macro
must therefore keep a hold slack of at least +6 ps at FF in its own sign-off, in both modes, so that flat timing
stays above zero. Compare the hold slack at FF in `Measured figures`_ with this margin before you take a release.

Resets
------

Each reset acts on its own domain alone. Both are asserted asynchronously and released through a synchronizer inside
the macro, and both clocks must run throughout either reset. A power-up sequence is as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Start ``core_clk`` and ``apb_clk`` and hold ``scan_en`` low.
   * - 2
     - Pull ``core_rst_n`` and ``apb_rst_n`` low, in either order. Keep ``din_valid`` and ``apb_psel`` low.
   * - 3
     - Hold each reset low for at least its minimum time (table below).
   * - 4
     - Release the resets, in either order.
   * - 5
     - Wait the time after release before the first pair or transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum low time
     - After release
   * - ``core_rst_n``
     - 4 ``apb_clk`` and 8 ``core_clk`` periods, 40 ns in func mode
     - ``din_valid`` low at the first four ``core_clk`` rising edges. The first pair may come at the fifth edge and is
       then accepted as pair 0 whichever way the synchronizer resolves. ``STATUS.CORE_RESET`` falls after the second,
       third or fourth ``apb_clk`` edge. A write of 1 to ``CTRL.COMMIT`` returns PSLVERR while
       ``STATUS.CORE_RESET`` reads 1, and is accepted from the fifth edge at the latest.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` periods, 40 ns
     - ``apb_psel`` low at the first four ``apb_clk`` rising edges. The first transfer may start at the fifth.

A core reset clears the stream and the impairment state and puts the core back on the default configuration. Pairs
presented while it is low are ignored, and the first ten pairs after it give no output. An APB reset returns the
registers to their defaults and leaves the stream running on the configuration last committed. The APB master must
be reset with ``apb_rst_n``, because the macro drops a write that is in progress when the reset starts. In shift mode
both resets are held inactive.

Sample stream
-------------

The source may present a pair in any cycle and leave gaps of any length. The block has no ready signal. It advances
only on accepted pairs, so its output depends on the pair sequence alone.

On an unbroken stream with zero programmed delay a sample takes 12 ``core_clk`` cycles from ``din_data`` to
``dout_data``, or 13 when the fast-axis offset moves it into the next output pair. The block is built with
``FD_TAPS`` 4, so sample 0 takes 12 cycles and sample 1 takes 13. Plan for 13 cycles, which is also what the bench
measures. Because nothing moves without a new pair, output pair ``n`` leaves only once input pair ``n + 10`` has
arrived.

If you need the full response of the last useful pair of a burst, follow it with ``10 + floor((D + FD_TAPS) / 2)``
more pairs, where ``D`` is the larger of ``DELAY_X`` and ``DELAY_Y``. The values of the trailing pairs do not matter
for the pairs before them.

.. list-table:: Trailing pairs at ``FD_TAPS`` 4
   :header-rows: 1
   :widths: 50 50

   * - Largest programmed delay ``D``, samples
     - Trailing pairs
   * - 0
     - 12
   * - 100
     - 62
   * - 509 (the largest)
     - 266

Configuration
-------------

Out of a core reset the block runs on the defaults, which pass every sample unchanged, delayed by the centre-tap index
``floor((FD_TAPS - 1) / 2)``, which is one sample at four taps. To configure it, you write the shadow registers over
APB, write 1 to ``CTRL.COMMIT`` and wait for ``STATUS.PENDING`` to read 0. The core loads the whole configuration at
one matrix-period boundary, so a commit takes effect only while pairs arrive.

Physical integration
--------------------

Outline and pins
~~~~~~~~~~~~~~~~

The outline is a rectangle of about 1.5:1, long sides north and south, frozen with the RTL. The four SRAMs stand in
one row on the south edge of the core, so no pin is there. Place the macro with the pattern source on its west side
and the serializer path on its east side. Positions are in um from the south-west corner of the die.

.. include:: tables/outline.rst

Every signal pin is a stub of the layer's minimum width that reaches 0.192 um into the die, on M4 on the west and
east edges and on M5 on the north and south edges. The table gives each group in its order along the edge, and the
LEF gives each pin's exact shape.

.. include:: tables/pins.rst

Routing over the macro
~~~~~~~~~~~~~~~~~~~~~~

The macro routes its signals on M1 to M7 and uses M8 and M9 for its power grid. Top-level buses may cross it on M7
only, in the reserved stripes below, which run over the full height of the die. The flow blocks the stripes for the
macro's own M7 wires and its V6 and V7 vias, and the macro's M7 power straps sit in the parts between them. The LEF
obstructs M1 to M9 over the whole macro except these stripes on M7, so your router sees them as free tracks.

.. include:: tables/reserved_stripes.rst

Power
~~~~~

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the macro's mesh. Connect the chip grid to them
from above, on every strap.

.. include:: tables/supply_pins.rst

The macro's static drop limit is 2% of the supply on each net, measured from its M9 pins. The analysis feeds each net
at all of its M9 pin straps as ideal sources and solves the drop down to the cell and SRAM pins at the workload's
power. Your grid's drop down to those pins adds to it, so budget the chip's share separately. The figures rest on the
SRAM power estimate described under `Estimates`_.

Hand-off views
--------------

``make views`` builds the views into ``build/flow/views/`` from the final database. ``VIEW_DB`` names another
database, such as an ECO's, and the SPEF and GDS are taken from beside it (``VIEW_SPEF`` and ``VIEW_GDS`` override
them). Each mode and corner is written in an OpenROAD session of its own, with only that corner's libraries and that
mode's constraints loaded, and the SDC of the other speed grade gets one more session for each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content
   * - GDS
     - ``eldfell_pce.gds``
     - the routed macro. The kit has no layout for the SRAM, so the four SRAM instances are empty cells of that name.
   * - LEF
     - ``eldfell_pce.lef``
     - outline, pins, obstructions and the open M7 stripes
   * - Liberty
     - ``eldfell_pce.func.ss.lib``, ``eldfell_pce.func.ff.lib``, ``eldfell_pce.shift.ss.lib``,
       ``eldfell_pce.shift.ff.lib``
     - timing model of the macro for each mode at SS and FF, library ``eldfell_pce_<mode>_<corner>``
   * - Netlist
     - ``eldfell_pce.v``
     - the netlist of the database with the scan chains stitched, without fill, tap and decap cells
   * - SPEF
     - ``eldfell_pce.spef``
     - parasitics extracted from the final layout. The kit's extraction rules hold one corner, so this one file
       serves SS and FF.
   * - SDC
     - ``eldfell_pce.func.sdc``, ``eldfell_pce.shift.sdc``, ``eldfell_pce_1250.func.sdc``,
       ``eldfell_pce_1250.shift.sdc``
     - the constraints of each mode and speed grade as the timer read them

The macro is one layout signed off at two speed grades, each against its own constraints. The two sets differ only in
the functional ``core_clk`` period and in the ``set_max_delay`` bounds on the clock crossings and reset inputs, which
equal that period in both modes. The LEF, the Liberty models, the netlist, the SPEF and the GDS serve both grades. The
Liberty models are written with the constraints of the 1,250 MHz grade, against which the flow closes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Grade
     - ``core_clk``
     - Project SDC and sign-off configuration
     - Hand-off SDC
   * - 1,125 MHz
     - 888.8 ps
     - ``constraints/eldfell_pce.func.sdc``, ``constraints/eldfell_pce.shift.sdc``, ``signoff/eldfell_pce.toml``
     - ``eldfell_pce.func.sdc``, ``eldfell_pce.shift.sdc``
   * - 1,250 MHz
     - 800 ps
     - ``constraints/eldfell_pce_1250.func.sdc``, ``constraints/eldfell_pce_1250.shift.sdc``,
       ``signoff/eldfell_pce_1250.toml``
     - ``eldfell_pce_1250.func.sdc``, ``eldfell_pce_1250.shift.sdc``

The project's SDC takes its port budgets from a helper of the build machine that picks the register nearest the mean
clock arrival. The hand-off SDC holds the result instead, as a ``-reference_pin`` on each input and output delay, so
it sources nothing and reads in any SDC reader that accepts reference pins. The pins are picked at SS, and at FF the
port slacks differ from those of the project's own SDC by about 1 ps.

The LEF and the four timing models are also kept in ``views/`` in the repository, each with a first line that names
its generator. Sign-off compares them with the ones just built, so after a run that changes the final database you
renew them with ``make update-views`` and commit them. The views carry no date and no path of the build machine, so
two builds from one database give the same bytes.

If you time shift mode in OpenSTA with the kit's sequential libraries, note that the clock gates' falling
``CLK`` to ``GCLK`` arc carries the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 the timer takes it
for false and drops every path through a clock gate. The views stage reads copies of those libraries without that
condition, and you need the same for your own shift timing.

Metal-only changes
------------------

The macro is built so that a late fix can be made in metal and vias alone, on the release's base layers. It
carries spare cells over the whole core and a revision field whose bits come from tie cells, and the flow has a
stage that makes such a change on the routed block and proves that it changed nothing below M1.

Spare cells
~~~~~~~~~~~

After global placement and scan stitching, ``flow/spares.tcl`` sets 48 spare clusters on a grid of 16.8 x 16.2 um
over the core, each moved out of the SRAM row to the nearest free rows. A cluster holds 25 spares and the tie cell
that ties their inputs:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Each cluster
     - Use
   * - ``INVx2``, ``BUFx2``
     - 4, 4
     - inverting and non-inverting buffers
   * - ``NAND2x1``, ``NOR2x1``
     - 4, 4
     - two-input logic
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 2
     - and-or and or-and functions
   * - ``XOR2x1``
     - 2
     - a polarity that depends on a signal, a compare
   * - ``SDFHx1``
     - 1
     - a spare register, clocked by ``core_clk`` through the tree like the other registers
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - constants for a changed input
   * - ``TIELOx1`` (``spare_NN_tie``)
     - 1
     - ties every spare input of the cluster on net ``spare_NN_tied``

Spares are named ``spare_NN_KIND_N``, all LVT (the Vt recovery leaves them as they are), with their outputs open. The
spare registers' data, scan input and scan enable are tied, so they are on no scan chain and hold a constant. Every
spare is FIRM and dont_touch, and every tie net dont_touch, so no later stage moves, resizes, buffers or removes
them. The 1,248 cells take 1.61% of the placed cell area (run r21). The set is sized by reach rather than by count:
every logic cell has each kind within 20 um, and the cells in the SRAM pin channels, where no cluster fits, within 40
um, and each cluster holds enough for two or three separate small fixes in its region. ``scripts/check_spares.tcl``
checks the count, the share, the reach, the ties and the kept status on every build (in run r21 every kind was within
12.9 um of every logic cell, and within 33.8 um in the channels); it is one of the own checks.

.. include:: tables/spare_clusters.rst

Revision ties
~~~~~~~~~~~~~

``ID[15:8]``, the revision, comes from eight tie pairs, one ``TIEHIx1`` and one ``TIELOx1`` side by side for each
bit, near the register file's read logic. The bit's net leaves one cell of its pair; the other's output is open.
Releases 1.1 and 1.2 read revision 0x01.

.. include:: tables/revision_ties.rst

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Write the fix in the RTL, with the revision parameter ``REVISION`` of ``rtl/pce_regfile.v`` raised, and the
   bench's expectation of it. Show it on the RTL with the bench.
2. Write the change as scripts in ``eco/`` (``eco/README.rst`` names the procedures): ``eco_revision BIT VALUE``
   for each revision bit that changes, ``eco_spare KIND X Y`` to take the nearest free spare of a kind, and
   ``eco_connect INST PIN NET`` to move pins. Only existing cells are reconnected.
3. ``make eco`` runs the scripts on the routed block. The stage stops if a cell was added, removed, moved, resized
   or given another master, routes only the changed nets again (``flow/eco_route.tcl``), stops on any routing
   violation, keeps the fill, and writes database, DEF, netlist and SPEF to ``build/flow/eco/``.
4. Prove it metal-only: ``scripts/gds_base_layers.py`` compares every layer below M1 of the new GDS with the
   release's, layer by layer, and ``scripts/check_spares.tcl`` with ``IN_USE`` set to the number of spares taken
   checks the rest of the set.
5. Sign it off with the new RTL as its design and the release's final database as the frozen start, keeping ports,
   pins, outline, placement, base layers and the clock tree: ``signoff/eldfell_pce.trial.toml`` is the pattern.
   ``equiv`` and ``rtl`` then prove the changed netlist equal to the new RTL.
6. Renew the views from the new database (``make views VIEW_DB=build/flow/eco/6_final.odb``).

The trial revision 0x02 in ``trial/rev02`` follows these steps with its own target, ``make trial``, and build
folder, ``build/trial/rev02``. Its RTL patch raises the revision to 0x02 and inverts the ``DEFAULTS`` bit of
``STATUS`` as read, and its bench arguments make the bench expect both. Its two scripts move ``ID[8]`` to its
tie-low cell and ``ID[9]`` to its tie-high cell, and put a spare inverter between the last stage of the
``DEFAULTS`` synchronizer and the read logic, while the scan chain keeps the register's own output. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Trial 0x02 (run r17t)
   * - Routing of the change
     - 7 nets routed again on the routed block, clean (the router's passes took 11 minutes on six threads)
   * - Cells against the release
     - none added, removed, moved, resized or re-mastered (the ECO stage, and sign-off ``frozen`` against the
       release's final database)
   * - Layers below M1 against the release's GDS
     - all 18 equal; the same comparison fails on 5 layers with one cell swapped
   * - Spares
     - 1 taken (``spare_44_INV_3``, 1.8 um from the synchronizer), 1,247 free
   * - Sign-off with the trial RTL
     - SIGNOFF PASS, 30 passed, with ``equiv`` and ``rtl`` proving the netlist equal to the trial's RTL and the
       bench reading ``ID`` 0x50430204
   * - Setup at SS and hold at FF
     - +14.1 ps (func) and +9.7 ps, as in the release

Estimates
---------

The SRAM (``fakeregfile_128x64``) has a typical view only, and no power figure of its own from silicon. Every figure
that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Basis
   * - SRAM timing
     - The typical view is read at SS and FF, with a derate of 10% early and late on its arcs and its checks, in the
       sign-off timing and in the timing models.
   * - Power
     - The SRAM view's own power at the workload's activity, plus 4 mW assumed for each of the four SRAMs.
   * - Static IR drop
     - The same power, so each SRAM draws its view's own power and the assumed 4 mW through its pins.

Measured figures
----------------

The figures come from the sign-off run of the final database of run r21 at both grades and from the timing models
that ``make views`` writes from it (``scripts/view_figures.py`` reads their ranges). Slack is in ps with 5% OCV, the
10% SRAM derate and the clock uncertainty in.

.. list-table::
   :header-rows: 1
   :widths: 38 38 10 14

   * - Figure
     - Value
     - Run
     - Source
   * - Setup slack at SS
     - 1,250 MHz: +14.9 ps (func), +339.0 ps (shift); 1,125 MHz: +103.7 ps (func), +427.8 ps (shift)
     - r21
     - sign-off
   * - Hold slack at FF
     - +9.5 ps in both modes at both grades, against the +6 ps that flat timing needs
     - r21
     - sign-off
   * - Mean ``core_clk`` arrival at the registers
     - 264.9 ps at SS, 195.0 ps at TT, 155.8 ps at FF
     - r21
     - sign-off
   * - Mean ``apb_clk`` arrival at the registers
     - 192.6 ps at SS, 140.5 ps at TT, 111.3 ps at FF
     - r21
     - sign-off
   * - ``core_clk`` port registers from the mean
     - at most 22.1 ps at SS, 57.5 ps of skew over all registers
     - r21
     - sign-off
   * - ``core_clk`` clock tree path, early to late
     - 228.4 to 315.6 ps at SS, 134.6 to 186.8 ps at FF
     - r21
     - func models
   * - ``apb_clk`` clock tree path, early to late
     - 178.5 to 210.5 ps at SS, 103.2 to 121.9 ps at FF
     - r21
     - func models
   * - ``din`` setup and hold arcs
     - setup -109.0 to -56.0 ps and hold 96.6 to 163.9 ps at SS, setup -78.9 to -54.2 ps and hold 79.5 to 101.1 ps
       at FF
     - r21
     - func models
   * - ``dout`` clock-to-output at 11.5 fF
     - 471.1 to 551.0 ps at SS, 255.0 to 286.3 ps at FF
     - r21
     - func models
   * - Power of the workload at TT
     - 1,125 MHz: 64.2 mW, of which 38.6 mW in the SRAMs (22.6 mW of their view, 16 mW assumed); 1,250 MHz: 69.1
       mW, of which 40.9 mW in the SRAMs; estimates. Cell leakage 0.039 mW at TT and 0.382 mW at SS (100 C)
     - r21
     - sign-off
   * - Static IR drop
     - worst rail 1.08% (7.6 mV) at 1,125 MHz and 1.17% (8.2 mV) at 1,250 MHz of 0.7 V, an estimate
     - r21
     - sign-off
