# ==============================================================================
# VERDICT BOUND
# ==============================================================================
# The sign-off bench may not reach inside the design, so the verdict bound is asserted by a module bound into
# kabru_mte (tb/bound/), built with the bench on the RTL and run with every run of design.json. The netlists
# keep none of the names it reads, so it has no gate-level counterpart.
VERDICT_DIR := $(BUILD_DIR)/checks/verdict

OWN_CHECKS    += check-verdict-bound check-bench-hold
OWN_SELFTESTS += check-verdict-bound-selftest check-verdict-closure-selftest check-axi-launch-selftest \
	check-verdict-abort-selftest check-verdict-abort-count-selftest check-bench-hold-selftest

.PHONY: check-verdict-bound check-verdict-bound-selftest check-verdict-closure-selftest check-axi-launch-selftest \
	check-verdict-abort-selftest check-verdict-abort-count-selftest check-bench-hold check-bench-hold-selftest \
	ci-check-bench

check-verdict-bound:
	python3 -B scripts/verdict_bound.py --build $(VERDICT_DIR)/rtl

# HOLDING MACRO MODELS
# Sign-off's bench uses the models of tb/fakeram/, whose read data is good only in the cycle after a read,
# as the kit promises. The design must also work with macros whose read data holds through idle and write
# cycles, so all 12 runs are played again with the models of tb/fakeram_hold/.
HOLD_MODELS := --macros tb/fakeram_hold --check check-bench-hold

check-bench-hold:
	python3 -B scripts/verdict_bound.py --build $(VERDICT_DIR)/hold $(HOLD_MODELS)

# SELF-TESTS
# Each builds the bench on a copy patched by a case from tests/cases/ and passes only when the run fails with
# the message on the case's Expected line.
define bench_selftest
@mkdir -p $(VERDICT_DIR)
@expected=$$(sed -n 's/^Expected: //p' $(2)); \
	python3 -B scripts/verdict_bound.py --build $(VERDICT_DIR)/$(1) --case $(2) --run '$(3)' $(4) \
		> $(VERDICT_DIR)/$(1).log 2>&1; status=$$?; cat $(VERDICT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qF "$$expected" $(VERDICT_DIR)/$(1).log; then echo "PASS $(1) fails as expected"; \
	else echo "FAIL $(1) the run did not fail with '$$expected'"; exit 1; fi
endef

check-verdict-bound-selftest:
	$(call bench_selftest,check-verdict-bound-selftest,tests/cases/verdict_accept_unbounded.patch,+test=verdict)

# The closure only moves acceptance. The sign-off bench sees it at the pins in run verdict's last case.
check-verdict-closure-selftest:
	$(call bench_selftest,check-verdict-closure-selftest,tests/cases/verdict_write_closure_inverted.patch,+test=verdict)

check-axi-launch-selftest:
	$(call bench_selftest,check-axi-launch-selftest,tests/cases/axi_launch_early.patch,+test=modes)

# Run power's last case meets a held MAC verdict with the abort pulse (design review D1).
check-verdict-abort-selftest:
	$(call bench_selftest,check-verdict-abort-selftest,tests/cases/verdict_stage_abort_dropped.patch,+test=power)

check-verdict-abort-count-selftest:
	$(call bench_selftest,check-verdict-abort-count-selftest,tests/cases/verdict_abort_pop_unseen.patch,+test=power)

check-bench-hold-selftest:
	$(call bench_selftest,check-bench-hold-selftest,tests/cases/response_beat1_wrong_macro.patch,+test=tag,$(HOLD_MODELS))

# One after another, since each build and its runs take four threads.
ci-check-bench:
	$(MAKE) --no-print-directory check-verdict-bound
	$(MAKE) --no-print-directory check-verdict-bound-selftest
	$(MAKE) --no-print-directory check-verdict-closure-selftest
	$(MAKE) --no-print-directory check-axi-launch-selftest
	$(MAKE) --no-print-directory check-verdict-abort-selftest
	$(MAKE) --no-print-directory check-verdict-abort-count-selftest
	$(MAKE) --no-print-directory check-bench-hold
	$(MAKE) --no-print-directory check-bench-hold-selftest

# ==============================================================================
# COLOR-UPDATE LINE RATE
# ==============================================================================
# Run updates times streams of TAG_WRITE and WRITE_TAG on metadata hits. It is not one of the sign-off runs,
# since no target holds its figures, so the bench is built for it here, with the verdict-bound checker.
UPDATES_DIR    := $(BUILD_DIR)/checks/updates
BENCH_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
BENCH_PERIOD   := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

.PHONY: bench-updates
bench-updates:
	rm -rf $(UPDATES_DIR)
	mkdir -p $(UPDATES_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_CORES) \
		--top-module kabru_mte_tb -o bench --Mdir $(UPDATES_DIR)/obj -Irtl -Itb \
		$(wildcard tb/cells/*.sv) $(wildcard tb/fakeram/*.sv) $(TOP_RTL) $(BENCH_FILES) tb/bound/kabru_tb_verdict.sv \
		> $(UPDATES_DIR)/build.log 2>&1 || { grep -m 5 "%Error" $(UPDATES_DIR)/build.log; exit 1; }
	$(UPDATES_DIR)/obj/bench +verilator+seed+1 +verilator+error+limit+20 +test=updates +period_ns=$(BENCH_PERIOD) \
		> $(UPDATES_DIR)/run.log 2>&1 || { tail -20 $(UPDATES_DIR)/run.log; exit 1; }
	grep -E "^(line rate|FIGURE|VERDICT|MISMATCH|BENCH)" $(UPDATES_DIR)/run.log
	grep -qx "BENCH PASS" $(UPDATES_DIR)/run.log
