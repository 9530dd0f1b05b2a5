======================================
Sign-off on the Routed Design (run 10)
======================================

1 Run
=====

The sign-off command ran on the routed, filled and sealed design of run 10
(commit b56f9e3), with the functional workload variant:

.. code-block:: text

   signoff run signoff/oneonta.toml -j 10 --only lock,design,size,equiv,rtl,
     structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,
     lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
     exceptions,goals

The bench, coverage and mutant checks run in ``make test`` and were left
out here; gatesim, frozen, rebuilt, levels, faults and record were not
run. The run is therefore not a whole sign-off run.

2 Results
=========

The checks gave the lines below (report of build/signoff/func-layout).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         11 of 11 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 74 s
   ERROR macros       15 of 17 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  crossings    11 of 11 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   28 of 28 items passed, 200 s
   PASS  corners      15 of 15 items passed, 232 s
   PASS  slack        63 of 63 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 388 s
   PASS  constrained  26 of 26 items passed, 389 s
   PASS  clocks       21 of 21 items passed, 390 s
   PASS  sdc          31 of 31 items passed, 390 s
   PASS  power        5 of 5 items passed, 664 s
   FAIL  routing      5 of 6 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 852 s
   PASS  ir           2 of 2 items passed, 994 s

Setup and hold pass in all three modes at the slow and fast corners on
extracted parasitics. The sign-off timing met the reset pin's bound that
the flow's own report in run 10 missed at the test bypass muxes.

The functional workload gives 95.7 mW, and the static drop at that power
is 0.90% on VDD and 0.82% on VSS, against the limit of 1.6%:

.. code-block:: text

   VDD  Total power : 9.57e-02 W   Worstcase IR drop: 1.08e-02 V   Percentage drop : 0.90 %
   VSS                             Worstcase IR drop: 9.89e-03 V   Percentage drop : 0.82 %

3 Misses and what followed
==========================

macros: the bond pad had no Liberty view and no model. The project now
gives it a pin-only view (views/bondpad_70x70.lib) and a model
(tb/models/bondpad_70x70.v); ``--only macros`` then passed 17 of 17 on the
same layout.

routing: the top_layer item counts the 45 signal ports, whose pins are the
bond pads' TopMetal2, as nets above Metal5:

.. code-block:: text

   fail top_layer: 45 nets above Metal5: core_clk on TopMetal2 at 1046.000 2609.000 um, ...

No signal wire runs above Metal5, which the floorplan check confirms on
the final DEF ("no signal wire above Metal5", "TopMetal1 and TopMetal2
carry supply nets only"). The item stands in signoff/pending with a 'tool:'
reason.

The floorplan check on the final DEF passes 128 of 129 items; utilization
is 65.6% there, after the clock tree, hold and antenna cells, against the
64% ceiling that the check sets for placement.

4 Not run
=========

DRC and LVS were still running when this record was written. The kit's
density rules are known to fail on this stream (runs/detailed_route.rst).

5 Shift workload
================

The shift variant ran power and IR alone (``-D variant=shift --only
power,ir``). Its first run stopped because the bench's shift run took the
functional period that the command passes to every run:

.. code-block:: text

   fail period/core_clk: the workload test=shift runs core_clk at 8.68 ns, and the mode shift signs it off at 40 ns

With ``+period_ns=40`` in its workload both checks passed. The random-fill
shift run gives 27.8 mW, with a drop of 0.24% on VDD and 0.22% on VSS:

.. code-block:: text

   PASS  power        5 of 5 items passed, 292 s
   PASS  ir           2 of 2 items passed, 545 s
   Total power      : 2.78e-02 W
   Percentage drop  : 0.24 %     (VDD)
   Percentage drop  : 0.22 %     (VSS)

The shift run is short (a few hundred cycles of shifting), so its power is
that window's, not a full pattern set's. The functional workload sets the
grid here, against the plan's expectation that shift might.
