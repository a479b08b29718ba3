unit-cells-1: cells by unit of the top
======================================

``python3 scripts/unit_cells.py design.json <work> <units> --jobs 3`` at commit 7ffcd19, whose RTL is that of
the timing revision (rtl-timing-1). Each unit is synthesized on its own by yosys with the kit's LVT cells, so
logic is not shared across its ports; ``kabru_core`` is synthesized whole. Output::

    kabru_sc_link 5084
    kabru_region_map 1050
    kabru_hazard_match 817
    kabru_meta_cache 16153
    kabru_tag_check 748
    kabru_line_buffer 10239
    kabru_mc_link 10460
    kabru_mac_dispatch 5098
    kabru_response_order 3123
    kabru_fault_syndrome 205
    kabru_core 52799
    kabru_regfile 2736
    kabru_power_seq 169

Every count equals the table "Cells by unit" of the specification, which was written from an earlier run of the
same script on the same RTL that has no record of its own. The lane and result rows of that table are the
partition's own synthesis (release-1: 37,213 cells) and were not made by this run.
