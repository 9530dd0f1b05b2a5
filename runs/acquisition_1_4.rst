=================================
Acquisition Losses of Release 1.3
=================================

1 Faults
========

Release 1.3's rules (specification 3.3 to 3.8 as that release states
them) still lose frames in three ways, in the RTL and in the reference
model alike:

* Front-end DC. The DC clear of release 1.3 took every estimate of 16 LSB
  or more for a frame's residue. A front end's own DC was then no longer
  removed after a SYNC exit, the search took the line on the channel
  centre for a 2-FSK tone (t2 at -4 bins, t1 at +3), SYNC ended a few
  symbols later and the next search word cleared the estimate again, so it
  never converged. 2-FSK frames are lost once the DC exceeds about a third
  of the tone amplitude.
* Foreign transmission. A round that spans the end of a transmission that
  the channel cannot use and the start of a preamble can take that
  transmission's timing, so that every window straddles two preamble
  symbols, or its offset, 2 to 3 bins from the preamble's. The restart
  flag refuses only the first round after a SYNC exit, and the half-cycle
  step corrects only an error of 4 bins toward the span centre.
* 4-FSK near the upper edge. At rates where an eighth holds one or two
  input samples (STEP 58,278 is 9.0 samples a symbol), the outer-tone lanes
  of a tone at +2.57 bins peak about 2.5 bins low. The round takes offset
  0, the SHR still decodes because M3 - M0 keeps its sign while the SHR 0
  symbols are decided on t1, and the PHR and PSDU are read 2.6 bins off.

2 Rules of Release 1.4
======================

Release 1.4 mends the three faults with the rules below (specification
3.3 and 3.8, model/README.rst C7 and C12 to C14). Each was chosen so that
the model's output for every committed case stays the same, which
``python3 -m model.check`` confirms for all eight cases of release 1.3's
tree and the new acquisition case (9 of 9); the noisy case's expected
frames are unchanged.

=================  ===========================================  ==============================================
Rule               Release 1.4                                  Variants run and not taken
=================  ===========================================  ==============================================
DC hold (3.3)      estimate held while the channel tracks at    a hold at every offset, and at -2 and below,
                   an acquired offset of -4 or -3; the clear    changed the designed 4-FSK frame of the drift
                   is gone                                      case (channel 4), which is then lost
Timing step        before the first match, two symbols in a     two steps per acquisition lost one more frame
(3.8 rule 2)       row with SHR-tone contrast below Mc >>> 1    in 12,000 foreign trials (seed 9348) and saved
                   move the boundary by 4 eighths, once         one (21320)
Bin step           net count of three symbols decided on their  a limit of Mc >>> 3 stepped on clean frames of
(3.8 rule 3)       SHR tone with a slope beyond Mc >>> 2        the noisy case and changed three of its
                   reacquires one bin over                      FCS-failing frames; counting every symbol
                                                                stepped the drift case's real SHR symbols
Half-cycle step    upward and downward evidence each counted,   stepping only toward the span centre left the
(3.8 rule 7)       4 bins where that stays in the span, else 2  4-FSK edge fault
=================  ===========================================  ==============================================

Over 4,000 single frames across the whole span at 4 bins (``edge`` with
``--edge-width 0.875``), the bin step fired on 2 of 2,012 2-FSK frames and
43 of 1,988 4-FSK frames, the half-cycle step on one, the timing step on
none, and every frame was received.

3 Directed Cases
================

Four unit cases were added to tests/unit/acquisition (acquisition_cases.py,
run by run.sh and by sign-off as an extra bench) for the faults, a fifth
for a mutant (foreign_half, runs/release_1_4.rst, section 5), and one
top-level case,
tests/cases/acquisition, to the locked bench's list (+test=acquisition).
Each was first run on release 1.3's RTL and bench (commit e1b9265, built
with Verilator 5.046) and fails there, and passes on release 1.4's RTL.

===============  ===============================================  ==================================================
Case             Release 1.3 RTL                                  Release 1.4 RTL
===============  ===============================================  ==================================================
frontend_dc      VERDICT FAIL frame missing; SYNC at -10.3,       VERDICT PASS acquired at 6.3 to 6.8 symbol
                 SEARCH at -7.9, SYNC at 5.4, SEARCH at 8.3, ...  periods
foreign_timing   VERDICT FAIL frame missing; SYNC at -18.4,       VERDICT PASS acquired at -2.2 to -1.8 symbol
                 SEARCH at -14.5, SYNC at -1.8, SEARCH at 21.8    periods (on the foreign signal's end, then
                                                                  stepped)
edge_4fsk        VERDICT FAIL frame contents differ (7 octets,    VERDICT PASS acquired at 9.1 to 9.9 symbol
                 header 0e); SYNC at 9.9, PHR at 48.2             periods
foreign_offset   VERDICT FAIL frame contents differ (9 octets,    VERDICT PASS acquired at 11.8 to 12.5 symbol
                 header 0f); SYNC at 2.0, PHR at 48.9             periods
acquisition      missing: channel 7 frame 7, then BENCH FAIL 1    BENCH PASS
(top level)      expected frames missing 300.0 us after the
                 stimulus
===============  ===============================================  ==================================================

The top-level case holds 2-FSK and 4-FSK frames within 0.003 cycle per
symbol of both span edges, a frame 9 symbol periods after a frame at
-0.4996, frames 0 and 1 symbol period after foreign 2-FSK and 4-FSK
transmissions, and a 2-FSK frame over a DC of -70+38j LSB (0.44 of the tone
amplitude). Release 1.3's RTL misses the DC channel's frame. The 2-FSK edge
frames of channels 0 and 1 depend on the edge lanes, one each way: with
the model's move from +3 to -4 left out (a scratch copy), channel 0's frame
at -0.4981 cycle per symbol and 150 ksym/s is lost, and with the move from
-4 to +3 left out, channel 1's at +0.3731 and 137.5 ksym/s. Channel 0's
frame is sent at 335 LSB with 2 LSB of noise and a start picked by a scan
of 300 starts, 2 of which needed the move; at the default 180 LSB and 20 dB
none of 400 case seeds and 96 settings did. In run 30 the edge-lane
mutant (mutant 3, the first move's condition stuck at 0) was caught only
by the span_edge case; with run 30's mutant bench and that mutant on, the
new top-level run reports ``missing: channel 0 frame 4`` and ``BENCH
FAIL 1 expected frames missing``, and without it ``BENCH PASS``.

4 RTL Against the Model
=======================

A scratch trace bench (not in the tree) runs a case on the RTL and writes
every symbol's M\*, hard bit, command, frequency word, adjust, length, DC
hold flag and edge values, which a script compares with the model's trace
symbol by symbol, together with the frames delivered. Seeds were picked
where each rule fires.

===========  =====  =====  =======  ===============================
Set          Cases  Agree  Symbols  Rules fired in the model traces
===========  =====  =====  =======  ===============================
4 bins       40     40     13,345   timing 49, bin 14, half 7
12 bins      26     26     9,093    timing 48, bin 7, half 1
directed     7      7      2,108    timing 5, half 1
===========  =====  =====  =======  ===============================

The 4-bin set includes the foreign, pair and DC seeds that release 1.3
lost and the three trials that release 1.4 still loses, which the RTL
loses in the same way.

5 Model Sweeps
==============

The sweeps of model/README.rst, section 5.1, ran on the model of commit
5f9392a (its working copy differed only by the STRADDLE_STEPS setting,
at its value of 1) and, for the columns of release 1.3, on release 1.3's
model (commit e1b9265) with the same sweep script, 8 worker processes
each. Frames lost of 30,000, unless given otherwise:

=========================================  ======  ============  ============
Sweep                                      Bins    Release 1.3   Release 1.4
=========================================  ======  ============  ============
dc: front-end DC 0.2 to 1.0 A,             4       7,044         6
A of 100 to 400 LSB                        12      5,395         3
dc, tone and DC inside the input range     4       not run       0
                                           12      not run       0
foreign, gap 0 to 4 symbol periods         4       20            3
                                           12      5             2
4-FSK single frames within 0.1 cycle per   4       1 of 60,000   0 of 200,000
symbol of an edge                          12      0 of 60,000   0 of 200,000
edge                                       4       0             0
pair                                       4       0             2
foreign, gap 0 to 40                       4       1             0
=========================================  ======  ============  ============

Every frame that release 1.4 loses in the dc sweep has a tone and a DC
whose sum exceeds the 10-bit input (peaks of 640 to 776 LSB), so the
input clips; of release 1.3's losses, 6,935 of 7,044 at 4 bins are 2-FSK
frames, as the fault predicts. The worst acquisition time after a foreign
signal with a short gap is 26.7 symbol periods under both releases' rules
at 4 bins. The two pair frames that release 1.4 loses at 4 bins are the
ones that a restore of the estimate lost in release 1.3's study
(runs/acquisition.rst, section 7.1): 2-FSK frames within 0.007 cycle per
symbol of the lower edge at 51 to 52 ksym/s after a frame, whose '1' tone
the DC removal absorbs while repeated acquisitions 2 bins off fail.
Release 1.3's clear took that estimate away after each failed SYNC.

6 Losses Left
=============

At 4 bins the model still loses, of 30,000 trials each: 2 pair frames
(above), 3 frames after a foreign signal with a gap of at most 4 symbol
periods (seed 21320, a 4-FSK frame acquired 2 to 2.5 bins off, below the
bin step's limit; seed 20780, a 2-FSK frame held in SYNC from the
foreign signal into its preamble; seed 9615, not analysed), and the dc
sweep's frames whose input clips. At 5 to 12 bins the losses of section
5.1 of model/README.rst were not analysed one by one. The RTL loses the
traced ones of these in the same way (section 4).
