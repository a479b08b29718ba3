top-eco-4: the ECO's second round on release-1's first round, with the fill taken out first
==========================================================================================

Release-1's second ECO round stopped with EST-0104 before its repair. This run is that round again, as a script
of its own (``flow/common/eco.tcl`` of commit eaefdda, 12 threads), on a copy of release-1's round-1 database,
its extracted wires (after route) and its route report, with the constraints that release-1's second-round checks
wrote.

The repair ran on every mode at every corner::

    ECO before repair func_slow: setup -93.15 ps, hold 26.26 ps, 14 slew and 0 capacitance violations
    ECO before repair func_fast: setup 208.31 ps, hold 8.81 ps, 40 slew and 0 capacitance violations
    ECO after repair func_slow: setup 10.05 ps, hold 26.26 ps, 6 slew and 0 capacitance violations
    ECO after repair func_fast: setup 208.31 ps, hold 10.07 ps, 6 slew and 0 capacitance violations
    ECO after repair scan_shift_fast: setup 5430.12 ps, hold 10.00 ps, 6 slew and 0 capacitance violations
    ECO: 20 cells added, resized or moved, 40 nets touched, 24 wires removed, 51 nets to route
    ECO: 3 nets in faults of the detailed route unrouted
    ECO: 123 nets with a wire on a gcell edge inside a pin unrouted

so taking the fill out ahead of the estimate removes the stop. Six slew faults stay at every corner after the
repair. The run was stopped in its first route's second iteration (2,996 faults after the first), to give the
machine to release-1, whose next start redoes the ECO of both levels with the same script; its routed figure was
not taken.

A test of the partition's first ECO round with the new script, to compare its result with release-1's, was
killed by the out-of-memory killer in its route beside this run; it had reached the same repair (60 cells, 118
nets) from before-repair figures within 0.5 ps of release-1's, whose constraints differ in their reference pins.
