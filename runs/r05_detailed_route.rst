r05: detailed route at four taps
================================

Detailed routing ran on the global-route database of r04 with seven threads and took 55 minutes (peak memory
16.8 GB). The reserved M7 stripes are blocked in the database, so the router kept out of them.

The router's violation count by iteration::

    [INFO DRT-0199]   Number of violations = 17164.
    [INFO DRT-0199]   Number of violations = 2390.
    [INFO DRT-0199]   Number of violations = 1770.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Wire length by layer::

    Total wire length = 258800 um.
    Total wire length on LAYER M2 = 83456 um.
    Total wire length on LAYER M3 = 99011 um.
    Total wire length on LAYER M4 = 63229 um.
    Total wire length on LAYER M5 = 6260 um.
    Total wire length on LAYER M6 = 6731 um.
    Total wire length on LAYER M7 = 110 um.
    Total number of vias = 591020.

The block routes clean on M2 to M6 with almost no M7, so the reservation costs no routability. The run shows that
the floorplan and the global-route result of r04 carry through detailed routing.

Not done on this database: parasitic extraction and timing, fill, the GDS, and the sign-off run. The clock-tree,
global-route and placement scripts of r03 and r04 were revised before they were committed, so this database does
not rebuild exactly from the repository; r06 reruns the stages from the committed scripts.
