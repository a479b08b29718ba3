handoff-1: the hand-off views of the clean run, written again and read back
===========================================================================

``make handoff`` ran on copies of the final databases, views and sign-off reports of signoff-clean-3 start 12
(commit 12b85a3), at 4 threads, with ``-o`` on both levels' ``final.done`` so that make built nothing before the
views. It wrote the top's abstract and timing models again, the constraints of every mode of both levels in
sessions of their own (``flow/common/mode_sdc.tcl``), and then ran the new read-back, ``make handoff-check``. The
abstract and the three timing models of the top came out equal to the clean run's byte for byte.

Read-back
---------

sta read each level's netlist, SPEF and SDC from the hand-off folder alone, with the partition's timing model
at the top, in 15 sessions (every mode at slow, typical and fast). No SDC command gave a message, no endpoint
was unconstrained, no register pin was without a clock, and every net with a load had parasitics (the 244
unannotated drivers of the partition are the tree's dummy loads, which drive nothing). The setup and hold slack
against the figures of sign-off's own runs:

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 16 16 16 14

   * - level
     - mode
     - corner
     - setup, read back
     - setup, sign-off
     - hold, read back
     - hold, sign-off
   * - kabru_mte
     - func
     - SS
     - -60.9 ps (613)
     - -60.9 ps
     - +29.1 ps
     - +29.1 ps
   * - kabru_mte
     - func
     - TT
     - +117.2 ps
     - +116.7 ps
     - +14.5 ps
     - +14.5 ps
   * - kabru_mte
     - func
     - FF
     - +171.5 ps
     - +170.3 ps
     - +1.7 ps
     - +4.1 ps
   * - kabru_mte
     - scan_shift
     - SS
     - +4988.9 ps
     - +4988.9 ps
     - +19.0 ps
     - +19.0 ps
   * - kabru_mte
     - scan_shift
     - TT
     - +5260.7 ps
     - +5259.8 ps
     - +4.2 ps
     - +4.9 ps
   * - kabru_mte
     - scan_shift
     - FF
     - +5400.6 ps
     - +5399.1 ps
     - -6.4 ps (10)
     - -5.2 ps (8)
   * - kabru_mac
     - func
     - SS / FF
     - +119.0 / +442.8 ps
     - +119.0 / +442.9 ps
     - +32.6 / +10.2 ps
     - +32.6 / +10.2 ps

func_macoff reads as func, and the partition's scan_shift and TT figures agree within 0.1 ps. The hand-off SDC
takes the reference register of its port delays at SS, where it is the register that sign-off picks
(``u_core.u_line_buffer.st_mac[2]`` for ``clk`` in func). Sign-off picks it again at each corner, which moves the
port paths at TT and FF by up to 2.4 ps, the func hold at FF the most.

openroad read both abstracts and KLayout both GDS::

    LEF kabru_mte macro kabru_mte class BLOCK size 210.006 x 272.160 um
    LEF kabru_mte supply VDD POWER 42 shapes on M9
    LEF kabru_mte supply VSS GROUND 41 shapes on M9
    LEF kabru_mte supply VDD_MAC POWER 15 shapes on M9
    LEF kabru_mte 1321 signal pins: M4 597, M5 76, M6 594, M7 54
    LEF kabru_mte 32 of 35 bumps land on M9 pins of their own net
    LEF kabru_mac supply VSS GROUND 26 shapes on M7
    LEF kabru_mac supply VDD_MAC POWER 26 shapes on M7
    LEF kabru_mac 337 signal pins: M5 337
    GDS kabru_mte top cell kabru_mte, 264 cells, 46 layers (...), box (0, 0) to (210.006, 272.16) um
    GDS kabru_mte holds kabru_mac 114.804 x 90.180 um with 420556 shapes and 566695 instances
    GDS kabru_mac top cell kabru_mac, 185 cells, 36 layers (...), box (0, 0) to (114.804, 90.18) um
    FAIL handoff-check kabru_mte.lef bump BF3 (105.003, 216.08) finds no VSS pin on M9 under its pad
    FAIL handoff-check kabru_mte.lef bump BG2 (65.003, 256.08) finds no VSS pin on M9 under its pad
    FAIL handoff-check kabru_mte.lef bump BG4 (145.003, 256.08) finds no VSS pin on M9 under its pad

The timing models' pins, the netlists' ports and the pin orders agree with the abstracts. The models list VDD,
VSS and VDD_MAC as plain inputs, and their clock tree path of ``clk`` at slow runs from 228.2 to 297.7 ps at the
top and from 156.3 to 181.2 ps in the partition (rise edge).

VSS pins over the partition
---------------------------

write_abstract_lef makes pins of a net's block pins only. pdngen gives pins to the core grid's M9 straps (``-pins
{M9}``), and ``post_pdn.tcl`` makes the partition grid's M9 VDD_MAC straps pins itself, but nothing made pins of
that grid's M9 VSS straps. The three VSS bumps over the partition therefore land on VSS metal that the abstract
shows as an obstruction, and a chip router cannot connect them. Sign-off's IR run feeds VSS at points under those
bumps, so its figures assume them.

``post_pdn.tcl`` now makes every M9 VSS strap inside the partition a VSS pin, in the way it already does for
VDD_MAC. Its new section, run on a copy of the clean run's final database before write_abstract_lef, gave 12 VSS
pins, and the check read the abstract so written::

    LEF kabru_mte supply VSS GROUND 53 shapes on M9
    LEF kabru_mte 35 of 35 bumps land on M9 pins of their own net
    PASS handoff-check 15 sta sessions on netlist, SPEF and SDC of 2 levels at 3 corners, 2 abstracts with their pin orders, 6 timing models and 2 GDS

The power grid step of the floorplan, run again with the new hook and the grid of 131045f (M8 every 10 um over
the partition) from the clean run's ``2_3_floorplan_tapcell.odb`` in a work folder of its own, printed::

    VSS bridges between the core grid and the partition grid: 24
    VSS straps carried to the partition's north edge: 6
    VSS pins on the partition grid's M9 straps: 12

and the abstract written from its database had 53 VSS shapes, with 35 of 35 bumps on pins of their net. With the
grid of signoff-clean-3 the same step had given 14 bridges and the same 12 pins.
The hook is part of the top's floorplan stamp, so the fix enters the views at the top's next floorplan. Until
then the hand-off of the clean run fails the read-back on these three bumps, which ``signoff/pending`` lists.

IR drop over both levels
------------------------

``make check-ir-budget`` on the sign-off reports of the clean run::

         rail      kabru_mte %  kabru_mac %    sum %  x1.25 %  limit %
         VDD            1.2829            -   1.2829    1.604      3.0
         VDD_MAC        1.3209       0.1557   1.4766    1.846      3.0
         VSS            1.6130       0.1479   1.7609    2.201      3.0
    PASS check-ir-budget static drop of both levels at 1.25 times the workload's power: VDD 1.604%, VDD_MAC 1.846%, VSS 2.201% (limit 3%)

Its selftest fails the check on ``tests/cases/ir_budget_over``, whose VDD_MAC drops add up to 3.125% at 1.25
times.

Not checked
-----------

- The UPF files and the scan chain lists are only checked to be present. No tool reads them in the read-back.
- The GDS is read for its cells, layers and outline, and is not compared with the abstract's pins.
- The new VSS pins have passed the power grid step alone, not yet a route or sign-off's LVS.
- ``make handoff-check`` has no selftest of its own.
