r13d: why the routed block would not route again
================================================

r10 and r11 never routed a hold repair clean on the routed block (594,000 and then 186 violations). r13d took the
edit out of the question: it loaded r12's routed database (``5_2_route.odb``, 0 router violations), opened and
closed an incremental global route with no edit in between, and ran the detailed router again. Each case ran in a
session of its own on three or four threads from the same database. The script was a diagnostic and is not kept;
the procedure that came of it is ``flow/eco_route.tcl``.

.. list-table::
   :header-rows: 1

   * - Case
     - What was done before the route
     - First pass of the router
     - End
   * - plain
     - nothing
     - 54 violations at 30%, all spacing of clock nets to the M2 ``VDD`` and ``VSS`` rails
     - DRT-1231 at 40%: ``regfile.delay_y[3]$_DFF_P_/SE`` has no access point
   * - ndr_off
     - the tree's non-default rules (81 nets, double spacing) taken off
     - 0 violations up to 40%
     - the same DRT-1231 at 40%
   * - retry
     - rules off; after DRT-1231 the pin's net is destroyed and the route runs again
     - 14 violations after the restart (shorts and end-of-line spacing on M2 and M3 round the rerouted net)
     - 14, 3, 1, 0 violations in four passes: routed clean, 253,088 um, 34 minutes with the restart
   * - se_nets
     - rules off; the wires of all 96 scan-enable nets destroyed before the route
     - 1,846 violations
     - stopped after two passes (832 and falling), worse than letting the router name its pins

Causes, both present with no edit at all:

- **The tree's non-default rules.** The clock tree's nets carry a rule of double spacing. Read back from the
  database, their routed wires are held to it against the M2 supply rails, which the first route did not ask of
  them, and the router cannot clear those markers by moving the clock wires. This is what held r11 at 186
  violations for 60 passes (its report is clock nets against ``VDD`` and ``VSS`` on M2). With the rules off for the
  route, none appear; the wires stay as they are, legal under the kit's rules (sign-off DRC passes on them), and the
  rules go back on afterwards.
- **Pins that lose their access point.** On a routed block the router finds no access point for some scan-enable pins
  on untouched nets (the same pin each time here and in r11). Destroying that net's wires and routing again clears it.
  Destroying all scan-enable wires ahead of time is much worse.

r10's 594,000 violations had a third cause, already fixed in r11: extraction in the same session drops the router's
patches from the wires it reads, so the hold stage extracts in a session of its own.

Decided: ``flow/eco_route.tcl`` serves both the hold stage and the metal-only ECO stage with the rules off for the
route, a restart after each DRT-1231 (up to eight) and a stop on any violation left.
