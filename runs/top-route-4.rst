top-route-4: the top at global route with the tag macros apart and the clock nets renamed
=========================================================================================

``make cts-top NUM_CORES=7`` from the floorplan at commit 58ba90c, then the flow's global-route step alone with 4
threads (detailed routing was left out, since the clean run's ECO held the machine's memory for its own route).
Inputs beyond top-route-3: each tag macro 1.08 um clear of the macro below, and the clock hook's new nets named
``clock_port_buffered`` and ``lane_clock_root_out``.

::

    worst slack max 5.29                      (after placement)
    Clock port buffered: 1 loads moved to clock_port_buffered
    Partition clock: mean register arrival 292.8 ps, partition tree 169.2 ps, target 123.6 ps, lane_clock_root_out gives 151.5 ps
    [INFO RSZ-0032] Inserted 3035 hold buffers.
    worst slack max 0.16
    worst slack min 9.43
    Total          5382465       1500009           27.87%             0 /  0 /  0
        final |      10 |     332 |       48 |      9 |    34 |    +0.0% |    0.230 |   -11381.1 |        0.0 |      0 | u_core.u_meta_cache.bypass_row\[4\]$_DFFE_PP_/D

Global routing cleared its overflow after 10 extra iterations, and the repair after it ended at +0.23 ps with no
violating endpoint. Hold after the tree is +9.4 ps, where top-route-3 read -2.1 ps. The clean run showed that the
extracted wires are about 85 ps slower than this estimate on the row-select paths, so this database still needs
its detailed route and the ECO stage. Not run: detailed routing and every later stage.
