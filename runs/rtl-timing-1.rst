rtl-timing-1: the timing revision after the detailed route of the closure RTL
==============================================================================

The closure RTL routed in detail read -74.2 ps setup on 288 endpoints on its extracted wires (top-route-7). We
read the worst path of each endpoint group. Four structures gave most of them:

- the queue heads of the MAC dispatcher, the memory-controller issue and route queues and the response records
  (named ``_123771_``, ``_123767_``, ``_123764_`` and ``_123758_`` by synthesis, found by their fan-in cones) feed
  a 16:1 queue read, the entry state behind it, the line-data port arbitration and then the 256-bit write select
  of the line-data macros, the lane input bus, ``mc_req_addr`` and ``sc_rsp_data``;
- the reorder stage's order compare feeds the entry decode of the line buffer in the same cycle
  (``v_slot[7]`` to ``st_color``, 177 ps of wire over 513 um);
- the registered row select of the metadata cache reaches ``r4_field`` through its buffer tree, the pair merge
  and the 16:1 field select.

The revision (design review T1) registers the in-order verdict once more, keeps each queue head in a register
of its own, lets the two writers alone choose the line-data write data, loads the lane bus's beat 0 in every
idle cycle, and selects the fields from each macro's row before the row select. Every response is one cycle
later. The verdict bound and the line rates are unchanged. The change was reviewed from the requirements, the
specification and the diff (D1 to D6). D1, an abort pulse in the cycle in which a held verdict leaves the
reorder stage, was a fault of the closure RTL that the new stage closes.

Runs
----

The first bench run failed 4 of 15 items, every one on the response latency that the bench times::

    MISMATCH [random] cycle 1260: request 1 (opcode 0, 80001e0080) on a metadata hit with nothing older in the
    block offered its response 8 edges after acceptance, expected 7

The interface now gives the seventh edge and the bench times the eighth. The next run failed run power once::

    MISMATCH [power, power fault with a MAC write in the middle of its memory write and MAC reads in the lookup]
    cycle 70506: request 1154 (opcode 0, 00400023c0, tag 0): status 0, expected 2

The case drops the acknowledge 9 cycles after the first request, which is now before the MAC write's memory
write begins, so the write is suppressed and the line keeps its old data and MAC, as the interface says. The
generator now drops it from 10 cycles on. The last runs, on the RTL of this record::

    PASS  bench        15 of 15 items passed, 22 s
    PASS check-verdict-bound 12 runs on the RTL, 4158 verdicts on metadata hits, worst 6 edges after the last beat against 6
    PASS check-verdict-bound-selftest fails as expected
    PASS check-verdict-closure-selftest fails as expected
    PASS check-axi-launch-selftest fails as expected
    PASS  coverage     5 of 5 items passed, 24 s      (lines 99.5%, branches 99.3%)
    PASS  mutants      2 of 2 items passed, 144 s

The surviving mutants are 14, 94 and 105, the same three as in rtl-closure-1, where each is explained (94 is
killed by ``make check-verdict-closure-selftest``). No new survivor came from the revision.

.. list-table::
   :header-rows: 1

   * - figure
     - before (rtl-closure-1)
     - after
   * - bench items
     - 15 of 15
     - 15 of 15
   * - response with nothing older, first sampled at edge
     - 7
     - 8
   * - verdicts on hits timed inside the design
     - 4165, worst 6 edges
     - 4158, worst 6 edges
   * - ``bench_tag_line_cycles``, ``bench_mac_line_cycles``
     - 2, 11
     - 2, 11
   * - cells after the flow's synthesis, top
     - 67,817
     - 72,489 (the field selects about 1,600, counted by ``scripts/unit_cells.py``)

D1 got a directed case afterwards: run power's last case drops the acknowledge at offsets from 18 to 39 cycles
while two MAC reads wait in the reorder stage behind a retried miss, in four sweeps. The checker bound into the
design counts 6 abort pulses at the exit of a held MAC verdict, and ``make check-verdict-bound`` fails when run
power has none (``make check-verdict-abort-count-selftest``). With the abort dropped at the verdict stage's
entry, as the reorder stage handed verdicts on before, the bench stops on the first such read::

    MISMATCH [power, acknowledge falls as MAC verdicts held behind a retried miss leave the reorder stage]
    cycle 105598: watchdog: no response for 30000 cycles, 2 outstanding, oldest request 1272

which ``make check-verdict-abort-selftest`` holds. The closure RTL itself, with the bench's latencies set back,
fails the same way on this case. With the case, the bench passes 15 of 15 items and the verdict check gives
4158 verdicts, worst 6 edges, as before.

Not run here: the equivalence check, which reads the final database, and the gate-level runs. Both wait for
the next full build.
