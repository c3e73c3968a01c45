# Line coverage of the RTL

`make coverage` builds the top-level testbench exactly as `tb-short` does (`TB_VFLAGS`, `TB_RTL`,
`TB_MODELS`) with `--coverage-line` added, runs every CI scenario of `tests/cases/tb/ci_*.txt` through
`tb/top/run_scenario.py --coverage`, merges the 27 coverage files with `verilator_coverage --write` and
counts lines with `flow/release_coverage.py`. The release bar is 90 % of the RTL lines, and the target
fails below it.

## Counting

- A line is a source line of `rtl/**` that lies in the span of at least one Verilator line or branch
  block. It is covered when any such block ran at least once, in any instance or parameter set of its
  module.
- Lines compiled only under `ifdef SIMULATION` are excluded. These are the behavioural views of the
  wrappers (`clock_gen` 32 lines, `io_cells` 12, `ram_sdp` 2) and the simulation-only checks and the
  readout stall hook (`sdram_ctrl` 5, `slot_ctrl` 5, `video_capture` 2), 58 lines in all. The technology
  views under `else` are not compiled in this testbench, so they carry no points either.
- The packages carry no line points in Verilator, so `rtl/pkg` counts no line.
- A run with a failed scenario prints its figure but never passes.

## Result

We ran the target on an export of commit 316cc7e (`git archive`), so no file of the run differed from
the commit. The coverage build took 72 s and the 27 scenarios 40 s on 15 jobs.

```
RESULT FAIL coverage:scenarios 26 of 27 passed, 27 coverage files, first problem: RESULT FAIL tb:ci_reset_mem sdram part 0: CKE low after initialization, power-down and self refresh are not modelled
RESULT FAIL coverage:lines 97.7% (2467 of 2525 lines, bar 90%), 58 SIMULATION-only lines excluded, 97.6% with them, not counted because a scenario failed
```

The figure is 97.7 % (2,467 of 2,525 lines), well above the bar, but the target fails because
`ci_reset_mem` fails at this commit. A memory-domain soft reset resets the CKE flop of `sdram_ctrl` and
its pin register to 0, so `sd_cke` falls after the power-up wait, where the requirements keep it high.
The fault belongs to the SDRAM controller, and the figure counts only once that scenario passes again.
Without that scenario the run passes:

```
RESULT PASS coverage:scenarios 26 of 26 passed
RESULT PASS coverage:lines 96.8% (2444 of 2525 lines, bar 90%), 58 SIMULATION-only lines excluded, 96.7% with them
```

| unit | lines covered | lines | coverage | excluded SIMULATION lines |
| --- | ---: | ---: | ---: | ---: |
| rtl/bridge | 740 | 751 | 98.5 % | 12 |
| rtl/core | 966 | 973 | 99.3 % | 0 |
| rtl/host | 342 | 353 | 96.9 % | 0 |
| rtl/lib | 144 | 144 | 100.0 % | 14 |
| rtl/link | 114 | 115 | 99.1 % | 0 |
| rtl/top | 54 | 54 | 100.0 % | 32 |
| rtl/trace | 107 | 135 | 79.3 % | 0 |
| total | 2,467 | 2,525 | 97.7 % | 58 |

The per-file table and every uncovered line with its text are written to `summary.txt` and
`uncovered.txt` in `build/release/coverage/`. The 58 uncovered lines fall into a few groups:

- `trace_capture` (28 lines): the level-2 trigger registers and their read-back, the stop write, the
  read index write and the second trigger level. `ci_trace` arms the trace with a forced trigger only.
- `host_cmd` (8 lines): a length byte other than 4 or 8, and an opcode whose length does not match it.
  `ci_host_cut` sends a cut frame and a bad CRC, but no wrong length.
- `slot_ctrl` (5 lines): the choice of the older slot when both slots are in readout, and the release of a
  written slot whose frame is not committed.
- `video_capture` (4 lines): an arm with slice height 0, which takes the frame height, and an arm outside
  the WAIT state, which aborts.
- `frame_dma`, `readout_port`, `usb_fifo_if`, `link_framer`, `reg_file` (6 lines): one clamp, the
  `default` arm of three state machines, and reads of VERSION and PEAK_CLEAR.
- `enc_rate`, `slice_encoder`, `mux_lane` (7 lines): the lower clamp of the rate margin, one
  predicted-size clamp and the peak clear.

## Scenarios

The run uses the list that `tb-short` uses, every `ci_*.txt` in `tests/cases/tb/`:
ci_420_6bpp, ci_420_8bpp, ci_422_6bpp, ci_422_8bpp, ci_clock_drift, ci_clock_stop, ci_clock_stop_idle,
ci_extra_lines, ci_full_width, ci_handoff_readout_guard, ci_handoff_reset_at_offer,
ci_handoff_stale_words, ci_host_cut, ci_last_packet, ci_raster_faults, ci_readout_stalls, ci_reset_core,
ci_reset_link, ci_reset_mem, ci_reset_usb, ci_reset_vid, ci_settings_change, ci_settings_illegal,
ci_trace, ci_vid_148m5, ci_vid_150mhz and ci_vid_297mhz.

## Check on a bad input

`make coverage-selftest` counts the last run again with the bar at 101 %, and the line check must report
that the figure is below it. A run with a failed scenario cannot serve, so we showed it on the 26-scenario
run (`make coverage coverage-selftest TB_SHORT="<every ci_*.txt but ci_reset_mem>"`):

```
RESULT PASS coverage-selftest coverage:lines 96.8% (2444 of 2525 lines, bar 101%), 58 SIMULATION-only lines excluded, 96.7% with them, below the bar
```

## Not covered by this figure

- Toggle, branch-condition and FSM-arc coverage were not measured.
- The technology views of the wrappers are not simulated by this testbench. Only the four-state run and
  the netlist smoke run pass through them.
