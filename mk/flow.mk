FLOW_DIR      := $(BUILD)/flow
FLOW_VERILATOR = verilator --binary --timing -Wno-fatal -DSIMULATION
LIB_FIFO_RTL  := rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/ram_dp2c.sv

.PHONY: unit-lib unit-lib-selftest

# UNIT TESTS OF THE WRAPPERS
# Two sizes of the FIFO, one in LUT RAM and one in block RAM.
unit-lib:
	@mkdir -p $(FLOW_DIR)/unit
	@status=0; for size in "20 16" "20 64"; do \
	  set -- $$size; dir=$(FLOW_DIR)/unit/fifo_w$$1_d$$2; \
	  $(FLOW_VERILATOR) -GWIDTH=$$1 -GDEPTH=$$2 --top-module tb_async_fifo -Mdir $$dir -o tb \
	    tb/unit/lib/tb_async_fifo.sv $(LIB_FIFO_RTL) > $$dir.build.log 2>&1 \
	    || { echo "RESULT FAIL fifo_build_w$$1_d$$2 see $$dir.build.log"; status=1; continue; }; \
	  $$dir/tb > $$dir.log 2>&1 || status=1; \
	  grep '^RESULT' $$dir.log; \
	  test $$(grep -c '^RESULT PASS' $$dir.log) -eq 7 || status=1; \
	done; exit $$status

# The FIFO test run against a copy whose read pointer survives a write reset.
# It passes only if the test reports failures.
unit-lib-selftest:
	@mkdir -p $(FLOW_DIR)/unit/mutant
	@sed 's/^        rd_ptr      <= .0;$$/        rd_ptr      <= rd_ptr;/' rtl/lib/async_fifo.sv > $(FLOW_DIR)/unit/mutant/async_fifo.sv
	@! cmp -s rtl/lib/async_fifo.sv $(FLOW_DIR)/unit/mutant/async_fifo.sv
	@$(FLOW_VERILATOR) -GWIDTH=20 -GDEPTH=16 --top-module tb_async_fifo -Mdir $(FLOW_DIR)/unit/mutant -o tb \
	  tb/unit/lib/tb_async_fifo.sv $(FLOW_DIR)/unit/mutant/async_fifo.sv $(filter-out rtl/lib/async_fifo.sv,$(LIB_FIFO_RTL)) \
	  > $(FLOW_DIR)/unit/mutant.build.log 2>&1
	@if $(FLOW_DIR)/unit/mutant/tb > $(FLOW_DIR)/unit/mutant.log 2>&1; then \
	  echo "RESULT FAIL fifo_selftest mutant passed"; exit 1; \
	elif grep -q '^RESULT FAIL fifo_write_reset' $(FLOW_DIR)/unit/mutant.log; then \
	  echo "RESULT PASS fifo_selftest"; \
	else echo "RESULT FAIL fifo_selftest no failure reported"; exit 1; fi
