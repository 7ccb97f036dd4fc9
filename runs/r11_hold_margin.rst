r11: hold margin at global route and the routed-block repair
=============================================================

r11 reran global and detailed routing of r10 with hold repaired to 13 ps at global route, in place of 5 ps, and then
the hold stage with extraction in a session of its own. It ran on eight threads from the placement and tree of r10,
which used the same files.

Global route and detailed routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (5 ps at global route)
     - r11 (13 ps at global route)
   * - Hold buffers inserted at global route
     - 120
     - 708
   * - Setup and hold after global route repair, ps
     - +20.1, +5.0
     - +20.1, +13.0
   * - Setup and hold after detailed routing, extracted, ps
     - +31.8, +0.8
     - +27.6, +7.1
   * - Wire length after detailed routing
     - 252,636 um
     - 253,085 um

Detailed routing took 5.9 ps of hold against the estimate, against 4.2 ps in r10, and setup lost 4 ps to the 588
added buffers. The routed block met the 6 ps target at FF without a repair.

Repair on the routed block
--------------------------

The hold stage then repaired to its 10 ps margin. It found 22 endpoints under the margin, met it on the estimate
with 14 buffers (``final | 0 | 14 | 0 | +0.0% | 10.086``) and rerouted 28 changed nets. The detailed route did not
finish::

    [ERROR DRT-1231] Pin regfile.delay_y\[3\]$_DFF_P_/SE does not have access point
    Hold repair: routing net3937 again after DRT-1231 on regfile.delay_y\[3\]$_DFF_P_/SE
    [ERROR DRT-1231] Pin fir.slow_sample\[1\].slow_component\[0\].partial\[66\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 186.
    [WARNING FLW-0072] 186 routing violations remain after hold repair

Both stops were on scan enable pins of flops that the repair had not touched. Each restart routes the whole block
again, and the third route stayed at 186 violations from its fifth to its 64th iteration. The stage took 49 minutes,
with r12's flow running beside it, against 35 minutes for the block's first detailed route.

Three attempts at a repair of the routed block have now missed a clean route: r10 (extraction in the same session,
594,000 violations), a trial on r10's database with global routing's guides loaded (the same), and r11 (186
violations left). Since the block meets its hold target after detailed routing, the stage now keeps a routed block
that meets the 6 ps target as it is and repairs only one that misses it (``flow/hold_repair.tcl``). The next run
(r12) is the whole flow from a clean checkout with that stage.

Not run in r11: the final stage, the views and sign-off.
