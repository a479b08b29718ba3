top-grid-2: VSS over the partition
==================================

Sign-off of signoff-clean-3 found VSS at 1.613% (11.3 mV) at ``u_mac`` (111.792, 225.99) against the top's 1.6%
share, with VDD at 1.28% and VDD_MAC at 1.32%. The IR solver takes ``kabru_mac`` as one instance whose 25.36 mW
enters at the middle of each of its 26 M7 VSS pins, at y = 225.99. The pins are 0.544 um wide, and the top's M8
VSS straps over the partition ran every 20 um, at y = 196, 216, 236 and 256, so each pin's middle lay 10 um from
a strap on either side, about 18 squares of M7 each way. VDD_MAC had a strap 3.9 um away. The feed points were
right: ``scripts/bump_map.py`` reproduces ``bumps.csv``, and its lists match the sign-off configuration (176 VDD,
9 VDD_MAC and 131 VSS points).

Over the partition M8 now repeats every 10 um with VDD_MAC halfway between VSS straps, one VSS strap at y =
226.08. M9 keeps 20 um, so the bump map and feed points are unchanged, and every new VSS strap lies on a core VSS
track, so the existing bridges join it (24 bridges, 14 before). All 413 added vias lie inside the partition's
box, where the top's M1 to M7 are blocked anyway. A spacing check of M8 and M9 against the LEF's wide-metal table
found no fault, which is not the sign-off DRC.

The grid was evaluated on a copy of signoff-clean-3's final database with the grid removed and built again by
``pdn.tcl``, ``pdngen`` and ``post_pdn.tcl``, and then the sign-off's own IR scripts. The same steps with the old
scripts gave 11.291 mV, 8.980 mV and 9.246 mV, exactly the sign-off's. The real floorplan stage with the new
scripts gives the same shape counts. Drop at peak power, in % of 0.7 V:

.. list-table::
   :header-rows: 1

   * - rail
     - signoff-clean-3
     - new grid
     - new grid, with SRAM power
   * - VDD
     - 1.283
     - 1.283
     - 1.534
   * - VSS
     - 1.613 (at ``u_mac``)
     - 1.172 (at a tag macro; ``u_mac`` 0.83)
     - 1.409
   * - VDD_MAC
     - 1.321
     - 0.973
     - 0.973

The SRAM power is ``power.macro_mw`` from the workload run's access rates (design review F4), 1.314 mW for each
64x256 macro and 0.524 mW for each 64x28, on top of the kit's Liberty, which already charges every SRAM 2.42 mW
on its clock pin and 0.13 mW of leakage. With both levels added at 1.25 times the power, VDD comes to 1.92%,
VDD_MAC to 1.41% and VSS to 1.95% against 3%. These are estimates on a layout whose grid was replaced after
routing: no route, DRC, LVS or sign-off has run on a top built with the new grid.
