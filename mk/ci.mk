# Aggregate targets. Each listed target prints RESULT lines of its own.
CI_FIRST  := refmodel-check docs-check
CI_CHECKS := lint pincheck pincheck-selftest unit-lib unit-lib-selftest unit-top unit-top-selftest unit-encoder unit-core unit-bridge unit-periph model-selftest model-test tb-short mutation
CI_IMPL   := impl-ci
CI_LAST   := synth-selftest

.PHONY: test full docs-check refmodel-check
test:
	python3 tests/run_suite.py --log-dir $(BUILD)/ci $(CI_FIRST) :: $(CI_CHECKS) $(CI_IMPL) :: $(CI_LAST)

docs-check:
	@fail=0; for f in doc/*.rst; do \
	  if /usr/bin/python3 -m docutils --report=2 --halt=2 $$f /dev/null 2>$(BUILD)/docs.err; \
	  then echo "RESULT PASS docs:$$f"; else echo "RESULT FAIL docs:$$f $$(head -c 300 $(BUILD)/docs.err)"; fail=1; fi; \
	done; exit $$fail

refmodel-check: refmodel
	@test -x $(BUILD)/model/sbdsc && echo "RESULT PASS refmodel-build" || { echo "RESULT FAIL refmodel-build"; exit 1; }

RTL_FILES := rtl/pkg/dsc_pkg.sv $(filter-out rtl/pkg/dsc_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))

.PHONY: rtl-build-check mutation
rtl-build-check:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DSIMULATION --timing --top-module swingbridge_top $(RTL_FILES)

mutation:
	python3 tests/mutation/mutate.py run --work $(BUILD)/mutation
