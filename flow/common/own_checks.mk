# ============================================================================
# own_checks.mk : project checks beside the signoff command
# ============================================================================

OWN_CHECKS        := flat_timing scan_shift reset_xcheck clock_tree hold_table slvt_share floorplan_figures
OWN_BUILD         := build/own
OWN_TIMEOUT       := 7200
OWN_RUN           := OWN_THREADS=3 timeout $(OWN_TIMEOUT) python3

.PHONY: own-checks own-tests $(addprefix own-,$(OWN_CHECKS)) $(addprefix own-test-,$(OWN_CHECKS))

# One check, its log kept under build/own
$(addprefix own-,$(OWN_CHECKS)): own-%:
	mkdir -p $(OWN_BUILD)
	set -o pipefail; $(OWN_RUN) scripts/own/$*.py 2>&1 | tee $(OWN_BUILD)/$*.log

# Every check in turn
# Flat timing runs before the hold table, which reads its results. A check
# that crashes or times out prints no verdict and counts as failed.
own-checks:
	@mkdir -p $(OWN_BUILD); passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(OWN_RUN) scripts/own/$$check.py > $(OWN_BUILD)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -E "^own_$$check: (PASS|FAIL)" $(OWN_BUILD)/$$check.log || \
	    echo "own_$$check: FAIL no verdict, see $(OWN_BUILD)/$$check.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check on the bad inputs of tests/cases, where it must fail
$(addprefix own-test-,$(OWN_CHECKS)): own-test-%:
	mkdir -p $(OWN_BUILD)/tests
	set -o pipefail; timeout $(OWN_TIMEOUT) python3 tests/cases/own_$*/run_bad.py 2>&1 | tee $(OWN_BUILD)/tests/$*.log

own-tests: $(addprefix own-test-,$(OWN_CHECKS))
