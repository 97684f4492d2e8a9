Sandflat-SYNC interface
=======================

Sandflat-SYNC takes 1.92 Msps complex samples and configuration packets from
the digital front end on one 32-bit stream, searches them for the NR primary
synchronization signal under many Doppler hypotheses, confirms the best
candidate on its secondary synchronization signal and sends a timing and
frequency correction back to the front end. Status, search results and
register readback leave on a report stream. This document gives what is seen
at every port and register, and the outcome wherever two requests meet on one
resource. Everything here is normative for the RTL, the reference model in
``model/`` and the testbench.

Numbers are decimal unless written as hexadecimal (``0x80``). Signed fields are
two's complement. Bit ranges are inclusive, most significant first.

Clock and reset
---------------

The block has one clock, ``clk``, at 138.24 MHz (72 cycles a sample at the
front end's rate). In scan shift it runs at 25 MHz. ``rst_n`` is active low.
It is asserted asynchronously and released through a two-stage synchronizer,
so the logic leaves reset on the second rising edge of ``clk`` after ``rst_n``
rises. With ``test_mode`` high the synchronizer is bypassed and ``rst_n``
drives every flop directly.

A reset returns every register, counter and queue to the values given below.
The configuration is lost and must be written again, the half-frame buffer is
empty, the candidate table is cleared in the 256 cycles after the reset ends,
and the correction in force is taken as zero. A table readback during the
clear waits for it and reads zero. In reset ``fe_ready``, ``rpt_valid`` and
``corr_valid`` are low. ``fe_ready`` is high from the third rising edge of
``clk`` after ``rst_n`` rises (the first with ``test_mode`` high), so a word
offered from the release is taken at the fourth (the second).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low
   * - ``fe_valid``
     - in
     - 1
     - front-end word present
   * - ``fe_data``
     - in
     - 32
     - sample word or packet word
   * - ``fe_ready``
     - out
     - 1
     - block takes a word at this edge if ``fe_valid`` is high
   * - ``corr_valid``
     - out
     - 1
     - one-cycle strobe of a new correction
   * - ``corr_data``
     - out
     - 48
     - correction, held until the next one
   * - ``rpt_valid``
     - out
     - 1
     - report word present
   * - ``rpt_data``
     - out
     - 32
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - receiver takes the word at this edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

``fe_ready``, ``rpt_valid``, ``rpt_data``, ``corr_valid`` and ``corr_data``
come straight from flops. ``fe_valid`` and ``fe_data`` go straight into flops.
A word moves on either stream exactly at a rising edge at which valid and
ready are both high. A sender may raise valid at any time and must hold the
word until it is taken. ``rpt_valid`` rises once a report word is waiting,
whatever ``rpt_ready`` is, and ``rpt_ready`` only enables the load of the
report output register while it holds a word, so a receiver may wait for
``rpt_valid`` before it raises ``rpt_ready`` and may change it in any cycle.

Front-end stream
----------------

Sample words
~~~~~~~~~~~~

A sample word carries two samples, the earlier one in the low half.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - I of the first sample, signed, -127 to +127
   * - 15:8
     - Q of the first sample
   * - 23:16
     - I of the second sample
   * - 31:24
     - Q of the second sample

A word whose bits 7:0 are ``0x80`` (-128) is a packet header, so samples never
take that value. Samples are counted from the frame mark (below), and every
period in the block is counted in samples, not cycles. The block accepts one
word a cycle for as long as its buffers have room. At the front end's rate a
word arrives every 144 cycles on average.

Packets
~~~~~~~

A packet is a header, ``length`` payload words and a check word, sent
back to back between sample words. Words of a packet carry their index in bits
7:0 (header 0x80, payload 1 to ``length``, check ``length`` + 1), and 24 bits
of data in bits 31:8.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:8
     - bits 7:0
   * - header
     - 31:24 ignored, 23:16 ``length``, 15:8 ``type``
     - ``0x80``
   * - payload k
     - data
     - k
   * - check
     - XOR of bits 31:8 of the header and of every payload word
     - ``length`` + 1

A packet takes effect only when its check word arrives with the right index
and the right check. A packet is dropped, and the packet error count
increments once, when its check is wrong, when its type is unknown, when its
length is not the one that its type needs, or when a word arrives whose bits
7:0 are not the index expected next. In the last case that word ends the
packet and is parsed afresh, as a header if its bits 7:0 are ``0x80`` and as a
sample word otherwise. A packet cut by a reset is lost without a count.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - length
     - group
   * - 0x01
     - ``EPHEM``
     - 6
     - ephemeris polynomial
   * - 0x02
     - ``SEARCH``
     - 3
     - hypothesis grid and peak threshold
   * - 0x03
     - ``TRACK``
     - 2
     - confirmation and loop
   * - 0x04
     - ``SSSREF``
     - 16
     - SSS sign reference
   * - 0x05
     - ``AGC``
     - 1
     - gain target
   * - 0x06
     - ``READ``
     - 1
     - readback request
   * - 0x07
     - ``FRAME``
     - 1
     - half-frame mark

A configuration packet (types 1 to 5) writes its whole group of shadow
registers at once and sets the group's valid bit. The scheduler and the
tracking loop copy the shadow registers into their working set only at a
half-frame start, so a packet never takes effect inside a half-frame. Until
all five valid bits are set, no search runs and ``corr_valid`` stays low.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

Payload word k of a packet is register k of its group in the register map.
Bits not named here are stored and read back within the width that the
register map gives (SSSREF bits 23:16 read zero), and have no other effect.

.. list-table::
   :header-rows: 1

   * - group
     - word
     - bits
     - field
     - unit
   * - EPHEM
     - 1
     - 23:0
     - ``delay``: predicted PSS start in the half-frame, unsigned, 0 to 9,599.999
     - 2^-10 sample
   * - EPHEM
     - 2
     - 23:0
     - ``delay_step``: change of ``delay`` each half-frame, signed
     - 2^-10 sample
   * - EPHEM
     - 3
     - 23:0
     - ``delay_accel``: change of ``delay_step`` each half-frame, signed
     - 2^-10 sample
   * - EPHEM
     - 4
     - 23:0
     - ``doppler``: predicted Doppler, signed
     - 2^-24 cycle a sample
   * - EPHEM
     - 5
     - 23:0
     - ``doppler_step``: change of ``doppler`` each half-frame, signed
     - 2^-24 cycle a sample
   * - EPHEM
     - 6
     - 15:0
     - ``rate``: predicted Doppler rate, signed
     - 2^-36 cycle a sample squared
   * - SEARCH
     - 1
     - 11:0
     - ``doppler_spacing``, unsigned
     - 2^-20 cycle a sample
   * - SEARCH
     - 1
     - 17:12
     - ``doppler_span`` (ND), 0 to 63
     -
   * - SEARCH
     - 1
     - 23:18
     - ``rate_span`` (NR), 0 to 63
     -
   * - SEARCH
     - 2
     - 15:0
     - ``rate_spacing``, unsigned
     - 2^-36 cycle a sample squared
   * - SEARCH
     - 3
     - 17:0
     - ``peak_threshold``: a peak enters the table when its sum is above it
     - energy
   * - TRACK
     - 1
     - 17:0
     - ``sss_threshold``: least SSS sum that confirms
     - energy
   * - TRACK
     - 1
     - 19:18
     - ``ssb_period``: 0 one, 1 two, 2 and 3 four half-frames
     -
   * - TRACK
     - 1
     - 23:20
     - ``gain_phase``: loop gain shift K1, 0 to 15
     -
   * - TRACK
     - 2
     - 13:0
     - ``sss_distance``: SSS start after PSS start, unsigned
     - sample
   * - TRACK
     - 2
     - 17:14
     - ``gain_rate``: loop gain shift K2, 0 to 15
     -
   * - SSSREF
     - 1 to 16
     - 15:0
     - reference bits 16(k-1) to 16(k-1)+15, bit 0 lowest
     -
   * - AGC
     - 1
     - 23:0
     - ``agc_target``: power threshold, unsigned
     - squared sample units

SSS reference bit b is the I sign of chip b for b = 0 to 127 and the Q sign of
chip b - 128 for b = 128 to 255 (1 means -1).

Frame mark and corrections in force
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end sends a ``FRAME`` packet right before the first sample word of
each half-frame, so the first sample of the next sample word is sample 0 of a
half-frame. Payload bits 3:0 carry the sequence number of the correction that
the front end applies from that sample on (0 for none). The block fills its
buffer only from the first frame mark after a reset.

A frame mark that arrives when the current half-frame does not hold exactly
9,600 samples is a slip. The slip count increments, the half-frame in fill is
abandoned and restarts at sample 0 in the same buffer half, and its power sum
restarts. A slip ends the open replay period whose window the restarted fill
writes again, which is the period of the half-frame in fill, or that of the
previous half-frame when its window reaches into the tail. That half-frame gets
no further period. The round in progress finishes, and only fill writes into
its window wait for it, so at the real-time rate a slip holds ``fe_ready`` low
for at most one round (3,322 cycles). Any other open period keeps going, and a
period that has not opened yet waits until its window is complete again. If
9,600 samples arrive
without a mark, the next half-frame starts anyway and the slip count
increments.

The block keeps the last two corrections that it sent. A mark naming one of
them puts that correction in force for the half-frame. A mark naming 0 puts a
zero correction in force. A mark naming any other number puts a zero
correction in force and sets the correction mismatch flag.

Requantization and AGC
----------------------

The AGC sums I^2 + Q^2 of the raw 8-bit samples over the 9,600 samples of each
half-frame (sum ``E``). The shift ``s`` of the next half-frame is the least of
0 to 5 for which ``E`` <= ``agc_target`` x 4^s, and 5 if none. The shift after
reset is 2.

A sample x is requantized to q = clamp(round(x / 2^s), -7, +7), where
round(x / 2^0) = x and round(x / 2^s) = (x + 2^(s-1)) >> s with an arithmetic
shift. The buffer stores the sample as one byte, I in bits 3:0 and Q in bits
7:4.

The first 640 samples of each half-frame are also written to the tail of the
previous half-frame, requantized with that half-frame's shift, so a search
window never mixes two gains.

Half-frame buffer
-----------------

The buffer has two halves of 10,240 samples, each five SRAMs of 256 words by
64 bits. Sample i of a half lies in SRAM i / 2,048 of that half, at address
(i mod 2,048) / 8, byte i mod 8. Half-frames alternate between the halves,
the first after reset in half 0. Samples 0 to 9,599 of half-frame n are
written to its own half, and samples 0 to 639 of half-frame n+1 also to
samples 9,600 to 10,239 of half-frame n's half.

Window and replay period
~~~~~~~~~~~~~~~~~~~~~~~~

The window of half-frame n starts at sample ``ws`` = (P - 256) mod 9,600, where
P is the predicted PSS start (see scheduler). It covers offsets 0 to 511 and
needs samples ``ws`` to ``ws`` + 639 of the half.

Half-frame n's replay period opens when sample ``ws`` + 639 of its half has
been written and the previous period has closed with its last round finished.
It closes at the first of these events:

* sample ``ws`` + 639 of half-frame n+1 is written (its window is complete);
* the fill is 64 samples short of the window: half-frame n+2 has written its
  sample ``ws`` - 64, or, when ``ws`` < 64, half-frame n+1 has written its
  sample 9,536 + ``ws``. A round takes 3,322 cycles, about 46 samples at the
  front end's rate, so the last round ends before new data reach the
  window.

Half-frame n+1 is skipped, and the period of n stays open until the window of
n+2 is complete, when the window of n+1 starts less than 640 samples after the
window of n in sample time (a forward wrap: the two windows hold the same
samples). A skipped half-frame sends no peak report and confirms nothing.

A round starts only while a period is open, and always finishes. A fill write
that would reach a sample of the window being replayed waits until the round
in progress ends, so the front end sees ``fe_ready`` fall only when it sends
faster than real time.

Fill writes and replay reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill write is made when eight samples of a word are complete. Replay reads
one word about every eight cycles. When a write and a read meet on one SRAM in
one cycle, the read is made and the write waits, at most two cycles. A write
holds the SRAM's read enable low, so the held output word of the previous read
is not disturbed.

Broadcast to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pass replays 151 consecutive samples (``OFFSETS`` + 127 at the planned
``OFFSETS`` of 24) starting at sample ``ws`` + pass x ``OFFSETS`` of the half.
Samples past ``ws`` + 639 are sent as zero. Every partition gets the same
sample in the same cycle. The first sample taken from a word reaches every
partition's input register exactly four cycles after the SRAM read edge that
fetched it, and the later samples of that word follow one a cycle from the
capture register.

.. list-table:: Partition input signals
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bc_valid``
     - 1
     - a search sample is present
   * - ``bc_first``
     - 1
     - with ``bc_valid``, first sample of a pass
   * - ``bc_last``
     - 1
     - with ``bc_valid``, every sample of a round's last pass
   * - ``bc_data``
     - 8
     - I in bits 3:0, Q in bits 7:4, -7 to +7
   * - ``seed_valid``
     - 1
     - one-cycle strobe of the next round's seed
   * - ``seed_data``
     - 40
     - Doppler in bits 23:0 (2^-24 cycle a sample), rate in bits 39:24 (2^-36 cycle a sample squared)

A pass has no gap between its samples. The confirmation pass uses the same
path with its own valid, which only the SSS correlator sees.

Scheduler
---------

At each half-frame start the scheduler advances the ephemeris by forward
differences: ``delay`` += ``delay_step`` (modulo 9,600 x 2^10),
``delay_step`` += ``delay_accel``, ``doppler`` += ``doppler_step``. A newly
written EPHEM group replaces the whole state at the next half-frame start
without advancing it. The half-frame's predictions are

* P = (floor(``delay`` / 2^10) - floor(Ct / 64)) mod 9,600;
* predicted Doppler Dp = ``doppler`` - Cf (24-bit wrap);
* predicted rate Rp = ``rate``,

where Ct and Cf are the timing and frequency of the correction in force.

The hypothesis grid is Doppler index i from -ND to +ND and rate index j from
-NR to +NR. Hypothesis (i, j) has Doppler Dp + i x ``doppler_spacing`` x 16
and rate Rp + j x ``rate_spacing``, both wrapping at their widths. Hypotheses
are taken in order, i fastest, four to a round (partition 0 first), and the
order restarts at (-ND, -NR) at each replay period. Partition k searches its
round's hypothesis with seed (Doppler, rate) on ``seed_data``.

A round is ceil(512 / ``OFFSETS``) passes (22 at 24). The scheduler keeps the
hypotheses, window start and half-frame of the last two rounds, so that each
peak is credited to the round that produced it.

Search partition
----------------

Each of the four ``pss_search`` instances correlates its round's samples
against the three PSS references at ``OFFSETS`` offsets a pass.

Rotator
~~~~~~~

For pass p of a round with seed Doppler D and rate R:

* F(0) = D x 2^12 + R x p x ``OFFSETS``, 36 bits signed, wrapping;
* phase(0) = 0, 24 bits unsigned;
* sample n is rotated by phase(n), then phase(n+1) = phase(n) + F(n) bits 35:12
  (mod 2^24) and F(n+1) = F(n) + R (mod 2^36).

With m = phase bits 23:18, C = floor(31 cos(2 pi m / 64) + 0.5) and
S = floor(31 sin(2 pi m / 64) + 0.5), the rotated sample is
rI = (I C + Q S + 8) >> 4 and rQ = (Q C - I S + 8) >> 4 (arithmetic shifts).

References and lanes
~~~~~~~~~~~~~~~~~~~~

PSS reference p (N_ID_2 = p) is the sign of the 128-point inverse DFT of the
PSS sequence d(n) of TS 38.211 section 7.4.2.2 on subcarriers n - 63, with the
bin at 64 empty. Chip t has sign bits a(t) for I and b(t) for Q (1 means
negative). ``scripts/gen_pss_ref.py`` computes them.

Lane k of PSS p, at pass sample c with t = c - k in 0 to 127, adds
rI a' + rQ b' to its real part and rQ a' - rI b' to its imaginary part, where
a' and b' are +1 or -1. At t = 31, 63, 95 and 127 the segment energy
E = (re^2 + im^2) >> 6 is added to the lane's non-coherent sum S (18 bits,
starting from zero each pass) and the lane restarts from zero. The final S is
the sum of offset o = p x ``OFFSETS`` + k. Offsets of 512 and above are
ignored. How S behaves at its top is given under Sum range and saturation.

Peaks
~~~~~

An offset o of PSS p is a local maximum when S(p, o) > 0,
S(p, o) > S(p, o-1) where o >= 1, and S(p, o) >= S(p, o+1) where o <= 510.
The partition keeps the four largest local maxima of the round, ranked by sum
(largest first), then offset (lowest first), then PSS index (lowest first).
After the round's last pass it sends four words, rank 0 first. A missing rank
is sent as zero.

.. list-table:: Peak word (``peak_data``)
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - sum S
   * - 26:18
     - offset o, 0 to 511
   * - 28:27
     - PSS index, 0 to 2
   * - 30:29
     - rank, 0 to 3
   * - 31
     - round tag, the parity of the partition's round count since reset

A partition's next seed register takes ``seed_data`` at ``seed_valid``. The
active seed is loaded from it at the first ``bc_first`` after reset or after a
pass with ``bc_last``, so a seed never changes a round in progress.
``peak_valid`` and ``peak_data`` come from flops, and ``peak_ready`` only
enables their load.

Sum range and saturation
~~~~~~~~~~~~~~~~~~~~~~~~

A requantized sample has I and Q within +-7, and the rotated sample then has
rI^2 + rQ^2 <= 392 at every angle. A lane adds that sample times a reference
chip of magnitude sqrt(2), so one chip moves the lane by at most 28, a
segment reaches a magnitude of at most 32 x 28 = 896, E at most
896^2 >> 6 = 12,544, and S at most 4 x 12,544 = 50,176. A PSS that fills the
requantizer at every chip with no rotation left over reaches that bound. It
is 19% of the 18-bit range, so S cannot reach 2^18 on any stream that the
front end can send, and neither can the SSS sum, which ``trk_sss`` forms from
the same samples in the same way.

S saturates at its largest value, 2^18 - 1 = 262,143. This is a change to
the frozen RTL (``13bbb5e``), which wraps S at 2^18, and is made by the
saturating-sum ECO (``eco/saturating_sum.patch``). Nothing after the sum
changes:

.. list-table::
   :header-rows: 1

   * - quantity
     - frozen RTL
     - with the ECO
   * - S after each later segment
     - (S + E) mod 2^18
     - min(S + E, 2^18 - 1)
   * - S after the first segment
     - E (at most 2^17 - 1)
     - E
   * - peak word bits 17:0, peak report words 3 to 18
     - S
     - S, 0x3FFFF when saturated
   * - local maxima, ranking, candidate table
     - as above
     - as above, on the saturated value

A saturated peak carries no mark of its own. It is the value 0x3FFFF in bits
17:0 of ``peak_data`` and of its peak report word. Saturated sums follow the
rules for equal sums. Along a run of saturated offsets of one PSS only the
lowest offset is a local maximum, since every later one fails
S(o) > S(o-1). Equal sums are ranked by lowest offset and then by lowest PSS
index, which is the tie rule of the frozen design's peak list.

The candidate table needs no change. The scaled energy G = (S x 4^s) >> 6 of a
saturated peak is below 2^22 at every shift:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - G of S = 262,143
     - 4,095
     - 16,383
     - 65,535
     - 262,143
     - 1,048,572
     - 4,194,288

``trk_cand`` forms score - (score >> 3) + G in 25 bits. With a score of at
most 2^24 - 1 that is at most 16,777,215 - 2,097,151 + 4,194,288 =
18,874,352, below 2^25, so the adder never carries out, and its bit 24
saturates the score at 2^24 - 1. The threshold and score comparisons take
stored values with no arithmetic. Repeated saturated peaks on one key at
s = 5 reach a score of 2^24 - 1 at the sixth update and stay there.

Candidate table
---------------

The table holds 256 entries of 48 bits in one SRAM. A peak with sum above
``peak_threshold`` updates entry o / 2 (o is its offset).

.. list-table:: Table entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 2:1
     - PSS index
   * - 3
     - offset bit 0
   * - 10:4
     - Doppler index i, signed
   * - 17:11
     - rate index j, signed
   * - 41:18
     - score, unsigned, saturating at 2^24 - 1
   * - 42
     - confirmed by SSS at least once
   * - 43
     - stale: no peak has updated the entry for 12 half-frames or more
   * - 47:44
     - half-frame count bits 3:0 of the last update

The peak's scaled energy is G = (S x 4^s) >> 6, where s is the AGC shift of the
searched half-frame, so energies of different gains are comparable. The key is
(PSS index, offset bit 0, i, j).

* Same key in a valid entry: score = score - (score >> 3) + G (saturating),
  half-frame field updated, stale bit clear.
* Invalid entry, stale entry with another key, or another key with
  8G > score: the entry is replaced by the new key with score 8G
  (saturating) and the confirmed and stale bits clear.
* Another key with 8G <= score in an entry that is not stale: the entry is
  unchanged.

A steady run of peaks of energy G brings its key's score to 8G, so a score
stands for eight times the recent mean of its key's peaks, and a new key
starts at that level. All hypotheses of one cell update the same entry, and
another hypothesis takes it only with a peak stronger than the held key's
mean. While its key gets peaks, the entry thus keeps the cell's strongest
hypothesis from one half-frame to the next, in whatever order the walk
reaches it, and its score combines that hypothesis' peaks. The Doppler index
and the rate index are both part of the key and follow the same rule.

Only the held key's own peaks lower its score. A key that gets no more peaks
(its cell has gone, or comes back under another PSS index, offset bit 0,
Doppler index or rate index, or its score came from one strong burst) holds
its entry until the sweep marks it stale, 12 half-frames after its last
peak, and the next peak of any key above ``peak_threshold`` then takes it. A
cell that stands alone at such an entry is entered, and can be confirmed, in
the replay period of the half-frame whose start marks the entry stale, at
the latest.

Peaks are served one every two cycles, round robin over the four ports
starting at partition 0. Each takes a read and, three cycles after it, a
write. A peak that reads an entry whose update is still in flight sees that
update. After a reset the table is cleared in 256 cycles, during which
``peak_ready`` is low at every partition.

At every half-frame start the table is swept once. Each valid entry whose
half-frame field lies 12 to 15 half-frames behind the new half-frame count
(modulo 16) gets its stale bit set. The sweep takes a read and a write for
each entry in slots that no peak, readback, confirmation or scan uses, so it
takes at least 512 cycles.

SSS confirmation and loop
-------------------------

Once in each replay period the tracking unit scans the table for the best
candidate: the valid entry that is not stale, has the largest score and whose
half-frame field lies within the last four half-frames, the lowest entry on a
tie. In a replay
period whose half-frame number is a multiple of the SSB period, the scheduler
then inserts one confirmation pass between two rounds, once sample ``ws`` + o +
``sss_distance`` + 127 of the candidate has been written since the last start
or slip of the half-frame that writes it. It replays 128 samples from
``ws`` + o + ``sss_distance``. A sample past 10,239 is read from the other
half at the index less 9,600.

The confirmation pass is rotated as a search pass with the candidate's Doppler
and rate as seed and p = 0, correlated against the SSS reference in four
segments of 32, and its energies are summed as in a lane. The candidate is
confirmed when the sum is at least ``sss_threshold``.

A confirmation measures the timing error Mt = (o - 256) x 64 (2^-6 sample) and
the frequency error Mf = i x ``doppler_spacing`` x 16. The first confirmation
after reset loads Ct = Mt and Cf = Mf and clears the rates Rt and Rf. Each
later one computes the predictions Ct + Rt and Cf + Rf, the errors
Et = Mt - (Ct + Rt) and Ef = Mf - (Cf + Rf), and then
Ct = Ct + Rt + (Et >> K1), Rt = Rt + (Et >> K2), and likewise for Cf and Rf
(arithmetic shifts, widths of the correction fields, wrapping). Each
confirmation sends a correction, and sets the entry's confirmed bit if the
entry still holds the candidate's key.

.. list-table:: Correction (``corr_data``)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - Ct, signed, 2^-6 sample: the front end delays its half-frame timing by Ct
   * - 43:20
     - Cf, signed, 2^-24 cycle a sample: the front end removes Cf from its frequency
   * - 47:44
     - sequence number, 1 to 15, then 1 again

The correction is absolute. The front end applies it from its next half-frame
start and names it in that half-frame's mark. It drops or repeats samples at
the start of the half-frame from which a new Ct applies, so every half-frame
holds 9,600 samples and a correction causes no slip.

Report stream
-------------

Reports are packets of 32-bit words: a header, then ``length`` payload words.

.. list-table:: Report header
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - type: 1 status, 2 peaks, 3 readback
   * - 15:8
     - payload length
   * - 31:16
     - report sequence number, counting reports sent since reset

.. list-table:: Status report (type 1, 2 words, at each half-frame start)
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 15:0
     - number of the starting half-frame (0 for the first after reset)
   * - 1
     - 18:16
     - AGC shift of the starting half-frame
   * - 1
     - 23:19
     - configuration valid bits, EPHEM in bit 19
   * - 1
     - 24
     - locked: a correction has been sent
   * - 1
     - 25
     - readback lost since the last status report
   * - 1
     - 26
     - correction mismatch since the last status report
   * - 1
     - 31:27
     - zero
   * - 2
     - 15:0
     - packet error count
   * - 2
     - 31:16
     - report drop count

.. list-table:: Peak report (type 2, 18 words, one a round)
   :header-rows: 1

   * - word
     - field
   * - 1
     - bits 15:0 round count since reset, bits 31:16 half-frame count of the searched half-frame
   * - 2
     - bits 6:0 i and bits 13:7 j of partition 0, bits 27:14 window start, bits 31:28 zero
   * - 3 to 18
     - the sixteen peak words in the order served (rank 0 of partitions 0 to 3, then rank 1, and so on)

.. list-table:: Readback report (type 3, 3 words)
   :header-rows: 1

   * - word
     - field
   * - 1
     - bits 8:0 address, bit 9 unknown address, bits 31:10 zero
   * - 2
     - data bits 31:0
   * - 3
     - data bits 47:32 in bits 15:0, zero above

Reports wait in a queue of 32 words. A report enters the queue whole, only if
there is room for all its words when its first word would enter, and reports
never interleave. A report that finds no room is dropped and the drop count
increments. A readback that finds no room also sets the readback lost flag.
When several reports are ready in one cycle they enter in the order readback,
status, peaks. Report back-pressure never reaches ``fe_ready`` or the search.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - content
     - width
   * - 0x000 to 0x005
     - EPHEM words 1 to 6
     - 24
   * - 0x008 to 0x00A
     - SEARCH words 1 to 3
     - 24
   * - 0x00C to 0x00D
     - TRACK words 1 and 2
     - 24
   * - 0x010 to 0x01F
     - SSSREF words 1 to 16
     - 16
   * - 0x020
     - AGC word 1
     - 24
   * - 0x040
     - status word 1, live
     - 32
   * - 0x041
     - status word 2, live
     - 32
   * - 0x042
     - slip count in bits 15:0, correction count in bits 31:16
     - 32
   * - 0x043 to 0x044
     - last correction bits 31:0, then bits 47:32
     - 32
   * - 0x100 to 0x1FF
     - candidate table entry (address - 0x100)
     - 48

A ``READ`` packet names the address in payload bits 8:0 and is answered by a
readback report. Counters saturate at their width. Configuration registers
read back the last complete packet of their group. An unlisted address reads
zero with the unknown bit set.

Further rules
-------------

* The half-frame started by the first mark after reset is number 0 and fills
  half 0. Rounds are counted from 0 after reset, and a partition's round tag is
  bit 0 of the round count.
* A packet of unknown type or wrong length still takes its words by index up
  to its check word (index ``length`` + 1), and is then dropped and counted
  once. Indices are compared modulo 256.
* A slip restarts only the fill. The half-frame keeps its number, shift,
  working set and predictions, sends no new status report, and the correction
  number in the slipping mark is not used. The tail of the previous half is
  written again.
* After 9,600 samples with no mark the next half-frame starts at the next
  sample and keeps the correction in force.
* The AGC target used to choose the shift of half-frame n+1 is the one in the
  working set of half-frame n+1.
* The hypothesis walk wraps at the grid size, also inside a round.
* The table's half-frame field holds the searched half-frame, and the scan
  takes an entry as recent when it is not stale and (n - field) mod 16 < 4,
  where n is the half-frame of the replay period. A period's half-frame lags
  the half-frame count by at most two, so the stale bit is set only on
  entries at least 10 half-frames old at any later scan, and an entry 16 or
  more half-frames old is never recent.
* The confirmation pass uses the period's Dp and Rp with the entry's i and j.
  Samples read from the other half carry that half-frame's own shift.
* Rt and Rf have the widths of Ct and Cf, and every step wraps.
* A forward wrap is judged only against a previous half-frame that had a
  replay period.
* The correction mismatch flag is reported in the status report of the
  half-frame that the mark starts, and then clears.
* Report sequence numbers count only reports that entered the queue.
* A half-frame's search uses the window start, predictions, shift, grid
  fields and configuration-ready flag fixed at its own start. The peak
  threshold, the TRACK and SSSREF groups and the AGC target come from the
  working set in force. Each TRACK and SSSREF field is read when it is used
  (the SSB period at the scan's end, ``sss_distance`` at the request, the
  reference and threshold in the pass, K1 and K2 in the loop update), so a
  confirmation across a half-frame start may mix two working sets. A
  half-frame that starts with the configuration incomplete gets no replay
  period.
* The table scan of a period starts when the sixteenth peak word of the
  period's first round has been served. The first scan after a cell appears
  therefore sees only the grid's first four hypotheses, and the first
  correction after reset can carry one of them. Later scans see the entries
  that the earlier periods' complete walks left, which hold the cell's
  strongest hypothesis.
* A confirmation request is taken only while a period is open, and is dropped
  when its last sample lies past index 19,839 of the two halves or when the
  period closes first. It runs at the next round boundary once its samples
  are written, ahead of the next round.
* Round count, half-frame count and report sequence number wrap at 16 bits.
  The packet error, slip and drop counts saturate.
* A report is admitted or dropped in the cycle that it becomes ready. A
  register readback becomes ready in the fourth cycle after the edge that
  takes the check word of its ``READ``, and a status report in the fourth
  cycle after the edge that takes the check word of the mark (with no mark,
  the first sample word of the half-frame). Either is later by any cycles
  that this word waits in the parser, and a mark or first sample word waits
  there until the sample words ahead of it are written to the buffer. A
  table readback becomes ready when its data arrive, and a peak report at the
  first served peak word of its round. The ports do not show when these two
  become ready, so their order against another report made within a few
  cycles is not defined at the ports. The readback lost and mismatch flags
  clear when a status report is made, even one that is dropped.
* One ``READ`` is handled at a time. The check word of a second one waits in
  the parser until the first report is in the queue or dropped.
* Configuration registers and the working set reset to zero.
* Partition k's scan inputs are ``scan_in`` bits 4k+3 to 4k.
* A seed strobe in the same cycle as the ``bc_first`` that starts a round
  serves the next round.
* A partition drops a round's four peak words when any word of its previous
  round, including one in the output register, is still unsent one cycle after
  the round's last sum.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration packet and ``READ`` of the same register
     - stream order: a read after the packet returns the new value
   * - configuration packet and the scheduler's copy
     - the copy at a half-frame start takes every group complete by then
   * - fill write and replay read on one SRAM
     - the read goes first, the write waits at most two cycles
   * - fill write into the replayed window
     - the write waits until the round in progress ends
   * - four peak ports valid in one cycle
     - served round robin from partition 0, one every two cycles
   * - two peaks on one table entry in flight
     - the second sees the first's update
   * - peak update, table scan, confirmation flag write and table readback
     - peak updates first, then readback, then the flag write, then the scan
   * - readback, status and peak reports ready together
     - readback, then status, then peaks, each whole
   * - seed arriving during a round
     - held as next seed, active from the next round
   * - frame mark in mid half-frame
     - slip: the half-frame in fill restarts
