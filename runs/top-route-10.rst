top-route-10: the timing revision's detailed route, extraction and ECO
======================================================================

The global route of top-route-9 (commit 6d67e0a, +0.85 ps setup and +10.0 ps hold on the route's estimate) was
routed in detail again, now with the route stopped after iteration 14 (commit 18ffcb2), since top-route-9's
route had reached its 4 faults at iteration 12 and held them to iteration 33. The ECO then ran on the
extracted wires with the scripts of that commit. Threads were 12 for the detailed route and 8 for the ECO.

Detailed route
--------------

The route repeated top-route-9's fault counts iteration by iteration (47,879, 12,006, 10,893, 884, 157 after
the first five, 4 after iteration 12) and ended after iteration 14 with 4 faults at the east pin edge of
``u_meta_data_3_0`` as before, three M6 shorts between nets and one M2 spacing to the macro::

    [INFO DRT-0199]   Number of violations = 4.
    Elapsed time: 1:31:46[h:]min:sec. CPU time: user 48273.27 sys 1764.14 (908%). Peak memory: 39182768KB.

Extraction
----------

The ECO's checks read the extracted wires of every mode at every corner::

    ECO check func_slow: 129 slew and 0 capacitance violations
    worst slack max -136.53
    worst slack min 19.78
    ECO check func_typical: 34 slew and 0 capacitance violations
    ECO check func_fast: 72 slew and 0 capacitance violations
    worst slack min 3.31
    ECO check func_slow: 4 faults left by the detailed route

At SS 424 endpoints fail, -10,398 ps in all, where the route's estimate of the same database reads -0.52 ps
with the same constraints. Hold meets at every corner and in every mode (+3.31 ps at FF). The failing endpoints
by group::

    endpoints  group                                     worst
       84      u_sc_link.sc_rsp_data                     -85.9 ps
       73      u_sc_link.skid_data                       -75.6 ps
       49      u_line_buffer.u_line_data_1 wd_in         -79.9 ps
       45      u_line_buffer.u_line_data_0 wd_in         -77.9 ps
       42      u_mc_link.mc_req_data                    -136.5 ps
       33      u_meta_cache.r4_field                     -95.0 ps

The worst path was timed on both parasitics, from ``row_bypass`` through the field select into
``mc_req_data[157]``. It arrives at 1,299.7 ps on the estimate and at 1,464.9 ps on the extraction. Most of the
165 ps sits in three stages of the buffer tree that spreads the bypass select, each with its wire::

    stage                               loads  estimate   extracted
    place22596 (BUFx2, 30.2 fF)            4     94.6 ps   118.0 ps
    place21580 (BUFx10, 55.6 fF)          58     84.3 ps   109.4 ps
    place21579 (BUFx2, 16.7 fF)           11    102.6 ps   163.8 ps

Over the 80 nets of the 14 worst paths the extracted wire capacitance is 9% above the estimate (234.7 fF
against 215.3 fF, median 8%), so the load alone does not explain it. The difference is in the slew and the
wire delay at the far loads of the widely spread nets, which the estimate's Steiner trees on the route's
guides place closer than the routed wires do. The 129 slew faults at SS are on such nets.

ECO
---

The ECO repaired slew and then setup and hold on every scene at once, from the extracted wires::

    [INFO RSZ-0034] Found 184 slew violations.
    [INFO RSZ-0038] Inserted 152 buffers in 179 nets.
    [INFO RSZ-0094] Found 466 endpoints with setup violations.
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -133.057 | ...
    final |  3 | 77 | 8 | 0 | 3 | +0.0% |   11.150 | ...
    [INFO RSZ-0051] Resized 77 instances: 4 up, 0 up match, 0 down, 73 VT
    [INFO RSZ-0032] Inserted 93 hold buffers.
    ECO after repair func_slow: setup 11.15 ps, hold 29.61 ps, 13 slew and 0 capacitance violations
    ECO after repair func_typical: setup 140.10 ps, hold 16.31 ps, 3 slew and 0 capacitance violations
    ECO after repair func_fast: setup 213.63 ps, hold 10.03 ps, 2 slew and 0 capacitance violations

Most of the setup came back from threshold-voltage swaps on the long paths, after the slew repair had
buffered the far loads. The route then took 552 nets of new and changed cells, the 7 nets of the detailed
route's faults and 305 nets with a wire on a gcell edge inside a pin. It went from 13,002 faults to 3 at
iteration 12 and 2 at iteration 16, and held 2 from there.

The ECO's route was stopped at 04:56, at iteration 52 of its 64, still holding 2 faults, where its stubborn-tile
iterations had come to about ten minutes each. The machine went to the clean ``make signoff`` run instead
(release-1). The ECO now stops its route at the level's iteration cap (14 at the top) and routes the nets of
the faults that remain again, up to three rounds (commit 835e67c); this run used the earlier script.

Not run: the extraction after the ECO's route, the finish, and the sign-off of this database, which was not
written.
