# CI runs

`.ci/run` installs its Debian packages and calls `make test`, which runs the checks side by side in
three stages (`tests/run_suite.py`) and ends with the pass and fail totals. We ran it from fresh clones,
with an empty HOME and `CI=true`, as CI does.

## Place and route for CI

CI must synthesize and pack the whole design, but timing is judged only by the release runs. The
timing-driven run of the first full design (`runs/pnr-first`, run B) took 27 minutes. We routed the
same netlist without timing-driven placement and routing:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router2 --seed 1
             --timing-allow-fail --no-tmdriv ...
Info: SA placement time 393.01s
real    14m57.122s
```

| run | placement and routing | time |
| --- | --- | --- |
| timing-driven, router2 | run B of `runs/pnr-first` | 27 min |
| `--no-tmdriv`, router2 | same netlist | 15 min |

CI therefore uses `make pnr-ci` (`--no-tmdriv --timing-allow-fail`). It prints the clock figures but
does not judge them, and `make pnr` and `make pnr-seeds` judge timing.

## Trials

| commit | result | time | note |
| --- | --- | --- | --- |
| c807377 | did not start | 0.3 s | `--then` taken by argparse as an option; the stage separator is now `::` |
| 9143089 | 704 passed, 2 failed | 4 min 40 s | planted-fault table empty (by design, a run without a table fails), `impl-ci` not yet written |
| a170e01 | 735 passed, 1 failed | 30 min | `docs-check`: a table in the speed bridge section was malformed, fixed in 3d1d3de |

In the a170e01 trial the checks ran in five to six minutes, while synthesis (16 minutes beside the
other checks) and `pnr-ci` (10 minutes) ran in the background. A clean clone also showed that
`make synth` wrote its log before creating its folder, fixed in dda53e0.

```
== tb-short: 55 passed, 0 failed, 367 s
== mutation: 4 passed, 0 failed, 193 s
== impl-ci: 6 passed, 0 failed, 1598 s
735 passed, 1 failed
```

## Planted faults

`tests/mutation/table.csv` was drawn by `tests/mutation/mutate.py draw` with fixed seeds and committed
before any run. Each row runs in a copy of the tracked tree, first through a build check, then through
the check named in its row. In the first run, fault 2 (the reset value of `fault_crc` in the host
command parser flipped to 1) survived `unit-periph`, because no case read the sticky faults right after
reset. A host case now reads FAULT_STICKY after power-on, and the fault is caught.

| id | place | operator | check | first run | now |
| --- | --- | --- | --- | --- | --- |
| 1 | `rtl/link/link_framer.sv` | `&&` to `\|\|` | unit-periph | caught | caught |
| 2 | `rtl/host/host_cmd.sv` | reset bit flipped | unit-periph | survived | caught |
| 3 | `rtl/trace/trace_capture.sv` | reset bit flipped | unit-periph | caught | caught |
| 4 | `constraints/swingbridge.lpf` | LVCMOS33 to LVCMOS25 on `sd_dqm[2]` | pincheck | caught | caught |
