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

ENC_OOC_DIR   := $(BUILD)/ooc_encoder
ENC_OOC_SEEDS ?= 1 2 3
ENC_OOC_FREQ  ?= 73

ooc-encoder:
	@mkdir -p $(ENC_OOC_DIR)
	yosys -q -l $(ENC_OOC_DIR)/synth.log -p "read_slang $(ENC_RTL) --top slice_encoder; \
	  synth_ecp5 -nowidelut -top slice_encoder -json $(ENC_OOC_DIR)/slice_encoder.json"
	rm -f $(ENC_OOC_DIR)/pnr_*.log
	for seed in $(ENC_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(ENC_OOC_FREQ) --placer static \
	    --json $(ENC_OOC_DIR)/slice_encoder.json --seed $$seed --report $(ENC_OOC_DIR)/pnr_$$seed.json \
	    -l $(ENC_OOC_DIR)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 $(ENC_TB)/ooc_summary.py --freq $(ENC_OOC_FREQ) --synth-log $(ENC_OOC_DIR)/synth.log $(foreach s,$(ENC_OOC_SEEDS),$(ENC_OOC_DIR)/pnr_$(s).log)

# FULL-SIZE CASES
# Not part of CI. One slice of a full frame takes about 90 s alone, so the
# five runs of each case are spread over the jobs with the other cases.
ENC_FULL_CASES := $(sort $(wildcard tests/cases/full_*.case))
ENC_FULL_JOBS  ?= 6
ENC_FULL_WALL  ?= 1800

.PHONY: unit-encoder-full
unit-encoder-full: refmodel $(ENC_SIM)
	python3 $(ENC_TB)/run_unit.py --sim $(ENC_SIM) --model $(BUILD)/model/sbdsc \
	  --work $(ENC_DIR)/full --stall $(ENC_STALL) --jobs $(ENC_FULL_JOBS) --wall-limit $(ENC_FULL_WALL) \
	  --clean $(ENC_FULL_CASES)
