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

On the netlist of the final CI trial the static placer without timing weights did not converge. Its
penalty grew past 4,000 after 4,800 iterations on seed 1 and past 470 after 1,000 on seed 2, where the
earlier netlist had settled at about 20 after 584. The same netlist placed with the static placer and
timing weights converged after 552 iterations. We stopped the diverging runs and compared:

| placer | timing-driven | result | time |
| --- | --- | --- | --- |
| static, seed 1 | no | penalty rising at iteration 4,855, stopped after 20 minutes | |
| static, seed 2 | no | penalty rising at iteration 1,038, stopped | |
| static, seed 1 | yes | converged, 526 s of annealing, still routing after 20 minutes | |
| heap, seed 1 | no | finished normally, router2 207 s | 17 min |

`pnr-ci` now uses the heap placer without timing weights, under a 45-minute time-out that counts as
a failure. The release runs keep the static placer with timing weights.

## Trials

| commit | result | time | note |
| --- | --- | --- | --- |
| c807377 | did not start | 0.3 s | `--then` taken by argparse as an option; the stage separator is now `::` |
| 9143089 | 704 passed, 2 failed | 4 min 40 s | planted-fault table empty (by design, a run without a table fails), `impl-ci` not yet written |
| a170e01 | 735 passed, 1 failed | 30 min | `docs-check`: a table in the speed bridge section was malformed, fixed in 3d1d3de |
| c013484 | 736 passed, 0 failed | 25 min | heap placer in `pnr-ci`; synthesis and routing took 1,418 s of it |
| 47bf7e0 | 734 passed, 1 failed | 31 min | `pnr-ci` stopped by hand after its static placer diverged (see above), so `pack` found no routed design; every other check passed |
| 08f45dd | 933 passed, 0 failed | 29 min | fixed-schedule SDRAM controller, pipelined core, capture, link and slot controller, flow self-tests; `impl-ci` 1,624 s beside four place-and-route seeds and the full-size runs |
| d7c49fd | 933 passed, 0 failed | 27 min | the SDRAM CKE stage and the four-state model fix on top of 08f45dd; `impl-ci` beside the seed runs and coverage |
| b19c972 | 933 passed, 0 failed | 26 min | run records and README only on top of d7c49fd |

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
