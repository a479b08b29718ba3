top-route-12: the revised T2 to the clock tree, and the tree's growth without the gate placement
=================================================================================================

The top was built from synthesis with the revised T2 (commit e96aaa5: one shared write bus with four copies of
the write select, each selecting a quarter) on release-1's ``kabru_mac``, at 12 threads. It ran in two starts and
ended with the session during the second start's tree repair, before global route. Its logs were lost with the
machine, so the figures below are the ones taken down while it ran, and no report lines are quoted.

First start (e96aaa5 with the gate placement of f8b0765)
--------------------------------------------------------

Synthesis gave 72,961 cells (top-route-11: 74,862, release-1: 72,489). After the tree, the ``cfg_clk`` branch had
three levels against two in release-1, latency balancing had added 22 delay buffers against none, the mean
register arrival of ``clk`` was 338.3 ps against 283.6 ps (the cap is 350 ps), and the partition's clock pin was
reached at 197.0 ps against the 169.6 ps that its internal insertion leaves. The tree step's repair ended at
-17.7 ps setup, on a path into ``sc_req_ready``.

Second start (0ce458b, the gates left to the placer)
----------------------------------------------------

Commit 0ce458b took the script placement of the two clock gates out, on the reading that it had lengthened the
tree. The placement of the second start ended at +21.15 ps setup. Its tree came out the same as the first
start's: a ``cfg_clk`` branch of three levels, 22 delay buffers and a mean register arrival of 338.3 ps. The tree
step's repair started at -186.7 ps on 752 endpoints, and the session ended during it.

Diagnosis
---------

The tree grew with the gates placed by script and without, so the gate placement is not its cause, and the
reason given in 0ce458b is wrong. Between release-1 and this run only T2's RTL and the placement that follows it
changed, so the longer tree comes from them; which registers pulled it out was not read before the logs were
lost. The script placement of the gates is restored, since the plan asks for it and the run gave no reason
against it.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - top-route-12, first start
     - top-route-12, second start
   * - cells after synthesis
     - 72,474
     - 72,961
     - 72,961
   * - clock gates
     - placer
     - script
     - placer
   * - mean ``clk`` register arrival
     - 283.6 ps
     - 338.3 ps
     - 338.3 ps
   * - delay buffers from latency balancing
     - 0
     - 22
     - 22
   * - setup at the end of the tree step
     - +0.03 ps
     - -17.7 ps
     - not reached (-186.7 ps before repair)

Not run: global and detailed route, ECO, finish and sign-off of this RTL.
