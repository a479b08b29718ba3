bench-rates-1: line rate of color updates on metadata hits
==========================================================

The specification, the interface, the design review (C2) and the README give a stream of color updates
(TAG_WRITE and WRITE_TAG) about one line every 2.5 cycles, because each closes acceptance for a cycle. No bench
run measured it. We added run updates, built on the pattern of run tag, and ran it on the RTL and bench of
commit 67a885d with Verilator 5.046 on 4 threads.

Run updates
-----------

``model/gen_cases.py`` writes ``tests/cases/updates.vec``, and ``make bench-updates`` builds the bench with the
verdict-bound checker into ``build/checks/updates`` and runs it (about 20 s, most of it the build). The run is not
one of the sign-off runs, since no target holds its figures. The other vector files come out of the generator
unchanged, and the sign-off bench still passes 15 of 15 items.

The streams are set up as in run tag. The system-cache link offers a beat in every cycle and takes every
response at once, and the memory controller answers at full rate with a latency of 12 cycles. Each 160-line
stream lies in a region with TAG_EN alone, and its 5 color lines are brought into the cache by a TAG_READ each
before it starts:

- TAG_WRITE on 160 consecutive lines of region 0, all four strobes, random colors;
- WRITE_TAG on 160 consecutive lines of region 3, all 64 strobes, random data and pointer tag.

A second part repeats both kinds on 64 lines, one in each of 64 color lines, two laps each (128 requests). The
flush before it empties the cache, so every color line goes to way 0, and consecutive updates write different
rows of one data macro, the case of design review C2.

The figure is the bench's own, as for ``bench_tag_line_cycles``: the larger of the mean acceptance spacing and the
mean response spacing over a window that leaves out the first 32 requests of the stream.

Results
-------

::

    line rate tag_write_line_cycles over requests 45..172: 2.00 cycles
    line rate write_tag_line_cycles over requests 205..332: 2.50 cycles
    line rate spread_tag_write_line_cycles over requests 432..527: 2.00 cycles
    line rate spread_write_tag_line_cycles over requests 560..655: 3.00 cycles
    BENCH PASS
    VERDICT updates hits 582 worst 6 misses 74 errors 0 passed 0 aborted 0 edges 4:454 5:127 6:1

.. list-table::
   :header-rows: 1

   * - stream
     - requests
     - intervals measured
     - cycles per line
     - documents
   * - TAG_WRITE, consecutive lines
     - 160
     - 128
     - 2.00
     - about 2.5
   * - WRITE_TAG, consecutive lines
     - 160
     - 128
     - 2.50
     - about 2.5
   * - TAG_WRITE, rows of one data macro
     - 128
     - 95
     - 2.00
     - about 2.5
   * - WRITE_TAG, rows of one data macro
     - 128
     - 95
     - 3.00
     - about 2.5 (2.33 in design review C2)

All 656 responses matched the reference model, memory matched it after both flushes (330 and 458 lines
compared), and every one of the 582 verdicts on hits came by the sixth edge. The 74 misses are the TAG_READs
that bring the color lines in (5, 5 and 64).

To see where the cycles go, we logged every beat that ``kabru_mte`` took, with a module bound into it on a
bench built for the purpose, and ran a copy of the vector file with marks around the two WRITE_TAG streams on a
bench with the access counter of ``scripts/sram_access.py``. Neither was kept. The beats are counted over the
windows above and the macro accesses over the whole WRITE_TAG streams:

.. list-table::
   :header-rows: 1

   * - stream
     - spacing of last beats, edges
     - first to second beat, edges
     - metadata data macro accesses
   * - TAG_WRITE, consecutive lines
     - 2 on all 127
     - (one beat)
     -
   * - WRITE_TAG, consecutive lines
     - 2 and 3 in turn (64 and 63)
     - 1 on all 128
     - 170 for 160 updates (68, 68, 17, 17 on ways 0 and 1)
   * - TAG_WRITE, rows of one data macro
     - 2 on all 95
     - (one beat)
     -
   * - WRITE_TAG, rows of one data macro
     - 2 and 4 in turn (48 and 47)
     - 1 on 48, 2 on 48
     - 256 for 128 updates, all on ``u_meta_data_0_0``

A TAG_WRITE is one beat, and its stream keeps one closed cycle behind every beat, at 2.00 cycles a line on
any rows. On consecutive lines a WRITE_TAG stream closes acceptance after every other request and runs at 2.50.
Its 160 row writes clocked the data macros only 170 times, so nearly every lookup took its row from the bypass
register. On rows of one data macro each update reads the macro and writes a row. In every other request the
second beat is taken a cycle late, the last beats come 2 and 4 edges apart in turn, and the stream runs at
3.00.

The documents' figure of about 2.5 holds only for WRITE_TAG on consecutive lines. TAG_WRITE streams run at 2.00
and WRITE_TAG streams on rows of one data macro at 3.00. The specification, the interface, the design review
and the README still give about 2.5 for both and are left for a change of their own.

Not run: the gate-level netlists, and coverage and mutants, which read only the sign-off runs.
