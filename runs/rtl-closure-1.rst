rtl-closure-1: the verdict bound, the working key and the registered row select
================================================================================

Three RTL changes were made together after RTL freeze, each with its reason from the review of the first full
pass (design review F1 to F3): acceptance that keeps every verdict on a hit within six edges, a working copy of
the key in the ``clk`` domain, and a registered row select in the metadata cache. The change was reviewed again
from the requirements, the specification and a description of the change, and the eleven findings (C1 to C11) went
into the design before this record's figures were taken.

Runs
----

The first bench run of the new lookup failed 6 of 14 items. Responses came out with each other's status, for
example in run random::

    MISMATCH [random] cycle 973: request 5 (opcode 0, 8000103e00, tag 6): status 0, expected 1
    MISMATCH [random] cycle 979: request 6 (opcode 2, 8000105fc0, tag 14): status 1, expected 0

The response engine takes its records in verdict order, and a retried miss lets younger requests pass it. A
reorder stage now puts each request's last verdict back in request order by an order number given at region
match. The next run passed 14 of 14 items with the same throughput figures.

The review's findings added three rules: acceptance closes after a cycle in which a last beat can be taken while
a row write comes at the edge after next (C1), a flush stops the lookup only once every accepted request has
passed cycle 1 and no slot is retried (C4, C7), and acceptance closes while the working key differs from the KEY
registers (C8, C9). With them two bench runs failed until the bench followed the design:

- run faults, ``KEY written while MAC reads wait for their memory data``: the reference model gave requests taken
  after the KEY write the old key, where the design now stalls acceptance and gives them the new one. The model
  now takes the key at acceptance.
- run verdict, ``request 843 ... offered its response 32 edges after acceptance, bound 9``: the first request
  after a flush under traffic missed, because the flush now empties lines that requests accepted before it had
  touched. The generator times such a request only once its line is held again.

The last runs, on the final RTL of this record::

    PASS  bench        15 of 15 items passed, 38 s
    PASS check-verdict-bound 12 runs on the RTL, 4165 verdicts on metadata hits, worst 6 edges after the last beat against 6
    PASS check-verdict-bound-selftest fails as expected
    PASS check-verdict-closure-selftest fails as expected
    PASS check-axi-launch-selftest fails as expected
    PASS  coverage     5 of 5 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 313 s

Coverage and mutants ran at commit 5330904, before run verdict gained case C1, and the other lines at be82933.

.. list-table::
   :header-rows: 1

   * - figure
     - before (8abd23b)
     - after
   * - bench items
     - 14 of 14, the verdict check relaxed behind older responses
     - 15 of 15, with run verdict and no relaxation
   * - verdicts on hits timed inside the design
     - none
     - 4165 over 12 runs, worst 6 edges
   * - ``bench_tag_line_cycles``, ``bench_mac_line_cycles``
     - 2, 11
     - 2, 11
   * - lines, branches covered
     - (see signoff-clean-3)
     - 99.5%, 99.4%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - cells after the flow's synthesis, top
     - 63,434
     - 67,817

Survivors
---------

- 14 and 105 are the survivors 14 and 101 of signoff-function-1 (``scan_mode`` in the clamp enable, and an extra
  read of a metadata macro during a write-back, which rereads the same row).
- 94 inverts ``sc_req_valid`` in the new row-write closure. It only moves acceptance, so nothing changes at the
  ports that the sign-off bench can see, and the sign-off bench may not reach inside the design. The project's
  verdict check, which can, fails on it: run verdict now drives review case C1 (a write with tag, a write with
  tag and both enables, and a read on rows of one data macro, back to back), and with the mutant the read's
  verdict comes at the seventh edge. ``make check-verdict-closure-selftest`` holds that case.

Not run here
------------

The gate-level runs and the equivalence check need the routed netlists of the new RTL. The verdict check reads
names inside the RTL, so it has no gate-level counterpart. The Murphi models were not changed: the retry queue and
the reorder stage are checked by the bench alone, as the specification's Known differences state.
