===================================
Runs 2 and 3: Scan Ports and Groups
===================================

1 Cause
=======

The chains were first stitched from the core side of each fe_i pad
straight to the first flip-flop's SCD pin, and the flow added its own
multiplexer ahead of each host_data pad. In functional mode the fe_i
input delay of 15 ns against fe_clk then reached core_clk scan inputs,
and run 2 failed setup on those paths alone:

.. code-block:: text

   worst setup slack    -8.225 ns
   total setup slack   -64.116 ns
   worst hold slack     -0.405 ns

A false path on every SCD pin hid them, but it would also have hidden
real shift paths, so it was dropped.

2 Fix
=====

The pad logic in ``rtl/oneonta.sv`` now holds the test cells as kit
instances: ``g_scan_port[k].u_scan_in_gate`` (``sg13g2_and2_1``, fe_i
gated by test_mode) and ``g_scan_port[k].u_scan_out_mux``
(``sg13g2_mux2_1``, selected by test_mode). Synthesis keeps all sixteen
untouched and stops if one is missing. The stitch runs chain k from the
gate's output to the multiplexer's A1 pin, through the retiming latch
on the group B chains, and adds no cell of its own but the latches and
their tie. The functional constraints hold test_mode at 0, so the gate
output is a constant there and no fe_i path reaches a scan input.

The tie cells and their nets no longer share a name
(``u_scan_tie_low``, ``u_scan_tie_high``), since a Verilog module
cannot hold both.

3 Result
========

The table compares the placed design before and after, at the slow
corner with ideal clocks.

========================  ==========  ==========
Figure                    Run 2       Run 3
========================  ==========  ==========
Worst setup slack (ns)    -8.225      +1.365
Total setup slack (ns)    -64.116     0.000
Worst hold slack (ns)     -0.405      -0.303
Scan flip-flops           17,163      17,353
========================  ==========  ==========

The run 2 netlist had 82,100 cells and run 3 had 85,767, because the
RTL changed between them. The floorplan check now follows every chain
in the placed DEF from the gate through the list of flops to the
multiplexer, across the buffers and inverter pairs that repair adds:

.. code-block:: text

   PASS  chain 4 enters at g_scan_port[4].u_scan_in_gate
   PASS  chain 4 leaves through g_scan_port[4].u_scan_out_mux
   PASS  chain 4 ends in its latch
   PASS  chain 4 runs from Q to SCD through its list (0 breaks)

4 Group balance
===============

Groups are assigned in the RTL by instance. With the current RTL group
A holds 8,827 and group B 8,526 of 17,353 flops (50.9% and 49.1%), and
the eight chains hold 2,131 to 2,207 flops, 3.4% apart, within the 4%
and 10% limits. The balance before the groups were evened out was not
kept.

5 Unchecked
===========

Shift and capture timing were not run here, and the scan shift
simulation was not run on this netlist.
