Model full-size run
===================

Run on commit 7514789. The working tree was clean.

Every case is one 3840x2160 frame, generated, encoded, decoded from its packet file and compared with the encoder reconstruction. PSNR is in dB from the decoder output against the generated frame. Coded bytes count the group bits without stuffing, and payload bytes are the fixed output size. The balance peak is the largest fill in bits over all slices and substreams (bound 4278, capacity 6144). F is the peak rate-buffer fullness over all slices against T[6] + MAXG + 15 * X. No trace is written in this run.

| case | class | format | bpp | SH | PSNR Y | PSNR Cb | PSNR Cr | max err | coded bytes | payload bytes | balance peak | F peak / bound | stuffing | MPP groups |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| full_edges_420_6bpp | edges | 420 | 6 | 0 | 35.831 | 38.202 | 38.143 | 256 | 4146473 | 6220800 | 1826 | 2979 / 4373 | 345457 | 555025 |
| full_edges_420_6bpp_sh108 | edges | 420 | 6 | 108 | 35.427 | 37.725 | 37.879 | 256 | 4126931 | 6220800 | 2030 | 2979 / 4373 | 343930 | 553189 |
| full_edges_420_8bpp | edges | 420 | 8 | 0 | 45.726 | 46.235 | 45.676 | 254 | 4922065 | 8294400 | 2750 | 2664 / 3637 | 561803 | 559175 |
| full_edges_420_8bpp_sh108 | edges | 420 | 8 | 108 | 44.419 | 44.578 | 45.786 | 256 | 4827031 | 8294400 | 2686 | 2664 / 3637 | 573340 | 542366 |
| full_edges_422_6bpp | edges | 422 | 6 | 0 | 32.021 | 32.506 | 32.514 | 256 | 4449226 | 6220800 | 1476 | 3246 / 4373 | 295035 | 545139 |
| full_edges_422_6bpp_sh108 | edges | 422 | 6 | 108 | 31.074 | 31.497 | 31.461 | 256 | 4474305 | 6220800 | 1637 | 3246 / 4373 | 286716 | 566912 |
| full_edges_422_8bpp | edges | 422 | 8 | 0 | 35.052 | 40.427 | 40.432 | 254 | 5098017 | 8294400 | 1502 | 2742 / 3637 | 532477 | 554785 |
| full_edges_422_8bpp_sh108 | edges | 422 | 8 | 108 | 34.937 | 39.916 | 39.872 | 256 | 5074948 | 8294400 | 1597 | 2742 / 3637 | 532051 | 552087 |
| full_flat_420_6bpp | flat | 420 | 6 | 0 | inf | inf | inf | 0 | 864077 | 6220800 | 306 | 562 / 4373 | 892500 | 4 |
| full_flat_420_8bpp | flat | 420 | 8 | 0 | 60.198 | 109.563 | inf | 1 | 3775268 | 8294400 | 1223 | 1085 / 3637 | 752936 | 4 |
| full_flat_422_6bpp | flat | 422 | 6 | 0 | 104.791 | 106.552 | 110.812 | 2 | 1036926 | 6220800 | 315 | 727 / 4373 | 863692 | 4 |
| full_flat_422_8bpp | flat | 422 | 8 | 0 | inf | inf | inf | 0 | 1036855 | 8294400 | 306 | 495 / 3637 | 1209336 | 4 |
| full_gradient_420_6bpp | gradient | 420 | 6 | 0 | 63.203 | 90.829 | 118.594 | 4 | 3398970 | 6220800 | 961 | 1407 / 4373 | 470019 | 4 |
| full_gradient_420_8bpp | gradient | 420 | 8 | 0 | 63.211 | 97.802 | inf | 2 | 3947362 | 8294400 | 922 | 1469 / 3637 | 724251 | 4 |
| full_gradient_422_6bpp | gradient | 422 | 6 | 0 | 63.194 | 91.088 | 91.119 | 4 | 5106329 | 6220800 | 939 | 2189 / 4373 | 185459 | 4 |
| full_gradient_422_8bpp | gradient | 422 | 8 | 0 | 63.211 | 98.855 | 98.924 | 2 | 4312707 | 8294400 | 947 | 1893 / 3637 | 663362 | 3 |
| full_noise_420_6bpp | noise | 420 | 6 | 0 | 30.874 | 34.810 | 34.855 | 256 | 6219583 | 6220800 | 1239 | 2979 / 4373 | 0 | 1380213 |
| full_noise_420_6bpp_sh108 | noise | 420 | 6 | 108 | 30.658 | 33.970 | 34.661 | 256 | 6196476 | 6220800 | 1240 | 2981 / 4373 | 0 | 1380112 |
| full_noise_420_8bpp | noise | 420 | 8 | 0 | 40.827 | 40.812 | 40.886 | 256 | 8293373 | 8294400 | 1659 | 2664 / 3637 | 0 | 1380409 |
| full_noise_420_8bpp_sh108 | noise | 420 | 8 | 108 | 40.006 | 39.574 | 40.864 | 256 | 8273888 | 8294400 | 1662 | 2664 / 3637 | 0 | 1381188 |
| full_noise_422_6bpp | noise | 422 | 6 | 0 | 26.408 | 26.411 | 26.406 | 256 | 6220094 | 6220800 | 1020 | 3246 / 4373 | 0 | 1381666 |
| full_noise_422_6bpp_sh108 | noise | 422 | 6 | 108 | 26.291 | 26.289 | 26.289 | 256 | 6206689 | 6220800 | 1024 | 3246 / 4373 | 0 | 1381608 |
| full_noise_422_8bpp | noise | 422 | 8 | 0 | 30.087 | 35.419 | 35.418 | 256 | 8293380 | 8294400 | 1188 | 2742 / 3637 | 0 | 1381673 |
| full_noise_422_8bpp_sh108 | noise | 422 | 8 | 108 | 29.963 | 34.983 | 34.988 | 256 | 8273972 | 8294400 | 1189 | 2742 / 3637 | 0 | 1381916 |
| full_text_420_6bpp | text | 420 | 6 | 0 | 29.437 | 26.313 | 24.482 | 426 | 5710284 | 6220800 | 2307 | 2848 / 4373 | 84809 | 602025 |
| full_text_420_8bpp | text | 420 | 8 | 0 | 40.878 | 41.762 | 39.725 | 375 | 7327092 | 8294400 | 2776 | 2589 / 3637 | 160965 | 362373 |
| full_text_422_6bpp | text | 422 | 6 | 0 | 23.790 | 18.972 | 18.929 | 405 | 6187432 | 6220800 | 2343 | 2872 / 4373 | 5510 | 779654 |
| full_text_422_8bpp | text | 422 | 8 | 0 | 30.202 | 27.243 | 27.201 | 406 | 7309909 | 8294400 | 2792 | 2616 / 3637 | 163881 | 274937 |

28 cases, 28 round trips matched the encoder reconstruction bit for bit.
Failed cases: none.
Balance peak above 4278: none.
F peak above its bound: none.
