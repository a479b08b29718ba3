sram-rates-2: SRAM access rates of the workload run on the current RTL
======================================================================

The access rates in the specification (Power grid and IR drop) and the ``macro_mw`` values in the top's
sign-off configuration were measured with ``scripts/sram_access.py`` when the script came in (5b44135), before
the timing revision T1 and the directed case for D1. We ran the script again on commit 67a885d, as it is meant
to run, from the checkout with its defaults::

    python3 -B scripts/sram_access.py --jobs 4

It builds the bench with Verilator 5.046 and a counter bound into both fakeram models, and runs the workload
run twice, once for its window marks and once to count chip-enable edges inside the window. Both runs ended in
BENCH PASS, 478 responses checked, ``workload_line_cycles`` 11.00. The script takes about 25 s, and a second
run of it gave the same output.

Output
------

::

    # workload window 2262.9 to 5309.8 ns, 2742 cycles of 1.111 ns
    instance	master	accesses	rate
    u_core.u_line_buffer.u_line_data_0.u_macro	fakeram7_64x256	1204	0.4391
    u_core.u_line_buffer.u_line_data_1.u_macro	fakeram7_64x256	1201	0.4380
    u_core.u_meta_cache.g_way[0].u_meta_tag.u_macro	fakeram7_64x28	480	0.1751
    u_core.u_meta_cache.g_way[1].u_meta_tag.u_macro	fakeram7_64x28	480	0.1751
    u_core.u_meta_cache.g_way[2].u_meta_tag.u_macro	fakeram7_64x28	480	0.1751
    u_core.u_meta_cache.g_way[3].u_meta_tag.u_macro	fakeram7_64x28	480	0.1751
    u_core.u_meta_cache.u_meta_data_0_0.u_macro	fakeram7_64x256	278	0.1014
    u_core.u_meta_cache.u_meta_data_0_1.u_macro	fakeram7_64x256	262	0.0956
    u_core.u_meta_cache.u_meta_data_1_0.u_macro	fakeram7_64x256	0	0.0000
    u_core.u_meta_cache.u_meta_data_1_1.u_macro	fakeram7_64x256	0	0.0000
    u_core.u_meta_cache.u_meta_data_2_0.u_macro	fakeram7_64x256	0	0.0000
    u_core.u_meta_cache.u_meta_data_2_1.u_macro	fakeram7_64x256	0	0.0000
    u_core.u_meta_cache.u_meta_data_3_0.u_macro	fakeram7_64x256	0	0.0000
    u_core.u_meta_cache.u_meta_data_3_1.u_macro	fakeram7_64x256	0	0.0000
    # macro_mw.fakeram7_64x256 = 1.317
    # macro_mw.fakeram7_64x28 = 0.525

Against the specification
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - specification and sign-off configuration
     - 67a885d
     - 5b44135, run again
   * - window
     - 2,748 cycles
     - 2,742 cycles
     - 2,742 cycles
   * - line buffer, 2 macros
     - 0.438 and 0.437
     - 0.4391 and 0.4380 (1204 and 1201 accesses)
     - 0.4387 and 0.4376 (1203 and 1200)
   * - metadata tags, 4 macros
     - 0.175 each
     - 0.1751 each (480)
     - 0.1751 each (480)
   * - metadata data of way 0, 2 macros
     - 0.101 and 0.095
     - 0.1014 and 0.0956 (278 and 262)
     - 0.1014 and 0.0956 (278 and 262)
   * - metadata data of ways 1 to 3, 6 macros
     - 0
     - 0
     - 0
   * - ``macro_mw.fakeram7_64x256``
     - 1.314
     - 1.317
     - 1.316
   * - ``macro_mw.fakeram7_64x28``
     - 0.524
     - 0.525
     - 0.525

The access counts are those of the specification's rates, but the window is 6 cycles shorter. To tell a change
since 5b44135 from a difference in the run, we ran the script of 5b44135 on a worktree of that commit. It gives
2,742 cycles as well, so the window has not moved with the RTL, and the 2,748 cycles of the specification are not
reproduced at their own commit with this Verilator. We did not find the cause. The RTL and bench changes since
5b44135 add one access to each line-buffer macro.

The shorter window raises the highest rate of each master by 0.2%. The SRAM power that sign-off adds would go
from 15.24 mW to 15.27 mW over the 14 macros. The specification and ``signoff/kabru_mte.toml`` still hold the
earlier figures.

Not run: the sign-off IR analysis with the new values.
