r17t: trial revision 0x02 on release 1.2, SIGNOFF PASS
======================================================

r17t ran ``make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"`` on r17's final database, with the trial of r13t and
r15t unchanged (``trial/rev02``), in 32 minutes on six threads beside r17's ``--release`` run.

- **ECO.** The two revision bits moved to their other tie cell (``ID[8]`` to 0, ``ID[9]`` to 1), and the DEFAULTS
  synchronizer's output went through spare inverter ``spare_44_INV_3``, 1.8 um from the flop. The stage found all
  123,488 cells as they were and routed the 7 changed nets clean (the router's passes took 11 minutes).
- **Base layers.** 18 of 18 layers below M1 equal to r17's GDS; with one cell swapped (a ``NAND2x1`` of the RVT
  flavour for a ``NOR2x1``) the comparison fails on 5 layers, as it must.
- **Spares.** The spare check passes with one spare in use: 1,247 free spares in 48 clusters, 1.62% of the area,
  every kind within 13.0 um.
- **Sign-off of the trial.** SIGNOFF PASS, 30 passed, not applicable lock, antenna, rebuilt (the trial hands over
  no views) and levels. ``frozen`` against r17's final database: no cell added, removed, moved or resized, 7 nets
  routed again. ``equiv`` and ``rtl`` prove the netlist equal to the trial RTL, and the bench reads the trial's
  ``ID`` (0x50430204) and ``STATUS``. Setup +14.1 ps at SS in func (+460.2 ps in shift), hold +9.7 ps at FF in
  both modes, port registers within 35.9 ps of the mean at SS, power 64.22 mW.

The excerpts are ``runs/excerpts/r17t_*.txt``.
