# IR DROP OVER BOTH LEVELS
# The partition's grid hangs from the top's, so their drops add. The check reads both levels'
# sign-off reports and therefore runs after both sign-offs.
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/kabru_mte/report.json
IR_MAC_REPORT ?= $(SIGNOFF_OUT)/kabru_mac/report.json

OWN_CHECKS    += check-ir-budget
OWN_SELFTESTS += check-ir-budget-selftest

.PHONY: check-ir-budget check-ir-budget-selftest
check-ir-budget:
	python3 scripts/ir_budget.py --top $(IR_TOP_REPORT) --mac $(IR_MAC_REPORT)

# The case's VDD_MAC drops add up to 2.5%, which is 3.125% at 1.25 times.
IR_CASE := tests/cases/ir_budget_over
check-ir-budget-selftest:
	@mkdir -p $(BUILD_DIR)/checks
	@if python3 scripts/ir_budget.py --top $(IR_CASE)/kabru_mte.json --mac $(IR_CASE)/kabru_mac.json \
		> $(BUILD_DIR)/checks/ir_budget_selftest.log 2>&1; then \
		echo "FAIL check-ir-budget-selftest the check passed on $(IR_CASE)"; exit 1; fi
	@grep -q "^FAIL check-ir-budget VDD_MAC over 3%" $(BUILD_DIR)/checks/ir_budget_selftest.log \
		|| { echo "FAIL check-ir-budget-selftest unexpected output in $(BUILD_DIR)/checks/ir_budget_selftest.log"; exit 1; }
	@echo "PASS check-ir-budget-selftest $$(grep '^FAIL' $(BUILD_DIR)/checks/ir_budget_selftest.log)"
