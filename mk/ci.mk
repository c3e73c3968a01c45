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

# FULL-SIZE AND RELEASE RUNS
# Timing is judged on the committed seed and three others, all four reported.
PNR_SEEDS ?= 1 2 3 4

.PHONY: pnr-seeds
pnr-seeds: synth
	@for seed in $(PNR_SEEDS); do \
	  dir=$(FLOW_DIR)/seed$$seed; mkdir -p $$dir; \
	  ( $(FLOW_DEVICE) --placer static --seed $$seed --report $$dir/pnr_report.json \
	      --write $$dir/routed.json --textcfg $$dir/$(FLOW_TOP).config -l $$dir/pnr.log > /dev/null 2>&1; \
	    echo $$? > $$dir/exit ) & \
	done; wait
	@cp $(FLOW_DIR)/seed$(FLOW_SEED)/$(FLOW_TOP).config $(FLOW_DIR)/$(FLOW_TOP).config
	@status=0; passed=0; for seed in $(PNR_SEEDS); do \
	  dir=$(FLOW_DIR)/seed$$seed; \
	  if python3 flow/pnr_report.py --name pnr_seed$$seed --report $$dir/pnr_report.json --log $$dir/pnr.log \
	       --routed $$dir/routed.json; then passed=$$((passed + 1)); \
	  elif [ $$seed = $(FLOW_SEED) ]; then status=1; fi; \
	done; \
	if [ $$passed -lt 2 ]; then echo "RESULT FAIL pnr_seeds $$passed of $(words $(PNR_SEEDS)) seeds meet timing"; status=1; \
	else echo "RESULT PASS pnr_seeds $$passed of $(words $(PNR_SEEDS)) seeds meet timing"; fi; exit $$status

full:
	python3 tests/run_suite.py --jobs 4 --log-dir $(BUILD)/full refmodel-check :: model-full tb-full unit-encoder-full \
	  unit-core-full model release-checks pnr-seeds :: pack
