yosys read_slang {*}$::env(FLOW_FILES) --top $::env(FLOW_TOP)
yosys synth_ecp5 -nowidelut -top $::env(FLOW_TOP)
yosys write_json $::env(FLOW_JSON)
yosys tee -o $::env(FLOW_JSON).stat stat
