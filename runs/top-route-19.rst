top-route-19: the RTL in the tree rebuilt from an empty build folder, routed
===========================================================================

Both levels were built with ``make -j2 NUM_CORES=12 build-top`` at commit acee1d8 (RTL of 5788e0c, flow of
1097f83 with a changed comment of the clock tree settings), on a new machine with an empty build folder.
The partition and the top's stages up to global route gave the figures of the runs they repeat, so the flow is
deterministic at 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-19
     - earlier run
   * - ``kabru_mac`` ECO after route, func SS and FF
     - +119.02 ps setup, +9.94 ps hold
     - +119.01 ps, +9.94 ps (mac-signoff-4)
   * - top placement, setup
     - +11.40 ps
     - +11.40 ps (top-route-16)
   * - top clock tree stage
     - -0.67 ps setup, +4.36 ps hold, 1,844 hold buffers
     - the same (top-route-18)
   * - top global route
     - no overflow after 49 iterations; 566 buffers on 285 nets, 106 hold buffers
     - the same (top-route-18)

Synthesis of both levels and the partition's whole build took 70 minutes, the top's placement 12 minutes, its
clock tree stage 8 minutes and its global route stage 1 h 34 min. The detailed route took 1 h 48 min at 12
threads with a peak of 39.0 GB, and stopped at its iteration cap of 14 with 164 violations (49,301 after the
first pass, 428 after 9, 198 after 13). The ECO stage then started on the extracted wires.

Clock tree of the routed layout
-------------------------------

The project's clock-tree check was run on the routed top before the ECO: the netlist written from
``5_2_route.odb`` by ``write_verilog``, the ECO stage's extraction of ``5_3_fillcell.odb``
(``5_4_eco_check.spef``, the flow's extraction rules), and the partition's final netlist and SPEF, in the
func mode at the slow corner only (``scripts/flat_timing.py run`` and ``clock-tree`` with ``--modes func
--corners slow``)::

      slow  cfg_clk     782 sinks  max  292.1  min  247.2  mean  270.1  skew  45.0 ps
      slow  clk       14714 sinks  max  305.7  min  257.6  mean  276.8  skew  48.1 ps  (u_mac: 5580 sinks up to 293.3 ps; latest u_core.u_meta_cache.u_meta_data_1_1.u_macro/clk)
      slow  func        worst clock slew 195.2 ps at clkbuf_leaf_55_cfg_clk/A, SDC limit none
    PASS check-clock-tree clk insertion max 305.7 min 257.6 mean 276.8 skew 48.1 ps, cfg_clk insertion max 292.1 min 247.2 mean 270.1 skew 45.0 ps; worst clock slew 195.2 ps (func, slow corner)

.. list-table::
   :header-rows: 1

   * - figure at SS, func
     - top-route-15 (final)
     - top-route-19 (routed, before ECO)
   * - ``clk`` insertion, ps
     - 235.4 to 339.6
     - 257.6 to 305.7
   * - ``clk`` skew, ps (limit 80)
     - 104.2
     - 48.1
   * - ``cfg_clk`` skew, ps
     - 46.8
     - 45.0
   * - latest ``clk`` sink
     - ``u_mc_link.mc_req_data[37]``
     - a metadata data macro's clock pin

The memory link's request data registers are no longer the latest sinks: on this placement the tree
builder's move of branch points off the macros leaves them within the 48.1 ps range (top-cts-9 estimated 52.5
ps before routing). In top-route-15's sign-off the port skew was the latest port register's arrival less the
port registers' mean (339.6 - 260.3 = 79.3 ps), which cannot exceed the ``clk`` range, 48.1 ps here, against
its 55.6 ps. Sign-off has not measured this layout, and the figures stand for the layout before the ECO.

Timing before the ECO
---------------------

The ECO stage's check on the extracted wires::

    ECO check func_slow: 11 slew and 0 capacitance violations
    worst slack max -90.28
    worst slack min 30.32
    ECO check func_fast: 6 slew and 0 capacitance violations
    worst slack max 233.40
    worst slack min 5.83
    ECO check func_slow: 164 faults left by the detailed route

Flat timing of the same session fails at -90.3 ps on 201 endpoints. The worst path runs from the memory link's
``entry[1]`` through a tree of placement buffers (``load_slew30760``, BUFx24 with 77 loads and 71.2 fF, whose
far load sees 261.4 ps of slew and 86.3 ps of wire) into the write data of line buffer macro 0. top-route-15
was at -23.2 ps at the same point and closed in two ECO rounds. The paths across the partition's edge meet
with 219.6 ps (into ``u_mac``) and 149.8 ps (out of it) of setup.

ECO round 1
-----------

In its session the first round repaired every mode and corner, on the extracted wires of each corner::

    ECO after repair func_slow: setup 10.46 ps, hold 31.04 ps, 0 slew and 0 capacitance violations
    ECO after repair func_fast: setup 249.32 ps, hold 10.12 ps, 0 slew and 0 capacitance violations
    ECO after repair scan_shift_fast: setup 5392.86 ps, hold 10.00 ps, 0 slew and 0 capacitance violations
    ECO: 134 cells added, resized or moved, 260 nets touched, 131 wires removed, 271 nets to route
    ECO: 107 nets in faults of the detailed route unrouted
    ECO: 319 nets with a wire on a gcell edge inside a pin unrouted

Before the repair, scan_shift missed hold by 6.22 ps at FF. The round's global route of the 686 unrouted nets
then ran its 60 congestion iterations around the routed wires and stopped the stage::

    M2              424373         15864            3.74%             1 /  0 / 26
    M4              565396         10920            1.93%             2 /  0 / 39
    M6              550097          8496            1.54%             2 /  0 / 64
    Total          3510377         85858            2.45%             8 /  3 / 144
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 296 GRT-0116

No round's detailed route ran, so the layout has no ECO. The overflow is one or two tracks on each edge, so the
next step is to let the ECO's global route end with overflow (``-allow_congestion``) and leave the last tracks
to the detailed route, which reports what it cannot mend, after finding from the congestion map where the
edges lie. The stage's inputs are unchanged up to the ECO, so only the ECO stage then runs again.

Gate-level simulation of the routed netlist
-------------------------------------------

The project's gate-level checks were run on the routed top before the ECO (``write_verilog`` of
``5_2_route.odb`` without tap, fill and decap cells) with the partition's final netlist, through the make
targets with ``GATESIM_TOP_NETLIST`` pointed at it. All six pass::

    PASS check-reset-x with the kit's macro semantics, 12 control output bits known in 900 cycles after 4 reset sequences (both_resets_8, rst_n_alone_8, rst_cfg_n_alone_8, overlapping_resets), from every flop, latch and SRAM output unknown; 625 payload bits known while valid in sc_rsp:12 mc_req:12 cfg_b:8 cfg_r:8 cycles; simulation 30 s
    PASS check-power-cycle with the kit's macro semantics, no X in 12574 always-on flop and SRAM output bits (SRAM bits in the cycle after a read), 71 clamps and 12 control output bits (scan_out free while scan_en is 0) from cycle 17 to 825, nor in 625 payload bits while valid in sc_rsp:13 mc_req:9 cfg_b:18 cfg_r:34 cycles; lanes off twice and on twice; MAC write and read OKAY before, refused while off, MAC read OKAY after the power cycle; 5 memory reads, 2 writes; simulation 42 s
    PASS check-scan-shift with the kit's macro semantics, chains 0:2474 1:2474 2:2474 3:2474 4:1395i 5:1395i 6:1395i 7:1395i shifted 2874 cycles at 10 ns; sequencer flops on chains 27 (chain 0: 23, chain 1: 3, chain 2: 1); pwr_mac_req and 71 clamp enables held open; simulation 222 s

and the same three with holding models. With the kit's semantics, the reset and power-cycle checks failed on
top-route-15's final netlist on ``mc_req_data`` (first at cycle 345 of both_resets_8, and 20 unknown bits in
lanes_off_after_reset); the netlist of the K6 RTL has no unknown there. The scan shift ran on the chain order
of the clock tree stage (``scan_chains_cts.txt``).

Not run
-------

The ECO's routes, the GDS, sign-off in the three modes, the IR budget, the clamp check, the gate-level checks
on the final netlist and the hand-off read-back have not been run on this layout, and its clock figures above
are not sign-off's.
