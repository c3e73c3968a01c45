# Full-size top-level runs

`make tb-full` runs every `tests/cases/tb/full_*.txt` scenario. Each sends one 3840x2160 frame through the top level
(capture, SDRAM, readout, the four slice encoders, the link) and compares the link output word for word with the
reference model.

## Scenario set

There is one scenario for each full-size model case (`tests/cases/full_*.case`), 28 in all: five classes, both chroma
formats, 8 and 6 bpp and the 108-line slices. `tb/top/full_scenarios.py` writes them from the case files, so each
frame has the class, format, rate, parameter set, slice height and seed of its model case, and the balance peaks can
be set beside `runs/model-full`. They run on the 4400x2250 raster at 148.5 MHz and end by reading FAULT_STICKY,
FRAMES_ENCODED and the five peak registers, with CF_PEAK between 1 and 500 words. Two hand-written scenarios stay:

- `full_4k_text_422_8bpp_trace` sends the frame of `full_4k_text_422_8bpp` (now seed 1020, the model case's) with the
  trace triggering mid-frame, and now also reads the peak registers.
- `full_4k_edges_422_8bpp_rb150` runs at 150 MHz on the 2000x2222 reduced-blanking raster.

`make tb-full` first checks that the generated files match their cases, then runs the 30 scenarios 14 at a time
(`TB_FULL_JOBS`) and writes `runs/tb-full/summary.md` with `tb/top/full_summary.py`. The summary has one row per
scenario with the result, the readout time, the link payload rate, BAL_PEAK, EBUF_PEAK and CF_PEAK of the frame. It
fails when a figure is missing from a log. `make tb-full-selftest` plants a changed seed in a copy of the scenarios
and a log without its payload line, and each must be caught.

A frame took 750 to 1,100 s of wall time alone. Beside other long jobs, at a load of 20 to 60 on the 15 cores, the
three frames below took 3,020 to 3,060 s each. The wall limit per scenario is therefore 7,200 s (`TB_FULL_WALL`).

## New scenarios on the current RTL

We ran three of the new scenarios side by side with `make tb-full TB_FULL_JOBS=3 TB_LONG="..."` on 81e8e6f. The
working tree held the scenario files, generator, summary script and `mk/tb.mk` of the next commit, and no RTL change.
All three are bit-exact.

| scenario | readout | payload | BAL_PEAK, largest | model balance peak | EBUF_PEAK, largest | CF_PEAK |
| --- | --- | --- | --- | --- | --- | --- |
| full_4k_text_422_8bpp_trace | 37.64 ms | 1.761 Gb/s | 2,815 | 2,792 | 267 | 24 |
| full_4k_noise_420_6bpp_sh108 | 37.64 ms | 1.321 Gb/s | 1,255 | 1,240 | 194 | 24 |
| full_4k_flat_422_8bpp | 37.64 ms | 1.761 Gb/s | 309 | 306 | 262 | 24 |

The generated `summary.md` of that run has the figures per slice. The RTL balance peaks lie 3 to 23 bits above the
model's for the same frames, as before. The speed bridge is being rebuilt, so these are not the final figures. The
other 27 scenarios were not run here, and the whole set is to be run on the final RTL.

## Earlier runs

The runs below were made from clean clones, so each is tied to a commit. The text and noise scenarios of that time
were hand-written (seeds 60 and 61) and have since been replaced by the generated set.

| scenario | source | commit | result |
| --- | --- | --- | --- |
| full_4k_text_422_8bpp | text, 4:2:2, 8 bpp, 148.5 MHz, 2200 x 2250 clocks | fa6e56f | pass, bit-exact |
| full_4k_edges_422_8bpp_rb150 | edges, 4:2:2, 8 bpp, 150.000 MHz, reduced blanking 2000 x 2222 | fa6e56f | pass, bit-exact |
| full_4k_noise_420_6bpp | noise, 4:2:0, 6 bpp, set 1, 108-line slices, 148.5 MHz | 507505b | pass, bit-exact |
| full_4k_text_422_8bpp, repeated | as above, 117 degree clk_sdram and board delays | 8023310 | pass, bit-exact |

Every frame arrived as 2160 packets with no CRC, framing, idle or SDRAM timing error, FAULT_STICKY stayed 0, and
FRAMES_ENCODED read 1. An earlier run of the text frame on a working tree with uncommitted RTL changes gave the same
figures, and its received packet file equalled the model's file line for line.

### Rates

```
full_4k_text_422_8bpp
TB MEASURE capture active seen from 1476.6 to 33566.4 us, readout active from 33617.2 to 71241.5 us
TB MEASURE frame #0 packets from 33647.4 to 71325.2 us, payload 1.761 Gb/s over that time
full_4k_edges_422_8bpp_rb150
TB MEASURE capture active seen from 1070.4 to 29859.9 us, readout active from 29910.6 to 67534.9 us
TB MEASURE frame #0 packets from 29940.6 to 67620.4 us, payload 1.761 Gb/s over that time
full_4k_noise_420_6bpp
TB MEASURE capture active seen from 1476.6 to 33566.4 us, readout active from 33617.2 to 71241.5 us
TB MEASURE frame #0 packets from 33639.7 to 71319.1 us, payload 1.321 Gb/s over that time
```

| figure | 148.5 MHz, 8 bpp | 150 MHz reduced blanking, 8 bpp | 148.5 MHz, 6 bpp | expected |
| --- | --- | --- | --- | --- |
| capture (STATUS bit 2) | 32.09 ms, 258.5 Mpixel/s | 28.79 ms, 288.1 Mpixel/s | 32.09 ms | 2160 active lines of 14.81 µs (13.33 µs at 150 MHz) |
| readout (STATUS bit 3) | 37.62 ms, 220.4 Mpixel/s | 37.62 ms | 37.62 ms | 37.7 ms at 220 Mpixel/s |
| link payload, first to last packet | 1.761 Gb/s | 1.761 Gb/s | 1.321 Gb/s | 1.76 and 1.32 Gb/s |
| simulated time, wall time | 71.35 ms, 749 s | 67.65 ms, 702 s | 71.34 ms, 769 s | |

STATUS was polled every 50 µs over USB, so capture and readout times are good to about 0.1 ms. The reduced-blanking
raster captures at 288 Mpixel/s within the active lines, and the capture FIFO took it without an overflow fault.

### Fill figures

| slice | text BAL_PEAK | text model | edges 150 MHz BAL_PEAK | edges model | noise BAL_PEAK | noise model |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | 2812 | 2786 | 1522 | 1507 | 1269 | 1234 |
| 1 | 2779 | 2749 | 1586 | 1577 | 1249 | 1236 |
| 2 | 2860 | 2833 | 1529 | 1514 | 1254 | 1239 |
| 3 | 2872 | 2865 | 1516 | 1501 | 1251 | 1236 |

Balance FIFO peaks are in bits, the largest over the slice's substreams. The RTL peaks lie 7 to 35 bits above the
model's, because the RTL sees the fill before the requests that a group releases have been served. All are well
inside the bound of 4278 bits and the capacity of 6144 bits. EBUF_PEAK read 118, 214, 241 and 267 words for the
text frame, 103, 192, 251 and 283 for the edges frame and 74, 122, 194 and 193 for the noise frame.

### Failed and unchecked

The first run of the noise frame (commit fa6e56f) received the frame bit-exact but failed on its last two register
reads. The background STATUS poll and the plan issued USB commands at the same time, and a reply went to the wrong
waiter in the testbench. The USB host model now runs one command at a time, and the rerun at 507505b passed.

The first three runs predate the 117 degree clk_sdram (bf4e8d4) and the board delays that the testbench now
places between the device and the SDRAM parts (f9137b1). Only the text frame was repeated since, at 8023310. It
passed with the same fill figures, readout from 33635.6 to 71278.4 µs (37.64 ms) and 1.761 Gb/s on the link, in
1011 s of wall time. Only three of the 20 full-size class and format combinations were run. The capture FIFO peak fill could not be
reported, because its level is neither at the pins nor in a register.

### Fixed-schedule SDRAM controller

We ran `make tb-full` again at 08f45dd, which has the SDRAM controller on a fixed schedule of burst
slots, the pipelined slot controller and capture, the trace scenario and the CF_PEAK register. The
runs were made in the main checkout, not a fresh clone. Every frame is bit-exact.

| scenario | result | readout | CF_PEAK | wall time |
| --- | --- | --- | --- | --- |
| full_4k_text_422_8bpp | pass, bit-exact | 37.64 ms | not read | 947 s |
| full_4k_edges_422_8bpp_rb150 | pass, bit-exact | 37.64 ms | 24 of 512 words | 927 s |
| full_4k_noise_420_6bpp | pass, bit-exact | 37.64 ms | not read | 947 s |
| full_4k_text_422_8bpp_trace | pass, bit-exact, trace triggered mid-frame | 37.64 ms | not read | 1,070 s |

```
TB REGISTER CF_PEAK 0064 = 00000018 (24)
TB MEASURE capture active seen from 1072.8 to 29876.4 us, readout active from 29927.2 to 67570.0 us
TB MEASURE frame #0 packets from 29942.8 to 67622.6 us, payload 1.761 Gb/s over that time
TB SUMMARY full_4k_edges_422_8bpp_rb150 link packets good 2160 cut 0 bad 0, errors 0, 67649.6 us simulated
```

The readout takes 37.64 ms (220.3 Mpixel/s), as with the burst-length-1 controller, and the link
payload stays at 1.761 Gb/s at 8 bpp and 1.321 Gb/s at 6 bpp. The capture FIFO peaked at 24 words on
the 150 MHz reduced-blanking raster, against the 186 words its sizing allows for (section Speed
bridge, Capture FIFO size) and the 500 words at which capture treats it as full. The trace scenario
arms the trace with a trigger in the middle of the frame, and its link output must equal the model's
word for word, as the frame without the trace does.
