===============================
Run 7: Timing after Placement
===============================

1 Setup
=======

The placed design of run 7 was timed at the slow corner with scan
flip-flops, ideal clocks, 5% OCV and the 3% setup uncertainty. Every
clock meets setup, against the bar of -0.43 ns:

.. code-block:: text

   timing: setup 1.329 ns (total 0.000), hold -0.429 ns (total -23.978)

The worst core_clk path ends at an SRAM read capture register, whose
start is the macro's clock-to-output of about 6.4 ns:

.. code-block:: text

   Endpoint: u_core.u_frame_ram7.read_data[0]$_DFF_P_
                                     6.749   data arrival time
                                     1.329   slack (MET)

In run 4 the worst path ran from the symbol detector's channel
register (``det_channel[0]``) through the carrier loop's timing error
adder (``error_timing[19]``), 39 cells deep, with 1.263 ns to spare.

2 Hold
======

Hold is judged only after the clock tree. Before it the worst misses
are SRAM data and BIST inputs (-0.30 ns in run 4, -0.43 ns in run 7),
whose hold time is about 0.84 ns. These are for the hold repair of the
clock tree stage.

3 Limits
========

The output pads miss their Liberty slew limit of 1.2 ns (3.75 ns into
the board load of 10 pF). That limit lies below any board load, and
the sign-off configuration lists those pins.

4 Before and after
==================

The table gives the placed timing of each run.

=======  ==============  =============  ==============
Run      Setup (ns)      TNS (ns)       Hold (ns)
=======  ==============  =============  ==============
2        -8.225          -64.116        -0.405
3        +1.365          0.000          -0.303
4        +1.263          0.000          -0.303
7        +1.329          0.000          -0.429
=======  ==============  =============  ==============

5 Unchecked
===========

Capture and shift modes, the fast corner and timing with a clock tree
were not run.
