=====================================================
Caura-NWL network-listen engine: specification
=====================================================

1 Design
========

Caura-NWL is the LTE network-listen cell search and timing engine of the small-cell
synchronization chip. It captures 10.7 ms of front-end samples, searches one half-frame
for the primary synchronization signal (PSS) of all three roots, keeps the 16 strongest
candidates in a sorted peak list, and replays each candidate through a carrier frequency
offset (CFO) derotator and a shared 256-point FFT. From the replay it decides the cell
identity from the secondary synchronization signal (SSS) and measures the delay profile
from the port 0 and port 1 cell-specific reference signals (CRS). The small cell takes
its frame timing from these results without GPS.

The block is one flat hard macro, ``nwl``, in ASAP7 at 1.0 GHz. It has two clocks: the
core clock ``clk`` and the configuration ring clock ``ring_clk``. Ports, registers, stream
formats and result records are given in the interface specification (Caura-NWL network-
listen engine: interface). This document gives the function, number formats, timing and
physical plan. The reference model in ``model/`` implements this specification and is the
arbiter for every figure marked *exact*.

Normal operation is:

1. The ring master writes a configuration word with the ``capture`` command (or ``load``,
   to fill the capture banks from the host).
2. The capture unit packs the next 40,960 front-end samples into 20,480 words in ten
   banks, and records the running sample count of the first one.
3. The search reads the banks three times, once for each PSS root, and updates the peak
   list once per lag.
4. Up to the configured number of candidates are replayed in list order. Each gives one
   result record of four words on the host out stream.

2 Number formats
================

All arithmetic is two's complement integer. ``>>>`` is an arithmetic right shift (floor
division by a power of two). ``satN(v)`` clamps ``v`` to the range of an N-bit signed
number, and ``usatN(v)`` to ``0 .. 2^N - 1``. Rounding is by floor unless a step says
otherwise. ``round()`` takes an exact half away from zero, as in the ``d_u`` table of every
root, where ``2047 cos(2 pi / 3)`` is exactly -1023.5 and is stored as -1024.

The following table lists the formats along the data path.

=========================  ==========  ==========================================
Signal                     Width       Definition
=========================  ==========  ==========================================
front-end sample I, Q      9 bits      signed, from ``s_axis_fe_tdata``
gain index ``g``           3 bits      unsigned, 0 to 7
capture word               39 bits     two samples and the first sample's gain index
normalized sample I, Q     16 bits     ``x << g``, sign-extended
halfband output ``y``      16 bits     section 6
correlator input ``c``     12 bits     ``sat12(y >>> 3)``
segment sum ``S_k``        18 bits     section 7, per component
metric ``M``               24 bits     unsigned, section 7
CFO phase ``phi``          16 bits     signed, 2^16 units per turn
NCO phase                  22 bits     2^22 units per turn
derotated sample           16 bits     section 11
FFT data                   24 bits     per component, section 12
delay profile bin          32 bits     unsigned, section 14
=========================  ==========  ==========================================

3 Capture and the banks
=======================

3.1 Capture word
----------------

A capture word ``w`` holds the 3.84 Msps samples ``2w`` and ``2w + 1`` of one capture, and
the gain index of sample ``2w``. The gain index of sample ``2w + 1`` is not stored. The
word layout is:

=========  ======================
Bits       Field
=========  ======================
8:0        I of sample ``2w``
17:9       Q of sample ``2w``
26:18      I of sample ``2w + 1``
35:27      Q of sample ``2w + 1``
38:36      gain index of sample ``2w``
=========  ======================

Word ``w`` lies in bank ``w / 2048`` at address ``w mod 2048``. The ten banks hold 20,480
words, or 40,960 samples (10.67 ms), which covers one frame and the 0.67 ms needed for
the CRS symbols of a candidate found late in the first half-frame.

3.2 Front-end stream and sample count
-------------------------------------

``s_axis_fe_tready`` is high in every cycle in which the core is out of reset, so the
front end never stalls and no sample is held over between captures. Every accepted beat
increments a 32-bit sample counter, which wraps and is cleared only by the core reset.
Beats are accepted at any rate up to one per cycle. Between captures, accepted samples
are counted and discarded.

A word keeps the gain index of its first sample alone, so a gain step that falls on the
second sample of a word is applied from the next word, one sample late.

A ``capture`` command starts a capture with the first beat accepted after the command is
taken by the core (interface section 4). That beat becomes sample 0 of word 0, and the
sample counter's value before it is counted is the capture's *timestamp*. The small cell
converts a lag ``L`` into its own sample time as ``timestamp + 2L``. A load leaves the
timestamp as the last capture set it (0 after a core reset). The capture ends with
sample 40,959. The front-end beat is registered at the port, because of its 450 ps input
budget, so a pair reaches its bank channel register one cycle after its second sample is
accepted, and the macro writes it in the cycle after that.

3.3 Host load and dump
----------------------

A ``load`` command makes ``s_axis_host_tready`` high. Beats are written as words 0, 1, 2,
... in order, one per accepted beat, from ``tdata[38:0]``. The load ends with the beat
that has ``tlast`` set. Beats after word 20,479 and before ``tlast`` are accepted and
dropped. ``tdata[63:39]`` is ignored.

A ``dump`` command reads ``dump_length`` words from ``dump_start`` and sends each as one
beat on ``m_axis_host``. Addresses wrap from 20,479 to 0. Dump reads are issued only
against free space in the 16-word output FIFO (section 15), because the bank read path
has a fixed latency and cannot stall. One read is issued in every cycle in which a FIFO
word is free for it. With ``m_axis_host_tready`` held high, a dump therefore sends one word
per cycle, apart from one idle cycle after its first word that the FIFO's rule for passing
words on gives (interface section 5.3).

3.4 Memory models
-----------------

The platform's fakeram views have a typical timing view only, so every timing figure
that rests on them is an estimate and carries a 10% derate. The project's own simulation
models have exactly the LEF's pins. A write is a plain write of the enabled bits (no
OR with the old word). Read data appears after the clock edge that samples the read, and
holds while no read is enabled. A read and a write to one address in the same cycle
return the old word. No unit of the design relies on that case: the FFT delay stages read
one address ahead of the write (section 12.3).

4 Operations and the sequencer
==============================

The sequencer runs one operation at a time: ``capture``, ``load``, ``search`` or
``dump``. A command that arrives while an operation runs is dropped and sets the sticky
status bit ``command_dropped``. A configuration that arrives during an operation is held
as the pending configuration. The pending configuration becomes the active one when the
next operation starts, so a search always runs with one configuration from start to end.

With ``search_after`` set in the configuration active during a capture or a load, a
search starts in the second cycle after the beat that ends it. Like every operation
start, that search makes the pending configuration active.

A command takes effect two cycles after the core raises its acknowledge: the held word is
taken on that edge, the sequencer decodes it in the next cycle, and the operation starts in
the cycle after. A dump ends when its last word is in the output FIFO. ``search_count``
counts a search when its last record is in the output FIFO.

A search (sections 5 to 8) is followed by the search record and then by candidate replay
(sections 9 to 14) for ``min(candidate_count, valid entries)`` candidates, in list order.
The search record is written at the end of the search, when its cycle count is known, and
precedes the candidate records on the host out stream.

5 Replay path
=============

The sequencer issues at most one bank read per cycle. A read of word ``w`` issued in cycle
``t`` leaves the replay path in cycle ``t + 6`` (the replay latency, *exact*), through one
address register stage in the bank channel, the macro, one read register stage in the
channel, two OR stages that combine the banks, and the gain normalization register.

Gain normalization is applied once on the replay path, ahead of the split into the search
path and the FFT path: each sample of the word becomes ``x << g`` with the word's gain
index. The dump path takes the raw word from the same pipeline.

6 Halfband decimator
====================

The halfband filter turns the two 3.84 Msps samples of a word into one 1.92 Msps sample.
For word ``w`` with normalized samples ``x[2w]`` and ``x[2w + 1]``, each component is

``y[w] = sat16((-x[2w-3] + 9 x[2w-1] + 16 x[2w] + 9 x[2w+1] - x[2w+3]) >>> 5)``

``y[w]`` needs the odd sample of word ``w + 1``, so it is produced when that word arrives.
At the start of every replay window the filter's history is cleared, so samples before
the window's first word are zero. A window of words ``a`` to ``b`` gives ``y[a]`` to
``y[b - 1]``. The correlator takes ``c = sat12(y >>> 3)``.

7 PSS correlator
================

7.1 Reference
-------------

The correlator matches each lag against a QPSK-quantized copy of the PSS of one root, at
1.92 Msps, in the manner of the partial matched filter of the reference document
*Resource Utilization Optimized Design Method for Matched Filter of PSS Searcher*
(section III), here with one lag per cycle. Root ``r`` (``N_ID_2``) uses the Zadoff-Chu
index ``u = 25, 29, 34`` for ``r = 0, 1, 2``. The 62-element sequence ``d_u(n)`` is
placed on subcarriers -31 to -1 (``n = 0 .. 30``) and +1 to +31 (``n = 31 .. 61``) of a
128-point inverse DFT. The reference ``q_r[n]`` for ``n = 0 .. 127`` is
``sgn(Re p[n]) + j sgn(Im p[n])`` of that time signal, with ``sgn(v) = +1`` for
``v >= 0`` and -1 otherwise. The three tables are generated by ``model/tables.py`` into
``rtl/nwl_tables_pkg.sv``.

7.2 Segment sums and metric
---------------------------

Lag ``L`` is the PSS start at word ``L``. For each of four segments ``k = 0 .. 3``

``S_k(L) = sum over n = 32k .. 32k+31 of c[L + n] * conj(q_r[n])``

where ``(a + jb) * conj(qr + j qi) = (a qr + b qi) + j (b qr - a qi)``. Each component of
``S_k`` fits 18 bits. The segments are combined non-coherently:

``M(L) = usat24((sum over k of Re(S_k)^2 + Im(S_k)^2) >> 12)``

7.3 Search passes
-----------------

With one root lane, a search has three passes, for roots 0, 1 and 2 in that order. Each
pass reads words 0 to 9,727 (9,728 reads, one per cycle), which gives ``y[0 .. 9726]``
and the metrics of lags 0 to 9,599. The next pass's reads follow without a gap. The
pipeline latency from the read of word ``L + 128`` to the list update of lag ``L`` is
fixed (*exact*, section 8.3).

The search cycle count is the number of cycles from the cycle of the first read of pass 0
to the first cycle in which the list holds the result of the last lag of pass 2. It is
``3 x 9,728 - 1 + K_search = 29,199`` cycles, where ``K_search`` is the latency of section
8.3, and the specification's limit is 30,000 cycles.

8 Peak list
===========

8.1 Update rule
---------------

The list has 16 entries, each holding a metric, a lag (0 to 9,599), a root and a valid
bit, kept in order of decreasing metric with the valid entries first. A search start
clears every valid bit. Every metric of the search is applied in the cycle it arrives,
with no stall and no metric skipped, and each sees the list exactly as the previous
metric left it.

For a new metric ``m`` at lag ``L`` and root ``r``:

1. Entry ``i`` is *below* the new metric when it is invalid or ``m > metric_i`` (strict).
2. Entry ``i`` *matches* when it is valid and its lag lies within the window
   ``(L - 2) mod 9600 .. (L + 2) mod 9600``, which wraps at the half-frame.
3. If any entry matches, the first matching entry in list order is the candidate for
   replacement. It is replaced when it is below the new metric; otherwise the list is
   unchanged.
4. If no entry matches, entry 15 is displaced when it is below the new metric; otherwise
   the list is unchanged.
5. The removed entry leaves the list, and the new entry is inserted below every
   remaining entry whose metric is equal to or larger than ``m``.

A new metric equal to an entry's metric therefore never replaces or displaces it, and
goes below it. An invalid entry is below every metric, including zero. Within the
window, rule 3 takes precedence: a match that is not below the new metric blocks the
update even when entry 15 is below it.

Because the list is sorted and the match is taken only when it is below the new metric,
the insertion position ``p`` (the number of entries not below ``m``) is never after the
removed entry ``j``. The next state is: entries before ``p`` unchanged, entry ``p`` new,
entries ``p + 1 .. j`` take the old entries ``p .. j - 1``, entries after ``j`` unchanged.

8.2 Structure
-------------

The window bounds ``(L - 2) mod 9600`` and ``(L + 2) mod 9600`` and the wrap flag are
computed one cycle ahead from the lag of the next metric, which the correlator gives one
cycle early. In that cycle each entry's window test for the next metric is also made, on
the entry as it stands and, once, on the lag of the metric being applied. The update
selects which result belongs to each place of the list (the entry kept, the entry moved
down from above, or the new entry) and registers it. In the cycle of the update each entry
therefore reads only its registered match bit, and the loop holds only the strict metric
comparators, the first-match priority and the insertion selects. Each window test passes
through a module ``nwl_peak_match`` whose boundary is kept through synthesis, so that the
functional change of section 18 touches a small cone. The last entry needs no window
test, because it is removed whether it matches or not.

8.3 Timing
----------

The update loop, every path from a list register to a list register, keeps at least 60 ps
of setup slack at SS after routing, so that the functional change of section 18 fits in it.
``make loop-slack`` holds the figure from sign-off's parasitics to that limit. The paths
from the correlator's lag registers through the window tests into the registered match
bits lie outside the loop and need only positive slack.

The peak list state changes only in cycles in which a metric arrives. ``K_search``, the
number of cycles from the read of word ``L + 128`` of a pass to the cycle in which the
list holds the result of lag ``L``, is 16 (*exact*). A read request presented in cycle
``t`` gives the normalized word at the halfband input in cycle ``t + 6``; ``y`` of the
word before it is at the correlator input in ``t + 7``; the metric of lag ``L`` is at the
list input in ``t + 15`` (8 cycles of adder and square pipeline); and the list registers
hold the result from ``t + 16``.
The model gives the whole list after every cycle of the search.

8.4 Two lanes
-------------

``ROOT_LANES`` is a parameter of ``nwl`` with no override. It is 1. Two lanes would apply
two metrics in one cycle, lane 0 first, and two chained updates do not fit the clock
period at SS. Two lanes are accepted only with a restructured two-metric update that
closes at SS on a prototype before the size is chosen.

9 Candidate replay
==================

Candidates are taken in list order, from entry 0, up to ``candidate_count``. Entry ``i``
with lag ``L`` and root ``r`` is replayed at its second PSS occurrence ``L' = L + 9,600``,
so that its SSS and CRS symbols lie inside the capture. Every FFT window starts 8 samples
(4 words) before the symbol's useful part, inside its cyclic prefix, so that a path up to
8 samples earlier than the PSS timing lands at a non-negative delay.

The windows of one candidate, in the order they are replayed, are given in the next
table (word addresses relative to ``L'``; normal cyclic prefix, 256-sample useful part).

==============  ===================  =========  =====================================
Window          Words                Rate       Use
==============  ===================  =========  =====================================
CFO             ``-2 .. +128``       1 / cycle  segment sums at lag ``L'``
PSS             ``-4 .. +123``       1 / 2      PSS symbol (slot 0 or 10, symbol 6)
SSS             ``-141 .. -14``      1 / 2      SSS symbol (symbol 5)
CRS l=0         ``+134 .. +261``     1 / 2      CRS, next slot, symbol 0
CRS l=4         ``+682 .. +809``     1 / 2      CRS, next slot, symbol 4
==============  ===================  =========  =====================================

The last CRS word is ``L' + 809``, at most 20,008, inside the 20,480 words. The CFO
window runs through the halfband and correlator with root ``r``, and its third lag output
(relative lag 2) gives the segment sums at ``L'``. The FFT windows read one word every
second cycle, because the derotator and the FFT take one sample per cycle.

The sequence for one candidate is: CFO window and CFO estimate; six SSS trials, each
the PSS and SSS windows derotated with the trial's ``phi``, then 256 flush samples, then
an SSS decision and its residual turn (section 13); CRS windows, derotated with the
corrected ``phi_crs`` of the last trial, then 256 flush samples; the inverse FFT of port
0 and port 1 tones, then 256 flush samples; delay profile search; result record. Each
trial takes 883 cycles. The CRS windows are replayed only after the last SSS decision,
because the pilot positions and the scrambling follow from the cell identity.

10 CFO estimator
================

From the four segment sums at ``L'`` the estimator forms

``P = sum over k = 0 .. 2 of S_(k+1) * conj(S_k)``

exactly, as 40-bit components, and takes its angle with a 16-iteration vectoring CORDIC:

1. If ``Re(P) < 0``, ``P`` is rotated by 180 degrees (both components negated) and the
   angle accumulator starts at ``-32768`` (that is, +-pi in 2^16 units); otherwise at 0.
2. For ``i = 0 .. 15``: if ``Im >= 0``: ``(Re, Im) = (Re + (Im >>> i), Im - (Re >>> i))``
   and ``z = z + A[i]``; else ``(Re, Im) = (Re - (Im >>> i), Im + (Re >>> i))`` and
   ``z = z - A[i]``, with ``A[i] = round(atan(2^-i) * 2^16 / (2 pi))`` and the components
   held in 42 bits.
3. ``phi`` is ``z`` as a 16-bit signed number (wrapping).

``phi`` is the phase advance over 32 samples at 1.92 Msps (64 samples at 3.84 Msps). It
covers offsets up to +-30 kHz, but the search ranks a single cell first in every capture
only up to 9 kHz either way. Each CORDIC iteration takes two cycles, a shift and an add,
so the estimate is ready 87 cycles after the segment sums. No other unit depends on that
count, because the sequencer waits for the estimator's done signal.

The segments take a delayed copy of the Zadoff-Chu sequence for a frequency offset, so an
echo biases ``phi``. A path 7.5 dB down at 18 to 22 samples moves it by up to 1.9 kHz (run
017). A path as strong as the first at 17 to 23 samples moves it by up to about 11 kHz for
roots 1 and 2, and by up to about 2 kHz for root 0 at any delay up to 40 samples
(``scripts/phi_bias_study.py``, run 019). The record reports ``phi`` as estimated. The SSS
detector decides at ``phi`` and at offsets of +-5.6 and +-11.2 kHz from it, and then at the
residual that the best of those trials measured (section 13), so that such a bias does
not lose the cell. With the model, 8 cells with a second path of 0 dB at 1 to 53 samples and
12 echo phases each lose the identity in 1 of 5,088 cases, at 35 samples
(``scripts/echo_study.py``, run 020), where a single decision at ``phi`` lost it in 45
(run 017).

Beyond 9 kHz, an ambiguity peak of the cell's own Zadoff-Chu sequence can outrank the
cell, which is then replayed only as a later candidate. A root-0 cell whose PSS lies on an
odd capture sample loses its place first, to a peak 50 lags before it and, from 13 kHz,
mostly to one 26 lags before it. Of 2,000 such captures in each 1 kHz band, it ranked
behind the peak in none from 7 to 10 kHz, in 4 at 10 to 11 kHz, 8 at 11 to 12 kHz, 19 at
12 to 13 kHz (1 in 105), 99 at 13 to 14 kHz, 325 at 14 to 15 kHz and 843 at 15 to 16 kHz.
It ranked behind in 279 of 400 captures at 16 to 17 kHz and in all 400 from 18 kHz. With
its PSS on an even sample a root-0 cell was first in all 2,000 captures from 13 to 18 kHz,
and ranked behind in 2 of 400 at 18 to 19 kHz, 5 at 19 to 20 kHz, 39 at 20 to 21 kHz and
134 at 21 to 22 kHz. These figures are measured with the model by
``scripts/cfo_rank_study.py`` (run 019), with one path 32 dB above the noise, the offset
drawn uniformly in each band with alternating sign, and QPSK data on the other resource
elements in half of the captures. Cells of roots 1 and 2 lose their place to peaks 10 or
11 lags away. Over all roots, with 120 captures at each offset, a cell on an odd sample
was first in 107 at 14 kHz, 72 at 15 kHz, 54 at 16 kHz and none at 18 to 22 kHz, and one
on an even sample in every capture up to 15 kHz, 110 at 16 kHz, 79 at 18 kHz and 18 at 22
kHz (``scripts/model_ranges.py``, run 017).

11 Derotator
============

The derotator takes one 3.84 Msps sample per cycle. Its NCO phase for a sample at offset
``s`` from the reference sample (the first sample of the PSS window, word ``L' - 4``) is
``theta = (-phi) * s mod 2^22`` (22-bit, so ``-phi`` is the per-sample increment in units
of ``2^-22`` turn). At the start of each window the phase is set from the window's first
offset (-274 for SSS, 0 for PSS, +276 and +1372 for the CRS windows), and it advances by
``-phi`` per sample. The PSS and SSS windows take the ``phi`` of the SSS trial (section
13), and the CRS windows take ``phi_crs``.
With ``i = theta[21:12]``, ``C = COS[i]`` and ``S = SIN[i]``, where
``COS[i] = round(2047 cos(2 pi i / 1024))`` and ``SIN[i] = round(2047 sin(2 pi i / 1024))``
from the generated table package:

``out_re = sat16((x_re C - x_im S) >>> 11)``, ``out_im = sat16((x_re S + x_im C) >>> 11)``

12 FFT
======

12.1 Algorithm
--------------

The FFT is a 256-point radix-2^2 single-path delay feedback pipeline. It takes one complex
sample per cycle in natural order and gives bins in bit-reversed order. The FFT input is
the derotated sample shifted left by 6 (``x << 6``, 24 bits), or a tone from the CRS unit,
or zero during a flush. Its arithmetic is *exact* and equals the following array program
on ``X[0 .. 255]``:

1. For stage ``s = 0 .. 3``, with ``N = 256 / 4^s``, ``H = N/2``, ``Q = N/4``, and each block
   base ``b`` (a multiple of ``N``):

   a. Butterfly I: for ``n < H``, ``(X[b+n], X[b+n+H]) = ((u + v) >>> 1, (u - v) >>> 1)``
      with ``u = X[b+n]``, ``v = X[b+n+H]``.
   b. Butterfly II: in each half ``h = 0, 1`` at ``c = b + hH``, for ``n < Q``,
      ``(X[c+n], X[c+n+Q]) = ((u + v) >>> 1, (u - v) >>> 1)`` with ``u = X[c+n]`` and
      ``v = X[c+n+Q]``, where for ``h = 1`` ``v`` is first multiplied by ``-j``
      (``(v_re, v_im)`` becomes ``(v_im, -v_re)``).
   c. Twiddle, for ``s < 3``: element ``n`` of the block, with quarter ``q = n / Q`` and
      ``k = n mod Q``, is multiplied by ``W^e`` with ``e = R(q) k 4^s``, ``R = (0, 2, 1, 3)``,
      where ``W^e`` is ``(WR[e], WI[e])`` with ``WR[e] = round(16384 cos(2 pi e/256))`` and
      ``WI[e] = round(-16384 sin(2 pi e/256))``. The product is
      ``re = (a WR - b WI + 8192) >>> 14``, ``im = (a WI + b WR + 8192) >>> 14``, then
      wrapped to 24 bits.

2. Output bin ``bitrev8(i)`` is ``X[i]``, and it leaves the pipeline as the ``i``-th
   output of the symbol.

The butterflies scale by one half at each of the eight steps, so the FFT computes the DFT
divided by 256. The inverse transform conjugates the input and the output.

12.2 Timing
-----------

The pipeline advances only on valid input samples, so the last symbol of a group is
pushed out by 256 flush samples of value zero. The delay of a sample through the FFT is
fixed by the pipeline, ``K_fft = 22`` cycles in the RTL. Each output carries the symbol's
tag and its natural bin index.

12.3 Delay stages
-----------------

The delay of 128 of stage 0 and the delay of 64 of stage 0's second butterfly sit in the
two-port register files fakeregfile_128x64 and fakeregfile_64x64, each word holding one
complex sample, real part in bits 24:0 and imaginary part in bits 49:25. Stage 0 carries 25
bits, because the conjugate of an inverse input of -2^23 is +2^23. The conjugate of an
inverse output wraps at 24 bits, which leaves the power of the bin unchanged. Each reads the address one ahead of the address it writes,
with the registered read, so a read and a write never meet on one address. The shorter
delays are registers.

13 SSS detector
===============

The SSS unit takes the FFT outputs of the PSS and SSS windows of a candidate (bins -31 to
-1 and +1 to +31, 62 bins). For each bin of the PSS symbol it forms the channel estimate
``P_k = sat16(((Y'_k * conj(d_u(k))) >>> 11)`` per component, with ``Y' = sat16(Y >>> 4)``
and ``d_u`` from the generated table (``round(2047 cos)``, ``round(2047 sin)``). For the
same bin of the SSS symbol it forms ``x_k = Y'_k conj(P_k)`` exactly.

A residual CFO of ``f`` Hz after the derotator turns every ``x_k`` by the same angle,
``2 pi f 274 / 3.84e6`` (the SSS symbol lies 274 samples before the PSS), and an echo
can leave a residual of several kHz (section 10). The unit therefore cuts the SSS bits
in four lanes, given in the next table, so one lane lies within 45 degrees of any turn.
Beyond a residual of about 6 kHz (a turn of about 155 degrees) the energy of each bin
spreads into its neighbours, and the bits of every lane degrade.

==========  ===============================  =================================
Lane        ``b_k = 1`` when                 Right for a turn of
==========  ===============================  =================================
0           ``Re(x_k) < 0``                  -90 to +90 degrees
+90         ``Im(x_k) < 0``                  0 to +180 degrees
-90         ``Im(x_k) >= 0``                 -180 to 0 degrees
180         ``Re(x_k) >= 0``                 +90 to +270 degrees
==========  ===============================  =================================

The SSS elements ``d(0 .. 61)`` lie on the same subcarriers as the PSS elements (section
7.1), and the sequences ``s``, ``c0``, ``c1`` and ``z1`` are those of the LTE physical layer
specification, as +-1 values. The even elements ``d(2n)``, ``n = 0 .. 30``, of every lane
are descrambled with ``c0`` (root ``r``) and correlated with the 31 cyclic shifts of
``s``. In each lane the shift with the most agreements wins (the lowest shift on a tie),
and the lane with the most agreements goes on (lane 0, then +90, -90 and 180 on a tie),
giving ``e``. The odd bins of that lane are descrambled with ``c1`` and ``z1^(e)`` and
correlated in the same way, giving ``o``. Both half-frame hypotheses are decided by this
one pass, because in both the odd elements are scrambled by the even elements' shift: if
``e < o`` the PSS lies in subframe 0 with ``(m0, m1) = (e, o)``, and otherwise in subframe
5 with ``(m0, m1) = (o, e)``. ``N_ID_1`` is the index of ``(m0, m1)`` in the SSS table.
The SSS metric is the sum of the two winning agreement counts (0 to 62). The decision is
valid when the pair is in the table and the metric is at least 50. The cell identity is
``3 N_ID_1 + r``. When the pair is not in the table, ``N_ID_1`` reads 255 and the cell
identity 511. When ``e`` equals ``o`` the half-frame reads 1.

The threshold follows from the score of candidates on noise alone. Over 200,000 such
candidates of random lag and root, each decided by the six trials below
(``scripts/noise_study.py``, run 020), the metric that the candidate keeps averages 44.3
and reaches 50 in 0.39% of them, and 0.157% are decided valid, while the cells of the test
cases score 53 to 62. A single decision at ``phi`` gave 44.1, 0.22% and 0.085% (run 017):
the last trial starts from the offset at which the noise gave its best metric, which
lifts the metric it keeps.

The unit also measures the turn for the CRS windows. Lanes 0 and +90 sum
``(1 - 2 b_k) x_k`` over the 62 elements exactly, in 40 bits, and lanes 180 and -90 are
their negations. The products grow with the square of the signal, so no element is
scaled or clamped on its own. At the end of the even half the sum of the chosen lane, or
of lane 0 for lane 180 and of +90 for -90, is shifted right by
``s = max(0, L - 19)``, where ``L`` is the bit length of the larger of ``|Re|`` and
``|Im|`` (of ``v`` or ``~v`` for negative ``v``), which brings both components into 20
bits. That sum goes through a vectoring CORDIC as in section 10, with 12 iterations of
one cycle and the components held in 22 bits, and gives an angle in 2^16 units. For
lanes 180 and -90 the angle is turned by 180 degrees (``+32768``, wrapping), which gives
the turn ``theta``. The CRS windows are derotated with

``phi_crs = sat16(phi_t - ((theta * 15308 + 2^15) >>> 16))``

where ``phi_t`` is the ``phi`` with which the trial's PSS and SSS windows were derotated,
and ``15308 / 2^16`` is ``64 / 274``, the step of ``phi`` that turns 274 samples by
``theta``. The shift and the CORDIC run during the odd half, so the decision is ready in
the same cycle as without them.

An echo can bias ``phi`` by up to about 11 kHz (section 10), where the spread between bins
breaks the bits of every lane and the turn over 274 samples aliases past about 7 kHz. The
unit therefore decides in six trials, each a replay of the PSS and SSS windows through the
derotator and the FFT, with ``phi_t`` as follows (each sum wraps in 16 bits):

=======  ===========================  ====================================
Trial    ``phi_t``                    Offset from ``phi``
=======  ===========================  ====================================
0        ``phi``                      0
1        ``phi + 6144``               +5.6 kHz
2        ``phi - 6144``               -5.6 kHz
3        ``phi + 12288``              +11.2 kHz
4        ``phi - 12288``              -11.2 kHz
5        ``phi_crs`` of the best of   the residual that trial measured
         trials 0 to 4
=======  ===========================  ====================================

The best of trials 0 to 4 is the first with the highest SSS metric. The decision, the
half-frame, the metric and ``phi_crs`` of trial 5 are the candidate's, whatever the
earlier trials gave, and ``phi`` itself is what the record reports. Each trial takes 883
cycles, so the trials add 4,415 cycles to every candidate (interface specification, 5.3).
With the model, 7 cells of all three roots, each alone with a second path of 0 dB at 18 to
22 samples in 12 fixed echo phases, are decided with the right identity, peak and first
path in 420 of 420 captures, where a single decision at ``phi`` keeps the identity in 391
(``model/test_model.py``, run 020).

14 CRS delay profile
====================

14.1 Pilots
-----------

The CRS of ports 0 and 1 lie in symbols 0 and 4 of the slot after the PSS (slot 1 when the
PSS is in subframe 0, slot 11 in subframe 5), on the central 72 subcarriers
(``k = 0 .. 71``, 36 either side of DC). Port 0 uses ``v = 0`` in symbol 0 and ``v = 3`` in
symbol 4; port 1 the opposite. With ``v_shift = cell_id mod 6``, pilot ``m = 0 .. 11`` of a
port lies at ``k = 6m + (v + v_shift) mod 6``, which is FFT bin ``k - 36`` for ``k < 36``
and ``k - 35`` otherwise (mod 256).

The scrambling sequence is the length-31 Gold sequence ``c(n)`` of the LTE physical layer
specification with ``c_init = 2^10 (7 (ns + 1) + l + 1)(2 cell_id + 1) + 2 cell_id + 1``.
Pilot ``m`` uses ``c(2m')`` and ``c(2m' + 1)`` with ``m' = m + 104``. The generator's
state after ``1600 + 2 x 104`` steps is taken in one step by a constant GF(2) matrix from
the generated table package.

14.2 Tones and inverse FFT
--------------------------

A pilot's descrambled value is ``Y * conj(a + jb)`` with ``a = 1 - 2 c(2m')`` and
``b = 1 - 2 c(2m' + 1)``, that is ``(a Y_re + b Y_im) + j (a Y_im - b Y_re)``, and the tone
written is ``sat24(value << 2)`` per component at tone address ``(k - 36) mod 256`` of the
port's tone buffer. Both symbols' pilots of a port are placed so, which gives 24 tones
spaced three subcarriers apart. The DC gap is ignored in this placement, which adds a
phase step of ``2 pi d / 256`` between the upper and lower halves for a path at delay
``d``: 11 degrees at the 8-sample window advance.

Symbols 0 and 4 lie 1,096 samples apart, so a residual CFO of ``f`` Hz turns the pilots of
symbol 4 by ``2 pi f 1096 / 3.84e6`` against those of symbol 0. Past about 880 Hz (90
degrees) the image at half the 85.3-bin period outgrows the path, which is why the CRS
windows are derotated with ``phi_crs`` (section 13). With the model
(``scripts/echo_study.py``, runs 017 and 020), a clean cell with paths of 0 dB at 0 and -7.5 dB at
18 to 22 samples has its peak at bin 8 in 40 of 40 echo phases, and 12 clean cells of one
path at gain index 7, from 72 dB to the 9-bit full scale at 92 dB, have their peak at
the path at every level.

Each port's tones are read out in address order through the FFT in inverse mode, with
zero at every address that is not a pilot of that port. Each output bin ``t`` adds
``usat32((re^2 + im^2) >> 8)`` to profile bin ``t``, with port 0 writing and port 1
accumulating, saturating at 32 bits. The profile register file holds bins ``t`` and
``t + 128`` in one word (low half, high half).

14.3 Peak and first path
------------------------

Pilots three subcarriers apart make the profile repeat every 85.3 bins, so only bins 0 to
84 are searched, in time order. A bin is one 3.84 Msps sample (260 ns), and bin ``t`` is a
path at ``t - 8`` samples from the PSS timing. A path later than the cyclic prefix is read
one or two bins late. The peak is the largest bin (the first on a tie). The first path is
the first bin whose value, times 8, is at least the peak's value (within 9 dB of the
peak).

The pilots span 72 subcarriers, so a single path spreads over about three bins, and the
bins one and two before it lie within 9 dB of it. The first path therefore reads up to two
bins before the path that made it. Bin values are power over 2^8, so a weak cell whose
peak falls below 8 counts any bin of 1 as its first path.

A path that reaches past bin 84 wraps into the first bins, where the first-path rule takes it.
Paths at 0 and 76 samples, the second 6 dB below the first, leave the peak in place and
give the first path at bin 0 or 1 in 136 of 192 cases. A second path as strong as the first
wraps the first path in a few cases from 69 samples and in most from 74, and one 3 or 6 dB
below it from 73 samples. Before that, a second path can move the first path 3 or 4
samples early in some echo phases, from a delay that grows as the second path weakens, and
one only 1 or 2 samples late merges with the first and can move it up to 4 samples early.
Paths from 8 samples early are therefore seen, and a second path keeps the first path in
place up to 26 samples late at 0 dB, 40 at -3 dB and 62 at -6 dB (from 3 samples late at 0
and -3 dB). The next table gives the delays that move the first path, measured with the
model by ``scripts/model_ranges.py`` (run 020) over 8 cells of all three roots, each with
its PSS on an even and on an odd capture sample, without noise and at CFO 0, for a second
path from 1 to 80 samples in 12 echo phases (192 cases at each delay). Cases whose SSS
decision is not valid or names another cell are left out: 56 at 0 dB, 49 of them at 4 to
6 samples, and none at -3 or -6 dB. No decision names another cell. The cases at 4 to 6
samples are not traced to their cause.

==============  ====================  ==========================================================
Second path     In place up to        Delays that move the first path (cases of 192)
==============  ====================  ==========================================================
0 dB            26 samples            1 and 2 (48 or 74), 27 to 29 (1 to 6), 40 to 43 (1 to 10),
                                      48 and 49 (1 or 3), 54 to 58 (1 to 31), 61 to 65 (6 to 32),
                                      68 to 72 (1 to 74), 73 to 80 (63 to 192)
-3 dB           40 samples            1 and 2 (48 or 17), 41 and 42 (2), 56 (2), 62 to 64 (6 or
                                      7), 69 to 71 (8 to 44), 73 to 80 (28 to 192)
-6 dB           62 samples            63 (1), 70 (3), 73 to 80 (4 to 184)
==============  ====================  ==========================================================

15 Host out
===========

Dump words and result records leave through a 16-word FIFO. The search record and the
candidate records of one search are written in that order, each record as consecutive
words, and ``tlast`` marks the last word of a search's results and the last word of a
dump. Formats are in the interface specification.

16 Clocks and resets
====================

16.1 Core reset
---------------

``rst_n`` is asserted and released through a two-stage synchronizer with no asynchronous
clear, so the core's logic, its clock gate enables and the forcing of its stream outputs
change only on ``clk``. A pulse must be at least four ``clk`` cycles long. The
synchronizer's output asserts at the second ``clk`` edge after ``rst_n`` falls and closes
the handshakes at once. The handshakes ``s_axis_fe_tready``, ``s_axis_host_tready`` and
``m_axis_host_tvalid`` are low from that edge, and the last transfer can be made at it. A
third register stage drives the reset of the logic one cycle later, so that the
synchronizer's output reaches the port handshakes through a few gates and not through the
reset tree. On release the logic and the handshakes leave reset together at the third
``clk`` edge after ``rst_n`` rises, and the first transfer can be made at the fourth. No
port therefore accepts or offers a transfer while the logic behind it is in reset. A beat
accepted at the first or second edge after ``rst_n`` falls is taken by the live logic and
then lost with the reset.

A core reset alone aborts any operation, empties the output FIFO, clears the peak list,
the sample counter and the status, and restores the default configuration. The banks
keep every word written before the reset. Words of a load or a capture accepted in the
last few cycles before the synchronized reset may or may not be written. The ring domain is not touched: a configuration request that is
pending in the ring stays pending through the core reset and is taken by the core after
release (section 16.3).

With ``scan_mode`` high, the synchronizer is bypassed and ``rst_n`` drives the reset
directly, so that the tester controls it.

16.2 Ring reset
---------------

``ring_rst_n`` is the ring domain's synchronous reset, timed with the ring's input budget
and not resynchronized, so that the ring master can shift on the first ``ring_clk`` edge
after release. A ring reset alone clears the ring's shift register and its request, and leaves
the core's configuration, status and any running operation untouched. The held word is
kept, so it never changes while the core may still be taking it. The core sees the ring
reset through a synchronizer and ignores the request while it is asserted. A request that
the core saw before the ring reset reached it may still be taken, once, with the held
word unchanged.

16.3 Configuration handshake
----------------------------

Configuration crosses from the ring into the core by a four-phase request and acknowledge
handshake with held data. On ``ring_update`` the ring copies its shift register into the
held word and raises the request, unless a request is already pending, in which case the
update is not taken and the status word says so. The core takes the held word when it
sees the synchronized request high and its own acknowledge low, and raises the
acknowledge. The ring drops the request when it sees the synchronized acknowledge, and the
core drops the acknowledge when it sees the request low. The ring holds a request until it
sees its acknowledge, through any core reset, and a request still pending when the core
leaves reset is then taken. An update is therefore taken exactly once unless a core reset
falls between its acknowledge and the ring's sight of it, in which case the same held
word is taken again after release. Status crosses back as a snapshot that the core takes
in the cycle in which it raises the acknowledge. The snapshot is not reloaded while the
core is in reset, so a ring that completes on an acknowledge seen before the reset reads
the snapshot of that take.

17 Clock gating and scan
========================

Clock gates are ICG cells behind a wrapper, one for each unit and for each wide register
group with an enable. The test enable is ``scan_en``. Every gate's enable includes the
synchronized reset, so the reset reaches every gated register, except two gates of the
ring unit whose registers have no reset. The held command word on ``ring_clk`` loads only
on a taken update. The core's take gate loads the command word and the status snapshot
only on a take outside core reset (``take`` and not ``rst``), so the snapshot holds
through a core reset while the ring may still complete on it (section 16.3). The port
handshake registers are on the ungated clock.

Full scan uses mux-D scan flops swapped in after the floorplan and stitched by location
after the first global placement: 16 chains on ``clk`` of equal length and one chain on
``ring_clk``. No chain ends on a synchronizer's first stage.

18 Functional change of the ECO revision
========================================

The ECO revision ``nwl_eco`` changes rule 2 of section 8.1: an entry matches only when its
root equals the new metric's root, and the window widens to
``(L - 4) mod 9600 .. (L + 4) mod 9600``. Everything else is unchanged.

19 Floorplan
============

19.1 Outline
------------

The core holds the synthesized cells, counted with the scan flops that replace their plain
flops after the floorplan, and the 15 macros (36,070 um2) at the starting utilization of
54%, with a 3:2 aspect and the long edge north. The width is rounded up to 0.432 um (the
site and M5 track grid) and the height to 2.16 um (eight rows and the M4 grid), and the
die adds 2.16 um on every side. The outline followed each synthesis until RTL freeze, and
is fixed in the flow settings since (section 23).

19.2 Macros
-----------

The ten banks are flush with the south edge in two groups of five, one against the west
edge and one against the east edge. In each group the banks face in pairs across a
16.2 um channel (mirrored, channel, unmirrored), and the innermost bank faces the central
column; the back-to-back banks abut. A channel of 16.2 um leaves rows of 14.1 um after the
1 um halos, wide enough for tap cells. Each group is 5 x 20.33 + 2 x 16.2 = 134.05 um
wide, so the frozen core of 376.272 um leaves a central column of 108.2 um, and its height
of 252.72 um leaves a band of 86.1 um above the 166.6 um banks. The CRS memories sit
in the west half of the north band and the FFT register files in the east half, flush
with the north edge and 20 um apart, so that the SSS, CRS, host out and ring logic stand
west of the central column and the derotator and FFT east of it (review finding R12).

Each bank's first register stage (address, write data and read data) is held in its
channel, and bank writes are registered once for each group of five before they travel
to the channels, so that no wire from the central column to a channel register is driven
from one register across the whole die.

19.3 Pins
---------

The north pins are on M5 at a 2.208 um pitch, in the order of the interface specification.
The pitch spreads them evenly over the edge less 10 um at each corner, rounded down to the
0.048 um grid. The ring and scan pins are on M4 on the west edge, spread over the band above
the banks at a 1.728 um pitch.

19.4 Placement
--------------

Placement aims at a density of 0.60. The peak list's cells, with about 200 spare gates of
eight kinds on 20 tie cells, stand in a region at the top of the central column placed at
a density of 0.35, so that the ECO's added gates find room beside the cells they join.
Tap cells stand every 25 um.

20 Clock tree
=============

20.1 Structure
--------------

Both clock trees are built from LVT buffers (x4, x8 and x12) with their wires on M5 and
M6, a skew bound of 40 ps and leaf clusters at most 30 um across. The macros' clock pins
are taken off the tree before it is built. Each macro then gets its own clock buffer, whose
source net and size are chosen so that the macro is clocked within 20 ps of the mean
arrival at its own registers. This keeps hold repair at the memories' inputs, which need
50 ps of hold, small (review finding R14). After the tree the scan chains are reordered so
that flops on the same clock leaf follow each other, which removes most of the hold
buffers that scan links between leaves would need. Every switching port has a buffer or inverter
of its own; the stages after the tree put back any that the reorder or timing repair took
away, and the routed stage fails on a port without one. Hold is repaired at FF with a margin of
10 ps, setup at SS with a margin of 10 ps, and hold once more on the routed wires (20.3).

20.2 Clock figures
------------------

Several figures are quoted for the spread of the core clock, and each measures something
different. The tree builder's bound of 40 ps applies to its own estimate at the clock tree
stage, which uses placement's wire estimates and no derate and covers the 20,373 registers
on ``clk``. The macros' clock pins are off the tree at that point. Its report put the
spread at 31.9 ps (run 008).

The figures of the routed block are compared in the next table (ps, SS, run 008's routed
database).

=================================  ==================  =====================  =============  ===================
Figure                             Sinks               Parasitics             Arrivals       Value
=================================  ==================  =====================  =============  ===================
sign-off, clocks check             registers           sign-off's, one        midway         37.2
                                                       corner
``check-targets``' report, rerun   registers, macros   sign-off's, both       early to late  80.7
                                                       corners
``check-targets``, as fixed        registers, macros   the flow's             early to late  80.7 (run 010)     
                                                       extraction
=================================  ==================  =====================  =============  ===================

Sign-off's figure is the latest clock arrival less the earliest over the 20,373 register
clock pins on ``clk``. Each arrival is taken midway between its early and late value, so
the 5% derate does not enter it, and the macros' clock pins and the clock gates are left
out. It reads 37.2 ps at SS and 37.1 ps at TT and FF, although the mean arrival falls from
291.1 ps at SS to 174.2 ps at FF. Most of the spread is therefore wire delay, whose
parasitics are the same at every corner.

The figure of ``make check-targets`` is the timer's latency report, the late arrival of the
latest sink less the early arrival of the earliest. It therefore holds the derate window,
about 10% of the insertion delay, on top of the spread. Before the fix, the extraction
that ``scripts/check_targets.tcl`` runs never reached its timer, and every clock net was
timed with pin loads alone (107,230 drivers without parasitics before and after the
extraction, and the same 131.8 to 207.2 ps). The 75.4 ps that run 008 recorded from it is
withdrawn. The script now writes its extraction as SPEF and reads it back. On run 010's
routed base it reads 261.9 to 342.6 ps, a spread of 80.7 ps at SS and 61.2 ps at FF, the
same as the report gives with sign-off's parasitics. Neither value is a skew between
related registers.

The timer's skew report (``report_clock_skew``) gives a fourth figure, larger still: 233.7 ps
for setup at SS. It is set by the gating check from ``u_clock_reset.core_run_q`` to the
clock pin of ``u_fft.u_gate_unit``. The clock reaches that pin 124.7 ps after the port,
about 165 ps ahead of the registers below the gate, because the gate drives their tree.

The 37 ps lies between two groups of registers. The earliest are the replay output
registers under ``u_replay.u_gate_output`` (282.1 ps at SS) and the correlator's registers
under ``u_correlator.u_gate_pipe`` and ``u_gate_line`` (gate means of 285.3 and 286.4 ps),
in the central column next to the root buffer. The latest are ungated registers just above
the east bank group (``u_capture.g_bank[7].ce_q`` and ``u_replay.select_q``, 319.3 ps at
x = 296 um, y = 170 um). Their branch runs down between the banks to a buffer at y = 85 um
and back up, seven buffers from the port, against five buffers and a gate for the
earliest. The gated registers span 282.1 to 318.7 ps under 75 gates, and the 530 ungated
registers 287.2 to 319.3 ps. 98% of the registers lie between 283.1 and 309.3 ps, and the
macros between 295.2 and 315.2 ps.

Related registers are much closer. For each endpoint's worst path, the midway arrivals at
launch and capture differ by at most 10 ps on 86% of the setup paths at SS and on 97.6% of
the hold paths at FF, and by at most 30 ps on every path within one clock. The spread
therefore neither helps nor costs timing where it matters, as the next table shows (ps,
run 008, sign-off's parasitics).

==============================================  ==========  ===========  ==========================
Path                                            Slack       Skew         Launch, capture, credit
==============================================  ==========  ===========  ==========================
worst setup, derotator product (SS)             +41.3       -1.0         307.7, 268.2, 33.2
200 worst setup paths (SS)                      +41 to +70  -15.8 to
                                                            +4.7
worst hold, bank 0 write data (FF)              +3.5        +1.0         164.5, 188.4, 14.3
200 worst hold paths (FF)                       +3.5 to     -18.7 to
                                                +12.9       +8.4
==============================================  ==========  ===========  ==========================

Skew is the launch arrival less the capture arrival, both taken midway, so a positive value
costs setup and helps hold. The last column gives the arrivals that the check uses and the
common path's credit. At the worst hold path the capture clock is in effect 9.6 ps later
than the launch clock, although their midway arrivals differ by 1.0 ps. The difference is
the derate on the two branches below ``clkbuf_leaf_3_clk``, 54 and 63 ps long (the bank's
data gate and a leaf buffer for the register, ``clkbuf_leaf_14_clk`` and the macro's own
buffer for the memory).

20.3 Hold margin at FF
----------------------

Every hold endpoint at FF, in both modes and on both clocks, must leave at least +10 ps in
sign-off's timing of the routed block, after the 8 ps hold uncertainty. The margin is the
block's own and is held for flat chip timing, which extracts and times the block's nets
again inside the chip. It is made up as the next table gives (ps).

==============================================  ======  ===========================================
Part                                            Value   Source
==============================================  ======  ===========================================
flat timing inside the chip                     6.0     an allowance assumed for the chip's own
                                                        extraction and timing of the block in
                                                        place; an estimate, since this block has
                                                        no chip to be timed in and no run here
                                                        measures it
second extraction of the block's wires          2.6     the flow's extraction and sign-off's
                                                        differed by -2.2 to +2.6 ps on the ten
                                                        worst endpoints (run 008)
second timer                                    1.1     two timers differed by 1.1 ps at bank 0 on
                                                        the same parasitics (run 008)
the chip's own hold uncertainty                 0.0     the figures are read after this
                                                        specification's 8 ps, which the chip's
                                                        uncertainty replaces; any excess over
                                                        8 ps comes off the margin
total, rounded up                               10.0
==============================================  ======  ===========================================

Up to release 1.0 hold was repaired at FF with a 10 ps margin after the tree and after
global routing, on estimated wires only. Sign-off then read +3.5 ps at
``u_bank_0.u_macro/wd_in[1]``, with 18 endpoints under 10 ps (8 bank write data pins, 9 scan
links from QN to SI and the input ``s_axis_fe_tdata[9]``). Most of the loss, 11.4 ps at
bank 0, lies between the global route estimate and the routed wires (run 008). Every delay
falls with the extracted wires, but the data path (the register's clock to output, an
inverter and its wire) falls by 8.4 ps more than the hold requirement of the memory, whose
clock buffer drives one large pin. The 10 ps repair margin therefore never reached the
routed block.

From release 1.1 a stage after detailed routing (``flow/hold.tcl``) repairs hold on the
routed wires. It extracts them as sign-off does, with the platform's wire and via values,
and reads the SPEF once for each corner. It then repairs hold at FF on the endpoints under
its aim only, with setup at SS guarded at 30 ps. Before the hold repair and again after
it, slew, load and fanout are repaired on the extracted wires, with each driver's slew kept
10% under the library's 0.32 ns, and the stage fails on any limit left over (release 1.3).
The new delay cells are placed alone,
every other cell keeps its place, and a 3 um band in front of each memory's pin column is
kept free of them, so that the M4 pin access of the banks is not crowded. Only the nets of
new and resized cells are routed again. Clock tree, macros, supply grid and pins are not
touched.

The aim allows for the difference between the stage's timing and sign-off's, measured on
the same layout in run 013 (ps, FF). "Near the aim" means under 14 ps for logic and under
18 ps for the memories' pins in the stage's timing.

==============================================  ==================  ==================
Endpoints                                       Sign-off lower by   Aim of the stage
==============================================  ==================  ==================
logic, every endpoint under 20 ps               up to 4.6           13
logic, the 67 endpoints near the aim            up to 1.5
memory pins, every pin under 20 ps              up to 6.2           17
memory pins, the 21 near the aim                up to 4.5
==============================================  ==================  ==================

The largest logic differences lie at registers beside the banks (``u_capture.write_word_q``,
which the stage reads at 17 ps), and the largest of all at the memories' pins, whose clock
arrives through a buffer of its own with one large load. For the repair alone the
memories' clock pins carry 12 ps of hold uncertainty in place of the SDC's 8 ps, which
raises their aim to 17 ps. A first repair at 13 ps everywhere added 162 cells and left the
memories' pins short at sign-off (+9.6 ps at ``u_bank_5.u_macro/wd_in[28]``, which the
stage read at 13.3 ps).

The repair of release 1.1 adds 211 buffers and resizes 6 cells (run 013). Sign-off's worst
hold at FF by path group before and after it is given in the next table (ps, mode
``func``; ``shift`` gives the same worst endpoints).

=====================  ===============  ===============
Group                  Release 1.0      Release 1.1
=====================  ===============  ===============
ports                  +9.7             +15.2
bank reads and writes  +3.5             +12.7
macro inputs           +10.2            +13.6
peak list              +12.0            +14.0
FFT                    +9.0             +12.7
CFO                    +11.3            +13.2
CRS                    +11.1            +13.2
other                  +7.0             +12.0
=====================  ===============  ===============

The worst endpoint is now a scan link in the halfband filter
(``u_halfband.g_component[0].odd_q[5]``, +12.0 ps). Setup at SS stays at +41.3 ps, and the
stage's own figures for setup (+33.9 ps) and the peak list loop (+99.7 ps) are unchanged.
The memories' typical views carry the SDC's 10% derate, and every bank write check rests
on the typical view's 50 ps hold time, so the bank figures are estimates.

21 Power grid
=============

M1 and M2 carry the rails along the rows. Straps run on M5 (0.12 um wide at a 5.4 um pitch,
so that even the 8.36 um register files are crossed by straps of both nets to reach their
M4 supply pins) and M6 (0.288 um at 5.4 um), then on M7 (0.544 um at 10.8 um), and a mesh of
M8 and M9 straps (1.6 um at 10.8 um) carries the supply over the whole block. The block's
supply pins are its M9 straps. The vias between M6 and M7 and between M8 and M9 use cut
pitches of 0.078 and 0.114 um, which the spacing rules of V6 and V8 need.

The memories of the north band (the two FFT register files, the CRS profile register file
and the two tone tables) draw 3.4 to 6.1 mW each with the specification's macro power added,
on 8.36 to 16.72 um of width, and lie beyond the last row of bumps. Through the core's grid,
which crosses a register file with one M5 strap of each net, the layout tool's own estimate
put the worst drop at the FFT's 64 x 64 register file, 5.3% of VDD (run 007's sign-off
analysis read 3.89%). These memories get a grid of their own: M5 straps at a 1.08 um pitch
and M6 straps at 2.7 um over each of them, clear of the west pin column, joined to the M7
straps. With that grid, and the M7 to M9 pitch halved from 21.6 to 10.8 um, the same estimate (run 008)
read 2.1% on VDD and 1.6% on VSS; with the pitch halved alone it read 3.7% and 4.2%. The
estimate (``make ir-estimate``) takes the instance powers of a sign-off power run and the
feed points below; sign-off's own analysis is the figure that counts.

The chip's bumps stand on a 50 um grid for each rail, the first VDD bump 25 um from the
block's lower left corner and the VSS grid offset by 25 um in both axes. Each bump's 16 um
pad lands on the nearest M9 strap of its rail, which lies at most 7.1 um away, and is fed
at the pad's bottom, centre and top, where the strap reaches. ``scripts/feed_points.py``
derives the points from the routed DEF, and the static drop analysis takes them as its
sources. The limit is 3% of
0.7 V on each rail for the block, with 1.5 mW for each bank and 0.6 mW for each other
macro.

22 Scan
=======

Every DFFHQNxN flop becomes the SDFHxN of the same drive after the floorplan. Both give only
QN, so the data keeps its polarity and each chain inverts once for every flop. The chains
are cut from the placed flops into 16 bands of equal length on ``clk`` (1,273 or 1,274
flops) and one chain of 175 flops on ``ring_clk``; each band runs east and then back west,
so that both ends lie near the west pins. No chain ends on a synchronizer's first stage.
``scan_en`` is buffered into a tree.

23 RTL freeze
=============

The RTL is frozen at commit ``e085f01``. Later RTL changes need a reason from a report, a
review or a failing test. Release 1.3 changes it for four failing tests (runs 016 and
017): the SSS detector's decision lanes, its lane sums and ``phi_crs`` (sections 13 and
14.2), and the ring's take gate (section 17). The outline is frozen with it, from that netlist: 14,846.6 um2 of
cells with their scan flops and 36,070.1 um2 of macros at 54% give a core of 376.272 x
252.720 um (aspect 1.489, 53.5% after rounding up to the grid), and the die is 380.592 x
257.040 um, 97,827 um2. The chip's bump grid then gives 40 bumps (120 feed points) on VDD
and 35 bumps (98 feed points) on VSS (section 21).

24 Size
=======

24.1 Cell count
---------------

The block was planned at about 50,000 synthesized cells with one root lane, and that
estimate was low. With ``ROOT_LANES`` = 1, the lower end of its accepted range, synthesis of
the frozen RTL gives 89,194 cells (sign-off's count of the flow's netlist, run 008), and the
first synthesis of the full RTL gave 80,489 (run 001, 80,504 with the 15 macros). Both lie
below the ceiling of 100,000 cells. Nothing was padded or cut to reach or hold these
figures: every cell comes from the RTL as written for the function and its 1.0 GHz
pipeline, no logic was added for size, and no unit was reduced to save cells.

The flow's synthesis is flat, and its combinational cells carry no unit name, so the count
by unit comes from a second synthesis of the same RTL with the same script and constraints,
in which each module's boundary is kept for counting only. Logic is still optimized across
the boundaries, and each cell is then assigned to the module that holds it. The counts
below are summed over each unit's submodules and leave out the 15 macros. The first
synthesis is that of commit ``aafd77a`` with that commit's script, and RTL freeze that of
commit ``e085f01``, both at four threads. These grouped runs come out 3.0% and 2.1% larger
than the flat counts, so each figure is a unit's share and not an exact part of the flat
netlist. A flat rerun of ``aafd77a`` gave 79,820 cells, 0.8% below run 001.
``make unit-cells`` repeats this grouped synthesis on the RTL in ``rtl/`` and prints the
Release 1.4 and Registers columns from its cell usage report by module
(``scripts/unit_cells.py``). The First and Freeze columns were counted the same way, on
the RTL and script of their commits.

The next table gives the synthesized cells of each unit at the first synthesis, at RTL
freeze and in release 1.4, with the registers of each unit in release 1.4 (run 020). The
SSS detector's four lanes, exact lane sums, turn shift and CORDIC (section 13) added 3,676
cells and 482 registers to it in release 1.3 (13,232 cells and 3,314 registers), and its
SSS trials add 100 cells and 38 registers, the sequencer's trial count 42 cells and 3
registers.

=======================  ===============  ===========  ===========  ===========  ===========
Unit                     Instance         First        Freeze       Release 1.4  Registers
=======================  ===============  ===========  ===========  ===========  ===========
FFT                      u_fft                 24,018       28,633      28,733        5,848
PSS correlator           u_correlator          27,205       28,483      28,316        5,757
SSS detector             u_sss                  8,301        9,556      13,332        3,352
CRS delay profile        u_crs                  4,525        5,025       5,042        1,093
peak list                u_peak_list            3,751        3,766       3,778          671
derotator                u_derotator            3,460        3,716       3,756          512
CFO estimator            u_cfo                  2,885        2,714       2,666          462
host out                 u_host                 2,219        2,155       2,157        1,145
sequencer                u_sequencer            2,063        2,001       2,037          391
capture                  u_capture              1,590        1,851       1,843          762
replay mux               u_replay               1,287        1,286       1,286          655
halfband decimator       u_halfband               851        1,073       1,020          154
configuration ring       u_ring                   715          716         710          280
clocks and resets        u_clock_reset             19           27          27            8
top level                                          34           34          53            0
grouped total                                  82,923       91,036      94,756       21,090
flat netlist                                   80,489       89,194      93,131       21,071
=======================  ===============  ===========  ===========  ===========  ===========

24.2 What drives the size
-------------------------

Close to half of the cells are registers and their inverters. The kit's flip-flops give
only QN, and synthesis keeps every register's polarity so that equivalence and the RTL
checks of sign-off can pair them, so most registers drive an inverter. The flat netlist at
freeze holds 20,548 registers and 22,505 inverters, 48% of its cells.

The correlator holds its 128-tap window as two 13-bit sums per tap, ``c_re + c_im`` and
``c_re - c_im`` (3,328 registers), so that every product with a QPSK reference is a select
and a conditional complement. Its 256 term selects feed 32 adders of eight 16-bit terms,
and the segment sums, squares and total take eight pipeline stages at 1.0 GHz. The odd taps
hold the complement of the sums, which saves the inverters of the window. The plan gave
the correlator 22,000 cells.

The FFT keeps its shorter delays, 63 complex words of 48 bits, in registers (3,024
registers, 6,060 cells with their inverters). Each of its three twiddle multipliers forms
three real products, cut into four-bit coefficient digits with a byte-sum step so that each
step fits the period. The three take 13,224 cells at freeze, 3,791 more than at the first
synthesis, before the products were split, and the eight butterflies take 4,786. The plan
gave the FFT 12,000 cells.

The peak list is small for its weight in timing. It holds 16 entries of 41 bits and 15
registered match bits (671 registers), 16 strict 24-bit metric compares, the first-match
priority, a three-way select for every bit of every entry, and 16 window tests (701 cells
in the kept ``nwl_peak_match`` instances). Moving the window tests a cycle ahead left its
size almost unchanged (3,751 and 3,766 cells).

The SSS detector holds the 62 channel estimates of the PSS symbol in registers, and with the
CRS unit it takes 14,581 cells, where the plan gave both 6,000. The flat count grew by 8,705
cells from the first synthesis to freeze, mostly in pipelining that placed timing asked
for: the twiddle digits of the FFT, the SSS detector's products by coefficient digit, the
correlator's registered reference bits and the CRS unit's registered profile reads.

25 Timing exceptions
====================

Sign-off reads ``constraints/nwl_func.sdc`` and ``constraints/nwl_shift.sdc`` and counts 16
exceptions, which cover 2,254 endpoints. Each has a written reason and matches paths
(run 020, sign-off's timing check of the release run of ``nwl``). A case analysis sets a constant and covers no endpoint of its own, and every
maximum delay is set with
``-ignore_clock_latency``.

Synthesis and the layout stages read ``nwl_func.sdc`` with ``nwl_scan_en_free`` set, which
leaves ``scan_en`` free so that the shift paths get hold repair. In place of the case
analysis on ``scan_en`` they apply two multicycle paths, marked ``layout`` below, and they
give ``rst_n`` a nominal input delay, which is not an exception. Sign-off never sets the
variable, so the multicycle paths are not among its 16.

The next table lists every exception of both modes and the layout's two, with the
endpoints that sign-off counts for each. The endpoints of the layout rows were listed by a
timing session of run 008's routed netlist with the layout constraints, without parasitics.

======  ==========================================  ==========================================  ==========================================
Mode    Constraint                                  Endpoints                                   Written reason
======  ==========================================  ==========================================  ==========================================
func    ``set_case_analysis 0`` on ``scan_mode``    none                                        scan mode is static and low in functional
                                                                                                mode
func    ``set_case_analysis 0`` on ``scan_en``      none                                        scan enable is low in functional mode
func    ``set_max_delay 1000`` from ``rst_n``       3: the first stage of the core reset        ``rst_n`` is asynchronous and enters the
                                                    synchronizer and the test inputs of the     two-flop reset synchronizer, so it is
                                                    two reset bypass gates                      bounded to one core period
func    ``set_false_path -hold`` from ``rst_n``     the same 3                                  the same, with no hold check
func    ``set_max_delay 1000``, ``ring_clk`` to     44: the 42 bits of the held configuration   four-phase handshake with held data
        ``clk``                                     word taken by the core, and the first       through synchronizers, bounded to one
                                                    stages of the request and ring reset        core period
                                                    synchronizers
func    ``set_false_path -hold``, ``ring_clk`` to   the same 44                                 the same, with no hold check
        ``clk``
func    ``set_max_delay 1000``, ``clk`` to          126: 62 snapshot bits into the ring's       acknowledge and status snapshot back to
        ``ring_clk``                                status register and 62 into its shift       the ring, bounded the same way
                                                    register, and the first stages of the
                                                    acknowledge and core reset synchronizers
func    ``set_false_path -hold``, ``clk`` to        the same 126                                the same, with no hold check
        ``ring_clk``
shift   ``set_case_analysis 1`` on ``scan_mode``    none                                        scan mode is static and high while the
                                                                                                chains shift
shift   ``set_case_analysis 1`` on ``scan_en``      none                                        scan enable is high while the chains
                                                                                                shift
shift   ``set_max_delay 10000`` from ``rst_n``      784: the data inputs of 706 registers       the tester holds ``rst_n`` through shift
                                                    with synchronous reset, the enables of 75   and capture and changes it only between
                                                    clock gates, and ``s_axis_fe_tready``,      patterns, so it is bounded to one shift
                                                    ``s_axis_host_tready`` and                  period
                                                    ``m_axis_host_tvalid``
shift   ``set_false_path -hold`` from ``rst_n``     the same 784                                the same, with no hold check
shift   ``set_max_delay 1000``, ``ring_clk`` to     the same 44 as in ``func``                  separate tester sources and no chain
        ``clk``                                                                                 across the domains, so the handshake
                                                                                                keeps its functional bound
shift   ``set_false_path -hold``, ``ring_clk`` to   the same 44                                 the same, with no hold check
        ``clk``
shift   ``set_max_delay 1000``, ``clk`` to          the same 126 as in ``func``                 acknowledge and status snapshot back to
        ``ring_clk``                                                                            the ring, bounded the same way
shift   ``set_false_path -hold``, ``clk`` to        the same 126                                the same, with no hold check
        ``ring_clk``
layout  ``set_multicycle_path 10 -setup`` from      20,745: the scan enable pins of the         ``scan_en`` switches only between shift
        ``scan_en``                                 20,670 scan flops on ``clk`` and the test   cycles of ten core periods, so its setup
                                                    enables of the 75 clock gates on ``clk``    is checked over ten periods
layout  ``set_multicycle_path 9 -hold`` from        the same 20,745                             its hold is checked at the launching
        ``scan_en``                                                                             edge
======  ==========================================  ==========================================  ==========================================

The layout rows apply in functional mode only, to synthesis and to every layout stage that
reads the constraints. The 175 flops of the ring chain and the three clock gates on
``ring_clk`` are reached from ``scan_en`` across the clock domains, so the ``clk`` to
``ring_clk`` bound of one core period applies to them instead. The rule on which the
multicycle rests is given in the interface specification (section 7), and the scan shift
simulation (``make scan-flush``) checks it at every change of ``scan_en``.

Synthesis alone adds three constraints, which neither layout nor sign-off reads: false
paths from and to the virtual port clock of ``ring_clk``, which leave the ring's 8 ns port
budgets to layout and sign-off, and a maximum delay between the peak list registers of
one core period less 150 ps (850 ps, 759 ps in the 1.1 GHz grade), which keeps the ECO's
150 ps margin in the loop.

The maximum delays of one core period (``rst_n`` in ``func`` and the crossings in both
modes) follow the grade's period, so they are 909 ps in the 1.1 GHz grade (26.1). The
other exceptions are the same in every grade.


26 Speed grade nwl_1100
=======================

26.1 Clocking
-------------

``nwl_1100`` is the base revision built for a core clock of 1.1 GHz (909 ps). Its RTL,
function and cycle counts are those of ``nwl``, and it drops in at the same place of the
chip: outline, ports, pins, pin order and feed points are those of ``nwl``, and so is the
supply grid. ``ring_clk`` stays at 20 ns and the shift clocks at 10 ns. The port budgets
(450 ps and 550 ps on the streams, 8 ns on the ring) are absolute and do not change, so
their share of the shorter period grows. Uncertainties (30 ps setup, 8 ps hold), derates,
the loop's 60 ps (8.3), the block's 10 ps of hold (20.3), the SLVT share of 28% and the
3% drop are those of ``nwl``.

The period comes from the grade file ``flow/grade_1100.tcl`` (``flow/grade_1000.tcl`` for
the base). Synthesis and the layout stages read it with the settings, and may take other
settings of the grade from it. Sign-off and the views' sessions name the grade in
``NWL_GRADE``, and the SDC of each mode reads the grade file for the period. The
exceptions that bound a path to one core period follow it (25). ``make GRADE=1100``
builds the grade under ``build/grade_1100``.

26.2 Starting point
-------------------

Release 1.1's routed base, timed by sign-off at 909 ps with its own parasitics
(``signoff run --only timing``), misses setup at SS in ``func`` on 441 of 42,037
endpoints, by 8.69 ns in all. The next table gives the worst endpoint of each path group
(ps). Hold does not depend on the period and stays at +12.0 ps.

=====================  ============  =================  ==================================
Path group             Worst slack   Endpoints under 0  Worst path
=====================  ============  =================  ==================================
CFO and derotator      -49.7         59                 ``factor_a_q[1]`` to
                                                        ``product_q[3][26]``
FFT                    -46.8         130                twiddle 0, ``k1_q[2][4]`` to
                                                        ``imag_high_q[29]``
other                  -46.0         211                correlator ``reference_im_q[2]``
                                                        to ``group_im_q[0][0][15]``
CRS                    -40.8         22                 ``re_high_low_q[1]`` to
                                                        ``weight_16_q[18]``
ports                  -26.3         4                  ``m_axis_host_tready`` to the host
                                                        FIFO's ``space_q[4]``
into the peak list     -20.2         15                 correlator ``lag_q[7][1]`` to
                                                        ``match_q[9]``
peak list loop         +28.0         needs +60          ``lag_q[14][2]`` to a
                                                        ``match_q`` register
macro inputs           +66.8         0
bank reads and writes  +305.3        0
=====================  ============  =================  ==================================

Each worst path is logic, not wire or clock. The derotator's path runs through 19 cells
in 897 ps, of which three RVT full adders (``FAx1``, the only size) take 298 ps at slews
of 80 to 120 ps, and an RVT ``OA222x2`` takes 58 ps. The FFT's twiddle path runs through
30 cells, with ``FAx1`` stages of 116 ps at a slew of 132 ps. Launch and capture share the
tree down to the unit's clock gate, and their arrivals differ by 39 to 41 ps, of which
reconvergence pessimism gives back 33 to 34 ps, so the clock costs each path 6 to 7 ps.
The netlist was synthesized for 1,000 ps, with SLVT in 0.9% of its cells. The loop of the
peak list, from its registers back to them, keeps +28.0 ps, short of its 60 ps (8.3), in a
timing session on the same parasitics (``scripts/worst_paths.tcl``).

26.3 Plan
---------

The misses lie spread over four datapaths, with 441 endpoints short by at most 50 ps,
which is what synthesis for the longer period leaves. The fixes follow from that.

- Synthesis is run for 909 ps, so that the arithmetic of the derotator, FFT, correlator
  and CRS units is mapped for the grade. This is the main fix. Synthesis at 909 ps
  already estimates the clock as met, with 90,225 cells (1% more than at 1,000 ps), and
  the loop bound between the peak list registers becomes 759 ps.
- Vt: SLVT stays at the price that holds it to paths that need it. The derotator's path
  shows RVT full adders on the critical path, so a faster flavour pays there, and the
  setup repair after the tree and after global routing may swap cells to SLVT. Everywhere
  else SLVT only adds leakage, so no cell class is moved to it wholesale.
- Sizing and the setup repair keep their 10 ps margin. In release 1.1 every stage's own
  estimate was lower than sign-off's (28.3 ps after the tree, 26.5 ps after global
  routing, 33.9 ps routed, against 41.3 ps at sign-off), so a layout whose stages meet
  the margin is expected to meet sign-off.
- The clock tree is left as it is. Its net cost on the worst paths is 6 to 7 ps, so
  useful skew would gain little and would take hold margin from the next stage.
- Placement and regions stay as in ``nwl``. No worst path is dominated by wire.

Each layout is judged after the tree and after global routing, and routed only when the
stage's estimate meets setup. A miss that the grade cannot close without an RTL change is
listed with the paths and the change it would need.


26.4 Closure
------------

The first layout built to the plan met setup at sign-off (run 015). Its one miss was hold
at FF on thirteen inputs, which the hold stage had read as met because, with both corners
loaded, the ports' reference register lay later at FF than the FF mean that sign-off takes
(20.3). The hold stage now also times each input on ``clk`` from the register nearest the
FF mean, and the grade then passed sign-off. Its margins are given in the next table (ps,
sign-off of run 015).

==================================  ==============  ==============
Margin                              Required        ``nwl_1100``
==================================  ==============  ==============
setup at SS, both modes             0               +35.0
peak list loop at SS                60 (8.3)        +96.8
paths into the peak list at SS      0               +52.0
hold at FF, both modes              10 (20.3)       +12.0
SLVT share of cells                 at most 28%     6.8%
static drop, ``VDD`` and ``VSS``    at most 3%      1.93%, 1.60%
==================================  ==============  ==============

Synthesis for 909 ps mapped the four datapaths for the grade with 1.1% more cells, and the
layout's setup repair spent SLVT only where a path needed it. The routed block holds 6,709
SLVT cells of 99,284, against 3,673 in ``nwl``. The 3,036 more cells lie on the paths of
the FFT, the derotator, the correlator and the CRS unit that the base missed at 909 ps, and
leakage at TT is 2.08 mW of 91.53 mW. A wholesale move of a class of cells to SLVT was not
needed.

The power at 1.1 GHz is that of the sustained workload run at 909 ps, 91.53 mW, against
85.15 mW for ``nwl`` at 1.0 GHz, 7.5% more for 10% more clock. Of it, sign-off counts
73.2 mW in the memories, 4.3 mW in the clock tree and 2.1 mW of leakage. The static drop
follows at 1.93% on ``VDD`` (1.78% in ``nwl``), so the grid of ``nwl`` serves the grade
with no change.

The clock tree is built as in ``nwl``. At SS the registers of ``clk`` see 251.5 to
334.2 ps (``make check-targets``, run 017), and in release 1.2 sign-off read a spread of
41.5 ps at the registers and 24.5 ps at the port registers, against 37.2 and 22.2 ps in
``nwl``. No useful skew is
used. The port budgets are absolute, so an input with 450 ps of budget leaves the block
459 ps of the 909 ps period, less 30 ps of uncertainty, and the worst port path keeps
+52.4 ps at SS (run 017).

Release 1.3 lays the grade out again from the mended RTL by the same flow and settings
(run 017). Synthesis gives 94,294 cells, the layout tool reads +25.0 ps of setup after
routing, and sign-off's release run reads +33.2 ps of setup, +11.9 ps of hold at FF in
both modes, +106.2 ps on the peak list loop, 91.61 mW and a static drop of 1.93% on
``VDD`` and 1.60% on ``VSS``. SLVT stands in 4.9% of the cells.

Release 1.4 lays the grade out again from the RTL with the SSS trials by the same flow and
settings (run 020). Synthesis gives 96,092 cells, and the layout tool reads +34.3 ps of
setup after routing, +13.1 ps of hold at FF and +83.8 ps on the peak list loop. SLVT
stands in 4.4% of the cells. Sign-off's timing of the grade (``signoff run --only slack,clocks,electrical``, not a
release run) reads +36.1 ps of setup, +11.2 ps of hold at FF in both modes and +96.5 ps on
the peak list loop, and its record run reads 95.00 mW for the sustained workload. Its
release run was not made in release 1.4.
