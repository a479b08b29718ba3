top-eco-3: the ECO's first round again on top-route-10's wires, stopped by memory
=================================================================================

The ECO script of commit 4d7f93c (fitted wire capacitances for new nets, round inputs by name) run by hand on the
routed database and extracted wires of top-route-10 (build of that run), 8 threads, while release-1's top was in
global route. Its session::

    ECO before repair func_slow: setup -136.53 ps, hold 19.78 ps, 129 slew and 0 capacitance violations
    ECO before repair func_fast: setup 217.05 ps, hold 3.31 ps, 72 slew and 0 capacitance violations
    ECO after repair func_slow: setup 10.13 ps, hold 29.61 ps, 10 slew and 0 capacitance violations
    ECO after repair func_typical: setup 119.22 ps, hold 16.31 ps, 6 slew and 0 capacitance violations
    ECO after repair func_fast: setup 180.93 ps, hold 10.03 ps, 5 slew and 0 capacitance violations
    ECO: 307 cells added, resized or moved, 600 nets touched, 310 wires removed, 611 nets to route

Its detailed route came down to 14,449, 1,354, 775, 167 and 105 faults in its first iterations. Global route
of release-1 then ended 25 minutes sooner than its first try, since the overflow cleared at iteration 31, and
release-1's detailed route started beside it; the kernel's out-of-memory killer stopped this route at 40 GB
(it had been given the higher kill priority). No extracted figure after the ECO was taken. The slew faults left
in the session are on nets of placement buffers (``place*``) whose new wires the session only estimates; the
ECO's second round checks them on the routed result.
