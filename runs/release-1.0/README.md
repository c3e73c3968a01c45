# Release 1.0

Release 1.0 is commit 52497a6. We cloned it fresh into an empty folder and ran `make full` there with an
empty HOME (`env -i HOME=<empty folder> PATH=$PATH make full`), on the 15-core machine, with a CI trial of
the same commit beside it for the first 27 minutes. The run started at 08:48 UTC and ended after 6,747 s
with

```
== pnr-seeds: 290 passed, 1 failed, 3081 s (from 14 to 3095 s)
   FAIL pnr_seed2_clock__glbnet_clk_mem 60.9 MHz for 66.7 MHz
== release-checks: 240 passed, 0 failed, 3753 s (from 14 to 3767 s)
== tb-full: 35 passed, 0 failed, 5664 s (from 14 to 5678 s)
== unit-core-full: 56 passed, 0 failed, 4674 s (from 2067 to 6741 s)
== pack: 1 passed, 0 failed, 6 s (from 6741 to 6747 s)
1621 passed, 1 failed
```

The one failure is seed 2's clk_mem. The release rule asks for every clock and hold on the committed seed
and on at least one of three others, with all four reported, and seeds 1, 3 and 4 meet it, so
`pnr_seeds` itself passes. `make full` exits non-zero because seed 2 is counted as a failed case.

The run writes two files of `runs/` in the clone: `runs/model-full/summary.md` in its first five
minutes and `runs/tb-full/summary.md` at the end of `tb-full`. The pnr-seeds and tb-full summaries
therefore say that the working tree had local changes; no other file changed. Both summaries were
copied back to `runs/` as written, and the model summary differs from the committed one only in its
commit line.

## Checks

| check | target | result | record |
| --- | --- | --- | --- |
| reference model build | `refmodel-check` | pass | |
| model on the 28 full-size cases | `model-full` | 28 of 28 round trips bit-exact, figures as at 8f20945 | `runs/model-full` |
| the 31 full-size frames through the top level | `tb-full` | 31 of 31 bit-exact; readout 37.66 ms (220.2 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp, CF_PEAK 26 words (27 at 150 MHz) of 1,018, BAL_PEAK 2,815 bits at most, EBUF_PEAK 283 words at most | `runs/tb-full` |
| slice encoder, full size | `unit-encoder-full` | 141 of 141: four slices and the cut check on each of the 28 cases, and the planted wrong-trace case | |
| compression core, full size | `unit-core-full` | tests A and B 28 of 28 each | |
| bridge unit bench, full set | `unit-bridge-full` | 713 of 713 | `doc/spec/bridge.rst` |
| FIFO lockstep and its self-test | `tb-fifo-lockstep`, `tb-fifo-lockstep-selftest` | 48 of 48, 3 of 3 planted variants caught | `doc/spec/verification.rst` |
| Murphi models | `model` | 3 of 3 pass, 10 of 10 planted bugs caught | `doc/spec/handoff.rst` |
| place and route on four seeds, clocks, hold, crossings | `pnr-seeds` | seeds 1, 3 and 4 meet every clock; seed 2 misses clk_mem (60.89 MHz against 66.67); hold clean and 0 of 62 crossing groups over their bound on every seed | `runs/pnr-seeds` |
| pins and I/O standards | `pincheck` | 163 ports on 163 balls | `doc/pins.rst` |
| I/O budgets | `io-budget` | 51 of 51, every margin positive, the design values and the printed figures agree with the arithmetic | `doc/spec/io_timing.rst` |
| line coverage over the CI scenarios | `coverage`, `coverage-selftest` | 98.3 % (3,053 of 3,105 lines) with 45 of 45 scenarios passing; the 101 % bar fails as it should | `runs/coverage` |
| block RAM model | `gate-bram` | the yosys black box reproduced, the project model 0 mismatches | `runs/netlist-smoke` |
| bridge unit bench on the speed-bridge netlist | `gate-bridge` | 226 of 226 | `runs/gate-bridge` |
| smoke scenarios on the top-level netlist | `netlist-smoke`, `netlist-smoke-selftest` | `ci_last_packet` and `ci_clock_stop` pass; lane 2 held low is caught | `runs/netlist-smoke` |
| four-state run from reset | `fourstate`, `fourstate-selftest` | 5 of 5; an X forced onto `sd_cs_n` is caught | `runs/fourstate` |
| bitstream | `pack` | packed from the routed design of seed 1 | |

The CI trial of the same commit from its own fresh clone, with an empty HOME and `CI=true`, gave 1,166
passed, 0 failed in 1,642 s (`runs/ci`).

## Timing of the run

| target | start (s) | wall (s) |
| --- | ---: | ---: |
| `release-checks` | 14 | 3,753 |
| `pnr-seeds` | 14 | 3,081 |
| `tb-full` | 14 | 5,664 |
| `model-full` | 14 | 297 |
| `unit-encoder-full` | 311 | 1,755 |
| `unit-core-full` | 2,067 | 4,674 |
| `unit-bridge-full` | 3,095 | 791 |
| `tb-fifo-lockstep`, self-test | 3,767 | 52 |
| `model` | 3,819 | 137 |
| `pack` | 6,741 | 6 |

The load average ran from about 38 in the first hour to 1 at the end. `unit-core-full` runs its 56 frames
one after another and was the last target to finish.

## Not run or not met

- Seed 2's clk_mem, as above. Its cause and the fix that was not made are in `runs/pnr-seeds`.
- The out-of-context unit runs are not part of `make full`. The speed bridge of this commit was placed
  alone afterwards (`runs/ooc-bridge` run 35); the other unit records name older commits.
- `tb-planted`, `tb-coverage` and `model-deep` are not part of `make full` and were not run.
- Pad timing is not simulated or analysed by a tool. The I/O budgets are arithmetic on assumed board,
  part and clock-network figures.
- Nothing was run on hardware.
