# kabru-mte

kabru-mte is the memory tagging and line-integrity engine for one LPDDR5X channel. It sits between the system
cache and the memory controller, checks a 4-bit color for every 16-byte granule against the pointer tag of each
request, and keeps a 64-bit keyed SHA-256 MAC for every line in a protected region. Colors and MACs live in memory
and are cached in a 16 KB metadata cache. The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V,
100 C), in two levels: the top `kabru_mte` on VDD, with 14 SRAM macros, and the hardened partition `kabru_mac`,
six MAC lanes on the switched supply VDD_MAC.

<img src="doc/images/kabru_mte_routed.png" alt="routed kabru_mte">

The picture is the routed top of run top-route-15 (commit a2e5d94, the RTL in the tree, drawn by
`make picture-top-final`):
`kabru_mac` at the north edge, the two line-buffer macros below it, the eight metadata data macros in two rows
8 um apart, and the stack of four tag macros. The logic cells are grey, and the signal wires of M2 to M7 have
one colour for each layer, without the supply grid. The placement, drawn by `make picture-top`, is in
`doc/images/kabru_mte_placed.png` with every cell coloured by its unit. The netlist is flat, so a cell without a
register's or macro's name takes the unit of the nearest one.

| target | required | measured | run, commit |
|---|---|---|---|
| clock | 1111 ps at SS, 0.63 V, 100 C, 33 ps setup uncertainty, 5% OCV | `kabru_mac` signed off at +119.0 ps setup and +9.9 ps hold. `kabru_mte` meets it in every mode: +11.8 ps setup at SS and +9.8 ps hold at FF (sign-off's timing, and flat over both levels), with no slew, routing or LVS fault | top-route-15, a2e5d94; mac-signoff-4 |
| tag-checked line rate on metadata hits | one line every 2 cycles | 2.00 cycles for READ and WRITE up to a memory latency of 28 edges from request to first response beat (2.055 and 2.110 at 29, with at most 16 requests awaiting their response); color updates: TAG_WRITE 2.00, WRITE_TAG 2.50 on consecutive lines and 3.00 on the rows of one data macro, since each closes acceptance for a cycle | bench-rates-2, fa20f1a; bench-rates-1, 67a885d |
| MAC-protected line rate | one line every 11 cycles | 11.00 cycles (reads, full-line and partial writes) | rtl-timing-1 bench, 5ab31e9; release-1, d8c9bf6 |
| tag-check verdict | at most 6 cycles after acceptance | every verdict on a metadata hit timed inside the RTL in all 12 bench runs, none exempt: 5151 verdicts, worst at the 6th edge after the last beat, with SRAM models of the kit's semantics and with holding models; the check fails on acceptance without the new conditions. Responses leave one cycle after the verdict stage, 7 edges after acceptance with nothing older | ci-33 `check-verdict-bound`, 5788e0c |
| lanes | 4 to 8, planned 6 | 6 | |
| instances | planned 38,000 in `kabru_mac` and 64,000 at the top (the first synthesis; the requirements estimated 50,000 with 28,000 in the lanes) | after synthesis 37,213 in `kabru_mac` and 73,382 at the top; 121,204 cells in both final netlists | top-route-15, a2e5d94 |
| starting utilization | 53% | 54.9% by the plan's count at the floorplan, 57.8% final (64.1% and 66.3% as the tools count at the top with `kabru_mac` as a box, 54.3% and 58.4% in `kabru_mac`) (open: 0.9 points over the 1-point band) | top-route-15, a2e5d94 |
| outline | about 1.3 times as tall as wide | die 210.006 x 272.16 um, `kabru_mac` 114.804 x 90.18 um, fixed at RTL freeze | top-place-7, 49f0aad |
| SLVT share | at most 35% of cells | 14.1% of 121,204 cells in both final netlists (11.6% at the top, 19.2% in `kabru_mac`) | top-route-15, a2e5d94 |
| port budgets | SC 445 ps, MC 555 ps, AXI4-Lite 1,000 ps outside | held by the SDC; the sdc, constrained and exceptions checks pass at both levels, and flat timing finds 141.2 ps of setup and 44.7 ps of hold or more on the paths across the partition's edge | release-1, d8c9bf6 |
| insertion delay and skew | `clk` 350 ps, `cfg_clk` 420 ps, skew 80 ps | over both levels at SS, final: `clk` 235.4 to 339.6 ps (mean 266.7), skew 104.2 ps (open: 24.2 ps over); `cfg_clk` 235.4 to 282.2 ps, skew 46.8 ps; worst clock slew 145.3 ps. Routed RTL in the tree, before its ECO: `clk` 257.6 to 305.7 ps, skew 48.1 ps; `cfg_clk` 247.2 to 292.1 ps, skew 45.0 ps | top-route-15 `check-clock-tree`, a2e5d94; top-route-19 `check-clock-tree` before ECO, acee1d8 |
| static IR drop | at most 3% on VDD and VDD_MAC at 1.25 times peak power | the top's VDD 1.542%, VSS 1.416%, VDD_MAC 0.956% against its 1.6% share, `kabru_mac` VDD_MAC 0.153% and VSS 0.145% against its 0.8%; both levels added at 1.25 times: VDD 1.93%, VDD_MAC 1.39%, VSS 1.95% against 3% (`make check-ir-budget`), with each SRAM's power set from its access rate | release-1, d8c9bf6 |
| clamps | every lane output clamped in the final netlist | 71 of 71 clamped in the final top netlist, checked against the UPF, the nearest clamp 4.05 um outside the partition | top-route-15, a2e5d94 |
| power cycle | four-state gate-level power-off and power-on with no unknown in always-on logic | final netlist of the RTL before K6: open, with SRAM models of the kit's semantics 20 unknown bits in the memory link's request data registers. Routed netlist of the RTL in the tree, before its ECO: no unknown in 12,574 always-on flop and SRAM output bits, 71 clamps and 12 control outputs, with both SRAM model sets | top-route-15, a2e5d94; top-route-19 before ECO, acee1d8 |
| scan | chains within a domain, none ending on a synchronizer | 4 VDD chains of 2,474 flops, 4 VDD_MAC chains of 1,395, shifted end to end in simulation of both final netlists with both SRAM model sets | top-route-15, a2e5d94 |
| coverage | 90% of lines and branches | `kabru_mte` 99.65% and 99.44% (two exclusions with reasons), `kabru_mac` 100% | ci-33, 5788e0c |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 in control logic (survivor 14 cannot be seen at the ports, see Status), `kabru_mac` 30 and 17 | ci-33, 5788e0c |

The top's figures rest on its extracted wires, and on the kit's fakeram views, which have one timing table for
every corner.

## Status

The RTL in the tree is release 1.0's (commit d8c9bf6) with the timing revision T2 and the mends K1 to K6 of the
design review. The bench, coverage, mutants and the verdict-bound check pass on it with SRAM models of the kit's
semantics and with holding models (ci-33, commit 5788e0c).

- `kabru_mac` is **signed off**: SIGNOFF PASS, 27 checks, +119.0 ps setup and +9.9 ps hold (mac-signoff-4). A
  rebuild from an empty build folder ended its flow at the same slack (top-route-19).
- `kabru_mte` is **not signed off**. The last complete layout of the top is top-route-15 (commit a2e5d94), whose
  RTL is the tree's without the mend K6. The table's top figures are of it or of release-1, as each row says.
  The layout of the RTL in the tree, top-route-19 (commit acee1d8), is routed and not complete: before its ECO it
  misses setup by 90.3 ps at SS and meets hold by 5.8 ps at FF, with 164 detailed route faults, and the project's
  clock-tree check on the flow's extraction gives 48.1 ps of `clk` skew, within the target. The gate-level reset, power-cycle and scan-shift checks pass on its
  routed netlist with both SRAM model sets. Its ECO repaired timing (+10.46 ps setup, +10.00 ps hold in its
  session), but the global route of the ECO's nets ended with 144 overflowed edges and stopped the stage, so
  its GDS and sign-off have not run (`runs/top-route-19.rst`).

Closed: the specification, interface, integration notes (with release-1's layout figures) and design review;
the Murphi models (`make model`); the RTL of both levels; the bench with 12 runs on SRAM models of the kit's
semantics, every run again with holding models, coverage and mutants on both levels, and the verdict-bound check
with its selftests; `kabru_mac` to GDS and signed off, with its hand-off views; the UPF of both levels; `make ci`
(last run ci-35, commit cf9bbcd). The ECO is one scripted stage of the flow (`flow/common/eco*.tcl`), run on
every layout, and no ECO script or metal-change patch of an earlier layout is kept.

Open, each with its figure and cause in `signoff/pending` where sign-off or a project check measures it:

- The layout of the tree's RTL (the ECO's route, GDS), its sign-off with `--record`, the IR budget over both levels, the
  clamp, reset, power-cycle and scan-shift simulations, the hand-off read-back, and the integration notes'
  layout figures, which are release-1's.
- On top-route-15: `clk` skew 104.2 ps against 80 ps and port skew 79.3 ps against 55.6 ps; the four-state
  reset and power-cycle checks fail with SRAM models of the kit's semantics on the memory link's request data
  registers, the fault that K6 mends (top-route-19's routed netlist passes both).
- The channels beside the metadata macros are near their routing capacity: the K6 netlist's global route needs
  49 congestion iterations (1 h 34 min) on the floorplan where top-route-15's needed 15, and the ECO's route
  of 686 nets overflowed 144 edges around the routed wires (top-route-19). No margin has been made for it.
- Starting utilization 54.9% by the plan's count against 53% +/- 1, on the outline fixed at RTL freeze; the
  floorplan check in CI reports it as listed while the pending row gives that figure.
- SRAM power is counted twice in the IR analysis: the kit's fakeram Liberty charges every macro 2.42 mW on its
  clock pin whether accessed or not, and `power.macro_mw` adds 3 mW times the access rate on top, as the
  specification's power section states.
- Global route's timing repair keeps `-max_iterations 170`, since without it OpenROAD crashed in pin access
  (signoff-clean-3); the cause of that crash was not found. A top build takes five to nine hours on this
  machine, and only one runs at a time.
- Mutant 14 of the sign-off draw (`scan_mode` stuck at 0 in the result clamp's enable) survives. It acts only
  while `scan_mode` is 1 and the sequencer is outside ON and DRAIN, where every clamped lane output is 0 or
  unread under legal input, so no bench case at the ports can catch it.
- Weaknesses found by review and not tested further: a response beat no longer holds its line-buffer macro, so
  under back-pressure on both links it can lose the macro to writes and wait longer, and its rereads add SRAM
  accesses; while the key copy is stale, a due second beat is taken only every other cycle; no directed case
  covers mixed traffic at memory latencies of 60 to 220 cycles for the 16-request limit; in scan mode with
  traffic, a power fault or reset lets frozen lane outputs through the open clamps into the core.

## Use

The project needs the `signoff` command of this machine (its sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang), Verilator, Icarus Verilog (the project's
gate-level checks), Python 3, with KLayout's Python module and NumPy for the pictures (`PYTHON_EXE`, default
`python3`), and, for `make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks on both levels, the verdict-bound check and the bench selftests, the top through global placement on the partition's abstract, the early sign-off run of both levels and the floorplan check |
| `make signoff` | both levels rebuilt to GDS where their inputs changed, ECOs included, the sign-off command on each, its release bars (`--release`) on each level whose sign-off passed, the project's own checks and their selftests, and the hand-off views in `build/handoff/` |
| `make final-mac`, `make final-top` | each level through routing, ECO and GDS (`NUM_CORES`, default 4); `place-*`, `cts-*`, `route-*` and `eco-*` stop earlier |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode, UPF, pin order and scan chains of both levels, the top's bump map, then `make handoff-check`, which reads each view back in sta, OpenROAD and KLayout |
| `make early-mac`, `make early-top` | `signoff run --early` on the placed database |
| `make check-floorplan-top` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed top |
| `make check-verdict-bound` | every bench run on the RTL with an assertion bound into the design on each verdict of a color lookup that hits, its latency histogram, and a count of the abort pulses that meet a held MAC verdict leaving the reorder stage, which run power must reach |
| `make model` | the Murphi models and their failing variants (outside CI) |

`.ci/run` calls `make ci`. Build results go to `build/`, which may be a link to a cache folder.

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench, the verdict-bound checker bound into the RTL (`tb/bound/`), the unit bench of the lanes, the fakeram and cell models, and the gate-level bench (`tb/gate/`) |
| `model/` | the Python reference model, the vector generators and the Murphi models |
| `tests/cases/` | generated vectors and bad inputs for the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow configuration and hooks (floorplan, power grid, scan swap and stitch, clock tree), the bump map |
| `scripts/` | the project's own checks: floorplan, clamps, pin order, flat timing and clock tree, utilization, SLVT share, the verdict bound on the RTL, the IR drop of both levels, the hand-off read-back, and the gate-level scan-shift, reset and power-cycle simulations |
| `upf/` | the power intent of both levels |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the runs table and a record of each deciding run |
