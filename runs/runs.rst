==========================
Oneonta-DEMOD Layout Runs
==========================

1 Runs
======

Runs 1 to 7 are judged at placement and global route, at the slow
corner (1.08 V, 125 C) with ideal clocks, 5% OCV and the 3% setup
uncertainty of the functional constraints. From run 8 on the clocks
are propagated, and WNS and hold are the worst over the func, capture
and shift modes at the slow and fast corners. Area is the standard
cell area after the run's last stage, without the SRAMs (835,713 um2).

The table lists the runs in order. A dash marks a figure that the run
did not reach or that was not kept.

=====  ==========================  ===========  ========  ========  ========  ===========  =====  ===========
Run    Purpose                     Stage        WNS (ns)  TNS (ns)  Hold      Overflow     DRC    Area (um2)
=====  ==========================  ===========  ========  ========  ========  ===========  =====  ===========
1      Core of 1,710 um            placement    —         —         —         —            —      1,736,319
2      Scan paths straight from    placement    -8.225    -64.116   -0.405    40 tracks    —      —
       the fe_i pads                                                          on 37 edges
3      Scan ports as kit cells,    global       +1.365    0.000     -0.303    0            —      1,767,402
       north pair beside column    route
4      North pair a street away    global       +1.263    0.000     -0.303    0            —      1,776,729
                                   route
5      Run 4 on later RTL,         global       +1.254    0.000     -0.331    0            —      1,771,132
       placeholder tie removed     route
6      Run 5 on RTL of 9419044     global       —         —         —         17 tracks    —      —
                                   route                                      on 17 edges
7      Half density over the       global       +1.329    0.000     -0.429    0            —      1,774,169
       channel mouths              route
8      Clock trees, host output    clock tree   -0.733    -0.733    +0.049    —            —      1,854,700
       delay, hold repair in
       every mode
9      Detailed route, fillers,    detailed     -3.443    -3.443    +0.051    0            0      1,856,828
       extraction and stream       route
10     Ring registers on group A   detailed     -0.709    -1.577    +0.082    0            0      —
       in test mode                route
11     rst_n bound of two periods  clock tree   -4.703    -7.078    +0.035    48 tracks    —      —
       (stopped, reverted)                                                    on 39 edges
12     Run 10 rebuilt on a new     detailed     -0.709    -1.577    +0.082    0            0      —
       machine                     route
13     Core of 2,160 um, 56% of    detailed     +0.717    0.000     +0.072    0            0      1,864,135
       the placed design           route
14     Frozen RTL, slew ECO,       GDS          +0.446    0.000     +0.076    0            0      1,861,495
       own density fill
15     Fillers cleared beside      GDS          +0.446    0.000     +0.076    0            0      1,861,495
       SRAMs, shifted metal fill
16a    Rows cut 2 um from SRAMs    global       +1.334    0.000     —         4 tracks     —      —
                                   route                                      on 4 edges
16b    Run 16a, inner channel at   placement    -4.310    -65.186   —         —            —      —
       70% density (stopped)
16c    Run 16a, Metal3 adjustment  global       —         —         —         2 tracks     —      —
       0.35                        route                                      on 2 edges
16     Row-end fillers only, RTL   GDS          +1.116    0.000     +0.058    0            0      1,853,166
       of 1fb8441, ring hold
17     Clean make signoff on       GDS          +1.125    0.000     +0.072    0            —      —
       aa91b04 (steps failed)
18     Clean make signoff on       GDS          +1.125    0.000     +0.072    0            0      1,872,020
       1f2c416 (macros failed)
19     Clean make signoff on       GDS          +1.125    0.000     +0.072    0            0      1,872,129
       0f15f0b, release 1.0
20     Release runs on run 19's    GDS          +1.108    0.000     +0.083    0            0      1,872,129
       build, files of 14faaa5
21a    ECO trials on run 19's      ECO route    +1.125    0.000     +0.072    0            0      —
       database (polarity, names)
22     Clean make signoff on       GDS          +1.108    0.000     +0.083    0            0      1,873,350
       ac6edbe, release 1.1 ECO
23     Release 1.1's power over    power        —         —         —         —            —      —
       the shift cycles
24     Trial trees on release      clock tree   —         —         —         —            —      —
       1.2's first placement
25a    Release 1.2, first          GDS          +1.306    0.000     +0.066    0            —      —
       sign-off (gatesim failed)
25     Release 1.2 on d1a5afd      GDS          +1.145    0.000     +0.057    0            0      1,737,185
26     Release 1.1's power over    power        —         —         —         —            —      —
       the filled chains' shift
27a    Clean make signoff on       GDS          +1.145    0.000     +0.057    0            0      1,737,185
       80b418b, stopped
27     make signoff on 80b418b,    GDS          +1.145    0.000     +0.057    0            0      1,737,185
       run 27a's layout
28a    Release 1.3, clean make     GDS          +1.216    0.000     +0.065    0            —      —
       signoff on 5ea0134
28     make signoff on 483dd34,    GDS          +1.208    0.000     +0.056    0            0      1,765,477
       run 28a's layout
29     Release 1.4, clean make     GDS          +1.143    0.000     +0.048    0            —      —
       signoff on 2e62cc7
30     make signoff on c71ffd9,    GDS          +1.129    0.000     +0.044    0            0      1,778,076
       run 29's layout
31     Bench, coverage, mutants    sign-off     —         —         —         —            —      —
       on 0405390
32a    Release 1.5, make gds on    global       +1.099    0.000     +0.044    2 tracks     —      —
       3840c51 from empty          route
32b    32a with a Metal2 region    global       +1.099    0.000     +0.044    1 track      —      —
       adjustment (not taken)      route
32     make signoff on 88239aa,    GDS          +1.083    0.000     +0.057    0            0      1,817,053
       layout of its files
33     Bench, coverage, mutants    sign-off     —         —         —         —            —      —
       on b8edc8f
34     Release 1.6, make signoff   GDS          +1.010    0.000     +0.078    0            —      —
       on cfea8b9, stopped
35     Release 1.6, make gds on    GDS          +1.022    0.000     +0.071    0            0      1,812,377
       2a30717, make signoff on
       7bdfbf3
36     Bench, coverage, mutants    sign-off     —         —         —         —            —      —
       on d796e4c
=====  ==========================  ===========  ========  ========  ========  ===========  =====  ===========

Hold is the worst hold slack in ns, before any clock tree up to run 7.
Run 21a is the ECO script's trials on run 19's filled database, timed by
the flow's report after the ECO's route, and its DRC column is the
router's checker. Run 22 is release 1.1: release 1.0 rebuilt
with run 19's netlist and DEF, then the ECO, and its figures are the
sign-off command's slack check and placement area.
Run 23 built nothing: it is release 1.1's power over the 401 shift cycles
alone, by the sign-off command's power check on a rebuild of 941fd20.
Run 24's trees were built and reported by flow/release_1_2/tree_trial.tcl
and not kept. Runs 25a and 25 are release 1.2, built stage by stage in a
working build folder; run 25a's figures are the flow's timing of its
final layout, since its sign-off run was stopped, and run 25's are the
sign-off command's slack check and placement area.
Run 26 built nothing new: it is release 1.1's power over the last 400
shift cycles of the bench that fills every chain first, on a rebuild of
b6eae21. Runs 27a and 27 are release 1.2 by ``make signoff`` on a clone
of 80b418b, run 27a from an empty build folder and stopped in its
shift-cycle sign-off run, run 27 in the same folder on run 27a's layout,
and their figures are the sign-off command's slack check and placement
area (runs/release_1_2.rst, section 6). Runs 28a and 28 are release 1.3
the same way: run 28a built the layout from an empty build folder on
5ea0134 and was stopped during its own checks, its figures being the
flow's timing of the final layout, and run 28 ran on 483dd34 in the same
folder (runs/release_1_3.rst, section 3). Runs 29 and 30 are release 1.4:
run 29 built the layout from an empty build folder on 2e62cc7 and was
stopped in its shift-cycle sign-off run after its functional run failed
the design check's count of bench runs, its figures being the flow's
timing of the final layout, and run 30 ran on c71ffd9 in the same folder
(runs/release_1_4.rst, section 3). Run 31 built nothing: it is sign-off's
lock, design, bench, coverage, mutant and gate simulation checks on
0405390 with run 30's layout (runs/release_1_4.rst, section 5).
Run 20 built nothing: it is the two release runs of the sign-off command
on run 19's build, and its WNS and hold are the sign-off command's slack
check (run 19's sign-off runs gave the same figures).
The WNS of runs 8 and 9 is a test-mode miss at ring_do alone, and func
mode meets setup by 1.187 ns at the tree and 0.971 ns with extracted
wires. Run 9 is timed on extracted wires, and its DRC column is the
router's checker, not the kit's deck. So is the column of runs 12 to 15;
the kit's deck found 5 markers on run 14, 4 on run 15
(``signoff_run15.rst``) and none on runs 16, 18, 19 and 20. The kit's density rules still
fail on the stream of run 9. The records of the runs that
decided something are:

* ``core_1710.rst``: the core of the plan cannot hold the netlist.
* ``scan_inputs.rst``: the scan inputs and outputs, and the group
  balance of the chains.
* ``congestion.rst``: the north frame pair and the channel of the top
  column pair.
* ``placed_timing.rst``: timing of the placed design.
* ``clock_tree.rst``: the clock trees and the hold repair in every
  mode and corner.
* ``detailed_route.rst``: the detailed route, the timing on extracted
  wires and the stream.
* ``test_mode_ports.rst``: ring_do in the test modes and the reset
  pin's bound (runs 10 and 11).
* ``core_outline.rst``: the rebuild of run 10 and the core outline fixed
  at RTL freeze (runs 12 to 14).
* ``signoff_run10.rst``: the first sign-off run, on run 10, not whole.
* ``signoff_run15.rst``: the whole sign-off runs on the frozen design,
  with both power workloads, and the slew ECO that they called for.
* ``row_ends.rst``: the n-well markers at the SRAM row ends and the
  trials of runs 16a to 16c.
* ``signoff_run17.rst``: the clean ``make signoff`` runs 17 to 19 with
  both workloads, the release runs (run 20) and the figures before and
  after.
* ``release_1_1.rst``: the back-end reset ECO of release 1.1, its trials
  on run 19's database (run 21a) and the clean ``make signoff`` of run 22.
* ``release_1_2.rst``: release 1.2's clock gates, scan_en timing and
  clock tree, the shift-cycle baselines (runs 23 and 26), the trial trees
  (run 24) and the sign-off runs of runs 25a, 25, 27a and 27.
* ``acquisition.rst``: the frames that acquisition lost in releases 1.1
  and 1.2, with the directed cases, the model's edge, pair and foreign
  sweeps, the study of candidate rules and the rules of release 1.3 (no
  layout run).
* ``release_1_3.rst``: release 1.3, a new layout of the mended RTL, and
  the sign-off runs of runs 28a and 28.
* ``acquisition_1_4.rst``: the frames that release 1.3's rules lost, the
  directed cases, the rules of release 1.4 with the variants run, the
  RTL traces against the model and the sweeps before and after (no layout
  run).
* ``release_1_4.rst``: release 1.4, a new layout of the RTL with those
  rules, and the sign-off runs of runs 29 to 31.
* ``acquisition_1_5.rst``: the frames that release 1.4's rules lost, the
  directed cases, the limiter and rules of release 1.5 with the variants
  run, the RTL traces against the model and the sweeps before and after.
* ``release_1_5.rst``: release 1.5, a new layout of the RTL with those
  rules, and the runs 32a to 33.
* ``acquisition_1_6.rst``: the frames that release 1.5's rules lost, the
  directed cases, the rules of release 1.6 with the variants run, the
  RTL traces against the model and the sweeps.
* ``release_1_6.rst``: release 1.6, a new layout of the RTL with those
  rules, and the runs 34 to 36.

Runs 1, 3 and 4 used the working tree at commit 93d015a, whose RTL
differs from commit 7454450 in ``carrier_loop``, ``frame_control``,
``oneonta_core`` and the new ``loop_queue`` (85,767 cells and 17,353
flip-flops after synthesis in runs 3 and 4). Run 5 used a later state
of the same files (84,379 cells, 17,463 flip-flops), and runs 6 and 7
the RTL of commit 9419044 (84,152 and 84,144 cells, 17,517 and 17,527
flip-flops, as the working tree moved between them). Runs 8 and 9 used the
RTL of commit ae4b3cd (84,291 cells, 17,527 flip-flops). Run 2 is the
record of the first placement, on a netlist of 82,100 cells.

``congestion.png`` is the routing demand map of run 7, and
``doc/images/placement.png`` its placement. ``doc/images/routed.png``
shows release 1.6's routed, filled layout of run 35, and
``doc/images/gates.png`` its clock gates.
