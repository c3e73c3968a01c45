# Bridge unit testbench on the synthesized speed bridge

`make gate-bridge` synthesizes `speed_bridge` alone with the flow script and runs the bridge unit
testbench on the netlist in place of the RTL. The netlist is written as Verilog with DP16KD and
TRELLIS_IO renamed to the models in `tb/gate`, as in the smoke run of the top level
(`runs/netlist-smoke`), and the SDRAM is the testbench's own model (`tb/models/sdram_part.sv`,
`tb/models/sdram_model.sv`).

## Netlist

The netlist is built with the testbench's parameters, so the two must agree:

| parameter | value |
| --- | --- |
| INIT_CYCLES | 2000 |
| REFRESH_FIRST | 500 |
| REFRESH_CYCLES | 499, the testbench is built with the same value |
| CAS_LATENCY, READ_LATENCY | 3, 4 |
| SLOT_BASE | 0 |

A given simulator takes only the runs of the default build (`base`, `stall`, `late_clock`,
`narrow_192`, `wide`, `wide_stall`, `slice_stall` and the two self-tests `corrupt` and
`skip_drop`). With the default period of 500 every refresh falls due in slot cycle A, and the set
fails `refresh_due_cycle_b` for that reason alone. We therefore build the netlist and the testbench
at 499, an odd period like that of the `refresh_501` build.

| cells at de69429 | count |
| --- | ---: |
| LUT4 | 16,685 |
| TRELLIS_FF | 9,636 |
| CCU2C | 545 |
| DP16KD | 12 |
| ODDRX1F | 94 |
| IDDRX1F | 64 |
| TRELLIS_IO (DQ) | 64 |

Synthesis takes about 100 s, the Verilator build 726 s on the shared machine.

## Testbench copy

Synthesis flattens the design, so `tb/gate/bridge_bench.py` writes a copy of `tb_bridge.sv` whose
probes name nets of the netlist. Each edit must match once, and each net it names must be driven by
a cell output or an assign in the netlist. The written netlist also keeps names on nets that nothing
drives, and Verilator reads those as 0 without complaint.

| RTL bench reads | netlist copy reads | effect |
| --- | --- | --- |
| `u_sdram.u_dq.oe_q` | the 64 `u_sdram.u_dq.g_bit[i].tristate_q` flops, enabled when all are low | the SDRAM model judges contention and write ownership from the real enables, and a new check (`dq_enable`) fails any clk_mem cycle in which the 64 differ |
| `u_capture.state == ARMED` | `u_capture.armed` | the registered flag rises one clk_vid cycle later |
| `u_slots.is_free == 2'b11 && !mem_ready` | `!mem_ready` | synthesis recodes the free flags of the slot table, so `mem_reset` no longer sees the table cleared |
| `cf_wr[f]` | `g_capture_fifo[f].u_fifo.wr_push` | EOF words are counted as they enter a FIFO, not as they are offered |

The `BRIDGE_TRACE` block still names the RTL hierarchy and cannot be built on the netlist.

## Result

In the release run (`make full` from a fresh clone of 52497a6) the bench gave 226 of 226 on the speed-bridge
netlist of that commit, with the wall limit of 4,000 s per run. The Verilator build took 445 s.

| run | refresh period | result |
| --- | --- | --- |
| first, netlist of de69429 | 500 | 222 of 223, `refresh_due_cycle_b never seen in the ci runs` |
| second, netlist of de69429 | 499 | 225 of 225, with the two self-tests below |
| third, the same binary with the target of fbddb44 | 499 | FAIL, `wide` stopped at the 900 s wall-clock limit of `run_bridge.py`, the other 195 lines pass |
| fourth, netlist of b8b374f with the target of 2ae2fab | 499 | 226 of 226, with the simulated-time self-test below |

Both runs simulate the RTL of de69429. The second was made with the release checks of c5ce38f, the
first with the same testbench copy at the default period and without the target's own self-tests. The `base`
run of the second netlist counted 178 refreshes due in cycle A and 176 in cycle B, and every run of the
set passed each of its checks, `dq_enable` among them. The whole target took 22 minutes from
synthesis, of which the seven runs and four self-tests took about 8 on 3 jobs.

The third run checked the target's new exit-status rule on the binary of the second. It ran beside the
top netlist build with the machine loaded to about 45 runnable jobs on 15 cores, and `wide` (3840x2)
did not finish within the runner's 900 s, where it had finished in about 5 minutes in the second run.
That is a run-time limit of the runner, not a check of the design, but the target fails on it as it
must, with 29 `no result` lines and `RESULT FAIL gate-bridge:set run_bridge.py exit status 1`.

```
RESULT PASS gate-bridge:base_sdram_protocol
RESULT PASS gate-bridge:base_reset_pins
RESULT PASS gate-bridge:base_dq_enable
RESULT PASS gate-bridge:refresh_due_cycle_a seen 2210 times
RESULT PASS gate-bridge:refresh_due_cycle_b seen 2193 times
RESULT PASS gate-bridge:selftest_corrupt
RESULT PASS gate-bridge:selftest_skip_drop
RESULT PASS gate-bridge:selftest_probe_driver
RESULT PASS gate-bridge:selftest_split_dq the 64 DQ enables differed in 21069 clk_mem cycles
```

## Wall limit

Each run of the bench stops itself after 20 ms of simulated time (`+limit_ms`) and reports
`bridge_<run>_timeout`, so a run that never finishes its frames fails with the bench's own verdict. The
wall limit of `run_bridge.py` only has to catch a simulator whose time stands still. It used to be a
fixed 900 s, which `wide` exceeded under load in the third run although nothing was wrong. The target
now passes `--wall-limit` from `REL_GBR_WALL`, set from the simulation speeds the netlist reached:

| run | load | simulated | wall | speed |
| --- | --- | --- | --- | --- |
| `base` to `slice_stall`, fourth run | 8 to 24 | 3 ms each | 58 to 76 s | 36 to 47 µs/s |
| `wide`, `wide_stall`, fourth run | 8 to 24 | 10 ms each | 245 and 261 s | 41 µs/s |
| `wide`, third run | about 45 | under 10 ms | over 900 s | under 11 µs/s |

The limit is 4,000 s, the time to reach the 20 ms limit at 5 µs/s, about half the slowest speed seen. The
unit bench on the RTL keeps the default of 900 s.

The fourth run, on the RTL of b8b374f (that of de69429 but for one comment), was made with the limit
at 14,400 s, before the figure was set from the table above, on one job beside the top-level netlist
build. A separate run of the same binary through `run_bridge.py` with `--wall-limit 20` failed all 215
lines of the set, each as `no result (exit timeout)`, so a run that the wall limit stops still fails.

## Check on a bad input

Besides the unit testbench's own `corrupt` and `skip_drop` self-tests, the target runs two of its
own after the set:

- `selftest_probe_driver` deletes the assign that drives `u_capture.armed` in a copy of the
  netlist, and the copy of the testbench must be refused.
- `selftest_split_dq` runs `base` with `+split_dq`, which holds the enable of DQ 5 off in the
  testbench, and `dq_enable` must fail.
- `selftest_sim_limit` runs `base` with `+limit_ms=1`, and the bench must end it with
  `bridge_base_timeout`. It shows that the simulated-time limit the wall limit relies on still works.

In the fourth run every one of them passed:

```
RESULT PASS gate-bridge:refresh_due_cycle_a seen 2210 times
RESULT PASS gate-bridge:refresh_due_cycle_b seen 2193 times
RESULT PASS gate-bridge:selftest_corrupt
RESULT PASS gate-bridge:selftest_skip_drop
RESULT PASS gate-bridge:selftest_probe_driver
RESULT PASS gate-bridge:selftest_split_dq the 64 DQ enables differed in 21069 clk_mem cycles
RESULT PASS gate-bridge:selftest_sim_limit simulation did not finish
```

Synthesis of the fourth netlist took under 3 minutes and the Verilator build 809 s on three jobs. The
seven runs and five self-tests took 1,079 s on one job.

## Not checked

- Timing. The cell models have no delays.
- The runs of every other build (`rows`, `odd_latency`, `early_sample`, `row_end`, `refresh_125`,
  `refresh_501`, `slot_end`) and the full set. Each would need a netlist of its own.
- The SDRAM-side stall of `stall` and `wide_stall`. The stall hook exists under SIMULATION only, so
  these runs stall the core side alone on the netlist.
- The slot table in `mem_reset`, as above.
