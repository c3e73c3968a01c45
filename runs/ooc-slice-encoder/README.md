# Slice encoder, out-of-context timing

The slice encoder was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static` on
seeds 1, 2 and 3 (`make ooc-encoder`). 73 MHz is a third above the 55 MHz core clock. The
results below are for the encoder RTL of commit 2dec5ef.

| seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax (MHz) |
|------|--------------|------------|--------|------------|------------|
| 1    | 8,827        | 3,209      | 2      | 1          | 86.98      |
| 2    | 8,827        | 3,209      | 2      | 1          | 88.50      |
| 3    | 8,827        | 3,209      | 2      | 1          | 87.41      |

Yosys reports 4,935 LUT4, 1,419 CCU2C and 3,209 TRELLIS_FF before packing.

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          MULT18X18D:       1/    156     0%
Info: 	          TRELLIS_FF:    3209/  83640     3%
Info: 	        TRELLIS_COMB:    8827/  83640    10%
Info: Max frequency for clock 'clk': 76.33 MHz (PASS at 73.00 MHz)     (seed 1, after placement)
Info: Max frequency for clock 'clk': 86.98 MHz (PASS at 73.00 MHz)     (seed 1, after routing)
```

## Critical paths

| seed | from | to | logic (ns) | routing (ns) |
|------|------|----|------------|--------------|
| 1 | phase counter | search stage 1, line-above select and modified median | 3.11 | 7.99 |
| 2 | element lengths, phase 0 | MPP decision, phase 1 | 3.31 | 7.59 |
| 3 | element lengths, phase 0 | MPP decision, phase 1 | 3.47 | 7.57 |

Routing is about 70 % of every path. The MPP decision fans out to 120 reconstruction flops and
the size state, and the phase counter selects the line-above samples of the search.

## Cause and fix

The first netlist had nine MULT18X18D, because yosys turned every constant multiply (3s,
6(10 - ql), bpp x 6, W x 171) into a multiplier block. These became shifts and adds.

The first placed run then missed 73 MHz (68.37 and 63.68 MHz on two seeds). Its critical path
ran from the phase counter through the block-prediction search: the line-above select, the
modified median, the absolute differences and the accumulators, all in one clock. We moved
the search from the group registers to the arriving pixels, where the line above is already
in the fetch registers. That leaves a whole group period of slack, so the search is now three
register stages (median, differences, sums) and a two-clock minimum.

After that the MPP decision was the longest path, so the header size is now taken off the MPP
size one phase early and the decision compares the element sum against a register. The rest
of the gain came from area. q is formed in the record from `q << ql` by six shared shifters,
which removed two shifters per sample. Flatness no longer uses full-width compares, K(0) is
taken from slice height x GPL(BPG - 15) on the multiplier that formerly gave G_total, and each
search difference needs one subtractor.

| version | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 / 2 / 3 (MHz) |
|---------|--------------|------------|---------------------------|
| search on the group registers | 10,554 | 3,333 | 68.37 / 63.68 / not run |
| search on arriving pixels, three stages (ae2a277) | 9,503 | 3,441 | 81.64 / 77.98 / 87.15 |
| MPP limit register, shared q shifters (3b19457) | 9,328 | 3,222 | 83.60 / 82.47 / 79.43 |
| shifts registered with QP (19b9a4b, reverted) | 9,455 | 3,279 | 79.25 / 79.73 / 78.51 |
| flatness, K(0) and search differences (2dec5ef) | 8,827 | 3,209 | 86.98 / 88.50 / 87.41 |

Registering the shift, its half and its mask with the QP choice moved the critical path into
the QP choice itself and cost 127 LUT4, so it was reverted.

## Open

- The unit is at 8,827 TRELLIS_COMB against the 5,900 LUT estimate. Twelve sample datapaths,
  four predictors and the search must all finish inside one six-clock group period. In
  synthesis of each module alone they come to 5,215 LUT4 (quantizers 2,292, predictors 1,604,
  search 1,319, counting a CCU2C as two LUT4).
- The in-system run at 55 MHz with the real I/O was not done here. These figures are for the
  unit alone, with no constraint on its ports.
