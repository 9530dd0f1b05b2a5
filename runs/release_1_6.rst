============================================================
Release 1.6: Acquisition Rules, New Layout (runs 34, 35)
============================================================

1 Change
========

Release 1.6 is the RTL with the gap rule, the repeat count after the
first match and the SFD guard of specification 3.6 and 3.8
(runs/acquisition_1_6.rst) in a new layout with release 1.2's flow,
constraints, clock gate settings and goals, as releases 1.3 to 1.5 had.
The rules change frame control's next-state logic (the guard's
comparators, a 2-bit repeat count) but no flip-flop count, since the
restart flag's register now holds the gap flag and the repeat count's
high bit. A change of the logic cones of 8 channels' state did not suit a
metal ECO on release 1.5's routed database, whose spare cells are fillers,
so the layout was run again from synthesis. Release 1.5 used no ECO
script, so none is left behind; it builds at commit 47f6b0c.

The plain synthesis (``make counts`` on commit 73bf400, whose RTL is that
of commit 1a88a4a) gives 83,897 cells and 18,073 flip-flops against
release 1.5's 83,355 and 18,073 (commit 3b0b65b). Frame control grows from
6,928 to 7,047 cells. The other units, whose RTL did not change,
differ by up to 235 cells (correlator 11,784 to 12,019); the cause was not
looked into.

2 Layout
========

Run 34 was the layout of commit cfea8b9, with an SFD guard on SFD
prefixes alone. It routed with 0 violations (+1.010 ns setup, +0.078 ns
hold after repair) and was stopped during its own checks, before the
sign-off command ran, when the model's sweeps showed that guard letting
foreign signals start false frames (runs/acquisition_1_6.rst, section 2).
Run 35 is ``make gds`` on a clone of commit 2a30717, the guard with the
preamble's last four bits, from an empty build folder (about 16 minutes
at 4 threads). The stages' own reports give the figures below (worst
setup and worst hold slack in ns over the functional mode).

============  ===========================================================
Stage         Run 35
============  ===========================================================
floorplan     die 2,843 um, core 2,160 x 2,162.16 um, as releases 1.1 to 1.5
scan          18,073 flip-flops swapped, 805 clock gates on scan_en
stitch        0 flops moved between front-end and ring clock flops; chains
              of 2,329 to 2,330 (group A) and 2,189 (group B), groups of
              9,317 and 8,756
place         +0.329 ns setup, no negative slack
cts           func slow +1.093 setup, hold +0.176 slow and +0.033 fast
              after repair, 19 delay cells on the host outputs
droute        0 router violations, 0 antenna violations, +1.045 ns setup,
              hold +0.080 ns after repair
eco           0 cells resized, 0 nets rerouted, +1.099 ns setup, +0.068
              ns hold
fill          0 router violations with the fillers in, every density rule
              of the kit met
============  ===========================================================

The stitch writes a new chain description, committed as
views/oneonta_chains_1_6.txt (commit 7bdfbf3), which sign-off's rebuilt
check compares with the build.

3 Sign-Off
==========

Run 35's sign-off is ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=6`` on
the same clone moved to commit 7bdfbf3 (the chain description), in the
build folder of the layout above, whose inputs it found unchanged (``gds
passed in 1 s``). The table compares its checks with release 1.5's of run
32.

===================  ============================================  ===================
Check                Release 1.6, run 35                           Release 1.5, run 32
===================  ============================================  ===================
Setup, all scenes    +1.022 ns (func, slow), 63 of 63 scenes met   +1.083 ns
Hold, all scenes     +0.071 ns (func and test modes, fast)         +0.057 ns
Capture setup, slow  +4.432 ns                                     +2.471 ns
Cell area            1,812,377 um2, 56.7% of the core              1,817,053 um2
Wire                 5,354,436 um, 0 router violations             5,391,786 um
DRC, LVS             clean, clean                                  clean, clean
equiv, rtl           pass, pass                                    pass, pass
gatesim              24 of 24 runs                                 24 of 24
Coverage             97.63% lines, 96.76% branches                 97.61%, 96.84%
Mutants              26 of 30, 13 of 20 (failed)                   26 of 30, 14 of 20
Frozen               against 1.2's pins DEF: 4 of 4 items          the same
Goals, func          power 42.72 mW (45), clock 14.82 mW (18)      43.09, 15.18 mW
Goal, shift cycles   power 68.04 mW (69.513)                       68.15 mW
IR, worst rail       0.412% func, 0.574% shift cycles              0.418%, 0.574%
===================  ============================================  ===================

The last lines of the two runs:

.. code-block:: text

   SIGNOFF FAIL oneonta_1_6-func (not signed off): 29 passed; failed:
     mutants; open: routing; not applicable: levels, faults, record
   SIGNOFF FAIL oneonta_1_6-shift_cycles (not signed off): 29 passed;
     failed: mutants; open: routing; not applicable: levels, faults, record

Both runs failed the mutant check, ``fail control: 65 % (at least 70), 13
of 20 caught``, and left the routing 'tool:' row open, which was tried
again and named the same 45 ports on the bond pads' TopMetal2. Every
other check passed. equiv proved all 18,073 registers against the
synthesis. The rtl check proved the next state of all but 99 of 56,059
compare points and found no difference on them in 64 random runs of
20,000 cycles (``not a full proof: 99 of 56059 compare points rest on
20000 random cycles``, the front end's limited gain words first; run 32
left 293). ``--record`` wrote 17 figures of each run to runs/signoff.csv.

The new control survivors were 98 (channel 3's downward half-cycle count
never written) and 101 (the gap rule's absent symbol stuck at 0). Under
release 1.6's rules both change when a frame is acquired but not whether
it arrives, and the acquisition bench judged frames alone. Commit d796e4c
makes the bench compare each acquisition with the model's time and adds
the cases foreign_gap and foreign_half_down (runs/acquisition_1_6.rst,
section 3). Run 36 is ``signoff run signoff/oneonta_1_6.toml -j 6 --only
lock,design,bench,coverage,mutants --out build/signoff/run36`` on a clone
of commit d796e4c with run 35's layout copied in (1,207 s):

===================  ============================================
Check                Run 36
===================  ============================================
lock, design         2 of 2, 14 of 14 items
bench                17 of 17 items, corr_cycles 14, loop_cycles 42,
                     12.816 MS/s, 0 samples dropped
coverage             3 of 3 items
mutants              26 of 30, 15 of 20 (2 of 2 items passed); by
                     the top-level runs alone 80.0% and 65.0%
===================  ============================================

mutants.csv of run 36 reads ``98,control,caught,acquisition_tb.case=
foreign_half_down`` and ``101,control,caught,acquisition_tb.case=
foreign_gap``. The survivors are 2, 12, 16 and 21 of the main draw and
92, 96, 97, 99 and 104 of the control draw, the same changes as the
survivors of run 33 (104 was 103 there). By the top-level runs alone the
check stays below the bars that bind at a release (85% and 70%). The
sign-off runs of run 35 were not repeated on commit d796e4c, whose layout
inputs are those of run 35; the shift-cycle workload's bench is the same
bench.

The own checks passed on the final netlist and layout: final-check (130
items, chains of 2,189 to 2,330), scan-sim (8 chains, one edge in each of
7,091 cycles), reset-xcheck (922 checks on the RTL), reset-xcheck-netlist
(922 checks, every flip-flop and 804 of the 805 clock gate latches
unknown at the start, 0 unknown outputs), acs-check (one cycle, +1.925
ns), hold-area (0.980% of the cell area in 1,519 cells) and bist-netlist
(clean, and the fault in frame RAM 6 flagged alone). The
make loop of run 35 stopped after the sign-off runs, when a stray ``pkill``
aimed at another clone ended it; the remaining steps ran one by one in
the same build folder and clone (ring-timing, ring-chains, views,
abstract-compare, tree-latency, gating-coverage, scan-enable), so run 35
gives 14 steps passed and 2 failed (signoff-variants on the mutant check,
tree-latency on its goal). ring-timing: chain setup 87.066 ns at the slow
corner, hold 2.340 ns at the fast one, ring_do from 2.328 ns, 72 ps below
the constraints' 2.4 ns input hold budget; ring-chains against release
1.2's figures of run 27: setup at least 83.436 ns, hold at least 3.034
ns, both ways; abstract-compare: equal to release 1.1's; scan-enable:
setup +5.801 ns at group B's clock gates, hold +1.138 ns at group A's
flip-flops.

4 Power and Clock Tree
======================

The functional power fell from 43.09 to 42.72 mW and the clock power from
15.18 to 14.82 mW; the shift cycles draw 68.04 mW against 68.15 mW. The
static drop is 4.94 mV (0.412%) on VDD in the functional workload and 6.89
mV (0.574%) over the shift cycles, 0.717% at 1.25 times that power
(runs/ir_func_1_6.png, runs/ir_shift_cycles_1_6.png). The gating report
counts 13,693 of the 18,073 registers behind the 805 gates (release 1.5:
804).

``make tree-latency`` reads the latest register clock arrival of core_clk
at the slow corner on the tree stage's database as 3.52 ns (release 1.5:
3.37 ns), against the goal of 2.5 ns, and 4.97 ns on the final database
with its SPEF. The tree stage and its settings are release 1.2's; no
change was tried on them in this release.
