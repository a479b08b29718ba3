top-route-7: detailed route of the closure RTL
==============================================

The global-route probe of top-route-6 with 10% reserve on M4 to M7 had no overflow and ended its repair at +1.71
ps setup, so it was routed in detail (12 threads, 61 min, 37.2 GB) and then extracted and timed by the ECO's own
check (``flow/common/eco_check.tcl``), in mode ``func`` with the clean run's views of ``kabru_mac``. The inputs
are the RTL and flow of commit 4d8df34 with the reserve of the current ``fastroute.tcl``; the power grid is the
one before top-grid-2.

::

    [INFO DRT-0199]   Number of violations = 43898.   (iterations 0 to 8: 43898 11010 8899 633 153 111 83 46 46)
    [INFO DRT-0199]   Number of violations = 1.       (iterations 9 to 64)
    violation type: Metal Spacing
            srcs: net:_034235_ inst:u_core.u_meta_cache.u_meta_data_3_0.u_macro
            bbox = (133.4160, 55.9040) - (133.4340, 55.9200) on Layer M3
    ECO check: 153 slew and 0 capacitance violations
    worst slack max -74.21
    worst slack min -10.71

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5 (RTL before the changes)
     - top-route-7
   * - violations left by the detailed route
     - 0
     - 1 (M3 spacing at a metadata macro's edge)
   * - setup on the extracted wires, before any ECO
     - -57.08 ps, 447 endpoints
     - -74.21 ps, 288 endpoints, -6,851 ps total
   * - hold on the extracted wires
     - -1.39 ps
     - -10.71 ps
   * - slew violations
     - 70
     - 153
   * - endpoints in the bypass row of the metadata cache
     - 232, worst -57.1 ps
     - none

The registered row select removed the bypass row from the failing paths. The failing endpoints, grouped by
register and read with the clean run's worst-path script:

.. list-table::
   :header-rows: 1

   * - endpoints
     - group
     - worst
     - what the worst path does
   * - 61, 32
     - ``u_line_buffer.st_color``, ``st_granule``
     - -41.2 ps, -33.0 ps
     - from the verdict register ``u_tag_check.v_slot`` through the new reorder stage's order compare and select
       to the line buffer's entry state, 177 ps of wire over 513 um in hops of 80, 110 and 107 um
   * - 49, 31
     - the line macros' ``wd_in``
     - -74.2 ps, -39.6 ps
     - a register at x = 183 um through 16 levels to the write data of ``u_line_data_0``, 189 ps of wire
   * - 29
     - ``u_mac_dispatch.lane_in_data``
     - -41.0 ps
     - the same start to the lanes' input register
   * - 13
     - ``u_meta_cache.r4_field``
     - -68.5 ps
     - from the row select register through the merged row and the field select, 56 ps of wire over 282 um
   * - 13, 10, 13
     - ``u_mc_link.mc_req_addr``, ``skid_line``, ``u_sc_link.sc_rsp_data``
     - -41.2, -31.0, -29.8 ps
     - link registers behind the same done-event logic

Diagnosis: the routed wires are again much slower than the global route's estimate (+1.71 ps there), and the new
worst paths are the reorder stage's done event, which fans out to the line buffer, the memory and lane issue and
the response order, and the field select after the row merge. Candidates for the next run, each at its cause:
the order compare formed a cycle earlier, in cycle 3, so that the done event leaves a register; the field select
decoded into a register with the row select; and the ECO stage's repair on the extracted wires at every corner,
which this run did not reach. The spacing fault sits on a net that the congestion reports already named at that
macro's edge.

Not run: the ECO, the finish, sign-off and the project's checks on this route. The one spacing fault would fail
the routing check as it stands.
