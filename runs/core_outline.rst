============================================
Runs 12 to 14: Core Outline at Freeze
============================================

1 Rebuild
=========

Run 12 rebuilt run 10 from a clean checkout on a new machine with
``make gds`` at commit 8632b24. The synthesized netlist, the chains and
the final netlist were the same as run 10's (final netlist SHA-256
b00419d37399...), and so were its figures (func_slow -0.709 ns on the
rst_n bound, hold +0.082 ns, 0 router violations).

2 Outline
=========

The core of runs 1 to 12 was sized from the synthesized area at 56%.
Scan flops and placement repair add about 20% to the cell area, so the
placed design filled 63.2% of it, and the final one 65.6%, over the
floorplan check's 64% ceiling:

.. code-block:: text

   floorplan: cells 1472788 um2, macros 835713 um2, side at 56% 2030.4 um
   PASS  utilization 63.2% (cells 1773387 um2, macros 835713 um2), at most 64%

For 56% of the placed design the core needs a side of
sqrt((1,773,387 + 835,713) / 0.56) = 2,158.5 um. Run 13 set the core side
to 2,160 um (``CORE_SIDE`` in the Makefile). With the 340-um pad frame the
die is 2,843 um on a side (8.08 mm2). The outline is fixed from here on.

The table compares the two runs, both at the fill stage on extracted
wires (``build/flow/fill/fill.log``) and the floorplan check on the
placed and final DEF.

=============================  ==================  ==================
Figure                         Run 12 (2,031 um)   Run 13 (2,160 um)
=============================  ==================  ==================
Die                            2,714 um            2,843 um
Utilization, placed            63.2%               55.9%
Utilization, final             65.6%               57.8%
Setup, func_slow               -0.709 ns           +0.717 ns
Setup, capture and shift slow  +2.480 ns           +3.516 ns
Hold, worst scene              +0.082 ns           +0.072 ns
Hold buffer area               1.36%               0.99%
Router violations              0                   0
=============================  ==================  ==================

The rst_n bound that run 10 missed at the test bypass muxes of the reset
synchronizers now meets by 0.72 ns, since the cells spread over a larger
core and the reset logic sits closer to its pad:

.. code-block:: text

   u_core.u_clock_reset.u_core_reset.u_bypass_mux/A1 (sg13g2_mux2_1)    8.68    7.96    0.72 (MET)
   u_core.u_clock_reset.u_ring_reset.u_bypass_mux/A1 (sg13g2_mux2_1)    8.68    7.91    0.77 (MET)

The worst func-mode register paths are the frame RAMs' read data at
+1.13 ns. Chains (2,133 to 2,249 flip-flops) and groups (8,993 and
8,534) did not change.

3 Frozen RTL
============

Run 14 took the RTL of commit 37f51c5, which adds a written flag to
each sample store entry (128 flip-flops, 17,655 in all), through the
same outline with the new eco stage and the own density fill
(``make gds``). Synthesis gave 77,902 cells without buffers, ties,
macros and pads (``scripts/cell_count.py``), and the floorplan check
read 56.1% on the placed design and 57.8% on the final one:

.. code-block:: text

   PASS  utilization 56.1% (cells 1784573 um2, macros 835713 um2), at most 64%

At the fill stage func_slow met by +0.446 ns, capture and shift by
+3.383 ns, and hold by +0.076 ns at worst (capture_fast, shift_fast).
Chains hold 2,149 to 2,265 flip-flops, and the groups 9,057 and 8,598.
