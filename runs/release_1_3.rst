=====================================================
Release 1.3: Acquisition Rules, New Layout (run 28)
=====================================================

1 Change
========

Release 1.3 is the RTL with mended acquisition rules (specification 3.3,
3.6 and 3.8; runs/acquisition.rst, section 7) in a new layout with
release 1.2's flow, constraints, clock gate settings and goals. The change
is too large for a metal ECO on release 1.2's routed database: it adds 259
flip-flops and about 1,500 cells across four units, so the layout was run
again from synthesis. rtl/ and model/ now hold the design itself, with
release 1.1's back-end reset changes folded in, and make applies only the
bench and case part of eco/release_1_1.patch to its copy of the tree.

The plain synthesis (``make counts``) gives the unit counts below against
release 1.0's of run 19 (release 1.1 added 8 flip-flops in frame control).

===================  ===============  ===============  ===========
Unit                 Cells, 1.0       Cells, 1.3       Flip-flops
                     (run 19)                          1.0 to 1.3
===================  ===============  ===============  ===========
frame_control        5,243            6,325            815 to 1,012
channel_frontend     10,064           10,248           2,199 to 2,215
symbol_detector      10,546           10,691           2,758 to 2,810
carrier_loop         4,792            4,814            909 to 911
others               47,442           47,544           10,978
Total                78,087           79,622           17,659 to 17,926
===================  ===============  ===============  ===========

The worst path of the plain synthesis, by ideal clocks and wires by
fan-out, is now in frame control's round end, from the event view to the
held acquisition offset (-0.882 ns against release 1.1's -0.786 ns there).
Placement's repair leaves +1.333 ns, and the final layout +1.208 ns in
sign-off.

2 Layout
========

Gate inference puts 638 gates on the enable registers, against 617 in the
same report of release 1.2, with 9,293 of 17,619 elaborated registers
behind them (52.7%); the scan stage finds 788 clock gates in the netlist,
against 767. The stages' own reports of run 28a give the figures
below; the columns are worst setup, total negative and worst hold slack
in ns over the functional mode.

============  ===========================================================
Stage         Run 28a
============  ===========================================================
floorplan     die 2,843 um, core 2,160 x 2,162.16 um, as releases 1.1 and 1.2
scan          17,926 flip-flops swapped, 788 clock gates on scan_en
stitch        chains of 2,306 (group A) and 2,175 to 2,176 (group B),
              groups of 9,224 and 8,702
place         +1.333 ns setup, no negative slack
cts           func slow +1.157 setup, hold +0.217 slow and +0.042 fast
              after repair, 19 delay cells on the host outputs
droute        0 router violations, 0 antenna violations, +1.267 ns setup
eco           0 pins over their slew limit, no cell resized
fill          +1.216 ns setup, +0.065 ns hold (fast), 0 router violations
============  ===========================================================

Run 28a built the layout from an empty build folder in 603 s; the layout
of the working tree, built stage by stage before it with the same
commits' files, has the same final netlist and DEF (SHA-256 6196af87...
and 7f7df9e9...), so the pictures in doc/images are of this layout.

3 Sign-Off
==========

Run 28a is ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=10`` on a clone of
commit 5ea0134 from an empty build folder, with the lock beside the clone.
It built the layout (603 s) and passed its first own checks. A sign-off
test run on the working tree had meanwhile caught 25 of 30 mutants, one
short of the bar, so run 28a was stopped during scan-sim. Commit 483dd34
added the directed acquisition cases as an extra bench, and run 28, the
same command on a clone pulled to that commit in the same folder, found
every layout stage up to date.

=====================  ====================  =================
Step                   Run 28a (empty        Run 28
                       folder), s            s
=====================  ====================  =================
gds                    603                   1
final-check            10                    11
scan-sim               stopped               86
reset-xcheck           -                     1
reset-xcheck-netlist   -                     2
acs-check              -                     11
hold-area              -                     1
bist-netlist           -                     112
signoff-variants       -                     2,786
ring-timing            -                     44
ring-chains            -                     50
views                  -                     27
abstract-compare       -                     1
tree-latency           -                     3, failed
gating-coverage        -                     6
scan-enable            -                     6
=====================  ====================  =================

Run 28 took 3,148 s and ends with ``signoff: 15 passed, 1 failed``, the
failed step being tree-latency on its goal (section 4). The table compares
its checks with release 1.2's of run 27.

===================  ============================================  ===================
Check                Release 1.3, run 28                           Release 1.2, run 27
===================  ============================================  ===================
Setup, all scenes    +1.208 ns (func, slow), 63 of 63 scenes met   +1.145 ns
Hold, all scenes     +0.056 ns (func, capture and shift, fast)     +0.057 ns
Capture setup, slow  +4.131 ns, scan_en timed                      +3.344 ns
Cell area            1,765,477 um2, 55.7% of the core              1,737,185 um2
Wire                 5,178,211 um, 0 router violations             4,994,981 um
DRC, LVS             clean, clean                                  clean, clean
equiv, rtl           pass, pass                                    pass, pass
gatesim              24 of 24 runs                                 24 of 24
Coverage             97.3% lines, 96.6% branches                   97.4%, 96.6%
Mutants              26 of 30, 15 of 20                            26 of 30, 16 of 20
Frozen               against 1.2's pins DEF: 4 of 4 items          against 1.1's DEF
Goals, func          power 42.09 mW (45), clock 14.79 mW (18)      41.06, 13.85 mW
Goal, shift cycles   power 66.86 mW (69.513)                       66.39 mW
IR, worst rail       0.408% func, 0.566% shift cycles              0.396%, 0.560%
===================  ============================================  ===================

The last lines of the two runs:

.. code-block:: text

   SIGNOFF OPEN oneonta_1_3-func (not signed off): 30 passed; open: routing;
     not applicable: levels, faults, record
   SIGNOFF OPEN oneonta_1_3-shift_cycles (not signed off): 30 passed; open:
     routing; not applicable: levels, faults, record

Both runs ended in SIGNOFF OPEN with 30 checks passed, on the routing
'tool:' row alone, which was tried again and named the same 45 ports on
the bond pads' TopMetal2:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 552 s
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at
           1091.000 2738.000 um, fe_clk on TopMetal2 at 105.000 2329.000 um, ...

The mutant check passed only with the extra bench: by the top-level runs
alone 83.3% of the drawn mutants and 75% of the control group were caught,
which is what binds at a release. ``--record`` wrote 17 figures of each run
to runs/signoff.csv. The frozen check's start is views/oneonta_pins_1_2.def,
release 1.2's die, rows, pins and pad ring, since release 1.2's DEF is no
longer built; it counts every cell as added (85,092) and judges only the
kept items.

The own checks passed on the final netlist and layout: final-check (130
items, chains of 2,175 to 2,306), scan-sim (8 chains, one edge in each of
7,019 cycles), reset-xcheck (922 checks on the RTL), reset-xcheck-netlist
(922 checks, every flip-flop and 787 of the 788 clock gate latches unknown
at the start, 0 unknown outputs), acs-check (one cycle, +1.684 ns),
hold-area (0.971% of the cell area in 1,399 cells), bist-netlist (clean,
and the planted fault in frame RAM 6 flagged alone), ring-timing on the
functional run (chain setup 86.805 ns at the slow corner, hold 2.371 ns at
the fast one, ring_do from 2.428 ns), ring-chains against release 1.2's
figures of run 27 (setup at least 83.103 ns, hold at least 3.099 ns,
both ways), abstract-compare (equal to release 1.1's), scan-enable
(setup +5.145 ns at group B's flip-flops, hold +0.916 ns at group A's) and
the gating coverage (5,090 clock pins toggling in every cycle: 4,302
ungated registers and the 788 gates).

The timing models of the views give, in their own sessions, setup and
hold of +1.216 and +0.217 ns (slow), +3.703 and +0.130 ns (typical) and
+3.826 and +0.065 ns (fast), each session with its own corner alone.

4 Power and Clock Tree
======================

The functional power rose from 41.06 to 42.09 mW and the clock power from
13.85 to 14.79 mW with 259 more flip-flops and 21 more gates; the shift
cycles draw 66.86 mW against 66.39 mW, 1.59 times the functional power.
The static drop is 4.90 mV (0.408%) on VDD in the functional workload and
6.80 mV (0.566%) over the shift cycles, 0.708% at 1.25 times that power
(runs/ir_func_1_3.png, runs/ir_shift_cycles_1_3.png).

``make tree-latency`` reads the latest register clock arrival of core_clk
at the slow corner on the tree stage's database as 3.43 ns (release 1.2:
3.51 ns), against the goal of 2.5 ns, and 4.84 ns on the final database
with its SPEF. The tree stage and its settings are release 1.2's; no
change was tried on them in this release.

5 Open
======

* The core_clk latency goal of 2.5 ns is missed (section 4).
* The mutant bar is met with the extra bench alone; at a release, which
  counts the top-level runs only, the check would fail (83.3%).
* The clock gating checks of the 788 gates were not timed on their own,
  as run 25 did for release 1.2; sign-off's slack check passes in every
  scene.
* The kit's antenna deck with per-layer driver protection was not run on
  this stream.
* The ring margins against release 1.2 use its final DEF and the flow's
  own SPEF of run 27, as committed in views/ring_1_2_*.txt.
