kabru-mte integration notes
===========================

The chip places four copies of ``kabru_mte``, one per LPDDR5X channel, each between the system cache and its
memory controller. Each copy is one hard block of 210.006 um by 272.16 um that holds the lane partition
``kabru_mac`` (114.804 um by 90.18 um) at its north edge. These notes give what the chip team needs to supply,
clock, constrain, connect and test the block. What is seen at the ports and registers is specified in the
kabru-mte interface, and the reasons behind the figures are in the kabru-mte specification. Each figure names the
run that measured it.

The layout figures below come from run release-1, the build of release 1.0 (commit d8c9bf6). ``kabru_mac`` is
signed off in it (+119.0 ps setup, +9.9 ps hold, release bars passed). The top is not signed off, and `Known
limitations`_ lists what is open. The RTL in the tree adds the design review's mends K1 to K6. The last complete
layout of the top is of commit a2e5d94 (run top-route-15, the RTL before K6), and no layout of the RTL in the
tree has been completed, so its layout figures are not given here.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - supply
     - feeds
     - bumps
     - pins in the abstract
   * - VDD
     - everything but the lanes, the 14 SRAMs included
     - 15
     - M9 straps 1.5 um wide every 5 um, outside the partition
   * - VDD_MAC
     - the six MAC lanes in ``kabru_mac``, switched by the PMIC
     - 3
     - M9 straps 2.0 um wide every 20 um over the partition
   * - VSS
     - both domains
     - 17
     - M9 straps of both grids

- VDD and VDD_MAC run at the same voltage, so the block has no level shifters. The timing models are
  characterized at 0.63 V, 0.70 V and 0.77 V (see `Hand-off views`_). VDD_MAC enters as a supply port, and the
  block holds no power switch.
- The bump array has a 40 um pitch and 16 um pads, 5 columns by 7 rows centred on the die, the first bump at
  (25.003, 16.08) um from the lower-left corner. ``kabru_mte_bumps.csv`` lists the 35 bumps with their nets and
  ``kabru_mte_bumps.txt`` draws them as a grid. The six bumps over the partition (rows BF and BG, columns 2 to 4)
  carry VDD_MAC and VSS, and the rest carry VDD and VSS as on a chessboard.
- Each bump lands on the M9 straps of its own net under its pad. VDD straps lie 2.5 um and 7.5 um either side of a
  VDD bump's centre, VSS straps on a VSS bump's centre and 5 um either side (over the partition on its centre
  alone), and the VDD_MAC strap 6 um east of a VDD_MAC bump's centre.
- M8 and M9 carry supply only. Signals use M2 to M7 at the top and M2 to M6 in the partition.

The static drop limit is 3% at 1.25 times the peak-workload power, divided between the levels because their drops
add. At the workload's own power the top gets 1.6% and ``kabru_mac`` 0.8% (the kabru-mte specification, Power
grid and IR drop). Sign-off feeds the grid at points on the M9 straps under the bumps, so drop in the bumps and
the package is outside the limit. ``make check-ir-budget`` scales each level's sign-off drop by 1.25 and adds
the levels per rail.

.. list-table:: Static drop, release-1
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - rail
     - ``kabru_mte``
     - ``kabru_mac``
     - sum at 1.25 times
     - limit
   * - VDD
     - 1.542%
     - (no VDD)
     - 1.927%
     - 3%
   * - VDD_MAC
     - 0.956%
     - 0.153%
     - 1.386%
     - 3%
   * - VSS
     - 1.416%
     - 0.145%
     - 1.951%
     - 3%

Every rail meets the limit over both levels, and each level meets its own share in run release-1. The top drops
1.542% on VDD, 1.416% on VSS and 0.956% on VDD_MAC against its 1.6%, and ``kabru_mac`` 0.153% on VDD_MAC and
0.145% on VSS against its 0.8%. Sign-off's ir group passes 3 of 3 on that layout at 104.6 mW, with the SRAMs'
access power set from their measured access rates.

Lane power sequence
-------------------

The PMIC switches VDD_MAC on request of the block's power sequencer, with a four-phase handshake on
``pwr_mac_req`` (out) and ``pwr_mac_ack`` (in). The acknowledge is asynchronous and passes a two-flop
synchronizer on ``clk``, which adds two or three cycles. Software asks for the lanes with PWR_CTRL.MAC_ON and
reads PWR_STATUS (the kabru-mte interface, Registers and Power sequencer). The PMIC must follow these rules.

- Raise ``pwr_mac_ack`` only once VDD_MAC is good after ``pwr_mac_req`` has risen, and lower it only once VDD_MAC
  is off after ``pwr_mac_req`` has fallen.
- Keep VDD_MAC on while ``pwr_mac_ack`` is high.
- Raise ``pwr_mac_ack`` so that the sequencer sees it through the synchronizer within PWR_TIMEOUT + 1 ``clk``
  cycles of the rise of ``pwr_mac_req``, that is at least 3 cycles earlier at the pin. The reset value of 0x400
  leaves 1,022 cycles, 1.14 us at 900 MHz, and software can set up to 65,535. A later acknowledge is a power
  fault, and the request is dropped.
- The fall of ``pwr_mac_ack`` has no time limit. The sequencer waits for it, and starts the next power-up only
  once it has seen the acknowledge low.

.. list-table:: Power-up, after MAC_ON is written 1
   :header-rows: 1
   :widths: 18 12 12 14 14 30

   * - state
     - req
     - clamps
     - lane clock
     - lane reset
     - length
   * - WAIT_ACK_LOW
     - 0
     - closed
     - off
     - held
     - until the acknowledge is seen low
   * - WAIT_ACK_HIGH
     - 1
     - closed
     - off
     - held
     - until the acknowledge is seen high, at most PWR_TIMEOUT + 1 cycles
   * - CLOCK_ON
     - 1
     - closed
     - on
     - held
     - 8 cycles
   * - RELEASE
     - 1
     - closed
     - on
     - released
     - 4 cycles
   * - ON
     - 1
     - open
     - on
     - released
     - until MAC_ON is written 0

The clamps open, and the lanes take MAC requests, at the 15th or 16th ``clk`` edge after the acknowledge rises
at the pin.

Power-down starts when MAC_ON is written 0 in ON. In DRAIN new MAC requests are answered with INTEGRITY_FAULT,
while the open ones finish. DRAIN lasts at least 5 cycles, and as long as a MAC request is open or a lane is busy.
Then, at one edge, the clamps close, the lane clock stops, the lane reset is asserted and ``pwr_mac_req`` falls
(WAIT_ACK_FALL). The sequencer returns to OFF once the acknowledge is low.

A PMIC that has to remove VDD_MAC unasked lowers ``pwr_mac_ack`` first. The sequencer then closes the clamps at
the third or fourth ``clk`` edge after the pin falls, so VDD_MAC must stay good for at least 4 cycles (4.4 ns)
after the fall. This figure follows from the synchronizer and the sequencer's register and is not covered by a
test. Every open MAC request is then answered with INTEGRITY_FAULT, PWR_STATUS.FAULT is set and ``cfg_irq``
rises if PWR_IRQ_EN is set. The lanes stay off until MAC_ON has been 0 since the fault and is 1.

While ``scan_mode`` is 1, ``pwr_mac_req`` is held high and the clamps open, whatever the sequencer's state.

Clocks
------

``clk`` is the only clock input, 900 MHz (1,111 ps) in function and 100 MHz in scan shift. ``cfg_clk`` is made
inside by a clock gate that passes every second ``clk`` pulse, and clocks the AXI4-Lite slave and the register
file. In scan shift both clock gates are held open, so every register shifts on ``clk``. The block is timed with
33 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation.

The trees are built to balance the block with the system cache and the memory controller. Their caps are 350 ps
for ``clk``, the partition's registers included, and 420 ps for ``cfg_clk``, with 80 ps of skew, at SS. The
chip should balance on the mean register arrival, because the port budgets count from it.

.. list-table:: Register clock arrival after the ``clk`` pin, func mode, release-1 (check-clock-tree)
   :header-rows: 1
   :widths: 14 10 12 12 12 12 28

   * - clock
     - corner
     - min
     - mean
     - max
     - skew
     - note
   * - ``clk``
     - SS
     - 237.3 ps
     - 268.7 ps
     - 302.9 ps
     - 65.6 ps
     - 14,707 sinks, partition's registers by 302.9 ps
   * - ``clk``
     - FF
     - 157.5 ps
     - 179.0 ps
     - 214.5 ps
     - 57.0 ps
     - partition's registers by 197.3 ps
   * - ``cfg_clk``
     - SS
     - 214.0 ps
     - 232.9 ps
     - 248.9 ps
     - 34.9 ps
     - 782 sinks
   * - ``cfg_clk``
     - FF
     - 136.8 ps
     - 158.3 ps
     - 177.8 ps
     - 41.0 ps
     -

The timing models carry the built tree as the clock tree path of ``clk``, rise edge: 208.9 to 280.7 ps at slow,
166.0 to 231.5 ps at typical and 143.7 to 208.0 ps at fast (the hand-off models of release-1). The clock-pin
slew is at most 26.5 ps at TT, against the 60 ps that sign-off allows (release-1).

Port budgets
------------

The budgets below are the delays outside the block. Each counts from the mean clock arrival at the port
registers, so the insertion delay is not taken from them. The hand-off SDC names a register near that mean as
the reference pin of each port delay. The inside figures are what is left after the 33 ps of setup uncertainty.
Inputs are driven by a BUFx2_ASAP7_75t_R and outputs are loaded with 10 fF. The minimum delay is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - ports
     - clock
     - outside
     - inside
   * - ``sc_*``
     - ``clk``
     - 445 ps
     - 633 ps
   * - ``mc_*``
     - ``clk``
     - 555 ps
     - 523 ps
   * - AXI4-Lite channels, ``cfg_irq``
     - ``cfg_clk``
     - 1,000 ps
     - 1,189 ps
   * - ``cfg_phase``, ``pwr_mac_req``, ``scan_*``
     - ``clk``
     - 445 ps (40%)
     - 633 ps
   * - ``rst_n``, ``pwr_mac_ack``
     - asynchronous
     - 0 ps at the pin
     - every path from the pin within 1,111 ps, an output's own budget included
   * - ``rst_cfg_n``
     - asynchronous
     - 0 ps at the pin
     - every path from the pin within 2,222 ps
   * - every clocked port in scan shift
     - ``clk`` at 10 ns
     - 4,000 ps
     -

The bounds on the asynchronous inputs make the ports close within the cycle in which a reset pin falls.
Between the top and the partition, flat timing over both levels meets with 141.2 ps of setup and 44.7 ps of hold
or more (release-1).

AXI4-Lite master
----------------

``cfg_phase`` is a ``clk`` register that is high in each ``clk`` cycle that ends on a ``cfg_clk`` rising edge,
every other cycle in normal operation. The master runs on ``clk`` and samples the slave's outputs, and changes
its own, only at an edge that ends a cycle with ``cfg_phase`` high. A transfer happens at such an edge when valid
and ready are both high. The block alone knows which ``clk`` edges are ``cfg_clk`` edges, so a master that ignores
``cfg_phase`` loses or repeats transfers. While both resets are asserted ``cfg_phase`` is high in every cycle,
and a reset of one domain alone does not move it. The kabru-mte interface, AXI4-Lite rules, gives the write and
read sequences.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - reset
     - domain
     - minimum length
     - ports closed while asserted
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - ``sc_req_ready``, ``sc_rsp_valid``, ``mc_req_valid``, ``mc_rsp_ready``
   * - ``rst_cfg_n``
     - ``cfg_clk``
     - 8 ``clk`` cycles
     - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``

- Both resets are active low, asserted and released asynchronously, and synchronized inside. The ports close as
  soon as the pin falls.
- At power-up both resets are asserted together for at least 8 ``clk`` cycles with ``clk`` running.
- The system cache and the memory controller are reset with ``rst_n``. The memory controller must not deliver a
  response after ``rst_n`` to a request issued before it.
- ``rst_n`` loses the dirty metadata lines and powers the lanes down with ``pwr_mac_req`` low. ``rst_cfg_n``
  clears MAC_ON, which powers them down through DRAIN. The kabru-mte interface, Resets, gives the effect of each
  reset on its own.

Scan
----

.. list-table:: Chains of release-1
   :header-rows: 1
   :widths: 14 18 16 52

   * - chain
     - domain
     - flops
     - scan_out
   * - 0, 1, 2
     - VDD
     - 2,473 each
     - inverted
   * - 3
     - VDD
     - 2,470
     - not inverted
   * - 4 to 7
     - VDD_MAC
     - 1,395 each
     - inverted, through a clamp

- Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
  ``scan_out[7:0]`` sit at the west end of the south edge.
- Every scan flop is an SDFH, which has only an inverting output, so a chain of odd length delivers its pattern
  inverted. The chains are stitched by location in every build, the top's then ordered by clock leaf once its
  tree is built, and ``kabru_mte_scan_chains.txt`` and ``kabru_mac_scan_chains.txt`` list their flops in shift
  order (the partition's chains 0 to 3 are the block's
  4 to 7).
- Shift mode has ``scan_en`` and ``scan_mode`` at 1 and shifts at 100 MHz, with ``rst_n`` and ``rst_cfg_n`` held
  high.
- The test program powers the lanes (MAC_ON = 1, then PWR_STATUS.STATE = ON) before it raises ``scan_mode``.
  While ``scan_mode`` is 1 the clamps are held open and ``pwr_mac_req`` high, so the PMIC keeps VDD_MAC on.
- Both reset synchronizers and the ``pwr_mac_ack`` synchronizer are not scanned.
- ``scan_out`` has no defined value while ``scan_en`` is 0.
- The shift simulation of both final netlists passed every chain end to end in 2,873 cycles at 10 ns
  (release-1).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, with these notes as its README, and ends
with ``make handoff-check``, which reads every view back. The chip places the top alone. Its GDS holds the
partition's layout and its timing models cover the partition, so the partition's views serve only to time or
simulate the block flat, where ``u_mac`` takes the partition's netlist.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file, for ``kabru_mte`` and ``kabru_mac``
     - content
   * - ``LEVEL.gds``
     - the layout. The top's has the partition's layout merged in place of its abstract
   * - ``LEVEL.lef``
     - the abstract: outline, signal pins, supply pins and obstructions. The top's signal pins are on M4 to M7
       and its supply pins on M9, the partition's signal pins on M5 and its supply pins on M7
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the timing model of each corner, each written in an openroad session of its own from the final database
       and its extracted wires, with the clock latency of the built tree
   * - ``LEVEL.v``, ``LEVEL.spef``
     - the final netlist and its extracted wires
   * - ``LEVEL_MODE.sdc``
     - the constraints of each mode (``kabru_mte``: func, func_macoff, scan_shift; ``kabru_mac``: func,
       scan_shift), as sign-off reads them, with every value written as a number and nothing sourced
   * - ``LEVEL.upf``
     - the power intent
   * - ``LEVEL_pins.csv``
     - the pin order: every signal pin with its side, order, direction, layer and place
   * - ``LEVEL_scan_chains.txt``
     - the scan chains, flop by flop in shift order
   * - ``kabru_mte_bumps.csv``, ``kabru_mte_bumps.txt``
     - the bump map

.. list-table:: Corners of the timing models
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - view
     - corner
     - supply
     - temperature
     - use
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup, the corner of the 900 MHz target
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - power and IR drop
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold

- The kit has one set of extraction rules, so each level has one SPEF, which serves every corner. It is given
  once and not copied under corner names, since three copies would suggest three extractions.
- Each SDC is written at the slow corner, so the reference register of its port delays is the one nearest the
  mean arrival at SS. Sign-off picks that register again at each corner, so at TT and FF the hand-off SDC can
  differ from sign-off by a few picoseconds on the port paths.
- In release-1 the read-back in sta gave sign-off's worst setup at SS and worst hold at FF: at the top -58.5 ps
  setup on 131 endpoints in func and func_macoff and +10.1 ps hold, in ``kabru_mac`` +119.0 ps and +9.9 ps. The
  other corners were not compared with sign-off's. The abstract of the top has all 35 bumps on M9 pins of their own net. No SDC command gave a message
  and no endpoint was unconstrained (handoff-check). In handoff-1, on the views of signoff-clean-3, two hold
  figures of the top at FF read up to 2.4 ps worse in sta than in sign-off.

Known limitations
-----------------

The specification, Limitations, lists what the block does not do. In short: a partial MAC write does not check
the old MAC, metadata tables must not be written through the block while cached, a ``clk``-domain reset loses
color and MAC updates since the last flush, a power fault can leave a MAC write's line without its MAC, a changed
key does not recompute stored MACs, misaligned region bases are not reported, responses are in order so a slow
MAC request holds the later ones, and the throughput figures hold on metadata hits.

The implementation is open in these points (``signoff/pending``, release-1).

- The top misses setup by 58.5 ps at SS on 131 endpoints in func and func_macoff: the write strobe of the
  metadata cache into the write data of all eight data macros, the response order's head entry into the SC
  link's skid data, and the row select. Hold meets in every mode. Flat timing over both levels finds the same
  setup misses, and the paths across the partition's edge meet with 141.2 ps of setup and 44.7 ps of hold or
  more.
- 8 pins exceed the 320 ps slew limit at SS, 7 at TT and 35 at FF (worst 528.5 ps at SS).
- The top's route leaves one M6 short and one M2 spacing fault at the data macros' pin edges in the pair
  channels, so its GDS is not clean for LVS.
- The starting utilization is 54.8% by the plan's count, against 53% +/- 1.
- The SRAMs are the kit's fakeram views, with one timing table for every corner, so the timing around them, and
  SRAM power and IR drop, are estimates.
- The timing models list VDD, VSS and VDD_MAC as plain input pins without arcs, and give as area the sum of the
  cells' Liberty areas (31,990.9 um\ :sup:`2` at the top in the hand-off models of release-1), not
  the outline.
