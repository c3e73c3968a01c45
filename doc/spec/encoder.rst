Slice encoder
=============

The slice encoder codes one slice column of the frame: prediction,
quantization, flatness, size state, DSU-VLC sizes and rate control, as
given in the specification (section Coding). The core has four of them,
one per slice column. Each takes one pixel per enabled clock and hands one
group record (``grp_rec_t``) to the group former every six enabled
clocks. The C++ model is the reference for every field of that record.

Structure
---------

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``slice_encoder``      input registers, counters, line-above buffer, size state,
                       mode decision, group record
``enc_bp_search``      the vector search on the arriving pixels
``enc_predict``        MMAP and BP prediction of the three samples of one
                       component (four instances)
``enc_quant``          residual, rounding, size, q and reconstruction of one
                       sample (twelve instances)
``enc_rate``           fullness, stuffing, range, QP step and end-of-slice guard
=====================  ==========================================================

Every data-path register advances only when ``en`` is 1, so a stall never
changes a bit. The frame constants are the exception. They are registers
on every clock, computed from ``cfg`` within three clocks, which the 16
settled clocks before the first pixel cover.

Ports
-----

==============  ===  =============  ===========================================
port            dir  width          meaning
==============  ===  =============  ===========================================
``clk``         in   1              core clock
``rst_n``       in   1              active-low reset, released synchronously
``en``          in   1              core-wide enable
``pix_valid``   in   1              a pixel is presented, on every enabled
                                    clock of a frame
``pix_sof``     in   1              first pixel of the frame in this slice
                                    column
``pix_sol``     in   1              first pixel of each slice line
``pix_y``       in   10             luma
``pix_c``       in   10             Cb on even columns, Cr on odd ones
``cfg``         in   ``desc_t``     frame descriptor, stable for the frame
``grp_valid``   out  1              one enabled clock per group, in order
``grp``         out  ``grp_rec_t``  group record, defined while ``grp_valid``
==============  ===  =============  ===========================================

The record of group g is presented 12 enabled clocks after the clock that
takes its last pixel. The flush after a frame's last pixel must therefore
give at least 12 enabled clocks. A ``pix_sof`` restarts the counters, the
rate control and the line-above state, so a frame cut by an abort needs no
reset. Records of groups completed before the cut still come out within
those 12 enabled clocks.

Group schedule
--------------

A group is six pixels, so the group period is six enabled clocks. We count
them with a phase 0 to 5, the index of the pixel of the arriving group
that sits in the input register. Group g arrives in period T. Its pixels
are loaded into the group registers at the end of phase 5 of T, and the
group is coded in the second half of T+1 and the first half of T+2.

Two loops must close inside one group period. The reconstruction loop
runs from the last reconstructed sample of g-1 (A, and the BP reference)
to the prediction of g. The rate-control loop runs from the size and QP
of g-1 to the QP of g. We give each step of both loops its own phase, so
every path is a single-cycle path and no multicycle exception is used.

======  ======  ====================================================  ============================
period  phase   work                                                  registers written
======  ======  ====================================================  ============================
T       0 .. 5  search stage 1, modified median of each arriving      ``pred_y``, ``pred_c``
                pixel, line above from the fetch registers
T       5       group load, line above of g moved to the group        ``x``, ``meta``, ``up``
T+1     0       flatness                                              ``flat_now``
T+1     2       search minimum over vectors 0-3 and 4-7               ``best_sad``
T+1     2       prediction P of g from r of g-1 (``enc_predict``)     ``pred``, ``mode_bp``
T+1     3       search decision for g+1                               ``use_bp``, ``vector``
T+1     3       QP of g from QP_rc, flatness and guard, ``|x - P|``,  ``qp``, ``mag``, ``base``
                F(g-1) less drain
T+1     4       rounding to ``q << ql``, MPP values and size,         ``step_back``, ``r_mpp``,
                guard margin, range and stuffing gaps                 ``mpp_bits``, ``guard_margin``,
                                                                      ``level_gap``, ``stuff_gap``
T+1     5       reconstruction, required size of each sample, q and   ``r_reg``, ``size``, ``q``,
                the MPP value of each sample, predicted size Q, MPP   ``q_mpp``, ``predicted``,
                limit                                                 ``mpp_limit``
T+2     0       R, coded size s and element length per component      ``required``, ``length``
T+2     1       MPP decision, group bits, r of g, size state          ``mpp``, ``bits``, ``recon``,
                                                                      ``state``
T+2     2       F(g), stuffing, next range, step, QP limits and       ``fullness``, ``step_code``,
                guard, group record, prediction of g+1                ``guard``, ``grp``
T+2     4       ``grp_valid`` is high
======  ======  ====================================================  ============================

Search stages 2 and 3 (the differences and the sums) follow stage 1 by
one and two clocks, so the sums of g are complete at the end of phase 1
of T+1. The line-above buffer is read for g at phases 4 and 5 of T-1 and
0 to 3 of T, and the reconstruction of g is written from phase 2 of T+2
to phase 1 of T+3.

Arithmetic
----------

The loops are short because each step is prepared off the loop.

- Prediction. One strict compare per pair of (A, B, C) is enough for the
  modified median, because each tie gives the same value on every branch.
  A is compared with C of sample i+1 in the same compare as with B of
  sample i. The three BP samples read a window of the reconstruction
  history that a three-stage shifter moves by vi.
- Quantization. The loop keeps ``|q| << ql``, the rounded magnitude with
  its low ql bits cleared, so the reconstruction needs no shifter. The
  clamp to ``S(ql)`` bits can only hit a positive residual that rounds up
  to ``2^(10-ql)``, which is bit 10 of the rounded magnitude. The size of
  q is the bit length of that value less ql, plus one, and one less again
  for a negative q whose magnitude is a power of two. q itself is only
  needed in the record. Each quantizer forms it at phase 5, with the MPP
  value, from ``step_back`` and ``ql_back``, so the record at phase 2
  takes every field from flops.
- Quantizer shift. ``ql_back`` follows ``ql(qp)`` one clock behind, on
  every clock. Only the rounding and the MPP size at phase 4 run in the
  clock after ``qp`` is written, and they take ``ql`` from ``qp``
  directly. Every later step reads ``ql_back``.
- MPP. ``r = (x & ~mask) | h`` and ``q = ((x - 512) & ~mask) >>> ql``,
  both without an adder.
- Flatness. Two differences ``x0 - x1`` and ``x0 - x2`` are taken per
  component. The third, ``x2 - x1``, is formed from their low bits,
  because it only matters when both are small. Each is tested against
  FLAT_THR on its low four bits once its upper bits are a plain sign
  extension, which holds for FLAT_THR below 8 (it is 4 in both sets).
- Search. ``|d|`` is d with its bits inverted, plus one, when d is
  negative, so each difference costs one subtractor.
- Mode decision. The header size is taken off the MPP size at phase 5,
  so phase 1 compares the sum of the element lengths with a register.
- Rate control. At phases 3 and 4, before ``bits`` is known, F(g-1) less
  the drain and the guard margin ``K(g+1) - F(g-1) + drain(g)`` are
  prepared, the margin limited to -64 .. 320 so that it compares with
  ``bits`` in 10 bits. Phase 4 also prepares the seven gaps
  ``T[i] - F(g-1) + drain(g)`` and the stuffing gap ``drain(g) - F(g-1)``,
  each limited to 0 .. 256 because ``bits`` is at most 255. Phase 2 then
  compares ``bits`` with the gaps to find the range, and at the same time
  with the three step levels of all eight ranges. The range is one-hot
  because T rises, so it picks one set of results. The 14-bit add only
  forms F(g) for the next group. The QP limits and the step are
  registered, and the clamp, flatness and guard are applied at phase 3.
- Modified median in the search. ``a + b - c <= min(a, b)`` holds exactly
  when ``c >= max(a, b)``, and ``a + b - c >= max(a, b)`` exactly when
  ``c <= min(a, b)``, so the compares run beside the add.

Rate-control constants
----------------------

The guard of group g compares F(g-1) with
``K(g) = L0 + CAP(g) - MAXG + drain(g)``. With
``CAP(g-1) = CAP(g) + drain(g) - 15`` this is
``K(g) = L0 + CAP(g-1) - 102``, and ``K(g+1) = K(g) + 15 - drain(g)``. At
the slice start, ``min(X, G_total) + max(G_total - X, 0) = G_total``
gives

``K(0) = (BPG - 15) * G_total - 474``.

We form it as ``SH * (GPL * (BPG - 15)) - 474``. The inner product is a
shift and add by 33 or 21, and the outer one is the only MULT18X18D of the
encoder, since SH has 12 bits and ``GPL * (BPG - 15)`` at most 13. K needs
26 bits (about 11.4 million at 3840 x 2160). F is held in 14 bits,
because the specification bounds it by 4,373 bits.

================  ==================================================  ========
constant          derivation                                          bits
================  ==================================================  ========
``gpl``           8 x ((W/64 x 43) >> 7), exact because W/64 is 3n    8
``line_cost``     ``gpl`` x (BPG - 15)                                13
``guard_start``   K(0) as above                                       26
``budget``        BPG = 6 x bpp of the parameter set                  8
``target``        BPG + OFS[j] and the same plus and minus HI,        3 x 8 x 9
                  for the QP step of each range j
================  ==================================================  ========

Line above
----------

The line above is kept in two ``ram_sdp`` instances, two DP16KD in all:

- luma, 512 x 20 bits, with ``{Y1, Y0}`` per container pixel
- chroma, 1,024 x 10 bits, with one sample per address ``{pixel, plane}``

In 4:2:2 the planes are Cb and Cr of the previous line. In 4:2:0 a line
reads and writes only its own plane, so each plane holds its last line,
two lines up, without a read-modify-write. The buffer is never read at an
address written in the same clock, so it uses ``READ_OLD = 0``.

Verification
------------

The unit testbench is a Verilator C++ driver. For each case file it takes
the frames and the trace that the model writes, feeds the columns of one
slice with random stall clocks (200 per 1,000 by default, with random
values on the pixel inputs while ``en`` is low), and checks every field of
every record, F included, against the trace line. The first mismatch
fails the case with its frame, group and field. Every ``ci_*.case`` runs
on all four slices, and multi-frame cases run their frames back to back
on one instance without a reset.

The ci cases were also run once with no stalls and with 600 stall clocks
per 1,000 (``ENC_STALL``), with the same result. The 28 full-size cases
(3840 x 2160, with the frame height and 108 lines as slice heights) pass
on four slices and a cut run each, which takes about 65 minutes on four
jobs.

Over the ci cases the records cover MMAP, BP and MPP groups, flat groups,
stuffing words (seven cases) and groups forced to QP 15 by the end-of-slice
guard (eight cases), as counted by the model's report.

Each case also has a cut run on one slice. The first frame is sent up to
a pixel in the middle of a group a third of the way down, followed by 300
enabled clocks without pixels, and its records are not checked. The whole
case then follows and must match the trace, which shows that ``pix_sof``
alone restarts the encoder. A cut run fails, for example, when the slice
line counter is not cleared by ``pix_sof``.

A chain run then sends every case back to back through one instance,
slice 2, with only the settling clocks between a change of settings and
the next frame. It fails when a frame constant keeps the first settings.

A last case alters the ``bits`` of one group in a copy of a trace, and
passes only when the testbench fails at exactly that group and field.

Resources and Fmax of the unit alone are kept in the OOC run record of
the slice encoder.

============================  ============================================
target                        what it runs
============================  ============================================
``make unit-encoder``         all ci cases, four slices and a cut run each,
                              and the chain run
``make unit-encoder-full``    the same over the full-size cases
``make lint-encoder``         ``verilator --lint-only -Wall``
``make ooc-encoder``          OOC synthesis and three PnR seeds
============================  ============================================
