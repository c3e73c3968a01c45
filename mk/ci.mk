# Aggregate targets. Each listed target prints RESULT lines of its own.
CI_FIRST  := refmodel-check docs-check
CI_CHECKS := lint pincheck pincheck-selftest iologic-check iologic-check-selftest io-views io-views-selftest unit-lib unit-lib-selftest unit-top unit-top-selftest unit-encoder unit-core unit-bridge unit-periph model-selftest model-test tb-short mutation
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
# Every seed is placed with the same options as pnr and judged on its clocks,
# hold and crossings. The run passes when the committed seed and one other pass.
# A seed is stopped after 90 minutes, because the static legaliser can stall with regions.
PNR_SEEDS ?= 1 2 3 4

.PHONY: pnr-seeds pnr-seeds-judge
pnr-seeds: synth
	@for seed in $(PNR_SEEDS); do \
	  dir=$(FLOW_DIR)/seed$$seed; rm -rf $$dir; mkdir -p $$dir; \
	  { git rev-parse --short HEAD; git status --porcelain --untracked-files=no | head -1; } > $$dir/commit; \
	  ( timeout 5400 $(FLOW_DEVICE) --placer static --seed $$seed $(FLOW_FLOORPLAN) --detailed-timing-report \
	      --report $$dir/pnr_report.json --write $$dir/routed.json --textcfg $$dir/$(FLOW_TOP).config \
	      -l $$dir/pnr.log > $$dir/stdout.log 2>&1; echo $$? > $$dir/exit ) & \
	done; wait
	@$(MAKE) --no-print-directory pnr-seeds-judge

# Judges the seed runs already in $(FLOW_DIR), so a change to the checks needs no new placement.
pnr-seeds-judge:
	@status=0; passed=0; for seed in $(PNR_SEEDS); do \
	  dir=$(FLOW_DIR)/seed$$seed; \
	  if test -f $$dir/routed.json; then \
	    ( status=0; $(call FLOW_PNR_CHECKS,$$dir,pnr_seed$${seed}); exit $$status ) > $$dir/checks.txt 2>&1 \
	      && passed=$$((passed + 1)) || { [ $$seed != $(FLOW_SEED) ] || status=1; }; \
	  else echo "RESULT FAIL pnr_seed$$seed nextpnr failed, see $$dir/pnr.log" > $$dir/checks.txt; \
	    [ $$seed != $(FLOW_SEED) ] || status=1; fi; \
	  grep '^RESULT' $$dir/checks.txt; \
	done; \
	python3 flow/seed_summary.py --flow $(FLOW_DIR) --committed $(FLOW_SEED) --out $(FLOW_DIR)/pnr_seeds.md $(PNR_SEEDS) \
	  > /dev/null || status=1; \
	if [ -f $(FLOW_DIR)/seed$(FLOW_SEED)/$(FLOW_TOP).config ]; then \
	  cp $(FLOW_DIR)/seed$(FLOW_SEED)/$(FLOW_TOP).config $(FLOW_DIR)/$(FLOW_TOP).config; fi; \
	if [ $$status = 0 ] && [ $$passed -ge 2 ]; then \
	  echo "RESULT PASS pnr_seeds seed $(FLOW_SEED) and $$((passed - 1)) other of $(words $(PNR_SEEDS)) seeds pass, table in $(FLOW_DIR)/pnr_seeds.md"; \
	else echo "RESULT FAIL pnr_seeds $$passed of $(words $(PNR_SEEDS)) seeds pass (seed $(FLOW_SEED) must be one), table in $(FLOW_DIR)/pnr_seeds.md"; \
	  exit 1; fi

full:
	python3 tests/run_suite.py --jobs 4 --log-dir $(BUILD)/full refmodel-check :: model-full tb-full unit-encoder-full \
	  unit-core-full unit-bridge-full tb-fifo-lockstep model release-checks pnr-seeds :: pack
