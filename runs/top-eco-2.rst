top-eco-2: hold in every mode and slew at every corner in the ECO
=================================================================

Sign-off of signoff-clean-3 left hold at -5.2 ps at FF in ``scan_shift`` on 8 endpoints (``cfg_awvalid`` to
``cfg_awready``) and slew over 320 ps on 5, 20 and 30 pins at SS, TT and FF. The ECO repaired hold against
``func`` alone and slew at the slow and fast corners, and several tool behaviours hid the rest:

- the kit's clock-gate view leaves every register behind a gate untimed in ``scan_shift``, so the flow never saw
  the ``cfg_awready`` path. The ECO reads the same copies of the view that sign-off reads;
- ``read_spef`` without a scene annotates one scene only: the fast corner showed 5 slew faults where a session
  of that corner alone shows 75;
- with several corners in one mode the hold of ``func`` read 4.5 ps to 8 ps too pessimistic, and constraints
  read before the SPEF gave -7.79 ps for the -5.16 ps of ``scan_shift``.

The stage now extracts once, checks each mode and corner in a session of its own (each writes its mode's
constraints), and repairs in one session with one scene for each mode and corner: ``repair_design`` on the
extracted wires with TT added, then one ``repair_timing -hold -hold_margin 10 -setup_margin 10`` over all modes.
A session of one corner on signoff-clean-3's final database reproduces sign-off (``scan_shift`` hold -5.19 ps on
8 endpoints, 30 slew pins at FF).

Top, on signoff-clean-3's pre-ECO wires, in ps (the repair part only, four threads, 23.6 min, 8.2 GB):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, in the ECO session
     - after, one-corner sessions with the new nets estimated
   * - hold at FF, ``func`` and ``func_macoff``
     - +3.26
     - +10.01
     - +5.35
   * - hold at FF, ``scan_shift``
     - -5.16 (8 endpoints)
     - +10.01
     - +5.35
   * - setup at SS, ``func``
     - -86.43 (458 endpoints)
     - +10.45
     - -15.93 (22 endpoints)
   * - slew faults at SS, TT, FF
     - 84, 72, 75
     - 0, 0, 0
     - 0, 0, 0

The repair adds 99 buffers for slew (63 repeaters on 135 to 185 um nets and 36 load splits, nothing resized),
12 for setup and 115 for hold, and touches 545 nets, where signoff-clean-3's ECO touched 859. The slew faults of
that run's sign-off sat on four nets that its own ECO had buffered on the estimate: three 146 to 189 um wires
behind BUFx12f and BUFx16f, for which a repeater is right, and a BUFx24 with 69 loads that breaks only at TT and
FF, whose fast views have larger pin capacitance, for which a split is right.

The partition's ECO ran end to end through make with the new stage (26 min, 16.3 GB): its route is clean, setup
+119.02 ps, hold +9.94 ps at FF in both modes, and no slew fault at any corner (from 101, 60 and 89).

Not run: the top's route after this ECO (a test run was stopped after its router's first pass, at 7,112 markers
against the clean run's 7,518), its finish and sign-off. Setup after the repair rests on the estimate of the new
nets, as it did in signoff-clean-3, whose ECO also planned +10.06 ps and routed to -60.9 ps. The ECO has never
called ``set_dont_use``, so its hold buffers are HB4xp67 cells, which the rest of the flow does not use; this
is left as it is and listed here.
