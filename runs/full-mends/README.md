# Sign-off run of the mends and the memory reset copies

Commit 7514789 holds the four mends and the video clock window on top of release 1.1 and its later
work, with the memory reset copies. We cloned it fresh into an empty folder and ran `make full` there
with an empty HOME (`env -i HOME=<empty folder> PATH=$PATH TMPDIR=/tmp make full`) on the 15-core
machine, with a CI trial of the same commit from its own fresh clone beside it for the first 23 minutes
(load 35 to 40). The run started at 18:24 UTC and ended after 3,346 s with

```
== pnr-seeds: 290 passed, 1 failed, 2227 s (from 5 to 2233 s)
   FAIL pnr_seed4_clock__glbnet_clk_mem 65.9 MHz for 66.7 MHz
== release-checks: 246 passed, 1 failed, 2842 s (from 5 to 2847 s)
   FAIL fourstate:sdram_pins CKE high on clk_mem edge 5 after the release, expected 4
== tb-full: 35 passed, 0 failed, 3286 s (from 5 to 3291 s)
== unit-core-full: 56 passed, 0 failed, 1996 s (from 1348 to 3344 s)
== pack: 1 passed, 0 failed, 2 s (from 3344 to 3346 s)
2213 passed, 2 failed
```

- Seed 4 misses clk_mem by 0.17 ns on the DMA head decision. The release rule asks for every clock and
  hold on the committed seed (2) and at least one other, with all four reported; seeds 1, 2 and 3 meet
  it, so `pnr_seeds` passes, and seed 4 is counted as a failed case (`runs/pnr-seeds`, section Memory
  reset copies).
- The four-state SDRAM pin check expected CKE on the fourth clk_mem edge after the release of
  rst_mem_n. The reset copy of the SDRAM controller releases one clock later, so CKE rises on the
  fifth, as the specification's SDRAM pin table now says. The expected edge was moved in 8adadf8, and
  `make fourstate fourstate-selftest` from a fresh clone of 8adadf8 with an empty HOME passes 5 of 5 and
  catches the planted X (`runs/fourstate`). The RTL of 8adadf8 is that of 7514789.

The run rewrote `runs/model-full/summary.md` in its first ten minutes and `runs/tb-full/summary.md` at
the end of `tb-full`, so the pnr-seeds and tb-full summaries say that the working tree had local
changes; no other file changed. Both summaries were copied back to `runs/` as written; the model summary
differs from the committed one only in its commit line, and the tb-full summary only in its commit line
and wall times.

## Checks

| check | target | result | record |
| --- | --- | --- | --- |
| reference model build | `refmodel-check` | pass | |
| model on the 28 full-size cases | `model-full` | 28 of 28 round trips bit-exact, every figure equal to release 1.1 (86 results) | `runs/model-full` |
| the 31 full-size frames through the top level | `tb-full` | 31 of 31 bit-exact with 736 slice checksums checked and none failing; readout 37.66 ms (220.2 Mpixel/s), link payload 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp, CF_PEAK 26 words (27 at 150 MHz) of 1,018, BAL_PEAK 2,815 bits at most, EBUF_PEAK 284 words at most; every figure but the wall times equal to release 1.1 | `runs/tb-full` |
| slice encoder, full size | `unit-encoder-full` | 141 of 141 | |
| compression core, full size | `unit-core-full` | tests A and B 28 of 28 each (56 results) | |
| bridge unit bench, full set | `unit-bridge-full` | 713 of 713 | `doc/spec/bridge.rst` |
| FIFO lockstep and its self-test | `tb-fifo-lockstep`, `tb-fifo-lockstep-selftest` | 570 of 570, 4 of 4 planted variants caught | `doc/spec/verification.rst` |
| Murphi models | `model` | 3 of 3 pass, 10 of 10 planted bugs caught | `doc/spec/handoff.rst` |
| place and route on four seeds, clocks, hold, crossings | `pnr-seeds` | seeds 1, 2 (committed) and 3 meet every clock; seed 4 misses clk_mem (65.94 MHz against 66.67); hold clean and 0 of 62 crossing groups over their bound on every seed | `runs/pnr-seeds` |
| pins | `pincheck` | 163 ports on 163 balls | `doc/pins.rst` |
| I/O budgets | `io-budget` | 51 of 51 | `doc/spec/io_timing.rst` |
| unit growth against 52497a6 | `unit-sizes`, `unit-sizes-selftest` | substream muxes +6.83 % and +6.07 %, trace capture -7.22 %; the self-test 2 of 2 | `runs/unit-sizes` |
| line coverage over the CI scenarios | `coverage`, `coverage-selftest` | 98.4 % (3,098 of 3,149 lines, 153 SIMULATION-only lines excluded) with 70 of 70 scenarios passing; the 101 % bar fails as it should | `runs/coverage` |
| block RAM model | `gate-bram` | 8 of 8 | `doc/spec/clocks.rst` |
| bridge unit bench on the speed-bridge netlist | `gate-bridge` | 226 of 226 | `runs/gate-bridge` |
| smoke scenarios on the top-level netlist | `netlist-smoke`, `netlist-smoke-selftest` | `ci_last_packet` and `ci_clock_stop` pass; inputs D1 and D2 of the lane 1 output gearbox exchanged in a copy of the netlist are caught by both | `runs/netlist-smoke` |
| four-state run from reset | `fourstate`, `fourstate-selftest` | 4 of 5 in the run (the CKE edge above); 5 of 5 and the self-test at 8adadf8 | `runs/fourstate` |
| bitstream | `pack` | packed from the routed design of seed 2 | |

The CI trial of 7514789 from its own fresh clone, with an empty HOME and `CI=true`, gave 1,438 passed,
0 failed in 1,369 s (`runs/ci`).

## Not run

`tb-planted`, `tb-coverage` and `model-deep` are not part of `make full` and were not run. Of the units
only the speed bridge was placed alone again (`runs/ooc-bridge`, run 36).
