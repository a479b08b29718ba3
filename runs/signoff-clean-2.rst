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
    ...
    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M4
    Metal Spacing        4
    Elapsed time: 1:28:16[h:]min:sec. CPU time: user 33250.16 sys 1647.80 (658%). Peak memory: 31488180KB.

Four M4 spacing faults stayed to the router's last pass. Each lies where one tag macro's lowest pin,
``rdata[0]``, ends on its bottom edge against the macro below it: the three joints of the tag stack, and the
lowest tag macro on the metadata data macro ``u_meta_data_2_0``. The floorplan now stands each tag macro 1.08 um
clear of the one below (commit 58ba90c), which this run does not have.

The ECO check on the extracted wires then found::

    ECO check: 60 slew and 0 capacitance violations
    worst slack max -84.85
    worst slack min -3.51

The worst setup paths run from the metadata cache's state register through the select of the row mux to
``bypass_row``, on long wires: a BUFx24 with 163 loads, and single buffers of 100 to 120 ps on their wires. Global
route had them at -0.14 ps, so the extracted wires are about 85 ps slower there. The register file's key
registers behind the ``rst_cfg_n`` synchronizer miss by up to 16.6 ps on ``cfg_clk``. Reading the SPEF back gave
438 warnings of one kind::

    [WARNING STA-1652] .../5_4_eco_check.spef line 271253, pin lane_clock_root:20 not found.

The clock hook named its two new nets like the buffers that drive them, ``lane_clock_root`` and
``clock_port_buffer``, and the SPEF reader takes a node of such a net for a pin of the instance. Those two clock nets
lose their internal wire nodes, so their wire delay is missing from timing read from a SPEF, in the flow and in
sign-off. The hook now gives them names of their own (commit 58ba90c). This run keeps the fault.

The ECO stage repaired on the extracted wires::

    [INFO RSZ-0034] Found 80 slew violations.
    [INFO RSZ-0038] Inserted 110 buffers in 80 nets.
        final |       0 |     379 |        0 |      8 |    72 |    +0.0% |    0.890 | ...
    [INFO RSZ-0032] Inserted 174 hold buffers.
    ECO: 889 cells added, resized or moved, 73671 wires removed

Setup came back to +0.9 ps and hold to its 10 ps margin before the second detailed route. At the time of this
record that route was running, and the top's GDS, its sign-off run and the project's own checks on its final
netlist had not run.
