# CI runs

`.ci/run` calls `make test`, which runs the checks through `tests/run_suite.py` and ends with the pass
and fail totals. apt runs only when a tool or docutils is missing. We ran it from fresh clones, with an
empty HOME and `CI=true`, as CI does.

## Schedule

The wall time of CI is set by one chain of single-core tools: synthesis, place and route without
timing-driven placement (`pnr-ci`) and pack, all inside `impl-ci`. Every other check is short next to
it, so the suite is arranged around that chain:

- `CI_LONG` (`impl-ci`) starts at once, at normal priority, and runs beside every stage.
- `CI_FIRST` builds the reference model, which most checks share, so that no two checks build it at
  the same time. It takes 14 s.
- `CI_CHECKS` then start together at niceness 10, so they never take the core of the chain. They
  share one make jobserver with 13 slots beyond the one slot each make has, and make runs with output
  sync per target, so the RESULT lines of parallel recipes stay whole.
- `CI_LAST` (`synth-selftest`) reads the synthesis log, so it waits for `impl-ci`.

Verilator calls its own make without `-j`, and that make takes slots from the jobserver. The serial
Verilator builds inside `unit-core`, `unit-lib` and the model self-tests of `tb-short` therefore now
compile in parallel. A build that passes its own `-j` (the top-level testbench, `-j 8`) keeps it.

A new check needs only its list entry. A check that reads the netlist of `impl-ci` goes in `CI_LAST`,
and one that runs longer than the whole check stage goes in `CI_LONG`. The runner stops a target after
90 minutes and counts it as failed, as it does a target that exits non-zero without a failing case or
prints no RESULT line. `make suite-selftest` plants each of these once (5 cases). Each trial writes the
start and end of every target to `build/ci/times.tsv`.

## Critical path

We timed the old schedule at 6020c86 and the new one at 990cdd1 and a55fff3, from the logs of each
target and of the tools. Other work shared the machine in every run, so all figures are slower than
CI alone would be. The load average over 1 minute was 25 to 45 during the 6020c86 run, whose place and
route overlapped the 990cdd1 trial. It was about 53 during synthesis and 29 during place and route at
990cdd1, and 50 and 31 at a55fff3.

| step (s from the start of the suite) | 6020c86 | 990cdd1 | a55fff3 |
| --- | --- | --- | --- |
| `impl-ci` starts | 255 | 0 | 0 |
| synthesis ends | 1,285 | 558 | 587 |
| `pnr-ci` ends | 2,645 | 1,832 | 1,830 |
| pack and `synth-selftest` end | 2,652 | 1,838 | 1,836 |
| longest check (`tb-short`) ends | 1,073 | 739 | 722 |

The old runner started the stage's targets six at a time in list order, and `impl-ci` came last, so
synthesis waited 255 s for ten checks to finish. It then shared the machine with the full stage at
the same priority and took 1,022 s of wall time for 435 s of CPU time. yosys reported:

```
6020c86: End of script. ... time: 1021.95s, user: 435.20s, system: 4.55s, MEM: 1691.10 MB peak
990cdd1: End of script. ... time: 552.92s, user: 422.48s, system: 4.92s, MEM: 1713.29 MB peak
a55fff3: End of script. ... time: 582.55s, user: 453.47s, system: 5.03s, MEM: 1696.89 MB peak
```

Place and route is now most of the path. It ran after the checks had finished and still took 1,274 s
at 990cdd1 and 1,243 s at a55fff3, because the load from other work stayed near 30:

```
990cdd1: Info: HeAP Placer Time: 355.66s   Info: SA placement time 481.90s   Info: Router2 time 333.54s
a55fff3: Info: HeAP Placer Time: 366.62s   Info: SA placement time 485.50s   Info: Router2 time 297.22s
```

The checks that ran longest, and how the shared jobserver changed them:

| check | 6020c86 | 990cdd1 | a55fff3 |
| --- | --- | --- | --- |
| `tb-short` | 966 | 725 | 709 |
| `unit-bridge` | 826 | 480 | 485 |
| `unit-core` | 707 | 193 | 187 |
| `mutation` | 385 | 503 | 501 |
| `unit-lib` | 284 | 120 | 117 |
| `unit-periph` | 207 | 216 | 215 |

`mutation` got slower, probably because its four copies now compete with every other check from the start.
The check stage now ends about 18 minutes before the chain does, so none of these checks is on the
critical path.

Synthesis needs 7 to 7.5 minutes of CPU time. The 20-minute aim is met if place and route takes
under about 12 minutes, which we could not confirm on a shared machine. The largest part left is the
simulated-annealing refinement that the heap placer runs after HeAP (448 to 486 s). nextpnr could
run it in parallel (`--parallel-refine` or `--threads`), but the project keeps nextpnr on one core,
so that was not tried.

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
| 6020c86 | 933 passed, 0 failed | 44 min | old schedule, timed for comparison under other work, and beside the 990cdd1 trial for its last 22 minutes |
| 990cdd1 | 933 passed, 0 failed | 31 min | `impl-ci` from the start, checks niced on a shared jobserver, load average 36 on average and 61 at most |
| a55fff3 | 938 passed, 0 failed | 31 min | apt skipped, runner self-test added (5 cases), load average 37 on average and 60 at most, at most 18.8 GB of memory in use |
| c354d78 | stopped after 9 min | | half-rate memory side merged: `mutation` failed, because the framer line of its table row had moved, and `pincheck` failed, because it could not read a top-level port list after a parameter list; both fixed, and the run stopped |
| aeefdff | stopped after 10 min | | mutation row fixed; `pincheck` still failed on the parameter list, fixed in the next commit, and the run stopped |
| e8fab84 | 1,083 passed, 0 failed | 32 min | half-rate memory side with the pincheck fix; checks done at 813 s (`tb-short`), `impl-ci` 1,944 s beside 12 full-size frames and other checks at a load of 17 to 48 |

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
