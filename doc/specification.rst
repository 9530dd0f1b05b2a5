===========================================
Oneonta-DEMOD Eight-Channel MR-FSK Receiver
===========================================

1 Description
=============

Oneonta-DEMOD is the receive baseband of a utility data concentrator. It takes
10-bit I/Q samples for eight MR-FSK channels from an external sub-GHz front
end, demodulates 2-FSK and 4-FSK at any symbol rate from 50 to 200 ksym/s,
decodes the optional rate-1/2 convolutional code, removes the data whitening,
checks the FCS and hands whole frames to a host MCU over an 8-bit bus.
Configuration and status use a daisy-chained register ring, so several chips
share one host line. The chip is built in IHP SG13G2 with twelve SRAM macros
and a 65-pad ring.

The receive chain is shared between the channels wherever the rate allows.
One channel front end takes a sample every 8 core cycles, one correlator bank
takes a symbol in 8 cycles, and one Viterbi decoder serves all channels. Each
channel keeps its own state in registers and its own frame buffer.

The ports, registers, bus protocols and reset behaviour are given in the
interface document (doc/interface.rst). This document gives the function,
the numbers that define it and the physical plan.

2 Clocks and Rates
==================

2.1 Clocks
----------

The chip has one core clock and three boundary clocks. The names below are
used in the constraints, the limits and the sign-off configuration.

=========  ===============================  ==========  =========================
Clock      Source                           Period      Domain
=========  ===============================  ==========  =========================
core_clk   pad core_clk                     8.68 ns     core logic, SRAMs
fe_clk     pad fe_clk, from the front end   34.72 ns    pad capture, FIFO write
ring_clk   pad ring_clk                     100 ns      ring shift register
host_div   core_clk divided by 4            34.72 ns    host boundary registers
host_clk   host_div forwarded to its pad    34.72 ns    generated, on the port
=========  ===============================  ==========  =========================

The core clock runs at 115.2 MHz, 72 times the top sample rate of 1.6 MS/s per
channel. fe_clk and ring_clk are asynchronous to core_clk. host_div is
derived from core_clk and is timed with it as a related clock.

The front end's sample clock, and with it fe_clk, may differ from core_clk's
nominal ratio by up to +/-1,000 ppm. This is the allowed fe_clk to core_clk
offset. It is five times the 200 ppm that the plan requires at least, and the
intake capacity below covers it with margin.

2.2 Sample rate and intake capacity
-----------------------------------

The front end sends 12.8 MS/s in total, one sample per fe_strobe. At 28.8 MHz
that is 2.25 fe_clk cycles per sample on average. The front end may send up
to 8 strobes back to back and must then leave at least one fe_clk cycle
without a strobe.

The channel front end takes one sample whenever the intake FIFO holds one, at
most one every 8 core cycles. Its capacity is 115.2 / 8 = 14.4 MS/s, which is
12.5% above the nominal 12.8 MS/s and 12.4% above the fastest allowed rate
(12.8 MS/s plus 1,000 ppm, 12.8128 MS/s).

The intake FIFO has 16 entries. During a burst of 8 strobes (277.8 ns) the
core takes at least 4 samples, so at most 4 more accumulate. Synchronizer
latency (2 core cycles plus 2 fe_clk cycles, 87 ns) holds back at most 2 more.
Sixteen entries leave 10 entries of margin. A sample that arrives at a full
FIFO is dropped and counted (register SAMPLES_DROPPED).

2.3 Sample order
----------------

Samples of one channel arrive in time order, 1.6 MS/s per channel, tagged by
fe_tag. Samples of different channels may be interleaved in any order. The
chip assumes nothing about the order of channels and keeps the state of each
channel apart. Two samples of one channel must be at least 4 strobes apart.
The front end may pause, and each channel's timing follows its own samples.

3 Receive Chain
===============

3.1 Signal format
-----------------

A channel carries IEEE 802.15.4 SUN FSK frames (IEEE Std 802.15.4-2020,
clause 19, SUN FSK PHY) with modulation index 1. The symbol rate R is any
value from 50 to 200 ksym/s. The tone frequencies, in cycles per symbol
relative to the channel centre, are as follows.

=====  =====================  ===================  =================
Tone   Frequency (cyc/sym)    4-FSK data (b0 b1)   2-FSK and SHR bit
=====  =====================  ===================  =================
t0     -1.5                   01                   4-FSK SHR: 0
t1     -0.5                   00                   2-FSK: 0
t2     +0.5                   10                   2-FSK: 1
t3     +1.5                   11                   4-FSK SHR: 1
=====  =====================  ===================  =================

The SHR (preamble and SFD) always carries one bit per symbol. A 4-FSK channel
sends it on the outer tones t0 and t3, and a 2-FSK channel on t1 and t2. The
PHR and PSDU of a 4-FSK frame carry two bits per symbol, b0 first.

The frame is made of the following fields, sent in this order.

=========  ===========================================  ====================
Field      Content                                      Bits
=========  ===========================================  ====================
Preamble   phyFskPreambleLength octets of 0x55          32 or more
SFD        0x904E (uncoded PHR and PSDU), 0x6F4E        16, leftmost first
           (coded)
PHR        see 3.9                                      16
PSDU       MAC frame with its FCS, 1 to 2,047 octets    8 x length
=========  ===========================================  ====================

Octets of the PHR and PSDU are sent least significant bit first, except the
PHR's frame length, which is sent most significant bit first.

The shortest preamble that the mesh allows is 4 octets (32 symbols), the
minimum of phyFskPreambleLength (IEEE Std 802.15.4-2020, 11.3 PHY PIB
attributes). Acquisition is sized for it (3.6).

3.2 Sample intake
-----------------

The pad capture registers take fe_i, fe_q, fe_tag and fe_strobe on the rising
edge of fe_clk. A strobed sample is written into the 16-entry FIFO, with Gray
pointers synchronized by two flip-flops in each direction. The core side
presents the oldest sample to the channel front end.

3.3 Channel front end
---------------------

One shared datapath processes each sample in an 8-cycle slot. It keeps the
state of each channel in registers. The steps below are exact, and the
reference model follows them bit for bit. Arithmetic is two's complement,
and ``>>>`` is an arithmetic shift right (rounding toward minus infinity).

DC removal. Each channel holds a 20-bit signed accumulator ``dc_i`` and
``dc_q``, reset to 0. For input ``x`` (10-bit signed)::

    y    = x - (dc >>> 10)           (11-bit signed)
    dc   = dc + y                    (20-bit, saturating)

The time constant is 1,024 samples, 32 symbols at 50 ksym/s. A shorter one
removes the line that the alternating preamble has at its mean frequency and
spoils 2-FSK acquisition near zero offset at the lowest rates.

DC hold. The corrected words of every symbol (3.7) carry a hold flag.
From the input sample that loads words with the flag set, up to the one
that loads words without it, the accumulators keep their value: ``y`` is
formed as above and ``dc`` is not updated. A reset clears the flag. The
flag is set as follows.

* A tracking symbol (ACQUIRE or TRACK) sets it when the offset of the
  channel's last ACQUIRE command is -4 or -3 bins.
* A search symbol sets it while the channel's search hold is on. The
  search hold is switched on by a 2-FSK search symbol with ``M* >>> 3 >=
  ACQ_THRESH``, a tone contrast D* above 0 and a best lane (t*, b*) that
  lies 3 bins or more from the channel centre, that is ``|4 (2 t* - 3) +
  o_w + b* - B0| >= 3`` (3.6). It is switched off by a search symbol with
  ``M* >>> 3 < ACQ_THRESH``, by every tracking command and by a reset.

A frame near -0.5 cycle per symbol has a tone (the 2-FSK '1', the 4-FSK
t2) within a bin of the channel centre. The DC removal would learn it
during the frame and give it back afterwards as a residue of about half
the tone amplitude, which the search would take for a tone. During the
search the same removal would learn the '1' tone of a 2-FSK preamble near
that edge and blank the lanes that find it; its '0' tone lies a cycle
below the centre and switches the search hold on. A front end's own DC
appears on the lanes within 2 bins of the centre, so it is learned in
search as before.

Gain. ``GAIN`` is the channel's 8-bit unsigned gain register (64 is unity).
With ``mag(v) = max(|v_i|, |v_q|) + (min(|v_i|, |v_q|) >>> 1)`` and ``/``
the integer quotient::

    w    = (y * GAIN) >>> 6
    z    = w                                    if -512 <= w_i, w_q <= 511
    z    = sat10((w * s) >>> 9)                 otherwise
    s    = 4088 / ((((mag(y) * GAIN) >>> 6) >>> 6) + 1)

``sat10`` clamps to -512 .. 511. When either part of the product leaves
the 10-bit range, the limiter scales both parts by s / 512 (at most 454 /
512), so the sample keeps its phase and ends inside the range. Clipping I
and Q apart would turn a tone at f into one with images at -3f and 5f,
which the search lanes take for tones several bins away.

Derotation. Each channel holds a 16-bit unsigned NCO phase ``phase`` and a
16-bit signed frequency word ``freq``. With ``k = phase[15:10]`` and the
quarter-wave table ``COS64`` of 3.4::

    c    = cos64(k),  s = sin64(k)   (8-bit signed, Q1.7)
    d_i  = sat10((z_i * c + z_q * s) >>> 7)
    d_q  = sat10((z_q * c - z_i * s) >>> 7)
    phase = phase + freq              (modulo 2^16)

Integrate and dump. The timing NCO ``tphase`` (18-bit unsigned, one eighth of
a symbol is 65,536) advances by ``STEP``, the channel's rate word::

    STEP = round(R * 8 * 65536 / 1.6e6)      (16,384 at 50 ksym/s, 65,536 at 200)

Each channel accumulates ``acc_i`` and ``acc_q`` (13-bit signed). For each
input sample::

    acc  = acc + d
    t    = tphase + STEP + adjust     (adjust: see 3.7, applied once)
    if t >= 65536:   write sat10(acc >>> DSHIFT) as the next eighth, acc = 0
    if t >= 131072:  write the same value again as the next eighth
    tphase = t mod 65536               (t < 0 is taken as 0)

``DSHIFT`` is 0 for STEP of 49,152 or more, 1 for STEP of 24,576 or more and
2 below. An input sample that passes two eighth boundaries writes its value
twice, so every eighth gets a write and every symbol gets its full count of
eighths, however the timing loop moves the boundaries (design review R14).
When the double write completes a symbol, its second write is the first
eighth of the next symbol.

After any reset a channel starts with freq = 0, tphase = 0, a 6-eighth symbol
and write index 0, and its sample store reads as zero.

Symbol boundary. Each channel counts written eighths. When the count reaches
the symbol length (8 in tracking, 6 in search, 4 to 11 for the alignment
symbol, see 3.6), the symbol is complete and the count restarts.

The write that completes a symbol is the reference event of the latency
figures below: it is called the symbol's last write.

3.4 Tables
----------

The derotation and the correlator references use one 64-entry cosine table
in 1/64 of a cycle. The first quarter is given below; the rest follows by
symmetry, ``cos64(k) = cos64(64-k)``, ``cos64(32-k) = -cos64(k)`` and
``sin64(k) = cos64(k-16)``, indices modulo 64.

Derotation table, Q1.7, k = 0 to 16:

    127 126 125 122 117 112 106 98 90 81 71 60 49 37 25 12 0

Correlator reference table, 5-bit signed (REF_BITS = 5), k = 0 to 16:

    15 15 15 14 14 13 12 12 11 10 8 7 6 4 3 1 0

The reference precision was chosen with the model, which gives the
correlation loss of 4, 5 and 6 bits (model/README.rst).

3.5 Sample buffer and correlator bank
-------------------------------------

Each channel has a 16-entry circular sample buffer of 10-bit I and Q. The
front end writes the next entry at each eighth. When a symbol is complete,
the correlator reads the 8 entries that end at the symbol's last write, so a
shortened or lengthened symbol is correlated over its last 8 eighths. An
entry is overwritten no earlier than 8 eighths later (at least 576 cycles),
and the correlator reads it within 20 cycles of the symbol's last write.

The bank has one lane for each tone t (0 to 3) and offset bin b (0 to
OFFSET_BINS - 1), 4 x OFFSET_BINS lanes. Every lane takes the same sample in
each cycle, so a symbol takes 8 cycles. For sample n (0 to 7) of the symbol,
lane (t, b) accumulates::

    p    = n * (8*t - 12 + b - B0)  mod 64       (B0 = OFFSET_BINS / 2, rounded down)
    C   += s[n] * conj(ref(p))                     ref(p) = ref_cos(p) + j ref_sin(p)

that is, the reference tone frequency is (2t - 3)/2 + (b - B0)/8 cycles per
symbol. C is 18-bit signed in each part. 2-FSK uses the lanes of t1 and t2
only. The lanes of tone t at bin B0 also keep their sum after sample 3 (the
first half, H1); the second half is H2 = C - H1.

Symbols are correlated in the order of their last writes. A symbol that
completes while another is correlated waits in a queue of 8 (one per
channel). Completions are at least 8 cycles apart on average, so the queue
holds at most one waiting symbol in normal traffic.

The correlator bound is: every symbol's last correlation ends at most 72
cycles after its last write (figure corr_cycles). The design gives at most
20.

3.6 Symbol detector and acquisition
-----------------------------------

The detector forms the magnitude ``M = max(|re|,|im|) + min(|re|,|im|) / 2``
(integer halving) of every lane, and a pipelined maximum over all lanes that
the modulation uses, giving the best tone and bin (t*, b*) and M*. Ties go to
the lower lane number, lane = t * OFFSET_BINS + b. In search the maximum is
taken only over bins whose offset o_w + b - B0 lies in -4 to +3, and a 4-FSK
channel uses only its SHR tones t0 and t3; otherwise 4-FSK uses all four
tones and 2-FSK tones t1 and t2.

Search. An idle channel searches in rounds. The search span is 8 bins of
1/8 cycle per symbol, offsets k = -4 to +3. With OFFSET_BINS = B >= 8 one
window covers it; otherwise W = ceil(8 / B) windows are stepped, window w
centred at o_w = -4 + w*B + B0 bins (o_0 = 0 for B >= 8). Each search symbol
is 6 eighths long, so successive symbols test timing hypotheses 2 eighths
apart, and 4 symbols cover all four hypotheses. A round is 4W symbols (8 at
B = 4 to 7, 4 at B = 8 to 12), each window held for 4 symbols.

Each search symbol's command carries the window centre of the next symbol,
so a window change takes effect by the rule of 3.7. When W > 1, a search
symbol that starts a window (round index 0 or 4, and so also the first symbol
after a restart) is 8 eighths long, so that no tested hypothesis mixes two
window centres; the others stay 6. The first symbol after a reset is 6.

Each search symbol is ranked. In 4-FSK the rank D* is M*, with b* and t*
those of the lane maximum. In 2-FSK the detector forms the tone contrast
D(b) = \|M(t2, b) - M(t1, b)\| for every bin b inside the span; D* is the
largest, b* its bin (the lower on a tie), and t* is t2 when M(t2, b*) >
M(t1, b*), else t1. A window that straddles two alternating preamble
symbols evenly correlates almost as well at their mean frequency as an
aligned one does on a tone, but it shows no contrast between the tones. An
uneven split can still win a round near the lower span edge, with its peak
on a lane between the tones; SYNC then ends within a few symbols (3.8) and
the next round is taken.

The best symbol of a round is the first with the largest D*. The round is
taken if each of its first four symbols (its first window) had ``M* >>> 3
>= ACQ_THRESH``. When W > 1 it is also taken if its first symbol and each
symbol of the window that holds the best symbol had ``M* >>> 3 >=
ACQ_THRESH``. Otherwise a new round starts. A round that starts on a
preamble's last few eighths would otherwise align the boundary mid-symbol.

Gap. A round is not taken when a symbol after its best symbol had ``M* >>>
3 < ACQ_THRESH >>> 2``. The signal of the best symbol has then ended within
the round, and the next round starts on what follows the gap. Every other
round that the rule above accepts is taken, also the first round after a
SYNC exit.

Edge lanes. In a 2-FSK round the channel keeps two 8-bit values, E_low,
the largest ``M(t1, b) >>> 11`` over the round's symbols whose window holds
the bin b of offset -4, and E_high, the largest ``M(t2, b) >>> 11`` over
those whose window holds the bin of offset +3. Both start at 0 with the
round. When the round is taken with its best symbol at offset +3 and E_low
> E_high, the offset taken is -4, and when it is taken at -4 and E_high >
E_low, it is +3. The alignment length is unchanged. Near one edge of the
span the other tone's lane at the opposite edge lies about one bin from the
true tone and often has the largest contrast.

When a round is taken, the NCO moves to the offset taken, ``freq =
(offset * STEP) >>> 6`` with offset = o_w + b* - B0 unless the edge lanes
change it, and the next symbol gets the alignment
length L = ((e_best - e_last - 4) mod 8) + 4 eighths, where e_best and
e_last are the end positions, in eighths, of the best and the last symbol of
the round. The alignment symbol is an ordinary tracking symbol: its bit
enters the SFD register and the loop runs on it. All later symbols are 8
eighths long.

Acquisition time. A preamble that starts after silence is found by the
round during which it starts or by the next. A round is 24 eighths (3
symbol periods) at B = 8 to 12 and 52 eighths (6.5 symbol periods) at B = 4
to 7, so two rounds and the alignment symbol take 7.5 and 14.5 symbol
periods, against the 32-symbol shortest preamble. After the end of a frame
or of a signal that the channel cannot use, a first acquisition on the end
of that signal or on an uneven window, and its exit from SYNC, can come
first, and the same happens in rare cases after silence when the first
round takes a lane about 2 bins off. The SFD guard (3.8) lets an
acquisition with four preamble symbols left still receive the frame. The
worst measured time is 28.4 symbol periods, a margin of 3.6 against
the shortest preamble. The times at every size are given in
model/README.rst, section 5.1.

Soft symbols. With Mt = M(t, B0), Mc = max over the decision tones of Mt
(all four in 4-FSK, also during the SHR; t1 and t2 in 2-FSK), and
e the position of the highest set bit of Mc::

    4-FSK data:  s0 = max(M2, M3) - max(M0, M1)      s1 = max(M0, M3) - max(M1, M2)
    4-FSK SHR:   s  = M3 - M0       (hard bit: M3 - M0 >= 0)
    2-FSK:       s  = M2 - M1
    soft         = clamp(s >>> (e - 2), -7, 7)   (s << (2 - e) for e < 2)

A positive soft value means bit 1. The hard bit is 1 when s >= 0.

3.7 Carrier and timing loop
---------------------------

The loop is decision-directed and runs once per symbol in tracking. The
decision is t^ = the decision tone with the largest Mt (ties to the lower
tone). The loop keeps the decision and \|H2\| of every symbol of the channel,
whatever the command, and uses them only in tracking. Acquisition clears I
and the timing count.

Frequency error ``ef = sign(M(t^, B0+1) - M(t^, B0-1))`` (0 when equal). The
PI filter keeps the integral ``I`` per channel::

    I    = clamp(I + ef * (STEP >>> 11), -(STEP >>> 4), STEP >>> 4)
    freq = base + I + ef * (STEP >>> 9)

where ``base`` is the word set at acquisition.

Timing error. With H1 and H2 the half sums of lane (t^, B0), and the previous
symbol's decision and second-half magnitude kept per channel, the error is
taken only when the decision changed::

    et = |H2 of previous symbol| - |H1 of this symbol|
    if |et| > (Mc >>> 3):  count = count + sign(et)
    if count = +4:  adjust = -8192, count = 0     (retard: next boundary later)
    if count = -4:  adjust = +8192, count = 0     (advance)

Application. The corrected words (freq, adjust, the next symbol length, and
a new STEP at a mode switch) for a symbol are loaded when the channel's input
sample i + 2 is taken, i being the sample that completed the symbol. Sample
i + 2 is derotated with the old phase; its phase step and its timing step
already use the new words. The loop bound is: the
corrected word is ready at most 84 cycles after the symbol's last write
(figure loop_cycles). At 72 cycles per channel sample the word is needed
after 144 cycles; if a burst brings that sample earlier, the front end waits
for the word.

3.8 Frame control
-----------------

Each channel runs the following states.

=========  ===================================================================
State      Action
=========  ===================================================================
RESET      Held by the channel's soft reset. Accepts no symbol.
SEARCH     Search rounds (3.6).
SYNC       Tracking; hard bits of the SHR enter a 16-bit register that starts
           at 0 with each acquisition and is matched against both SFDs. The
           rules below decide each symbol's command.
PHR        16 PHR bits are passed on; coded frames pass their code bits. A
           coded frame is in PHR while its 32 PHR code bits are passed.
PSDU       Data bits or code bits are passed on until the frame's length is
           reached, then back to SEARCH.
=========  ===================================================================

In SYNC an SFD match takes precedence. For every other symbol the rules
below are applied in this order, and the first that returns the channel to
SEARCH or issues an ACQUIRE command (a step) ends the symbol. The SHR tones
are t0 and t3 in 4-FSK and t1 and t2 in 2-FSK, and the SHR tone of a symbol
is the one of its hard bit (t3 or t2 for 1). With o the offset of the
channel's last ACQUIRE command, a step to offset o' sets o to o'. Rules 2,
3 and 7 keep evidence counts, which start at 0 with each acquisition and
timing step and are cleared together whenever the trim, rule 3 or rule 7
reaches its limit.

1. A symbol with ``M* >>> 3 < ACQ_THRESH`` returns the channel to SEARCH.
2. Timing step and trim. Until the first match (rule 6), and once per
   acquisition, a symbol whose SHR tones' centre magnitudes differ by less
   than ``Mc >>> 1`` counts, and any other symbol clears the count. At the
   second in a row the command is ACQUIRE with offset o and a length of 4
   eighths, and SYNC starts again as at an acquisition (the register at 0,
   no bit taken, no repeat, the timeout count at 0, no match). Otherwise,
   with H1 and H2 the half sums of lane (t^, B0) (3.7), a symbol with
   ``|H2| < |H1| >>> 1`` is late and one with ``|H1| < |H2| >>> 1`` early.
   At the second late or the second early symbol in a row (the trim) the
   evidence counts are cleared, and the command is ACQUIRE with offset o
   and a length of 6 eighths (late) or 10 (early). The register, the bits
   taken, the repeats, the timeout count and the match are kept, and rules
   3 to 7 are not applied to that symbol.
3. Bin step. On a symbol whose t^ is its SHR tone, with ``S = M(t^, B0+1)
   - M(t^, B0-1)``, a count goes up by one when ``S > Mc >>> 2`` and down by
   one when ``-S > Mc >>> 2``. When it reaches +3 or -3 the evidence counts
   are cleared, and the command is ACQUIRE with offset o + 1 or o - 1 and a
   length of 8 eighths, unless that offset lies outside -4 to +3. The
   register, the bits taken, the repeats, the timeout count and the match
   are kept, and rules 4 to 7 are not applied to a symbol that steps.
4. When at least six SHR bits have been taken and the register's six newest
   bits are all 0 or all 1, the channel returns to SEARCH. Neither SFD holds
   six equal bits.
5. An SHR bit equal to the bit before it is a repeat. The first bit after
   an acquisition or timing step is not tested. Repeats are counted from
   the acquisition or timing step, and again from 0 at every match (rule
   6). The second repeat returns the channel to SEARCH before the first
   match, and the third after it.
6. A timeout count is cleared whenever the register's low 8 bits are 0x55
   or 0xAA (a match) and counts up otherwise. The channel returns to SEARCH
   when it reaches 32, or 10 before the first match, so a wrong-tone
   acquisition restarts the search early.
7. Half-cycle step, on a 4-FSK channel. A symbol with hard bit 0 and t^ =
   t1 is upward evidence, one with hard bit 1 and t^ = t2 downward
   evidence, each with its own count. At the third piece of one kind the
   evidence counts are cleared, and the command is ACQUIRE with a length of
   8 eighths and offset o + 4 (upward) or o - 4 (downward) where that lies
   in -4 to +3, otherwise o + 2 or o - 2 limited to -4 to +3, unless that
   is o. The register, the bits taken, the repeats, the timeout count and
   the match are kept.

SFD guard. Rules 5 and 6 do not return the channel to SEARCH while the
register's newest bits are the preamble's last four bits (1 0 1 0, the
last sent last) followed by the first p bits of either SFD, for some p
from 3 to 15. Where these 4 + p bits exceed the register, its 16 bits are
compared with their newest 16. Register bits from before the acquisition
count as 0. The counts go on, and a limit reached under the guard ends
SYNC at the first symbol outside it. A channel acquired with four or more preamble symbols left
thus still receives the SFD, which rules 5 and 6 would otherwise end
before a match, while random bits of a signal that the channel cannot use
rarely hold the guard, because they must mimic the preamble's end as well.

Otherwise the command is TRACK. Rules 1, 4, 5 and 6 end a SYNC held on a
signal that the channel cannot use. A random 0x55 or 0xAA in such a
signal no longer holds SYNC for 32 symbols, as the third repeat after it
ends SYNC. A round that spans the end of another
transmission and the start of a preamble can take that transmission's
timing, so every window straddles two preamble symbols (the step of rule
2) or ends 2 or 3 eighths off, which the loop's steps of 1/64 symbol do
not mend before the SFD (the trim), or its offset a few bins from the
preamble's (rule 3). A window that spans two symbols also weakens the
slope of rule 3, so the trim comes first. The outer-tone search can
take a line half a cycle from a 4-FSK preamble, or a lane a few bins off at
rates where an eighth holds one or two input samples. Its SHR still decodes
because M3 - M0 keeps its sign, while the symbols of one SHR value are
decided on the inner tone beside it (rule 7), and without the step the PHR
would be read one tone off.

The SFD selects the frame's coding: 0x904E uncoded, 0x6F4E coded. A coded
frame's code bits are 2 x (16 + 8 x length + 3), rounded up to a multiple of
16, and are counted from the first PHR code bit.

For an uncoded frame the PHR outcome applies to the loop command of the
symbol that carries the PHR's last bit, so frame control waits for the back
end's answer before it sends that command. The back end answers within a
few cycles. An answer that has not come after 31 cycles is given up, and the
command is sent as for a PSDU symbol. A bad coded PHR ends the frame at
the symbol whose code bits let the decoder decide the PHR; that moment
depends on the decoder's turns and is not exact.

Mode switch. A PHR with MS = 1 (3.9) carries a mode-switch entry, b1 + 2 x
b2, and is taken as a mode switch whether it came coded or uncoded. The
channel then takes the rate and modulation of that entry of the MODE_TABLE
register for the next frame, and its FEC scheme bit. The new setting takes
effect within 2 us of the last write of the symbol that carries the PHR's
last bit. The 2 us holds for an uncoded mode-switch PHR, and a coded one
takes effect when the decoder has decided the PHR. The following PPDU may begin as soon as the mode-switch PPDU ends,
so the receiver must be ready for the new mode within the gap between the
two (IEEE Std 802.15.4-2020, clause 19 SUN FSK PHY, mode switch mechanism);
2 us is a small part of the shortest such gap. The
switched setting ends, and the channel returns to its configured setting,
when the next frame ends, is dropped or has a bad PHR, or when 256 symbol
periods of the switched rate pass without an SFD (design review R15). The
timeout adds the length in eighths of every symbol that completes after the
switch until an SFD is found; at 2,048 the channel returns to its configured
setting and starts a new round. The count starts with the symbol after the
one that carries the PHR's last bit, and a symbol that brings it to 2,048
ends the switch even if it completes an SFD. A mode-switch PHR received
while switched replaces the switched setting and restarts the timeout. A
dropped switched frame keeps the switched setting to its end.

3.9 PHR
-------

The PHR is 16 bits, b0 sent first.

=======  =====================  ==============================================
Bits     Field                  Meaning
=======  =====================  ==============================================
b0       MS                     0: data frame, 1: mode switch
b1-b2    reserved / MSPE        data: must be 0; mode switch: table entry
b3       FCS type               data: 0 CRC-32, 1 CRC-16; mode switch: FEC
                                scheme of the next frame (0 NRNSC, 1 RSC)
b4       DW                     data: data whitening on
b5-b15   length                 data: PSDU octets, b5 most significant
=======  =====================  ==============================================

A data PHR is bad if b1 or b2 is set, or the length is less than the FCS
length (2 or 4) or more than 2,047. A mode-switch PHR carries even parity
over b0 to b15 and is bad otherwise; b4 to b14 are not used. A mode-switch PHR
is always sent uncoded. A bad PHR ends the frame; it is counted in the
channel's PHR_ERRORS.

3.10 Deinterleaver and Viterbi decoder
--------------------------------------

Coded frames carry code bits c0, c1 for each information bit. Two codes are
supported, both constraint length 4, rate 1/2, with state (m1, m2, m3), m1
the most recent.

=======  =================================  ==================================
Code     Outputs                            Feedback
=======  =================================  ==================================
NRNSC    c0 = u ^ m1 ^ m3                   m = (u, m1, m2)
         c1 = u ^ m1 ^ m2 ^ m3
RSC      c0 = u                             w = u ^ m2 ^ m3, m = (w, m1, m2)
         c1 = w ^ m1 ^ m3
=======  =================================  ==================================

Three tail bits return the encoder to state 0 (u = 0 for NRNSC, u = m2 ^ m3
for RSC). Pad code bits after the tail fill the last block of 16 and are
ignored.

Interleaving is used with RSC. In each block of 16 received code bits, bit j
is written to position ``4 * (j mod 4) + j div 4``. NRNSC frames are not
interleaved.

The soft-bit buffers hold 4-bit soft code bits, 8 per word, 128 words (512
information-bit steps) per channel. The decoder reads them in order and
performs one add-compare-select step per cycle over 8 states. The branch
cost is ``(c ? 7 - s : 7 + s)`` summed over both code bits, path metrics are
8-bit and compared modulo 256, and a tie keeps the predecessor with m3 = 0.
States are numbered 4 x m1 + 2 x m2 + m3. Path metrics start at 0 for state 0
and 64 for the others. Block d (16 steps) is decided by tracing back from the
best state (lowest on a tie) after exactly d + 40 steps. If the frame's end
(16 + 8 x length + 3 steps) is known and is at most d + 40, the rest of the
frame is decided from state 0 at the end instead. A block after the first is
never decided before the end is known, so the first block of a very short
frame may run over pad steps. The decoder passes on the information bits and
not the tail steps.

3.11 Frame back end and frame store
-----------------------------------

The back end parses the PHR (3.9), removes the whitening from the PSDU and
checks the FCS. Whitening is PN9, x^9 + x^5 + 1, seeded with all ones at the
first PSDU bit: the bit is XORed with s[0], and the register shifts in
s[0] ^ s[5] at s[8]. The FCS is the standard's: CRC-16 (x^16 + x^12 + x^5 +
1, register starting at 0) or CRC-32 (IEEE 802.3 polynomial, register starting
at all ones, FCS sent complemented), both shifted least significant bit
first. Over the whole PSDU, FCS included, the register ends at 0x0000
(CRC-16) or 0xDEBB20E3 (CRC-32, in the reflected register order) for a good
frame.

Room check. At the PHR of a data frame the back end needs ceil(length / 4)
free words in the channel's 512-word frame buffer and a free entry in the
channel's descriptor queue of 4 entries. If either is missing, the frame is
dropped whole and counted in FRAMES_DROPPED; it is still demodulated to its
end. A bad PHR is counted in PHR_ERRORS alone, and no room check is made for
it. The back end never writes a word that the host has not read. The
descriptor queue keeps each queued frame's length and FCS result outside the
RAM, so a 2,047-octet PSDU still fits its 512 words (design review R16). A
frame's descriptor and words are held from its PHR until the host has read
it. FRAMES_DROPPED and PHR_ERRORS are cleared by rst_n only.

Octets are packed four to a word, the first octet in bits 7:0. At the
frame's end the descriptor (start word, length, FCS type, FCS result,
whitening) is committed, and the channel number joins the completion queue.

Back-end reset. CONTROL.BACKEND_RESET holds the deinterleaver, the decoder,
the back end and the frame store in reset while it is 1. Every stored frame
and descriptor is lost, and from release 1.1 the host interface is held with
them (3.12). None of these units accepts a bit in the reset, so frame
control passes no bit of any frame then, and it ends every frame that the
reset meets. From release 1.1, a channel that is in the PHR or PSDU state
in any cycle while the bit is 1, a PHR waiting for its answer (3.8)
included, keeps a reset mark until its next symbol or the expiry of that
wait. At that event frame
control ends the frame and passes none of its bits, the channel starts a new
search round, and the frame is counted once in the channel's FRAMES_DROPPED,
so that the host learns of every frame that the reset took. A symbol that
completes an SFD while the bit is 1 starts no frame and is counted in the
same way. A frame whose PHR already found no room was counted at its room
check and is not counted again.

The mark acts in frame control alone. The deinterleaver, the decoder, the
back end and the frame store are reset only while the bit is 1, and only the
bit refuses an SFD. The mark is set only while the channel is in PHR or
PSDU, and a symbol of the channel in any other state clears it, so a channel
in SYNC has none, and an SFD matched after the pulse starts its frame as
usual. A pulse of any length ends every frame in progress, so the host may
set the bit in one ring write and clear it in the next.

The bit is a core-clock register of the ring. Frame control handles one
event a cycle (a symbol, a PHR outcome or the expiry of a PHR wait) and
reads the bit and the channel's mark in the cycle in which it handles a
symbol or an expiry. The outcome of each order of a pulse and a channel's
events is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Order
     - Outcome
   * - The whole pulse falls between two symbols of a channel in PHR or
       PSDU.
     - The mark ends the frame at the next symbol, and the frame is counted
       once. No bit of the frame reaches the back end after the pulse.
   * - The pulse ends in the cycle in which frame control handles a symbol
       of a channel in PHR or PSDU.
     - If the bit is still 1 in that cycle, the bit ends the frame. If it
       fell at the start of that cycle, the mark set in the pulse's last
       cycle ends it. The frame ends at that symbol either way and is counted
       once.
   * - A symbol that completes an SFD is handled while the bit is 1.
     - The match is refused, no frame starts and the channel starts a new
       search round. The refused frame is counted once.
   * - The pulse ends in the cycle before the one in which the symbol that
       completes an SFD is handled, or earlier.
     - The frame starts, is stored and is delivered as usual. A mode-switch
       PPDU takes its switch.
   * - The bit rises in the cycle after the one in which a channel's SFD
       match is handled, or later in its frame.
     - The channel is in PHR or PSDU during the pulse, so its frame ends at
       its next symbol and is counted once.
   * - The pulse comes while an uncoded PHR waits for its answer.
     - The back end gives no answer in the reset, and its state is lost.
       The wait expires (3.8), the expiry ends the frame, and the frame is
       counted once.
   * - The back end answered the PHR before the bit rose, and the answer
       still waits in frame control's outcome queue.
     - The queue is cleared by rst_n alone, so the answer is handled as
       usual. An accepted PHR takes the channel to PSDU with its command,
       and the next symbol ends the frame, counted once. A PHR without room
       was counted at its room check and is not counted again. A bad PHR
       ends the frame at the answer and counts in PHR_ERRORS only. A
       mode-switch PHR takes its switch, and nothing is counted.
   * - A second pulse comes before the channel's next symbol or expiry.
     - The mark is already set. The frame ends at that event and is counted
       once.
   * - CHANNEL_RESET of the channel rises before its next symbol.
     - The channel reset ends the frame without a count, as it does any
       partial frame. The channel's first symbol after it is a search
       symbol, which clears the mark and is not affected by it.
   * - The frame's last symbol has passed when the bit rises.
     - The frame is lost without a count, whether it is still in the back
       end or the decoder or already committed. A frame being sent is cut
       (3.12). Frame control ends a coded frame at its last symbol only if
       the frame's PHR outcome has come by then. A coded frame so short
       that its outcome comes later is still in progress until the outcome,
       and a pulse in that gap ends it at the channel's next symbol,
       counted.

Release 1.0 keeps no mark. Its frame control reads the bit alone, at each
symbol and at the expiry of a PHR wait, so a frame ends only if its channel
completes a symbol, or its wait expires, while the bit is 1. The host must
hold the bit for at least two symbol periods of the slowest channel (40 us
at 50 ksym/s). A shorter pulse can pass between two symbols of a channel,
whose frame then runs on, to its announced end or for the longest frame if
its PHR was not yet answered, without being stored or counted (design
review R18). Release 1.0 also leaves the host interface out of the reset,
which can hang the host bus (3.12).

3.12 Host interface
-------------------

Frames are sent in the order in which they were committed. Each frame is a
3-octet header and the PSDU, FCS included:

=======  =====================================================================
Octet    Content
=======  =====================================================================
0        bits 2:0 channel, bit 3 FCS type, bit 4 FCS good, bit 5 whitening,
         bits 7:6 zero
1        length bits 7:0
2        length bits 10:8 in bits 2:0, bits 7:3 zero
3 ...    PSDU octets in order; host_last with the final one
=======  =====================================================================

A frame with a bad FCS is delivered with bit 4 clear.

The host interface is reset by CONTROL.HOST_RESET and, from release 1.1, by
BACKEND_RESET as well. Either reset holds the send sequencer and the host_div
registers, so host_valid and host_last are low, and the host_clk divider runs
on. The frame being sent is cut, and the host sees it end without host_last,
whatever it does with host_ready. This includes a frame whose words have all
left the store but whose last octet the host has not yet taken. A frame is
being sent from the first cycle in which its header is offered, whether or
not the host has taken an octet. After
HOST_RESET the frames still queued are sent, each from its header.
BACKEND_RESET empties the frame store, so the next frame sent after it is the
next one committed, from its header.

In release 1.0 BACKEND_RESET does not reach the host interface. A frame whose
words have all been read from the store is still delivered whole. A frame
whose last word has not yet been read, because host_ready is low or the frame
is long, waits for a word that the reset has cancelled with the store's read
state. The host sees its header and some octets without host_last and then
nothing. The descriptors fill, every later frame is dropped at its PHR, and
only HOST_RESET or rst_n recovers the bus. A held reset has the same effect
(design review R17).

4 Memories
==========

All twelve memories are single-port IHP SG13G2 macros behind sram_wrapper,
with A_DLY tied to 1 as the macro's datasheet requires. Every read data bus is
captured by a register right at the macro, so a read returns its word two
cycles after the address.

===========================  ================================  =========================
Instances                    Macro                             Use
===========================  ================================  =========================
u_frame_ram0 to 7            RM_IHPSG13_1P_512x32_c2_bm_bist   frame buffer per channel,
                                                               A_BM tied high
u_softbit_ram0 to 3          RM_IHPSG13_1P_256x32_c2_bm_bist   soft bits of channels 2k
                                                               and 2k+1, 128 words each
===========================  ================================  =========================

Arbitration on each macro is fixed: the writer wins a cycle in which both
ask, and the reader repeats its request in the next cycle. The back end
writes and the host interface reads the frame buffers; the deinterleaver
writes and the decoder reads the soft-bit buffers. A read and a write of one
word in one cycle cannot occur, since the writer never reaches a word that
the reader has not released.

Memory BIST runs March C- on all twelve macros at once through their BIST
ports: (w0) up (r0 w1) up (r1 w0) down (r0 w1) down (r1 w0) (r0), with a
solid and a checkerboard background. It is started through the register ring
and takes about 11,000 cycles. A start is accepted only while the host
interface, the back end and all eight channels are held in soft reset;
otherwise it is refused and BIST_REFUSED is set. The wrapper holds A_MEN and
A_BIST_MEN low in the cycle before and the cycle after every change of
A_BIST_EN. In test mode A_BIST_EN is 0, and A_MEN is held low while scan_en
is high.

5 Latency Monitor
=================

The core keeps the largest correlator and loop latencies seen since reset, in
cycles from a symbol's last write, and the number of samples taken and lost.
They are read over the register ring (CORR_MAX, LOOP_MAX, SAMPLES_TAKEN,
SAMPLES_DROPPED) and give the testbench's figures.

=====================  ===================================================  ==========
Figure                 Meaning                                              Bound
=====================  ===================================================  ==========
corr_cycles            largest cycles from a symbol's last write to its     72 or less
                       last correlation
loop_cycles            largest cycles from a symbol's last write to its     84 or less
                       corrected NCO word
sample_rate_msps       samples taken per microsecond over the workload      12.8 or more
dropped_samples        samples lost over the workload                       0
=====================  ===================================================  ==========

6 Test Modes
============

The chip has three modes, set at the pins.

=========  =========  =======  =====================  ============
Mode       test_mode  scan_en  Clock on core_clk pad  Group B edge
=========  =========  =======  =====================  ============
func       0          0        115.2 MHz              rising
capture    1          0        25 MHz                 falling
shift      1          1        25 MHz                 falling
=========  =========  =======  =====================  ============

Every flip-flop is a scan flip-flop. In test mode the fe_clk, ring_clk and
host_div registers are clocked from core_clk and the reset synchronizers are
bypassed, so the tester controls every register from core_clk and rst_n.

The scan flip-flops form two shift groups. Group A is clocked by clk_group_a
and group B by clk_group_b; both leave clock_reset through matched cells. In
test mode clk_group_b is inverted, selected by test_mode alone, so group B
shifts and captures on the falling edge. In releases 1.0 and 1.1 scan_en
never switches a clock.

Release 1.2 adds clock gates that synthesis infers from the enable
registers, each with its test enable on scan_en like the RTL's own gates.
scan_en therefore opens and closes the gated clocks: every gate is open
while it is high, and in capture a gated register loads only when its own
enable is high. A gate on group A samples scan_en while core_clk is low and
closes at the rising edge; a gate on group B samples it while core_clk is
high and closes at the falling edge at 20 ns. scan_en must settle at every
gate and flip-flop scan enable before the edge that closes it, which
release 1.2's capture constraints time from the tester's input window (2
to 10 ns after the rising edge).
Groups are assigned by instance: per-channel state alternates by channel
number, and shared units are split.

There are eight chains. Chains 0 to 3 hold group A and chains 4 to 7 group B.
Chain k enters on pad fe_i[k] and leaves on pad host_data[k], through a
multiplexer in the pad logic that test_mode selects. Each group B chain ends
in a retiming latch on clk_group_b, so every scan output changes after the
rising edge. A chain that crosses groups gets a lockup latch. No chain ends
on the first stage of a synchronizer. Clock gates are sg13g2_slgcp_1 with
their test enable on scan_en.

Test mode is left under reset. The tester lowers scan_en, then rst_n, which
clears every register through the bypassed synchronizers, then test_mode,
and releases rst_n last. Leaving with rst_n high would run the chip in func
mode from the state that the last shift loaded, with any SRAM enable or
A_BIST_EN that this state selects.

7 Physical Plan
===============

7.1 Floorplan
-------------

The core is square. Its outline is set at RTL freeze from the synthesized
area for 56% utilization. The plan's estimate is 0.80 mm2 of standard cells
and 0.84 mm2 of SRAM, 56% of a core of about 1,710 um. The pad row sits 140
um inside the die edge and the pads are 180 um deep, so with the core ring
the die is the core plus about 340 um on each side, about 2,390 um.

The SRAMs have all pins on their bottom edge on Metal2, with Metal1 to Metal4
blocked over the macro. They are placed in facing pairs, the upper macro R0
and the lower one MX, with an 80 um pin channel between them that opens
toward the logic, and 40 um halos elsewhere. The channel holds both macros'
capture registers and BIST collars.

Regions are as follows.

======================  ======================================================
Region                  Contents
======================  ======================================================
East column             frame buffer pairs 0/1, 2/3 and 4/5, channels opening
                        west toward the host interface
North, east of centre   frame buffer pair 6/7
North-west              soft-bit buffer pairs 0/1 and 2/3, channels opening
                        east toward the decoder
South-west              sample intake, at the front-end pads
West and centre         channel front end, sample buffer, correlator,
                        detector, carrier loop
Centre                  frame control, deinterleaver, decoder, back end
Centre-east             host interface, register ring, BIST sequencer
North, west of centre   clock and reset unit, at the clock pad
======================  ======================================================

7.2 Power
---------

The grid has Metal1 rails, TopMetal1 vertical straps and TopMetal2 horizontal
straps, joined to a core ring on TopMetal1 and TopMetal2 and from there to the
twelve core supply pads. Metal5 stripes cross each SRAM's Metal4 supply pins
(VDD!, VDDARRAY!, VSS!) and climb to TopMetal1. Signals use Metal1 to Metal5.

The static drop limit is 2% per rail at 1.25 times the larger of two powers:
random-fill shift at 25 MHz, and eight channels decoding 4-FSK at 200 ksym/s.
At each workload's own power that is 1.6% (19.2 mV at 1.2 V).

7.3 Timing budgets
------------------

Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the slow
and fast corners, in every mode. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

==========  ============  ==================  ====================  ======================
Ports       Mode          Clock               Input (min, max)      Output (min, max), load
==========  ============  ==================  ====================  ======================
fe_*        func          fe_clk at its pin   2 ns, 15 ns
host_*      func          host_clk at its     0, 14 ns              0, 14 ns into 10 pF
                          pin
ring_*      func          ring_clk at its     45 ns, 45 ns          0, 40 ns into 10 pF
                          pin
all         capture,      core_clk at its     5%, 25% of 40 ns      0, 25% of 40 ns, 10 pF
            shift         pin
==========  ============  ==================  ====================  ======================

Host outputs are launched by host_div on the rising edge and leave through the
same pad type as host_clk. Both pad paths carry 5% OCV, so hold at host_data
against host_clk is short at the slow corner by about 0.2 ns; the flow adds
delay on the host data paths to cover it (design review R12).

8 Size
======

The size parameter is OFFSET_BINS, accepted from 4 to 12. It sets the number
of correlator lanes (4 x OFFSET_BINS), the width of the maximum search and the
number of search windows. It is set from the first synthesis to the value
whose cell count comes nearest 32,000. Every size gives more than twice that
count (77,522 cells at 4 bins, 97,557 at 12), so OFFSET_BINS is 4, with one
search round of 8 symbols in two windows (runs/offset_bins.rst).
