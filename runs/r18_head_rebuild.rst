r18: the head of release 1.2 rebuilt from a clean checkout, SIGNOFF PASS
=========================================================================

Release 1.2 was built as r17 from ``1108493``. The commits after it changed one flow file, ``flow/extract.tcl``
(``b9a05ad``), which the hold, Vt, final and ECO stages read, and that change had only been rerun on a copy of
r17's build. r18 builds ``655b520``, the head with that change, from a clean clone with an empty home folder,
alone on the machine and on eight threads, with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 8 --record"``. The
``--release`` run and ``make trial NUM_CORES=6 TRIAL_SIGNOFF_FLAGS="-j 6"`` (r18t) then ran on the same build,
side by side.

Verdict
-------

``make signoff``: SIGNOFF PASS, 30 passed, not applicable lock (no lock to compare in a clone outside the
project's folder), antenna, levels and record (written by ``--record``); floorplan check and every own check pass.

``--release``: SIGNOFF PASS, 31 passed, ``record`` 18 of 18 items equal to the committed ``runs/signoff.csv``.

Comparison with r17
-------------------

- Every flow log from the floorplan to the views equals r17's once times, memory and paths are left out. The
  synthesis log differs only in its run times and in the hash of the log itself.
- The built LEF and the four Liberty models equal the committed ``views/`` byte for byte.
- The ``runs/signoff.csv`` that r18's ``--record`` wrote equals the committed one, so every figure of r17 stands:
  setup +14.1 ps at SS in func, hold +9.7 ps at FF, 56,418 cells, power 64.22 mW.

Times
-----

Each core ran the same work slower than in r17: the first pass of detailed routing took 11 minutes where r17's
took 9, and its CPU time rose in the same proportion. ``make signoff`` took 106 minutes on eight threads with nothing
beside it, ``--release`` 10 minutes on eight threads, and ``make trial`` 32 minutes on six threads
beside the ``--release`` run.

Trial (r18t)
------------

r18t repeats r17t. The ECO routed the same 7 nets with no violation left, 18 of 18 layers below M1 equal the
base GDS (the self-test with one cell swapped fails on 5 layers, as it must), the spare check passes with
``spare_44_INV_3`` in use, and the trial's sign-off gives SIGNOFF PASS, 30 passed, not applicable lock, antenna,
rebuilt and levels, with ``record`` 18 of 18 items equal. The surviving mutants are the three listed in the
README's open items.
