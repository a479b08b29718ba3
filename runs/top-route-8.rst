top-route-8: global route of the timing revision, stopped in its repair
=========================================================================

The top was built from synthesis on the RTL of rtl-timing-1 (commit 5ab31e9) with 8 threads, in a build of its
own on the partition views of the signed-off ``kabru_mac``. Synthesis gave 72,489 cells (67,817 before), and
detailed placement ended at 894,586 um of wire against 855,256 um for the closure RTL (+4.6%).

Global route
------------

Global route with 10% reserve on M4 to M7 cleared its overflow in 25 of its 30 extra iterations, at 1,248,649 um
of wire (1,197,840 um for the closure RTL in top-route-6's probe)::

    M6              941790        322196           34.21%             0 /  0 /  0
    Total          5639198       1852206           32.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1248649 um

The repair that follows stopped in the legalization inside ``repair_design``::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:          5
    [INFO DPL-0035]  wire29219
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

The five cells are long-wire buffers. ``repair_design`` places them on the Steiner tree of their net, and 120
nets had pins beside ``kabru_mac`` on both its west and east sides, mostly the stream of tag-only read data from
the memory-controller response registers to the system-cache response registers, whose pins both lie in the
upper half of their edges. Their trees cross the partition, which has no rows, deeper than the 27 um that this
legalizer searches. The flow's own wrapper of ``detailed_placement``, which allows 100 um, does not reach the
legalizer inside ``repair_design``. In top-route-6's probe the same step legalized every buffer.

Reading the paths on the clock-tree database also showed that the SRAM clock buffers of top-cts-7 stood at the
register nearest to each SRAM's clock pin, up to 43 um from the pin beside the metadata rows. With the
placement's wire estimate ``u_meta_data_1_0`` was clocked at 544 ps, against about 300 ps for the registers that
read it, and its read path to ``r4_field`` failed by 28.1 ps at the clock-tree stage.

Fixes for the next run
----------------------

- Before global route, each net across the partition gets a buffer at the partition's south corner on the side
  of its driver and one at the far corner (``pre_grt.tcl``). On the clock-tree database this gave 140 buffers on
  118 nets, all legal with at most 3.2 um of displacement.
- Each SRAM clock buffer stands 2 um outside the SRAM's edge at its clock pin (``post_cts.tcl``).

Not reached: timing repair, detailed route and extraction.
