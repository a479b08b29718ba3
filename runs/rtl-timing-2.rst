rtl-timing-2: the timing revision T2 after release 1.0
======================================================

Release 1.0's top missed setup by 58.5 ps on 131 endpoints after its ECO (release-1). We grouped the endpoints
by start point. Two structures gave 112 of them:

- ``u_meta_cache.r4_write`` selected all 256 bits of the one shared write bus of the metadata cache through a
  buffer tree of seven stages, and every bit of the bus drove the write data of all eight data macros across
  168 um (59 endpoints, worst -58.5 ps at ``u_meta_data_2_0`` ``wd_in[43]``);
- ``u_response_order.head_entry`` ran through the choice between the buffered-read queue and the record head,
  the 16:1 selects of the entry state, the push decision and a buffer tree of fanout 9, 17 and 78 into the load
  enable of all 256 bits of the SC link's skid data (53 endpoints, worst -44.3 ps). The 7 endpoints from
  ``head_stream`` and the paths into ``sc_rsp_data[15:0]`` (-41.8 and -39.6 ps) ran through the same choice into
  the one-beat payload and the pin register's load enable.

T2 in its first form (commits 3e6c39a and 348a4ac) gave each macro pair a write bus of its own with its own
copy of ``r4_write``, loaded the skid register in every cycle in which it is empty and the pin register is held,
and took the one-beat payload, last flag and status of the idle state from the record head's entry ahead of
the push decision. Its review (design review E1) found that the pin register still loaded on the push decision,
and its route (top-route-11) overflowed, since each pair's mux needs the bypass row and the fill data in its
own channel. The revised form (commit e96aaa5) keeps one write bus, selected by four copies of ``r4_write``
for a quarter of its bits each, each copy in its own ``always_ff`` with a keep attribute because yosys
otherwise merges equal registers, and loads the pin register in every cycle in which it is free. No cycle
changes at any port.

Runs
----

In a clone at commit e96aaa5::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 41 s
    PASS  coverage     5 of 5 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 300 s
    PASS check-verdict-bound 12 runs on the RTL, 4158 verdicts on metadata hits, worst 6 edges after the last beat against 6, 6 abort pulses at a held MAC verdict's exit

and each of the five selftests of ``make ci-check-bench`` failed as expected on its bad case. Coverage is
99.8% of lines and 99.5% of branches. The surviving mutants are 14, 95 and 107, which are 14, 94 and 105 of
release-1 (the same lines and the same operators, numbered higher because the RTL has more lines). The first
form passed the same runs at commit 7d634f2.

Two proofs were run with SBY (smtbmc yices) on scratch files outside the repository, which are not committed:

- the old and the new ``kabru_response_order`` and ``kabru_sc_link`` side by side with the same inputs, with
  every register and output asserted equal, the pin register's payload only while ``sc_rsp_valid`` is high, the
  skid register's contents only while ``skid_valid`` is set, and no push into a full skid register:
  ``successful proof by k-induction``. A bad copy that loads the pin register while it is held failed the
  bounded check at step 3;
- the new ``kabru_meta_cache`` with the assertion that every ``write_select[q]`` equals ``r4_write`` and every
  macro's write data equals ``r4_write ? bypass_row : fill_data``: ``successful proof by k-induction``. A bad
  copy with one select held at 0 failed the bounded check at step 7.

.. list-table::
   :header-rows: 1

   * - figure
     - before (rtl-timing-1, release-1)
     - after
   * - bench items
     - 15 of 15
     - 15 of 15
   * - verdicts on hits timed inside the design
     - 4158, worst 6 edges
     - 4158, worst 6 edges
   * - ``bench_tag_line_cycles``, ``bench_mac_line_cycles``
     - 2, 11
     - 2, 11
   * - lines, branches covered
     - 99.5%, 99.3%
     - 99.8%, 99.5%
   * - mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - cells after the flow's synthesis, top
     - 72,489
     - 72,961 (top-route-12; 74,862 in the first form, top-route-11)

Not run here
------------

The gate-level runs and the equivalence of RTL and netlist need the routed netlist of the new RTL.
