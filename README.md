# kabru-mte

kabru-mte is the memory tagging and line-integrity engine for one LPDDR5X channel. It sits between the system
cache and the memory controller, checks a 4-bit color for every 16-byte granule against the pointer tag of each
request, and keeps a 64-bit keyed SHA-256 MAC for every line in a protected region. Colors and MACs live in memory
and are cached in a 16 KB metadata cache. The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V,
100 C), in two levels: the top `kabru_mte` on VDD, with 14 SRAM macros, and the hardened partition `kabru_mac`,
six MAC lanes on the switched supply VDD_MAC.

<img src="doc/images/kabru_mte_placed.png" width="300" alt="placed kabru_mte">

The picture is the placed top of run top-route-3 (commit 4128db3, written by `make picture-top`): `kabru_mac` at
the north edge, the two line-buffer macros below it, the eight metadata data macros as facing pairs in two rows
8 um apart and the four tag macros to the south. `make picture-top-final` draws the routed top in its place once
the top is routed.

## Status

`kabru_mac` is **signed off** (SIGNOFF PASS, run mac-signoff-3, commit 7798ef8), and a clean checkout rebuilt and
signed it off again with `make signoff`, with the same figures (run signoff-clean-2, commit 31c4012). The top
`kabru_mte` is **not signed off**. In the same clean run it was placed, given its clock tree, routed globally
without overflow and routed in detail, with four M4 spacing faults at the joints of the tag macro stack. On the
extracted wires it missed setup by 84.9 ps, and its ECO stage repaired that to +0.9 ps before routing again. Its
GDS, its sign-off run and the project's own checks on its final netlist have not run yet. Two faults found on the
way are fixed in the scripts since (commit 58ba90c) and wait for the next top run: the tag macros now stand apart,
and the clock hook's new nets have names of their own, which a SPEF needs. The RTL is frozen at commit 8abd23b,
and the die outline is fixed with it at 210.006 um by 272.16 um.

| target | required | measured | run, commit |
|---|---|---|---|
| clock | 1111 ps at SS, 0.63 V, 100 C, 33 ps setup uncertainty, 5% OCV | `kabru_mac` signed off at +118.8 ps setup and +8.7 ps hold on extracted parasitics. The top -84.9 ps setup and -3.5 ps hold on its first extracted wires, +0.9 ps after the ECO stage's repair, before its second route (open) | mac-signoff-3, 7798ef8; signoff-clean-2, 4128db3 |
| tag-checked line rate on metadata hits | one line every 2 cycles | 2.00 cycles | mac-signoff-3 bench, 7798ef8 |
| MAC-protected line rate | one line every 11 cycles | 11.00 cycles (reads, full-line and partial writes) | mac-signoff-3 bench, 7798ef8 |
| tag-check verdict | at most 6 cycles after acceptance | the response is offered exactly at the 7th edge when nothing older is pending, which puts the verdict register at the 4th edge; checked in every run | mac-signoff-3 bench, 7798ef8 |
| lanes | 4 to 8, planned 6 | 6 | |
| instances | about 50,000, 28,000 in the lanes | 37,213 in `kabru_mac` after synthesis, 64,742 at the top after placement (open: well above the estimate) | mac-signoff-3, 7798ef8; top-place-7, 49f0aad |
| starting utilization | 53% | 52.7% by the plan's count (62.0% as the tools count at the top with `kabru_mac` as a box, 54.3% in `kabru_mac`) | own-checks-1, 2d13b40 |
| outline | about 1.3 times as tall as wide | die 210.006 x 272.16 um, `kabru_mac` 114.804 x 90.18 um, fixed at RTL freeze | top-place-7, 49f0aad |
| SLVT share | at most 35% of cells | 17.4% of both levels (16.2% at the placed top, 19.2% in the routed `kabru_mac`) | own-checks-1, 2d13b40 |
| port budgets | SC 445 ps, MC 555 ps, AXI4-Lite 1,000 ps outside | held by the SDC; `kabru_mac`'s sdc, constrained and exceptions checks pass | mac-signoff-3, 7798ef8 |
| insertion delay and skew | `clk` 350 ps, `cfg_clk` 420 ps, skew 80 ps | not yet measured over both levels. Top registers 293.3 ps mean after the tree on placement parasitics; `kabru_mac`'s pin reached at 156.5 ps, its own tree 169.2 ps mean in its slow view, so its registers come about 33 ps after the top's mean (open) | top-route-3, 4128db3 |
| static IR drop | at most 3% on VDD and VDD_MAC at 1.25 times peak power | `kabru_mac` within its 0.8% share; the top not yet measured (open) | mac-signoff-3, 7798ef8 |
| clamps | every lane output clamped in the final netlist | 71 of 71 clamped on the placed top, checked against the UPF; the final netlist waits for the routed top (open) | own-checks-1, 2d13b40 |
| power cycle | four-state gate-level power-off and power-on with no unknown in always-on logic | passes on the placed top with the routed `kabru_mac` netlist; the final netlist waits (open) | own-checks-1, 1d934bf |
| scan | chains within a domain, none ending on a synchronizer | 4 VDD chains of 2,168 to 2,171 flops, 4 VDD_MAC chains of 1,395, shifted end to end in simulation | own-checks-1, 2d13b40 |
| coverage | 90% of lines and branches | `kabru_mte` 99.6% and 99.4% (two exclusions with reasons), `kabru_mac` 100% | mac-signoff-3, 7798ef8 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 19, `kabru_mac` 30 and 17 | mac-signoff-3, 7798ef8 |

The top's figures are estimates: they rest on placement parasitics and on the kit's fakeram views, which have
one timing table for every corner.

Closed: the specification, interface and design review; the Murphi models (`make model`); the RTL of both levels,
frozen; the bench with 11 runs, coverage and mutants on both levels; `kabru_mac` to GDS and signed off, with its
hand-off views (LEF and Liberty for each corner, each written in an openroad session of its own); the UPF of both
levels; the project's own checks with their selftests; `make ci`.

Open: the top's second route after its ECO, its GDS and sign-off in all three modes; flat timing, insertion delay
and skew over both levels; the top's IR drop; the clamp check, scan-shift, reset and power-cycle simulations on the
final top netlist; the top's hand-off views; the top half of `make signoff` from a clean checkout. `signoff/pending`
lists each with its reason. A top detailed route takes 1.5 hours and 31 GB at 8 threads, so only one runs at a
time on this machine. The cell count is about twice the estimate, and the locked planned sizes (56,000 cells for
`kabru_mac` and 44,000 for `kabru_mte`) are twice the requirements' estimates, which is listed there too.

## Use

The project needs the `signoff` command of this machine (its sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang), Verilator, Icarus Verilog (the project's
gate-level checks), KLayout (pictures), Python 3 and, for `make model` only, rumur from Debian.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks on both levels, the top through global placement on the partition's abstract, the early sign-off run of both levels and the floorplan check |
| `make signoff` | both levels rebuilt to GDS where their inputs changed, ECOs included, the sign-off command on each, the project's own checks and their selftests, and the hand-off views in `build/handoff/` |
| `make final-mac`, `make final-top` | each level through routing, ECO and GDS (`NUM_CORES`, default 4); `place-*`, `cts-*`, `route-*` and `eco-*` stop earlier |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode, UPF, pin order and bump map of both levels |
| `make early-mac`, `make early-top` | `signoff run --early` on the placed database |
| `make check-floorplan-top` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed top |
| `make model` | the Murphi models and their failing variants (outside CI) |

`.ci/run` calls `make ci`. Build results go to `build/`, which may be a link to a cache folder.

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench, the unit bench of the lanes, the fakeram and cell models, and the gate-level bench (`tb/gate/`) |
| `model/` | the Python reference model, the vector generators and the Murphi models |
| `tests/cases/` | generated vectors and bad inputs for the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow configuration and hooks (floorplan, power grid, scan swap and stitch, clock tree), the bump map |
| `scripts/` | the project's own checks: floorplan, clamps, pin order, flat timing and clock tree, utilization, SLVT share, and the gate-level scan-shift, reset and power-cycle simulations |
| `upf/` | the power intent of both levels |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the runs table and a record of each deciding run |
