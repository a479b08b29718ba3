top-route-11: the write bus of each macro pair overflows global route
=====================================================================

The top was built from synthesis with T2 as first written (commits 3e6c39a and 348a4ac: a write bus and
write select for each metadata macro pair, the SC link's skid load and the record head's one-beat payload)
and the script placement of the two clock gates (f8b0765), on release-1's ``kabru_mac``, at 12 threads. It was
stopped in global route.

Synthesis, placement and tree
-----------------------------

Synthesis gave 74,862 cells against 72,489 for release-1's RTL, with ``u_core.u_meta_cache.r4_write`` and the
four ``write_select[0]`` to ``write_select[3]`` kept as five flops. Placement read +9.1 ps after its repair
(release-1: +11.1). The gates went to the median of the ``cfg_clk`` registers and to the partition's clock
pin::

    Clock gate u_clock_reset.u_cfg_clock_gate.u_cell placed at 22.177 70.745
    Clock gate u_lane_clock_gate.u_cell placed at 112.539 180.807

After the tree, 539 endpoints failed at first (release-1: 138), worst -65.5 ps, and the tree step's repair ended
at +0.5 ps setup and +10.0 ps hold. The mean register arrival of ``clk`` came out at 308.0 ps, against 283.6 ps
in release-1.

Global route
------------

The overflow did not come down. Overflowed gcells in the congestion reports every five extra iterations:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - 35
     - 40
   * - release-1
     - 520
     - 191
     - 47
     - 22
     - 13
     - 8
     - (0 after 32)
     -
   * - top-route-11
     - 2,696
     - 1,170
     - 1,305
     - 1,269
     - 852
     - 579
     - 658
     - 643

Every one is horizontal, between x = 80 and 150 um (most at 110 to 140, over ``u_meta_data_1_0`` and
``u_meta_data_3_0`` and the pair channel east of them) and at every height from the lower macro row to the line
buffer. The nets named are mostly repair buffers and the macros' read data. The cause is the change itself:
each pair's mux needs the bypass row and the fill data, so 512 nets now cross the macro rows where the 256 bits
of the shared write bus did. Over a macro only M6 runs east and west. The run was stopped after iteration 40,
at one hour, and nothing after global route was run.

Fix that followed
-----------------

T2 keeps one write bus, and four copies of ``r4_write`` each select a quarter of it (commit e96aaa5), so no
select drives more than 64 muxes and no data bit is added across the rows. The review of T2 also moved the SC
link's pin register to load in every free cycle. Both go into top-route-12.
