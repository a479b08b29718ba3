# kabru-mte

kabru-mte is the memory tagging and line-integrity engine for one LPDDR5X channel. It sits between the system
cache and the memory controller, checks a 4-bit color for every 16-byte granule against the pointer tag of each
request, and keeps a 64-bit keyed SHA-256 MAC for every line in a protected region. Colors and MACs live in memory
and are cached in a 16 KB metadata cache. The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V,
100 C), in two levels: the top `kabru_mte` on VDD, with 14 SRAM macros, and the hardened partition `kabru_mac`,
six MAC lanes on the switched supply VDD_MAC.

<img src="doc/images/kabru_mte_routed.png" alt="routed kabru_mte">

The picture is the routed top of run signoff-clean-3 (start 12, commit 12b85a3, drawn by the commands of
`make picture-top-final`): `kabru_mac` at the north edge, the two line-buffer macros below it, the eight metadata
data macros in two rows 8 um apart, and the stack of four tag macros. The logic cells are grey, and the signal
wires of M2 to M7 have one colour for each layer, without the supply grid. The placement, drawn by
`make picture-top`, is in `doc/images/kabru_mte_placed.png` with every cell coloured by its unit. The netlist is
flat, so a cell without a register's or macro's name takes the unit of the nearest one.

## Status

`make signoff` has run from a clean checkout through both levels (run signoff-clean-3, start 12, commit 12b85a3).
`kabru_mac` is **signed off** (SIGNOFF PASS) at +119.0 ps setup and +10.2 ps hold. The top `kabru_mte` is **not
signed off**: it routed clean and passed 24 of the command's 28 checks that apply, LVS, DRC, equivalence and
crossings among them, but setup misses by 60.9 ps at SS on 613 endpoints, hold by 5.2 ps at FF in `scan_shift`,
5 pins break the slew limit at SS, VSS drops 1.613% against the top's 1.6% share, and 3 clock pins reach 61.7 ps
of slew at TT against 60 ps. The project's own checks pass on the final netlists but for flat timing, which
finds the same misses: `clk` now meets its insertion cap and skew over both levels (315.9 ps and 58.6 ps).

The worst paths are the metadata cache's row select and merge, whose routed wires are far slower than the
placement's estimate. Timed on its own routes, resistance-aware global route ends at +0.015 ps where the clean run's
ended at -48.8 ps, and the flow now uses it (run top-route-5, commit 2aa14f3). Routed in detail, its
extracted wires read -57.1 ps before the ECO, where the clean run's read -86.4 ps; its ECO and sign-off have
not run. A registered row select in the RTL cut the failing endpoints at global route from 446
to 44 in the same run; the RTL is frozen and that change is not in the repository. The RTL is frozen at commit
8abd23b, and the die outline is fixed with it at 210.006 um by 272.16 um.

| target | required | measured | run, commit |
|---|---|---|---|
| clock | 1111 ps at SS, 0.63 V, 100 C, 33 ps setup uncertainty, 5% OCV | `kabru_mac` signed off at +119.0 ps setup and +10.2 ps hold on extracted parasitics. The routed top -60.9 ps setup at SS on 613 endpoints and -5.2 ps hold at FF in `scan_shift` on 8 (open), after its ECO took them from -86.4 ps and -7.0 ps. Resistance-aware global route ends at +0.015 ps on its own routes and -57.1 ps on the extracted wires of its detailed route, before any ECO | signoff-clean-3 start 12, 12b85a3; top-route-5, 2aa14f3 |
| tag-checked line rate on metadata hits | one line every 2 cycles | 2.00 cycles | mac-signoff-3 bench, 7798ef8 |
| MAC-protected line rate | one line every 11 cycles | 11.00 cycles (reads, full-line and partial writes) | mac-signoff-3 bench, 7798ef8 |
| tag-check verdict | at most 6 cycles after acceptance | the response is offered exactly at the 7th edge when nothing older is pending, which puts the verdict register at the 4th edge; checked in every run | mac-signoff-3 bench, 7798ef8 |
| lanes | 4 to 8, planned 6 | 6 | |
| instances | about 50,000, 28,000 in the lanes | 37,213 in `kabru_mac` and 63,434 at the top after synthesis; 39,757 and 70,810 in the final netlists (open: well above the estimate) | signoff-clean-3 start 12, 12b85a3 |
| starting utilization | 53% | 52.7% by the plan's count at the floorplan, 55.3% final (62.0% and 63.8% as the tools count at the top with `kabru_mac` as a box, 54.3% and 58.5% in `kabru_mac`) | signoff-clean-3 start 12, 12b85a3 |
| outline | about 1.3 times as tall as wide | die 210.006 x 272.16 um, `kabru_mac` 114.804 x 90.18 um, fixed at RTL freeze | top-place-7, 49f0aad |
| SLVT share | at most 35% of cells | 18.3% of 110,567 cells in both final netlists (17.8% at the top, 19.2% in `kabru_mac`) | signoff-clean-3 start 12, 12b85a3 |
| port budgets | SC 445 ps, MC 555 ps, AXI4-Lite 1,000 ps outside | held by the SDC; the sdc, constrained and exceptions checks pass at both levels, and flat timing finds 165.6 ps of setup and 40.5 ps of hold or more on the paths across the partition's edge | mac-signoff-3, 7798ef8; signoff-clean-3 start 12, 12b85a3 |
| insertion delay and skew | `clk` 350 ps, `cfg_clk` 420 ps, skew 80 ps | over both levels at SS: `clk` 257.3 to 315.9 ps (mean 275.0), skew 58.6 ps, the partition's registers by 284.1 ps; `cfg_clk` 252.0 to 297.9 ps, skew 45.9 ps. Clock slew 61.7 ps at TT on 3 pins against sign-off's 60 ps (open) | signoff-clean-3 start 12, 12b85a3 |
| static IR drop | at most 3% on VDD and VDD_MAC at 1.25 times peak power | `kabru_mac` 0.16% on VDD_MAC and 0.15% on VSS against its 0.8% share; the top's VDD 1.28%, VDD_MAC 1.32% and VSS 1.613% against its 1.6% share (open: VSS 0.013 points over); both levels added at 1.25 times: VDD 1.60%, VDD_MAC 1.85%, VSS 2.20% against 3% (`make check-ir-budget`) | signoff-clean-3 start 12, 12b85a3 |
| clamps | every lane output clamped in the final netlist | 71 of 71 clamped in the final top netlist, checked against the UPF, the nearest clamp 6.48 um outside the partition | signoff-clean-3 start 12, 12b85a3 |
| power cycle | four-state gate-level power-off and power-on with no unknown in always-on logic | no unknown in 11,359 always-on flop and SRAM output bits, 71 clamps and 12 control outputs over two power cycles, on both final netlists | signoff-clean-3 start 12, 12b85a3 |
| scan | chains within a domain, none ending on a synchronizer | 4 VDD chains of 2,168 to 2,171 flops, 4 VDD_MAC chains of 1,395, shifted end to end in simulation of both final netlists | signoff-clean-3 start 12, 12b85a3 |
| coverage | 90% of lines and branches | `kabru_mte` 99.6% and 99.4% (two exclusions with reasons), `kabru_mac` 100% | mac-signoff-3, 7798ef8 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 19, `kabru_mac` 30 and 17 | mac-signoff-3, 7798ef8 |

The top's figures rest on its extracted wires, and on the kit's fakeram views, which have one timing table for
every corner.

Closed: the specification, interface, integration notes and design review; the Murphi models (`make model`); the
RTL of both levels, frozen; the bench with 12 runs, coverage and mutants on both levels; `make signoff` from a
clean checkout through both levels (signoff-clean-3, start 12); `kabru_mac` to GDS and signed off, with its
hand-off views (LEF and Liberty for each corner, each written in an openroad session of its own); the UPF of both
levels; the top routed clean and through GDS, with the hand-off views of both levels in `build/handoff/`, read back
by `make handoff-check`, which fails only on the abstract's VSS pins listed below (handoff-1); the top's LVS, DRC,
equivalence, crossings, power-grid and routing checks; `clk` and `cfg_clk` insertion and skew over both levels; the
clamp, pin-order, utilization, SLVT, scan-shift, reset and power-cycle checks on the final netlists; the project's
own checks' selftests; `make ci` (run ci-15).

Open: the top's setup (-60.9 ps on 613 endpoints, mostly the metadata cache's row select and merge) and its hold in
`scan_shift` (-5.2 ps on 8 endpoints, `cfg_awvalid` to `cfg_awready`); 5 pins over the slew limit at SS; VSS IR
drop 0.013 points over the top's share; 3 clock pins over 60 ps of slew at TT; no VSS pin in the top's abstract
under the three VSS bumps over the partition, which the flow gives from the next floorplan on (handoff-1).
Resistance-aware global route is in the flow for the next run; its detailed route reads -57.1 ps before the ECO, so
it does not close timing alone, and the registered row select of top-route-5 is the next candidate, as an ECO. A
top detailed route takes about an hour and 36 GB, so only one runs at a time on this machine. Global route's timing
repair keeps `-max_iterations 170`, since without it OpenROAD crashed in pin access (signoff-clean-3); the cause of
that crash was not found. `signoff/pending` lists each item with its figure. The cell count is about twice the
estimate, and the locked planned sizes (56,000 cells for `kabru_mac` and 44,000 for `kabru_mte`) are twice the
requirements' estimates, which is listed there too.

## Use

The project needs the `signoff` command of this machine (its sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang), Verilator, Icarus Verilog (the project's
gate-level checks), Python 3, with KLayout's Python module and NumPy for the pictures (`PYTHON_EXE`, default
`python3`), and, for `make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks on both levels, the verdict-bound check and the bench selftests, the top through global placement on the partition's abstract, the early sign-off run of both levels and the floorplan check |
| `make signoff` | both levels rebuilt to GDS where their inputs changed, ECOs included, the sign-off command on each, the project's own checks and their selftests, and the hand-off views in `build/handoff/` |
| `make final-mac`, `make final-top` | each level through routing, ECO and GDS (`NUM_CORES`, default 4); `place-*`, `cts-*`, `route-*` and `eco-*` stop earlier |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode, UPF, pin order, scan chains and bump map of both levels, then `make handoff-check`, which reads each view back in sta, OpenROAD and KLayout |
| `make early-mac`, `make early-top` | `signoff run --early` on the placed database |
| `make check-floorplan-top` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed top |
| `make check-verdict-bound` | every bench run on the RTL with an assertion bound into the design on each verdict of a color lookup that hits, and its latency histogram |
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
