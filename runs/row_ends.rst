=============================================
Run 16: N-Well Spacing at the SRAM Row Ends
=============================================

1 Cause
=======

The kit's deck found four NW.b markers on run 15 (n-well space 0.48 um
against 0.62 um). They sat in the first row of the pin channels above
soft-bit RAM 2 and frame RAM 6, where the fill stage of run 15 had taken
out every filler within 1.8 um of an SRAM. That removal was meant for the
NW.b1 markers of run 14, which came from a one-site filler at the end of a
row beside soft-bit RAM 0, in a flipped row whose n-well faced the RAM.
Along the pin channel it also took out one-site fillers between two cells,
and each such gap became an NW.b marker.

2 Trials
========

Three trials cut the rows two microns from every SRAM instead of one, so
that no cell or filler could come within 1.8 um of an SRAM and the fill
stage would keep every filler. They were judged at the global route after
the clock tree (droute stage), whose first route must not overflow.

====================================  =================================================
Trial                                 Result
====================================  =================================================
Rows cut at 2 um                      placement +1.334 ns; route overflow of 4 tracks on
                                      4 gcell edges at the pin edge of frame RAM 4
Rows cut at 2 um, inner channel at    placement -4.310 ns (TNS -65.186 ns); legalization
70% density                           moved cells 13.7 um on average and 472 um at most,
                                      HPWL +20%; stopped
Rows cut at 2 um, Metal3 adjustment   route overflow of 2 tracks on 2 gcell edges, at
0.35 in place of 0.4                  both ends of frame RAM 4's pin edge
====================================  =================================================

The overflow sits in the first gcell row above frame RAM 4, next to its
pins, where the extra micron of cut rows moved the channel's first row of
capture registers away from the pins. The trials were not pursued, and
the rows stay cut at one micron.

3 Fix
=====

The fill stage (``flow/fill.tcl``) now takes out only the fillers that end
a row beside an SRAM, from the row end up to the first cell and within
1.8 um of the SRAM, so no gap can open between two cells. On the layout of
run 16 that was 3 fillers, against 101 in run 15. The placement, clock
tree and routes are those of the trial-free flow, and the fill stage met
timing as before:

.. code-block:: text

   fill: 3 fillers beside the SRAMs taken out
   fill: 0 router violations with the fillers in
   fill: func_slow           1.116      0.000      0.255      0.000
   fill: func_fast           4.477      0.000      0.086      0.000
   fill: capture_fast        6.689      0.000      0.058      0.000

4 N-Well Rules
==============

The kit's deck was run on the n-well table alone (``run_drc.py --table=nwell
--no_density``) on the merged stream of run 15 and of run 16, which covers
NW.b and NW.b1 at every SRAM corner and edge:

=========  ==============  ==============
Rule       Run 15          Run 16
=========  ==============  ==============
NW.b       4               0
NW.b1      0               0
=========  ==============  ==============

A sign-off run on run 16 (functional variant, layout and deck checks only,
build/signoff/dev16) then found no DRC marker at all, and asked for the
pending NW.b row to be removed. LVS passed 25 of 25 items, slack 63 of 63
(setup +0.628 ns, a recovery check of the core reset; hold +0.079 ns),
and electrical 28 of 28. Run 16 was laid out on the RTL of 1fb8441, one
change before the RTL of the final run (run 17).
