kabru-mte integration notes
===========================

The chip places four copies of ``kabru_mte``, one per LPDDR5X channel, each between the system cache and its
memory controller. Each copy is one hard block of 210.006 um by 272.16 um with the partition ``kabru_mac`` inside
it, and is delivered as the views below. The interface specification gives what is seen at the ports and
registers, and the specification gives the floorplan, clocking and power plan from which these notes are drawn.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``. The chip needs only the top's, since
the top's GDS holds the partition's.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``kabru_mte.gds``
     - the layout, with the partition's layout merged in place of its abstract
   * - ``kabru_mte.lef``
     - the abstract: outline, signal pins on M4 to M7, VDD and VSS pins on the M9 straps, VDD_MAC pins on the M9
       straps over the partition, and obstructions
   * - ``kabru_mte_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the timing model of each corner, each written in an openroad session of its own
   * - ``kabru_mte.v``, ``kabru_mte.spef``
     - the final netlist and its extracted wires
   * - ``kabru_mte_func.sdc``, ``_func_macoff.sdc``, ``_scan_shift.sdc``
     - the constraints of each mode
   * - ``kabru_mte.upf``
     - the power intent of both domains
   * - ``kabru_mte_pins.csv``
     - the pin order: every signal pin with its side, order, direction, layer and place
   * - ``kabru_mte_bumps.csv``, ``kabru_mte_bumps.txt``
     - the bump map: the 35 bumps of the 40 um array with their nets, as a list and as a grid

Supplies
--------

- VDD feeds everything but the lanes, the 14 SRAMs included. VDD_MAC feeds the lanes only and is switched by the
  PMIC. VSS is common. Both supplies run at the same voltage, so the block has no level shifters.
- The bumps over the partition carry VDD_MAC and VSS, and the rest VDD and VSS, as on a chessboard. Each bump must
  land on the M9 straps of its net under its 16 um pad: the VDD straps 2.5 um and 7.5 um either side of a VDD
  bump's centre, the VSS straps on a VSS bump's centre and 5 um either side (over the partition on its centre
  alone), and the VDD_MAC strap 6 um east of a VDD_MAC bump's centre.
- The static drop limit of 3% at 1.25 times the peak-workload power is shared between the levels: 2.4% at the
  peak workload, 1.6% at the top and 0.8% in the partition. It counts from feed points on the M9 straps under
  the bumps, which the top's sign-off configuration lists, so drop in the bumps and the package is outside it.
- The PMIC handshake is ``pwr_mac_req`` out and ``pwr_mac_ack`` in, four-phase, with the acknowledge
  synchronized inside. The PMIC must keep VDD_MAC on while ``pwr_mac_ack`` is high.

Clocks and timing
-----------------

- ``clk`` is the only clock input, 900 MHz. ``cfg_clk`` is made inside by a clock gate, so the AXI4-Lite master
  completes a handshake only in a ``clk`` cycle in which ``cfg_phase`` is high.
- The block's trees are built to reach every register, the partition's included, at most 350 ps after the
  ``clk`` pin at SS (``cfg_clk`` 420 ps), with at most 80 ps of skew, so that the chip can balance the block with
  the system cache and the memory controller. The README gives the latest measured figures.
- Port budgets outside the block: 445 ps on the ``sc_`` link, 555 ps on the ``mc_`` link and 1000 ps on the
  AXI4-Lite channels and ``cfg_irq``, counted from the mean clock arrival at the port registers. Inputs are
  constrained as driven by a BUFx2 and outputs as loaded with 10 fF.
- The resets ``rst_n`` and ``rst_cfg_n`` are asynchronous and need at least 8 ``clk`` cycles, both together at
  power-up. The system cache and the memory controller are reset with ``rst_n``.

Test
----

Eight scan chains: 0 to 3 on VDD in the top, 4 to 7 on VDD_MAC in the partition, leaving through clamps. The test
program powers the lanes before it raises ``scan_mode``, and shifts at 100 MHz with both resets held high. The
interface specification's scan section gives the rest.

Caveats
-------

- The top is not signed off yet. ``signoff/pending`` lists each open item with its figure.
- The SRAMs are the kit's fakeram views, with one timing table for every corner, so the block's timing figures
  around them are estimates.
