# kabru-mte

kabru-mte is the memory tagging and line-integrity engine for one LPDDR5X channel. It sits between the system
cache and the memory controller, checks a 4-bit color for every 16-byte granule against the pointer tag of each
request, and keeps a 64-bit keyed SHA-256 MAC for every line in a protected region. Colors and MACs live in memory
and are cached in a 16 KB metadata cache. The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V,
100 C), in two levels: the top `kabru_mte` on VDD, with 14 SRAM macros, and the hardened partition `kabru_mac`,
six MAC lanes on the switched supply VDD_MAC.

<img src="doc/images/kabru_mte_routed.png" alt="routed kabru_mte">

The picture is the routed top of run release-1 (commit d8c9bf6, drawn by `make picture-top-final`):
`kabru_mac` at the north edge, the two line-buffer macros below it, the eight metadata data macros in two rows
8 um apart, and the stack of four tag macros. The logic cells are grey, and the signal wires of M2 to M7 have
one colour for each layer, without the supply grid. The placement, drawn by `make picture-top`, is in
`doc/images/kabru_mte_placed.png` with every cell coloured by its unit. The netlist is flat, so a cell without a
register's or macro's name takes the unit of the nearest one.

| target | required | measured | run, commit |
|---|---|---|---|
| clock | 1111 ps at SS, 0.63 V, 100 C, 33 ps setup uncertainty, 5% OCV | `kabru_mac` signed off at +119.0 ps setup and +9.9 ps hold. `kabru_mte` misses setup by 58.5 ps at SS on 131 endpoints in `func` and `func_macoff` (open); hold meets in every mode, +10.1 ps at FF | release-1, d8c9bf6 |
| tag-checked line rate on metadata hits | one line every 2 cycles | 2.00 cycles for READ and WRITE; color updates: TAG_WRITE 2.00, WRITE_TAG 2.50 on consecutive lines and 3.00 on the rows of one data macro, since each closes acceptance for a cycle | rtl-timing-1 bench, 5ab31e9; bench-rates-1, 67a885d; sign-off's bench in release-1 |
| MAC-protected line rate | one line every 11 cycles | 11.00 cycles (reads, full-line and partial writes) | rtl-timing-1 bench, 5ab31e9; release-1, d8c9bf6 |
| tag-check verdict | at most 6 cycles after acceptance | every verdict on a metadata hit timed inside the RTL in all 12 bench runs, none exempt: 4158 verdicts, worst at the 6th edge after the last beat; the check fails on acceptance without the new conditions. Responses leave one cycle after the verdict stage, 7 edges after acceptance with nothing older | release-1 `check-verdict-bound`, d8c9bf6 |
| lanes | 4 to 8, planned 6 | 6 | |
| instances | planned 38,000 in `kabru_mac` and 64,000 at the top (the first synthesis; the requirements estimated 50,000 with 28,000 in the lanes) | after synthesis 37,213 in `kabru_mac` and 72,474 at the top; 120,740 cells in both final netlists | release-1, d8c9bf6 |
| starting utilization | 53% | 54.8% by the plan's count at the floorplan, 57.8% final (64.1% and 66.4% as the tools count at the top with `kabru_mac` as a box, 54.3% and 58.4% in `kabru_mac`) (open: 0.8 points over the 1-point band) | release-1, d8c9bf6 |
| outline | about 1.3 times as tall as wide | die 210.006 x 272.16 um, `kabru_mac` 114.804 x 90.18 um, fixed at RTL freeze | top-place-7, 49f0aad |
| SLVT share | at most 35% of cells | 12.6% of 120,740 cells in both final netlists (9.4% at the top, 19.2% in `kabru_mac`) | release-1, d8c9bf6 |
| port budgets | SC 445 ps, MC 555 ps, AXI4-Lite 1,000 ps outside | held by the SDC; the sdc, constrained and exceptions checks pass at both levels, and flat timing finds 141.2 ps of setup and 44.7 ps of hold or more on the paths across the partition's edge | release-1, d8c9bf6 |
| insertion delay and skew | `clk` 350 ps, `cfg_clk` 420 ps, skew 80 ps | over both levels at SS: `clk` 237.3 to 302.9 ps (mean 268.7), skew 65.6 ps, the partition's registers by 302.9 ps; `cfg_clk` 214.0 to 248.9 ps, skew 34.9 ps. Clock-pin slew 26.5 ps at TT against sign-off's 60 ps | release-1, d8c9bf6 |
| static IR drop | at most 3% on VDD and VDD_MAC at 1.25 times peak power | the top's VDD 1.542%, VSS 1.416%, VDD_MAC 0.956% against its 1.6% share, `kabru_mac` VDD_MAC 0.153% and VSS 0.145% against its 0.8%; both levels added at 1.25 times: VDD 1.93%, VDD_MAC 1.39%, VSS 1.95% against 3% (`make check-ir-budget`), with each SRAM's power set from its access rate | release-1, d8c9bf6 |
| clamps | every lane output clamped in the final netlist | 71 of 71 clamped in the final top netlist, checked against the UPF, the nearest clamp 2.43 um outside the partition | release-1, d8c9bf6 |
| power cycle | four-state gate-level power-off and power-on with no unknown in always-on logic | no unknown in 12,567 always-on flop and SRAM output bits, 71 clamps and 12 control outputs over two power cycles, on both final netlists | release-1, d8c9bf6 |
| scan | chains within a domain, none ending on a synchronizer | 4 VDD chains of 2,470 to 2,473 flops, 4 VDD_MAC chains of 1,395, shifted end to end in simulation of both final netlists | release-1, d8c9bf6 |
| coverage | 90% of lines and branches | `kabru_mte` 99.5% and 99.3% (two exclusions with reasons), `kabru_mac` 100% | rtl-timing-1, 5ab31e9; rtl-closure-1, 5330904; mac-signoff-3, 7798ef8 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 18 (survivor 94 is caught by `make check-verdict-closure-selftest`; the same three survivors on the timing revision), `kabru_mac` 30 and 17 | rtl-timing-1, 5ab31e9; rtl-closure-1, 5330904; mac-signoff-3, 7798ef8 |

The top's figures rest on its extracted wires, and on the kit's fakeram views, which have one timing table for
every corner.

## Status

Release 1.0 is the design and flow of commit d8c9bf6. Its figures come from run release-1
(`runs/release-1.rst`), a `make signoff` from a clean checkout that outlasted its working sessions and went on
from its content stamps, last started at that commit; the commits after it change only documents, records and
the pending list. `make handoff` ran in it, and every view was read back once.

- `kabru_mac` is **signed off**: SIGNOFF PASS with 26 checks passed, and its release bars (`--release`) pass
  with 27, at +119.0 ps setup and +9.9 ps hold.
- `kabru_mte` is **not signed off**: `SIGNOFF FAIL kabru_mte (not signed off): 22 passed; failed: routing, ir,
  lvs, clocks; open: slack, electrical`. The ir and clocks groups failed only on two pending rows under which
  nothing failed any more (the drop and the clock-pin slew meet their limits); those rows are removed, the routing
  and LVS faults are listed, and a run of those four groups on the same build with the changed list gives
  `SIGNOFF PARTIAL kabru_mte (not signed off): 2 passed; open: routing, lvs`. The whole run was not taken again
  with the changed list.
- The project's checks on the final netlists and layout pass (verdict bound, clamps, pin order, scan shift,
  four-state reset, power cycle, SLVT share, IR budget of both levels, insertion delay and skew), and so do
  their selftests, except utilization and flat timing, listed below.

Closed: the specification, interface, integration notes and design review (with the rows of the closure changes
and their review); the Murphi models (`make model`); the RTL of both levels, with the closure changes and the
timing revision at the top; the bench with 12 runs, coverage and mutants on both levels, and the verdict-bound
check on the RTL with its selftests; `kabru_mac` to GDS and signed off, with its hand-off views; hold in every
mode, the clock-pin slew and the static drop of the top; the UPF of both levels; the hand-off of both levels with
every view read back once, the top's abstract with all 35 bumps on pins of their own net; the IR budget over
both levels; `make ci` (last run ci-27).

Open, each with its figure and cause in `signoff/pending`:

- Setup at the top: -58.5 ps at SS on 131 endpoints. 59 start at `u_meta_cache.r4_write`, the one register that
  selects all 256 bits of the shared write bus, each bit of which drives the write data of all eight data macros
  across 168 um; 53 run from `u_response_order.head_entry` into the SC link's skid data, 12 from the row select and
  7 from the response order's `head_stream`. Each ECO round repairs to about +10 ps in its session, and its route takes up again nets at the data
  macros' facing pin edges, which come back with detours (first round -163.4 ps, second -58.5 ps). Proposed, not
  tried: a write bus and select register for each macro pair, as the row select has, and the head entry
  registered beside the SC link. A floorplan with one pin edge a channel would halve each channel's width with
  its pins on the fixed outline, so it adds no track a pin by itself.
- Slew at the top: 8 pins at SS, 7 at TT and 35 at FF over 320 ps (worst 528.5 ps), on the same rerouted nets.
- Routing and LVS at the top: one M6 short and one M2 spacing fault at the data macros' pin edges in the pair
  channels, where every route of the top has left its last faults.
- Starting utilization 54.8% by the plan's count against 53% +/- 1: the timing revision took the top from 63,434
  to 72,474 cells on the outline fixed at RTL freeze.
- Flat timing: the same setup miss inside the top; the paths across the partition's edge meet.
- The lane clock gate and the `cfg_clk` gate are left to the placer; the plan places them by script near their
  loads.
- Two loose ends in the flow, neither of which changes a result: the top's clock-tree hook sets the clock wire
  layer twice, with comments that disagree on the layer (the second setting, M5, holds), and `make model` keeps
  a fallback to a script that does not exist.
- SRAM power is counted twice in the IR analysis: the kit's fakeram Liberty charges every macro 2.42 mW on its
  clock pin whether accessed or not, and `power.macro_mw` adds 3 mW times the access rate on top, as the
  specification's power section states. The drop meets its shares even so.
- Global route's timing repair keeps `-max_iterations 170`, since without it OpenROAD crashed in pin access
  (signoff-clean-3); the cause of that crash was not found. A top detailed route takes two hours and 38 GB, and
  an ECO round of the top one and three quarter hours and as much memory, so a top build takes about nine hours
  on this machine and only one runs at a time.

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
