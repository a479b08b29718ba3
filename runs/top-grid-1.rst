top-grid-1: the top's power grid rebuilt on the first routed layout
===================================================================

Sign-off in top-final-1 read a VDD drop of 3.24% at the top, against the 1.6% that the specification gives the
top, and could not judge VSS because one feed point lay past the end of its strap::

    Worstcase IR drop: 2.27e-02 V
    Percentage drop  : 3.24 %

We rebuilt the grid of that layout with variants of ``flow/kabru_mte/pdn.tcl`` and ``post_pdn.tcl`` and ran
``analyze_power_grid`` on each, with the instance powers, layer resistances and feed points of sign-off's own run
(top-final-1, commit 1df8199). The signal wires were removed first, since the solver reads supply nets only. Each
run took about two minutes on two threads. These are probes on an old layout and not sign-off figures: the
layout that the new grid gets in the flow is judged by sign-off itself.

Diagnosis
---------

The drop map of sign-off's run, in 20 um squares, showed two parts. The west half, between the VDD bumps at
(25, 96) and (65, 136), dropped 7 to 11 mV, and the four tag macros, stacked in one column at x = 31 um, dropped
20 to 22.7 mV. The tag macros draw 2.55 mW each, as much as a data macro, on a sixth of its area, and their current
came up through 0.12 um M5 straps to 0.288 um M6 straps every 4.32 um. The strongest single current was 5.2 mA in
an M8 strap near the feed point at (59, 130).

pdngen ends the partition's M9 VSS straps at their last M8 crossing, at y = 256.88 um, and the bump map put a
VSS feed point at y = 262.08 um under bump BG2.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 10 64 13

   * - probe
     - grid
     - VDD drop
   * - base
     - top-final-1: M8 and M9 1.6 um every 20 um, M7 every 10.8 um, M5 every 2.16 um over all SRAMs
     - 3.24%
   * - v1
     - base, with M5 at 1.08 um and M6 at 1.536 um over the tag macros
     - 4.57%
   * - v4
     - base, M5 at 1.08 um over all SRAMs
     - 3.07%
   * - v5
     - base, M8 and M9 at 2.0 um (the widest that M8 allows)
     - 2.93%
   * - v6
     - base, M7 every 5.4 um
     - 2.56%
   * - v7
     - v4, v5 and v6 together
     - 2.19%
   * - v12
     - v7, M8 and M9 every 10 um with VDD 5 um from VSS
     - 1.48%
   * - v13
     - v12, M7 back to 10.8 um
     - 1.92%
   * - v14
     - v12, M6 every 2.16 um everywhere
     - 1.10%
   * - v15
     - v12, the tag macros on a grid of their own: M5 at 1.08 um, M6 at 1.152 um, joined to M7
     - 1.19%
   * - v16
     - v12, M5 at 0.54 um over all SRAMs
     - 1.39%
   * - v17
     - v12, M6 every 2.16 um, M7 back to 10.8 um
     - 1.38%
   * - v18
     - v15, the data macros back on M5 at 2.16 um
     - 1.20%
   * - v19
     - v18, M8 and M9 every 5 um with VDD 2.5 um from VSS, M7 back to 10.8 um
     - 1.03%
   * - v20
     - v19 with 1.6 um straps
     - 1.19%
   * - final
     - v19 with 1.5 um straps outside the partition and 2.0 um over it
     - 1.24%

v1 is worse than the base, and we did not find out why. The same kind of tag-macro grid helps once the mesh
above it is dense (v15 against v12). M6 carried 27% of the signal demand at global route (top-route-4), so no
variant but v14 adds M6 outside the tag macros.

Fix
---

v18 went into the flow first (commit 012843c). Its M7 straps every 5.4 um took 12% of M7's routing resource, and
in the clean run that followed (signoff-clean-3) global route's timing repair found 1,714 endpoints failing
where top-route-4 had found 1,228, and was still at -62.4 ps after 160 iterations and 45 minutes, against 13
minutes for all of top-route-4's repair. M8 and M9 carry no signal, so v19 puts the metal there and gives M7
back to the signals (commit 4b95135). The technology's spacing table then asks 1 um beside an M8 or M9 strap of
1 um or more on a long parallel run, which v19's 2.0 um straps 0.5 um apart break on every pair, so the core
straps are 1.5 um wide at the 5 um pitch (commit 91ab661). Over the partition VSS and VDD_MAC keep their 20 um
pitch at 2.0 um (commit 73bf922): at 1.5 um VDD_MAC read 1.53%. The VSS straps of both grids still share their
tracks, and the bridges between them take the narrower width. ``post_pdn.tcl`` carries the
partition's M9 VSS straps to its north edge, and the bump map script gives feed points on both VDD straps under
each VDD bump. With the flow's own scripts and the regenerated feed points the probe read::

    v18  VDD      Worstcase IR drop: 8.14e-03 V   Percentage drop  : 1.16 %
    v18  VSS      Worstcase IR drop: 1.01e-02 V   Percentage drop  : 1.44 %
    v18  VDD_MAC  Worstcase IR drop: 9.28e-03 V   Percentage drop  : 1.33 %
    v19  VDD      Percentage drop  : 1.03 %
    v19  VSS      Percentage drop  : 0.95 %
    v19  VDD_MAC  Percentage drop  : 1.33 %
    final VDD     Percentage drop  : 1.24 %
    final VSS     Percentage drop  : 1.15 %
    final VDD_MAC Percentage drop  : 1.33 %

VSS was fed the same instance powers as VDD, so the partition's own current reaches it only through its
instance power in that list. The run that lays out the new grid gives the figures that count.

Not checked here: DRC of the new M8 and M9 straps and their vias, and of the tag macros' M6 straps and their M6
to M7 vias, beyond reading the spacing tables of M6 to M9. They come with the next routed top.
