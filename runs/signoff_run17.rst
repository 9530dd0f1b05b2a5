=============================================================
Clean Sign-off Runs (runs 17 to 19) and Release Runs (run 20)
=============================================================

1 What Changed Since Run 15
===========================

The closure after run 15 changed the design in four places, each for a
reason named in its commit:

* The fill stage takes out only the fillers that end a row beside an
  SRAM (``runs/row_ends.rst``). The kit's deck finds no NW.b or NW.b1
  marker on the layout (4 NW.b markers on run 15).
* The RTL refuses a frame while the back end is in reset and counts it
  once in FRAMES_DROPPED (specification 3.11). The reference model and
  the resets run follow the rule, and the old RTL fails that run.
* The ring inputs' hold is timed against the shortest ring_do
  clock-to-output of this chip (2.5 ns) in place of 45 ns.
* The shift run leaves test mode under reset, the SRAM models of the
  sign-off configuration check design review R11 in every bench run, and
  a twelfth run plants a stuck bit in frame RAM 6 for the BIST.

2 Run 17
========

Run 17 was the first ``SIGNOFF_RECORD=1 make signoff`` from a clean clone
of aa91b04 with an empty build folder. The flow, the stream and the own
checks ran, but two steps failed:

* ``bist-netlist`` failed on the final netlist with ``BENCH FAIL host_valid
  or host_last high while rst_n is low`` at 317 ns, in three of four seeds
  of the script's own random start. The flip-flop models that the script
  builds from Liberty clear only on an edge of RESET_B or of the clock,
  and the host interface kept its random state under the first reset.
  The sign-off gate simulation of the same netlist passed both BIST runs
  from three random starts and from all ones, and the script's runs pass
  from a zero start, which it now uses (commit 1f2c416).
* ``signoff-variants`` started both sign-off runs as sub-makes, which
  checked the stream's stamps at the same time. They raced on the
  synthesis stamp (``rm: cannot remove 'build/flow/synth/inputs.sha.new'``)
  and the functional run stopped at once. The step now starts the
  sign-off command itself, after the stream is up to date.

The shift run of run 17 went on and passed the 24 checks that it
finished, gatesim and ir among them, with routing open on its 'tool:'
row. It was stopped in DRC so that run 18 could use the cores. Run 17 and run 18
give the same final netlist and DEF (SHA-256 2b20bb3d064a... and
996b1c45d1ce...).

3 Run 18
========

Run 18 was the same command on a clean clone of 1f2c416, with the same
final netlist and DEF as run 17. Its steps, as ``make signoff`` timed them:

.. code-block:: text

   === gds passed in 1514 s
   === final-check passed in 34 s
   === scan-sim passed in 209 s
   === reset-xcheck passed in 1 s
   === acs-check passed in 36 s
   === hold-area passed in 3 s
   === bist-netlist passed in 237 s
   === signoff-variants FAILED in 3930 s
   === ring-timing passed in 118 s
   === views passed in 76 s

Both sign-off runs passed 28 checks, DRC and LVS among them, and failed
one:

.. code-block:: text

   ERROR macros       15 of 17 items passed, 2024 s
     error model/RM_IHPSG13_1P_512x32_c2_bm_bist: the model cannot be read: %Error:
       tb/models/sram_macros.sv:39:20: Can't find definition of scope/variable: 'oneonta'
   OPEN  routing      5 of 6 items passed, 2273 s
   SIGNOFF FAIL oneonta-func (not signed off): 28 passed; failed: macros; open: routing
   SIGNOFF FAIL oneonta-shift (not signed off): 28 passed; failed: macros; open: routing

The macros check builds each macro model on its own, and the SRAM models
named the chip's test pins by an upward reference for their R11 check.
The testbench now copies the test pins into a package that the models
define (commit 0f15f0b), and the model builds on its own. The ring timing
of run 18 found ring_do's shortest clock-to-output at 2.400 ns (fast
corner), below the 2.5 ns that the ring inputs' hold check had taken, so
the SDC takes 2.4 ns from that commit on.

While both sign-off runs of run 18 were in DRC, the free memory of the
machine fell to 1.4 GB (47 GB in all, about 10 GB for each run's main
process and up to 4.6 GB for each DRC tile). The shift run was paused for
about a minute until the functional run's routing tile had finished, and
then went on; none of its checks failed for it.

4 Run 19
========

Run 19 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of 0f15f0b
with an empty build folder. Its final netlist, DEF and synthesized netlist
are those of runs 17 and 18 (the SDC's 2.4 ns ring hold changed no repair).
Its steps, as ``make signoff`` timed them:

.. code-block:: text

   === gds passed in 1988 s
   === final-check passed in 37 s
   === scan-sim passed in 222 s
   === reset-xcheck passed in 1 s
   === acs-check passed in 31 s
   === hold-area passed in 2 s
   === bist-netlist passed in 235 s
   === signoff-variants passed in 5211 s
   === ring-timing passed in 143 s
   === views passed in 71 s
   signoff: 10 passed, 0 failed
   make signoff rc=0 in 7941 s
   === ring-timing passed in 143 s

The verdict lines of the two sign-off runs:

.. code-block:: text

   SIGNOFF OPEN oneonta-func (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN oneonta-shift (not signed off): 29 passed; open: routing; not applicable: frozen, levels, faults, record

The own checks gave the following (from the same log).

=================  ===========================================================
Check              Result
=================  ===========================================================
final-check        130 items passed, 0 failed
scan-sim           8 chains flushed with no mismatch at their listed delays;
                   one edge in each of 6,896 cycles at every probe
reset-xcheck       922 checks, 0 with an unknown output
acs-check          one cycle, slack +2.486 ns at the slow corner
hold-area          0.924% of the standard cell area (limit 8%)
bist-netlist       clean 00000004, frame RAM 6 fault 0040000c alone
ring-timing        setup margin 84.417 / 91.952 ns, hold 6.786 / 2.556 ns (slow / fast)
views              every view built, with the IR reports of both workloads
=================  ===========================================================

The figures before (run 15, the last whole sign-off runs) and after:

=============================  ====================  ====================
Figure                         Run 15                Run 19
=============================  ====================  ====================
Sign-off verdict, func         FAIL (drc; mutants,   OPEN
                               routing open)
Sign-off verdict, shift        FAIL (drc; mutants,   OPEN
                               routing open)
DRC markers                    4 (NW.b)              0
Mutants, all / control         25 of 30, 16 of 20    26 of 30, 16 of 20
Setup, worst                   +1.060 ns             +1.108 ns
Hold, worst                    +0.074 ns             +0.083 ns
Power, func / shift            96.7 / 29.4 mW        98.3 / 29.6 mW
IR drop VDD, func              1.02%                 1.03%
Standard cell area             1,861,495 um2         1,872,129
Flip-flops                     17,655                17,659
Bench runs, time               11, 50 s loaded       12, 41 s loaded
=============================  ====================  ====================

5 Release Runs (run 20)
=======================

Run 20 is the two release runs, ``signoff run signoff/oneonta.toml
--release -D variant=VARIANT -j 7`` with ``--out
build/signoff/release-VARIANT``, side by side on run 19's build (its
synthesized netlist, final netlist, DEF, GDS and parasitics) with commit
14faaa5 checked out; 14faaa5 differs from 0f15f0b in documents only. Both
ran with sign-off command 1.6d, as run 19 did. The functional run took 69
minutes and the shift run 80; the free memory stayed above 2.5 GB, so
neither was paused.

.. code-block:: text

   SIGNOFF FAIL oneonta-func (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults
   SIGNOFF FAIL oneonta-shift (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults
   FAIL  routing      5 of 6 items passed
           fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1091.000 2738.000 um,
           fe_clk on TopMetal2 at 105.000 2329.000 um, ... and 40 more

Both runs fail on the routing check's top_layer item alone, the open row
of signoff/pending, which a release does not allow. Every other check
passed, with the same item counts as run 19's ordinary runs. What the
release runs did beyond the ordinary ones:

* record: the release compares the 19 recorded figures with
  runs/signoff.csv instead of writing them; all 19 are within their
  tolerance in both runs (run 19's ordinary runs list it as not
  applicable, having written the file).
* drc: the kit's extra rules are not run in a release of over 10,000 cells
  either; the note gives that as its reason, where the ordinary runs give
  ``decks.extra_rules``. No other note differs.

They found nothing that the ordinary runs did not.

The routing row was tried again with the same command version:
``signoff run signoff/oneonta.toml --only routing -D variant=func`` on run
19's build (755 s) gave the same 45 ports on TopMetal2 and nothing else,
so the row's 'tool:' reason stands. The chip stays not signed off while it
does.

6 Antenna Deck on the Final Stream
==================================

Sign-off's antenna check notes that it does not check the inputs of
bondpad_70x70 and sg13g2_IOPadOut16mA, whose LEF gives no gate area.
``make antenna-deck`` (scripts/antenna_deck.py) runs a run-time copy of
the kit's antenna deck on the final stream, in which a driver protects a
net only at the layers that join it to the net. It was run on run 19's
stream (build/flow/final/oneonta.gds of the clean build), 56 minutes in
5.2 GB:

.. code-block:: text

   antenna_deck: 31 rules on .../flow/final/oneonta.gds (oneonta), 3291282 gate poly and 6896370 Metal1 polygons read
   antenna_deck: 0 markers

On a test stream of one inverter whose input carries an unprotected
40 x 40 um Metal1 plate, the same script gave 14 markers (Ant.b on every
metal) and failed. It also fails on a missing stream and on a top cell
that the stream does not hold.

