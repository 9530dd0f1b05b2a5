==============
Hand-off Views
==============

1 Views
=======

``make views`` writes the hand-off views of the routed, filled design
into ``build/flow/views``. The stream, netlist and SPEF are copies of the
final files, and ``flow/views.tcl`` writes the rest in four router
sessions (the abstract and constraints, then one timing model a corner).
The target fails when a file is missing or empty.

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
views follow the final database at the time of the run, and the stream
still fails the kit's density rules. On a checkout whose sources differ
from that database, ``make views`` reruns the flow first.
