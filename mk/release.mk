REL_DIR := $(BUILD)/release

# This file is read before tb.mk and flow.mk, so their lists are taken again here for the
# prerequisites, and the recipes use the testbench's own variables.
REL_RTL      := $(sort $(wildcard rtl/*/*.sv))
REL_TB_FILES := $(wildcard tb/models/*.sv) tb/top/tb_top.sv

.PHONY: coverage coverage-selftest netlist-smoke netlist-smoke-selftest gate-bridge gate-bram fourstate fourstate-selftest release-checks

# LINE COVERAGE
COVERAGE_BAR   ?= 90
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD 2> /dev/null)
REL_COV_DIR  := $(REL_DIR)/coverage
REL_COV_BIN  := $(REL_COV_DIR)/obj/Vtb_top

# Every scenario ends itself at its simulated time-out. The 45 took about 5
# minutes together in the last run, and one scenario may take twelve times
# that, because the release runs share the machine with the full-size frames.
REL_COV_WALL ?= 3600

$(REL_COV_BIN): $(REL_RTL) $(REL_TB_FILES)
	@mkdir -p $(REL_COV_DIR)
	@test -n "$(TB_VFLAGS)" || { echo "RESULT FAIL coverage:build no testbench flags, mk/tb.mk not read"; exit 1; }
	@start=$$(date +%s); \
	verilator $(filter-out -j 8,$(TB_VFLAGS)) -j 4 --coverage-line --top-module tb_top -Mdir $(REL_COV_DIR)/obj $(TB_RTL) $(TB_MODELS) \
	  tb/top/tb_top.sv > $(REL_COV_DIR)/build.log 2>&1 \
	  || { echo "RESULT FAIL coverage:build see $(REL_COV_DIR)/build.log"; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" > $(REL_COV_DIR)/build.time

coverage: $(REL_COV_BIN) refmodel
	@rm -rf $(REL_COV_DIR)/run
	@python3 tb/top/run_scenario.py --coverage --binary $(REL_COV_BIN) --model $(BUILD)/model/sbdsc \
	  --work $(REL_COV_DIR)/run --jobs 6 --wall-limit $(REL_COV_WALL) $(TB_SHORT) > $(REL_COV_DIR)/results.txt; true
	@python3 flow/release_coverage.py --work $(REL_COV_DIR) --bar $(COVERAGE_BAR) \
	  --commit "$(RELEASE_COMMIT)" --scenarios $(words $(TB_SHORT)) $(TB_RTL)

# The bar raised to 101 % must fail a run in which every scenario passed
coverage-selftest:
	@test -f $(REL_COV_DIR)/merged.dat || { echo "RESULT FAIL coverage-selftest no coverage run, run make coverage first"; exit 1; }
	@python3 flow/release_coverage.py --work $(REL_COV_DIR) --bar 101 --commit "$(RELEASE_COMMIT)" \
	  --scenarios $(words $(TB_SHORT)) $(TB_RTL) > $(REL_COV_DIR)/selftest.txt; true
	@if grep -q '^RESULT FAIL coverage:lines .*below the bar' $(REL_COV_DIR)/selftest.txt; then \
	  echo "RESULT PASS coverage-selftest $$(grep -m1 'coverage:lines' $(REL_COV_DIR)/selftest.txt | cut -d' ' -f3-)"; \
	else echo "RESULT FAIL coverage-selftest no clean run to test the bar on, or the bar was met"; exit 1; fi

# NETLIST SMOKE RUN
# The synthesis commands of the flow, on our own copy of the netlist. The first case
# is a whole frame, the second stops the source clock inside a captured frame, so
# the capture reset is asserted and released again through the clock watchdog.
REL_NET_DIR   := $(REL_DIR)/netlist
REL_NET_CASES := tests/cases/tb/ci_last_packet.txt tests/cases/tb/ci_clock_stop.txt
REL_CELLS     := $(shell yosys-config --datdir 2> /dev/null)/ecp5
REL_GATE_TB   := tb/gate/ecp5_clocking.v tb/gate/ecp5_bram.v

# NETLIST BUILD FLAGS
# Verilator groups its C++ files into as many units as build jobs, which left a
# few huge units for the netlist, so grouping is off and every split file
# compiles on its own at -O1. Under a make jobserver the C++ compile takes its
# slots, otherwise it runs four at a time.
REL_NET_JOBS   ?= 4
REL_NET_BUILD   = --verilate-jobs $(REL_NET_JOBS) --output-split 20000 --output-split-cfuncs 2000 --output-groups 0 \
                  $(if $(findstring jobserver-auth,$(MAKEFLAGS)),,--build-jobs $(REL_NET_JOBS))
REL_NET_FLAGS   = $(filter-out -j 8 -MAKEFLAGS OPT_FAST=-O2,$(TB_VFLAGS)) $(REL_NET_BUILD) -MAKEFLAGS OPT_FAST=-O1 \
                  --timescale 1ps/1fs -I$(REL_CELLS) --top-module tb_top

$(REL_NET_DIR)/swingbridge_top.json: $(REL_RTL) flow/synth.tcl
	@mkdir -p $(REL_NET_DIR)
	@start=$$(date +%s); \
	TMPDIR=/tmp FLOW_FILES="$(FLOW_PKGS) $(FLOW_RTL)" FLOW_TOP=swingbridge_top FLOW_JSON=$@.tmp \
	  yosys -q -l $(REL_NET_DIR)/synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	  || { echo "RESULT FAIL netlist-smoke:synth see $(REL_NET_DIR)/synth.log"; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(REL_NET_DIR)/synth.time
	@mv $@.tmp $@

# The I/O buffers and block RAMs are renamed to the models in tb/gate. Verilator
# refuses the yosys model of TRELLIS_IO, and the yosys DP16KD is an empty black box.
REL_NET_RENAME := chtype -set TRELLIS_IO_MODEL t:TRELLIS_IO; chtype -set DP16KD_MODEL t:DP16KD

$(REL_NET_DIR)/swingbridge_top.v: $(REL_NET_DIR)/swingbridge_top.json
	@TMPDIR=/tmp yosys -q -p "read_json $<; $(REL_NET_RENAME); write_verilog -noattr $@.tmp" > $(REL_NET_DIR)/write.log 2>&1 \
	  || { echo "RESULT FAIL netlist-smoke:write see $(REL_NET_DIR)/write.log"; exit 1; }
	@! grep -q '^ *\(DP16KD\|TRELLIS_IO\) ' $@.tmp || { echo "RESULT FAIL netlist-smoke:write a cell was not renamed"; exit 1; }
	@mv $@.tmp $@

# The scenario tasks that probe or force nets inside the design are stubbed in a copy of the testbench
$(REL_NET_DIR)/tb_top.sv: tb/top/tb_top.sv tb/gate/top_bench.py $(REL_NET_DIR)/swingbridge_top.v
	@mkdir -p $(REL_NET_DIR)
	@python3 tb/gate/top_bench.py --bench $< --netlist $(REL_NET_DIR)/swingbridge_top.v --out $@ > $(REL_NET_DIR)/tb_top.log \
	  || { cat $(REL_NET_DIR)/tb_top.log; exit 1; }

$(REL_NET_DIR)/obj/Vtb_top: $(REL_NET_DIR)/swingbridge_top.v $(REL_NET_DIR)/tb_top.sv $(REL_GATE_TB) $(REL_TB_FILES)
	@test -n "$(TB_VFLAGS)" || { echo "RESULT FAIL netlist-smoke:build no testbench flags"; exit 1; }
	@test -f $(REL_CELLS)/cells_sim.v || { echo "RESULT FAIL netlist-smoke:build no yosys cell library in $(REL_CELLS)"; exit 1; }
	@start=$$(date +%s); \
	verilator $(REL_NET_FLAGS) -Mdir $(REL_NET_DIR)/obj $(TB_MODELS) $(REL_NET_DIR)/tb_top.sv $(REL_NET_DIR)/swingbridge_top.v \
	  $(REL_CELLS)/cells_sim.v $(REL_GATE_TB) > $(REL_NET_DIR)/build.log 2>&1 \
	  || { echo "RESULT FAIL netlist-smoke:build see $(REL_NET_DIR)/build.log"; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" > $(REL_NET_DIR)/build.time

netlist-smoke: $(REL_NET_DIR)/obj/Vtb_top refmodel
	@rm -rf $(REL_NET_DIR)/run
	@start=$$(date +%s); \
	python3 tb/top/run_scenario.py --binary $< --model $(BUILD)/model/sbdsc --work $(REL_NET_DIR)/run \
	  --jobs 2 --wall-limit 14400 $(REL_NET_CASES) | sed 's/^RESULT \(PASS\|FAIL\) tb:/RESULT \1 netlist-smoke:/' \
	  > $(REL_NET_DIR)/results.txt; \
	echo "run $$(( $$(date +%s) - start )) s" > $(REL_NET_DIR)/run.time
	@grep -q '^RESULT' $(REL_NET_DIR)/results.txt || echo "RESULT FAIL netlist-smoke:run no verdict" >> $(REL_NET_DIR)/results.txt
	@cat $(REL_NET_DIR)/results.txt
	@test $$(grep -c '^RESULT PASS' $(REL_NET_DIR)/results.txt) -eq $(words $(REL_NET_CASES)) \
	  && ! grep -q '^RESULT FAIL' $(REL_NET_DIR)/results.txt

# NETLIST FAULT
# Inputs D1 and D2 of the lane 1 output gearbox are exchanged in a copy of the
# written netlist, and both scenarios must fail on the receiver. A fault is
# judged only against a netlist that has passed both cases, so the clean run
# comes first.
REL_NET_SELFTEST := $(REL_DIR)/netlist_fault
REL_NET_FAULT    := /^  ODDRX2F .u_link_tx\.u_lanes\.g_lane\[1\]\.u_gear\.u_oddr  ($$/,/^  );$$/{s/^    \.D1(\(.*\)),$$/    .D2(\1),/;t;s/^    \.D2(\(.*\)),$$/    .D1(\1),/}

$(REL_NET_SELFTEST)/swingbridge_top.v: $(REL_NET_DIR)/swingbridge_top.v
	@mkdir -p $(@D)
	@sed "$(REL_NET_FAULT)" $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^> ')" = 2 \
	  || { echo "RESULT FAIL netlist-smoke-selftest the fault did not change exactly two lines of the netlist"; exit 1; }
	@mv $@.tmp $@

# The copy is verilated into a copy of the smoke build folder at the same depth,
# because the generated makefile holds a relative path. Verilator writes every
# file again, so each file equal to the smoke build's gets that file's time
# back, and make compiles only what the fault changed. A tied input would
# remove the flop in front of it and change the class header that every file
# includes, which is why two inputs are exchanged instead. The sub-make has a
# line of its own, because make -n runs every line that calls $(MAKE).
$(REL_NET_SELFTEST)/obj/Vtb_top: $(REL_NET_SELFTEST)/swingbridge_top.v $(REL_NET_DIR)/obj/Vtb_top
	@rm -rf $(REL_NET_SELFTEST)/obj
	@cp -a $(REL_NET_DIR)/obj $(REL_NET_SELFTEST)/obj
	@rm -f $@
	@date +%s > $(REL_NET_SELFTEST)/build.start
	@verilator $(subst --binary,--main --exe,$(REL_NET_FLAGS)) -Mdir $(REL_NET_SELFTEST)/obj $(TB_MODELS) \
	  $(REL_NET_DIR)/tb_top.sv $< $(REL_CELLS)/cells_sim.v $(REL_GATE_TB) > $(REL_NET_SELFTEST)/build.log 2>&1 \
	  || { echo "RESULT FAIL netlist-smoke-selftest:build see $(REL_NET_SELFTEST)/build.log"; exit 1; }
	@changed=0; for file in $(REL_NET_SELFTEST)/obj/*.cpp $(REL_NET_SELFTEST)/obj/*.h $(REL_NET_SELFTEST)/obj/*.mk; do \
	  clean=$(REL_NET_DIR)/obj/$${file##*/}; \
	  if cmp -s $$file $$clean; then touch -r $$clean $$file; else changed=$$((changed + 1)); fi; \
	done; echo $$changed > $(REL_NET_SELFTEST)/build.changed
	@$(MAKE) --no-print-directory $(if $(findstring jobserver-auth,$(MAKEFLAGS)),,-j $(REL_NET_JOBS)) \
	  -C $(REL_NET_SELFTEST)/obj -f Vtb_top.mk OPT_FAST=-O1 >> $(REL_NET_SELFTEST)/build.log 2>&1 \
	  || { echo "RESULT FAIL netlist-smoke-selftest:build see $(REL_NET_SELFTEST)/build.log"; exit 1; }
	@echo "build $$(( $$(date +%s) - $$(cat $(REL_NET_SELFTEST)/build.start) )) s," \
	  "$$(cat $(REL_NET_SELFTEST)/build.changed) generated files changed," \
	  "$$(grep -c '^\(c++\|g++\) ' $(REL_NET_SELFTEST)/build.log) compiler runs" > $(REL_NET_SELFTEST)/build.time

netlist-smoke-selftest: $(REL_NET_SELFTEST)/obj/Vtb_top refmodel
	@test $$(grep -c '^RESULT PASS' $(REL_NET_DIR)/results.txt 2> /dev/null) -eq $(words $(REL_NET_CASES)) \
	  || { echo "RESULT FAIL netlist-smoke-selftest the unchanged netlist has not passed, run make netlist-smoke first"; exit 1; }
	@test $(REL_NET_DIR)/results.txt -nt $(REL_NET_DIR)/obj/Vtb_top \
	  || { echo "RESULT FAIL netlist-smoke-selftest the smoke results are older than the netlist binary, run make netlist-smoke first"; exit 1; }
	@rm -rf $(REL_NET_SELFTEST)/run
	@python3 tb/top/run_scenario.py --binary $< --model $(BUILD)/model/sbdsc --work $(REL_NET_SELFTEST)/run \
	  --jobs 2 --wall-limit 14400 $(REL_NET_CASES) > $(REL_NET_SELFTEST)/results.txt; true
	@status=0; for case in $(REL_NET_CASES); do \
	  name=$$(basename $$case .txt); line=$$(grep -m1 -E "^RESULT [A-Z]+ tb:$$name( |$$)" $(REL_NET_SELFTEST)/results.txt); \
	  if echo "$$line" | grep -q '^RESULT FAIL .*lvds receiver'; then \
	    echo "RESULT PASS netlist-smoke-selftest:$$name $$(echo "$$line" | cut -d' ' -f4- | head -c 200)"; \
	  else echo "RESULT FAIL netlist-smoke-selftest:$$name the exchanged gearbox inputs were not caught by the receiver: $${line:-no verdict}"; \
	    status=1; fi; \
	done; exit $$status

# BRIDGE NETLIST
# The speed bridge alone, synthesized with the flow script and the parameters of
# the unit testbench, under a copy of that testbench whose probes name nets of the
# netlist. The copy counts pushes into the capture FIFOs where the RTL bench counts
# write requests, and checks the memory reset by mem_ready alone, because the slot
# table's free flags are recoded.
REL_GBR_DIR    := $(REL_DIR)/gate_bridge
REL_GBR_SRC    := $(sort $(wildcard rtl/pkg/*.sv rtl/bridge/*.sv rtl/lib/*.sv))
REL_GBR_MODELS := tb/models/tb_pkg.sv tb/models/sdram_part.sv tb/models/sdram_model.sv

# Only the runs of the default build take a given simulator, so the refresh period
# is made odd here, as in the refresh_501 build, to let refreshes fall due in both
# cycles of a slot. Testbench and netlist must carry the same value.
REL_GBR_REFRESH := 499
REL_GBR_PARAMS  := -G INIT_CYCLES=2000 -G REFRESH_CYCLES=$(REL_GBR_REFRESH) -G REFRESH_FIRST=500 \
                   -G CAS_LATENCY=3 -G READ_LATENCY=4 -G SLOT_BASE=0

FORCE:

# The parameters go into a file that changes only with them, so synthesis reruns when they do
$(REL_GBR_DIR)/parameters: FORCE
	@mkdir -p $(REL_GBR_DIR)
	@echo "$(REL_GBR_PARAMS)" | cmp -s - $@ || echo "$(REL_GBR_PARAMS)" > $@

$(REL_GBR_DIR)/speed_bridge.json: $(REL_GBR_SRC) flow/synth.tcl mk/unit_bridge.mk $(REL_GBR_DIR)/parameters
	@TMPDIR=/tmp FLOW_FILES="$(REL_GBR_PARAMS) $(UNIT_BRIDGE_RTL) rtl/lib/ecp5_cells.sv" FLOW_TOP=speed_bridge \
	  FLOW_JSON=$@.tmp yosys -q -l $(REL_GBR_DIR)/synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	  || { echo "RESULT FAIL gate-bridge:synth see $(REL_GBR_DIR)/synth.log"; exit 1; }
	@mv $@.tmp $@

$(REL_GBR_DIR)/speed_bridge.v: $(REL_GBR_DIR)/speed_bridge.json
	@TMPDIR=/tmp yosys -q -p "read_json $<; $(REL_NET_RENAME); write_verilog -noattr $@.tmp" > $(REL_GBR_DIR)/write.log 2>&1 \
	  || { echo "RESULT FAIL gate-bridge:write see $(REL_GBR_DIR)/write.log"; exit 1; }
	@! grep -q '^ *\(DP16KD\|TRELLIS_IO\) ' $@.tmp || { echo "RESULT FAIL gate-bridge:write a cell was not renamed"; exit 1; }
	@mv $@.tmp $@

$(REL_GBR_DIR)/tb_bridge.sv: tb/unit/bridge/tb_bridge.sv tb/gate/bridge_bench.py $(REL_GBR_DIR)/speed_bridge.v
	@python3 tb/gate/bridge_bench.py --netlist $(REL_GBR_DIR)/speed_bridge.v --bench $< --out $@

$(REL_GBR_DIR)/obj/Vtb_bridge: $(REL_GBR_DIR)/speed_bridge.v $(REL_GBR_DIR)/tb_bridge.sv $(REL_GATE_TB) $(REL_GBR_MODELS)
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ps/1fs -O2 -DSIMULATION --assert -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-INITIALDLY -j 4 -I$(REL_CELLS) -GREFRESH_CYCLES=$(REL_GBR_REFRESH) --Mdir $(REL_GBR_DIR)/obj \
	  --top-module tb_bridge -o Vtb_bridge rtl/pkg/dsc_pkg.sv $(REL_GBR_MODELS) $(REL_GBR_DIR)/tb_bridge.sv \
	  $(REL_GBR_DIR)/speed_bridge.v $(REL_CELLS)/cells_sim.v $(REL_GATE_TB) > $(REL_GBR_DIR)/build.log 2>&1 \
	  || { echo "RESULT FAIL gate-bridge:build see $(REL_GBR_DIR)/build.log"; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" > $(REL_GBR_DIR)/build.time

# WALL LIMIT
# Every run of the bench stops itself with a timeout verdict after 20 ms of
# simulated time, so the wall limit only has to catch a simulator whose time
# stands still. The netlist ran at 36 to 47 us/s beside other work and below
# 11 us/s on a machine loaded three times over, and 4,000 s lets a run reach
# 20 ms at 5 us/s, so a slow machine still gets the bench's own verdict.
REL_GBR_WALL ?= 4000
REL_GBR_JOBS ?= 3

# The self-tests after the runs: a probe whose net has lost its driver must stop the
# testbench copy, one DQ enable held off must fail the enable check, and a run
# given 1 ms of simulated time must end with the bench's timeout verdict
gate-bridge: $(REL_GBR_DIR)/obj/Vtb_bridge
	@python3 tb/unit/bridge/run_bridge.py --sim $< --jobs $(REL_GBR_JOBS) --work $(REL_GBR_DIR) --wall-limit $(REL_GBR_WALL) \
	  | sed 's/^RESULT \(PASS\|FAIL\) bridge_/RESULT \1 gate-bridge:/' > $(REL_GBR_DIR)/results.txt; \
	status=$${PIPESTATUS[0]}; \
	[ $$status = 0 ] || echo "RESULT FAIL gate-bridge:set run_bridge.py exit status $$status" >> $(REL_GBR_DIR)/results.txt
	@sed '/^  assign \\u_capture\.armed  = /d' $(REL_GBR_DIR)/speed_bridge.v > $(REL_GBR_DIR)/no_driver.v
	@if python3 tb/gate/bridge_bench.py --netlist $(REL_GBR_DIR)/no_driver.v --bench tb/unit/bridge/tb_bridge.sv \
	      --out $(REL_GBR_DIR)/no_driver.sv | grep -q 'probe .u_capture.armed is not driven'; then \
	  echo "RESULT PASS gate-bridge:selftest_probe_driver"; \
	else echo "RESULT FAIL gate-bridge:selftest_probe_driver a probe without a driver was taken"; fi >> $(REL_GBR_DIR)/results.txt
	@rm -f $(REL_GBR_DIR)/no_driver.v
	@timeout -k 60 $(REL_GBR_WALL) $< +run=base +split_dq > $(REL_GBR_DIR)/split_dq.log 2>&1; \
	if grep -q '^RESULT FAIL bridge_base_dq_enable' $(REL_GBR_DIR)/split_dq.log; then \
	  echo "RESULT PASS gate-bridge:selftest_split_dq $$(grep -m1 '^RESULT FAIL bridge_base_dq_enable' $(REL_GBR_DIR)/split_dq.log | cut -d' ' -f4-)"; \
	else echo "RESULT FAIL gate-bridge:selftest_split_dq one DQ enable held off passed the enable check"; fi >> $(REL_GBR_DIR)/results.txt
	@timeout -k 60 $(REL_GBR_WALL) $< +run=base +limit_ms=1 > $(REL_GBR_DIR)/sim_limit.log 2>&1; \
	if grep -q '^RESULT FAIL bridge_base_timeout' $(REL_GBR_DIR)/sim_limit.log; then \
	  echo "RESULT PASS gate-bridge:selftest_sim_limit $$(grep -m1 '^RESULT FAIL bridge_base_timeout' $(REL_GBR_DIR)/sim_limit.log | cut -d' ' -f4-)"; \
	else echo "RESULT FAIL gate-bridge:selftest_sim_limit a run cut to 1 ms of simulated time gave no timeout verdict"; fi >> $(REL_GBR_DIR)/results.txt
	@cat $(REL_GBR_DIR)/results.txt
	@grep -q '^RESULT PASS' $(REL_GBR_DIR)/results.txt && ! grep -q '^RESULT FAIL' $(REL_GBR_DIR)/results.txt

# BLOCK RAM READBACK
# A 512x36 two-clock RAM is synthesized with the flow script and read back in the
# netlist, once with the yosys cell library alone and once with the model in tb/gate.
# The first must read nothing back, which is why the smoke run renames DP16KD.
# Icarus then runs the model netlist through reads that meet a write of the other
# port, which must read X inside the collision margin of the model and the old or
# new word outside it. A copy of the model with a zero margin must fail that. The
# netlist holds the DP16KD alone, so the yosys cell library, whose headers Icarus
# reads twice, is left out there.
REL_BRAM_DIR  := $(REL_DIR)/bram
REL_BRAM_CASE := tests/cases/gate/bram_readback.sv

# The three block RAM FIFO forms of the design (name:width:depth:OUTPUT_REG:FULL_REG:WRITE_REG)
# and a link FIFO copy that fetches one entry past the write pointer, each mapped to
# DP16KD as synthesis maps it and run in Icarus with four-state values. The link FIFO
# must meet a write with its read latch, every form must deliver its words without X,
# and the copy must fail.
REL_BRAM_FIFOS := link:65:1024:1:0:0 capture:70:512:0:1:1 readout:42:512:0:0:0 early_fetch:65:1024:1:0:0

$(REL_BRAM_DIR)/bram_readback.json: $(REL_BRAM_CASE) flow/synth.tcl
	@mkdir -p $(REL_BRAM_DIR)
	@TMPDIR=/tmp FLOW_FILES="$(REL_BRAM_CASE)" FLOW_TOP=bram_readback FLOW_JSON=$@.tmp \
	  yosys -q -l $(REL_BRAM_DIR)/synth.log -c flow/synth.tcl > /dev/null 2>&1 \
	  || { echo "RESULT FAIL gate-bram:synth see $(REL_BRAM_DIR)/synth.log"; exit 1; }
	@mv $@.tmp $@

gate-bram: $(REL_BRAM_DIR)/bram_readback.json tb/gate/tb_bram_readback.sv tb/gate/ecp5_bram.v
	@grep -q '"type": "DP16KD"' $< || { echo "RESULT FAIL gate-bram:synth the RAM was not mapped to DP16KD"; exit 1; }
	@status=0; for view in cells_sim model; do \
	  dir=$(REL_BRAM_DIR)/$$view; mkdir -p $$dir; \
	  rename=$$( [ $$view = model ] && echo "chtype -set DP16KD_MODEL t:DP16KD;" ); \
	  TMPDIR=/tmp yosys -q -p "read_json $<; $$rename write_verilog -noattr $$dir/bram_readback.v" > $$dir/write.log 2>&1 \
	    || { echo "RESULT FAIL gate-bram:$$view write, see $$dir/write.log"; status=1; continue; }; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -I$(REL_CELLS) --top-module tb_bram_readback \
	    -Mdir $$dir/obj -o tb tb/gate/tb_bram_readback.sv $$dir/bram_readback.v $(REL_CELLS)/cells_sim.v tb/gate/ecp5_bram.v \
	    > $$dir/build.log 2>&1 || { echo "RESULT FAIL gate-bram:$$view build, see $$dir/build.log"; status=1; continue; }; \
	  $$dir/obj/tb > $$dir/run.log 2>&1; \
	  line=$$(grep -m1 '^READBACK' $$dir/run.log); \
	  if [ -z "$$line" ]; then echo "RESULT FAIL gate-bram:$$view no readback line, see $$dir/run.log"; status=1; \
	  elif [ $$view = model ] && echo "$$line" | grep -q ' 0 mismatches'; then echo "RESULT PASS gate-bram:model $${line#READBACK }"; \
	  elif [ $$view = cells_sim ] && ! echo "$$line" | grep -q ' 0 mismatches'; then \
	    echo "RESULT PASS gate-bram:cells_sim black box reproduced, $${line#READBACK }"; \
	  else echo "RESULT FAIL gate-bram:$$view $${line#READBACK }"; status=1; fi; \
	done; \
	dir=$(REL_BRAM_DIR)/collision; mkdir -p $$dir; \
	sed 's/^  localparam integer COLLISION_PS = [0-9]*;/  localparam integer COLLISION_PS = 0;/' tb/gate/ecp5_bram.v > $$dir/no_margin.v; \
	cmp -s tb/gate/ecp5_bram.v $$dir/no_margin.v && { echo "RESULT FAIL gate-bram:collision_selftest margin not removed"; exit 1; }; \
	for view in model no_margin; do \
	  cells=$$( [ $$view = model ] && echo tb/gate/ecp5_bram.v || echo $$dir/no_margin.v ); \
	  iverilog -g2012 -s tb_bram_readback -o $$dir/$$view.vvp tb/gate/tb_bram_readback.sv \
	    $(REL_BRAM_DIR)/model/bram_readback.v $$cells > $$dir/$$view.build.log 2>&1 \
	    || { echo "RESULT FAIL gate-bram:collision build of $$view, see $$dir/$$view.build.log"; status=1; continue; }; \
	  vvp -n $$dir/$$view.vvp +collision > $$dir/$$view.log 2>&1; \
	  line=$$(grep -m1 '^COLLISION' $$dir/$$view.log); \
	  if [ -z "$$line" ]; then echo "RESULT FAIL gate-bram:collision no collision line from $$view, see $$dir/$$view.log"; status=1; \
	  elif [ $$view = model ] && echo "$$line" | grep -q ' 0 wrong'; then echo "RESULT PASS gate-bram:collision $${line#COLLISION }"; \
	  elif [ $$view = no_margin ] && ! echo "$$line" | grep -q ' 0 wrong'; then \
	    echo "RESULT PASS gate-bram:collision_selftest zero margin refused, $${line#COLLISION }"; \
	  else echo "RESULT FAIL gate-bram:$$( [ $$view = model ] && echo collision || echo collision_selftest ) $${line#COLLISION }"; status=1; fi; \
	done; \
	dir=$(REL_BRAM_DIR)/fifo; mkdir -p $$dir; \
	sed 's/^          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray_next1;$$/          ptr_differ        <= wr_ptr_gray_r != rd_ptr_gray;/' \
	  rtl/lib/async_fifo.sv > $$dir/early_fetch.sv; \
	cmp -s rtl/lib/async_fifo.sv $$dir/early_fetch.sv && { echo "RESULT FAIL gate-bram:fourstate_selftest mutation did not apply"; exit 1; }; \
	for form in $(REL_BRAM_FIFOS); do \
	  set -- $$(echo $$form | tr : ' '); name=$$1; \
	  fifo=$$( [ $$name = early_fetch ] && echo $$dir/early_fetch.sv || echo rtl/lib/async_fifo.sv ); \
	  TMPDIR=/tmp yosys -q -l $$dir/$$name.log -p "read_slang rtl/lib/ecp5_cells.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
	      rtl/lib/ram_dp2c.sv $$fifo --top async_fifo -G WIDTH=$$2 -G DEPTH=$$3 -G OUTPUT_REG=$$4 -G FULL_REG=$$5 -G WRITE_REG=$$6; \
	      synth_ecp5 -top async_fifo -run begin:map_ffram; techmap; opt -fast; chtype -map DP16KD DP16KD_MODEL; \
	      rename async_fifo fifo_netlist; write_verilog -noattr $$dir/$$name.v" > /dev/null 2>&1 \
	    && grep -q DP16KD_MODEL $$dir/$$name.v \
	    && iverilog -g2012 -s tb_fifo_netlist -P tb_fifo_netlist.WIDTH=$$2 -P tb_fifo_netlist.DEPTH=$$3 -o $$dir/$$name.vvp \
	      tb/unit/lib/tb_fifo_netlist.sv $$dir/$$name.v tb/gate/ecp5_bram.v > $$dir/$$name.build.log 2>&1 \
	    || { echo "RESULT FAIL gate-bram:fourstate_$$name conversion or build, see $$dir/$$name.log"; status=1; continue; }; \
	  vvp -n $$dir/$$name.vvp +name=$$name > $$dir/$$name.run.log 2>&1; \
	  met=$$(grep -c 'meets a port' $$dir/$$name.run.log); \
	  line=$$(grep -m1 '^RESULT' $$dir/$$name.run.log); \
	  if [ -z "$$line" ]; then echo "RESULT FAIL gate-bram:fourstate_$$name no verdict, see $$dir/$$name.run.log"; status=1; \
	  elif [ $$name = early_fetch ]; then \
	    if echo "$$line" | grep -q '^RESULT FAIL'; then echo "RESULT PASS gate-bram:fourstate_selftest early fetch refused, $${line#RESULT FAIL gate-bram:fourstate_early_fetch }"; \
	    else echo "RESULT FAIL gate-bram:fourstate_selftest early fetch passed"; status=1; fi; \
	  elif [ $$name = link ] && [ $$met = 0 ]; then echo "RESULT FAIL gate-bram:fourstate_link no read met a write, see $$dir/$$name.run.log"; status=1; \
	  else echo "$$line, $$met collision messages"; echo "$$line" | grep -q '^RESULT PASS' || status=1; fi; \
	done; exit $$status

# FOUR-STATE RUN
# Icarus does not parse every construct of the RTL, so yosys writes the elaborated
# design as plain Verilog first, without synthesis. SIMULATION stays undefined and the
# primitives get the models in tb/gate and tb/fourstate.
REL_FS_DIR := $(REL_DIR)/fourstate
REL_FS_TB  := tb/gate/ecp5_clocking.v tb/gate/ecp5_bram.v tb/fourstate/ecp5_io_regs.v tb/fourstate/tb_fourstate.sv

$(REL_FS_DIR)/swingbridge_top_rtl.v: $(REL_RTL)
	@mkdir -p $(REL_FS_DIR)
	@TMPDIR=/tmp yosys -q -l $(REL_FS_DIR)/convert.log \
	  -p "read_slang $(FLOW_PKGS) $(FLOW_RTL) --top swingbridge_top; hierarchy -top swingbridge_top; proc; bwmuxmap; opt_clean; chtype -map DP16KD DP16KD_MODEL; write_verilog -noattr $@.tmp" \
	  > /dev/null 2>&1 || { echo "RESULT FAIL fourstate:convert see $(REL_FS_DIR)/convert.log"; exit 1; }
	@mv $@.tmp $@

$(REL_FS_DIR)/fourstate.vvp: $(REL_FS_DIR)/swingbridge_top_rtl.v $(REL_FS_TB)
	@iverilog -g2012 -s tb_fourstate -o $@ $^ > $(REL_FS_DIR)/compile.log 2>&1 \
	  || { echo "RESULT FAIL fourstate:compile see $(REL_FS_DIR)/compile.log"; exit 1; }

fourstate: $(REL_FS_DIR)/fourstate.vvp
	@vvp -n $< > $(REL_FS_DIR)/run.log 2>&1; true
	@grep '^RESULT' $(REL_FS_DIR)/run.log || echo "RESULT FAIL fourstate:run no verdict, see $(REL_FS_DIR)/run.log"
	@test $$(grep -c '^RESULT PASS' $(REL_FS_DIR)/run.log) -eq 5

fourstate-selftest: $(REL_FS_DIR)/fourstate.vvp
	@vvp -n $< +plant_x > $(REL_FS_DIR)/selftest.log 2>&1; true
	@if grep -q '^RESULT FAIL fourstate:outputs' $(REL_FS_DIR)/selftest.log \
	    && grep -q '^RESULT FAIL fourstate:sdram_pins' $(REL_FS_DIR)/selftest.log; then \
	  echo "RESULT PASS fourstate-selftest $$(grep -m1 'sd_cs_n' $(REL_FS_DIR)/selftest.log)"; \
	else echo "RESULT FAIL fourstate-selftest an X forced onto sd_cs_n was not seen by the output and pin checks"; exit 1; fi

# RELEASE CHECKS
release-checks:
	@status=0; for target in coverage coverage-selftest gate-bram gate-bridge netlist-smoke netlist-smoke-selftest fourstate fourstate-selftest; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
