================================================
Release 1.1: Back-End Reset ECO (runs 21 and 22)
================================================

1 Change
========

Release 1.0 had two faults around CONTROL.BACKEND_RESET (design review R17
and R18). The back-end reset cleared the frame store's read state but not
the host interface, so a frame being sent at the reset left the host send
sequencer waiting for a word that never came, and the host bus hung. Frame
control read the reset only at a channel's symbols, so a pulse between two
symbols let the frame run on, unstored and uncounted.

Release 1.1 holds the host interface in either soft reset and gives each
channel a reset_pending flip-flop, set while the channel is in PHR or PSDU
with the bit high and cleared by its next symbol or expiry. The RTL change
is three statements in oneonta_core and one block in frame_control. The
model, the resets case and the bench follow it (eco/release_1_1.patch).

The extended resets run was run once on release 1.0's RTL with the new
model, case and bench, and failed as it must:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 61 s
     fail run/test=resets: BENCH FAIL host_valid or host_last high while
       BACKEND_RESET is held (test resets, 2435170960)

Each half of the change was also taken out alone. With release 1.0's frame
control the run fails on channel 0's FRAMES_DROPPED (``register 12 reads
04000000, expected 01000001``), whose 50 ksym/s frame ran on past both
short pulses. With release 1.0's host side it fails on the quiet host bus
check, and with that check left out on the frame that never follows
(``1 expected frames missing``).

2 ECO Method
============

The ECO is a script on release 1.0's filled database (eco/release_1_1.tcl),
run by ``make eco-layout`` inside an incremental global route. It finds
its objects by query: the buffer branches of the two reset bits that lead
only to the host interface and the host reset request, and the one gate of
frame control that reads the back-end reset. Each new cell takes the place
of a run of fillers of exactly its width, nearest to the mean of the cells
it joins, so that no release 1.0 cell moves and no gap opens in a row. The
new flip-flops are clocked from the nearest leaves of the group A tree that
have a free sink, and join scan chain 2 right after
u_core.u_frame_control.event_valid. Every net whose pins changed loses its
wires and is routed again, and the router's check and the antenna check
must find nothing.

The hand count of the edit, made from the script's list of cells before
the first make run, is 64 cells and 107 nets:

==========================================  =====  ====
Part                                        Cells  Nets
==========================================  =====  ====
host send reset (NAND, inverter)            2      2
back-end reset buffer, event decode         8      8
8 flip-flops and their next-state gates     48     48
mux by event channel, OR at the refusal     4      4
reset and scan enable buffers               2      2
existing nets with a pin added or moved     0      43
total                                       64     107
==========================================  =====  ====

The goals of signoff/oneonta_1_1.toml were set from it: cells_moved 0,
cells_added at most 80 (16 for hold and slew repair of the new scan hops),
and nets_rerouted at most 175. The first frozen check of the edit counted
142 nets, because the router reroutes neighbouring nets to clear its first
pass (40 violations in its first iteration), which the hand count had left
out; a third of the hand count is allowed for them.

3 First Trials on Run 19's Database (run 21a)
=============================================

The edit was tried on run 19's database before it went into make. Sign-off
found two faults of the script, and both were mended before run 22:

* equiv and rtl failed on 214 registers, the two stages of the host reset
  synchronizer among them. The ring's reset bits come out of reset at 1,
  and the kit's flip-flops only clear, so synthesis keeps each inverted
  (host_reset$_DFFE_PN1P_ holds its complement). The script had taken the
  flip-flops' Q pins as true and joined the new gates with the wrong
  polarity. It now reads the polarity from the register's set value and
  checks that its cell has a plain clear.
* parasitics failed on 25 nets, every one with a pin on a new flip-flop.
  The new flip-flops were named with plain brackets, which the DEF takes
  as a bus bit, while the database keeps the escape of every other name.
  The names now carry it.

With both mended, the same database passed sign-off's equiv (176 s), rtl
(654 s), frozen, structure and parasitics checks: 64 cells added, none
moved, removed or resized, 144 nets rerouted.

4 Run 22
========

Three clean runs of ``SIGNOFF_RECORD=1 make signoff`` were stopped before
run 22, and none of their records was kept:

* Run 22a, on commit bf1f476, was cut off when its machine was shut
  down, during its sign-off runs.
* Run 22b, on commit 9fcc081, ran the two sign-off runs side by side, as
  ``make signoff`` then did, with the kit's antenna deck beside them. The
  kernel's out-of-memory killer ended the functional run 29 minutes in
  (each sign-off process held about 14 GB, on a machine of 47 GB). Its
  layout steps gave the same netlist and DEF as run 22, and the shift run
  had passed every check it reached, routing's open row aside.
* Run 22c, on commit 9fcc081 again, started the antenna deck beside its
  first steps and killed it once memory ran short in the sign-off runs.
  It then paused the shift run's DRC and LVS jobs at 2 GB free, which
  gave no memory back, and the out-of-memory killer ended the shift run
  52 minutes in, with only the two sign-off runs on the machine.

``make signoff`` has since run the two workloads one after the other on
12 cores each (commit d8bd5bf). Run 22 is ``SIGNOFF_RECORD=1 make signoff``
on a clean clone of ac6edbe with an empty build folder. It rebuilt
release 1.0 with run 19's final netlist and DEF (SHA-256 2b20bb3d064a...
and 996b1c45d1ce...), applied the ECO and judged release 1.1. Its steps, as ``make signoff`` timed them:

.. code-block:: text

   === eco-gds passed in 2054 s
   === final-check passed in 34 s
   === scan-sim passed in 199 s
   === reset-xcheck passed in 0 s
   === acs-check passed in 30 s
   === hold-area passed in 1 s
   === bist-netlist passed in 211 s
   === signoff-variants passed in 7651 s
   === ring-timing passed in 139 s
   === eco-views passed in 88 s
   signoff: 10 passed, 0 failed

The whole run took 10,407 s (2 h 53 min). The functional sign-off run
took 62 minutes on 12 cores and the shift run 64 (their last checks ended
at 3,746 s and 3,852 s). The memory in use on the machine, sampled every
10 s, peaked at 33.4 GB while the antenna deck ran beside the functional
run, and at 27.0 GB after the deck had ended. Both end in SIGNOFF OPEN
on the routing check's 'tool:' row alone, which was tried again in both runs and gave
the same 45 ports on the bond pads' TopMetal2 as in release 1.0:

.. code-block:: text

   SIGNOFF OPEN oneonta_1_1-func (not signed off): 30 passed; open: routing; not applicable: levels, faults, record
   SIGNOFF OPEN oneonta_1_1-shift (not signed off): 30 passed; open: routing; not applicable: levels, faults, record
   OPEN  routing      5 of 6 items passed
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1091.000 2738.000 um,
           fe_clk on TopMetal2 at 105.000 2329.000 um, fe_i[0] on TopMetal2 at 105.000 514.000 um, ... and 40 more

Among the 30 passed checks are equiv and rtl (the ECO's netlist against
the patched RTL; rtl rests 42 of 54,799 compare points on random cycles,
as it notes), bench (17 of 17 on the patched RTL), gatesim (24 of 24 on
the ECO's netlist, the twelve runs among them), coverage (97.4% of lines
and 96.6% of branches), mutants (26 of 30 and 16 of 20), frozen, goals,
drc and lvs (251,063 instances, 99,456 nets and 49 ports compared).
``--record`` wrote 17 figures of each run to runs/signoff.csv, beside
release 1.0's rows of run 19.

5 Frozen Design and Goals
=========================

Sign-off's frozen check compared the ECO's final DEF with release 1.0's
(build/flow/final/oneonta.def of the same build) in both workloads' runs,
and its goals check judged the ECO's own figures:

=================================  ==========================  ===========
Item                               Run 22                      Bar
=================================  ==========================  ===========
ports, pins, pin order, outline    0 changes each              unchanged
placement of release 1.0's cells   0 changes                   unchanged
clock tree                         0 changes                   8 added
                                                               flip-flops
                                                               allowed
except names matching no change    0                           0
cells_added                        64                          <= 80
cells_removed, cells_resized       0, 0                        listed
cells_moved                        0                           0
nets_rerouted                      144                         <= 175
=================================  ==========================  ===========

The 8 reset_pending flip-flops hang on existing leaves of the group A
tree, so the clock tree check found no change to the tree itself: no
buffer was added, removed or moved. The router rerouted 144 nets against
the hand count of 107, as in run 21a.

The picture shows where the 64 new cells went (``make eco-picture``,
doc/images/eco_cells.png): orange marks over the cell density of the
layout, most of them in a cluster north of the core's centre and a few
further east, near the cells that they join.

.. image:: ../doc/images/eco_cells.png
   :width: 420
   :alt: Release 1.1's 64 new cells in orange over the cell density

6 Before and After
==================

The table compares release 1.1 (run 22) with release 1.0 (run 19), both
from the sign-off command's functional and shift runs (runs/signoff.csv,
report.json).

==================================  ===============  ===============
Figure                              Run 19 (1.0)     Run 22 (1.1)
==================================  ===============  ===============
Setup, worst of 63 scenes           +1.108 ns        +1.108 ns
Hold, worst of 63 scenes            +0.083 ns        +0.083 ns
Power, func workload                98.32 mW         98.38 mW
Power, shift workload               29.63 mW         29.64 mW
Static drop, func, VDD / VSS        1.032% / 0.869%  1.033% / 0.869%
Static drop, shift, VDD / VSS       0.277% / 0.229%  0.277% / 0.229%
Cell area (placement check)         1,872,129 um2    1,873,350 um2
Timed endpoints                     124,544          124,616
Signal wire length                  5,499,290 um     5,513,610 um
Flip-flops after synthesis          17,659           17,667
==================================  ===============  ===============

The setup slack of run 22 is +1.10816 ns against +1.10791 ns in run 19,
and its hold slack is +0.083027 ns in both. The ECO adds 1,221 um2 of
cells and 14.3 mm of signal wire (0.26%), all of it on the 144 rerouted
nets.

7 Own Checks on Release 1.1
===========================

``make signoff`` ran the project's own checks on the ECO's netlist and
layout (build/eco/final) before the sign-off runs:

=============  ==========================================================
Step           Result
=============  ==========================================================
final-check    130 items passed: 8 chains of 2,150 to 2,272 flip-flops
               (5.7%), groups A and B 9,066 and 8,601 of 17,667 (51.3%),
               every flip-flop a scan flip-flop, no signal wire above
               Metal5
scan-sim       8 chains flushed with no mismatch, one edge in each of
               6,917 core_clk cycles at every chain
reset-xcheck   922 checks, 0 with an unknown output
acs-check      the add-compare-select closes in one cycle, +2.486 ns
hold-area      17,291 um2 in 1,477 hold cells, 0.923% of the cell area
bist-netlist   clean run 00000004; the planted fault in frame RAM 6
               (0040000c) flagged alone
ring-timing    two chips in a ring chain: setup margin 84.417 ns (slow)
               and hold margin 2.556 ns (fast)
=============  ==========================================================

The kit's antenna deck with per-layer driver protection (``make
antenna-deck``, about 70 minutes) ran beside run 22 on release 1.1's
stream from run 22b's build. That stream holds the same 4,922,280
elements as run 22's (compared element by element, date records left
out); only the order of the shapes in the top cell differs between the
two files. It gave no marker:

.. code-block:: text

   antenna_deck: 31 rules on .../oneonta.gds (oneonta), 3291768 gate poly and 6897398 Metal1 polygons read
   antenna_deck: 0 markers

8 Views
=======

``make eco-views`` wrote release 1.1's views in build/eco/views from the
ECO's database and the two sign-off runs (doc/integration.rst, 9.3 and
12). Its abstract LEF is byte for byte release 1.0's: both abstracts,
written from the two final databases of run 22b's build, have SHA-256
35ab7ac532be....

