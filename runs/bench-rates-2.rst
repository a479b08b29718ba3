bench-rates-2: tag-checked line rates against memory latency, with the memory-request limit held
==================================================================================================

The memory-controller link let a 17th request await its response when a line write started in the
``ISSUE_BEAT1`` cycle of the write before it. Commit fa20f1a mends that, and this run measures what the mend
costs the READ and WRITE streams. The bench of commit 90da5f9 (run tag) was built with Verilator 5.046, and the
memory latency of run tag's vector file was changed in scratch copies, one for each latency. The figure is the
bench's own line rate over the READ stream (requests 45 to 172) and the WRITE stream (requests 205 to 332), both
on metadata hits in a region with TAG_EN alone, with the system-cache link at full rate.

The latency E is counted in edges from the transfer of a memory request to the transfer of its first response
beat. A trace confirmed that the model's latency setting L gives E = L + 1. Cycles per line, READ / WRITE:

.. list-table::
   :header-rows: 1

   * - E
     - before the mend
     - ``route_count < 15`` alone
     - the mend (``write_room``)
   * - 20 to 27
     - 2.000 / 2.000
     - 2.000 / 2.000
     - 2.000 / 2.000
   * - 28
     - 2.000 / 2.000
     - 2.000 / 2.110
     - 2.000 / 2.000
   * - 29
     - 2.055 / 2.000
     - 2.055 / 2.110
     - 2.055 / 2.110
   * - 30
     - 2.110 / 2.244
     - 2.110 / 2.220
     - 2.110 / 2.220
   * - 32
     - 2.220 / 2.370
     - 2.220 / 2.331
     - 2.220 / 2.331
   * - 34
     - 2.331 / 2.457
     - 2.331 / 2.394
     - 2.331 / 2.394

Both streams keep 2 cycles per line up to E = 28 with the mend, the figure that the interface and the
specification give. The one-line mend (a second free route needed in every ``ISSUE_BEAT1`` cycle) slows the WRITE
stream at 28. The mend counts a write response whose last beat waits in the response register as a route freed
in the same cycle, from registers alone. At E = 29 the WRITE stream is slower than before the mend (2.110 against
2.000), since the register-only test does not see a response beat that arrives in that cycle. Before the mend the
WRITE stream put 17 requests on the link at E = 33 and 34.

The held-writes case of run tag (14 READs awaiting a 300-cycle latency, three writes held by ``mc_req_ready``)
fails on the RTL before the mend (``17 requests await their response, at most 16 allowed`` at cycle 6568) and
passes after it. Apart from that case, none of the 12 bench runs tripped the new check before the mend. Not
run: mixed traffic at memory latencies of 60 to 220 cycles as a directed case.
