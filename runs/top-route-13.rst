top-route-13: the mends K1 to K4, to global route
=================================================

The top was built from synthesis at commit f6c6644 (the mends K1 to K4 of design review, the clock gates placed
by script) on the partition of mac-signoff-4, at 12 threads. The run ended with the session during global route,
and its RTL was superseded by a15a8ff (G2) before that; top-route-14 is the run of that RTL. The figures below
are read from its logs, kept outside the repository until the machine was replaced.

- Synthesis: 73,332 cells, 54.9% by the plan's count at the floorplan.
- Placement: +13.74 ps setup. Clock gates at (22.339, 59.664) and (112.539, 180.807) um.
- Clock tree: no delay buffers from latency balancing, a ``cfg_clk`` branch of two levels, mean ``clk`` register
  arrival 292.7 ps. The tree step's repair went from -85.6 ps on 453 endpoints to +0.002 ps setup and +10.0 ps
  hold, with 3,304 hold buffers.
- Global route: overflowed gcells (lines of "violation type" in the congestion report of each step of extra
  iterations) 1,147 after 5, 304 after 10, 119 after 15, 161 after 20, 17 after 25, 8 after 30 and 4 after 35.
  The last logged line is the 39th extra iteration. The hot spots lay at x 139 to 142 um, at the east pin edges
  of the data macros in the pair channels.

Not run: detailed route, ECO, finish and sign-off of this RTL.
