=================================
Acquisition Losses of Release 1.5
=================================

1 Faults
========

Release 1.5's rules (specification 3.3 to 3.9 as that release states
them) still lose a frame with the shortest preamble after a 2-FSK frame at
the lower span edge with no gap, and after a transmission that the channel
cannot use, in the RTL and in the reference model alike. Every loss
follows the same path: a wrong acquisition, a late SYNC exit, a refused
round and one more round carry the right acquisition past about 26 symbol
periods into the preamble. From there the register cannot hold 0x55 or
0xAA before the SFD, since the SFD adds only its leading 1 0, and rules 5
and 6 end SYNC on the SFD's repeats.

* The wrong acquisition. Near the lower edge a 2-FSK search window that
  holds about one eighth of a '1' and five of a '0' peaks on a t1 lane
  between the tones, where the t2 lane is weak, and its contrast beats the
  aligned symbols. After a foreign transmission a round is taken on its
  first window alone while that window and the best symbol lay on the
  foreign symbols and later symbols fell in the gap, or SYNC still holds
  the foreign signal when the preamble starts.
* The late exit. Rule 5 needs a second repeat, rule 6 allows 10 symbols
  and the timing step of rule 2 restarts that count. After a random 0x55
  in foreign data only rules 1, 4 and 6 apply, and rule 6 allows 32.
* The refused round. The restart flag refused the first round after
  every SYNC exit, also when that round lay wholly on the preamble.

2 Rules of Release 1.6
======================

Release 1.6 mends the path at three points (specification 3.6 and 3.8,
model/README.rst C18 to C20), and the restart flag is gone. ``python3 -m
model.check`` gives the same frames for all nine committed cases, so no
expected file changed.

=================  ===========================================  ==============================================
Rule               Release 1.6                                  Variants run and not taken
=================  ===========================================  ==============================================
Gap (3.6)          a round is not taken when a symbol after     none
                   its best symbol has M* >>> 3 < ACQ_THRESH
                   >>> 2; the restart flag is removed
SFD guard (3.8)    rules 5 and 6 wait while the register holds  the guard on SFD prefixes alone (commits
                   the preamble's last four bits (1 0 1 0)      e8a6260 to db8075f, laid out in run 34): 3 of
                   and then the first 3 to 15 bits of an SFD,   20,000 noise-free foreign trials started a
                   register bits from before the acquisition    false frame over the preamble (release 1.5:
                   counting as 0                                none); with two preamble bits none, as with
                                                                four
Repeats (3.8,      the third repeat since the last match ends   with the guard only: as above
rule 5)            SYNC after the first match
Restart flag       removed                                      kept with the three rules above: acquisitions
                                                                up to the 28th symbol period
=================  ===========================================  ==============================================

The variants ran on 20,000 noise-free trials each of the two classes of
section 5 at 4 bins, with the guard on SFD prefixes alone, on the model
before commit db8075f, whose guard tried prefixes only up to the bits
taken since the acquisition. Release 1.5's rules lost 3 lower-edge pairs
of the 20,000 and no foreign trial; every variant lost none. The latest
acquisitions, in whole symbol periods, were:

=============================================  ================  ================
Rules                                          Lower, gap 0      Foreign, gap 0-4
=============================================  ================  ================
release 1.5                                    24                25
guard                                          28                25
guard, repeats                                 28                25
guard, repeats, gap                            28                24
guard, repeats, gap, no restart flag           22                20
=============================================  ================  ================

3 Directed Cases
================

The five inputs of the report are directed unit cases in
tests/unit/acquisition (class ExactCase of acquisition_cases.py, which
builds them sample for sample from their definition, run by run.sh and
by sign-off as an extra bench). Each was run on release 1.5's RTL and
bench (commit 47f6b0c in a scratch work tree with the new cases copied
in, Verilator 5.046) and fails there, and passes on release 1.6's RTL
(commit 7dc25f8).

===============  ====================================================  =====================================
Case             Release 1.5 RTL                                       Release 1.6 RTL
===============  ====================================================  =====================================
lower_gap_a      FAIL frame missing; SEARCH at 0.1, SYNC at 6.7,       PASS acquired at 20.0 to 20.2
                 SEARCH at 13.9, SYNC at 26.7, SEARCH at 37.0, ...     symbol periods
lower_gap_b      FAIL frame missing; SEARCH at 0.1, SYNC at 6.5,       PASS acquired at 20.0 to 20.3
                 SEARCH at 13.9, SYNC at 26.9, SEARCH at 37.1, ...
foreign_round_c  FAIL frame missing; SYNC at -15.8, SEARCH at -11.7,   PASS acquired at 3.7 to 4.4
                 SYNC at 1.1, SEARCH at 17.2, SYNC at 30.0, ...
foreign_round_d  FAIL frame missing; SEARCH at -17.4, SYNC at 1.7,     PASS acquired at 6.0 to 6.8
                 SEARCH at 17.7, SYNC at 30.9, SEARCH at 38.2, ...
foreign_match_e  FAIL frame missing; SYNC at -16.6, SEARCH at 23.9,    PASS acquired at 0.4 to 1.1
                 SYNC at 37.1, SEARCH at 40.8, ...
===============  ====================================================  =====================================

The bench reads CH_STATUS about every 4.9 us, so its times lag the
model's events by up to a symbol. The model of release 1.5's rules
repeats the report's events for all five (for input A: acquire 6.4,
SYNC ended 13.7, acquire 26.7, SYNC ended 36.9), and release 1.6's model
receives them (input A: acquire 6.4, SYNC ended 13.7, acquire 20.2, SFD
48.2). The twelve earlier cases pass on both releases.

The mutant check of run 35 left two changes of the new RTL alive (control
mutants 98, channel 3's downward half-cycle count never written, and 101,
the gap rule's absent symbol stuck at 0): under release 1.6's rules
both change when a frame is acquired but not whether it arrives. The
bench now also compares the acquisition behind each case's frame with
the model's time (the ACQUIRED line of the case, within half a symbol
period of the status readings that bracket it), and two sweep trials
found by a model scan joined the cases. On a scratch copy of the RTL with
each mutant, only the case made for it fails:

===================  ==============================================  =============================================
Case                 RTL                                             Mutated RTL
===================  ==============================================  =============================================
foreign_gap          PASS acquired at 7.1 to 7.5 symbol periods      FAIL acquired at 0.7 to 1.1 symbol periods,
(ch 2, foreign                                                       the model at 7.20 (mutant 101)
trial 33)
foreign_half_down    PASS acquired at -1.0 to -0.0 symbol periods    FAIL acquired at 8.8 to 9.8 symbol periods,
(ch 3, 4-FSK                                                         the model at -0.73 (mutant 98)
foreign trial 119)
===================  ==============================================  =============================================

4 RTL Against the Model
=======================

A scratch trace bench (a copy of acquisition_tb.sv with probes on frame
control and the carrier loop, not in the tree) wrote every symbol's state,
M*, rank, best lane, hard bit, command, offset, length and loop words of
the case's channel, and a script compared them with the model's trace
symbol by symbol, with the frames delivered. On the RTL of the guard
without preamble bits it first found 21 of 200 trials where the RTL's
guard held a second repeat through a register whose cleared bits began
the coded SFD (0110111) and the model's did not, since the model tried
prefixes only up to the bits taken. The specification counts those bits
as 0, as the RTL does, and commit db8075f mended the model; then all 200
agreed. On the RTL of commit 1a88a4a, the guard with the preamble's last
four bits, every trial agrees again:

=========================================  ======  =====  =======
Set                                        Trials  Agree  Symbols
=========================================  ======  =====  =======
committed directed cases                   17      17     5,448
lower, gap 0, seeds 1 to 40 (20 with 2     40      40     14,266
LSB of noise, 20 without)
foreign, gap 0 to 4, seeds 1 to 143        143     143    38,042
=========================================  ======  =====  =======

With one rule of the model switched off, on the first RTL, the
comparison failed: without the guard every committed case differed
(dc_residue: the model delivers no frame, the RTL two), without the gap
rule foreign seeds 7, 29, 31, 33 and 35, and without the repeats after a
match the ten foreign seeds among 41 to 143 where a model-only scan
showed that rule deciding (49, 69, 102, 103, 113, 115, 124, 135, 140,
143). These negative runs were not repeated on the final RTL. The
lower-edge trials hold two acquisitions each and exercise neither of
those two rules.

5 Model Sweeps
==============

The two classes of the report ran on the model of commit 2a30717 with
the sweep script of that commit, ``python3 -m model.acquisition
--amplitude 100 400 --bins 4`` with ``--scenario lower --modulation 2-fsk
--rates 50e3 60e3 --gap 0 0`` (lower-edge pairs without a gap) and
``--scenario foreign --rates 50e3 200e3 --gap 0 4`` (foreign transmissions
of 40 to 200 symbols, then a frame 0 to 4 symbol periods later), each with
``--noise 0`` and ``--noise 2``, in chunks of 100,000 seeds
(``--first-seed``) at 6 to 14 worker processes. Every trial draws its own
clock offset within +/-40 ppm. A trial is lost unless its frame reaches
the host exactly; trials whose foreign symbols start a false frame are
counted as lost too. Late counts the frames acquired later than 14.5
symbol periods.

=============================  =========  =====  ==========  =====
Class                          Trials     Lost   Worst time  Late
=============================  =========  =====  ==========  =====
lower, gap 0, no noise         600,000    0      22.2        429
lower, gap 0, 2 LSB noise      500,000    0      20.2        397
foreign, gap 0-4, no noise     600,000    3      28.4        506
foreign, gap 0-4, 2 LSB noise  500,000    1      27.0        412
=============================  =========  =====  ==========  =====

The runs were stopped after the chunks above to land the release, so no
class reached the million trials that the report asks for. Release 1.5's rules (the same
model with the guard, the repeats after a match and the gap rule off and
the restart flag on, in a scratch wrapper) lose 8 of the first 50,000 noise-free
lower-edge pairs on the same stimulus and 5 of the first 50,000 noise-free foreign trials; the report's
own rates for release 1.5 were 14 in 2.5 million and 39 in 1.9 million
on its generator, which has no clock offset.

The worst acquisition that led to a frame came at 27.0 symbol periods
(foreign trial 555692, received only with the SFD guard), a margin of 3.6
against the shortest preamble. The sweeps of model/README.rst, section
5.1, ran again on the same model at 4 to 8 and 12 bins (210,000 trials
in all) and lost 0.

6 Losses Left
=============

Four frames are still lost in the sweeps above, so the report is not
mended in full.

* Foreign, noise-free, trial 307267 (2-FSK, 136.9 ksym/s, frame at -2.0
  bins 0.6 symbol period after 41 foreign symbols). The round at -1.5
  takes bin -2 with the window about 2 eighths early (\|H1\| about 8,000
  against \|H2\| about 12,000, short of the trim's factor of 2). SYNC
  matches, a bin step at 15.6 goes to -1, away from the frame, and two
  bit errors then bring the third repeat after the match (rule 5), which
  ends SYNC at 24.6; the next acquisitions come after the preamble. With
  the repeats after a match left out (release 1.5's rule 5), or with the
  restart flag restored, the frame is received; with the guard or the gap
  rule left out it is still lost. The repeat rule thus costs this frame
  while it mends input E.
* Foreign, 2 LSB of noise, trial 239769 (2-FSK, 167.5 ksym/s, 115 LSB,
  frame at -2.71 bins). SYNC on the preamble from 3.1 steps to -3 and, at
  25.3, to -4, away from the frame, and the symbols after it repeat; SYNC
  ends at 28.4. With the restart flag restored alone it is received, on
  another path; with the guard, the repeat rule or the gap rule left out
  alone it is still lost.
* Foreign, noise-free, trial 566699 (2-FSK, 199.5 ksym/s, frame at -2.06
  bins). Acquired at 1.6 on bin -2, SYNC steps to -3, -2 and -3 again
  (14.6, 19.6, 24.6) and ends at 34.6 on repeats. As for trial 307267,
  the frame is received without the repeats after a match, or with the
  restart flag restored.
* Foreign, noise-free, trial 570274 (4-FSK, 177.8 ksym/s, frame at -1.30
  bins). Acquired at 3.3 on bin -3, the half-cycle steps of rule 7 swing
  between -3 and +1 four times (5.3 to 35.7); the SFD is found at 47.7
  but the frame that arrives differs from the one sent. With the restart
  flag restored it is received on another path; without the repeats
  after a match it is still lost.

All four follow bin or half-cycle steps in the wrong direction on a
frame that lies between two bins; the repeats after them end SYNC too
late for another round, or the PSDU is read off. Only trial 307267's
window was looked at. No rule was tried for them in this
release. The RTL was not traced on these trials.
