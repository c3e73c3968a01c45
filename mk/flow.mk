FLOW_DIR      := $(BUILD)/flow
FLOW_VERILATOR = verilator --binary --timing -Wno-fatal -DSIMULATION
LIB_FIFO_RTL  := rtl/lib/async_fifo.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/ram_dp2c.sv

.PHONY: unit-lib unit-lib-selftest

# UNIT TESTS OF THE WRAPPERS
# Four FIFOs, in LUT RAM, in block RAM, in block RAM read through its output
# register and in the capture FIFO form with its registered full flag and
# write stage, then the pulse and held-register crossings. The output register
# form has one case more, its read latch meeting a write of the same entry.
LIB_SYNC_RTL := rtl/lib/sync_bit.sv rtl/lib/pulse_sync.sv rtl/lib/handshake_reg.sv

unit-lib:
	@mkdir -p $(FLOW_DIR)/unit
	@status=0; for size in "20 16 0 0 0" "20 64 0 0 0" "65 1024 1 0 0" "70 512 0 1 1"; do \
	  set -- $$size; dir=$(FLOW_DIR)/unit/fifo_w$$1_d$$2_r$$3$$4$$5; \
	  $(FLOW_VERILATOR) -GWIDTH=$$1 -GDEPTH=$$2 -GOUTPUT_REG=$$3 -GFULL_REG=$$4 -GWRITE_REG=$$5 --top-module tb_async_fifo \
	    -Mdir $$dir -o tb \
	    tb/unit/lib/tb_async_fifo.sv $(LIB_FIFO_RTL) > $$dir.build.log 2>&1 \
	    || { echo "RESULT FAIL fifo_build_w$$1_d$$2 see $$dir.build.log"; status=1; continue; }; \
	  $$dir/tb > $$dir.log 2>&1 || status=1; \
	  grep '^RESULT' $$dir.log; \
	  test $$(grep -c '^RESULT PASS' $$dir.log) -eq $$(( 7 + $$3 )) || status=1; \
	done; \
	dir=$(FLOW_DIR)/unit/sync_cells; \
	if $(FLOW_VERILATOR) --top-module tb_sync_cells -Mdir $$dir -o tb tb/unit/lib/tb_sync_cells.sv $(LIB_SYNC_RTL) \
	     > $$dir.build.log 2>&1; then \
	  $$dir/tb > $$dir.log 2>&1 || status=1; \
	  grep '^RESULT' $$dir.log; \
	  test $$(grep -c '^RESULT PASS' $$dir.log) -eq 6 || status=1; \
	else echo "RESULT FAIL sync_cells_build see $$dir.build.log"; status=1; fi; \
	dir=$(FLOW_DIR)/unit/fifo_crossing; \
	if $(FLOW_VERILATOR) --top-module tb_fifo_crossing -Mdir $$dir -o tb tb/unit/lib/tb_fifo_crossing.sv $(LIB_FIFO_RTL) \
	     > $$dir.build.log 2>&1; then \
	  $$dir/tb > $$dir.log 2>&1 || status=1; \
	  grep '^RESULT' $$dir.log; \
	  test $$(grep -c '^RESULT PASS' $$dir.log) -eq 22 || status=1; \
	else echo "RESULT FAIL fifo_crossing_build see $$dir.build.log"; status=1; fi; \
	exit $$status

# The tests run against broken copies: a FIFO read pointer that survives a
# write reset, a FIFO read latch that keeps its word after moving it to the
# output register, a pulse_sync without its reset masking, and a handshake_reg
# that does not re-send after a destination reset. Each must be caught.
unit-lib-selftest: unit-lib-crossing-selftest
	@mkdir -p $(FLOW_DIR)/unit/mutant
	@sed 's/^        rd_ptr            <= .0;$$/        rd_ptr            <= rd_ptr;/' rtl/lib/async_fifo.sv > $(FLOW_DIR)/unit/mutant/async_fifo.sv
	@sed 's/else if (advance || rd_closed)   latch_valid/else if (rd_closed)   latch_valid/' rtl/lib/async_fifo.sv > $(FLOW_DIR)/unit/mutant/async_fifo_latch.sv
	@sed "s/  assign quiet = !live_sync || quiet_count != .0;/  assign quiet = 1'b0;/" rtl/lib/pulse_sync.sv > $(FLOW_DIR)/unit/mutant/pulse_sync.sv
	@sed 's/(pending || stale_sync)/(pending)/' rtl/lib/handshake_reg.sv > $(FLOW_DIR)/unit/mutant/handshake_reg.sv
	@for f in async_fifo:async_fifo async_fifo:async_fifo_latch pulse_sync:pulse_sync handshake_reg:handshake_reg; do \
	  ! cmp -s rtl/lib/$${f%%:*}.sv $(FLOW_DIR)/unit/mutant/$${f#*:}.sv || { echo "RESULT FAIL selftest_$${f#*:} mutation did not apply"; exit 1; }; \
	done
	@$(FLOW_VERILATOR) -GWIDTH=20 -GDEPTH=16 --top-module tb_async_fifo -Mdir $(FLOW_DIR)/unit/mutant/fifo -o tb \
	  tb/unit/lib/tb_async_fifo.sv $(FLOW_DIR)/unit/mutant/async_fifo.sv $(filter-out rtl/lib/async_fifo.sv,$(LIB_FIFO_RTL)) \
	  > $(FLOW_DIR)/unit/mutant/fifo.build.log 2>&1
	@$(FLOW_VERILATOR) -GWIDTH=65 -GDEPTH=1024 -GOUTPUT_REG=1 --top-module tb_async_fifo -Mdir $(FLOW_DIR)/unit/mutant/latch -o tb \
	  tb/unit/lib/tb_async_fifo.sv $(FLOW_DIR)/unit/mutant/async_fifo_latch.sv $(filter-out rtl/lib/async_fifo.sv,$(LIB_FIFO_RTL)) \
	  > $(FLOW_DIR)/unit/mutant/latch.build.log 2>&1
	@$(FLOW_VERILATOR) --top-module tb_sync_cells -Mdir $(FLOW_DIR)/unit/mutant/sync -o tb tb/unit/lib/tb_sync_cells.sv \
	  rtl/lib/sync_bit.sv $(FLOW_DIR)/unit/mutant/pulse_sync.sv $(FLOW_DIR)/unit/mutant/handshake_reg.sv \
	  > $(FLOW_DIR)/unit/mutant/sync.build.log 2>&1
	@$(FLOW_DIR)/unit/mutant/fifo/tb > $(FLOW_DIR)/unit/mutant/fifo.log 2>&1; \
	$(FLOW_DIR)/unit/mutant/latch/tb > $(FLOW_DIR)/unit/mutant/latch.log 2>&1; \
	$(FLOW_DIR)/unit/mutant/sync/tb > $(FLOW_DIR)/unit/mutant/sync.log 2>&1; \
	status=0; for pair in fifo:fifo_write_reset latch:fifo_stream_fast_read sync:pulse_sync_source_reset sync:handshake_reg_destination_reset; do \
	  log=$${pair%%:*}; case=$${pair#*:}; \
	  if grep -q "^RESULT FAIL $$case" $(FLOW_DIR)/unit/mutant/$$log.log; then echo "RESULT PASS selftest_$$case"; \
	  else echo "RESULT FAIL selftest_$$case broken copy not caught"; status=1; fi; \
	done; exit $$status

# The crossing bench against a read side that fetches one entry past the
# write pointer, a full flag one word late and a write pointer left in binary,
# each of which must fail its check in every FIFO shape of the bench, and a
# write stage whose pointer is sent with the push instead of with the word,
# which must fail in the capture pair, the one shape with the stage. The
# copies run with an error limit, so the stage assertion lets the bench report.
# The unchanged FIFO runs with a planted run of stale words, which every shape
# must count word by word, with its order check still passing.
CROSSING_MUTANT := $(FLOW_DIR)/unit/crossing_mutant
CROSSING_CASES  := early_fetch:stale:4 late_full:order:4 binary_pointer:gray_step:4 early_pointer:stale:1
CROSSING_PLANT  := 5
CROSSING_JOBS   ?= 3

.PHONY: unit-lib-crossing-selftest
unit-lib-crossing-selftest:
	@mkdir -p $(CROSSING_MUTANT)
	@sed 's/^          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray_next1;$$/          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray;/' \
	  rtl/lib/async_fifo.sv > $(CROSSING_MUTANT)/early_fetch.sv
	@sed "s/^  wire  \[AW:0\] rd_ptr_far = {!rd_ptr_w\[AW\], rd_ptr_w\[AW-1:0\]};$$/  wire  [AW:0] rd_ptr_far = {!rd_ptr_w[AW], rd_ptr_w[AW-1:0]} + 1'b1;/" \
	  rtl/lib/async_fifo.sv > $(CROSSING_MUTANT)/late_full.sv
	@sed 's/^          wr_ptr_gray <= to_gray(wr_ptr_step);$$/          wr_ptr_gray <= wr_ptr_step;/' \
	  rtl/lib/async_fifo.sv > $(CROSSING_MUTANT)/binary_pointer.sv
	@sed 's/\.d(wr_ptr_sent\[b\])/.d(wr_ptr_gray[b])/' rtl/lib/async_fifo.sv > $(CROSSING_MUTANT)/early_pointer.sv
	@cp rtl/lib/async_fifo.sv $(CROSSING_MUTANT)/unchanged.sv
	@for pair in $(CROSSING_CASES); do \
	  ! cmp -s rtl/lib/async_fifo.sv $(CROSSING_MUTANT)/$${pair%%:*}.sv \
	    || { echo "RESULT FAIL selftest_crossing_$${pair%%:*} mutation did not apply"; exit 1; }; \
	done
	@rm -f $(CROSSING_MUTANT)/*.log
	@printf '%s\n' $(foreach case,$(CROSSING_CASES),$(firstword $(subst :, ,$(case)))) unchanged | \
	  xargs -P $(CROSSING_JOBS) -I{} sh -c '$(FLOW_VERILATOR) --top-module tb_fifo_crossing -Mdir $(CROSSING_MUTANT)/{} -o tb \
	    tb/unit/lib/tb_fifo_crossing.sv $(CROSSING_MUTANT)/{}.sv $(filter-out rtl/lib/async_fifo.sv,$(LIB_FIFO_RTL)) \
	    > $(CROSSING_MUTANT)/{}.build.log 2>&1 \
	    && $(CROSSING_MUTANT)/{}/tb +verilator+error+limit+1000000 $$([ {} = unchanged ] && echo +plant_stale_run=$(CROSSING_PLANT)) \
	    > $(CROSSING_MUTANT)/{}.log 2>&1'; true
	@status=0; for pair in $(CROSSING_CASES); do \
	  set -- $$(echo $$pair | tr : ' '); name=$$1; check=$$2; shapes=$$3; log=$(CROSSING_MUTANT)/$$name.log; \
	  caught=$$(grep -c "^RESULT FAIL fifo_[a-z_]*_$$check " $$log 2> /dev/null); \
	  set -- $$(grep "^RESULT FAIL fifo_[a-z_]*_$$check " $$log 2> /dev/null \
	    | awk '{ words += $$4 } $$5 == "stale" { runs += $$11; if ($$4 < $$11) short = 1 } END { print words + 0, runs + 0, short + 0 }'); \
	  if [ "$${caught:-0}" -eq $$shapes ] && [ "$$3" = 0 ]; then \
	    echo "RESULT PASS selftest_crossing_$$name fails $$check in $$shapes of $$shapes FIFO shapes, $$1 words$$( [ $$check = stale ] && echo " in $$2 runs")"; \
	  else echo "RESULT FAIL selftest_crossing_$$name fails $$check in $${caught:-0} of $$shapes FIFO shapes, $$1 words in $$2 runs"; status=1; fi; \
	done; \
	log=$(CROSSING_MUTANT)/unchanged.log; \
	planted=$$(grep -c "^RESULT FAIL fifo_[a-z_]*_stale $(CROSSING_PLANT) stale or unwritten words read in 1 run," $$log 2> /dev/null); \
	others=$$(grep '^RESULT FAIL' $$log 2> /dev/null | grep -vc '_stale '); \
	if [ "$${planted:-0}" -eq 4 ] && [ "$${others:-1}" -eq 0 ] && [ $$(grep -c '^RESULT PASS' $$log) -eq 18 ]; then \
	  echo "RESULT PASS selftest_crossing_planted_run $(CROSSING_PLANT) stale words counted as $(CROSSING_PLANT) in one run in 4 of 4 FIFO shapes"; \
	else echo "RESULT FAIL selftest_crossing_planted_run $(CROSSING_PLANT) planted stale words counted so in $${planted:-0} of 4 shapes, see $$log"; status=1; fi; \
	exit $$status

# SIMULATION VIEWS OF THE I/O WRAPPERS
# Each DDR and delay wrapper runs in its SIMULATION view beside a copy of its
# technology view on the cell models of tb/gate and tb/fourstate. The self-test
# swaps the two input samples in the SIMULATION view of io_ddr_bidir.
IO_VIEWS_DIR   = $(FLOW_DIR)/io_views
IO_VIEWS_CELLS := tb/gate/ecp5_clocking.v tb/fourstate/ecp5_io_regs.v

# The wrappers in $(1), built and run in $(2)
define FLOW_IO_VIEWS
mkdir -p $(2); \
sed -e 's/^`ifdef SIMULATION$$/`ifdef CELL_VIEW_ONLY/' -e 's/^module io_/module cell_io_/' $(1) > $(2)/cell_io_cells.sv; \
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DSIMULATION --top-module tb_io_views -Mdir $(2)/obj -o tb \
  $(1) $(2)/cell_io_cells.sv $(IO_VIEWS_CELLS) tb/unit/lib/tb_io_views.sv > $(2)/build.log 2>&1 \
  || { echo "RESULT FAIL io_views build failed, see $(2)/build.log"; exit 1; }; \
$(2)/obj/tb > $(2)/run.log 2>&1
endef

.PHONY: io-views io-views-selftest

io-views:
	@$(call FLOW_IO_VIEWS,rtl/lib/io_cells.sv,$(IO_VIEWS_DIR)/good); \
	grep '^RESULT' $(IO_VIEWS_DIR)/good/run.log || echo "RESULT FAIL io_views no verdict, see $(IO_VIEWS_DIR)/good/run.log"; \
	grep -q '^RESULT PASS io_views' $(IO_VIEWS_DIR)/good/run.log && ! grep -q '^RESULT FAIL' $(IO_VIEWS_DIR)/good/run.log

io-views-selftest:
	@mkdir -p $(IO_VIEWS_DIR)/swapped
	@sed 's/^      q0          <= rise_sample;$$/      q0          <= fall_sample;/' rtl/lib/io_cells.sv > $(IO_VIEWS_DIR)/swapped/io_cells.sv
	@! cmp -s rtl/lib/io_cells.sv $(IO_VIEWS_DIR)/swapped/io_cells.sv \
	  || { echo "RESULT FAIL io_views_selftest mutation did not apply"; exit 1; }
	@$(call FLOW_IO_VIEWS,$(IO_VIEWS_DIR)/swapped/io_cells.sv,$(IO_VIEWS_DIR)/swapped); \
	if grep -q '^RESULT FAIL io_views_ddr_bidir_q' $(IO_VIEWS_DIR)/swapped/run.log; then \
	  echo "RESULT PASS io_views_selftest $$(grep -m1 '^RESULT FAIL' $(IO_VIEWS_DIR)/swapped/run.log | cut -d' ' -f3-)"; \
	else echo "RESULT FAIL io_views_selftest swapped input samples not caught, see $(IO_VIEWS_DIR)/swapped/run.log"; exit 1; fi

# SOURCES
# Packages first, then every other RTL file.
FLOW_PKGS := rtl/pkg/dsc_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
FLOW_RTL  := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
FLOW_TOP  := swingbridge_top

.PHONY: lint synth pnr pnr-diag pack ooc

# LINT
lint:
	@mkdir -p $(FLOW_DIR)
	@status=0; for view in technology simulation; do \
	  define=$$( [ $$view = simulation ] && echo -DSIMULATION ); \
	  if verilator --lint-only -Wall --timing $$define flow/lint.vlt $(FLOW_PKGS) $(FLOW_RTL) \
	       --top-module $(FLOW_TOP) > $(FLOW_DIR)/lint_$$view.log 2>&1; then \
	    echo "RESULT PASS lint_$$view"; \
	  else \
	    echo "RESULT FAIL lint_$$view $$(grep -c '^%' $(FLOW_DIR)/lint_$$view.log) messages, see $(FLOW_DIR)/lint_$$view.log"; \
	    status=1; \
	  fi; \
	done; exit $$status

# SYNTHESIS
$(FLOW_DIR)/$(FLOW_TOP).json: $(FLOW_PKGS) $(FLOW_RTL) flow/synth.tcl
	@mkdir -p $(FLOW_DIR)
	TMPDIR=/tmp FLOW_FILES="$(FLOW_PKGS) $(FLOW_RTL)" FLOW_TOP=$(FLOW_TOP) FLOW_JSON=$@.tmp \
	  yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl > /dev/null
	mv $@.tmp $@

synth:
	@mkdir -p $(FLOW_DIR)
	@rm -f $(FLOW_DIR)/$(FLOW_TOP).json.tmp
	@$(MAKE) --no-print-directory $(FLOW_DIR)/$(FLOW_TOP).json > $(FLOW_DIR)/synth.make.log 2>&1 \
	  || { echo "RESULT FAIL synth yosys failed, see $(FLOW_DIR)/synth.log"; exit 1; }
	@python3 flow/synth_report.py $(FLOW_DIR)/synth.log

# PIN CHECK
FLOW_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
PINCHECK   = python3 flow/pincheck.py --top rtl/top/swingbridge_top.sv --iodb $(FLOW_IODB)

.PHONY: pincheck pincheck-selftest

pincheck:
	@$(PINCHECK) --lpf constraints/swingbridge.lpf | grep '^RESULT\|^error'; exit $${PIPESTATUS[0]}

# Each broken copy of the LPF must be refused.
pincheck-selftest:
	@mkdir -p $(FLOW_DIR)/pincheck
	@lpf=constraints/swingbridge.lpf; dir=$(FLOW_DIR)/pincheck; status=0; \
	sed 's/SITE "F4"/SITE "E3"/' $$lpf > $$dir/lvds_on_complement.lpf; \
	sed 's/"vid_clk" SITE "B12"/"vid_clk" SITE "C9"/; s/"vid_data\[0\]" SITE "C9"/"vid_data[0]" SITE "B12"/' $$lpf > $$dir/clock_off_pclk.lpf; \
	sed 's/PORT "rst_n" IO_TYPE=LVCMOS25/PORT "rst_n" IO_TYPE=LVCMOS33/' $$lpf > $$dir/wrong_vccio.lpf; \
	sed '/COMP "sd_cke"/d' $$lpf > $$dir/port_not_located.lpf; \
	sed '/^SYSCONFIG/d' $$lpf > $$dir/config_pins_kept.lpf; \
	for bad in lvds_on_complement clock_off_pclk wrong_vccio port_not_located config_pins_kept; do \
	  if cmp -s $$lpf $$dir/$$bad.lpf; then echo "RESULT FAIL pincheck_refuses_$$bad mutation did not apply"; status=1; \
	  elif $(PINCHECK) --lpf $$dir/$$bad.lpf > $$dir/$$bad.log 2>&1; then echo "RESULT FAIL pincheck_refuses_$$bad accepted"; status=1; \
	  else echo "RESULT PASS pincheck_refuses_$$bad $$(grep -m1 '^error' $$dir/$$bad.log)"; fi; \
	done; exit $$status

# PLACE AND ROUTE
# router2, because router1 stopped converging at 151,000 arcs on the first full run.
# The committed seed is 2 from release 1.1 on. Seed 1, committed until then,
# missed clk_mem on the release 1.1 netlist (runs/pnr-seeds).
FLOW_SEED ?= 2
FLOW_NETLIST ?= $(FLOW_DIR)/$(FLOW_TOP).json
FLOW_DEVICE = nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/swingbridge.lpf \
              --router router2 --json $(FLOW_NETLIST)
FLOW_PNR    = $(FLOW_DEVICE) --placer static --seed $(FLOW_SEED) $(FLOW_FLOORPLAN) --detailed-timing-report

# The floorplan places the capture region only (runs/floorplan-trial). FLOORPLAN_REGIONS
# selects among the regions of flow/floorplan.py, and FLOW_FLOORPLAN= turns it off.
FLOW_FLOORPLAN ?= --pre-place flow/floorplan.py

# The checks of one routed run in $(1), named $(2). nextpnr exits non-zero on a
# missed clock after it has written the report, so the checks run either way.
define FLOW_PNR_CHECKS
python3 flow/placement_png.py $(1)/routed.json $(1)/placement.png > $(1)/placement.txt \
  || { echo "RESULT FAIL $(2)_placement_png see $(1)/placement.txt"; status=1; }; \
python3 flow/pnr_report.py --name $(2) --report $(1)/pnr_report.json --log $(1)/pnr.log \
  --routed $(1)/routed.json || status=1; \
python3 flow/crossings.py --name $(2)_crossing --report $(1)/pnr_report.json \
  --netlist $(FLOW_DIR)/$(FLOW_TOP).json --table $(1)/crossings.tsv || status=1
endef

pnr: synth
	@rm -rf $(FLOW_DIR)/pnr; mkdir -p $(FLOW_DIR)/pnr
	@$(FLOW_PNR) --textcfg $(FLOW_DIR)/$(FLOW_TOP).config --report $(FLOW_DIR)/pnr/pnr_report.json \
	  --write $(FLOW_DIR)/pnr/routed.json -l $(FLOW_DIR)/pnr/pnr.log > $(FLOW_DIR)/pnr/stdout.log 2>&1; \
	status=0; test -f $(FLOW_DIR)/pnr/routed.json || { echo "RESULT FAIL pnr nextpnr failed, see $(FLOW_DIR)/pnr/pnr.log"; exit 1; }; \
	$(call FLOW_PNR_CHECKS,$(FLOW_DIR)/pnr,pnr); exit $$status

# One diagnostic run that routes through timing failures; its record must say so.
pnr-diag: synth
	@rm -rf $(FLOW_DIR)/pnr; mkdir -p $(FLOW_DIR)/pnr
	@$(FLOW_PNR) --timing-allow-fail --textcfg $(FLOW_DIR)/$(FLOW_TOP).config \
	  --report $(FLOW_DIR)/pnr/pnr_report.json --write $(FLOW_DIR)/pnr/routed.json \
	  -l $(FLOW_DIR)/pnr/pnr.log > $(FLOW_DIR)/pnr/stdout.log 2>&1 \
	  || { echo "RESULT FAIL pnr-diag nextpnr failed, see $(FLOW_DIR)/pnr/pnr.log"; exit 1; }
	@status=0; $(call FLOW_PNR_CHECKS,$(FLOW_DIR)/pnr,pnr_diag); exit $$status

# CHECKS OF THE ROUTED REPORTS ON PLANTED CASES
# Each broken case must fail and each repaired copy must pass, so a check
# that passes everything or fails everything is caught.
FLOW_SELFTEST_DIR = $(FLOW_DIR)/selftest

.PHONY: flow-selftest
flow-selftest:
	@mkdir -p $(FLOW_SELFTEST_DIR)
	@dir=$(FLOW_SELFTEST_DIR); hold=tests/cases/pnr_hold_violation.log; \
	report=tests/cases/crossing_report.json; netlist=tests/cases/crossing_netlist.json; \
	sed '/Hold\/min time violation/,/^Info: [0-9.]* ns logic/d' $$hold > $$dir/hold_clean.log; \
	sed '/Routing complete/d' $$hold > $$dir/hold_unrouted.log; \
	sed 's/9\.630/3.630/; s/9\.512/3.512/' $$report > $$dir/crossing_repaired.json; \
	sed '/g_ptr_sync\[1\]\.u_wr_ptr\.chain"/d' $$netlist > $$dir/crossing_unnamed.json; \
	sed 's/"constraint": 150.01/"constraint": 133.33/' $$report > $$dir/crossing_wrong_period.json; \
	clocks=tests/cases/pnr_clocks.json; clocks_log=tests/cases/pnr_clocks.log; \
	sed '/clk_mem/s/"constraint": 66.67/"constraint": 133.33/' $$clocks > $$dir/clocks_full_rate_mem.json; \
	sed '/net clk_sdram$$/d' $$clocks_log > $$dir/clocks_no_sdram.log; \
	status=0; \
	for case in "hold_violation fail pnr_report $$hold" "hold_clean pass pnr_report $$dir/hold_clean.log" \
	            "hold_unrouted fail pnr_report $$dir/hold_unrouted.log" \
	            "crossing_over_bound fail crossings $$report $$netlist" \
	            "crossing_repaired pass crossings $$dir/crossing_repaired.json $$netlist" \
	            "crossing_unclassified fail crossings $$report $$dir/crossing_unnamed.json" \
	            "crossing_wrong_period fail crossings $$dir/crossing_wrong_period.json $$netlist" \
	            "clocks_design pass clocks $$clocks $$clocks_log" \
	            "clocks_full_rate_mem fail clocks $$dir/clocks_full_rate_mem.json $$clocks_log" \
	            "clocks_no_sdram fail clocks $$clocks $$dir/clocks_no_sdram.log"; do \
	  set -- $$case; \
	  if [ $$3 = pnr_report ]; then \
	    python3 flow/pnr_report.py --name selftest --hold-only --log $$4 > $$dir/$$1.out 2>&1; result=$$?; \
	  elif [ $$3 = clocks ]; then \
	    python3 flow/pnr_report.py --name selftest --clocks-only --report $$4 --log $$5 > $$dir/$$1.out 2>&1; result=$$?; \
	  else \
	    python3 flow/crossings.py --name selftest --report $$4 --netlist $$5 --table $$dir/$$1.tsv > $$dir/$$1.out 2>&1; result=$$?; \
	  fi; \
	  if [ $$2 = fail ] && [ $$result != 0 ] && grep -q '^RESULT FAIL' $$dir/$$1.out; then \
	    echo "RESULT PASS flow_selftest_$$1 refused: $$(grep -m1 '^RESULT FAIL' $$dir/$$1.out | cut -d' ' -f4- | cut -c1-120)"; \
	  elif [ $$2 = pass ] && [ $$result = 0 ] && ! grep -q '^RESULT FAIL' $$dir/$$1.out; then \
	    echo "RESULT PASS flow_selftest_$$1 accepted"; \
	  else echo "RESULT FAIL flow_selftest_$$1 expected $$2, see $$dir/$$1.out"; status=1; fi; \
	done; exit $$status

# DQ PIN PACKING
# One DQ pin from the DDR wrapper is placed and routed alone on the ball of sd_dq[0],
# and its text configuration must show the DDR output, the DDR input and the tristate
# register in one IOLOGIC. The self-test moves the tristate flop into the fabric.
FLOW_DQ_DIR  = $(FLOW_DIR)/dq_pin
FLOW_DQ_BALL = $(shell sed -n 's/^LOCATE COMP "sd_dq\[0\]" SITE "\([A-Z0-9]*\)";.*/\1/p' constraints/swingbridge.lpf)

# Builds the pin with the I/O cells in $(1) into $(2) and checks it as $(3)
define FLOW_DQ_PIN
mkdir -p $(2); \
printf 'LOCATE COMP "pad" SITE "%s";\nIOBUF PORT "pad" IO_TYPE=LVCMOS33;\n' $(FLOW_DQ_BALL) > $(2)/dq_pin.lpf; \
TMPDIR=/tmp yosys -q -l $(2)/synth.log -p "read_slang rtl/lib/ecp5_cells.sv $(1) tests/cases/gate/dq_pin.sv --top dq_pin; \
  synth_ecp5 -top dq_pin -json $(2)/dq_pin.json" > /dev/null 2>&1 \
  || { echo "RESULT FAIL $(3) synthesis failed, see $(2)/synth.log"; exit 1; }; \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(2)/dq_pin.json --lpf $(2)/dq_pin.lpf \
  --lpf-allow-unconstrained --placer static --textcfg $(2)/dq_pin.config -l $(2)/pnr.log > /dev/null 2>&1 \
  || { echo "RESULT FAIL $(3) nextpnr failed, see $(2)/pnr.log"; exit 1; }; \
python3 flow/iologic_check.py --config $(2)/dq_pin.config --iodb $(FLOW_IODB) --ball $(FLOW_DQ_BALL) --name $(3)
endef

.PHONY: iologic-check iologic-check-selftest

iologic-check:
	@test -n "$(FLOW_DQ_BALL)" || { echo "RESULT FAIL dq_pin_iologic no ball for sd_dq[0] in the LPF"; exit 1; }
	@$(call FLOW_DQ_PIN,rtl/lib/io_cells.sv,$(FLOW_DQ_DIR)/good,dq_pin_iologic)

iologic-check-selftest:
	@test -n "$(FLOW_DQ_BALL)" || { echo "RESULT FAIL iologic_check_selftest no ball for sd_dq[0] in the LPF"; exit 1; }
	@mkdir -p $(FLOW_DQ_DIR)/fabric
	@sed 's/^    OFS1P3BX u_oe  (.SCLK(clk), .SP(1.b1), .PD(!rst_n), .D(!oe), .Q(tristate_q));$$/    always_ff @(posedge clk or negedge rst_n) if (!rst_n) tristate_q <= 1'"'"'b1; else tristate_q <= !oe;/' \
	  rtl/lib/io_cells.sv > $(FLOW_DQ_DIR)/fabric/io_cells.sv
	@! cmp -s rtl/lib/io_cells.sv $(FLOW_DQ_DIR)/fabric/io_cells.sv \
	  || { echo "RESULT FAIL iologic_check_selftest mutation did not apply"; exit 1; }
	@( $(call FLOW_DQ_PIN,$(FLOW_DQ_DIR)/fabric/io_cells.sv,$(FLOW_DQ_DIR)/fabric,dq_pin_fabric) ) \
	  > $(FLOW_DQ_DIR)/fabric/check.out 2>&1; result=$$?; \
	if [ $$result != 0 ] && grep -q '^RESULT FAIL dq_pin_fabric ball' $(FLOW_DQ_DIR)/fabric/check.out; then \
	  echo "RESULT PASS iologic_check_selftest refused: $$(grep -m1 '^RESULT FAIL' $(FLOW_DQ_DIR)/fabric/check.out | cut -d: -f2- | cut -c1-120)"; \
	else echo "RESULT FAIL iologic_check_selftest a tristate flop in the fabric passed, see $(FLOW_DQ_DIR)/fabric/check.out"; exit 1; fi

# BITSTREAM
pack:
	@test -f $(FLOW_DIR)/$(FLOW_TOP).config || { echo "RESULT FAIL pack no routed design, run pnr first"; exit 1; }
	@ecppack --compress $(FLOW_DIR)/$(FLOW_TOP).config $(FLOW_DIR)/$(FLOW_TOP).bit > $(FLOW_DIR)/pack.log 2>&1 \
	  && echo "RESULT PASS pack $(FLOW_DIR)/$(FLOW_TOP).bit" \
	  || { echo "RESULT FAIL pack ecppack failed, see $(FLOW_DIR)/pack.log"; exit 1; }

# The RAM mapping check run on a copy of the synth log with one wrapper RAM moved to LUT RAM.
.PHONY: synth-selftest
SYNTH_SELFTEST_LOG ?= $(SYNTH_PARTS_DIR)/synth.log
synth-selftest:
	@test -f $(SYNTH_SELFTEST_LOG) || { echo "RESULT FAIL synth_selftest no synth log, run synth-parts first"; exit 1; }
	@sed '0,/^\(mapping memory .*block_mem via \).*/s//\1$$__TRELLIS_DPR16X4_/' $(SYNTH_SELFTEST_LOG) > $(FLOW_DIR)/synth_bad.log
	@if cmp -s $(SYNTH_SELFTEST_LOG) $(FLOW_DIR)/synth_bad.log; then \
	  echo "RESULT FAIL synth_selftest no wrapper memory to move"; exit 1; \
	elif python3 flow/synth_report.py $(FLOW_DIR)/synth_bad.log > $(FLOW_DIR)/synth_bad.out; then \
	  echo "RESULT FAIL synth_selftest mapping check accepted a LUT RAM"; exit 1; \
	else echo "RESULT PASS synth_selftest $$(grep 'RESULT FAIL' $(FLOW_DIR)/synth_bad.out | cut -d' ' -f3-)"; fi

# OUT-OF-CONTEXT RUN OF ONE MODULE
# make ooc UNIT=substream_mux FREQ=73
UNIT ?= substream_mux
FREQ ?= 55
OOC_DIR = $(FLOW_DIR)/ooc_$(UNIT)

ooc:
	@mkdir -p $(OOC_DIR)
	@TMPDIR=/tmp FLOW_FILES="$(FLOW_PKGS) $(FLOW_RTL)" FLOW_TOP=$(UNIT) FLOW_JSON=$(OOC_DIR)/$(UNIT).json \
	  yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	  || { echo "RESULT FAIL ooc_$(UNIT) synthesis failed, see $(OOC_DIR)/synth.log"; exit 1; }
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(FREQ) --seed $(FLOW_SEED) \
	  --json $(OOC_DIR)/$(UNIT).json --report $(OOC_DIR)/pnr_report.json -l $(OOC_DIR)/pnr.log > /dev/null 2>&1 \
	  || { echo "RESULT FAIL ooc_$(UNIT) nextpnr failed, see $(OOC_DIR)/pnr.log"; exit 1; }
	@python3 -c "import json,sys; r=json.load(open('$(OOC_DIR)/pnr_report.json')); u=r['utilization']; \
	  print('util', *(f\"{k}={u[k]['used']}\" for k in ('TRELLIS_COMB','TRELLIS_FF','DP16KD','MULT18X18D') if k in u)); \
	  bad=[c for c,f in r['fmax'].items() if f['achieved'] < f['constraint']]; \
	  [print(f\"fmax {c} {f['achieved']:.1f} MHz for {f['constraint']:.1f}\") for c,f in r['fmax'].items()]; \
	  print(('RESULT FAIL ooc_$(UNIT) ' + bad[0] + ' short') if bad else 'RESULT PASS ooc_$(UNIT) at $(FREQ) MHz'); sys.exit(1 if bad else 0)"

# SDRAM CONTROLLER ALONE
# Two seeds side by side against 89 MHz, a third above clk_mem, with the I/O cells
# as fabric stand-ins.
OOC_SDRAM_DIR   = $(FLOW_DIR)/ooc_sdram
OOC_SDRAM_SEEDS = 1 2

.PHONY: ooc-sdram
ooc-sdram:
	@mkdir -p $(OOC_SDRAM_DIR)
	@TMPDIR=/tmp yosys -q -l $(OOC_SDRAM_DIR)/synth.log -p "read_slang flow/io_cells_ooc.sv rtl/bridge/sdram_ctrl.sv \
	  --top sdram_ctrl; synth_ecp5 -nowidelut -top sdram_ctrl -json $(OOC_SDRAM_DIR)/sdram_ctrl.json" > /dev/null 2>&1 \
	  || { echo "RESULT FAIL ooc_sdram synthesis failed, see $(OOC_SDRAM_DIR)/synth.log"; exit 1; }
	@for seed in $(OOC_SDRAM_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --timing-allow-fail --placer static \
	    --seed $$seed --pre-pack runs/ooc-sdram/clocks.py --json $(OOC_SDRAM_DIR)/sdram_ctrl.json \
	    --report $(OOC_SDRAM_DIR)/report_$$seed.json --log $(OOC_SDRAM_DIR)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@fail=0; for seed in $(OOC_SDRAM_SEEDS); do \
	  f=$$(grep -E "Max frequency for clock +'clk'" $(OOC_SDRAM_DIR)/pnr_$$seed.log 2>/dev/null | tail -1 | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	  if [ -z "$$f" ]; then echo "RESULT FAIL ooc_sdram:seed$$seed no timing report"; fail=1; \
	  elif awk "BEGIN{exit !($$f >= 89)}"; then echo "RESULT PASS ooc_sdram:seed$$seed clk_mem $$f MHz"; \
	  else echo "RESULT FAIL ooc_sdram:seed$$seed clk_mem $$f MHz below 89"; fail=1; fi; \
	done; exit $$fail

# CLOCK GENERATOR AND RESET CONTROLLER
FLOW_CLOCK_RTL := tb/unit/top/tb_clock_reset.sv rtl/top/clock_gen.sv rtl/top/reset_ctrl.sv \
                  rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/pulse_sync.sv

.PHONY: unit-top unit-top-selftest

unit-top:
	@mkdir -p $(FLOW_DIR)/unit
	@$(FLOW_VERILATOR) --top-module tb_clock_reset -Mdir $(FLOW_DIR)/unit/clock_reset -o tb $(FLOW_CLOCK_RTL) \
	  > $(FLOW_DIR)/unit/clock_reset.build.log 2>&1 \
	  || { echo "RESULT FAIL clock_reset_build see $(FLOW_DIR)/unit/clock_reset.build.log"; exit 1; }
	@$(FLOW_DIR)/unit/clock_reset/tb > $(FLOW_DIR)/unit/clock_reset.log 2>&1; status=$$?; \
	grep '^RESULT' $(FLOW_DIR)/unit/clock_reset.log; \
	test $$status -eq 0 && test $$(grep -c '^RESULT PASS' $(FLOW_DIR)/unit/clock_reset.log) -eq 7

# A reset controller with an 8-cycle soft reset must fail the 16-cycle check.
unit-top-selftest:
	@mkdir -p $(FLOW_DIR)/unit
	@$(FLOW_VERILATOR) -GSTRETCH=8 --top-module tb_clock_reset -Mdir $(FLOW_DIR)/unit/clock_reset_short -o tb \
	  $(FLOW_CLOCK_RTL) > $(FLOW_DIR)/unit/clock_reset_short.build.log 2>&1 \
	  || { echo "RESULT FAIL clock_reset_selftest build failed"; exit 1; }
	@$(FLOW_DIR)/unit/clock_reset_short/tb > $(FLOW_DIR)/unit/clock_reset_short.log 2>&1; \
	if grep -q '^RESULT FAIL soft_reset_each_domain' $(FLOW_DIR)/unit/clock_reset_short.log; then \
	  echo "RESULT PASS clock_reset_selftest"; \
	else echo "RESULT FAIL clock_reset_selftest short soft reset not caught"; exit 1; fi

# CI IMPLEMENTATION
# Synthesis in parts, then place and route through timing failures so that
# ecppack has a routed design to pack. flow-selftest runs among the checks, off
# this chain.
.PHONY: impl-ci pnr-ci synth-parts
impl-ci:
	@status=0; $(MAKE) --no-print-directory synth-parts || exit 1; \
	$(MAKE) --no-print-directory pnr-ci || status=1; \
	$(MAKE) --no-print-directory pack || status=1; exit $$status

# CI places with the heap placer and its timing weights, and routes through
# timing failures. Its clock figures are printed but not judged, because timing
# is judged by pnr and pnr-seeds. Without timing weights the heap placement of
# the frame-loss netlist left router2 diverging at densities of 0.5, 0.6 and
# 0.7, and with them it converged at 0.7 (runs/ci).
# Three seeds are placed side by side, each refined on one thread, and the
# first that routes is packed (flow/pnr_race.py). The parallel refinement used
# before does not repeat exactly, and on one netlist it converged in one CI
# trial and left router2 diverging in the CI run and in one of two later runs,
# while the serial refinement repeats exactly and routed on all three seeds
# (runs/ci). A race with no seed routed after 45 minutes fails.
PNR_CI_SEEDS ?= 1 2 3

# The heap placer packs cells up to 90 % of a region by default. On the netlist
# of the three-level trace and slice checksum, router2 then diverged, its
# overuse rising from iteration 60 on seed 1 and from iteration 25 on seed 2
# until both were stopped. At 70 % seed 1 converged after 45 (runs/ci).
PNR_CI_DENSITY ?= 0.7

# The slice encoders, group formers, substream muxes, speed bridge and trace
# capture are synthesized each on its own and beside the rest of the device,
# then joined and flattened. The flat synthesis of the release flow takes five
# times as long on one core. The parts cost about 350 LUT4 and 150 CCU2C more,
# because no constant crosses a unit boundary (runs/ci).
SYNTH_PARTS_DIR := $(FLOW_DIR)/parts

synth-parts:
	@rm -rf $(SYNTH_PARTS_DIR); mkdir -p $(SYNTH_PARTS_DIR)
	@python3 flow/synth_parts.py --top $(FLOW_TOP) --work $(SYNTH_PARTS_DIR) --out $(SYNTH_PARTS_DIR)/$(FLOW_TOP).json \
	  --log $(SYNTH_PARTS_DIR)/synth.log $(FLOW_PKGS) $(FLOW_RTL)
	@python3 flow/synth_report.py $(SYNTH_PARTS_DIR)/synth.log

pnr-ci: FLOW_NETLIST = $(SYNTH_PARTS_DIR)/$(FLOW_TOP).json
pnr-ci:
	@test -f $(FLOW_NETLIST) || { echo "RESULT FAIL pnr-ci no netlist, run synth-parts first"; exit 1; }
	@python3 flow/pnr_race.py --name pnr-ci --dir $(FLOW_DIR)/pnr_ci --seeds $(PNR_CI_SEEDS) --timeout 2700 \
	  --log $(FLOW_DIR)/pnr_ci.log --report $(FLOW_DIR)/pnr_ci_report.json --config $(FLOW_DIR)/$(FLOW_TOP).config \
	  -- $(FLOW_DEVICE) --placer heap --placer-heap-beta $(PNR_CI_DENSITY) --timing-allow-fail
	@grep "Max frequency for clock" $(FLOW_DIR)/pnr_ci.log | tail -6 | sed 's/^[A-Za-z]*: /info: /'

# The race on planted runs: a stand-in for nextpnr that routes forever, fails,
# or exits without finishing its log must lose, and one that finishes must win.
CI_CHECKS += pnr-race-selftest
PNR_RACE_SELFTEST_DIR := $(FLOW_DIR)/pnr_race_selftest

.PHONY: pnr-race-selftest
pnr-race-selftest:
	@rm -rf $(PNR_RACE_SELFTEST_DIR); mkdir -p $(PNR_RACE_SELFTEST_DIR)
	@dir=$(PNR_RACE_SELFTEST_DIR); status=0; \
	for case in "one_routes pass 102:101 102 103 104" "every_seed_fails fail failed:103 104" \
	            "no_seed_finishes fail 4 s:101" "seed_named_twice fail twice:102 102"; do \
	  set -- $${case%%:*}; name=$$1; want=$$2; shift 2; expect="$$*"; seeds=$${case#*:}; \
	  python3 flow/pnr_race.py --name race_$$name --dir $$dir/$$name --seeds $$seeds --timeout 4 --poll 0.5 \
	    --log $$dir/$$name.log --report $$dir/$$name.json --config $$dir/$$name.config \
	    -- tests/cases/pnr_fake.sh > $$dir/$$name.out 2>&1; result=$$?; \
	  if [ $$want = pass ] && [ $$result = 0 ] && grep -q "^RESULT PASS race_$$name seed $$expect routed first" $$dir/$$name.out \
	     && grep -qx config $$dir/$$name.config; then \
	    echo "RESULT PASS pnr_race_selftest_$$name $$(grep -m1 '^RESULT' $$dir/$$name.out | cut -d' ' -f4-)"; \
	  elif [ $$want = fail ] && [ $$result != 0 ] && grep -q "^RESULT FAIL race_$$name .*$$expect" $$dir/$$name.out \
	     && [ ! -e $$dir/$$name.config ]; then \
	    echo "RESULT PASS pnr_race_selftest_$$name refused: $$(grep -m1 '^RESULT' $$dir/$$name.out | cut -d' ' -f4-)"; \
	  else echo "RESULT FAIL pnr_race_selftest_$$name expected $$want, see $$dir/$$name.out"; status=1; fi; \
	done; exit $$status

# UNIT SIZES
# The whole device synthesized with its unit boundaries kept, now and at the
# base release, with the growth of the units that the design change may grow
# by under a tenth. The base RTL is taken from the history, so the table of
# the base is made again by the same commands.
SIZES_DIR     := $(FLOW_DIR)/unit_sizes
SIZES_BASE    ?= 52497a6
SIZES_BOUNDED := "substream mux" "trace capture"
SIZES_SYNTH    = cd $(1) && TMPDIR=/tmp FLOW_FILES="$$(ls rtl/pkg/dsc_pkg.sv; ls rtl/*/*_pkg.sv | grep -v '^rtl/pkg/'; \
                 ls rtl/*/*.sv | grep -v '_pkg.sv$$')" SIZES_JSON=$(2) yosys -q -l $(2).log -c $(CURDIR)/flow/unit_sizes.tcl > /dev/null 2>&1

.PHONY: unit-sizes unit-sizes-selftest
unit-sizes:
	@rm -rf $(SIZES_DIR)/now; mkdir -p $(SIZES_DIR)/now $(SIZES_DIR)/base
	@cp -r rtl $(SIZES_DIR)/now/
	@base=$$(git rev-parse --verify -q $(SIZES_BASE)^{commit}) || { echo "RESULT FAIL unit_sizes base $(SIZES_BASE) not in the history"; exit 1; }; \
	if [ "$$(cat $(SIZES_DIR)/base/commit 2> /dev/null)" != "$$base" ] || [ ! -f $(SIZES_DIR)/base/stat.json ]; then \
	  rm -rf $(SIZES_DIR)/base; mkdir -p $(SIZES_DIR)/base; git archive $$base rtl | tar -x -C $(SIZES_DIR)/base; \
	  ( $(call SIZES_SYNTH,$(SIZES_DIR)/base,stat.json) && echo $$base > commit ) & \
	fi; \
	( $(call SIZES_SYNTH,$(SIZES_DIR)/now,stat.json) ) & wait
	@test -f $(SIZES_DIR)/base/stat.json || { echo "RESULT FAIL unit_sizes base synthesis, see $(SIZES_DIR)/base/stat.json.log"; exit 1; }
	@test -f $(SIZES_DIR)/now/stat.json || { echo "RESULT FAIL unit_sizes synthesis, see $(SIZES_DIR)/now/stat.json.log"; exit 1; }
	@python3 flow/unit_sizes.py --stat $(SIZES_DIR)/now/stat.json --base $(SIZES_DIR)/base/stat.json \
	  --title "unit ($$(git rev-parse --short HEAD))" --bounded $(SIZES_BOUNDED) > $(SIZES_DIR)/table.md; \
	status=$$?; grep '^RESULT' $(SIZES_DIR)/table.md || { echo "RESULT FAIL unit_sizes no result, see $(SIZES_DIR)/table.md"; status=1; }; \
	exit $$status

# A trace unit grown by a tenth in a copy of the base table must fail, and a
# module that belongs to no unit must stop the table.
unit-sizes-selftest:
	@test -f $(SIZES_DIR)/base/stat.json || { echo "RESULT FAIL unit_sizes_selftest no base table, run unit-sizes first"; exit 1; }
	@python3 -c "import json,sys; s=json.load(open(sys.argv[1])); \
	  m=[k for k in s['modules'] if k.lstrip(chr(92)).startswith('trace_capture\$$')][0]; \
	  c=s['modules'][m]['num_cells_by_type']; c['LUT4']=c['LUT4']+(c['LUT4']+c['CCU2C'])//10+1; \
	  json.dump(s,open(sys.argv[2],'w')); \
	  s['modules']['\\\\orphan\$$swingbridge_top.u_orphan']={'num_cells_by_type':{'LUT4':1}}; json.dump(s,open(sys.argv[3],'w'))" \
	  $(SIZES_DIR)/base/stat.json $(SIZES_DIR)/grown.json $(SIZES_DIR)/orphan.json
	@status=0; \
	if python3 flow/unit_sizes.py --stat $(SIZES_DIR)/grown.json --base $(SIZES_DIR)/base/stat.json \
	     --bounded "trace capture" > $(SIZES_DIR)/grown.md; then echo "RESULT FAIL unit_sizes_selftest_growth a tenth accepted"; status=1; \
	elif grep -q '^RESULT FAIL unit_growth:trace_capture' $(SIZES_DIR)/grown.md; then echo "RESULT PASS unit_sizes_selftest_growth"; \
	else echo "RESULT FAIL unit_sizes_selftest_growth $$(tail -1 $(SIZES_DIR)/grown.md)"; status=1; fi; \
	if python3 flow/unit_sizes.py --stat $(SIZES_DIR)/orphan.json > $(SIZES_DIR)/orphan.md 2>&1; then \
	  echo "RESULT FAIL unit_sizes_selftest_orphan a module of no unit accepted"; status=1; \
	else echo "RESULT PASS unit_sizes_selftest_orphan"; fi; exit $$status
