unit-cells-2: cells by unit after the timing revision T2
========================================================

``python3 scripts/unit_cells.py design.json <work> kabru_sc_link kabru_meta_cache kabru_response_order kabru_core
--jobs 3`` at commit e96aaa5, whose RTL carries T2 in its revised form (one metadata write bus with a select
register for each quarter, the SC link's pin and skid registers loaded without the push decision, the record
head's one-beat payload). Only the three units that T2 touches and the core were run. Output::

    kabru_sc_link 5083
    kabru_meta_cache 16402
    kabru_response_order 3709
    kabru_core 52330

.. list-table::
   :header-rows: 1

   * - unit
     - unit-cells-1 (T1)
     - unit-cells-2 (T2)
   * - ``kabru_sc_link``
     - 5,084
     - 5,083
   * - ``kabru_meta_cache``
     - 16,153
     - 16,402
   * - ``kabru_response_order``
     - 3,123
     - 3,709
   * - ``kabru_core``
     - 52,799
     - 52,330

The core synthesized whole came out 469 cells smaller than before although two of its units grew. We did not
look for the cause. The flow's synthesis of the top (run top-route-12) gives 72,961 cells against 72,489 before T2, and keeps
``u_core.u_meta_cache.r4_write`` and the four ``write_select[0]`` to ``write_select[3]`` as five flops
(``DFFHQNx1_ASAP7_75t_L`` in ``1_2_yosys.v``). The other units of the specification's table were not run
again, since T2 changes none of their files.
