==============
Hand-off Views
==============

1 Views
=======

``make views`` writes the hand-off views of the routed, filled design
into ``build/flow/views``. The stream, netlist, SPEF and chain description
are copies of the final files, ``flow/views.tcl`` writes the abstract,
constraints and timing models in four router sessions (the abstract and
constraints, then one timing model a corner), and ``scripts/ir_report.py``
writes the static drop report and map of each sign-off workload. The
target fails when a file is missing or empty, and the IR reports fail when
a sign-off run is missing.

The table lists the views and their sources.

=======================  ============  ==========================================
File                     Size          Made from
=======================  ============  ==========================================
oneonta.gds              318 MB        copy of the final stream
oneonta.lef              14 kB         abstract of the final database
oneonta.v                27 MB         copy of the final netlist
oneonta.spef             157 MB        copy of the final extraction
oneonta_slow.lib         111 kB        timing model, 1.08 V, 125 C
oneonta_typical.lib      110 kB        timing model, 1.20 V, 25 C
oneonta_fast.lib         110 kB        timing model, 1.32 V, -40 C
func.sdc                 5.8 kB        constraints/func.sdc with common.sdc
capture.sdc              2.8 kB        constraints/capture.sdc with its includes
shift.sdc                2.8 kB        constraints/shift.sdc with its includes
oneonta_chains.txt       1.1 MB        copy of the stitch stage's chain description
ir_func.txt              2.0 kB        IR drop of build/signoff/func
ir_func.png              27 kB         drop map of build/signoff/func
ir_shift.txt             2.0 kB        IR drop of build/signoff/shift
ir_shift.png             26 kB         drop map of build/signoff/shift
=======================  ============  ==========================================

Each mode file has its sourced files written in place, so it can be
read outside the repository. The extraction rules of the kit hold one
model, so the one SPEF serves every corner, and the temperature and
process spread of the wires is not modelled.

The abstract is a die of 2,843 um with the 45 signal pins and the four
supplies on the bond pads' TopMetal2. Every layer in use is blocked over
the die, and on TopMetal2 the blockage also covers the pads, so the
abstract suits floorplanning but not bonding.

2 Runs
======

The sizes above are those of run 19, one ``SIGNOFF_RECORD=1 make signoff``
from a clean clone of commit 0f15f0b. Its views step ran last, after both
sign-off runs and the ring timing, and built every file from an empty
folder in 76 s. The step reads the sign-off runs' report.json and ir
folders, which both runs wrote in full, although each of them failed on the
macros check (doc/integration.rst, section 11), so signoff-variants was the
one step of the ten that failed. The sessions ended with:

.. code-block:: text

   views: abstract written
   views: constraints of func capture shift written
   views: slow setup 1.125 ns, hold 0.203 ns
   views: typical setup 4.056 ns, hold 0.127 ns
   views: fast setup 4.039 ns, hold 0.078 ns

The two IR reports of run 19 began:

.. code-block:: text

   Static drop, func workload (build/signoff/func)
   Rail  Worst drop          At 1.25 x power     Place (um)            Largest segment
   VDD    12.39 mV  1.032%   15.49 mV  1.290%  ( 1276.8,  1727.5)     22.50 mA on TopMetal2
   VSS    10.42 mV  0.869%   13.03 mV  1.086%  ( 1380.0,  1678.3)     16.78 mA on TopMetal2
   Static drop, shift workload (build/signoff/shift)
   VDD     3.32 mV  0.277%    4.15 mV  0.346%  ( 1388.6,  1485.5)      6.76 mA on TopMetal2
   VSS     2.75 mV  0.229%    3.43 mV  0.286%  ( 1229.3,  1436.4)      5.27 mA on TopMetal2

The worst drops equal the ir check's figures in the report.json of both
sign-off runs (1.0323% and 0.86858% in func, 0.27683% and 0.22875% in
shift). The maps of run 19 are ``ir_func.png`` and ``ir_shift.png`` in this
folder, copied unchanged (504 x 238 pixels, under 27 kB each), VDD on the
left and VSS on the right, north up, from blue at no drop to red at the
workload's worst drop, with the supply pads in white.

.. image:: ir_func.png
   :width: 504
   :alt: Static drop of VDD and VSS in the functional workload, run 19

.. image:: ir_shift.png
   :width: 504
   :alt: Static drop of VDD and VSS in the shift workload, run 19

The table compares the figures with those of run 15. Its views came from
``make views`` after ``make gds``, and its IR reports were added later on
the same database from the sign-off runs of commit 8ceccfd, with
``make -o build/flow/final/oneonta.gds views`` because the checkout's
stream scripts were newer than the stream.

===========================  ==============  ==============
Figure                       Run 15          Run 19
===========================  ==============  ==============
Slow model setup, hold       1.077, 0.264    1.125, 0.203
Typical model setup, hold    4.025, 0.146    4.056, 0.127
Fast model setup, hold       4.016, 0.076    4.039, 0.078
VDD drop, func               12.18 mV        12.39 mV
VSS drop, func               10.09 mV        10.42 mV
VDD drop, shift              3.26 mV         3.32 mV
VSS drop, shift              2.72 mV         2.75 mV
===========================  ==============  ==============

The model figures are slacks in ns, and those of the slow and fast models
are estimates. The report script stopped with a message and exit code 1 on
broken copies of the shift run of run 15 in /tmp:

.. code-block:: text

   ir_report: missing /tmp/ir_bad/ir/VDD.current.csv
   ir_report: /tmp/ir_bad/ir/VDD.current.csv is empty
   ir_report: /tmp/ir_bad/ir/VDD.current.csv:1000: cannot read 'Metal1,327.0250,1954.2600,Metal1,351.7600,1954.2600'
   ir_report: /tmp/ir_bad/ir/VSS.voltage.csv holds a header and no data
   ir_report: /tmp/ir_bad/ir/VDD.voltage.csv:777: cannot read 'FILLER_0_835,VDD,Metal1,743.0400,343.9800,1.19x'

With a workload that has no sign-off run, the target stopped with "views:
build/signoff/nosuch holds no sign-off run; make signoff-nosuch comes
first".

The first build of the views is described below.

The whole target took 23 s of wall time with four threads, from an empty
folder. The database was in use by another run, so make was told to take
the fill database and the stream as they were (``-o``). Each session
ends with its own lines:

.. code-block:: text

   views: abstract written
   views: constraints of func capture shift written
   views: slow setup 0.927 ns, hold 0.250 ns
   views: typical setup 3.893 ns, hold 0.148 ns
   views: fast setup 4.033 ns, hold 0.082 ns

An empty ``shift.sdc`` stopped the target with "views: ... is missing or
empty", and a deleted ``capture.sdc`` was rebuilt. The three models and
the abstract were read back by OpenROAD, each with one cell of 49 pins.

3 Timing Models
===============

Each model is written in a session that loads only its own corner's
Liberty, because with several corners loaded a model can take the slow
clock-to-output at the fast corner. The models come from the functional
constraints without the set_driving_cell line, because a driving cell on
a clock port adds its delay to every arc and hides hold at the next
level.

The clock-to-output of ring_do (first table entry) and the minimum
period of core_clk keep the three corners apart.

=========  ===============  ====================
Corner     ring_do (ns)     core_clk period (ns)
=========  ===============  ====================
slow       6.200            7.753
typical    3.785            4.787
fast       2.540            3.242
=========  ===============  ====================

Without the drivers, the slow session's timing differs from the flow's
final report on the paths that start at a port. The table compares the
functional mode with and without the drivers on the same database.

===========================  ===============  ==================
Figure (ns)                  With drivers     Without drivers
===========================  ===============  ==================
rst_n to the bypass muxes    -0.709           +2.731
core_clk, slow               +0.927           +0.927
core_clk, fast               +4.499           +4.033
Hold, slow                   +0.250           +0.250
Hold, fast                   +0.082           +0.082
===========================  ===============  ==================

The figures with drivers equal the flow's func_slow and func_fast
scenes. The rst_n miss of run 10 therefore does not show in the models,
and a design that uses them must add the board's drivers itself.

4 Unchecked
===========

The router warns that the models leave out exceptions with -through or
-to, so they may be too tight on the crossings that the functional
constraints bound by clock. No model was tried at a higher level. The
views follow the final database at the time of the run. On a checkout
whose sources differ from that database, ``make views`` reruns the flow
first. Where the build is older than the checkout, as it was for run 15,
it also restreams the GDS, because make judges the stream scripts by their
time.
