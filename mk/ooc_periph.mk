# OUT-OF-CONTEXT PLACEMENT OF THE PERIPHERAL UNITS
# Each unit is synthesized alone with fabric registers in place of the I/O
# cells, constrained at its plain clock rates and placed with seeds 1 and 2
# side by side. Every seed must reach the targets, which are about a third
# above the clock rates because the full device takes that back.
OOC_PERIPH_DIR   := $(BUILD)/ooc_periph
OOC_PERIPH_SEEDS := 1 2
OOC_PERIPH_UNITS := link host reg capture watchdog
OOC_PERIPH_CELLS := flow/io_cells_ooc.sv
OOC_PERIPH_FIFO  := rtl/lib/ecp5_cells.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/ram_dp2c.sv rtl/lib/async_fifo.sv

# top, sources, clock rates, targets
OOC_PERIPH_TOP_link      := link_tx
OOC_PERIPH_RTL_link      := rtl/link/link_defs_pkg.sv $(OOC_PERIPH_FIFO) $(OOC_PERIPH_CELLS) \
                            rtl/link/link_framer.sv rtl/link/link_lanes.sv rtl/link/link_tx.sv
OOC_PERIPH_CLOCKS_link   := clk_link:150 clk_core:55
OOC_PERIPH_TARGETS_link  := clk_link:200 clk_core:73

OOC_PERIPH_TOP_host      := host_bridge
OOC_PERIPH_RTL_host      := $(OOC_PERIPH_FIFO) $(OOC_PERIPH_CELLS) \
                            rtl/host/usb_fifo_if.sv rtl/host/host_cmd.sv rtl/host/host_bridge.sv
OOC_PERIPH_CLOCKS_host   := clk_usb:60 clk_core:55
OOC_PERIPH_TARGETS_host  := clk_usb:80 clk_core:73

OOC_PERIPH_TOP_reg       := reg_file
OOC_PERIPH_RTL_reg       := rtl/pkg/dsc_pkg.sv rtl/host/settings_check.sv rtl/host/reg_file.sv
OOC_PERIPH_CLOCKS_reg    := clk:55
OOC_PERIPH_TARGETS_reg   := clk:73

OOC_PERIPH_TOP_capture     := video_capture
OOC_PERIPH_RTL_capture     := rtl/pkg/dsc_pkg.sv rtl/bridge/bridge_pkg.sv $(OOC_PERIPH_CELLS) \
                              rtl/bridge/video_capture.sv
OOC_PERIPH_CLOCKS_capture  := clk:150
OOC_PERIPH_TARGETS_capture := clk:200

OOC_PERIPH_TOP_watchdog     := clock_watchdog
OOC_PERIPH_RTL_watchdog     := rtl/lib/sync_bit.sv rtl/bridge/clock_watchdog.sv
OOC_PERIPH_CLOCKS_watchdog  := clk_vid:150 clk_osc:25
OOC_PERIPH_TARGETS_watchdog := clk_vid:200 clk_osc:33

.PHONY: ooc-periph $(addprefix ooc-periph-,$(OOC_PERIPH_UNITS))

ooc-periph:
	@fail=0; for unit in $(OOC_PERIPH_UNITS); do \
	  $(MAKE) --no-print-directory ooc-periph-$$unit || fail=1; \
	done; exit $$fail

# Synthesis, both seeds, then one RESULT line per seed and judged clock.
define ooc_periph_unit
$(OOC_PERIPH_DIR)/$(1)/$(OOC_PERIPH_TOP_$(1)).json: $(OOC_PERIPH_RTL_$(1))
	@mkdir -p $(OOC_PERIPH_DIR)/$(1)
	@TMPDIR=/tmp yosys -l $(OOC_PERIPH_DIR)/$(1)/synth.log -p "read_slang $(OOC_PERIPH_RTL_$(1)) \
	  --top $(OOC_PERIPH_TOP_$(1)); synth_ecp5 -nowidelut -top $(OOC_PERIPH_TOP_$(1)) -json $$@.tmp" \
	  > /dev/null 2>&1 || { echo "RESULT FAIL ooc_$(1) synthesis, see $(OOC_PERIPH_DIR)/$(1)/synth.log"; exit 1; }
	@mv $$@.tmp $$@

$(OOC_PERIPH_DIR)/$(1)/seeds.done: $(OOC_PERIPH_DIR)/$(1)/$(OOC_PERIPH_TOP_$(1)).json runs/ooc-periph/clocks.py
	@rm -f $(OOC_PERIPH_DIR)/$(1)/pnr_*.log
	@for seed in $(OOC_PERIPH_SEEDS); do \
	  OOC_CLOCKS="$(OOC_PERIPH_CLOCKS_$(1))" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --out-of-context --timing-allow-fail --placer static --seed $$$$seed \
	    --pre-pack runs/ooc-periph/clocks.py --json $$< \
	    --report $(OOC_PERIPH_DIR)/$(1)/report_$$$$seed.json \
	    --log $(OOC_PERIPH_DIR)/$(1)/pnr_$$$$seed.log > /dev/null 2>&1 & \
	done; wait
	@touch $$@

ooc-periph-$(1): $(OOC_PERIPH_DIR)/$(1)/seeds.done
	@fail=0; for seed in $(OOC_PERIPH_SEEDS); do \
	  log=$(OOC_PERIPH_DIR)/$(1)/pnr_$$$$seed.log; \
	  grep -q "Program finished normally" $$$$log 2>/dev/null \
	    || { echo "RESULT FAIL ooc_$(1):seed$$$$seed nextpnr did not finish, see $$$$log"; fail=1; continue; }; \
	  for clock in $(OOC_PERIPH_TARGETS_$(1)); do \
	    name=$$$${clock%%:*}; target=$$$${clock##*:}; \
	    f=$$$$(grep -E "Max frequency for clock +'$$$$name'" $$$$log | tail -1 | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	    if [ -z "$$$$f" ]; then echo "RESULT FAIL ooc_$(1):seed$$$$seed:$$$$name no timing report"; fail=1; \
	    elif awk "BEGIN{exit !($$$$f >= $$$$target)}"; then echo "RESULT PASS ooc_$(1):seed$$$$seed:$$$$name $$$$f MHz"; \
	    else echo "RESULT FAIL ooc_$(1):seed$$$$seed:$$$$name $$$$f MHz below $$$$target"; fail=1; fi; \
	  done; \
	done; exit $$$$fail
endef

$(foreach unit,$(OOC_PERIPH_UNITS),$(eval $(call ooc_periph_unit,$(unit))))
