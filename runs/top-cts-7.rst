top-cts-7: a clock buffer for each SRAM
=======================================

Sign-off of signoff-clean-3 found 3 of 8,687 clock pins at 61.7 ps of slew at TT against 60 ps, worst
``u_core.u_response_order.fault_valid`` CLK. Read on that run's final database with the sign-off's own SPEF and
libraries, all 9 pins over 55 ps at TT sit on one leaf net, ``clknet_leaf_68_clk_regs``: a BUFx12f driving 10
registers and two tag macros over 26.9 um, 66 fF where other leaf nets carry about 40 fF. The SS corner is worse
than TT on the same pin (79.4 ps, 10 pins over 60 ps), but sign-off judges the clock-pin slew at TT. The cause is
the SRAM clock pin, 25 fF or about 40 register clock pins, which the post-CTS hook hung on the nearest register's
leaf net after the tree builder had sized the leaves for registers alone. The lane clock gate's own clock pin also
saw 108 ps at SS, over a 147 um wire from the port buffer, which sign-off's register list leaves out.

The hook now gives each SRAM a BUFx12f of its own beside its nearest register, fed from the net that feeds that
register's leaf buffer, so the SRAM stays at the same level of the tree, and it puts a repeater halfway along a
port-buffer wire longer than 100 um. Building the tree's characterization with ``-max_slew 60e-12`` gave the same
tree and was dropped; upsizing the clock buffers on a copy reached only 53 ps at SS and unbalanced the trunk.

The CTS stage was run on the placement of the top with the registered row select (four threads, 14 min 35 s), and
measured in one openroad session a corner on placement parasitics, mode ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - worst clock-pin slew (8,718 pins), ps
     - 72.65
     - 40.21
     - 53.75
     - 34.83
     - 44.08
     - 32.74
   * - pins over 55 ps
     - 23
     - 0
     - 0
     - 0
     - 0
     - 0
   * - lane clock gate CLK slew, ps
     - 108.0
     - 38.1
     - 104.8
     - 35.1
     - 104.4
     - 34.4
   * - ``clk`` insertion mean and max, ps
     - 278.9, 314.5
     - 278.9, 314.5
     - 225.1, 263.2
     - 225.2, 263.2
     - 198.1, 239.2
     - 198.2, 239.2
   * - setup and hold WNS, ps
     - +0.93, +24.94
     - +0.93, +24.94
     - +159.97, +15.52
     - +160.39, +15.52
     - +235.97, -1.43
     - +235.80, -0.46

The partition's clock pin is reached at 119.3 ps against a 121.9 ps target (116.4 ps before). Routing added 5% to
8% to the worst slew of signoff-clean-3's tree, so about 43 ps is expected at SS after routing. Not checked here:
the routed and extracted slew, the flat clock-tree check, and the trunk pins, 195 of which are over 55 ps at SS
(up to 180 ps at leaf-buffer inputs); the SDC sets no clock-path transition limit, and sign-off judges register
clock pins only.
