===================================================================
Release 1.5: Gain Limiter and Acquisition, New Layout (runs 32, 33)
===================================================================

1 Change
========

Release 1.5 is the RTL with the gain limiter, the search DC hold and the
timing trim of specification 3.3 and 3.8 (runs/acquisition_1_5.rst) in a
new layout with release 1.2's flow, constraints, clock gate settings and
goals, as releases 1.3 and 1.4 had. The limiter adds two multipliers and
a scale table to the front end's shared datapath, about 2,700 cells, and
the rules 72 flip-flops, so the layout was run again from synthesis
rather than as a metal ECO on release 1.4's routed database. Release 1.4
used no ECO script, so none is left behind; it builds at commit aacdec3.

The plain synthesis (``make counts`` on commit 3b0b65b, whose RTL is that
of commit 8cbb998) gives the unit counts below against release 1.4's.

===================  ===========  ===========  ===============
Unit                 Cells, 1.4   Cells, 1.5   Flip-flops
                                               1.4 to 1.5
===================  ===========  ===========  ===============
channel_frontend     10,130       12,812       2,215 to 2,252
frame_control        6,710        6,928        1,079 to 1,110
symbol_detector      11,057       11,130       2,816 to 2,820
carrier_loop         4,822        4,797        913
others               47,528       47,688       10,978
Total                80,247       83,355       18,001 to 18,073
===================  ===========  ===========  ===============

2 Layout
========

The first run of the new netlist (commit 3840c51) overflowed the global
route of the tree stage by one Metal2 track on two gcell edges at
(2008.8, 2016.0) to (2023.2, 2023.2) um, in the halo of frame RAM 4 where
its channel's wires turn the macro's corner toward the frame store and
host logic; the router reported free tracks on both edges. A region
adjustment of Metal2 over the SRAM halos was tried next (working tree,
not committed), but a region adjustment only takes capacity away, and the
overflow moved to frame RAM 3's halo at a capacity of 13 for 14 wires.
The Metal2 reserve of the whole layer went from 0.5 to 0.45 (commit
88239aa), and the route then had no overflow. The stages' own reports of
that run give the figures below (worst setup and worst hold slack in ns
over the functional mode).

============  ===========================================================
Stage         Run 32
============  ===========================================================
floorplan     die 2,843 um, core 2,160 x 2,162.16 um, as releases 1.1 to 1.4
scan          18,073 flip-flops swapped, 804 clock gates on scan_en
stitch        0 flops moved between front-end and ring clock flops; chains
              of 2,329 to 2,330 (group A) and 2,189 (group B), groups of
              9,317 and 8,756
place         +0.961 ns setup, no negative slack
cts           func slow +1.099 setup, hold +0.227 slow and +0.044 fast
              after repair, 19 delay cells on the host outputs
droute        0 router violations, 0 antenna violations, +1.130 ns setup
eco           0 cells resized, 0 nets rerouted, +1.089 ns setup, +0.064
              ns hold
fill          0 router violations with the fillers in, every density rule
              of the kit met
============  ===========================================================

3 Sign-Off
==========

Run 32 is ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=6`` on a clone of
commit 88239aa, in the build folder of the run above. It took 5,114 s and
ends with ``signoff: 15 passed, 1 failed``; tree-latency failed on its goal
(section 4). The table compares run 32's checks with release 1.4's of run
30.

===================  ============================================  ===================
Check                Release 1.5, run 32                           Release 1.4, run 30
===================  ============================================  ===================
Setup, all scenes    +1.083 ns (func, slow), 63 of 63 scenes met   +1.129 ns
Hold, all scenes     +0.057 ns (func and test modes, fast)         +0.044 ns
Capture setup, slow  +2.471 ns (rst_n recovery at a group B flop)  +6.078 ns
Cell area            1,817,053 um2, 56.8% of the core              1,778,076 um2
Wire                 5,391,786 um, 0 router violations             5,201,397 um
DRC, LVS             clean, clean                                  clean, clean
equiv, rtl           pass, pass                                    pass, pass
gatesim              24 of 24 runs                                 24 of 24
Coverage             97.61% lines, 96.84% branches                 97.55%, 96.79%
Mutants              26 of 30, 14 of 20                            27 of 30, 14 of 20
Frozen               against 1.2's pins DEF: 4 of 4 items          the same
Goals, func          power 43.09 mW (45), clock 15.18 mW (18)      41.72, 14.24 mW
Goal, shift cycles   power 68.15 mW (69.513)                       67.30 mW
IR, worst rail       0.418% func, 0.574% shift cycles              0.389%, 0.557%
===================  ============================================  ===================

The last lines of the two runs:

.. code-block:: text

   SIGNOFF OPEN oneonta_1_5-func (not signed off): 30 passed; open: routing;
     not applicable: levels, faults, record
   SIGNOFF OPEN oneonta_1_5-shift_cycles (not signed off): 30 passed; open:
     routing; not applicable: levels, faults, record

Both runs ended in SIGNOFF OPEN with 30 checks passed, on the routing
'tool:' row alone, which was tried again and named the same 45 ports on
the bond pads' TopMetal2. equiv proved all 18,073 registers against the
synthesis. The rtl check proved the next state of 17,768 of 18,061
registers and found no difference in 64 random runs of 20,000 cycles,
with the note ``not a full proof: 293 of 56059 compare points rest on
20000 random cycles``, the first of them the front end's limited gain
words (gained_i5, behind the limiter's multipliers); release 1.4's run
proved all but 45 registers. ``--record`` wrote 17 figures of each run to
runs/signoff.csv.

The mutant check drew from the new RTL and passed at the bars (86.7% and
70%), with the extra benches counted. By the top-level runs alone, which
bind at a release, it caught 83.3% and 65%: mutant 9 (a BIST collar's
data stuck at 0) is caught only by the planted-fault BIST run, and control
mutant 110 (a constant of the search hold's clear inverted) only by the
directed case frontend_dc. Control mutant 98 (channel 3's downward
half-cycle count never written) survived; commit 3b0b65b added the
directed case foreign_down for it (section 5).

The own checks passed on the final netlist and layout: final-check (130
items, chains of 2,189 to 2,330), scan-sim (8 chains, one edge in each of
7,091 cycles), reset-xcheck (922 checks on the RTL), reset-xcheck-netlist
(922 checks, every flip-flop and 803 of the 804 clock gate latches unknown
at the start, 0 unknown outputs), acs-check (one cycle, +1.695 ns),
hold-area (0.900% of the cell area in 1,288 cells), bist-netlist (clean,
and the fault in frame RAM 6 flagged alone), ring-timing on the functional
run (chain setup 86.874 ns at the slow corner, hold 2.240 ns at the fast
one, ring_do from 2.459 ns), ring-chains against release 1.2's figures of
run 27 (setup at least 83.023 ns, hold at least 2.956 ns, both ways),
abstract-compare (equal to release 1.1's) and scan-enable (setup +4.276 ns
at group B's flip-flops, hold +0.907 ns at group A's).

4 Power and Clock Tree
======================

The functional power rose from 41.72 to 43.09 mW and the clock power from
14.24 to 15.18 mW; the shift cycles draw 68.15 mW against 67.30 mW. The
static drop is 5.01 mV (0.418%) on VDD in the functional workload and 6.89
mV (0.574%) over the shift cycles, 0.717% at 1.25 times that power
(runs/ir_func_1_5.png, runs/ir_shift_cycles_1_5.png). The gating report
counts 13,693 of the 18,073 registers behind the 804 gates.

``make tree-latency`` reads the latest register clock arrival of core_clk
at the slow corner on the tree stage's database as 3.37 ns (release 1.4:
3.65 ns), against the goal of 2.5 ns, and 4.85 ns on the final database
with its SPEF. The tree stage and its settings are release 1.2's; no
change was tried on them in this release.

5 Run 33
========

Run 33 is ``signoff run signoff/oneonta_1_5.toml -j 8 --only
lock,design,bench,coverage,mutants,gatesim`` on a clone of commit b8edc8f
(run 32's layout), with foreign_down in the acquisition bench.

===================  ============================================
Check                Run 33
===================  ============================================
lock, design         2 of 2, 14 of 14 items
bench                17 of 17 items, corr_cycles 14, loop_cycles 42,
                     12.816 MS/s, 0 samples dropped
coverage             97.61% lines, 96.84% branches
mutants              26 of 30 (86.7%), 15 of 20 (75%); by the
                     top-level runs alone 83.3% and 65%
gatesim              24 of 24 runs
===================  ============================================

foreign_down catches mutant 98 (``98 control caught
acquisition_tb.case=foreign_down`` in mutants.csv). The survivors are 2,
12, 16 and 21 of the main draw and 92, 96, 97, 99 and 103 of the control
draw; 26 and 100 were proved equivalent. By the top-level runs alone the
check stays below the bars that bind at a release (85% and 70%): mutants
9 and 110 are caught only by extra benches (the planted-fault BIST run
and frontend_dc), and 98 only by foreign_down. The top-level bench holds
twelve runs, all in use, and its cases are locked, so no top-level run
was added; this is written down as open. The survivors are the changes
that survived release 1.4's run 31, under numbers one higher in the
control draw (96, 97, 99 and 103 there were 95, 96, 98 and 102).
