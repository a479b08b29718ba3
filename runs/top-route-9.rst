top-route-9: the timing revision routed, with corner buffers and SRAM clock buffers at their pins
===================================================================================================

The build of top-route-8 was taken again from synthesis on commit 6d67e0a (the RTL of rtl-timing-1 with a
comment changed, so its stamp sent it back to synthesis), with the two fixes of that record: buffers at the
partition's south corners for the nets across it, and each SRAM clock buffer 2 um outside the SRAM at its clock
pin. Threads were pinned at 8, and 12 for the detailed route.

The first attempt stopped at once, because the flow sources ``pre_grt.tcl`` inside a procedure, where the new
procedures could not read the partition's outline (``can't read "partition_west"``). The outline now goes to the
procedures through one global; the file was tried inside a procedure before the next start.

Clock tree and global route
---------------------------

Every SRAM clock buffer now stands at its pin. The register that chooses the tree net lies within 13 um of the
pin for 12 of the 14 SRAMs, and 28.4 um and 45.9 um for ``u_meta_data_1_1`` and ``u_meta_data_1_0`` beside the
metadata rows. The clock-tree stage ended at +0.60 ps setup and +7.63 ps hold.

Before global route 140 corner buffers went onto 118 nets, all legal within 3.2 um. Global route cleared its
overflow in 25 extra iterations at 1,249,049 um of wire, and this time the repair ran through::

    [INFO RSZ-0038] Inserted 252 buffers in 143 nets.
    [INFO RSZ-0094] Found 54 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -15.017 | ...
    final |       2 |       8 |        3 |      0 |     1 |    +0.0% |    0.854 | ...
    [INFO RSZ-0032] Inserted 120 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, at global route on the route's estimate
     - closure RTL (top-route-6 probe)
     - timing revision (this run)
   * - failing endpoints before repair
     - 275
     - 54
   * - worst setup before repair
     - -27.9 ps
     - -15.0 ps
   * - setup and hold after repair
     - +1.71 ps, +10.0 ps
     - +0.85 ps, +10.0 ps
   * - wire
     - 1,197,840 um
     - 1,249,049 um

Detailed route
--------------

The detailed route started at 21:32 with 12 threads and peaked at 40.0 GB. It went from 47,879 faults after
the first pass to 884, 157 and 63, where it stayed for three iterations of about five minutes each, and reached 4
at iteration 10. From there it held 4 faults through iteration 33, when it was stopped at 23:29 because the
remaining iterations would not end inside the session. The four faults lie on the east pin edge of
``u_meta_data_3_0``, the macro of top-route-7's one fault::

    violation type: Short
        srcs: net:net20770 net:net20651
        bbox = (141.9220, 82.0480) - (142.3070, 82.0800) on Layer M6
    violation type: Metal Spacing
        srcs: net:net20600 inst:u_core.u_meta_cache.u_meta_data_3_0.u_macro
        bbox = (142.2530, 75.6360) - (142.2670, 75.6540) on Layer M2

Three are M6 shorts between nets that reach the macro's pins at that edge, and one is an M2 spacing to the
macro. The ECO now routes the nets of such faults again; it did not run here. Not run: the extraction, the ECO,
the finish and sign-off of this database.

The route's estimate and the extraction
---------------------------------------

On top-route-7's database the global-route estimate and that route's extracted wires were compared path by
path, with the same netlist. The three worst extracted paths read::

    endpoint                                               estimate   extracted
    u_line_data_0.u_macro/wd_in[117]                       +20.1 ps    -74.2 ps
    r4_field[15]                                           +49.0 ps    -68.5 ps
    st_color[18]                                           +74.2 ps    -41.2 ps

Most of the difference sits on long nets with many loads: the extracted load of the nets on these paths was
25% to 60% above the estimate (for example 10.9 fF against 17.7 fF at ``_109392_/Y``), and the stage of one NOR2, the wire to its
input and the gate took 176 ps against 88 ps. Scaling every layer's resistance and capacitance in the estimate does not
reproduce the extraction: 1.6 times the resistance gives -75.2 ps worst but -17,838 ps of total negative slack
on 1,160 endpoints, against -6,851 ps on 288 extracted. The revision therefore shortened the paths themselves,
and the ECO repairs on the extracted wires; no margin was added to the estimate.
