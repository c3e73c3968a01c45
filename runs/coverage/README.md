# Line coverage of the RTL

`make coverage` builds the top-level testbench as `tb-short` does (`TB_VFLAGS`, `TB_RTL`, `TB_MODELS`)
with `--coverage-line` added, runs every CI scenario of `tests/cases/tb/ci_*.txt` through
`tb/top/run_scenario.py --coverage`, merges the coverage files with `verilator_coverage --write` and
counts lines with `flow/release_coverage.py`. The release bar is 90 % of the RTL lines, and a run with
a failed scenario never passes, whatever its figure.

## Counting

- A line is a source line of `rtl/**` in the span of at least one Verilator line or branch block. It is
  covered when any such block ran at least once, in any instance or parameter set of its module.
- Lines compiled only under `ifdef SIMULATION` are excluded (126 lines at de69429). Most are the
  behavioural views of the wrappers (`io_cells` 46, `clock_gen` 38), the rest simulation-only checks and
  the SDRAM stall hook. The technology views under `else` are not compiled here and carry no points.
- The packages carry no line points in Verilator, so `rtl/pkg` counts no line.

## Result

In the release run (`make full` from a fresh clone of 52497a6) all 45 scenarios passed and line coverage was
98.3 % (3,053 of 3,105 lines, 148 SIMULATION-only lines excluded, 98.3 % with them). The self-test with the bar
at 101 % failed the run as it should. The coverage build took 287 s.

The RTL of de69429, run with the release checks of c5ce38f (no file under `rtl`, `tb` or `tests`
differed from the commit). The build took 127 s and the 45 scenarios about 5 minutes on 6 jobs.

```
RESULT PASS coverage:scenarios 45 of 45 passed
RESULT PASS coverage:lines 98.5% (3013 of 3058 lines, bar 90%), 126 SIMULATION-only lines excluded, 98.5% with them
RESULT PASS coverage-selftest coverage:lines 98.5% (3013 of 3058 lines, bar 101%), 126 SIMULATION-only lines excluded, 98.5% with them, below the bar
```

| unit | lines covered | lines | coverage | excluded |
| --- | ---: | ---: | ---: | ---: |
| rtl/bridge | 1,122 | 1,138 | 98.6 % | 24 |
| rtl/core | 1,079 | 1,083 | 99.6 % | 6 |
| rtl/host | 337 | 347 | 97.1 % | 0 |
| rtl/lib | 178 | 178 | 100.0 % | 55 |
| rtl/link | 119 | 120 | 99.2 % | 3 |
| rtl/top | 57 | 57 | 100.0 % | 38 |
| rtl/trace | 121 | 135 | 89.6 % | 0 |
| total | 3,013 | 3,058 | 98.5 % | 126 |

| run | commit | scenarios | lines |
| --- | --- | --- | --- |
| earlier record | 316cc7e | 26 of 27, `ci_reset_mem` failed (CKE fell in a memory soft reset) | 97.7 %, not counted |
| earlier record | d7c49fd | 37 of 37 | 98.5 % (2,930 of 2,975) |
| half-rate RTL | de69429 | 45 of 45 | 98.5 % (3,013 of 3,058) |

The 45 uncovered lines are listed with their text in `build/release/coverage/uncovered.txt`. They fall
into a few groups:

- `trace_capture` (14): the upper words of the level-2 trigger and the read-back of the trigger,
  depth and pre-trigger registers.
- `host_cmd` (8): a length byte other than 4 or 8, and an opcode whose length does not match it.
- `slot_ctrl` (5): the choice of the older slot when both slots are in readout, and the release of a
  written slot whose frame is not committed.
- `video_capture` (5): an arm with slice height 0, and an arm outside the WAIT state, which aborts.
- `sdram_ctrl` (4): bank rotations 1 to 3 of the slot schedule, which the top-level frames never start
  from.
- `frame_dma`, `readout_port`, `usb_fifo_if`, `link_framer`, `reg_file`, `enc_rate`, `slice_encoder`
  (9): one clamp, the `default` arm of three state machines, the VERSION read, the lower clamp of the
  rate margin and one predicted-size clamp.

## Check on a bad input

`make coverage-selftest` counts the last run again with the bar at 101 %, and the line check must
report the figure below it. It refuses a run in which a scenario failed. It passed on the run above.

## Not covered by this figure

- Toggle, branch-condition and FSM-arc coverage were not measured.
- The technology views of the wrappers. Only the four-state run and the netlist runs pass through them.
