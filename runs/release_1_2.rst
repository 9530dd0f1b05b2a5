============================================================
Release 1.2: Power Recovery with Clock Gates (runs 23 to 27)
============================================================

1 Baseline
==========

Release 1.2 is release 1.1's RTL at lower functional power. Its shift
workload is judged over the shift cycles alone, and release 1.1 over the
same window of the same bench gives the goal
(``signoff/goals_1_2_shift_cycles.toml``).

The bench's shift run now fills every chain with 2,560 cycles of random
data, enough for a chain 10% above the mean length, and shifts 400 more,
and the window is those last 400 core_clk periods, from 102,665.3 to
118,665.3 ns of the 129,141 ns run (``signoff/shift_cycles.toml``). Run 26
measured release 1.1 there: ``signoff run signoff/oneonta_1_1.toml -D
variant=shift_cycles --only power --record`` on a rebuild of commit
b6eae21, whose final netlist and DEF carry run 22's hashes. Run 23 had
measured it over the first 401 shift cycles of the earlier bench, which
shifted only 401 cycles, so that most flip-flops shifted their reset
values then.

============================  =============  ==================  ==================
Figure                        Whole run      First 401 shift     Last 400 shift
                              (run 22)       cycles (run 23)     cycles (run 26)
============================  =============  ==================  ==================
power_mw                      29.64          34.823              69.513
clock_power_mw                not recorded   9.669               9.676
sequential_power_mw           not recorded   20.800              37.808
combinational_power_mw        not recorded   not recorded        9.380
pad_power_mw                  not recorded   3.184               11.566
============================  =============  ==================  ==================

With random data in every flip-flop, the registers, the logic behind them
and the scan outputs' pads draw about twice the power they drew over the
earlier window. 69.513 mW is release 1.2's goal for the shift cycles.

2 Clock Gates
=============

2.1 Inference
-------------

Synthesis was asked first to gate the enable registers itself. It took no
enable at all, because every register clock of the core passes a group
cell (an sg13g2_xor2_1 of clock_reset), which it does not trace a clock
through; the same register behind a buffer was gated at once
(``tools/logs/clock_gating.txt``). The gates are therefore inferred in
a step of release 1.2's own between two synthesis runs:

1. Synthesis elaborates release 1.1's patched RTL and writes it with the
   units kept, under its own register names.
2. ``scripts/clock_gating.py`` reads that text with Yosys, finds the
   registers whose enable holds their value, and puts each set on one
   clock and one enable behind an sg13g2_slgcp_1 with its test enable
   tied low. Registers that the light optimisation would drop as
   constant are kept as they are, and each register's output keeps its
   elaborated name.
3. Synthesis maps the gated text with the gates kept as instantiated
   cells, and ``scripts/compare_registers.py`` holds its registers
   against release 1.1's synthesized netlist: 17,667 registers, none
   missing and none new.

The scan stage then joins the test enable of every gate to the scan_en
pad's net: the 627 inferred gates from their tie cells, and the RTL's 140
from the buffered copy of scan_en that synthesis gave them, with 41 tie
cells and buffers left without a load removed. Release 1.2's synthesized
netlist has 69,951 cells against release 1.1's 84,842, since a gated
register needs no hold multiplexer.

2.2 Bank width
--------------

A gate is worth its place when the clock pins that it stops save more
than its own clock pin costs. From the kit's typical Liberty at its
smallest slew, one clock cycle at 1.2 V costs:

=====================================  ==========  =========  ==========
Pin                                    Internal    Pin load   Per cycle
=====================================  ==========  =========  ==========
sg13g2_sdfrbpq_1 CLK, data held        0.0221 pJ   2.94 fF    0.0263 pJ
sg13g2_slgcp_1 CLK, gate closed        0.0151 pJ   4.98 fF    0.0223 pJ
=====================================  ==========  =========  ==========

A bank of n registers enabled in a share a of cycles saves about
n x 0.0263 x (1 - a) - 0.0223 pJ a cycle. One register saves 15% of its
clock power at best, and two save 58%, so the smallest bank is two
registers (``min_bits``). The gate is a drive-1 cell with the library's
fanout limit of eight, so it drives the tree stage's buffers rather than
registers. Up to 64 registers take one level of eight buffers behind it;
a wider set would need a second level, which lengthens that branch of
the tree and, through the tree builder's balancing, every other one. A
set wider than 64 is therefore cut into equal shares by register name
(``max_bits``, 39 extra gates). No enable arrived too late for its gate,
so no bank was narrowed for timing (section 2.4 leaves one bank ungated
for another reason).

2.3 Coverage
------------

``scripts/gating_report.py`` traces each gate's output through the tree
to the register clock pins of the final netlist. The table gives the
registers gated by unit, with the RTL's own 140 gates (sample buffer and
correlator) counted too.

=================  =========  ========  =======  =====  =========  =========
Unit               Registers  Gated     Share    Gates  Enable     Enable,
                                                        activity   by bit
=================  =========  ========  =======  =====  =========  =========
sample_buffer      2,708      2,560     94.5%    128    0.08%      0.08%
correlator         2,319      2,168     93.5%    30     5.41%      8.89%
channel_frontend   2,199      1,362     61.9%    46     6.08%      5.63%
symbol_detector    2,758      1,238     44.9%    35     1.67%      1.43%
viterbi_decoder    1,357      1,216     89.6%    112    3.05%      2.26%
frame_backend      1,142      1,089     95.4%    61     13.16%     1.55%
frame_store        1,007      891       88.5%    109    2.71%      2.02%
carrier_loop       909        903       99.3%    57     3.58%      2.76%
frame_control      823        712       86.5%    92     2.76%      1.94%
config_ring        584        574       98.3%    28     0.52%      0.51%
deinterleaver      438        386       88.1%    28     4.10%      4.49%
memory_bist        332        141       42.5%    18     0.00%      0.00%
sample_intake      484        68        14.0%    5      16.04%     12.90%
host_interface     165        60        36.4%    6      3.18%      1.60%
SRAM wrappers      432        24        5.6%     12     0.00%      0.00%
clock_reset        10         0         0.0%     0      -          -
Total              17,667     13,392    75.8%    767    3.44%      3.14%
=================  =========  ========  =======  =====  =========  =========

Enable activity is the share of core_clk cycles in which a gate passes a
clock edge, from its clock and gated clock pins' toggle rates in the
functional workload's sign-off run (run 25), averaged over the unit's
gates and, in the last column, weighted by the registers behind each.
Bank widths run from 2 to 240 registers (mean 17.5): 133 gates hold 2 or
3, 124 hold 4 to 7, 156 hold 8 to 15, 247 hold 16 to 31, 87 hold 32 to
63, and 20 hold 64 or more, of which the 10 over 64 are the RTL's
correlator gates. The registers left on every clock edge are 4,275
flip-flops (2,392 on group A, 2,219 on group B, 406 behind the fe_clk
multiplexer, 16 and 9 behind the host and ring clock multiplexers) and
the 767 gates' own clock pins, against 13,475 in release 1.1. The gating
checks of all 767 gates are met in every scene in the flow's timing of
the final layout with its SPEF: the worst setup slack of an inferred gate
is 1.774 ns (func_slow) and the worst hold slack 0.211 ns (func_fast);
the RTL's gates have 3.749 ns and 0.520 ns.

2.4 A bank left ungated
-----------------------

The first sign-off run of release 1.2 (run 25a) failed six of the twelve
bench runs on the gate-level netlists, synthesized and final alike, with
a stale first octet of a frame:

.. code-block:: text

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
   channel 3 frame 6: octet 0 is a3, expected 13 (expected 13 16 00 24 07 e0
   4d 79 df b9 37 a3)

The same runs fail on the gated RTL of ``scripts/clock_gating.py`` in the
simulator and pass on that RTL without gates, so the cause is a gate and
not the layout. The host bus registers of host_interface run on host_div,
which a flip-flop of the core clock divides, and load when take_octet is
high; take_octet reads the octet FIFO's write pointer on the core clock.
Without delays host_div rises after the divider flip-flop has switched,
so the registers see the write pointer of after the core clock's edge.
The gate that synthesis put on host_data and read_pointer samples
take_octet in its latch while host_div is still low, and so can take the
value of before the edge, while host_valid beside it, which has no gate,
takes the value of after it. The bank then stays shut in the cycle where
host_valid rises, and the host sees the previous frame's last octet. In
the timed layout both take the value of before the edge, since hold is
met at the host_div registers and at the gate.

The bank (12 registers) is left ungated (``ungated`` in
``flow/release_1_2/gating.toml``). With it, all twelve runs pass on the
gated RTL in the simulator. No other gate has an enable from another
clock's edge: every other gate's clock and enable come from one of
core_clk, fe_clk or ring_clk alone, and host_div has no other gate.

3 Scan Enable Timing
====================

Every scene of releases 1.0 and 1.1 holds scan_en by case analysis, so
no scan enable is timed there. With gates on scan_en, a gate of group B
that still sees scan_en high at the falling edge at 20 ns lets its bank
load functional data in capture with its enable low. Release 1.2's
capture constraints (``constraints/release_1_2/capture.sdc``) hold only
test_mode and take scan_en as a tester input, 2 to 10 ns after the
rising edge, so the flow's tree stage repairs setup and hold on it at
both corners and sign-off times it. scan_en reaches 17,667 flip-flop and
768 gate scan enables through the buffer tree that placement's repair
builds from its pad.

``flow/release_1_2/scan_enable.tcl`` (``make scan-enable``) reports the
worst paths by group on the final layout with its SPEF. A flip-flop's
group is its chain's; a gate's is that of the registers behind it.
Group A closes at the rising edge at 40 ns and group B at the falling
edge at 20 ns.

=======  ==============  =====  ==========  =========  ================================================
Group    Scene           Pins   Setup (ns)  Hold (ns)  Worst setup end
=======  ==============  =====  ==========  =========  ================================================
A        capture_slow    9,066  +23.791     +0.837     u_core.u_correlator.latency_valid
A        capture_fast    9,066  +26.701     +1.489     u_core.u_correlator.cycle_count[1]
B        capture_slow    8,601  +5.589      +17.677    u_core.u_frame_control.channel[7].held_word[1]
B        capture_fast    8,601  +7.490      +20.158    u_core.u_frame_control.channel[7].held_word[1]
A gates  capture_slow    377    +24.035     +1.152     u_core.u_channel_frontend.clock_gate_g_channel_4_current_46
A gates  capture_fast    377    +26.832     +1.617     u_core.u_sample_buffer.g_channel[6].g_entry[14].u_gate.u_gate
B gates  capture_slow    390    +5.579      +19.222    u_core.u_channel_frontend.clock_gate_g_channel_7_current_42
B gates  capture_fast    390    +7.456      +20.825    u_core.u_memory_bist.clock_gate_g_collar_0_u_collar_down
=======  ==============  =====  ==========  =========  ================================================

Group B's scan enables hold 5.6 ns at the slow corner against the falling
edge, and group A's hold 0.84 ns against the rising edge at which the
tester moves scan_en. ``make scan-sim`` shifts every chain through the
gated registers on the final netlist (8 chains, one edge at every probe
in each of 6,902 cycles).

4 Clock Tree
============

4.1 Release 1.1's depth
-----------------------

Release 1.1's core_clk tree is release 1.0's, which its ECO kept: 4,172
buffers and inverters, 26 cells from the pad to the deepest register and
506 mm of wire, with a latency of 3.34 to 3.84 ns in the tree builder's
own report at the tree stage. ``flow/release_1_2/tree_report.tcl`` walks
the tree from the pad and sorts its cells by branch, and its deepest path
shows where the depth comes from:

.. code-block:: text

   pad             u_pad_core_clk                 (1051, 2523)  fanout 1
   trunk_to_groups clkbuf_0__040_ .. clkbuf_leaf_0__040_, 6 cells, fanout 1 or 2
   group_cells     u_core.u_clock_reset.u_group_a_cell  (1428, 1266)
   tree            clkbuf_0_u_core__2758_ .. clkbuf_leaf_1_u_core__2758_, 12 cells,
                   fanout 1 to 4, steps of 2 to 577 um
   gates           u_core.u_correlator.g_tone[0].u_tone_gate.u_gate
   behind_gates    4 cells, fanout 1 to 8
   sink            ...g_bin[2].u_lane.acc_re[14]/CLK

The tree builder builds one tree for each clock net that ends at a cell
of the design: one from the pad to the two group cells and the test
multiplexers (six cells for five sinks, since the group cells sit 1.7 mm
from the pad), one behind each group cell for about 9,000 sinks, and one
behind each clock gate. Each tree splits its area in halves level by
level, with one to three loads a level above the leaves, so its depth
follows the span of its sinks rather than their number: the group trees
cover the whole core and take 12 levels where a tree of eight loads a
level would take five. The trees are chained, so their depths add (6 +
1 + 12 + 1 + 5). The slew that the builder aims at from the libraries,
84 ps at the registers, adds cells on the long steps. Balancing takes
little: with no bound on skew the tree was still 24 to 25 cells deep
(runs/clock_tree.rst), and the gated branches behind the correlator's
wide gates, up to 240 registers behind a drive-1 gate, set the depth
that the rest is balanced to.

4.2 Trial trees
---------------

The trial trees were built on release 1.2's first gated placement with
``flow/release_1_2/tree_trial.tcl`` (run 24), once with no bound on skew
and once at release 1.1's setting of 0.15 ns, and then with changes that
the cause above suggests. The latency is the tree builder's own figure,
as release 1.1's baseline; cells, levels and wire are from the report by
branch.

======================  ============  ======  =======  =========  ============
Trial (run 24)          Latency (ns)  Levels  Buffers  Wire (mm)  Sink depth
======================  ============  ======  =======  =========  ============
no skew bound           2.91 to 3.51  23      4,888    542        17 to 23
skew bound 0.15 ns      3.27 to 3.83  24      6,162    617        21 to 24
slew aim 0.15 ns        2.85 to 3.38  19      4,096    525        14 to 19
and buf_16 cells        2.96 to 3.51  15      3,425    523        12 to 15
and gate copies         2.91 to 3.38  19      3,892    526        14 to 19
======================  ============  ======  =======  =========  ============

Buffers are the tree's buffers and inverters, the wire is the half
perimeter of its nets, and the sink depth counts cells from the pad. With
no bound on skew the gated tree was as deep as release 1.1's, and the
bound of 0.15 ns added 1,300 cells and 0.3 ns. A slew aim of 0.15 ns at
the slow corner, inside the sign-off limit of 150 ps at the typical
corner, took four levels and 800 cells out and 0.13 ns off the latency.
Strong buffers at the root and in the tree (sg13g2_buf_16) took the tree
to 15 levels but not its latency, since the wire then sets each step's
delay. Copying the RTL's twelve gates of more than 64 registers and
sharing their registers out by place (``TREE_SPLIT``) left the latency
where it was. The tree stage therefore uses the slew aim alone, with no
bound on skew (``flow/release_1_2/settings.tcl``), and buffers each
gated net that the builder leaves without a tree (193 of them).

4.3 Final tree
--------------

``make tree-latency`` reports both releases' trees on their tree stage
databases with the placement's parasitics, where release 1.1's baseline
was taken, and on their final databases with their SPEF. Latency is the
arrival at the register clock pins at the slow corner in functional
mode, with the constraints' derates, counted from the core_clk port.

==========================================  ===============  ===============
Figure                                      Release 1.1      Release 1.2
==========================================  ===============  ===============
Buffers and inverters of core_clk           4,060            3,909
Clock gates                                 140              767
Cells from the pad to the deepest register  26               17
Clock wire, half perimeter                  433 mm           526 mm
Latency, tree stage                         3.04 to 3.75 ns  2.69 to 3.51 ns
Skew at the registers, tree stage           0.71 ns          0.83 ns
Latency, final layout and SPEF              4.25 to 5.17 ns  4.01 to 4.93 ns
Tree builder's report                       3.34 to 3.84 ns  2.99 to 3.45 ns
==========================================  ===============  ===============

The goal of 2.5 ns at the slow corner is missed: the latest register
clock pin is reached at 3.51 ns at the tree stage, against release 1.1's
3.75 ns on the same measure (``make tree-latency`` fails on it). The
three changes of section 4.2 were tried on the same placement and none
brought the latency below 3.38 ns. By branch the pad takes 0.43 ns, the
trunk to the group cells reaches them at 1.11 ns, and the group trees
reach the gates and the ungated registers at up to 3.20 ns: it is the
group trees, which span the 2.16 mm core from the group cells in its
middle, that set the latency, and the tree builder builds them as it
will. Meeting 2.5 ns would need a tree of the project's own (placed
buffers at fixed taps, the builder below them), which was not tried. On
the routed layout the pad's input, driven by the constraints' board
driver through the bond pad, takes 2.27 ns of the 4.93 ns in both
releases alike.

5 Power
=======

The functional workload's power falls from 98.38 mW (release 1.1, run
22) to 41.06 mW (runs 25 and 27), and the clock network's from 32.17 mW to
13.85 mW, both within their goals of 45 mW and 18 mW. The table splits
each run's instance powers (power/instances.tsv) by part with
``scripts/power_parts.py``: enable registers are the 10,015 registers
that release 1.1's synthesis built with an enable multiplexer, and the
clock network part holds the tree's buffers and inverters and every
clock gate.

============================  =========  ==========  =========  ==========
Part                          Release 1.1            Release 1.2
----------------------------  ---------------------  ---------------------
\                             Instances  Power (mW)  Instances  Power (mW)
============================  =========  ==========  =========  ==========
Enable registers              10,015     43.09       10,015     4.45
Other registers               7,652      17.95       7,652      17.78
Clock tree and gates          4,320      32.16       4,780      13.84
Pads                          65         3.65        65         3.65
Other logic, hold cells,      229,011    1.54        215,199    1.34
SRAMs and fill
Total                         251,063    98.38       237,711    41.06
============================  =========  ==========  =========  ==========

The gated registers' clock pins now toggle in 3.1% of cycles (section
2.3), so the enable registers keep a tenth of their power, mostly the
data that still moves when they load. The clock network loses 57%: its
always-running part reaches 5,042 clock pins instead of 13,475, with 151
fewer buffers, and the trees behind the gates run only when their gates
open. The other registers (the sample buffer's data behind its own
gates, the shift and history registers that load in every cycle) and the
pads are as before.

The shift workload is judged over its last 400 shift cycles (section
1). There every gate is open, since scan_en holds its test enable high,
so the registers toggle as in release 1.1, and only the smaller
always-on tree and the fewer buffers save power.

============================  ===========  ===========
Part, shift cycles            Release 1.1  Release 1.2
                              (run 26)     (run 27)
============================  ===========  ===========
Enable registers              21.49        21.00
Other registers               16.31        16.19
Clock tree and gates          9.69         8.82
Pads                          11.57        11.56
Other logic, hold cells,      10.46        8.82
SRAMs and fill
Total (mW)                    69.51        66.39
============================  ===========  ===========

The shift cycles now draw the most, 66.39 mW against 41.06 mW in the
functional workload, so the shift workload sets the grid, by a factor of
1.62. The static drop is judged at each workload's own power, as before:
the worst rail drops 4.75 mV (0.396%) in the functional workload and
6.72 mV (0.560%) over the shift cycles, 0.699% at 1.25 times that power,
against 1.6% (build/r12/views/ir_func.txt and ir_shift_cycles.txt, and
the maps runs/ir_func_1_2.png and runs/ir_shift_cycles_1_2.png).

6 Sign-Off
==========

Run 27 is ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=10`` on a clone of
commit 80b418b. Run 27a, the same command on the same clone, started with
an empty build folder: it rebuilt release 1.0, the ECO of release 1.1 and
release 1.2, and passed every own check, and its functional sign-off run
passed 29 checks with the lock check not applicable, because the clone's
folder had no lock beside it. It was stopped during the shift-cycle run,
the lock was put beside the clone, and run 27 ran the whole sequence again
in the same build folder. Its stamps found every layout stage up to date,
so its layout is run 27a's.

=====================  =====================  ==================
Step                   Run 27a (empty         Run 27
                       folder), s             s
=====================  =====================  ==================
eco-gds                574                    1
release-hashes         2                      2
r12-gds                567                    0
final-check            10                     12
scan-sim               91                     14
reset-xcheck           0                      0
reset-xcheck-netlist   2                      3
acs-check              11                     10
hold-area              1                      1
bist-netlist           105                    26
signoff-variants       stopped                3,177
ring-timing            -                      40
ring-chains            -                      112
r12-views              -                      27
abstract-compare       -                      0
tree-latency           -                      7, failed
gating-coverage        -                      5
scan-enable            -                      6
=====================  =====================  ==================

Run 27 took 3,443 s. Its functional sign-off run took about 26 minutes
and the shift-cycle run about 27 (their last checks, LVS and DRC, ended
at 1,590 s and 1,568 s). The memory in use on the machine, sampled every
30 s, peaked at 25.8 GB, with an acquisition sweep of the model beside
the run. ``make signoff`` ends with ``signoff: 17 passed, 1 failed``, the
failed step being tree-latency on its goal (section 4.3).

===================  ============================================  ===================
Check                Release 1.2, run 27                           Release 1.1, run 22
===================  ============================================  ===================
Setup, all scenes    +1.145 ns (func, slow), 63 of 63 scenes met   +1.108 ns
Hold, all scenes     +0.057 ns (capture and shift, fast)           +0.083 ns
Capture setup, slow  +3.344 ns, scan_en timed                      scan_en held
Cell area            1,737,185 um2, 55.1% of the core              1,873,350 um2
Wire                 4,994,981 um, 0 router violations             5,513,610 um
DRC, LVS             clean, clean                                  clean, clean
equiv, rtl           pass, pass (against release 1.1's RTL)        pass, pass
gatesim              24 of 24 runs                                 24 of 24
Coverage             97.4% lines, 96.6% branches                   97.4%, 96.6%
Mutants              26 of 30, 16 of 20                            26 of 30, 16 of 20
Frozen               against 1.1's DEF: 4 of 4 items               against 1.0's: 7 of 7
Goals, func          power 41.06 mW (45), clock 13.85 mW (18)      -
Goal, shift cycles   power 66.39 mW (69.513)                       -
IR, worst rail       0.396% func, 0.560% shift cycles              1.033%, 0.277% [1]
===================  ============================================  ===================

[1] Release 1.1's shift figure is over the whole shift run of the earlier
bench.

The last lines of the two runs:

.. code-block:: text

   SIGNOFF OPEN oneonta_1_2-func (not signed off): 30 passed; open: routing;
     not applicable: levels, faults, record
   SIGNOFF OPEN oneonta_1_2-shift_cycles (not signed off): 30 passed; open:
     routing; not applicable: levels, faults, record

Both runs ended in SIGNOFF OPEN with 30 checks passed, on the routing
'tool:' row alone, which was tried again and named the same 45 ports on
the bond pads' TopMetal2. ``--record`` wrote 17 figures of each run to
runs/signoff.csv. The functional figures equal run 25's, and of the
shift-cycle figures only the power changed (33.63 to 66.39 mW), with the
bench.

The own checks passed on the final netlist and layout: final-check (130
items), scan-sim (8 chains, 6,902 cycles), reset-xcheck (922 checks on
release 1.1's RTL), reset-xcheck-netlist (922 checks on the final netlist
with the kit's cell models, every flip-flop and 766 of the 767 clock gate
latches unknown at the start, 0 unknown outputs), acs-check (one cycle,
+1.825 ns), hold-area (0.718% of the cell area), bist-netlist (clean, and
the planted fault flagged alone), ring-timing on the functional run (chain
setup 86.465 ns at the slow corner, hold 2.336 ns at the fast one),
ring-chains, abstract-compare, scan-enable and the gating coverage.
tree-latency fails on its goal (section 4.3). The one clock gate latch
that is known at the start of the reset check is the ring's shift
register gate, whose enable comes from ring_frame, held low by the bench.

Run 25 built commit d1a5afd stage by stage in a working build folder,
with the earlier bench. Its functional run gave the same figures as run
27, and failed only the record check, since runs/signoff.csv held no row
for the new configuration yet; its shift-cycle run gave 33.63 mW over the
earlier window. Run 25a, on the build of commit 2162b65 with the gate
names of d1a5afd, is the first sign-off run: it failed gatesim as section
2.4 tells, and its power and IR checks, which run the workload on the
final netlist, stopped on the same fault. Its equiv, rtl, mutants and
frozen checks passed. It was stopped during DRC once the fault was found,
and the layout was built again.

7 Releases 1.0 and 1.1
======================

``make release-hashes`` holds release 1.0's final netlist and DEF and
release 1.1's ECO netlist and DEF against the hashes of runs 19 and 22,
and all four match in runs 25, 26 and 27:

.. code-block:: text

   release-hashes: build/flow/final/oneonta.v 2b20bb3d064a729ed32a as recorded
   release-hashes: build/flow/final/oneonta.def 996b1c45d1ced2d2eacf as recorded
   release-hashes: build/eco/final/oneonta.v 7bc3b1bd3bf91f363909 as recorded
   release-hashes: build/eco/final/oneonta.def c439cbfa982e6d6494d1 as recorded

With a hash changed on the command line it fails, as it must:

.. code-block:: text

   release-hashes: build/flow/final/oneonta.v is 2b20bb3d064a729ed32a,
   0000000000000000dead recorded

8 Open
======

* The core_clk latency goal of 2.5 ns is missed (3.51 ns, section 4.3),
  after three changes to the tree, and ``make tree-latency`` fails.
* The scan_en tree is the buffer tree that placement's repair builds
  from the pad, repaired for setup and hold in capture like any data
  net; no tree builder was run on it.
* The flow's own equivalence proof (``make equivalence``) covers release
  1.0's netlists only. Release 1.2's gate inference is proved by
  sign-off's equiv and rtl checks against release 1.1's RTL, and
  synthesis's registers are held against release 1.1's by name.
* In the RTL and in the gate-level runs without delays, host_div's
  registers take the octet FIFO's write pointer of after the core clock's
  edge, while the timed layout takes that of before it. The FIFO works
  either way, one host cycle apart, but no simulation with delays shows
  it.
* The ring margins between releases use each release's final DEF and the
  flow's own SPEF, since release 1.1 has no sign-off run in the build.
* The kit's antenna deck with per-layer driver protection was not run on
  release 1.2's stream.
* The trial trees of run 24 ran on the first gated placement, before the
  host bus bank was left ungated.
* The bench's twelve runs took 45 to 49 s in run 25 under the load of
  the other checks, on the same RTL and bench as release 1.1, and 33 and
  30 s in run 27.
* The reset check on the netlist has no delays, so it says nothing of
  races in the clock tree, and like the RTL check it sees only an unknown
  value that reaches a chip output.
