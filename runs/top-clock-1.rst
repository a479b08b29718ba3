top-clock-1: why the partition's clock pin came late
====================================================

Our clock tree script read in top-final-1::

    slow  clk       13499 sinks  max  352.5  min  259.5  mean  303.8  skew  93.1 ps  (u_mac: 5580 sinks up to 352.5 ps; latest u_mac/g_lane[0].u_lane/d[28]$_DFF_P_/CLK)
    FAIL check-clock-tree clk insertion 352.5 ps over 350 ps at u_mac/g_lane[0].u_lane/d[28]$_DFF_P_/CLK; clk skew 93.1 ps over 80 ps

and the clock tree step had printed::

    Partition clock: mean register arrival 292.8 ps, partition tree 169.2 ps, target 123.6 ps, lane_clock_root_out gives 151.5 ps

so the hook had already chosen its earliest candidate, a BUFx12f beside the ``clk`` pin, and still came 28 ps
late. We loaded the top's clock-tree database of top-final-1 (commit 1df8199) with its constraints and placement
parasitics, and read the arrival at ``u_mac/clk`` after each change below.

Diagnosis
---------

The path to the pin::

     2    5.25   44.33   19.75   19.75 ^ clk (in)
     1    9.74   16.26   22.12   41.87 ^ lane_clock_root/Y (BUFx12f_ASAP7_75t_SL)
     1   11.23   91.86   62.83  153.77 ^ u_lane_clock_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)

(in the line above, two repeaters of the probe are left out). The 98 um wire from the port buffer to the gate was
not the cause: one BUFx12f repeater at 30% to 70% of the way gave 151.1 to 154.7 ps, and two gave 161.2 ps. The
gate itself took 63 ps to drive the partition's clock pin with an output slew of 92 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lane clock gate
     - arrival at u_mac/clk (ps)
     - slew (ps)
   * - ICGx2_ASAP7_75t_R (RTL)
     - 151.8
     - 94.7
   * - ICGx3_ASAP7_75t_R
     - 145.2
     - 69.0
   * - ICGx4_ASAP7_75t_R
     - 143.6
     - 56.7
   * - ICGx5_ASAP7_75t_R
     - 144.7
     - 50.7
   * - ICGx4_ASAP7_75t_SL
     - 115.3
     - 43.5
   * - ICGx5_ASAP7_75t_SL
     - 116.2
     - 39.6
   * - ICGx8DC_ASAP7_75t_SL
     - 110.7
     - 30.3

Fix
---

The top's clock tree hook swaps the lane clock gate to ICGx4_ASAP7_75t_SL before it hangs the gate on the tree
(commit 4c13809). The pin can then be reached before the 123.6 ps target, and the hook picks the tree net that
comes closest to it. The partition's registers follow the pin, so with the same trees the latest of them would
come at about 352.5 - 151.5 + 124 = 325 ps and the skew over both levels would be about 66 ps. These are
placement-parasitic figures; our clock tree script on the next routed top gives the ones that count.
