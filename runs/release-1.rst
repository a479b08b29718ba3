release-1: make signoff from a clean checkout (stopped in the top's ECO)
=========================================================================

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
  route left 1 fault at 21:45 and its one further route of the fault nets was running at 21:51, when this
  record was written, ahead of the end of the working session.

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

kabru_mte, ECO round 1
----------------------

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

kabru_mte, ECO round 2
----------------------

The checks of round 2 found the figures above and the 5 faults. Its repair then stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 69 EST-0104

Round 1 had started from the fill stage's database, whose fill cells have no supply connection; the database
that round 1 writes has its fill tied to VDD and VSS by ``global_connect``, and the ECO took the fill out only
after the estimate, so the estimator held changed nets when ``repair_design`` started. Round 2 had never run a
repair before: the partition's second round found nothing to repair. The ECO now takes the fill out ahead of the
estimate.
