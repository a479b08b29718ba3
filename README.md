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

Release 1.0 is not yet built. Run release-1, a `make signoff` from a clean checkout that outlasted its working
sessions and went on from its content stamps (last started at commit d8c9bf6), signed off `kabru_mac` on the
current RTL and flow: SIGNOFF PASS with 26 checks passed, and its release bars (`--release`) pass with 27, at
+119.0 ps setup and +9.9 ps hold. The top `kabru_mte` routed globally with no overflow at +1.1 ps setup and
+10.0 ps hold on the fitted estimate, and in detail with 19 faults at its iteration cap. On the extracted wires it
read -98.1 ps setup at SS with 185 slew faults; the ECO's first round repaired that to +10.9 ps in its session,
and its routed result read -93.2 ps on 103 endpoints, because the nets that the route took up again at the
congested pin edges of the metadata pair channels came back with detours, the worst with twice its capacitance.
The second round then stopped at once with an estimator error (EST-0104), which the ECO now avoids, so the top
is **not signed off** and release-1 did not reach the top's sign-off, the project checks on the final netlists
or the hand-off. The same second round, run on its own on release-1's first-round database with the fix,
repaired to +10.05 ps setup and +10.0 ps hold in its session and was stopped in its route to give the machine to
release-1's next start (top-eco-4), which redoes the ECO of both levels with the fixed script.

`make signoff` last ran from a clean checkout through both levels in run signoff-clean-3 (start 12, commit
12b85a3). `kabru_mac` is **signed off** (SIGNOFF PASS) at +119.0 ps setup and +10.2 ps hold, and its RTL has not
changed since. The top `kabru_mte` is **not signed off**. In that run it routed clean and passed 24 of the
command's 28 checks that apply, but missed setup by 60.9 ps at SS on 613 endpoints, hold by 5.2 ps at FF in
`scan_shift`, slew on 5 pins at SS, VSS IR drop by 0.013 points and clock-pin slew on 3 pins at TT.

Since then the top's RTL was changed after freeze twice, each time with its reasons. The first change answered
the review of that run (design review F1 to F3): every verdict on a metadata hit now comes within six edges of
acceptance, with no exception, the lanes take the key from a working copy that a configuration reset alone cannot
clear under an open MAC request, and the metadata row select is registered (run rtl-closure-1). Its detailed
route read -74.2 ps setup on 288 endpoints on the extracted wires (top-route-7), worst from queue heads through
the line-data arbitration into the 256-bit write select, from the reorder stage into the line buffer's entry
decode, and from the row select through the field select. The second change, the timing revision T1, registers
the in-order verdict once more (one cycle more for every response; the verdict bound and the line rates are
unchanged), keeps every queue head in a register of its own, lets the writers alone choose the line-data write
data and selects the fields before the row select (run rtl-timing-1). Its review found one fault of the earlier
RTL, an abort pulse meeting a held MAC verdict (D1), which the revision closes and run power now drives. The
bench passes all 15 items with the same line rates, and the checker bound into the RTL times 4158 verdicts on
hits, worst 6 edges.

The flow gained a clock buffer for each SRAM, now placed at its clock pin after a buffer 43 um away clocked a
metadata macro 240 ps late (top-route-8); buffers at the partition's south corners for the 118 nets with pins
beside it on both sides, whose buffers repair had placed over the partition where its legalizer could not move
them (DPL-0036, top-route-8); an M8 grid every 10 um over the partition (top-grid-2: VSS 1.41% with SRAM power,
as an estimate on the old layout); SRAM power in the IR analysis; an ECO that repairs hold against every mode and
slew at every corner on the extracted wires and routes again the nets of any fault the detailed route left; and
read-back of every hand-off view (handoff-1).

On the revised RTL, global route has no overflow, 54 endpoints fail before its repair (275 on the closure RTL),
and the repair ends at +0.85 ps setup and +10.0 ps hold on the route's estimate (top-route-9). Its detailed route,
now stopped after iteration 14, leaves 4 faults at one metadata macro's pin edge for the ECO (top-route-10). On
the extracted wires it misses setup by 136.5 ps on 424 endpoints at SS, with 129 slew faults, where the estimate
read -0.5 ps: the wire delay and slew at the far loads of widely spread nets are well above the estimate, and
hold meets (+3.3 ps at FF). The ECO's repairs on the extracted wires of every mode and corner end its session at
+11.2 ps setup and +10.0 ps hold, with 13 slew faults left at SS; its route held 2 faults from iteration 16 and
was stopped at iteration 52, so no extracted figure after the ECO, and no finish or sign-off of the revision,
exists yet; a second try of that ECO on the same wires reached +10.1 ps in its session and was stopped by the
out-of-memory killer in its route when release-1's detailed route started (top-eco-3). The estimate's wire
capacitance was below the extraction on every signal layer, most on M6 and M7 where the long nets run; with the
fitted values the same estimate reads -70.6 ps and 70% of the extracted TNS (wire-rc-1). Every sign-off figure of the top
below that rests on signoff-clean-3 belongs to the RTL before both changes. The die outline stays fixed at
210.006 um by 272.16 um (`kabru_mac` 114.804 um by 90.18 um).

| target | required | measured | run, commit |
|---|---|---|---|
| clock | 1111 ps at SS, 0.63 V, 100 C, 33 ps setup uncertainty, 5% OCV | `kabru_mac` signed off at +119.0 ps setup and +9.9 ps hold on extracted parasitics (release-1; +10.2 ps in signoff-clean-3). The timing revision at release-1's global route +1.1 ps setup and +10.0 ps hold on the fitted estimate, no overflow; routed in detail -98.1 ps setup at SS on the extracted wires, and after the ECO's first round -93.2 ps on 103 endpoints and +8.8 ps hold (open). The routed top of the RTL before the closure changes -60.9 ps setup at SS on 613 endpoints and -5.2 ps hold at FF in `scan_shift` on 8 (open). The closure RTL routed in detail -74.2 ps setup on 288 endpoints and -10.7 ps hold on the extracted wires before any ECO. The timing revision at global route +0.85 ps setup and +10.0 ps hold on the route's estimate, from -15.0 ps on 54 endpoints; routed in detail -136.5 ps setup on 424 endpoints and +3.3 ps hold on the extracted wires before the ECO, +11.2 ps and +10.0 ps in the ECO's session after its repairs, not yet routed and extracted (open) | signoff-clean-3 start 12, 12b85a3; top-route-7, 4d8df34; top-route-9, 6d67e0a; top-route-10, 18ffcb2; release-1, fa1c811, 4d7f93c and acac02e |
| tag-checked line rate on metadata hits | one line every 2 cycles | 2.00 cycles for READ and WRITE; color updates: TAG_WRITE 2.00, WRITE_TAG 2.50 on consecutive lines and 3.00 on the rows of one data macro, since each closes acceptance for a cycle | rtl-timing-1 bench, 5ab31e9; bench-rates-1, 67a885d |
| MAC-protected line rate | one line every 11 cycles | 11.00 cycles (reads, full-line and partial writes) | rtl-timing-1 bench, 5ab31e9 |
| tag-check verdict | at most 6 cycles after acceptance | every verdict on a metadata hit timed inside the RTL in all 12 bench runs, none exempt: 4158 verdicts, worst at the 6th edge after the last beat; the check fails on acceptance without the new conditions. Responses leave one cycle after the verdict stage, 7 edges after acceptance with nothing older | rtl-timing-1, `make check-verdict-bound`, 466c959 |
| lanes | 4 to 8, planned 6 | 6 | |
| instances | planned 38,000 in `kabru_mac` and 64,000 at the top (the first synthesis; the requirements estimated 50,000 with 28,000 in the lanes) | after synthesis 37,213 in `kabru_mac` and 72,489 at the top with the timing revision (67,817 with the closure RTL, 63,434 before it); 39,757 and 70,810 in the final netlists of signoff-clean-3 | top-route-9, 6d67e0a; signoff-clean-3 start 12, 12b85a3 |
| starting utilization | 53% | 52.7% by the plan's count at the floorplan, 55.3% final (62.0% and 63.8% as the tools count at the top with `kabru_mac` as a box, 54.3% and 58.5% in `kabru_mac`) | signoff-clean-3 start 12, 12b85a3 |
| outline | about 1.3 times as tall as wide | die 210.006 x 272.16 um, `kabru_mac` 114.804 x 90.18 um, fixed at RTL freeze | top-place-7, 49f0aad |
| SLVT share | at most 35% of cells | 18.3% of 110,567 cells in both final netlists (17.8% at the top, 19.2% in `kabru_mac`) | signoff-clean-3 start 12, 12b85a3 |
| port budgets | SC 445 ps, MC 555 ps, AXI4-Lite 1,000 ps outside | held by the SDC; the sdc, constrained and exceptions checks pass at both levels, and flat timing finds 165.6 ps of setup and 40.5 ps of hold or more on the paths across the partition's edge | mac-signoff-3, 7798ef8; signoff-clean-3 start 12, 12b85a3 |
| insertion delay and skew | `clk` 350 ps, `cfg_clk` 420 ps, skew 80 ps | over both levels at SS: `clk` 257.3 to 315.9 ps (mean 275.0), skew 58.6 ps, the partition's registers by 284.1 ps; `cfg_clk` 252.0 to 297.9 ps, skew 45.9 ps. Clock slew 61.7 ps at TT on 3 pins against sign-off's 60 ps (open); with a buffer for each SRAM the clock-tree stage gives at worst 40.2 ps at SS and 34.8 ps at TT, not yet routed | signoff-clean-3 start 12, 12b85a3; top-cts-7, 4d8df34 |
| static IR drop | at most 3% on VDD and VDD_MAC at 1.25 times peak power | `kabru_mac` 0.16% on VDD_MAC and 0.15% on VSS against its 0.8% share; the top's VDD 1.28%, VDD_MAC 1.32% and VSS 1.613% against its 1.6% share (open: VSS 0.013 points over); both levels added at 1.25 times: VDD 1.60%, VDD_MAC 1.85%, VSS 2.20% against 3% (`make check-ir-budget`). With M8 every 10 um over the partition and SRAM power counted, estimated on that layout: the top alone VSS 1.41%, VDD 1.53%, VDD_MAC 0.97%, both levels added at 1.25 times VDD 1.92%, VDD_MAC 1.41%, VSS 1.95% | signoff-clean-3 start 12, 12b85a3; top-grid-2, 5b44135 |
| clamps | every lane output clamped in the final netlist | 71 of 71 clamped in the final top netlist, checked against the UPF, the nearest clamp 6.48 um outside the partition | signoff-clean-3 start 12, 12b85a3 |
| power cycle | four-state gate-level power-off and power-on with no unknown in always-on logic | no unknown in 11,359 always-on flop and SRAM output bits, 71 clamps and 12 control outputs over two power cycles, on both final netlists | signoff-clean-3 start 12, 12b85a3 |
| scan | chains within a domain, none ending on a synchronizer | 4 VDD chains of 2,168 to 2,171 flops, 4 VDD_MAC chains of 1,395, shifted end to end in simulation of both final netlists | signoff-clean-3 start 12, 12b85a3 |
| coverage | 90% of lines and branches | `kabru_mte` 99.5% and 99.3% (two exclusions with reasons), `kabru_mac` 100% | rtl-timing-1, 5ab31e9; rtl-closure-1, 5330904; mac-signoff-3, 7798ef8 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 18 (survivor 94 is caught by `make check-verdict-closure-selftest`; the same three survivors on the timing revision), `kabru_mac` 30 and 17 | rtl-timing-1, 5ab31e9; rtl-closure-1, 5330904; mac-signoff-3, 7798ef8 |

The top's figures rest on its extracted wires, and on the kit's fakeram views, which have one timing table for
every corner.

Closed: the specification, interface, integration notes and design review (with the rows of the closure changes
and their review); the Murphi models (`make model`); the RTL of both levels, with the closure changes at the top;
the bench with 12 runs, coverage and mutants on both levels, and the verdict-bound check on the RTL with its
selftests, which count the abort pulses that meet a held MAC verdict; `make signoff` from a clean checkout through both levels (signoff-clean-3, start 12); `kabru_mac` to
GDS and signed off, with its hand-off views; the UPF of both levels; the hand-off of both levels with every view
read back once (`make handoff-check`, run handoff-1 on signoff-clean-3's build); the IR budget over both levels
(`make check-ir-budget`); `make ci` (last run ci-26).

Open, each with its figure in `signoff/pending`:

- Release 1.0. release-1 signed off `kabru_mac` with its release bars and stopped in the top's ECO (above). Its
  next start (commit d8c9bf6) redoes the ECO of both levels, since its script changed, and keeps each finished
  ECO round from then on; the partition's ECO came out byte for byte as before, so the top goes on from its
  route. At release-1's stage times (top synthesis to clock tree 30 minutes, global route 71 with 60 congestion
  iterations, detailed route two hours, an ECO round about three hours with its four routes, which are now two)
  the top alone takes about nine hours, more than one working session.
- The metadata pair channels. Each facing pair of data macros puts two pin edges of 256-bit write and read
  buses into one 17.4 um channel. The detailed route of release-1 left its 19 faults there, every ECO route 1 to 5
  more, and the nets rerouted there carry the setup miss after the ECO's first round (release-1).
- The top's timing. The timing revision meets setup and hold at global route (top-route-9), and its detailed
  route misses setup by 136.5 ps on 424 endpoints on the extracted wires, with 129 slew faults at SS
  (top-route-10). The estimate and the extraction differ most in the wire delay and slew at the far loads of
  widely spread nets (one stage 102.6 ps against 163.8 ps), while the wire capacitance on the 14 worst paths is
  only 9% above the estimate. The ECO's repairs bring its session to +11.2 ps setup and +10.0 ps hold; its
  route held 2 faults past iteration 50 and was stopped, so the figure after it is not yet taken. On the RTL before both changes the routed top missed setup by
  60.9 ps and hold in `scan_shift` by 5.2 ps (signoff-clean-3).
- Hold in `scan_shift` and slew at every corner: the ECO stage now repairs both against every mode and corner
  on the extracted wires. On signoff-clean-3's pre-ECO wires its session reaches +10.01 ps hold in every mode and
  no slew fault at SS, TT or FF, and the partition's ECO routes clean with it (top-eco-2), but no top has been
  routed after it.
- Clock-pin slew at TT and VSS IR drop: the clock buffer for each SRAM and the grid of top-grid-2 meet their
  limits as estimates, but no top built with them has been routed and signed off.
- The top's hand-off abstract lacks the VSS pins under the three VSS bumps over the partition; the flow now makes
  them, from the top's next floorplan on.
- SRAM power is counted twice in the IR analysis: the kit's fakeram Liberty charges every macro 2.42 mW on its
  clock pin whether accessed or not, and `power.macro_mw` adds 3 mW times the access rate on top, as the
  specification's power section states. The drop meets its shares even so.
- Global route's timing repair keeps `-max_iterations 170`, since without it OpenROAD crashed in pin access
  (signoff-clean-3); the cause of that crash was not found. A top detailed route takes an hour and a half and
  39 GB, and the top's ECO route as much memory, so only one runs at a time on this machine (top-route-10).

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
