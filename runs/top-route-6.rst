top-route-6: the closure RTL at global route
============================================

The top was built from synthesis on the RTL of rtl-closure-1 with the flow of commit 4d8df34 (the clock buffer for
each SRAM of top-cts-7, and the power grid before top-grid-2), four threads, the partition's views of
signoff-clean-3. The question was whether the registered row select of design review F3 still cuts the failing
endpoints at global route, as it did in top-route-5 (446 to 44), with the new acceptance, retry and reorder logic
around it.

It did not get that far. Global route stopped after its 30 extra iterations with overflow left::

    M2              802061        326496           40.71%             1 /  0 / 45
    M4              881279        297532           33.76%             1 /  0 / 77
    M6              831892        303915           36.53%             2 /  0 / 175
    Total          5371741       1940493           36.12%             6 /  1 / 300
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5, registered select alone
     - top-route-6
   * - cells after synthesis
     - 61,456
     - 67,817
   * - design area after the clock tree
     - 35,361 um\ :sup:`2`
     - 36,291 um\ :sup:`2`
   * - routed nets
     - 71,151
     - 77,787
   * - global-route wire length
     - 1,136,332 um
     - 1,319,727 um
   * - overflow at extra iterations 5, 10, 15, 20, 25, 30
     - 2909, 340, 3, then 0 at 19
     - 2008, 1109, 667, 979, 480, 300
   * - demand on M4, M5, M6
     - 234,188, 275,629, 294,487
     - 297,532, 349,752, 303,915

The congestion reports name the read data of the metadata data macros and the line-buffer macros, almost all of it
horizontal, first at x = 120 to 160 um along the south edge and at the end between the two pair channels of ways
1 and 3 (x = 120 to 160 um, y = 40 to 120 um). That is where the 256-bit rows of the east pairs cross toward the
merge, the field select and the bypass register, and over a macro only M6 runs horizontally. The placement by
unit shows the metadata cache's logic mostly west of the macros and the line buffer's logic spread far to the east,
where in signoff-clean-3 both kept nearer the channels. The closure RTL adds about 6,400 cells (the retry queue of
four slots, the reorder stage of eight verdicts, the working key and its compare, and the results kept by entry)
and 16% of wire, which the resistance-aware route, itself harder to converge (10 extra iterations in
signoff-clean-3, 19 in top-route-5), no longer fits.

A second build with the power grid of top-grid-2 ran beside it and gave the same overflow at every report up to
iteration 20, as expected from a change on M8 over the partition alone, so it was stopped.

Probes
------

Three probes ran the global-route stage again on this run's clock-tree database, four threads each, to tell a
route that needs more iterations from one short of capacity:

.. list-table::
   :header-rows: 1

   * - probe
     - overflow at extra iterations 5, 10, 15, 20
     - end
   * - 60 extra iterations
     - 2008, 1109, 667, 979
     - stopped at iteration 24 to free the machine
   * - without resistance-aware route
     - 2008, 1109
     - stopped after iteration 10, the same as this run so far
   * - 10% instead of 15% reserve on M4 to M7
     - 669, 234, 12, 1
     - no overflow after 22 iterations, 1,197,840 um of wire

The overflow therefore comes from capacity on M4 to M7 and not from the resistance-aware route or the number of
iterations. On the probe with 10% reserve the stage's timing repair started from -27.9 ps on 275 endpoints, worst
``u_core.u_sc_link.skid_data[57]``, and ended at +1.71 ps of setup and +10.0 ps of hold::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -27.928 |   -11078.0 |    -2627.4 |    275 | u_core.u_sc_link.skid_data\[57\]$
    final |       2 |      40 |        0 |      0 |     0 |    -0.0% |    1.706 |   -10971.1 |        0.0 |      0 | u_core.u_meta_cache.u_meta_data_1_0.u_macro/addr_in[0]

The metadata cache's row select and merge, the worst paths of signoff-clean-3, no longer lead the list. The flow
now keeps 10% of M4 to M7 (``flow/kabru_mte/fastroute.tcl``). Less reserve leaves the detailed router less room on
the layers over the macros, and no detailed route has run on it yet.
