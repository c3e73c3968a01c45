# Full-size top-level run

We ran `make tb-full` once, with one scenario (`full_4k_text_422_8bpp`). One 3840x2160 text frame at 4:2:2 and 8 bpp
enters the top level at 148.5 MHz on the 4400x2250 raster (2200 x 2250 clocks), goes through capture, SDRAM, readout,
the four slice encoders and the link, and is compared word for word with the reference model. The binary was built
from commit 22e2c94 while two RTL files of other units had uncommitted changes in the working tree, so the run is
not tied to a clean commit. It should be repeated from a clean checkout before a release.

## Result

The frame arrived whole and bit-exact: 2160 packets, 1,041,120 packet-file words, no CRC, framing, idle or SDRAM
timing error, and FAULT_STICKY stayed 0. The received packet file equals the model's file line for line.

```
TB MEASURE capture active seen from 1476.6 to 33566.4 us, readout active from 33617.2 to 71241.5 us
TB MEASURE frame #0 packets from 33647.4 to 71325.1 us, payload 1.761 Gb/s over that time
TB SUMMARY full_4k_text_422_8bpp link packets good 2160 cut 0 bad 0, errors 0, 71349.9 us simulated
- Verilator: $finish at 71ms; walltime 749.766 s; speed 112.970 us/s
```

| figure | simulated | expected |
| --- | --- | --- |
| capture, active part of the frame | 8,294,400 pixels in 32.09 ms, 258.5 Mpixel/s | 2160 active lines of 14.81 µs |
| readout (STATUS bit 3) | 37.62 ms, 220.4 Mpixel/s | 37.7 ms at 220 Mpixel/s |
| link payload, first to last packet | 1.761 Gb/s over 37.68 ms | 1.76 Gb/s at 8 bpp |
| wall time | 750 s for 71.35 ms | |

The STATUS bits were polled every 50 µs over USB, so the capture and readout times are good to about 0.1 ms.

## Fill figures

| slice | BAL_PEAK, RTL (bits) | balance peak, model (bits) | EBUF_PEAK, RTL (words) |
| --- | --- | --- | --- |
| 0 | 2812 | 2786 | 118 |
| 1 | 2779 | 2749 | 214 |
| 2 | 2860 | 2833 | 241 |
| 3 | 2872 | 2865 | 267 |

The RTL peaks lie 7 to 30 bits above the model's, because the RTL sees the fill before the requests that a group
releases have been served. All of them are well inside the bound of 4278 bits and the capacity of 6144 bits.

## Not run

Only one class and one format were run at full size. The 150 MHz reduced-blanking raster and the capture FIFO peak
fill were not measured, because the capture FIFO level is not visible at the pins or in a register.
