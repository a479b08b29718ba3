wire-rc-1: the estimate's wire capacitance against the extracted wires of top-route-10
======================================================================================

A probe on the databases of top-route-10 (commit 18ffcb2), to find why global route's estimate read -0.52 ps
at SS where the extracted wires of the detailed route read -136.53 ps. Run on 4 threads, beside release-1's
partition build, at commit 626564b's scripts.

Stage delays
------------

On the worst path (``row_bypass`` to ``mc_req_data[157]``), the extracted wires and the route's estimate
(``estimate_parasitics -global_routing -spef_file`` on ``5_1_grt.odb``, read on the routed database in one
session) differ most on the 58-load net ``net21579`` of ``place21580``::

                                extracted   estimate
    wire capacitance            30.42 fF    20.86 fF
    wire delay to place21579/A  73.1 ps     28.8 ps
    slew at place21579/A        224.2 ps    101.5 ps
    summed resistance           7,966 ohm   7,910 ohm

Of the extracted 30.42 fF, 18.90 fF is coupling to other nets. Summed resistance agrees within 1% over the
whole design (0.88 of the estimate on all 78,981 nets, 1.00 on those of 10 fF to 50 fF); capacitance is 1.10
to 1.17 times the estimate on nets of 5 fF to 50 fF.

Fit
---

``make wire-rc-fit-top`` (``flow/common/wire_rc_fit.tcl`` and ``.py``) fits each net's extracted capacitance to
its routed length on each layer, over the 13,219 nets longer than 20 um::

    M2 capacitance 0.200 fF/um      kit 0.185
    M3 capacitance 0.166 fF/um      kit 0.154
    M4 capacitance 0.220 fF/um      kit 0.189
    M5 capacitance 0.186 fF/um      kit 0.172
    M6 capacitance 0.219 fF/um      kit 0.176
    M7 capacitance 0.202 fF/um      kit 0.147
    nets longer than 50 um: 29.2 ohm/um, 0.201 fF/um

A fit of resistance in the same way gave no layer above the kit's value, so the resistances stay the kit's.

The estimate with the fitted values
-----------------------------------

Global route's estimate of ``5_1_grt.odb`` with the func constraints at SS, against the extracted wires of
the detailed route::

    kit's layer values         worst -0.52 ps    TNS -0.64 ps      43 slew faults
    wire_rc.tcl (fitted)       worst -70.59 ps   TNS -7,328.40 ps  59 slew faults
    extracted (detailed route) worst -136.53 ps  TNS -10,398.26 ps 129 slew faults

The fitted values bring the estimate's TNS to 70% of the extracted one and its worst slack to half. The rest
of the worst slack lies in the detours of the routes to far loads: on ``net21579`` the Elmore delay of the
ground capacitance alone is 17.4 ps on the route against 13.9 ps on the estimate's tree, with a similar summed
resistance. Commit 626564b gives every stage of the top the fitted values (``LAYER_PARASITICS_FILE``), and an
ECO that checks its own routed result and repairs again, up to two rounds. No top has been built with them
yet when this record was written.
