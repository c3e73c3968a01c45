# Slice encoder, out-of-context timing

The slice encoder was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static` on
seeds 1, 2 and 3 (`make ooc-encoder`). 73 MHz is a third above the 55 MHz core clock. The
results below are for the encoder RTL of commit 9c2cce7.

| seed | LUT4 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax (MHz) |
|------|------|--------------|------------|--------|------------|------------|
| 1    | 7,315 | 8,251       | 3,138      | 2      | 1          | 89.36      |
| 2    | 7,315 | 8,251       | 3,138      | 2      | 1          | 88.46      |
| 3    | 7,315 | 8,251       | 3,138      | 2      | 1          | 77.80      |

LUT4 is the count of logic and carry LUTs that nextpnr reports before packing. It equals the
yosys figure of 4,841 LUT4 plus 1,237 CCU2C at two LUT4 each.

```
Info:     Total LUT4s:      7315/83640     8%
Info:         logic LUTs:   4841/83640     5%
Info:         carry LUTs:   2474/83640     2%
Info: 	              DP16KD:       2/    208     0%
Info: 	          MULT18X18D:       1/    156     0%
Info: 	          TRELLIS_FF:    3138/  83640     3%
Info: 	        TRELLIS_COMB:    8251/  83640     9%
Info: Max frequency for clock 'clk': 79.61 MHz (PASS at 73.00 MHz)     (seed 3, after placement)
Info: Max frequency for clock 'clk': 77.80 MHz (PASS at 73.00 MHz)     (seed 3, after routing)
```

## Critical paths

| seed | from | to | logic (ns) | routing (ns) |
|------|------|----|------------|--------------|
| 1 | element lengths, phase 0 | MPP decision, phase 1 | 3.49 | 7.30 |
| 2 | group bits, phase 1 | rate control finish, phase 2 (F, range, step) | 3.97 | 6.94 |
| 3 | group bits, phase 1 | rate control finish, phase 2 (F, range, step) | 4.15 | 8.31 |

Routing is 65 to 75 % of every path. The MPP decision fans out to 120 reconstruction flops
and the size state. The rate control finish is one 14-bit add, seven compares with T, the
one-hot range, the target select and the step compare.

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
taken from slice height x GPL(BPG - 15) on the multiplier that formerly gave G_total, each
search difference needs one subtractor, and the rate control compares F(g) with T directly
instead of preparing nine saturated thresholds on the group size.

| version | LUT4 | TRELLIS_FF | Fmax seed 1 / 2 / 3 (MHz) |
|---------|------|------------|---------------------------|
| search on the group registers | 9,308 | 3,333 | 68.37 / 63.68 / not run |
| search on arriving pixels, three stages (ae2a277) | 8,373 | 3,441 | 81.64 / 77.98 / 87.15 |
| MPP limit register, shared q shifters (3b19457) | 8,170 | 3,222 | 83.60 / 82.47 / 79.43 |
| shifts registered with QP (19b9a4b, reverted) | 8,289 | 3,279 | 79.25 / 79.73 / 78.51 |
| flatness, K(0) and search differences (2dec5ef) | 7,773 | 3,209 | 86.98 / 88.50 / 87.41 |
| range and stuffing from F(g) itself (5d7da5b) | 7,451 | 3,138 | 83.91 / 91.52 / 88.52 |
| size of q without a subtractor (9c2cce7, this record) | 7,315 | 3,138 | 89.36 / 88.46 / 77.80 |

Registering the shift, its half and its mask with the QP choice moved the critical path into
the QP choice itself and cost 119 LUT4, so it was reverted. Taking the range and stuffing from
F(g) puts one more adder on the rate-control path at phase 2. It is the longest path on seeds 2
and 3, and seed 3 has 0.85 ns to spare at 73 MHz. If a later change eats that margin, the
step compares can be made for all eight ranges in parallel with the range compares, at about
160 LUT4.

## Open

- The unit is at 7,315 LUT4 against the 5,900 LUT estimate. Twelve sample datapaths, four
  predictors and the search must all finish inside one six-clock group period. In synthesis
  of each module alone they come to 5,023 LUT4 (quantizers 2,100, predictors 1,604, search
  1,319, counting a CCU2C as two LUT4).
- The in-system run at 55 MHz with the real I/O was not done here. These figures are for the
  unit alone, with no constraint on its ports.
