PERIPH_DIR   := $(BUILD)/unit_periph
PERIPH_VFLAGS := --binary --timing -DSIMULATION -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O2 \
                 -CFLAGS -O1 -y rtl/lib -Itb/unit/trace

PERIPH_LIB   := rtl/lib/io_cells.sv
PERIPH_LINK  := rtl/link/link_defs_pkg.sv rtl/link/link_framer.sv rtl/link/link_lanes.sv rtl/link/link_tx.sv
PERIPH_HOST  := rtl/pkg/dsc_pkg.sv rtl/host/usb_fifo_if.sv rtl/host/host_cmd.sv rtl/host/host_bridge.sv \
                rtl/host/settings_check.sv rtl/host/reg_file.sv
PERIPH_TRACE := rtl/trace/trace_capture.sv

.PHONY: unit-periph periph-lint periph-link periph-host periph-reg periph-trace periph-trace-levels \
        periph-trace-release periph-bad-input

PERIPH_BINS := $(PERIPH_DIR)/link/Vtb_link $(PERIPH_DIR)/host/Vtb_host \
               $(PERIPH_DIR)/reg/Vtb_reg_file $(PERIPH_DIR)/trace/Vtb_trace \
               $(PERIPH_DIR)/trace_levels/Vtb_trace_levels

# The testbenches build side by side first. A failed build is reported again,
# with its RESULT line, by the target that runs it.
unit-periph:
	@$(MAKE) --no-print-directory -k -j4 $(PERIPH_BINS) > /dev/null 2>&1 || true
	@fail=0; \
	for t in periph-lint periph-link periph-host periph-reg periph-trace periph-trace-levels periph-bad-input; do \
	  $(MAKE) --no-print-directory $$t || fail=1; \
	done; exit $$fail

PERIPH_LINT_link_tx       := $(PERIPH_LIB) $(PERIPH_LINK)
PERIPH_LINT_host_bridge   := $(PERIPH_LIB) rtl/host/usb_fifo_if.sv rtl/host/host_cmd.sv rtl/host/host_bridge.sv
PERIPH_LINT_reg_file      := rtl/pkg/dsc_pkg.sv rtl/host/settings_check.sv rtl/host/reg_file.sv
PERIPH_LINT_trace_capture := $(PERIPH_TRACE)

periph-lint:
	@mkdir -p $(PERIPH_DIR)
	@fail=0; \
	$(foreach top,link_tx host_bridge reg_file trace_capture, \
	  if verilator --lint-only -Wall -DSIMULATION -y rtl/lib tb/unit/host/lint.vlt $(PERIPH_LINT_$(top)) \
	       --top-module $(top) >$(PERIPH_DIR)/lint_$(top).log 2>&1; \
	  then echo "RESULT PASS periph_lint_$(top)"; \
	  else echo "RESULT FAIL periph_lint_$(top) $$(grep -m1 -E '%(Warning|Error)' $(PERIPH_DIR)/lint_$(top).log)"; fail=1; fi;) \
	exit $$fail

# Build one testbench: name, top module, sources.
define periph_tb
$(PERIPH_DIR)/$(1)/V$(2): $(3) $(wildcard rtl/lib/*.sv)
	@mkdir -p $(PERIPH_DIR)/$(1)
	@verilator $(PERIPH_VFLAGS) --Mdir $(PERIPH_DIR)/$(1) --top-module $(2) $(3) \
	  >$(PERIPH_DIR)/$(1)/build.log 2>&1 || { echo "RESULT FAIL $(1)_build see $(PERIPH_DIR)/$(1)/build.log"; exit 1; }
endef

$(eval $(call periph_tb,link,tb_link,$(PERIPH_LIB) $(PERIPH_LINK) tb/unit/link/tb_link.sv))
$(eval $(call periph_tb,host,tb_host,$(PERIPH_LIB) $(PERIPH_HOST) $(PERIPH_TRACE) tb/unit/host/tb_host.sv))
$(eval $(call periph_tb,reg,tb_reg_file,$(PERIPH_HOST) $(PERIPH_TRACE) tb/unit/host/tb_reg_file.sv))
$(eval $(call periph_tb,trace,tb_trace,$(PERIPH_TRACE) tb/unit/trace/tb_trace.sv))
$(eval $(call periph_tb,trace_levels,tb_trace_levels,$(PERIPH_TRACE) tb/unit/trace/tb_trace_levels.sv))
$(PERIPH_DIR)/trace_levels/Vtb_trace_levels: tb/unit/trace/trace_bus.svh

# Run one testbench: name, binary, number of cases it must report.
define periph_run
	@$(2) > $(PERIPH_DIR)/$(1)/run.log 2>&1; status=$$?; \
	grep '^RESULT' $(PERIPH_DIR)/$(1)/run.log; \
	count=$$(grep -c '^RESULT' $(PERIPH_DIR)/$(1)/run.log); \
	if [ $$count -ne $(3) ]; then echo "RESULT FAIL periph_$(1)_cases $$count results, $(3) expected"; status=1; fi; \
	exit $$status
endef

periph-link: $(PERIPH_DIR)/link/Vtb_link
	$(call periph_run,link,$<,12)

periph-host: $(PERIPH_DIR)/host/Vtb_host
	$(call periph_run,host,$<,13)

periph-reg: $(PERIPH_DIR)/reg/Vtb_reg_file
	$(call periph_run,reg,$<,25)

periph-trace: $(PERIPH_DIR)/trace/Vtb_trace
	$(call periph_run,trace,$<,13)

periph-trace-levels: $(PERIPH_DIR)/trace_levels/Vtb_trace_levels
	$(call periph_run,trace_levels,$<,19)

# Two-level programs after three-level captures, dumped on the trace unit of release
# 1.0 and on the current one, must be equal. A copy in which the level count of an
# arm sticks into the next must give a different dump. It runs as a CI check of its
# own, not in unit-periph, because it reads the release from git and the mutation
# runner checks unit-periph in copies of the tree without history.
CI_CHECKS += periph-trace-release
PERIPH_RELEASE := 52497a6

periph-trace-release:
	@tb/unit/trace/release_compare.sh $(PERIPH_DIR)/trace_release $(PERIPH_RELEASE) \
	  "three_levels  <= wdata[3];" "three_levels  <= three_levels | wdata[3];"

# Each testbench run once with its bad-input switch must report a failing case, or
# the case named third when one is.
periph-bad-input: $(PERIPH_BINS)
	@fail=0; \
	for run in "link/Vtb_link +break_crc" "host/Vtb_host +break_tag" "reg/Vtb_reg_file +break_rules" \
	           "trace/Vtb_trace +break_sample" "trace_levels/Vtb_trace_levels +break_levels" \
	           "link/Vtb_link +break_drained link_drained_flag"; do \
	  set -- $$run; name=$$(basename $$1)$${3:+_$${2#+}}; \
	  count=$$($(PERIPH_DIR)/$$1 $$2 2>/dev/null | grep -c "^RESULT FAIL $${3:-}"); \
	  if [ "$$count" -gt 0 ]; then echo "RESULT PASS periph_bad_input_$$name $$count cases failed as they should"; \
	  else echo "RESULT FAIL periph_bad_input_$$name the checks passed a bad input"; fail=1; fi; \
	done; exit $$fail

# tb_trace_levels on a copy of the trace unit that takes TRACE_PRE while capturing must
# fail trace_pre_write_capturing. Not part of unit-periph, because the copy needs a build of its own.
PERIPH_UNGUARDED := $(PERIPH_DIR)/trace_unguarded

.PHONY: periph-trace-unguarded
periph-trace-unguarded:
	@rm -rf $(PERIPH_UNGUARDED); mkdir -p $(PERIPH_UNGUARDED)
	@sed 's/if (!capturing) pre_depth <=/pre_depth <=/' $(PERIPH_TRACE) > $(PERIPH_UNGUARDED)/trace_capture.sv
	@if cmp -s $(PERIPH_TRACE) $(PERIPH_UNGUARDED)/trace_capture.sv; then \
	  echo "RESULT FAIL periph_trace_unguarded the guard to remove is gone from $(PERIPH_TRACE)"; exit 1; fi
	@verilator $(PERIPH_VFLAGS) --Mdir $(PERIPH_UNGUARDED) --top-module tb_trace_levels \
	  $(PERIPH_UNGUARDED)/trace_capture.sv tb/unit/trace/tb_trace_levels.sv > $(PERIPH_UNGUARDED)/build.log 2>&1 \
	  || { echo "RESULT FAIL periph_trace_unguarded build, see $(PERIPH_UNGUARDED)/build.log"; exit 1; }
	@$(PERIPH_UNGUARDED)/Vtb_trace_levels > $(PERIPH_UNGUARDED)/run.log 2>&1; \
	caught=$$(grep -m1 '^RESULT FAIL trace_pre_write_capturing' $(PERIPH_UNGUARDED)/run.log); \
	if [ -n "$$caught" ]; then echo "RESULT PASS periph_trace_unguarded caught: $${caught#RESULT FAIL }"; \
	else echo "RESULT FAIL periph_trace_unguarded the copy without the guard passed, see $(PERIPH_UNGUARDED)/run.log"; \
	  exit 1; fi

# Out-of-context timing of link_tx with a register in place of each gearbox, seeds 1 to 3.
# Not part of unit-periph.
PERIPH_OOC_LIB := $(filter-out rtl/lib/io_cells.sv,$(wildcard rtl/lib/*.sv))

.PHONY: periph-ooc-link
periph-ooc-link:
	@mkdir -p $(PERIPH_DIR)/ooc
	@yosys -q -l $(PERIPH_DIR)/ooc/link_tx.synth.log -p "read_slang rtl/link/link_defs_pkg.sv $(PERIPH_OOC_LIB) \
	  tb/unit/link/ooc_gearbox.sv $(filter-out rtl/link/link_defs_pkg.sv,$(PERIPH_LINK)) --top link_tx; \
	  synth_ecp5 -nowidelut -top link_tx -json $(PERIPH_DIR)/ooc/link_tx.json" > /dev/null 2>&1 \
	  || { echo "RESULT FAIL periph_ooc_link synthesis, see $(PERIPH_DIR)/ooc/link_tx.synth.log"; exit 1; }
	@fail=0; for seed in 1 2 3; do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $$seed \
	    --pre-pack tb/unit/link/ooc_clocks.py --json $(PERIPH_DIR)/ooc/link_tx.json \
	    --report $(PERIPH_DIR)/ooc/report_$$seed.json -l $(PERIPH_DIR)/ooc/pnr_$$seed.log > /dev/null 2>&1 \
	    || { echo "RESULT FAIL periph_ooc_link_seed$$seed nextpnr, see $(PERIPH_DIR)/ooc/pnr_$$seed.log"; fail=1; continue; }; \
	  python3 -c "import json,sys; r=json.load(open('$(PERIPH_DIR)/ooc/report_$$seed.json')); \
	    f={c: v['achieved'] for c, v in r['fmax'].items()}; \
	    short=[c for c, v in r['fmax'].items() if v['achieved'] < v['constraint']]; \
	    text=' '.join(f'{c} {v:.1f} MHz' for c, v in sorted(f.items())); \
	    print(('RESULT FAIL' if short or len(f) != 2 else 'RESULT PASS') + ' periph_ooc_link_seed$$seed ' + text); \
	    sys.exit(1 if short or len(f) != 2 else 0)" || fail=1; \
	done; exit $$fail
