========================================================
Release 1.4: Acquisition Rules, New Layout (runs 29, 30)
========================================================

1 Change
========

Release 1.4 is the RTL with the acquisition rules of specification 3.3 and
3.8 as release 1.4 states them (runs/acquisition_1_4.rst) in a new layout
with release 1.2's flow, constraints, clock gate settings and goals, as
release 1.3 had. The change adds 75 flip-flops and about 600 cells in
frame control, the detector and the loop, so the layout was run again from
synthesis rather than as a metal ECO on release 1.3's routed database.
Release 1.3 used no ECO script, so none is left behind; release 1.3 builds
at commit e1b9265.

The plain synthesis (``make counts`` on commit 5f9392a, whose RTL HEAD
holds) gives the unit counts below against release 1.3's.

===================  ===========  ===========  ===============
Unit                 Cells, 1.3   Cells, 1.4   Flip-flops
                                               1.3 to 1.4
===================  ===========  ===========  ===============
frame_control        6,325        6,710        1,012 to 1,079
symbol_detector      10,691       11,057       2,810 to 2,816
channel_frontend     10,248       10,130       2,215 to 2,215
carrier_loop         4,814        4,822        911 to 913
others               47,544       47,528       10,978
Total                79,622       80,247       17,926 to 18,001
===================  ===========  ===========  ===============

2 Layout
========

The first placement of the new netlist (working tree, before run 29) left
two endpoints at -3.562 and -1.672 ns: the stitch had joined a front-end
capture register to a config ring flop and a ring flop to a sample FIFO
entry, and the functional mode times those scan links between fe_clk and
ring_clk, which share no period. The stitch now puts the next flop of
another clock between such a pair and stops if one is left (with the move
left out it stopped on chain 2). The global route of the tree stage then
overflowed by one track in the pin channel of SRAM pair 4/5, 0.3 to
7.5 um inside the half-density blockage over the channel's mouth, where
the capture and pointer logic piled up at its inner edge; the blockage now
reaches four halos into the channel (commit 7d5c86a). The stages' own
reports of run 29 give the figures below (worst setup, total negative and
worst hold slack in ns over the functional mode).

============  ===========================================================
Stage         Run 29
============  ===========================================================
floorplan     die 2,843 um, core 2,160 x 2,162.16 um, as releases 1.1 to 1.3
scan          18,001 flip-flops swapped, 804 clock gates on scan_en
stitch        2 flops moved between front-end and ring clock flops; chains
              of 2,317 (group A) and 2,183 to 2,184 (group B), groups of
              9,268 and 8,733
place         +1.305 ns setup, no negative slack
cts           func slow +1.142 setup, hold +0.104 slow and +0.043 fast
              after repair, 22 delay cells on the host outputs
droute        0 router violations, 0 antenna violations, +1.110 ns setup
eco           0 cells resized, 0 nets rerouted
fill          +1.143 ns setup, +0.048 ns hold (fast), 0 router violations
============  ===========================================================

The working tree's layout, built stage by stage before run 29 with the
same files, has the same final DEF as run 29 (SHA-256 34fe56ca...), so the
pictures in doc/images are of this layout.

3 Sign-Off
==========

Run 29 is ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=9`` on a clone of
commit 2e62cc7 from an empty build folder, with the lock beside the clone.
It built the layout in 581 s and passed the own checks up to
bist-netlist, and its functional sign-off run ended in SIGNOFF FAIL on the
design check alone: ``bench/runs: 13 runs (at most 12)``, since
+test=acquisition had joined the twelve runs. It was stopped during the
shift-cycle run. Commit c71ffd9 moved the BIST run with a planted fault to
an extra bench of the same top, and run 30, the same command on a clone of
c71ffd9 in run 29's build folder, found every layout stage up to date.

=====================  =======================  =================
Step                   Run 29 (empty folder),   Run 30
                       s                        s
=====================  =======================  =================
gds                    581                      422
final-check            11                       12
scan-sim               89                       102
reset-xcheck           1                        0
reset-xcheck-netlist   3                        3
acs-check              12                       12
hold-area              1                        1
bist-netlist           104                      0, failed
signoff-variants       stopped                  2,867
ring-timing            -                        42
ring-chains            -                        51
views                  -                        26
abstract-compare       -                        1
tree-latency           -                        2, failed
gating-coverage        -                        6
scan-enable            -                        6
=====================  =======================  =================

Run 30 took 3,553 s and ends with ``signoff: 14 passed, 2 failed``.
bist-netlist stopped with ``FAIL no +sram_fault in the bench's BIST runs
and no --fault given``, because its script read the planted fault from
design.json only; commit 8acb398 lets it read the configuration's extra
benches too, and ``make bist-netlist`` then passed on the same final
netlist in the working tree: ``memory BIST passed on
build/layout/final/oneonta.v: clean run without fail,
u_frame_ram6:0x1a3:17:0 flagged alone``. tree-latency failed on its goal
(section 4). The table compares run 30's checks with release 1.3's of run
28.

===================  ============================================  ===================
Check                Release 1.4, run 30                           Release 1.3, run 28
===================  ============================================  ===================
Setup, all scenes    +1.129 ns (func, slow), 63 of 63 scenes met   +1.208 ns
Hold, all scenes     +0.044 ns (func, fast)                        +0.056 ns
Capture setup, slow  +6.078 ns, scan_en timed                      +4.131 ns
Cell area            1,778,076 um2, 56.0% of the core              1,765,477 um2
Wire                 5,201,397 um, 0 router violations             5,178,211 um
DRC, LVS             clean, clean                                  clean, clean
equiv, rtl           pass, pass                                    pass, pass
gatesim              24 of 24 runs                                 24 of 24
Coverage             97.55% lines, 96.79% branches                 97.3%, 96.6%
Mutants              27 of 30, 14 of 20                            26 of 30, 15 of 20
Frozen               against 1.2's pins DEF: 4 of 4 items          the same
Goals, func          power 41.72 mW (45), clock 14.24 mW (18)      42.09, 14.79 mW
Goal, shift cycles   power 67.30 mW (69.513)                       66.86 mW
IR, worst rail       0.389% func, 0.557% shift cycles              0.408%, 0.566%
===================  ============================================  ===================

The last lines of the two runs:

.. code-block:: text

   SIGNOFF OPEN oneonta_1_4-func (not signed off): 30 passed; open: routing;
     not applicable: levels, faults, record
   SIGNOFF OPEN oneonta_1_4-shift_cycles (not signed off): 30 passed; open:
     routing; not applicable: levels, faults, record

Both runs ended in SIGNOFF OPEN with 30 checks passed, on the routing
'tool:' row alone, which was tried again and named the same 45 ports on
the bond pads' TopMetal2. The mutant check now passes with the top-level
runs, the acquisition run among them, and the two extra benches (the
directed acquisition cases and the planted-fault BIST run). The rtl check
proved the next state of 17,932 of 17,977 registers and found no
difference in 64 random runs of 20,000 cycles; equiv proved all 18,001.
``--record`` wrote 17 figures of each run to runs/signoff.csv.

The own checks passed on the final netlist and layout: final-check (130
items, chains of 2,183 to 2,317), scan-sim (8 chains, one edge in each of
7,052 cycles), reset-xcheck (922 checks on the RTL), reset-xcheck-netlist
(922 checks, every flip-flop and 803 of the 804 clock gate latches unknown
at the start, 0 unknown outputs), acs-check (one cycle, +2.054 ns),
hold-area (0.859% of the cell area in 1,241 cells), ring-timing on the
functional run (chain setup 87.085 ns at the slow corner, hold 2.288 ns at
the fast one, ring_do from 2.454 ns), ring-chains against release 1.2's
figures of run 27 (setup at least 83.012 ns, hold at least 2.987 ns, both
ways), abstract-compare (equal to release 1.1's), scan-enable (setup
+6.499 ns at group B's flip-flops, hold +1.197 ns at group A's) and the
gating coverage (5,122 clock pins toggling in every cycle: 4,318 ungated
registers and the 804 gates).

The timing models of the views give, in their own sessions, setup and
hold of +1.143 and +0.164 ns (slow), +3.938 and +0.088 ns (typical) and
+3.964 and +0.048 ns (fast).

4 Power and Clock Tree
======================

The functional power fell from 42.09 to 41.72 mW and the clock power from
14.79 to 14.24 mW; the shift cycles draw 67.30 mW against 66.86 mW, 1.61
times the functional power. The static drop is 4.67 mV (0.389%) on VDD in
the functional workload and 6.69 mV (0.557%) over the shift cycles,
0.697% at 1.25 times that power (runs/ir_func_1_4.png,
runs/ir_shift_cycles_1_4.png).

``make tree-latency`` reads the latest register clock arrival of core_clk
at the slow corner on the tree stage's database as 3.65 ns (release 1.3:
3.43 ns), against the goal of 2.5 ns, and 4.91 ns on the final database
with its SPEF. The tree stage and its settings are release 1.2's; no
change was tried on them in this release.

5 Run 31
========

In run 30 the top-level runs alone caught 83.3% of the drawn mutants, below
the release bar of 85%: the edge-lane mutant (3) was caught only by the
directed span_edge case, and mutant 97 (channel 3's downward half-cycle
count never written) by none. Over 4,000 4-FSK single frames across the
span, 82 stepped downward in SYNC and none was lost in the model with that
count held at 0; in 12,000 trials of the 4-FSK foreign sweep with gaps of 0
to 4, one was (seed 1627). Commit fece20b moved channel 0's frame of the
acquisition case to 150 ksym/s, 335 LSB and a start where the model needs
the move from +3 to -4, and commit 0405390 added trial 1627 as the
directed case foreign_half on channel 3. Both were first run with run 30's
mutant benches: with mutant 3 on, +test=acquisition reports ``missing:
channel 0 frame 4``; with mutant 97 on, foreign_half ``frame contents
differ``; without them both pass.

Run 31 is ``signoff run signoff/oneonta_1_4.toml -j 12 --only
lock,design,bench,coverage,mutants,gatesim`` on commit 0405390 in the
working build, whose layout is run 30's (the same final DEF).

=====================  ====================================================
Check                  Run 31
=====================  ====================================================
lock, design, bench    pass, pass, 12 runs pass
coverage               97.55% lines, 96.79% branches
gatesim                24 of 24 runs
mutants                27 of 30 (2 proved equivalent), 15 of 20 (1 proved
                       equivalent); by the top-level runs alone 86.7% and
                       70%, which bind at a release
=====================  ====================================================

Mutant 3 is now caught by +test=acquisition and mutant 97 by the
foreign_half case. Mutant 9 is caught by the planted-fault BIST run alone,
an extra bench.

6 Open
======

* The core_clk latency goal of 2.5 ns is missed (section 4).
* Mutant survivors 92, 98 and 102 (as 92, 97 and 101 of release 1.3) have
  no better test (section 5).
* The clock gating checks of the 804 gates were not timed on their own;
  sign-off's slack check passes in every scene.
* The kit's antenna deck with per-layer driver protection was not run on
  this stream.
* The ring margins against release 1.2 use its final DEF and the flow's
  own SPEF of run 27, as committed in views/ring_1_2_*.txt.
