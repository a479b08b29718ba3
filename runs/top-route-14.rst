top-route-14: the mends K1 to K4 and G2, to the first ECO round
===============================================================

The top was built from synthesis at commit a15a8ff (the mends K1 to K4 and G2 of design review) on the partition
of mac-signoff-4, at 12 threads, in a build folder of its own. The run ended with the session during the first
ECO round's detailed route. Its RTL was then superseded by a2e5d94 (the abort of a MAC commit in the metadata
cache), so top-route-15 is the layout of the tree's RTL. The figures below are read from its logs.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 73,241 cells; 55.0% by the plan's count at the floorplan
   * - placement
     - +22.73 ps setup; clock gates at (22.123, 68.045) and (112.539, 180.807) um
   * - clock tree
     - no delay buffers from latency balancing; mean ``clk`` register arrival 303.7 ps (the partition's clock pin
       targeted at 135.0 ps, the root at 122.3 ps); +0.057 ps setup and +10.0 ps hold after the step's repair,
       4,011 hold buffers
   * - global route
     - no overflow after 21 extra iterations (745 overflowed gcells after 5, 158 after 10, 36 after 15, 7 after
       20), 30.4 min of routing and 53 min for the step; 1,234,678 um; the repair at global route took setup from
       -24.3 ps on 8 endpoints to +0.19 ps, and hold to +8.6 ps against its 10 ps margin (RSZ-0064)
   * - detailed route
     - 11 faults after 14 iterations, 1 h 46 min at a peak of 38.9 GB; no antenna violations
   * - extracted wires, before any ECO (the ECO's own check, each mode and corner in a session of its own)
     - setup -76.15 ps at the slow corner in func and func_macoff (+154.96 typical, +220.87 fast); hold +1.73 ps
       at the fast corner in func and func_macoff, -6.45 ps at the fast corner and -1.49 ps at the typical corner
       in scan_shift; 39 slew violations at the slow and fast corners, 36 at the typical

Release-1's detailed route, for comparison, gave -98.1 ps setup at the slow corner before its ECO rounds
(pending row of slack). The first ECO round repairs hold in every mode and slew at every corner and reroutes
the nets that it touches; the session ended during that reroute.

Not run: the ECO's reroute and second round, finish and sign-off of this RTL.
