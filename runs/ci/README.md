# CI runs

`.ci/run` calls `make test`, which runs the checks through `tests/run_suite.py` and ends with the pass
and fail totals. apt runs only when a tool or docutils is missing. We ran it from fresh clones, with an
empty HOME and `CI=true`, as CI does.

## Schedule

The wall time of CI is set by one chain of tools: synthesis, place and route without timing-driven
placement (`pnr-ci`) and pack, all inside `impl-ci`. Only the placement refinement of `pnr-ci` runs
on more than two threads (see below). Every other check is short next to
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
simulated-annealing refinement that the heap placer runs after HeAP (448 to 486 s). Its parallel
form is measured in the section on threads below.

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

`pnr-ci` then took the heap placer without timing weights, under a 45-minute time-out that counts as
a failure (timing weights came back at f860b03, section Trials). The release runs keep the static
placer with timing weights.

## Threads in pnr-ci

The release runs keep nextpnr on one core and run their seeds side by side. `pnr-ci` is the only long
step of its chain, and the checks beside it have ended by the time its refinement starts, so it alone
refined the placement on 8 threads (`--threads 8 --parallel-refine`) until the seed race below
replaced that. The 45-minute time-out still counts as a failure.

We placed and routed the netlist synthesized at de69429 with each variant of the `pnr-ci` command
(heap placer, seed 1, `--no-tmdriv --timing-allow-fail`). The RTL at b8b374f, where the variants
ran, differs from it only in a comment. The variants of one batch started together, beside other
work. The load average over 1 minute, sampled every 30 s, was 17 on average and 25 at most in the
first batch and 15 and 33 in the second. Times are in seconds.

| batch | options added | HeAP | refinement | router2 | router1 | whole run |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | none (the old command) | 324 | 757, serial, 36 iterations | 369 | 18 | 1,547 |
| 1 | `--threads 4 --parallel-refine` | 326 | 671, 43 iterations | 375 | 20 | 1,461 |
| 1 | `--threads 8 --parallel-refine` | 323 | 641, 40 iterations | 357 | 19 | 1,412 |
| 2 | `--threads 4` | 326 | 515, serial, 36 iterations | 421 | 21 | 1,365 |
| 2 | `--threads 8` | 327 | 517, serial, 36 iterations | 419 | 22 | 1,370 |
| 2 | `--threads 8 --parallel-refine --placer-heap-alpha 0.3` | 345 | stopped at iteration 15 | | | |

- HeAP is the same in every variant with the default anchor weight, down to the wirelength at every
  iteration. It solves the x and y axes on two threads whatever `--threads` says.
- `--threads` alone changes nothing. The serial refinement ends at the same wirelength (454,442) and
  router2 needs the same 39 iterations as without it.
- The parallel refinement ends at a lower wirelength (441,292 on 4 threads and 442,586 on 8) but saves
  only 86 to 116 s of the serial 757 s. Every iteration also repartitions the design and runs a
  timing analysis on one thread, and the user time of the whole run rose only from 1,684 s to
  1,753 s, so the 8 threads were idle most of the time.
- A larger anchor weight for HeAP (`--placer-heap-alpha 0.3`) left a legal wirelength of 677,000
  against 518,000 after 19 iterations, and the refinement was still at 584,000 after 15 iterations.
  We stopped it.
- The routed design of the 8-thread run packs (`ecppack --compress`, 11 s).

The two batches ran under different loads, so only variants of one batch can be compared. The serial
refinement took 515 s in the second batch and 757 s in the first, which shows how much the load
from other work moves these figures.

The other steps of the chain are short:

| step | time | change |
| --- | --- | --- |
| tool and docutils check of `.ci/run`, nothing missing | 0.06 s | none |
| `flow-selftest` | 11 s under load | moved from `impl-ci` to the checks |
| `read_slang` of the whole design | 5 s of CPU | none, it is part of synthesis |
| synthesis report | 0.5 s | none |
| `pack` | 6 to 11 s | none |

Synthesis itself takes 466 to 516 s of CPU time, and its script is shared with the release flow, so
it is unchanged.

We then ran `make impl-ci` once with the chosen variant, at c87a353 (b8b374f with the two changes
above). The load average was 13 on average and 31 at most. It took 1,674 s and passed every
case, and `synth-selftest` passed on its synthesis log.

| step of `impl-ci` | time (s) |
| --- | --- |
| synthesis | 527 |
| `pnr-ci` in all | 1,140 |
| HeAP | 249 |
| parallel refinement, 8 threads | 381 |
| router2 and router1 | 405 and 22 |
| `pack` | 6 |

```
End of script. Logfile hash: badccc4c5a, time: 526.92s, user: 466.17s, system: 5.84s, MEM: 1913.49 MB peak
Info: Running parallel refinement with 8 threads.
Info: Placement refine time 381.46s
Info: Router2 time 405.32s
RESULT PASS pack build/flow/swingbridge_top.bit
```

The saving of about 2 minutes does not bring CI under 20 minutes. In the a55fff3 trial synthesis
ended at 587 s and place and route took 1,243 s. Less this saving, that chain would still end after
about 28 minutes, which a trial from a clean clone has yet to confirm. After 25 iterations either refinement improves the
wirelength by less than 0.1 %, but nextpnr 0.11.1 has no option to stop it sooner or to skip it.

## Synthesis in parts

Synthesis was the first half of the chain (527 to 595 s). yosys runs on one core, and its time grows
faster than the design. Synthesized alone, every unit takes a minute or less: at 1b504b6, beside
other work at a load near 25, a slice encoder took 43 s, the speed bridge 75 s, a substream mux 22 s,
a group former 14 s, the trace capture 12 s and the rest of the device, with those units as black
boxes, 30 s. `make synth-parts` (`flow/synth_parts.py`, `flow/synth_part.tcl`) reads the RTL with
`read_slang --keep-hierarchy`, synthesizes the eleven unit instances and the rest side by side with
the same `synth_ecp5 -nowidelut`, puts each unit's netlist in place of its box, and flattens the result.
The joined netlist of 1b504b6 (RTL of 52497a6) has 53,598 LUT4 and 7,389 CCU2C against 53,254 and
7,249 flat, because no constant crosses a unit boundary. It keeps all 66 wrapper memories on DP16KD,
it placed, routed and packed with the `pnr-ci` command, and it ran in 262 s under a load of about 30,
against 595 s for the flat run on an idle machine. The release flow (`make synth`, `make pnr-seeds`)
keeps the flat synthesis, so CI and the release runs place different netlists of the same RTL.

## Placement density

On the first netlist of release 1.1 (trace with three levels and slice checksum) router2
diverged on the heap placement of `pnr-ci`: its overuse fell to 50 by iteration 51 and rose again to
12,368 by iteration 102 on seed 1, and rose from iteration 25 on seed 2, until both were stopped. With
`--placer-heap-beta 0.7` (the heap placer fills a region to 70 % instead of 90 %) seed 1 converged after
45 iterations and the whole run took 758 s under a load of 25 (HeAP 152 s, refinement 229 s, router2
295 s). `pnr-ci` uses 0.7 from then on; its seeds are given in section Seed race.

## Seed race

The CI run of b13b910 (netlist of 4a5a6cf, same RTL as 7514789) failed: `pnr-ci` was stopped at its
45-minute limit, so `pack` found no routed design (1,436 passed, 2 failed, 2,907 s). The trial of
4a5a6cf had routed the same netlist (the joined parts have the same MD5 in both clones) after 82 router2
iterations, with two overused wires left from iteration 72 to 81. The parallel refinement does not
repeat exactly, so the placement that CI routed was not the one that the trial routed.

On that netlist, five runs were started side by side on an otherwise idle machine (load 6 to 13), each
with the `pnr-ci` options and the heap placer at density 0.7:

| run | refinement | HeAP | router2 iterations | whole run | clk_mem, clk_core, clk_link (not judged) |
| --- | --- | --- | --- | --- | --- |
| seed 1, run a | parallel, 3 threads, 361 s | 156 s | diverging: 148 overused wires at iteration 60, 625 at 80, 1,227 at 85, stopped | stopped | 48.31, 56.18, 201.86 MHz (placement estimate) |
| seed 1, run b | parallel, 3 threads, 373 s | 158 s | 112 | 930 s | 60.77, 65.16, 146.26 |
| seed 1 | serial | 157 s | 73 | 854 s | 51.94, 68.34, 175.59 |
| seed 2 | serial | 170 s | 60 | 834 s | 53.73, 63.81, 173.85 |
| seed 3 | serial | 155 s | 125 | 929 s | 51.22, 54.12, 149.79 |

The parallel refinement on 3 threads took as long as the serial one, and of four routings of its
placements on this netlist (two trials, the CI run, run a) two diverged. `pnr-ci` now places seeds 1,
2 and 3 side by side with the serial refinement and packs the first that routes (`flow/pnr_race.py`).
The serial refinement repeats exactly (section Threads in pnr-ci), so a trial shows which seeds route
in CI, and the race fails only when all three diverge or fail. `pnr-race-selftest` runs the race on a
stand-in for nextpnr (`tests/cases/pnr_fake.sh`). With the check for a finished log removed from the
race, its cases `one_routes` and `every_seed_fails` failed; with the time limit removed, the self-test
ran until it was stopped after 60 s.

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
| 52497a6 | 1,166 passed, 0 failed | 27 min | release candidate with `pnr-ci` refined on 8 threads; checks done at 677 s (`tb-short`), `impl-ci` 1,641 s beside the release run (`make full`) at a load of 26 to 38 |
| 82a1cd6 | 1,166 passed, 0 failed | 25 min | release records on top of 52497a6, on a machine otherwise idle after the release run (load 1 to 18); checks done at 543 s (`tb-short`), synthesis 595 s, HeAP 266 s, router2 301 s, `impl-ci` 1,482 s |
| f0ca647 | stopped after 21 min | | release 1.1 candidate with a DMA head stage that the release left out; its `pnr-ci` at density 0.7 was at iteration 38 with 1,962 overused wires when the trial was stopped |
| abbc498 | 1,376 passed, 0 failed | 25 min | release 1.1, beside the release run at a load of 44 to 46; checks done at 663 s (`tb-short`), synthesis in parts 426 s (the top part had 29 s of CPU in 325 s), HeAP 258 s, refinement 367 s, router2 344 s, `impl-ci` 1,476 s |
| 855eb3c | 1,376 passed, 0 failed | 19.4 min | release 1.1 records on top of abbc498, beside the f860b03 trial (load about 25); synthesis in parts 423 s, HeAP 181 s, refinement 175 s, router2 312 s, `impl-ci` 1,160 s |
| f860b03 | 1,425 passed, 0 failed | 20.2 min | frame-loss status, abort at the last eop word, settings and TRACE_PRE flags, QP 0 and 1 frames, `pnr-ci` with timing weights; beside the 855eb3c trial; synthesis in parts 392 s, HeAP 212 s, refinement 199 s, router2 329 s, `impl-ci` 1,213 s |
| fd95d97 | 1,425 passed, 0 failed | 18.1 min | CI records on top of f860b03, on an otherwise idle machine; checks done at 430 s (`tb-short`), synthesis in parts 272 s beside the checks, HeAP 195 s, refinement 183 s, router2 350 s, `impl-ci` 1,082 s |
| 1304045 | 1,425 passed, 0 failed | 20.1 min | CI record on top of fd95d97, on an otherwise idle machine; synthesis in parts 281 s, HeAP 214 s, refinement 218 s, router2 413 s (96 iterations against 75 at fd95d97 on the same netlist, since the parallel refinement does not repeat exactly), `impl-ci` 1,207 s |
| 2c2cd54 | 1,434 passed, 4 failed | 16.7 min | the mends; `formal-packer` (prove, cover and self-test) could not reverse the packer change of fd70bcd on the mended capture file, whose ARM reload line sits next to a packer line, and the I/O budget self-test planted its vid_clk edit on the old 150 MHz line; both mended in 610e233 |
| 7514789 | 1,438 passed, 0 failed | 22.8 min | the mends and the memory reset copies, beside `make full` of the same commit (load 35 to 40); `tb-short` 474 s, `impl-ci` 1,368 s |
| 26884f5 | 1,438 passed, 0 failed | 15.2 min | records and README on top of 7514789 with the four-state edge moved, beside the out-of-context bridge run (two nextpnr processes); `tb-short` 327 s, `impl-ci` 911 s |
| 4a5a6cf | 1,438 passed, 0 failed | 13.2 min | the out-of-context primitive declaration taken from one file, on an otherwise idle machine |
| b13b910 | 1,436 passed, 2 failed | 48.5 min | the CI run: `pnr-ci` stopped at its 45-minute limit on the netlist that the 4a5a6cf trial routed, so `pack` found no routed design (section Seed race) |
| 5eb6bb6 | 1,442 passed, 0 failed | 17.9 min | the seed race, on an otherwise idle machine; `tb-short` 318 s, seed 2 routed first at 875 s of the race (60 router2 iterations, the same iteration lines as the earlier serial run of seed 2), seeds 1 and 3 stopped at iterations 68 and 65, `impl-ci` 1,071 s |
| 7466a6c | 1,442 passed, 0 failed | 18.5 min | records and documents of the seed race on top of 5eb6bb6, on an otherwise idle machine; `tb-short` 347 s, seed 2 routed first at 880 s of the race, seed 1 stopped at iteration 73 with no overused wire left, seed 3 at iteration 78, `impl-ci` 1,109 s |
| 61b4c85 | 1,442 passed, 0 failed | 19.3 min | the race's failure reason and signal handler tidied, on an otherwise idle machine; seed 1 routed first at 940 s of the race, with seed 2 at its last iteration (60, no overused wire left) and seed 3 at iteration 78, `impl-ci` 1,155 s |
| a6396ce | 1,442 passed, 0 failed | 17.8 min | FRAMES_ENCODED documents only, on an otherwise idle machine; `tb-short` 359 s, seed 2 routed first at 850 s of the race, seed 1 stopped at iteration 73 with no overused wire left, seed 3 at iteration 85, `impl-ci` 1,064 s |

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
