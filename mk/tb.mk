TB_DIR      := $(BUILD)/tb
TB_BIN      := $(TB_DIR)/obj/Vtb_top
TB_MODELS   := tb/models/tb_pkg.sv $(filter-out tb/models/tb_pkg.sv,$(wildcard tb/models/*.sv))
TB_RTL      := rtl/pkg/dsc_pkg.sv $(filter-out rtl/pkg/dsc_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TB_VFLAGS   := --binary --timing -j 8 -DSIMULATION -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
               -MAKEFLAGS OPT_FAST=-O2
TB_RUN      := python3 tb/top/run_scenario.py --binary $(TB_BIN) --model $(BUILD)/model/sbdsc --work $(TB_DIR)/run
TB_SELFTEST := $(TB_DIR)/selftest
TB_SHORT    := $(sort $(wildcard tests/cases/tb/ci_*.txt))
TB_LONG     := $(sort $(wildcard tests/cases/tb/full_*.txt))

.PHONY: tb-build tb-models tb-short tb-full tb-planted tb-coverage

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_MODELS) tb/top/tb_top.sv $(TB_RTL)
	@mkdir -p $(TB_DIR)
	@verilator $(TB_VFLAGS) --top-module tb_top -Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_MODELS) tb/top/tb_top.sv \
	  > $(TB_DIR)/build.log 2>&1 || { echo "RESULT FAIL tb:build see $(TB_DIR)/build.log: \
	  $$(grep -m1 '%Error' $(TB_DIR)/build.log)"; exit 1; }

# Model self-tests: each checker against a small counterpart, then once on a bad input
define tb_selftest_build
$(TB_SELFTEST)/$(1)/V$(1): tb/models/tb_pkg.sv $(2) tb/models/selftest/$(1).sv
	@mkdir -p $(TB_SELFTEST)
	@verilator $(TB_VFLAGS) --top-module $(1) -Mdir $(TB_SELFTEST)/$(1) tb/models/tb_pkg.sv $(2) \
	  tb/models/selftest/$(1).sv > $(TB_SELFTEST)/$(1).log 2>&1 || { echo "RESULT FAIL tb:selftest-build-$(1)"; exit 1; }
endef
$(eval $(call tb_selftest_build,sdram_selftest,tb/models/sdram_part.sv tb/models/sdram_model.sv))
$(eval $(call tb_selftest_build,link_selftest,tb/models/lvds_receiver.sv))
$(eval $(call tb_selftest_build,usb_selftest,tb/models/usb_host.sv))
$(eval $(call tb_selftest_build,video_selftest,tb/models/video_source.sv))
$(eval $(call tb_selftest_build,scoreboard_selftest,tb/models/scoreboard.sv))

TB_SELFTESTS     := sdram_selftest link_selftest usb_selftest video_selftest scoreboard_selftest
TB_SELFTEST_BINS := $(foreach t,$(TB_SELFTESTS),$(TB_SELFTEST)/$(t)/V$(t))

tb-models: $(TB_SELFTEST_BINS) refmodel
	@mkdir -p $(TB_SELFTEST)
	@$(BUILD)/model/sbdsc gen --case tests/cases/tb/selftest.case --out $(TB_SELFTEST)/frame.sbf
	@$(BUILD)/model/sbdsc encode --in $(TB_SELFTEST)/frame.sbf --case tests/cases/tb/selftest.case \
	  --frame-number 5 --out $(TB_SELFTEST)/frame.sbp
	@{ \
	for c in good burst4 trcd:tRCD tras:tRAS trp:tRP twr:tWR trrd:tRRD trfc:tRFC tmrd:tMRD noinit:ACTIVE \
	         powerup:power-up order:initial refresh:REFRESH deselect:DESELECT cas:CAS \
	         setup:time wrdata:differ share:share powerdown:burst slot:outside padding:padding \
	         lmr_late:outside cke_low_pins gap_cycle contention:contention turnaround:contention write_no_oe:enable; do \
	  name=$${c%%:*}; want=$$(echo $$c | sed -n 's/.*://p'); \
	  $(TB_SELFTEST)/sdram_selftest/Vsdram_selftest +case=$$name $${want:++expect=$$want} | grep '^RESULT' \
	    || echo "RESULT FAIL sdram_model_$$name no verdict"; \
	done; \
	for c in good cut bad_crc short_idle reset_idle slice_check slice_flip:+rx_flip_bit=100; do \
	  $(TB_SELFTEST)/link_selftest/Vlink_selftest +case=$${c%%:*} +packets=$(TB_SELFTEST)/frame.sbp \
	    +rx_packets=$(TB_SELFTEST)/rx_$${c%%:*}.sbp $$(echo $$c | sed -n 's/^[^:]*://p') | grep '^RESULT' \
	    || echo "RESULT FAIL link_receiver_$${c%%:*} no verdict"; \
	done; \
	if cmp -s $(TB_SELFTEST)/rx_good.sbp $(TB_SELFTEST)/frame.sbp; then echo "RESULT PASS link_receiver_packet_file"; \
	else echo "RESULT FAIL link_receiver_packet_file received file differs from the sent one"; fi; \
	for c in good bad_crc bad_tag; do \
	  $(TB_SELFTEST)/usb_selftest/Vusb_selftest +case=$$c | grep '^RESULT' || echo "RESULT FAIL usb_host_$$c no verdict"; \
	done; \
	for c in good long_line; do \
	  $(TB_SELFTEST)/video_selftest/Vvideo_selftest +case=$$c +frame=$(TB_SELFTEST)/frame.sbf | grep '^RESULT' \
	    || echo "RESULT FAIL video_source_$$c no verdict"; \
	done; \
	for c in good bit_flip frame_number missing_line; do \
	  $(TB_SELFTEST)/scoreboard_selftest/Vscoreboard_selftest +case=$$c +packets=$(TB_SELFTEST)/frame.sbp \
	    | grep '^RESULT' || echo "RESULT FAIL scoreboard_$$c no verdict"; \
	done; \
	} > $(TB_SELFTEST)/results.txt
	@cat $(TB_SELFTEST)/results.txt
	@! grep -q '^RESULT FAIL' $(TB_SELFTEST)/results.txt

# The core's abort contract check must stop a run whose first frame is cut without a flush
TB_ABORT_PLANT := tests/cases/tb/selftest_abort_contract.txt

# The receiver's slice checksum check must fail a run in which it flips one payload bit of its own copy
TB_SLICE_PLANT := tests/cases/tb/selftest_slice_flip.txt

# The SDRAM phase scenarios one PLL step outside the budget, and the cadence
# check against a readout time the short frames never reach, must each fail
TB_PHASE_DIR := $(TB_DIR)/phase_selftest

.PHONY: tb-phase-selftest
tb-phase-selftest: tb-build refmodel
	@rm -rf $(TB_PHASE_DIR); mkdir -p $(TB_PHASE_DIR)
	@sed 's/+sdram_phase_ps=2480/+sdram_phase_ps=2293/' tests/cases/tb/ci_sdram_phase_early.txt \
	  > $(TB_PHASE_DIR)/selftest_phase_early.txt
	@sed 's/+sdram_phase_ps=3610/+sdram_phase_ps=3798/' tests/cases/tb/ci_sdram_phase_late.txt \
	  > $(TB_PHASE_DIR)/selftest_phase_late.txt
	@sed -e 's/^video_start$$/video_start\nmonitor_status 5/' \
	  -e 's/^sdram_initializations 1$$/expect_cadence 30000 40000\nsdram_initializations 1/' \
	  tests/cases/tb/ci_sdram_phase_early.txt > $(TB_PHASE_DIR)/selftest_cadence.txt
	@! cmp -s tests/cases/tb/ci_sdram_phase_early.txt $(TB_PHASE_DIR)/selftest_phase_early.txt \
	  && ! cmp -s tests/cases/tb/ci_sdram_phase_late.txt $(TB_PHASE_DIR)/selftest_phase_late.txt \
	  && grep -q '^expect_cadence' $(TB_PHASE_DIR)/selftest_cadence.txt \
	  || { echo "RESULT FAIL tb:phase-selftest a planted change did not apply"; exit 1; }
	@$(TB_RUN) --jobs 3 $(TB_PHASE_DIR)/selftest_phase_early.txt $(TB_PHASE_DIR)/selftest_phase_late.txt \
	  $(TB_PHASE_DIR)/selftest_cadence.txt > $(TB_PHASE_DIR)/results.txt 2>&1; true
	@status=0; for name in selftest_phase_early selftest_phase_late selftest_cadence; do \
	  if grep -q "^RESULT FAIL tb:$$name" $(TB_PHASE_DIR)/results.txt; then echo "RESULT PASS tb:$$name fails as planted"; \
	  else echo "RESULT FAIL tb:$$name planted fault not caught, see $(TB_PHASE_DIR)/results.txt"; status=1; fi; \
	done; exit $$status

tb-short: tb-models tb-build refmodel
	@status=0; $(TB_RUN) --jobs 15 $(TB_SHORT) || status=1; \
	$(MAKE) --no-print-directory tb-phase-selftest || status=1; \
	result=$$($(TB_RUN) $(TB_ABORT_PLANT)); \
	case "$$result" in \
	  "RESULT FAIL "*"abort contract broken"*) echo "RESULT PASS tb:abort_contract_selftest planted abort reported";; \
	  *) echo "RESULT FAIL tb:abort_contract_selftest planted abort not reported: $$result"; status=1;; \
	esac; \
	result=$$($(TB_RUN) $(TB_SLICE_PLANT)); \
	case "$$result" in \
	  "RESULT FAIL "*"checksum fails"*) echo "RESULT PASS tb:slice_flip_selftest flipped payload bit reported";; \
	  *) echo "RESULT FAIL tb:slice_flip_selftest flipped payload bit not reported: $$result"; status=1;; \
	esac; exit $$status

# FULL-SIZE FRAMES
# A frame takes 750 to 1,100 s alone and about 3,000 s beside other long jobs.
TB_FULL_WORK  := $(TB_DIR)/full
TB_FULL_JOBS  ?= 14
TB_FULL_WALL  ?= 7200
TB_FULL_CASES := $(sort $(wildcard tests/cases/full_*.case))
TB_FULL_CHECK := $(TB_DIR)/full_selftest

.PHONY: tb-full-selftest

tb-full: tb-full-selftest tb-build refmodel
	@python3 tb/top/full_scenarios.py --check --out tests/cases/tb $(TB_FULL_CASES)
	@rm -rf $(TB_FULL_WORK)
	@status=0; \
	python3 tb/top/run_scenario.py --binary $(TB_BIN) --model $(BUILD)/model/sbdsc --work $(TB_FULL_WORK) \
	  --jobs $(TB_FULL_JOBS) --wall-limit $(TB_FULL_WALL) $(TB_LONG) || status=1; \
	python3 tb/top/full_summary.py --work $(TB_FULL_WORK) --out runs/tb-full/summary.md $(TB_LONG) || status=1; \
	exit $$status

# A planted seed change must make the scenario check fail
tb-full-selftest:
	@python3 tb/top/full_summary.py --self-test
	@rm -rf $(TB_FULL_CHECK); mkdir -p $(TB_FULL_CHECK)
	@python3 tb/top/full_scenarios.py --out $(TB_FULL_CHECK) $(TB_FULL_CASES) > /dev/null
	@sed -i 's/ seed=/ seed=9/' $(TB_FULL_CHECK)/full_4k_flat_422_8bpp.txt
	@if python3 tb/top/full_scenarios.py --check --out $(TB_FULL_CHECK) $(TB_FULL_CASES) > $(TB_FULL_CHECK)/check.txt; \
	then echo "RESULT FAIL tb-full-scenarios-selftest altered seed not caught"; exit 1; \
	elif grep -q "full_4k_flat_422_8bpp.txt differs" $(TB_FULL_CHECK)/check.txt; then echo "RESULT PASS tb-full-scenarios-selftest"; \
	else echo "RESULT FAIL tb-full-scenarios-selftest $$(cat $(TB_FULL_CHECK)/check.txt)"; exit 1; fi

# Faults planted in copies of the RTL, each must make its scenario fail
TB_PLANT := tb/top/plant_fault.sh

tb-planted: tb-build refmodel
	@{ \
	$(TB_PLANT) crc_poly link/link_defs_pkg.sv "32'h04C1_1DB7" "32'h04C1_1DB6" ci_422_8bpp & \
	$(TB_PLANT) trcd bridge/sdram_ctrl.sv "localparam int T_RCD = 3;" "localparam int T_RCD = 2;" ci_422_8bpp & \
	$(TB_PLANT) magic core/output_packer.sv "8'hD5" "8'hD4" ci_422_8bpp & \
	$(TB_PLANT) ql_table pkg/dsc_pkg.sv "4'd4, 4'd5:   return 4'd3;" "4'd4, 4'd5:   return 4'd4;" ci_420_8bpp & \
	$(TB_PLANT) ql_low_qp pkg/dsc_pkg.sv "4'd0, 4'd1:   return 4'd1;" "4'd0, 4'd1:   return 4'd2;" ci_qp01_420_8bpp & \
	wait; \
	$(TB_PLANT) crc_over_clear core/mux_lane.sv "crc        <= CRC_START;" "" ci_ck_abort_slice_end 2 & \
	$(TB_PLANT) trace_level2_alone trace/trace_capture.sv "(force_pending || (last_level && level_hit))" \
	  "(force_pending || (last_level && level_hit) || (!three_levels && match2))" ci_trace_levels & \
	$(TB_PLANT) trace_count trace/trace_capture.sv "level_hit = level_match && hits + 16'd1" \
	  "level_hit = level_match && hits + (stage == 2'd1 ? 16'd2 : 16'd1)" ci_trace_levels & \
	$(TB_PLANT) trace_level3_by_level1 trace/trace_capture.sv "stage <= stage + 2'd1;" \
	  "stage <= (three_levels && stage == 2'd0) ? 2'd2 : stage + 2'd1;" ci_trace_three_levels & \
	wait; \
	$(TB_PLANT) drop_on_core_reset bridge/speed_bridge.sv ".dst_rst_n (rst_por_core_n), .dst_pulse (frame_dropped)" \
	  ".dst_rst_n (rst_core_n), .dst_pulse (frame_dropped)" ci_fault_count_core_reset & \
	$(TB_PLANT) drop_skips_mem_reset bridge/speed_bridge.sv "if (!commit_mem) begin" \
	  "if (!commit_mem && rst_mem_n) begin" ci_fault_count_mem_reset & \
	$(TB_PLANT) start_on_vid_reset bridge/speed_bridge.sv ".src_rst_n (rst_por_vid_n), .src_pulse (starting_vid)" \
	  ".src_rst_n (rst_vid_n), .src_pulse (starting_vid)" ci_fault_count_vid_start & \
	$(TB_PLANT) late_flag_never_set bridge/speed_bridge.sv "late        <= !(started || start_mem);" \
	  "late        <= 1'b0;" ci_fault_count_mem_reset & \
	wait; \
	$(TB_PLANT) cf_level_beats_clear bridge/speed_bridge.sv "else if (peak_clear)" \
	  "else if (peak_clear && !window_update)" ci_cf_peak_clear_level & \
	$(TB_PLANT) cf_stale_at_32 bridge/speed_bridge.sv "{5'd0, window_age[6]," "{5'd0, window_age[5]," \
	  ci_cf_peak_stale & \
	$(TB_PLANT) abort_at_eop_write core/core_ctrl.sv "(frame_last || frame_sent || sent)" "(frame_sent || sent)" \
	  ci_abort_eop_encoded & \
	$(TB_PLANT) encoded_twice host/reg_file.sv "frames_encoded <= frames_encoded + 32'd1" \
	  "frames_encoded <= frames_encoded + 32'd2" ci_abort_eop_encoded & \
	wait; \
	$(TB_PLANT) abort_in_tail core/core_ctrl.sv "state != DRAIN && state != TAIL" "state != DRAIN" ci_abort_tail & \
	$(TB_PLANT) done_before_drained core/core_ctrl.sv "TAIL:    if (lf_drained) state_next = IDLE;" \
	  "TAIL:    state_next = IDLE;" ci_abort_tail & \
	$(TB_PLANT) encoded_twice_tail host/reg_file.sv "frames_encoded <= frames_encoded + 32'd1" \
	  "frames_encoded <= frames_encoded + 32'd2" ci_abort_tail & \
	wait; } > $(TB_DIR)/planted.txt
	@cat $(TB_DIR)/planted.txt
	@! grep -q '^RESULT FAIL' $(TB_DIR)/planted.txt

# The library FIFO beside its registered-flag variant from the history, in
# lockstep with the variant's full flag one write clock later as the two-stage
# decode makes it, and one-sided against the variant as it was. Every form of
# the design runs on every seed: the three plain sizes, the registered full
# flag and the write stage alone and together (capture FIFO), and the output
# register (link FIFO). A form is width:depth:OUTPUT_REG:FULL_REG:WRITE_REG.
TB_FIFO_DIR   := $(TB_DIR)/fifo_lockstep
TB_FIFO_BUILD  = verilator --binary --timing -Wno-fatal -DSIMULATION -DCOMPARE_REGISTERED_FLAGS --top-module tb_async_fifo
TB_FIFO_MODES := lockstep:1:0 one_sided:0:1
TB_FIFO_FORMS := 20:16:0:0:0 20:64:0:0:0 70:512:0:0:0 70:512:0:1:0 70:512:0:0:1 70:512:0:1:1 65:1024:1:0:0
TB_FIFO_SEEDS := 1 2 3 4 5
TB_FIFO_JOBS  ?= 3

.PHONY: tb-fifo-lockstep tb-fifo-lockstep-selftest
tb-fifo-lockstep:
	@mkdir -p $(TB_FIFO_DIR)
	@rm -f $(TB_FIFO_DIR)/*.seed*.log
	@for form in $(TB_FIFO_FORMS); do for mode in $(TB_FIFO_MODES); do echo $$form:$$mode; done; done \
	  | xargs -P $(TB_FIFO_JOBS) -I{} sh -c 'set -- $$(echo {} | tr : " "); dir=$(TB_FIFO_DIR)/$$6_w$$1_d$$2_r$$3$$4$$5; \
	      $(TB_FIFO_BUILD) -GWIDTH=$$1 -GDEPTH=$$2 -GOUTPUT_REG=$$3 -GFULL_REG=$$4 -GWRITE_REG=$$5 -GVARIANT_PTR_AGE=$$7 \
	        -GONE_SIDED=$$8 -Mdir $$dir -o tb tb/unit/lib/tb_async_fifo.sv tb/unit/lib/async_fifo_registered_flags.sv \
	        $(LIB_FIFO_RTL) > $$dir.build.log 2>&1 \
	      && for seed in $(TB_FIFO_SEEDS); do $$dir/tb +verilator+seed+$$seed > $$dir.seed$$seed.log 2>&1; done'; true
	@status=0; for form in $(TB_FIFO_FORMS); do for mode in $(TB_FIFO_MODES); do \
	  set -- $$(echo $$form:$$mode | tr : ' '); name=w$$1_d$$2_r$$3$$4$$5; dir=$(TB_FIFO_DIR)/$$6_$$name; cases=$$(( 8 + $$3 )); \
	  for seed in $(TB_FIFO_SEEDS); do \
	    log=$$dir.seed$$seed.log; \
	    if [ ! -s $$log ]; then echo "RESULT FAIL fifo_$$6_build_$${name}_seed$$seed see $$dir.build.log"; status=1; continue; fi; \
	    grep '^RESULT' $$log | sed -e "/ fifo_registered_flags_/s/^\(RESULT [A-Z]* [^ ]*\)/\1_seed$$seed/" \
	      -e "/ fifo_registered_flags_/!s/^\(RESULT [A-Z]* [^ ]*\)/\1_$$6_seed$$seed/"; \
	    grep -q '^RESULT [A-Z]* fifo_registered_flags_' $$log \
	      || echo "RESULT FAIL fifo_$$6_$${name}_seed$$seed no comparison verdict, see $$log"; \
	    test $$(grep -c '^RESULT PASS' $$log) -eq $$cases || status=1; \
	  done; \
	done; done; exit $$status

# Three planted variants, each must fail its comparison alone while the library
# cases pass: the variant without the added clock of pointer age and one whose
# full flag rises a word late, in lockstep, and one with two clocks of age,
# which shows full before the library, in the one-sided run. A fourth plant is
# a library copy of the link FIFO form that fetches one entry past the write
# pointer, whose output register read of an entry being written must be caught.
TB_FIFO_PLANT := $(TB_FIFO_DIR)/plant
TB_FIFO_PLANTS := pointer_age:variant:0:0 late_full:late_full:1:0 early_full:variant:2:1

tb-fifo-lockstep-selftest:
	@mkdir -p $(TB_FIFO_PLANT)
	@cp tb/unit/lib/async_fifo_registered_flags.sv $(TB_FIFO_PLANT)/variant.sv
	@sed 's/^        ptr_full          <= wr_ptr_gray_next1 == full_gray(rd_ptr_gray_full);$$/        ptr_full          <= wr_ptr_gray == full_gray(rd_ptr_gray_full);/' \
	  tb/unit/lib/async_fifo_registered_flags.sv > $(TB_FIFO_PLANT)/late_full.sv
	@! cmp -s $(TB_FIFO_PLANT)/variant.sv $(TB_FIFO_PLANT)/late_full.sv \
	  || { echo "RESULT FAIL selftest_fifo_lockstep_late_full mutation did not apply"; exit 1; }
	@sed 's/^          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray_next1;$$/          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray;/' \
	  rtl/lib/async_fifo.sv > $(TB_FIFO_PLANT)/early_fetch.sv
	@! cmp -s rtl/lib/async_fifo.sv $(TB_FIFO_PLANT)/early_fetch.sv \
	  || { echo "RESULT FAIL selftest_fifo_lockstep_collision mutation did not apply"; exit 1; }
	@rm -f $(TB_FIFO_PLANT)/*.log
	@printf '%s\n' $(TB_FIFO_PLANTS) collision | xargs -P $(TB_FIFO_JOBS) -I{} sh -c 'set -- $$(echo {} | tr : " "); dir=$(TB_FIFO_PLANT)/$$1; \
	  if [ $$1 = collision ]; then \
	    $(TB_FIFO_BUILD) -GWIDTH=65 -GDEPTH=1024 -GOUTPUT_REG=1 -Mdir $$dir -o tb tb/unit/lib/tb_async_fifo.sv \
	      tb/unit/lib/async_fifo_registered_flags.sv $(TB_FIFO_PLANT)/early_fetch.sv $(filter-out rtl/lib/async_fifo.sv,$(LIB_FIFO_RTL)); \
	  else \
	    $(TB_FIFO_BUILD) -GWIDTH=20 -GDEPTH=16 -GVARIANT_PTR_AGE=$$3 -GONE_SIDED=$$4 -Mdir $$dir -o tb \
	      tb/unit/lib/tb_async_fifo.sv $(TB_FIFO_PLANT)/$$2.sv $(LIB_FIFO_RTL); \
	  fi > $$dir.build.log 2>&1 && $$dir/tb > $$dir.log 2>&1'; true
	@status=0; for plant in $(TB_FIFO_PLANTS); do \
	  name=$${plant%%:*}; log=$(TB_FIFO_PLANT)/$$name.log; \
	  if [ "$$(grep -c '^RESULT PASS fifo_' $$log 2> /dev/null)" = 7 ] \
	     && grep -q '^RESULT FAIL fifo_registered_flags_' $$log; then \
	    echo "RESULT PASS selftest_fifo_lockstep_$$name $$(grep -o '[0-9]* differences, first write side [^,]*' $$log)"; \
	  else echo "RESULT FAIL selftest_fifo_lockstep_$$name planted variant not caught, see $$log"; status=1; fi; \
	done; \
	log=$(TB_FIFO_PLANT)/collision.log; \
	if grep -q '^RESULT FAIL fifo_collision_w65_d1024_outreg .* [1-9][0-9]* marked valid' $$log 2> /dev/null; then \
	  echo "RESULT PASS selftest_fifo_lockstep_collision $$(grep -o '[0-9]* latch loads of an entry being written, [0-9]* marked valid, [0-9]* delivered' $$log)"; \
	else echo "RESULT FAIL selftest_fifo_lockstep_collision early fetch of an entry being written not caught, see $$log"; status=1; fi; \
	exit $$status

# Line coverage of the RTL over the CI scenarios
TB_COV_DIR := $(TB_DIR)/coverage
TB_COV_BIN := $(TB_COV_DIR)/obj/Vtb_top

$(TB_COV_BIN): $(TB_MODELS) tb/top/tb_top.sv $(TB_RTL)
	@mkdir -p $(TB_COV_DIR)
	@verilator $(TB_VFLAGS) --coverage-line --top-module tb_top -Mdir $(TB_COV_DIR)/obj $(TB_RTL) $(TB_MODELS) \
	  tb/top/tb_top.sv > $(TB_COV_DIR)/build.log 2>&1 || { echo "RESULT FAIL tb-coverage:build"; exit 1; }

tb-coverage: $(TB_COV_BIN) refmodel
	@rm -rf $(TB_COV_DIR)/run
	@python3 tb/top/run_scenario.py --coverage --binary $(TB_COV_BIN) --model $(BUILD)/model/sbdsc \
	  --work $(TB_COV_DIR)/run --jobs 15 $(TB_SHORT) > $(TB_COV_DIR)/results.txt; true
	@python3 tb/top/coverage_summary.py --work $(TB_COV_DIR) $(TB_RTL)
