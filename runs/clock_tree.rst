=========================================
Run 8: Clock Trees and Hold in Every Mode
=========================================

1 Tree
======

The tree stage (``flow/cts.tcl``) times the three modes (func, capture
and shift) at the slow and fast corners in one session, six scenes in
all. The fast corner reads the kit's 1.32 V views of the cells, pads
and SRAMs. The run used the RTL of commit ae4b3cd (84,291 cells and
17,527 flip-flops after synthesis, setup +1.285 ns after placement).

One tree build covers core_clk with both group clocks behind their
matched XOR cells, and the boundary clocks behind their test muxes:

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 17557 sinks.
   [INFO CTS-0018]     Created 4220 clock buffers.
   [INFO CTS-0901]  Latency 3191.4 - 3688.9 ps, skew 497.5 ps, largest slew at a register 84.7 ps, wire 476913 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 1417.2 ps before its last register.

Leaves drive at most 8 sinks, and the deepest path has 26 cells. The
tree's own skew includes the gated branches of the correlator and the
divider of host_div. Every register clock behind the fe_clk, ring_clk
and host clock muxes got a tree, so no buffer was added by hand.

A skew limit of 0.3 ns and none at all were tried on the same
placement. Both left the latency at 3.4 to 3.5 ns and the depth at 24
to 25 cells, with 624 and 942 ps of skew, so the limit stays at
0.15 ns.

2 Host outputs and hold
=======================

Before the repair the host outputs get delay cells of their own
(``hold_host*``) in front of the functional input of each scan output
mux, or of the pad on host_valid and host_last, until their hold
against host_clk has 0.1 ns in hand at both corners:

.. code-block:: text

   cts: host_data[3]  hold  -0.351 ns to   0.125 ns with 2 delay cells
   cts: host_last     hold  -0.332 ns to   0.214 ns with 2 delay cells
   cts: 20 delay cells on the host outputs

Hold is then repaired against all six scenes at once, with a hold
uncertainty of 0.15 ns at the SRAM clock pins, which is 0.1 ns over
the constraints. The table gives the worst slack of each scene right
after the tree and after the repair, with the placement's estimates.

==============  ===========  ===========  ===========  ===========
Scene           Setup        Setup        Hold         Hold
                before (ns)  after (ns)   before (ns)  after (ns)
==============  ===========  ===========  ===========  ===========
func_slow       +1.030       +1.187       -1.245       +0.276
func_fast       +4.063       +4.063       -0.574       +0.049
capture_slow    -2.455       -0.733       -0.954       +0.221
capture_fast    +3.769       +4.427       -0.195       +0.049
shift_slow      -2.455       -0.733       -0.954       +0.221
shift_fast      +3.769       +4.427       -0.195       +0.049
==============  ===========  ===========  ===========  ===========

The worst hold misses before the repair were the removal checks of the
host_div reset synchronizer against core_clk, the SRAM data and BIST
inputs (library hold time 0.73 to 0.78 ns at the slow corner) and the
fe inputs in capture mode against the tree's latency. The repair
reported 865 new hold buffers. ``scripts/hold_area.py`` counts 904
cells named ``hold*``, the host delay cells included, with 12,066 um2
or 0.65% of the standard cell area (limit 8%). It also padded the host outputs
behind the scan output muxes, so the scan outputs carry that delay in
test mode too. The only limit misses are the output pads' slew and
load limits under the 10 pF board load, which the sign-off
configuration lists.

3 Open
======

Setup in capture and shift misses at ring_do alone. Its flop runs on
the falling edge of core_clk in test mode, through group B, the ring
clock mux and the ring_clk tree, and its pad takes 4.8 ns into the
10 pF load, against an output budget of 10 ns. The test constraints
count the port budgets from the clock pin rather than from the mean
register arrival, so the whole tree latency is charged to the port.
Setup repair spent nearly two minutes on that one end without closing
it.

The scan_en pad drives two buffers, the roots of the tree that
placement built for the 17,527 scan enables.

An earlier run of the same stage on the netlist of run 7 gave the
same picture (func setup +1.080 ns, hold met, ring_do at -0.028 ns,
740 hold cells).
