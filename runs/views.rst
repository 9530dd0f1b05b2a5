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
oneonta.gds              317 MB        copy of the final stream
oneonta.lef              14 kB         abstract of the final database
oneonta.v                27 MB         copy of the final netlist
oneonta.spef             156 MB        copy of the final extraction
oneonta_slow.lib         110 kB        timing model, 1.08 V, 125 C
oneonta_typical.lib      110 kB        timing model, 1.20 V, 25 C
oneonta_fast.lib         110 kB        timing model, 1.32 V, -40 C
func.sdc                 5.5 kB        constraints/func.sdc with common.sdc
capture.sdc              2.8 kB        constraints/capture.sdc with its includes
shift.sdc                2.8 kB        constraints/shift.sdc with its includes
oneonta_chains.txt       1.1 MB        copy of the stitch stage's chain description
ir_func.txt              2.1 kB        IR drop of build/signoff/func
ir_func.png              27 kB         drop map of build/signoff/func
ir_shift.txt             1.9 kB        IR drop of build/signoff/shift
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

The sizes above are those of run 15 (``make views`` after ``make gds``),
whose sessions ended with:

.. code-block:: text

   views: slow setup 1.077 ns, hold 0.264 ns
   views: typical setup 4.025 ns, hold 0.146 ns
   views: fast setup 4.016 ns, hold 0.076 ns

The IR reports were added later on the same run 15 database, with the
sign-off runs of run 15 (commit 8ceccfd), and ``make signoff`` now builds
the views after both sign-off runs. The checkout's stream scripts, the
same as those of daacc24, were newer than the copied stream, so make was
told to take the stream as it was
(``make -o build/flow/final/oneonta.gds views``). The target took 81 s,
and the two reports began:

.. code-block:: text

   Static drop, func workload (build/signoff/func)
   Rail  Worst drop          At 1.25 x power     Place (um)            Largest segment
   VDD    12.18 mV  1.015%   15.23 mV  1.269%  ( 1398.7,  1636.3)     22.20 mA on TopMetal2
   VSS    10.09 mV  0.841%   12.61 mV  1.051%  ( 1437.6,  1534.7)     16.54 mA on TopMetal2
   Static drop, shift workload (build/signoff/shift)
   VDD     3.26 mV  0.272%    4.08 mV  0.340%  ( 1386.7,  1470.4)      6.73 mA on TopMetal2
   VSS     2.72 mV  0.227%    3.40 mV  0.283%  ( 1165.0,  1391.0)      5.27 mA on TopMetal2

The worst drops equal the sign-off figures of both runs. The maps of run
15 are ``ir_func.png`` and ``ir_shift.png`` in this folder, VDD on the
left and VSS on the right, north up, from blue at no drop to red at the
workload's worst drop, with the supply pads in white.

.. image:: ir_func.png
   :width: 504
   :alt: Static drop of VDD and VSS in the functional workload, run 15

.. image:: ir_shift.png
   :width: 504
   :alt: Static drop of VDD and VSS in the shift workload, run 15

The report script stopped with a message and exit code 1 on broken copies
of the shift run in /tmp:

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
first. Where the build is older than the checkout, as here, it also
restreams the GDS, because make judges the stream scripts by their time.
