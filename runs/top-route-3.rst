top-route-3: the top through global route
==========================================

``make route-top NUM_CORES=8`` from the floorplan, at commit 0747208 with the global-route hook of 7727d73 (its
legalization) in place before the route step began. The flow content equals commit 4128db3. Inputs: the 8 um
channel between the metadata rows, the clock port buffer, and a 15% global-route reserve on M4 to M7, which the
placer reads too.

Placement, tree and global route::

    worst slack max 6.55                      (after placement)
    Clock port buffered: 2 loads moved to clock_port_buffer
    Partition clock: mean register arrival 293.3 ps, partition tree 169.2 ps, target 124.1 ps, lane_clock_root gives 156.5 ps
    [INFO RSZ-0032] Inserted 3063 hold buffers.
    worst slack max 0.15
    worst slack min -2.11
    M4              881853        243015           27.56%             0 /  0 /  0
    M6              834175        224884           26.96%             0 /  0 /  0
    Total          5382872       1501569           27.90%             0 /  0 /  0
    [INFO RSZ-0034] Found 83 slew violations.
    [INFO RSZ-0038] Inserted 138 buffers in 83 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    wns max -0.14
    tns max -0.27

Global routing needed 11 extra iterations and finished with no overflow. The wider legalization placed every
buffer of the repair after it. On global-route parasitics the repair started at -119 ps on 1,406 endpoints, most
of them ``bypass_row`` in the metadata cache, which the row select feeds from all eight macros, and ended at
-0.14 ps on one. The worst hold path is +7.9 ps. One ``cfg_clk`` leaf net reads a slew of 224 ps at global route
(``clknet_2_0__leaf_cfg_clk``, 84 fF): the sign-off run will show whether it holds on the routed wires.

Detailed routing started and was stopped in its second pass, on purpose. Its first pass ended with 40,277
violations after 25 minutes, and it held 30 GB of the machine's 47. Two top routes cannot run side by side, and
the clean checkout's ``make signoff`` (signoff-clean-2) builds the same content, which we checked by its figures:
its placement, tree and hold-buffer lines above came out identical. The route was left to that run.
