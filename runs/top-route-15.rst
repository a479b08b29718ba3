top-route-15: the layout of the tree's RTL
==========================================

The top is built from synthesis at commit a2e5d94, the RTL in the tree (the timing revision T2, the mends K1 to
K5 and G2 of design review), on the partition of mac-signoff-4 (release 1.0's ``kabru_mac``, whose RTL and flow
have not changed since), at 12 threads, with ``make build-top`` in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 73,382 cells; 54.9% by the plan's count at the floorplan (the floorplan check of ci-31 on the same RTL)
   * - placement
     - +16.76 ps setup; clock gates at (26.908, 63.984) and (112.539, 180.807) um
   * - clock tree
     - no delay buffers from latency balancing; mean partition register arrival 293.7 ps (the partition's
       clock pin targeted at 125.0 ps, the lane clock root at 122.3 ps); +3.07 ps setup and +4.16 ps hold after
       the step's repair, 3,322 hold buffers
   * - global route
     - no overflow after 15 extra iterations (589 overflowed gcells after 5, 79 after 10, 1 after 15), 14.6 min
       of routing and 28 min for the step; 1,214,821 um. The repair at global route took setup from -22.5 ps on
       116 endpoints (worst into ``u_mc_link.mc_req_write``) to +2.03 ps, and hold to +10.02 ps with 85 hold
       buffers; 390 buffers on 245 nets for slew
   * - detailed route
     - no fault left (5 at the iteration before the last), 1 h 50 min at a peak of 37.8 GB
   * - extracted wires, before any ECO (the ECO's own check, each mode and corner in a session of its own)
     - setup -23.20 ps at the slow corner in func and func_macoff (+132.15 typical, +181.94 fast); hold +0.56 ps
       at the fast corner in func and func_macoff, -0.55 ps at the fast corner in scan_shift; 28 slew
       violations at the slow corner, 24 at the typical and 25 at the fast
   * - ECO round 1, in its session
     - setup +10.44 ps at the slow corner, hold +10.02 ps at the fast corner in every mode, no slew violation; 151
       cells added, resized or moved, 300 nets touched, and 311 nets routed again (297 of them for a wire on a
       gcell edge inside a pin); its route left no fault
   * - ECO round 1, on its route's extracted wires
     - setup -117.63 ps at the slow corner on 6 endpoints in func and func_macoff; hold +8.48 ps at the fast
       corner in every mode; 3 slew violations at the slow corner, 1 at the typical and 1 at the fast

The setup miss after the first round's route is one bit of the metadata row. A timing session on that
database (func at the slow corner, the ECO's own loading) gives six endpoints below zero, four of them on
bit 57::

    u_core.u_meta_cache.r4_field[57]$_SDFFCE_PN0P_/D   -117.63 (VIOLATED)
    u_core.u_meta_cache.bypass_row[57]$_DFFE_PP_/D      -65.40 (VIOLATED)
    u_core.u_mc_link.mc_req_data[57]$_DFFE_PP_/D        -39.66 (VIOLATED)
    u_core.u_mc_link.skid_data[57]$_DFFE_PP_/D          -13.54 (VIOLATED)
    u_core.u_meta_cache.r4_field[0]$_DFFE_PP_/D          -6.43 (VIOLATED)
    u_core.u_meta_cache.r4_field[13]$_DFFE_PP_/D         -0.38 (VIOLATED)

The worst path runs from ``row_select[7]`` through the pair merge of bit 57, where a buffer drives 37.2 fF of
rerouted wire into an AO221x2 (247.5 ps of slew, 207.4 ps in the gate), the same pattern as release-1: the
ECO's route takes up the nets at the data macros' facing pin edges and one of them comes back with a detour.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ECO round 2, in its session
     - setup +12.10 ps at the slow corner, hold +10.02 ps at the fast corner in every mode, no slew violation; 11
       cells added, resized or moved, 24 nets touched, and 165 nets routed again (130 of them for a wire on a
       gcell edge inside a pin); its route left no fault
   * - finish
     - GDS written; the flow's finish report gives +11.81 ps worst setup and a slew slack of +27.9 ps against
       320 ps. The flow checks no third round, so sign-off's run on this layout gives its timing on the
       extracted wires

``make build-top`` ended at 08:06 with exit status 0, 5 h 11 min after it started from synthesis. Sign-off of
this layout (``make signoff``) was started at 08:51 on commit c035f35.

Project checks on this layout
-----------------------------

The first start of ``make signoff`` (08:51) ran the project's checks on the final netlists and layout. Its
sign-off steps stopped at once, since the checkout it ran in had no ``build`` link, so the checks that read
sign-off's outputs (flat timing, clock tree, IR budget) found no input and failed, and were started again with
sign-off in a second start. The checks that read the build itself::

    PASS check-scan-shift with the kit's macro semantics, chains 0:2474 1:2474 2:2474 3:2474 4:1395i 5:1395i 6:1395i 7:1395i shifted 2874 cycles at 10 ns
    PASS check-scan-shift with holding macro models, (the same chains)
    FAIL check-reset-x payload unknown while its valid is high (mc_req_data[0] mc_req_data[10] ... mc_req_data[16]); first mc_req_data[0] = x at cycle 345 in both_resets_8
    PASS check-reset-x with holding macro models, 12 control output bits known in 900 cycles after 4 reset sequences
    FAIL check-power-cycle X in always-on logic in lanes_off, lanes_off_after_reset, lanes_on, lanes_on_again, power_down, power_up: first at cycle 67 (lanes_off_after_reset), 20 bits: u_core.u_mc_link.mc_req_data[0]$_DFFE_PP_, ...
    PASS check-power-cycle with holding macro models, no X in 12574 always-on flop and SRAM output bits
    PASS check-clamps 71 outputs of u_mac clamped by 71 cells (AND2x2_ASAP7_75t_R), nearest clamp 4.05 um outside u_mac, longest pin-to-clamp 191.1 um
    PASS check-pin-order kabru_mte: 1321 pins on their planned sides (east 591, south 130, west 600), bumps VDD 15 VDD_MAC 3 VSS 17
    PASS check-slvt SLVT 14.1% of 121204 cells (limit 35%); kabru_mte 11.6%, kabru_mac 19.2%
    FAIL check-utilization plan's count 54.9% at the floorplan (target 53 +/- 1), 57.8% final
    PASS check-verdict-bound 12 runs on the RTL with the models of tb/fakeram, 5151 verdicts on metadata hits, worst 6 edges
    PASS check-bench-hold 12 runs on the RTL with the models of tb/fakeram_hold, 5151 verdicts on metadata hits, worst 6 edges

Every selftest passed, and the hand-off and the picture were written. The reset and power-cycle checks fail
with the SRAM models of the kit's semantics, whose read data is unknown in every cycle without a read, and pass
with the holding models: memory-request data registers of the memory-controller link take unknown bits, and in
the reset check they stand on ``mc_req_data`` while ``mc_req_valid`` is high. Whether those bits are ones that
the request's strobes mask, or data that the bench would see as wrong, was not read in this session;
the RTL bench with random read data in those cycles passes every run.

Sign-off
--------

``signoff run signoff/kabru_mte.toml -j 6 -D mac_views=build/kabru_mac/views`` at commit 6f6a1e2 (its own
output folder, started 09:21, 40 min), with the pending list of release-1::

    SIGNOFF FAIL kabru_mte (not signed off): 24 passed; failed: routing, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row kabru_mte:electrical:slew/*: remove the row
    FAIL  slack        fail pending/setup/func*/SS: nothing fails under the pending row kabru_mte:slack:setup/func*/SS: remove the row
    FAIL  lvs          fail pending/*: nothing fails under the pending row kabru_mte:lvs: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row kabru_mte:routing: remove the row
    FAIL  clocks       fail port_skew/func/SS/clk: 0.079312 ns (at most 0.05555), u_core.u_mc_link.mc_req_data[37]$_DFFE_PP_/CLK at 0.3396, mean 0.2603; 152 of 2023 port registers over
    FAIL  record       fail setup_slack_ns: 0.011813, recorded as -0.058491 (within 0.0222)
    PASS  drc          3 of 3 items passed

Worst slack from its reports: setup +11.8 ps at SS, +131.9 ps at TT, +181.4 ps at FF; hold +27.2 ps at SS,
+17.1 ps at TT and +9.8 ps at FF, the same in func and func_macoff, and hold +9.8 ps in scan_shift. The four
rows are removed and the port skew is listed. ``make signoff`` (its second start, 09:06) signed off
``kabru_mac`` again (PASS signoff-mac); its run of the top had not ended at this record. Project checks on the
sign-off outputs::

    PASS check-flat-timing setup 11.8 ps (func slow), hold 9.8 ps (func fast); top into u_mac setup 199.3 ps (func slow) hold 57.9 ps (func fast); u_mac to top setup 71.0 ps (func slow) hold 64.5 ps (func fast)
    FAIL check-clock-tree clk skew 104.2 ps over 80 ps (u_core.key_work[114]$_DFFE_PN_/CLK to u_core.u_mc_link.mc_req_data[37]$_DFFE_PP_/CLK); clk insertion max 339.6 min 235.4 mean 266.7 skew 104.2 ps

Not run: a sign-off run with the changed pending list, one with ``--record``, the IR budget over both levels,
and the hand-off read-back of this layout.
