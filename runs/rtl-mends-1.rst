rtl-mends-1: the function checks of the RTL with the mends K1 to K4
===================================================================

Four faults of the RTL after release 1.0 were mended (design review K1 to K4), and their review gave G1 and
G2, of which G2 changed the RTL too. The bench macro models were changed at the same time to the kit's
semantics: a macro's read data is random in every cycle in which ``ce_in`` is low and is the row's old word
in a write cycle. The models that hold their output moved to ``tb/fakeram_hold`` and run every bench run in
``make check-bench-hold``.

Sign-off's function checks, ``signoff run signoff/kabru_mte.toml --only design,bench,coverage,mutants -j 2``
on the RTL of commit f6c6644 (K1 to K4)::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed

Coverage was 99.77% of lines and 99.55% of branches. Lines not reached: the default arms of the issue engine's
next-state case in the memory-controller link (its six states leave two codes unused) and of the metadata
cache's next-state case. Mutants: 28 of 30 caught, and 19 of 20 in control logic. The survivors:

- 2, ``main_valid & main_last`` inverted in ``route_ack_pop`` of the memory-controller link (K1's new term). No
  run had a write response at the head of the routes while 15 awaited. Run tag gained a case of 20 line WRITEs
  at a 300-cycle latency (commit 8703264), and with this mutant written into a scratch copy run tag then fails
  (``mc_req_valid high for a new request ... while 16 requests await their response``).
- 14, ``scan_mode`` stuck at 0 in a clamp enable, and 95, ``sc_req_valid`` inverted in ``incoming_last``, the
  survivors of release 1.0 under their new numbers.

The project's bench checks on the same RTL: ``make check-verdict-bound`` passed 12 runs with 4,259 verdicts on
metadata hits, worst at the 6th edge after the last beat, and 9 abort pulses at a held MAC verdict's exit.
``make check-bench-hold`` gave the same figures with the holding models, and every bench selftest failed as
expected on its case once the patch of ``check-verdict-bound-selftest`` was brought to the ready register's new
key term. The line-rate figures of the bench are unchanged: tag-checked lines 2.00 cycles, MAC lines 11.00.

Before the mends, with the kit-semantics models, all 12 runs failed (commit 5f21831, for example ``memory line
2000000200 after flush`` in run tag). Each mend's own case fails on the RTL before it and passes after it, as
its commit message gives.

The bench on the final RTL (commit a15a8ff and the bench of 8703264) is in ci-29. Not run on this RTL: the
gate-level checks (scan shift, reset and power cycle) with either model set, since they need the final
netlists of the new layout, and sign-off's gatesim, which needs the same.
