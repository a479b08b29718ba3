release-1: make signoff from a clean checkout (kabru_mac signed off, kabru_mte not)
===================================================================================

The release run: ``make signoff NUM_CORES=12`` in a fresh clone with an empty build folder. It is longer than a
working session, so it goes on from its content stamps in the same folder; each start names its commit below.
A stage whose inputs are unchanged between two starts is not made again.

Starts
------

- 843b9e7, Dec 28 04:56: the partition through its first detailed route; stopped with the session.
- b5f2408, 05:35 (records only since 843b9e7): the partition's global and detailed route again, since its route
  stamp had not been written.
- fa1c811, 06:07, with the fitted wire capacitances of the top (run wire-rc-1) and the ECO's second round. The
  partition's route stamp held; its ECO, finish and sign-off ran, then the top through global route.
- 4d7f93c, 08:08, with 60 congestion iterations at the top's global route (below). The top goes on from its
  clock-tree stamp. Stopped with the session at 11:20, as the top's ECO started.
- acac02e, 14:30 (records only since 4d7f93c): the top goes on from its route stamp, with its ECO; the
  partition's sign-off steps run again. The ECO's second round stopped with EST-0104 at 18:06 (below), so
  ``make signoff`` failed the top's build and every step that needs it.
- d7fd11b, 19:12, with the fill taken out ahead of the ECO's estimate and each finished ECO round kept: the ECO
  of both levels runs again, since its script changed. The partition's ECO, finish and views came out byte for
  byte as before (its routed and final databases, abstract and timing models), so the top's floorplan inputs
  held and the top went on from its route stamp. Stopped at 19:37 in the top's first repair, to take the ECO's
  extra routes of fault nets from three to one (below).
- d8c9bf6, 19:40: the ECO of both levels again. The partition's came out as before (round 2: every mode meets
  its limits at every corner). The top's first round repeated release-1's figures to the digit (before repair
  -98.09 ps, in its session +10.88 ps setup and +10.05 ps hold, 172 cells and 355 nets to route); its first
  route left 1 fault at 21:45, and the session ended in its second route, before the round was kept.
- d8c9bf6 again, 22:29 (the clone kept at that commit): the top's ECO from its start, both rounds, the finish, sign-off, the
  project checks and the hand-off (below).

kabru_mac
---------

The partition's ECO found slew faults on its extracted wires at every corner and repaired them in its first
round; the second round's checks found nothing to repair::

    ECO before repair func_slow: setup 118.64 ps, hold 30.71 ps, 101 slew and 0 capacitance violations
    ECO before repair func_fast: setup 443.08 ps, hold 6.68 ps, 89 slew and 0 capacitance violations
    ECO after route func_slow: setup 119.02 ps, hold 31.68 ps, 0 slew and 0 capacitance violations
    ECO after route func_fast: setup 442.92 ps, hold 9.94 ps, 0 slew and 0 capacitance violations
    ECO round 2: every mode meets its limits at every corner

Sign-off, and its release bars::

    SIGNOFF PASS kabru_mac: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kabru_mac: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with setup +119.0 ps and hold +9.94 ps, 24.9 mW, 37,213 cells after synthesis, line and branch coverage 100%,
mutants 100% (control mutants 85%). The lock check is not applicable in the clone, which has no lock beside it.

kabru_mte, first global route
-----------------------------

On the fitted wire capacitances the top's placement inserted 8,445 buffers in its first repair (7,716 in
top-route-9) and the clock-tree stage ended at +0.03 ps setup and +9.16 ps hold on its estimate, with 3,067 hold
buffers and 80,255 cells. Global route then ended its 30 congestion iterations with 4 overflows and stopped the
stage (GRT-0116) after 54 minutes::

    M4              899691        290425           32.28%             1 /  0 /  1
    M6              941790        319831           33.96%             1 /  0 /  3
    Total          5639046       1947078           34.53%             2 /  0 /  4

The overflowing gcells sit at (141.4, 78.1) and (140.2, 46.7), on the east pin edges of ``u_meta_data_3_0`` and
``u_meta_data_1_0``, both mirrored so that their pins face the pair channel, where top-route-9's detailed route
also left its last faults. The congestion reports counted 520, 191, 47, 22, 13 and 8 overflowing gcells after
iterations 5 to 30. Commit 4d7f93c gives the route 60 iterations.

kabru_mte, second global route
------------------------------

From the clock-tree stamp at commit 4d7f93c. The overflow cleared at iteration 31 of 60, after 56 minutes of
routing; the repair then started from 64 setup and 115 hold endpoints and ended, on the fitted estimate, at::

    worst slack max 1.10
    tns max 0.00
    globalroute__timing__hold__ws 10.0019, max_slew 0, max_cap 0
    Total          5639046       1853386           32.87%             0 /  0 /  0

with 87,978 instances. The detailed route started at 09:25.

kabru_mte, detailed route
-------------------------

The detailed route ran 1:58:23 with 12 threads and a peak of 38.3 GB, and stopped at its iteration cap of 14 with
19 faults, which the ECO takes.

kabru_mte, ECO round 1 at acac02e
---------------------------------

On the extracted wires of the detailed route, before any repair, and after the repairs in the ECO's session::

    ECO before repair func_slow: setup -98.09 ps, hold 21.03 ps, 185 slew and 0 capacitance violations
    ECO before repair func_typical: setup 117.53 ps, hold 10.86 ps, 178 slew and 0 capacitance violations
    ECO before repair func_fast: setup 241.90 ps, hold 2.54 ps, 215 slew and 0 capacitance violations
    ECO before repair scan_shift_fast: setup 5429.81 ps, hold 1.60 ps, 215 slew and 0 capacitance violations
    ECO after repair func_slow: setup 10.88 ps, hold 26.78 ps, 0 slew and 0 capacitance violations
    ECO after repair func_fast: setup 249.38 ps, hold 10.08 ps, 0 slew and 0 capacitance violations
    ECO after repair scan_shift_fast: setup 5429.81 ps, hold 10.05 ps, 0 slew and 0 capacitance violations
    ECO: 172 cells added, resized or moved, 344 nets touched, 181 wires removed, 355 nets to route

func_macoff reads as func at every corner. The extracted setup before repair, -98.1 ps, compares with -136.5 ps
on the extracted wires of top-route-10, whose estimate had the kit's layer capacitances; the fitted estimate
read +1.1 ps on this route's global wires.

Each of the ECO's four routes took the wires off the nets with a wire point on a gcell edge inside a pin (283,
138, 129 and 126 nets) and off the nets of the faults left (23, then 1, 3 and 3), and ended at its cap of 14
iterations with 1, 4, 4 and 5 faults, all at the pin edges of ``u_meta_data_3_0`` (x = 142.25 um) and
``u_meta_data_3_1`` facing it across their pair channel. Round 1 ran from 14:31 to 17:46. On its extracted wires::

    ECO after route func_slow: setup -93.15 ps, hold 26.62 ps, 14 slew and 0 capacitance violations
    ECO after route func_typical: setup 103.87 ps, hold 16.78 ps, 12 slew and 0 capacitance violations
    ECO after route func_fast: setup 208.31 ps, hold 8.81 ps, 40 slew and 0 capacitance violations
    ECO after route scan_shift_fast: setup 5430.14 ps, hold 8.81 ps, 40 slew and 0 capacitance violations

The session's +10.9 ps became -93.2 ps on 103 endpoints (TNS -2,484 ps), read in a session of its own on the
written database and wires: 68 start at ``u_meta_cache.r4_write`` and end at the write data pins of the
metadata macros (37 of them at ``u_meta_data_2_0``), 22 start at ``row_select[6]`` and end at ``r4_field``,
``mc_req_data`` and ``skid_data``, 8 start at ``mc_link.entry[1]`` and end at the line-buffer macros' write data,
and 5 others. Comparing the extracted wires before and after the round, 15 nets gained more than 5 fF,
all at the pin edges of the metadata macros' pair channels, and the six worst doubled: ``net23418`` 37.0 to 71.3
fF, ``net23557`` 29.9 to 61.5, ``net23016`` 38.5 to 66.0 fF with its resistance 5.3 to 11.5 kOhm. That net drives
``wd_in[102]`` of ``u_meta_data_3_0`` and three buffers up to 85 um apart; on the worst path its far load sees
a 660 ps slew and 222 ps of wire delay. These are the nets that lost their wires ahead of the routes, as edge-pin
or fault nets, and came back round the congested pin edge.

kabru_mte, ECO round 2 at acac02e
---------------------------------

The checks of round 2 found the figures above and the 5 faults. Its repair then stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 69 EST-0104

Round 1 had started from the fill stage's database, whose fill cells have no supply connection; the database
that round 1 writes has its fill tied to VDD and VSS by ``global_connect``, and the ECO took the fill out only
after the estimate, so the estimator held changed nets when ``repair_design`` started. Round 2 had never run a
repair before: the partition's second round found nothing to repair. The ECO now takes the fill out ahead of the
estimate.

kabru_mte, ECO at d8c9bf6
-------------------------

The extraction and checks repeated the figures above. Round 1 (22:29 to 00:19) repaired to the same session
figures, +10.88 ps setup and +10.05 ps hold with no slew fault, and routed twice: the first route took the wires
off 283 edge-pin nets and 23 fault nets and left 1 fault, the second took them off 138 edge-pin nets and the
fault's net and left 4. On its extracted wires::

    ECO after route func_slow: setup -163.37 ps, hold 26.62 ps, 15 slew and 0 capacitance violations
    ECO after route func_typical: setup 73.60 ps, hold 16.78 ps, 13 slew and 0 capacitance violations
    ECO after route func_fast: setup 206.89 ps, hold 8.81 ps, 41 slew and 0 capacitance violations
    ECO after route scan_shift_fast: setup 5430.15 ps, hold 8.81 ps, 41 slew and 0 capacitance violations

With two routes in place of four the round ended 70 ps worse than at acac02e (-93.15 ps), so the route's
outcome at the pair channels, and not the number of routes, decides the figure. Read on the round's database
and wires in a session of their own: 104 failing endpoints (TNS -2,994 ps), 68 from ``u_meta_cache.r4_write``
to the write data of the metadata macros, 23 from ``row_select``, 8 from ``mc_link.entry``. On the worst path
the buffer ``wire31387`` drives 61.6 fF, and its far load sees a 618 ps slew after 206 ps of wire delay; that net
(``net31382``, at ``wd_in[114]`` of ``u_meta_data_3_0``) grew from 27.6 to 53.8 fF in the round. 18 nets gained
more than 5 fF, all at the metadata macros' pin edges. Of the 287 nets that the first route took up for a wire
point on a gcell edge inside a pin, 56 were at a macro pin; the six nets that grew most were ECO-touched, fault
or edge-pin nets alike, so restricting that rule to standard-cell pins would not by itself have kept them.

Round 2 (00:19 to 02:05)::

    ECO before repair func_slow: setup -163.37 ps, hold 26.69 ps, 15 slew and 0 capacitance violations
    ECO after repair func_slow: setup 10.33 ps, hold 26.69 ps, 6 slew and 0 capacitance violations
    ECO after repair func_fast: setup 206.90 ps, hold 10.07 ps, 6 slew and 0 capacitance violations
    ECO after repair scan_shift_fast: setup 5429.32 ps, hold 10.03 ps, 6 slew and 0 capacitance violations
    ECO: 34 cells added, resized or moved, 68 nets touched, 38 wires removed, 79 nets to route
    ECO after route func_slow: setup -58.49 ps, hold 26.68 ps, 8 slew and 0 capacitance violations
    ECO after route func_typical: setup 141.98 ps, hold 16.78 ps, 7 slew and 0 capacitance violations
    ECO after route func_fast: setup 211.58 ps, hold 10.07 ps, 35 slew and 0 capacitance violations
    ECO after route scan_shift_fast: setup 5429.32 ps, hold 10.06 ps, 35 slew and 0 capacitance violations

Its routes left 3 and then 5 faults (three metal spacing faults at the pin edges of ``u_meta_data_2_1``,
``u_meta_data_3_0`` and ``u_meta_data_1_0``, two shorts on M6 at x = 141 um between ``rdata[206]`` of
``u_meta_data_2_1`` and two other nets). func_macoff reads as func at every corner. Read in a session of its own:
131 failing endpoints (TNS -3,228 ps), 59 from ``r4_write`` to the write data of the metadata macros (worst
-58.5 ps at ``wd_in[43]`` of ``u_meta_data_2_0``), 53 from ``u_response_order.head_entry`` to ``skid_data`` of
the SC link (worst -44.3 ps), 12 from ``row_select`` and 7 from ``head_stream``. Only 2 nets gained more than
5 fF in this round (``net23418`` 37.0 to 58.4 fF). The worst path runs from the one register ``r4_write``
through a buffer tree of seven stages to the 256 selects of the shared write bus (``write_bus``, the bypass row
or the fill data), and from each select through three buffers to the write data of all eight data macros, which
span 168 um of the die. Two of its nets, of 50 and 66 fF, give their far loads about 295 ps of slew after 98 ps
of wire, and the macro's clock arrives 33 ps before the register's. The finish wrote the GDS at 02:13.

Sign-off at d8c9bf6
-------------------

``make signoff`` ended at 03:11, 4 hours 42 minutes after this start; the partition's sign-off and release bars
ran again from 22:29 to 22:52 with the same verdicts as above. The verdict lines::

    SIGNOFF PASS kabru_mac: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kabru_mac: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL kabru_mte (not signed off): 22 passed; failed: routing, ir, lvs, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's failed and open items::

    FAIL  lvs          fail shorts: 1 shorts: net22957 to u_core.u_meta_cache.u_meta_data_2_1.rdata[206]
    OPEN  electrical   slew/func/SS: 8 pins over; worst place23418/A 0.5285 ns (at most 0.32)
                       slew/func/TT: 7 pins over; slew/func/FF: 35 pins over (the same in every mode)
    OPEN  slack        setup/func/SS: -0.058491 ns, r4_write to u_meta_data_2_0 wd_in[43]; 131 of 22830 endpoints
                       miss, by 3.228 ns in all (the same in func_macoff)
    FAIL  clocks       pending/*: nothing fails under the pending row kabru_mte:clocks: remove the row
    FAIL  ir           pending/*: nothing fails under the pending row kabru_mte:ir: remove the row
    FAIL  routing      rules/Metal_Spacing/M2: 1, u_meta_data_1_0 and its rdata[142] at 142.260 16.470 um
                       rules/Short/M6: 1, net22957 and u_meta_data_2_1 rdata[206] at 141.732 79.376 um

Hold meets in every mode (+10.07 ps at FF, sign-off's figure), so the ``scan_shift`` hold miss of
signoff-clean-3 is closed. Clock-pin slew is 26.5 ps at TT against 60 ps (61.7 ps in signoff-clean-3), with
the clock buffer for each SRAM, and the static drop, with the M8 grid over the partition and the SRAM power, is
VDD 1.542% (10.8 mV at the tag macro ``g_way[2]``), VSS 1.416% and VDD_MAC 0.956% against the top's 1.6%
share, so the two pending rows ``kabru_mte:clocks`` and ``kabru_mte:ir`` failed only because they were still
listed; they are removed, and the routing and LVS faults are listed with their cause. With the changed list,
``signoff run --only routing,lvs,ir,clocks`` on the same build (commit 104f1bf, its own output folder) gave::

    SIGNOFF PARTIAL kabru_mte (not signed off): 2 passed; open: routing, lvs; not run: ...

with ir 3 of 3 and clocks 21 of 21 passed. The whole run with the changed list was not taken again, so the
top's full verdict under it is expected as open on slack, electrical, routing and lvs, not measured. The drc group passed (3 of 3, 54 minutes). Sign-off's figures: 72,474 cells
after synthesis, 10,762.6 um2 of cells at the top, 104.6 mW, 1.076 m of wire, 70,122 timed endpoints.

Project checks on the final netlists and layout::

    PASS check-verdict-bound 12 runs on the RTL, 4158 verdicts on metadata hits, worst 6 edges after the last beat against 6
    PASS check-clamps 71 outputs of u_mac clamped by 71 cells (AND2x2_ASAP7_75t_R), nearest clamp 2.43 um outside u_mac, longest pin-to-clamp 66.3 um
    PASS check-pin-order kabru_mte: 1321 pins on their planned sides (east 591, south 130, west 600), bumps VDD 15 VDD_MAC 3 VSS 17
    PASS check-pin-order kabru_mac: 337 pins on their planned sides (south 337)
    PASS check-scan-shift chains 0:2473i 1:2473i 2:2473i 3:2470 4:1395i 5:1395i 6:1395i 7:1395i shifted 2873 cycles at 10 ns
    PASS check-reset-x 12 control output bits known in 900 cycles after 4 reset sequences
    PASS check-power-cycle no X in 12567 always-on flop and SRAM output bits, 71 clamps and 12 control output bits
    PASS check-slvt SLVT 12.6% of 120740 cells (limit 35%); kabru_mte 9.4%, kabru_mac 19.2%
    FAIL check-utilization plan's count 54.8% at the floorplan (target 53 +/- 1), 57.8% final
    PASS check-ir-budget static drop of both levels at 1.25 times the workload's power: VDD 1.927%, VDD_MAC 1.386%, VSS 1.951% (limit 3%)
    FAIL check-flat-timing func slow setup -58.5 ps on 131 endpoints; hold 9.9 ps (func fast); top into u_mac setup 208.5 ps, hold 44.7 ps; u_mac to top setup 141.2 ps, hold 63.3 ps
    PASS check-clock-tree clk insertion max 302.9 min 237.3 mean 268.7 skew 65.6 ps, cfg_clk insertion max 248.9 min 214.0 mean 232.9 skew 34.9 ps

and every selftest passed. The utilization miss follows the timing revision, which took the top's synthesis from
63,434 to 72,474 cells on the outline fixed at RTL freeze.

Hand-off: ``make handoff`` wrote the views of both levels and read each back (``PASS handoff-check 15 sta
sessions on netlist, SPEF and SDC of 2 levels at 3 corners, 2 abstracts with their pin orders, 6 timing models
and 2 GDS``). The top's abstract now has 35 of 35 bumps on M9 pins of their own net; the sta read-back gives
sign-off's figures (-58.5 ps setup at SS on 131 endpoints, +10.1 ps hold at FF at the top; +119.0 ps and +9.9 ps
in ``kabru_mac``). The top's timing models carry a clock tree path of 280.7/299.7 ps (rise/fall, max) at slow,
231.5/250.4 at typical and 208.0/226.2 at fast; the partition's 181.1/199.2, 143.8/152.3 and 122.8/128.1 ps.
``release-top`` did not run, since the top's sign-off failed. The picture of the routed top in the README is
this run's.
