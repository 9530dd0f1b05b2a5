=========================================
Run 10: ring_do in Test Mode, rst_n Bound
=========================================

1 ring_do
=========

After extraction (run 9) the capture and shift modes missed setup at one
port alone:

.. code-block:: text

   capture_slow        -3.443
   shift_slow          -3.443

ring_do leaves a ring-domain register, which in test mode was clocked by
clk_group_b through the ring clock mux, so it launched on the falling edge
at 20 ns. With the extracted core_clk tree (4.6 ns at the slow corner) and
4.8 ns of pad delay into 10 pF it reached the pin after the tester's strobe
at 30 ns. Unlike the scan outputs, ring_do has no retiming latch, because
it is a functional output.

The ring registers now take clk_group_a in test mode (rtl/clock_reset.sv),
so ring_do launches on the rising edge. They are about 50 of 17,527
flip-flops, and group A holds 51.3% of them after the change (limit 54%).

2 rst_n
=======

The same run met every register path in func mode but missed the reset
pin's own bound of one core period at the three bypass muxes farthest from
the north pad:

.. code-block:: text

   u_core.u_clock_reset.u_host_reset.u_bypass_mux/A1   8.68   9.39   -0.71 (VIOLATED)
   u_core.u_clock_reset.u_fe_reset.u_bypass_mux/A1     8.68   9.18   -0.50 (VIOLATED)
   u_core.u_clock_reset.u_core_reset.u_bypass_mux/A1   8.68   9.05   -0.37 (VIOLATED)

The path is the pad and the buffered wire across the die to the test
input of each mux, which functional mode does not select. The same pin
reaches the synchronizers' own clears in 7.3 ns. This miss stays open.

Run 11 tried a bound of two core periods. Synthesis read the changed
constraint and gave another netlist (estimate -0.72 ns against +0.05 ns),
and its stitching put a scan hop from the fe_clk reset synchronizer into
the ring shift register. fe_clk and ring_clk have no bound between them,
since no functional path joins them, so that hop was timed as an ordinary
path between unrelated clocks at -3.5 ns after placement, and global route
of the tree stage overflowed by 48 tracks. The run was stopped and the
constraint put back. Scan hops between the two boundary domains are a
hazard of stitching by location that the stitch script does not yet
avoid.

3 Figures
=========

The table gives the worst slack of each scene after extraction. Run 10
used the RTL of commit b56f9e3 and the committed constraints.

==============  ===========  ===========  ===========  ===========
Scene           Setup,       Setup,       Hold,        Hold,
                run 9 (ns)   run 10 (ns)  run 9 (ns)   run 10 (ns)
==============  ===========  ===========  ===========  ===========
func_slow       +0.971       -0.709       +0.183       +0.250
func_fast       +4.503       +4.499       +0.072       +0.082
capture_slow    -3.443       +2.480       +0.140       +0.250
capture_fast    +3.618       +6.182       +0.051       +0.082
shift_slow      -3.443       +2.480       +0.140       +0.264
shift_fast      +3.618       +6.182       +0.051       +0.082
==============  ===========  ===========  ===========  ===========

The func_slow figure of run 10 is the rst_n bound above; every register
path in func mode meets setup. The scan shift simulation and the netlist
BIST run passed on run 10's final netlist (make scan-sim, make
bist-netlist), with chains of 2,133 to 2,249 flip-flops, every probe seeing
exactly one clock edge in each of 6,848 cycles. scripts/hold_area.py counts
1.36% of the cell area in hold cells.
