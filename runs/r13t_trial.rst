r13t: the trial metal-only revision 0x02
========================================

r13t is ``make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"`` on the final database of run r13 (the working build of
commit ``43f5157`` with the sign-off configuration of ``080cc4d``). It proves the metal-only stage on a change kept
in ``trial/rev02`` and never applied to the release:

- ``rtl.patch``: ``REVISION`` 0x02, and ``STATUS`` bit 1 reads ``DEFAULTS`` inverted;
- ``bench.args``: ``+revision=02 +status_flip=00000002``, so the bench expects ``ID`` 0x50430204 and the flipped
  bit in every ``STATUS`` read;
- ``eco/01_revision.tcl``: ``ID[8]`` to its tie-low cell, ``ID[9]`` to its tie-high cell;
- ``eco/02_defaults_polarity.tcl``: a spare inverter between the last stage of the ``DEFAULTS`` synchronizer and
  the read logic, the scan chain keeping the register's own output.

The trial's RTL was synthesized in its own build folder (``build/trial/rev02/flow``), for the ``equiv`` and ``rtl``
checks; its layout comes from the release's final database by the two scripts alone.

The change
----------

From ``build/trial/rev02/logs/eco.log``::

    ECO: ID[8] reads 0, 1 loads moved to regfile.revision_bit\[0\].tie/_3_
    ECO: ID[9] reads 1, 1 loads moved to regfile.revision_bit\[1\].tie/_2_
    ECO: spare spare_44_INV_3 taken, 4.4 um from (93.7, 91.3)
    ECO: spare_44_INV_3/A from spare_44_tied to _04276_
    ECO: spare_44_INV_3/Y from no net to eco_defaults_inverted
    ECO: _58928_/B from _04276_ to eco_defaults_inverted
    ECO: metal-only, 122189 cells as they were
    ECO route: 7 nets to route again
    ECO route: routed clean

The router's passes left 33, 1, 1 and 0 violations, in 14 minutes on six threads, with no pin without an access
point. The stage's own timing after extraction was +33.9 ps of setup at SS and +9.6 ps of hold at FF, the
release's figures.

Proofs
------

``make trial-proofs``:

- ``scripts/gds_base_layers.py`` on the release's and the trial's GDS: all 18 layers below M1 equal (well, fin,
  gate, gate cut, active, select, LIG, LISD, V0, SDT, the Vt layers, the boundary and two layers that the kit's
  layer table does not name)::

      gds-base-layers: PASS: 18 layers below M1 equal in build/trial/rev02/6_final.gds and build/flow/6_final.gds

- the same comparison with ``--swap-one``, which gives one ``NAND2x1`` of the trial's GDS the ``NOR2x1`` cell,
  fails as it must::

      Self-test: NAND2x1_ASAP7_75t_L at r0 297432,382320 swapped for NOR2x1_ASAP7_75t_L
      gds-base-layers: FAIL: 5 of 18 layers below M1 differ: 11/0, 16/0, 17/0, 18/0, 88/0

- ``scripts/check_spares.tcl`` with ``IN_USE=1``: the one spare taken is ``spare_44_INV_3``, 1,247 stay free
  (1.64% of the placed cell area), the reach of every kind unchanged, and the revision items read ``ID[8]`` from
  its tie-low and ``ID[9]`` from its tie-high cell::

      spares: PASS: 1247 spare cells in 48 clusters, 1.64% of the placed area, every kind within 12.9 um of every logic cell (33.8 um in the memory pin channels), 8 revision tie pairs

Sign-off of the trial
---------------------

``signoff run signoff/eldfell_pce.toml -D variant=trial``, with the trial's design file (the patched register
file and the bench arguments), the trial's synthesized netlist, and ``[frozen]`` started from the release's final
database, keeping ports, pins, outline, placement, base layers and clock tree:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        15 of 15 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       6 of 6 items passed, 164 s
    PASS  slack        39 of 39 items passed, 173 s
    PASS  clocks       16 of 16 items passed, 342 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  rtl          7 of 7 items passed, 605 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  faults       2 of 2 items passed, 48 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eldfell_pce: 31 passed; not applicable: antenna, rebuilt, levels

(the lines of the other 19 checks, all PASS, are left out here). The bench ran all eleven tests with the trial's
arguments and read ``ID`` 0x50430204 and the inverted ``DEFAULTS`` bit. ``equiv`` proved the routed netlist equal to
the trial's synthesized netlist, and ``rtl`` proved it equal to the trial's RTL (99 of 99 outputs, 5,017 of 5,020
register next states, the three left resting on 20,000 random cycles as in the release). ``frozen`` found no change
of ports, pins, outline, placement, base layers or clock tree against the release's final database. ``faults``
planted the STATUS fault in the trial's own register file (``trial/rev02/faults/status_core_reset_low.py``) and the
coefficient fault in the shared RTL, and the bench caught both. ``record`` found the figures within 2% of r13's.
``rebuilt`` has nothing to judge, because the trial hands over no views.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release)
     - r13t (trial)
     - Target
   * - Setup at SS, func and shift, ps
     - +33.9, +523.5
     - +33.9, +523.5
     - at least +5 (func)
   * - Hold at FF, func and shift, ps
     - +9.6, +9.6
     - +9.6, +9.6
     - at least +6
   * - Cells added, moved, removed, resized
     - (base)
     - 0, 0, 0, 0
     - 0
   * - Nets routed again
     - (base)
     - 8 (sign-off's count; 7 by the ECO stage, which leaves out the spare tie net that lost a pin)
     - as few as the change needs
   * - Router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0
     - 0
   * - Logic cells of each synthesized netlist (sign-off ``size``)
     - 48,567
     - 48,585
     - about 50,000

The worst setup path is ``drift.newton[0].partial_sum[10]`` to ``drift.quaternion[13]`` and the worst hold path
``delay_line_x.write_word[2]`` into the SRAM ``delay_line_x.memory_upper``, both as in the release; the change
touches neither. Excerpts: ``runs/excerpts/r13t_cells.txt`` (the ECO stage's cell check and ``frozen``),
``r13t_base_layers.txt`` (the comparison and its self-test), ``r13t_spares.txt``, ``r13t_setup_SS.txt``,
``r13t_hold_FF.txt``, ``r13t_drc.txt`` and ``r13t_ir.txt``.

Decided: the metal-only stage works on the routed block: a revision change and a logic change from a spare gate
routed clean in one pass of the stage, and the result is signed off against its own RTL with no cell and no layer
below M1 changed. Not run: a views renewal for the trial, and a trial that takes a spare flop.
