# ==============================================================================
# VERDICT BOUND
# ==============================================================================
# The sign-off bench may not reach inside the design, so the verdict bound is asserted by a module bound into
# kabru_mte (tb/bound/), built with the bench on the RTL and run with every run of design.json. The netlists
# keep none of the names it reads, so it has no gate-level counterpart.
VERDICT_DIR := $(BUILD_DIR)/checks/verdict

OWN_CHECKS    += check-verdict-bound
OWN_SELFTESTS += check-verdict-bound-selftest check-verdict-closure-selftest check-axi-launch-selftest \
	check-verdict-abort-selftest check-verdict-abort-count-selftest

.PHONY: check-verdict-bound check-verdict-bound-selftest check-verdict-closure-selftest check-axi-launch-selftest \
	check-verdict-abort-selftest check-verdict-abort-count-selftest ci-check-bench

check-verdict-bound:
	python3 -B scripts/verdict_bound.py --build $(VERDICT_DIR)/rtl

# SELF-TESTS
# Each builds the bench on a copy patched by a case from tests/cases/ and passes only when the run fails with
# the message on the case's Expected line.
define bench_selftest
@mkdir -p $(VERDICT_DIR)
@expected=$$(sed -n 's/^Expected: //p' $(2)); \
	python3 -B scripts/verdict_bound.py --build $(VERDICT_DIR)/$(1) --case $(2) --run '$(3)' \
		> $(VERDICT_DIR)/$(1).log 2>&1; status=$$?; cat $(VERDICT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qF "$$expected" $(VERDICT_DIR)/$(1).log; then echo "PASS $(1) fails as expected"; \
	else echo "FAIL $(1) the run did not fail with '$$expected'"; exit 1; fi
endef

check-verdict-bound-selftest:
	$(call bench_selftest,check-verdict-bound-selftest,tests/cases/verdict_accept_unbounded.patch,+test=verdict)

# The sign-off bench cannot see this closure, which only moves acceptance (mutant 94 survives its draw).
check-verdict-closure-selftest:
	$(call bench_selftest,check-verdict-closure-selftest,tests/cases/verdict_write_closure_inverted.patch,+test=verdict)

check-axi-launch-selftest:
	$(call bench_selftest,check-axi-launch-selftest,tests/cases/axi_launch_early.patch,+test=modes)

# Run power's last case meets a held MAC verdict with the abort pulse (design review D1).
check-verdict-abort-selftest:
	$(call bench_selftest,check-verdict-abort-selftest,tests/cases/verdict_stage_abort_dropped.patch,+test=power)

check-verdict-abort-count-selftest:
	$(call bench_selftest,check-verdict-abort-count-selftest,tests/cases/verdict_abort_pop_unseen.patch,+test=power)

# One after another, since each build and its runs take four threads.
ci-check-bench:
	$(MAKE) --no-print-directory check-verdict-bound
	$(MAKE) --no-print-directory check-verdict-bound-selftest
	$(MAKE) --no-print-directory check-verdict-closure-selftest
	$(MAKE) --no-print-directory check-axi-launch-selftest
	$(MAKE) --no-print-directory check-verdict-abort-selftest
	$(MAKE) --no-print-directory check-verdict-abort-count-selftest
