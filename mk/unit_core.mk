UNIT_CORE_DIR   := $(BUILD)/unit_core
UNIT_CORE_RTL   := rtl/pkg/dsc_pkg.sv rtl/lib/ram_sdp.sv rtl/core/mux_fifo.sv rtl/core/mux_lane.sv \
                   rtl/core/substream_mux.sv rtl/core/group_former.sv rtl/core/interleaver.sv \
                   rtl/core/output_packer.sv
UNIT_CORE_SIM_A := $(UNIT_CORE_DIR)/sim_a/Vtb_back_end
UNIT_CORE_CASES := $(sort $(wildcard tests/cases/ci_*.case))

.PHONY: unit-core unit-core-a

unit-core: unit-core-a

$(UNIT_CORE_SIM_A): $(UNIT_CORE_RTL) tb/unit/core/tb_back_end.sv
	@mkdir -p $(UNIT_CORE_DIR)/sim_a
	verilator --binary --timing -O2 -DSIMULATION -Wno-fatal -Wno-lint -Wno-style --assert \
	  --Mdir $(UNIT_CORE_DIR)/sim_a --top-module tb_back_end -o Vtb_back_end \
	  $(UNIT_CORE_RTL) tb/unit/core/tb_back_end.sv > $(UNIT_CORE_DIR)/sim_a.log 2>&1 \
	  || { tail -20 $(UNIT_CORE_DIR)/sim_a.log; echo "RESULT FAIL core_a:build"; exit 1; }

unit-core-a: $(UNIT_CORE_SIM_A) $(MODEL_BIN)
	python3 tb/unit/core/run_core.py a --model $(MODEL_BIN) --sim-a $(UNIT_CORE_SIM_A) \
	  --work $(UNIT_CORE_DIR) --figures $(UNIT_CORE_DIR)/fill_a.txt $(UNIT_CORE_CASES)
