top-route-2: a channel between the metadata rows, and the clock port's driver
===========================================================================

``make route-top NUM_CORES=8`` at commit 31c4012, after top-route-1, with the two rows of metadata data macros
8 um apart and the line buffer 3 um further north, so that it stays 14.4 um clear of the rows. The outline is
unchanged. Placement came out at +6.85 ps (+9.38 in top-route-1).

Clock tree
----------

The tree step printed::

    Partition clock: mean register arrival 364.1 ps, partition tree 169.2 ps, target 194.9 ps, lane_clock_root gives 240.4 ps
    [INFO RSZ-0032] Inserted 3730 hold buffers.
    worst slack max -0.14
    worst slack min 6.13

The registers' mean insertion was over the 350 ps cap, and the partition's registers would have been clocked
near 410 ps. A clock path read on that database shows where the time went::

    141.8  141.8 ^ clk (in)
     31.6  173.4 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)

The constraints drive every input, ``clk`` included, through a BUFx2, and the port's net ran 125 um to the tree's
two root buffers near the middle of the die. That weak driver on a long wire cost 140 ps before the first buffer.
The fix is a BUFx12f beside the pin that takes over every load of the port's net, in the clock-tree hook ahead
of the SRAM and partition steps. Run on the same placement in a work folder of its own (4 threads)::

    Clock port buffered: 2 loads moved to clock_port_buffer
    Partition clock: mean register arrival 298.9 ps, partition tree 169.2 ps, target 129.7 ps, lane_clock_root gives 152.7 ps
    [INFO RSZ-0046] Found 1666 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3737 hold buffers.
    worst slack max -0.18
    worst slack min 4.99

The earliest candidate for the lane clock gate, its own buffer at the port, reaches the partition's pin 23 ps
later than the target, so the partition's registers come at about 322 ps, 23 ps after the top's mean.
We counted where the hold buffers go by following each chain from its first buffer to the loads: 1,527 logic
inputs (the metadata write bus and its muxes ahead of the SRAMs among them), 639 scan inputs, 416 data inputs,
7 SRAM write-data pins directly and 5 scan enables.

Global route
------------

The channel between the rows did not remove the overflow. It moved. The router's congestion reports, summed in
20 um bins (x, y from the die's lower left), after its extra iterations:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - total overflow
     - largest bins
   * - 5
     - 3,018
     - y 220 to 240, x 40 to 180 (350 each), over ``kabru_mac``
   * - 10
     - 176
     - 140, 40 (37); 140, 100 (31); 120, 120 (28)
   * - 15
     - 53
     - 140, 40 (13); 120, 120 (12)
   * - 20
     - 151
     - 120, 20 (29); 140, 40 (20); 120, 120 (17)
   * - 25
     - 179
     - 140, 40 (26); 120, 20 (25); 120, 100 (16)

Nine tenths of it is horizontal. What remains lies at the way 1 pair channel and the row channel beside it, and
between the metadata rows and the line buffer (y 100 to 140), where the channel is now 14.4 um instead of 19.4 um.
It went up and down between 53 and 179 rather than falling, so we stopped the run at iteration 25. Against a total
demand of about 1.7 million tracks, this is a handful of crowded bins, each a few tracks short, and they sit where
only M5 to M7 run over the macros. The platform holds back a quarter of every layer. The next run keeps that
quarter on M2 and M3, where the cells' pins and rails are, and 15% on M4 to M7 (``flow/kabru_mte/fastroute.tcl``,
which the placer reads too).

The new reserve was tried at once on the buffered tree above, in the same work folder, by giving the global-route
step the file as its hook. Global routing then cleared its overflow after 13 extra iterations::

    M4              881853        240760           27.30%             0 /  0 /  0
    M6              834175        221198           26.52%             0 /  0 /  0
    Total          5383020       1522867           28.29%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:08:31

The repair that follows it stopped the step instead::

    [INFO RSZ-0034] Found 107 slew violations.
    [INFO RSZ-0038] Inserted 156 buffers in 107 nets.
    [INFO DPL-0034] Detailed placement failed on the following 23 instances:
    [ERROR DPL-0036] Detailed placement failed.

A scan of the database for nets with pins on both sides of ``kabru_mac`` and above its south edge found exactly 32,
each driven by a buffer on the east side (x about 175 um) and loading an AND2 and an OA211 on the system-cache side
(x 13 to 53 um), at y 200 to 245 um. They carry memory-controller response data toward the system-cache response.
The repair puts their buffers on the straight line between the pins, which lies over the partition, where there are
no rows, and the legalizer looks no further than 100 rows (27 um). The global-route hook now lets it move a cell up
to 100 um across and 60 um up or down, which takes those buffers to the partition's south edge, where the wires run.

Not run: detailed routing and every later stage.
