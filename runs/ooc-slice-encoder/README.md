# Slice encoder, out-of-context timing

The slice encoder was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 73 --placer static` on
seeds 1, 2 and 3 (`make ooc-encoder`). 73 MHz is a third above the 55 MHz core clock. The
results below were taken at commit 263da11, where the encoder RTL is the same as at 3b19457.

| seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax (MHz) |
|------|--------------|------------|--------|------------|------------|
| 1    | 9,328        | 3,222      | 2      | 1          | 83.60      |
| 2    | 9,328        | 3,222      | 2      | 1          | 82.47      |
| 3    | 9,328        | 3,222      | 2      | 1          | 79.43      |

Yosys reports 5,054 LUT4, 1,558 CCU2C and 3,222 TRELLIS_FF before packing.

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          MULT18X18D:       1/    156     0%
Info: 	          TRELLIS_FF:    3222/  83640     3%
Info: 	        TRELLIS_COMB:    9328/  83640    11%
Info: Max frequency for clock 'clk': 72.89 MHz (FAIL at 73.00 MHz)     (seed 3, after placement)
Info: Max frequency for clock 'clk': 79.43 MHz (PASS at 73.00 MHz)     (seed 3, after routing)
```

## Critical paths

| seed | from | to | logic (ns) | routing (ns) |
|------|------|----|------------|--------------|
| 1 | element lengths, phase 0 (`slice_encoder.sv`, `length`) | MPP decision, phase 1 | 3.45 | 8.11 |
| 2 | QP register (`enc_rate.sv`, `qp`) | quantizer stage 2, size of q | 2.86 | 8.87 |
| 3 | QP register (`enc_rate.sv`, `qp`) | quantizer stage 2, size of q | 2.80 | 9.40 |

Routing is about three quarters of every path. The QP register fans out to all twelve
quantizers through the shift decode, and the MPP decision fans out to 120 reconstruction
flops and the size state.

## Cause and fix

The first netlist had nine MULT18X18D, because yosys turned every constant multiply (3s,
6(10 - ql), bpp x 6, W x 171) into a multiplier block. These became shifts and adds, and only
slice height x groups per line is left as a multiplier.

The first placed run then missed 73 MHz (68.37 and 63.68 MHz on two seeds). Its critical path
ran from the phase counter through the block-prediction search: the line-above select, the
modified median, the absolute differences and the accumulators, all in one clock. We moved
the search from the group registers to the arriving pixels, where the line above is already
in the fetch registers. That leaves a whole group period of slack, so the search is now three
register stages (median, differences, sums) and a two-clock minimum.

After that the MPP decision was the longest path, so the header size is now taken off the MPP
size one phase early and the decision compares the element sum against a register. Forming q
from `q << ql` in the record, with six shared shifters, removed two shifters per sample.

| version | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 / 2 / 3 (MHz) |
|---------|--------------|------------|---------------------------|
| search on the group registers | 10,554 | 3,333 | 68.37 / 63.68 / not run |
| search on arriving pixels, three stages | 9,503 | 3,441 | 81.64 / 77.98 / 87.15 |
| MPP limit register, shared q shifters (this record) | 9,328 | 3,222 | 83.60 / 82.47 / 79.43 |
| shifts registered with QP (reverted) | 9,455 | 3,279 | 79.25 / 79.73 / 78.51 |

Registering the shift, its half and its mask with the QP choice moved the critical path into
the QP choice itself and cost 127 LUT4, so it was reverted.

## Open

- The unit is at 9,328 TRELLIS_COMB against the 5,900 LUT estimate. Twelve sample datapaths,
  four predictors and the search must all finish inside one six-clock group period, and in
  synthesis of each module alone they make up about 60 % of the LUTs (quantizers 2,292,
  predictors 1,604, search 1,399, counting a CCU2C as two LUT4).
- The in-system run at 55 MHz with the real I/O was not done here. These figures are for the
  unit alone, with no constraint on its ports.
