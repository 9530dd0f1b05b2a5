=================================
Acquisition Losses of Release 1.4
=================================

1 Faults
========

Release 1.4's rules (specification 3.3 to 3.8 as that release states
them) still lose frames in three ways, in the RTL and in the reference
model alike:

* Lower edge after a frame. A 2-FSK preamble within about 0.02 cycle per
  symbol of -0.5 has its '1' tone within 1 kHz of the channel centre,
  where the DC removal learns it during the search. The DC hold of
  release 1.4 acts only while the channel tracks, so the estimate that a
  first frame's search learned is carried into the next search and grows
  on the second preamble. Its line on the centre lowers the tone contrast
  on bin -4, the round is taken about 2 bins off, rule 5 ends SYNC, and
  the refused round and the next one come too late. The search at 4 bins
  lost 194 of 30,000 such pairs.
* Gain beyond the input range. sat10 clips I and Q apart, which adds
  images at -3 and 5 times the tone frequency. The 2-FSK search lanes then
  peak bins away from the tone, and the SYNC exit, the refused round and
  the next round exceed the preamble. At GAIN 200 to 255 over tones of
  300 to 500 LSB at 100 to 200 ksym/s, 333 of 30,000 frames were lost.
* Foreign signal, short gap. A round on the end of a foreign
  transmission, or the timing step of rule 2 taken on its last symbols,
  leaves the boundary 2 or 3 eighths off the preamble's. The loop moves it
  by 1/64 symbol at most every fourth symbol, the SHR still decodes, the
  SFD is found and the PHR or PSDU fails. With windows across two symbols
  the slope of rule 3 is also too weak to correct an offset error. The
  traces of the lost 4-FSK trials show \|H1\| and \|H2\| of the decided lane
  differing threefold over the whole preamble.

2 Rules of Release 1.5
======================

Release 1.5 mends the faults with the rules below (specification 3.3 and
3.8, model/README.rst C15 to C17). ``python3 -m model.check`` passes all
nine committed cases with the new rules. The noisy case's expected frames
were written again from the model, and three of them change, each with a
failing FCS: the first frame of channel 2 (header 0a, two octets), the
first of channel 5 (0d, six octets) and the second of channel 6 (26, one
octet). With the limiter left out the model gives the old frames, so the
limiter, which now acts on that case's low-SNR input, changed them.

=================  ===========================================  ==============================================
Rule               Release 1.5                                  Variants run and not taken
=================  ===========================================  ==============================================
Limiter (3.3)      a product beyond the 10-bit range is scaled  a shift by powers of two: no loss in 4,000
                   by s / 512, s = 4088 / (k + 1) for its       trials but a worst time of 23.6 symbol periods
                   level in units k of 64                       (12.4 with the scale)
Search DC hold     a 2-FSK search symbol above the threshold,   a hold from a best lane 2 bins or more from the
(3.3)              with a tone contrast and its best lane 3     centre, in both modulations, and a hold from
                   bins or more from the centre, holds the      t1 at -4 or -3 alone: the first changed the
                   estimate until a symbol below the threshold  drift case's designed frames (channel 4 lost,
                                                                channel 5 changed); the second lost 2 of 4,000
                                                                lower-edge pairs
Timing trim        two late or two early symbols in a row       the trim only before the first match, with an
(3.8 rule 2)       reacquire at the same offset with a 6- or    earlier form of the search hold: 3 of 30,000
                   10-eighth symbol, until the SFD              4-FSK trials with gaps of 0 to 4 lost, as
                                                                without a trim; a bin step to the best bin of
                                                                the bank lost 4 of 10,000 (1 without it)
Restart flag       unchanged                                    setting the flag only at the exits of rules 1
                                                                and 6 cut the losses to 6 and 3 of 4,000 alone,
                                                                and was not needed with the rules above
=================  ===========================================  ==============================================

3 Directed Cases
================

Three unit cases were added to tests/unit/acquisition (acquisition_cases.py,
run by run.sh and by sign-off as an extra bench), one for each fault, with
the issue's example settings. Each was run on release 1.4's RTL and bench
(commit aacdec3, built with Verilator 5.046 in a scratch work tree) and
fails there, and passes on release 1.5's RTL.

==============  ==============================================  ===============================================
Case            Release 1.4 RTL                                 Release 1.5 RTL
==============  ==============================================  ===============================================
lower_pair      VERDICT FAIL frame missing; SEARCH at -1.7,     PASS acquired at 11.1 to 11.4 symbol periods
                SYNC at 11.4, SEARCH at 14.6, SYNC at 27.5,
                SEARCH at 37.3, ...
gain_clip       VERDICT FAIL frame missing; SYNC at 11.9,       PASS acquired at 11.4 to 11.9 symbol periods
                SEARCH at 14.9, SYNC at 28.1, SEARCH at 37.4,
                ...
foreign_trim    VERDICT FAIL frame contents differ (7 octets,   PASS acquired at -5.1 to -4.3 symbol periods
                header 0d); SYNC at -4.3, PHR at 48.7           (on the foreign signal's end, then trimmed)
==============  ==============================================  ===============================================

lower_pair sends 2-FSK frames at -0.4937 and -0.4998 cycle per symbol,
1.9 symbol periods apart, at 51.25 ksym/s and 160 LSB (seed 2 of a scan
of the issue's traced trial; 2 of the first 100 seeds lose the frame on
release 1.4's model, none on release 1.5's). gain_clip is the issue's
second example: STEP 32,768, GAIN 255, 371 LSB at the pins, a DC of
-26 - 13j LSB from the release on, -0.2 cycle per symbol, -39 ppm,
ACQ_THRESH 1,839 and a 14-octet frame 5,006 samples after the release;
release 1.4's model repeats the issue's events (round at 11.8 taken at
-4, SYNC ended at 14.6, next round at 27.6). foreign_trim is trial 21320
of the foreign sweep with gaps of 0 to 4 at 4 bins, a 4-FSK frame 0.1
symbol period after 177 foreign symbols. The issue's 4-FSK examples were
rebuilt from their stated settings with other content: 1,500 seeds of the
first (4 bins) lost none on release 1.4's model, and 2 of 1,500 of the
second (12 bins, seeds 144 and 1013) were lost there and are received on
release 1.5's; the unit bench runs at the chip's 4 bins, so the sweep
trial stands for them.

A fourth case, foreign_down, was added for a mutant that survived
sign-off's mutant check on release 1.5's RTL (mutant 98 of run 32's draw:
channel 3's downward half-cycle count never written), since foreign_half
no longer needs that step once the trim acts. It sends a 4-FSK frame at
-0.4021 cycle per symbol 0.7 symbol period after 105 foreign symbols at
+0.266, on channel 3. The model receives it with the downward count and
loses it without (the bin steps leave the channel 3 bins above the frame
at its SFD); the RTL reports ``VERDICT PASS acquired at -4.2 to -3.4
symbol periods``, and a scratch copy whose channel 3 never writes that
count reports ``VERDICT FAIL frame contents differ (8 octets, header
0b)`` at bench seeds 1 to 8.

4 RTL Against the Model
=======================

The scratch trace bench of release 1.4 (not in the tree) ran again on
release 1.5's RTL. It writes every symbol's M\*, hard bit, command,
frequency word, adjust, length, DC hold flag and edge values, which a
script compares with the model's trace symbol by symbol, with the frames
delivered. The sets hold the trials that release 1.4 lost in the sweeps
of section 5 and the issue, and further seeds of each scenario.

===========  =====  =====  =======  ===========  ================================
Set          Cases  Agree  Symbols  Search hold  Rules fired in the model traces
===========  =====  =====  =======  ===========  ================================
4 bins       50     50     19,970   946 words    step 31, trim 8, bin 4, half 4
12 bins      30     30     10,441   302 words    step 67, trim 6, bin 9, half 4
directed     11     11     3,514    152 words    step 14, trim 3, bin 2, half 3
===========  =====  =====  =======  ===========  ================================

The search-hold column counts search commands whose words carry the hold
flag, each compared with the RTL's. The front-end unit bench checks the
limiter bit for bit: 2,342 of its 11,990 samples leave the 10-bit range
after the gain, and the RTL gives the model's words for all of them.

5 Model Sweeps
==============

The sweeps of model/README.rst, section 5.1, ran on the model of commit
8cbb998 with the sweep script of that commit, 4 worker processes each,
and for the column of release 1.4 on the same model with the limiter, the
search hold and the trim left out (``LIMITER``, ``SEARCH_HOLD`` and
``TRIM_LIMIT`` set off in a scratch wrapper), which are release 1.4's
rules. That setting loses the three trials that release 1.4's sweep lost
with a gap of 0 to 4 (seeds 9615, 20780 and 21320, ``--seed``). Frames
lost of 30,000:

=========================================  ======  ============  ============
Sweep                                      Bins    Release 1.4   Release 1.5
=========================================  ======  ============  ============
lower: 2-FSK pairs within 0.02 cycle per   4       194           0
symbol of -0.5, 50 to 60 ksym/s            12      0             0
gain: GAIN 64 to 255, tones of 100 to      4       30            0
500 LSB at the pins                        12      2             0
gain, GAIN 200 to 255, 300 to 500 LSB,     4       333           0
2-FSK at 100 to 200 ksym/s
foreign, gap 0 to 4, 4-FSK only            4       6             1
foreign, gap 0 to 4, both modulations      4       3             0
                                           12      2             0
pair                                       4       2             0
dc, tone and DC inside the input range     4       0             0
dc, input clipped in part of the trials    4       6             7
=========================================  ======  ============  ============

The release 1.4 figures of the last four rows are those of
runs/acquisition_1_4.rst, section 5. The 4-FSK-only foreign sweep's one
loss (seed 27473) is a frame acquired at -4 bins on the end of a foreign
signal at +0.02 cycle per symbol, 5 bins below the frame, which rules 3,
7 and the trims do not bring back before the SFD. The worst acquisition time is 26.4 symbol periods (foreign with a gap of 0 to
4 at 12 bins), 25.9 at 4 bins.

6 Losses Left
=============

At 4 bins, the chip's size, the model loses none of the 30,000 trials
of any sweep whose input stays inside the 10-bit range, except the one
4-FSK frame above. The dc sweep's 7 losses have a tone and a DC whose sum
exceeds the input range (DC of 0.91 to 0.98 of tones of 328 to 397 LSB),
which integration 15.5 asks the front end to avoid; the limiter acts on
the gain product, not on the input. At 5 to 7 bins, which the chip does
not use, up to 4 of 10,000 lower-edge pairs and 1 of 10,000 short-gap
foreign trials are lost, not analysed one by one. The RTL was not traced
on these trials.
