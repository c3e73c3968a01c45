UNIT_BRIDGE_DIR := $(BUILD)/unit_bridge
UNIT_BRIDGE_RTL := rtl/pkg/dsc_pkg.sv rtl/bridge/bridge_pkg.sv \
                   rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/pulse_sync.sv rtl/lib/handshake_reg.sv \
                   rtl/lib/ram_dp2c.sv rtl/lib/async_fifo.sv rtl/lib/io_cells.sv \
                   rtl/bridge/change_loader.sv rtl/bridge/serial_multiplier.sv rtl/bridge/clock_watchdog.sv rtl/bridge/video_capture.sv \
                   rtl/bridge/sdram_ctrl.sv rtl/bridge/frame_dma.sv rtl/bridge/slot_ctrl.sv \
                   rtl/bridge/readout_port.sv rtl/bridge/speed_bridge.sv
UNIT_BRIDGE_TB  := tb/models/tb_pkg.sv tb/models/sdram_part.sv tb/models/sdram_model.sv tb/unit/bridge/tb_bridge.sv

.PHONY: unit-bridge unit-bridge-full unit-bridge-lint

# Each parameter build and run is made by the script, three at a time
unit-bridge: unit-bridge-lint
	@mkdir -p $(UNIT_BRIDGE_DIR)
	@python3 tb/unit/bridge/run_bridge.py --set ci --jobs 3 --work $(UNIT_BRIDGE_DIR) $(UNIT_BRIDGE_RTL) $(UNIT_BRIDGE_TB)

# row_end_wide ends at 32 ms of simulated time (274 s beside other work) and may run to its 80 ms
# limit, about 700 s at the 110 to 140 us/s of the RTL bench, so the full set allows five times that
# in place of the default 900 s
unit-bridge-full: unit-bridge-lint
	@mkdir -p $(UNIT_BRIDGE_DIR)
	@python3 tb/unit/bridge/run_bridge.py --set full --jobs 3 --wall-limit 3600 --work $(UNIT_BRIDGE_DIR) \
	  $(UNIT_BRIDGE_RTL) $(UNIT_BRIDGE_TB)

unit-bridge-lint:
	@mkdir -p $(UNIT_BRIDGE_DIR)
	@status=0; for view in technology simulation; do \
	  define=$$( [ $$view = simulation ] && echo -DSIMULATION ); \
	  files="$(UNIT_BRIDGE_RTL) $$( [ $$view = technology ] && echo rtl/lib/ecp5_cells.sv )"; \
	  if verilator --lint-only -Wall --timing $$define tb/unit/bridge/lint.vlt $$files \
	       --top-module speed_bridge > $(UNIT_BRIDGE_DIR)/lint_$$view.log 2>&1; then \
	    echo "RESULT PASS bridge_lint_$$view"; \
	  else \
	    echo "RESULT FAIL bridge_lint_$$view $$(grep -c '^%' $(UNIT_BRIDGE_DIR)/lint_$$view.log) messages"; \
	    status=1; \
	  fi; \
	done; exit $$status

# OUT-OF-CONTEXT PLACEMENT
# The I/O cells are replaced by fabric registers, since an out-of-context
# block has no pads. The seeds are placed side by side, and each must reach
# the out-of-context targets, which keep a margin over the clock rates
# because the full device takes margin back.
OOC_BRIDGE_DIR     := $(BUILD)/ooc_bridge
# The primitive declarations come from rtl/lib/ecp5_cells.sv, as in the device build.
OOC_BRIDGE_RTL     := $(subst rtl/lib/io_cells.sv,flow/io_cells_ooc.sv,$(UNIT_BRIDGE_RTL)) rtl/lib/ecp5_cells.sv
OOC_BRIDGE_SEEDS   := 1 2
OOC_BRIDGE_TARGETS := clk_vid:200 clk_mem:89 clk_core:55 clk_osc:25

.PHONY: ooc-bridge

$(OOC_BRIDGE_DIR)/speed_bridge.json: $(OOC_BRIDGE_RTL)
	@mkdir -p $(OOC_BRIDGE_DIR)
	TMPDIR=/tmp yosys -l $(OOC_BRIDGE_DIR)/synth.log -p "read_slang $(OOC_BRIDGE_RTL) --top speed_bridge; \
	  synth_ecp5 -nowidelut -top speed_bridge -json $@" > /dev/null

$(OOC_BRIDGE_DIR)/seeds.done: $(OOC_BRIDGE_DIR)/speed_bridge.json runs/ooc-bridge/clocks.py
	@rm -f $(OOC_BRIDGE_DIR)/pnr_*.log
	@for seed in $(OOC_BRIDGE_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --timing-allow-fail \
	    --placer static --seed $$seed --pre-pack runs/ooc-bridge/clocks.py --json $< \
	    --report $(OOC_BRIDGE_DIR)/report_$$seed.json --log $(OOC_BRIDGE_DIR)/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	@touch $@

ooc-bridge: $(OOC_BRIDGE_DIR)/seeds.done
	@fail=0; for seed in $(OOC_BRIDGE_SEEDS); do \
	  log=$(OOC_BRIDGE_DIR)/pnr_$$seed.log; \
	  for clock in $(OOC_BRIDGE_TARGETS); do \
	    name=$${clock%%:*}; target=$${clock##*:}; \
	    f=$$(grep -E "Max frequency for clock +'$$name'" $$log 2>/dev/null | tail -1 | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	    if [ -z "$$f" ]; then echo "RESULT FAIL ooc_bridge:seed$$seed:$$name no timing report"; fail=1; \
	    elif awk "BEGIN{exit !($$f >= $$target)}"; then echo "RESULT PASS ooc_bridge:seed$$seed:$$name $$f MHz"; \
	    else echo "RESULT FAIL ooc_bridge:seed$$seed:$$name $$f MHz below $$target"; fail=1; fi; \
	  done; \
	done; exit $$fail
