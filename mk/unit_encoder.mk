ENC_DIR   := $(BUILD)/unit_encoder
ENC_RTL   := rtl/pkg/dsc_pkg.sv rtl/lib/ram_sdp.sv rtl/core/enc_quant.sv rtl/core/enc_predict.sv rtl/core/enc_bp_search.sv \
             rtl/core/enc_rate.sv rtl/core/slice_encoder.sv
ENC_TB    := tb/unit/slice_encoder
ENC_SIM   := $(ENC_DIR)/obj/Vslice_encoder
ENC_CASES := $(sort $(wildcard tests/cases/ci_*.case))
ENC_STALL ?= 200

.PHONY: unit-encoder lint-encoder ooc-encoder

$(ENC_SIM): $(ENC_RTL) $(ENC_TB)/tb_slice_encoder.cpp $(ENC_TB)/lint.vlt
	@mkdir -p $(ENC_DIR)
	verilator --cc --exe --build -j 4 -O2 -DSIMULATION --public-flat-rw -Wno-fatal \
	  -CFLAGS "-std=c++17 -O2" -Mdir $(ENC_DIR)/obj --top-module slice_encoder \
	  $(ENC_TB)/lint.vlt $(ENC_RTL) $(abspath $(ENC_TB)/tb_slice_encoder.cpp) > $(ENC_DIR)/build.log 2>&1 \
	  || { tail -20 $(ENC_DIR)/build.log; exit 1; }

unit-encoder: refmodel $(ENC_SIM)
	python3 $(ENC_TB)/run_unit.py --sim $(ENC_SIM) --model $(BUILD)/model/sbdsc \
	  --work $(ENC_DIR)/cases --stall $(ENC_STALL) $(ENC_CASES)

lint-encoder:
	@if verilator --lint-only -Wall -DSIMULATION --top-module slice_encoder $(ENC_TB)/lint.vlt $(ENC_RTL) \
	  > $(ENC_DIR)-lint.log 2>&1; then echo "RESULT PASS lint-encoder"; \
	  else echo "RESULT FAIL lint-encoder $$(grep -m1 -E '%(Warning|Error)' $(ENC_DIR)-lint.log)"; exit 1; fi

OOC_DIR   := $(BUILD)/ooc_encoder
OOC_SEEDS ?= 1 2 3
OOC_FREQ  ?= 73

ooc-encoder:
	@mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p "read_slang $(ENC_RTL) --top slice_encoder; \
	  synth_ecp5 -nowidelut -top slice_encoder -json $(OOC_DIR)/slice_encoder.json"
	for seed in $(OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(OOC_FREQ) --placer static \
	    --json $(OOC_DIR)/slice_encoder.json --seed $$seed --report $(OOC_DIR)/pnr_$$seed.json \
	    -l $(OOC_DIR)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 $(ENC_TB)/ooc_summary.py --freq $(OOC_FREQ) --synth-log $(OOC_DIR)/synth.log $(foreach s,$(OOC_SEEDS),$(OOC_DIR)/pnr_$(s).log)
