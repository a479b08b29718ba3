signoff-clean-2: make signoff from a clean checkout
===================================================

A fresh clone of the repository, with its own ``build/`` folder inside the clone and nothing carried over, ran
``make signoff``. It was started at commit 31c4012 with ``NUM_CORES=6``. The partition's level was rebuilt to GDS
and its views from that checkout. The top's floorplan was then changed in the main checkout (top-route-2 and
top-route-3), and the clone was fast-forwarded to commit 4128db3 and ``make signoff`` started again with
``NUM_CORES=8``. None of the partition's inputs differ between the two commits, so its stamps stood and it was not
built again. A first restart collided with the sign-off run it had orphaned (``SIGNOFF ERROR: another run is using
build/signoff/kabru_mac``), so the run was stopped and started once more before the top's floorplan ended.

kabru_mac
---------

``build-mac`` passed, and ``signoff-mac`` passed again after the last restart::

    PASS  slack        30 of 30 items passed, 368 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  gatesim      22 of 22 items passed, 822 s
    PASS  drc          3 of 3 items passed, 839 s
    SIGNOFF PASS kabru_mac: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures that the run wrote to ``runs/signoff.csv`` are the same, value for value, as those of mac-signoff-3
(setup +118.772 ps, hold +8.677 ps, 5,759.2 um2 of cells, 25.36 mW), so the clean rebuild reproduced the partition
exactly.

kabru_mte
---------

The top ran from synthesis with the same figures as top-route-3, line for line: +6.55 ps after placement, a mean
register insertion of 293.3 ps, 3,063 hold buffers, and a clean global route. Its detailed route took the machine's
memory alone (about 30 GB). Its first passes::

    [INFO DRT-0199]   Number of violations = 40277.
    [INFO DRT-0199]   Number of violations = 10068.
    [INFO DRT-0199]   Number of violations = 8203.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 70.
