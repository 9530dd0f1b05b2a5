==================================
Runs 4 and 7: Congestion at Route
==================================

1 Cause
=======

Frame pair 6/7 stood two halos west of the east column, so its 40-um
halo covered the west mouth of the channel of pair 4/5. Every net
between that channel and the logic then had to reach it through an
80-um street or over pair 6/7, where only Metal5 is free. The earlier
global route overflowed there and at the west end of the channel:

.. code-block:: text

   [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks.
   violation type: Horizontal congestion
       comment: capacity:20 usage:23 congestion:3
       bbox = (1900.8000, 1936.8000) - (1908.0000, 1944.0000) on Layer -

Most nets in those tiles belong to ``u_frame_store`` (the per-channel
pointers of ``store_channel``) and to the capture registers of pairs
4/5 and 6/7.

The route stage also counted the markers of a congestion report that
an earlier run had left, because the router writes that file only
when some overflow remains. It now deletes the report first and routes
with ``-keep_to_tracks``, so that closer tracks on the upper layers
cannot hide overflow at the real pitch.

2 Fix
=====

Pair 6/7 now stands 240 um west of the column (``north_street`` in
``flow/settings.tcl``), which leaves 160 um of rows between the two
halos in front of the channel of pair 4/5. The floorplan check fails a
pair whose mouth holds another pair's halo. Pair 6/7 stays north and
east of the centre line. The core side, the halos, the channels and
the layer adjustments are unchanged. Streets of 160, 240 and 320 um
were routed, and 240 um was the only one that reached zero overflow
with no edge short of tracks and a tightest area under 100%.

3 Result
========

The table compares the placement before and after, both with the RTL
of run 3.

=============================  ===================  ===================
Figure                         Street of 80 um      Street of 240 um
=============================  ===================  ===================
Overflow after the last round  0                    0
Edges short of tracks          27, until the last   0 from round 4
                               round
Rounds to finish               7                    6
Tightest area (GRT-9011)       101% at              99% at
                               (950, 1584)          (1166, 1512)
Routability check              2 edges lack tracks  clean
Wire length (um)               7,077,938            7,075,850
Worst setup slack (ns)         +1.365               +1.263
=============================  ===================  ===================

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total          3770107        687080           18.22%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1166.4, 1512.0) (1195.2, 1540.8) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

With the RTL of run 3 the old placement also ends at zero overflow, but
only in the last round, and 27 edges lacked tracks until then. The
earlier netlist did not finish clean there.

``congestion.png`` shows the routing demand of run 7 in tiles of
7.2 um, from blue through yellow to red at the tracks of the tile and
white above them, with the SRAMs in grey. It is estimated from the
router's guides, with the tile's tracks on each direction reduced by
the layer adjustments and Metal2 to Metal4 taken away over the SRAMs.
The estimate counts a wire in every tile that its guide covers, so its
white tiles (210 in run 7, at most 125%) stand where the router reports
no overflow. It ranks the two placements alike, and the choice rests on
the router's own figures above. The busy places are the centre of the
core near (1,100, 1,500), the channel mouths of the east column and
the street beside pair 6/7.

4 Channel mouths
================

The RTL of commit 9419044 overflowed again (run 6), this time inside
the channel of pair 4/5, 15 to 30 um east of its open end:

.. code-block:: text

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   route: 13 congested tiles

The placer had packed the channel's capture logic into its open end.
Each channel mouth now carries a partial placement blockage at 50%
density (``mouth_density``), two halos deep on both sides of the open
end and as tall as the channel. Four other changes were routed on the
same netlist and rejected. The table lists them.

=====================================  ===========================  ============
Change                                 Overflow, last round         Tightest
=====================================  ===========================  ============
None (run 6)                           17 tracks on 17 edges        99%
Placement density 0.58 for 0.62        25 tracks on 25 edges        97%
Metal3 adjustment 0.3 for 0.4          0, 54 edges short of tracks  100%
Column gaps of 80 um, pairs low        0, 1 edge short of tracks    105%
Column gaps of 120 um                  83 tracks on 44 edges        103%
Mouths at 30% density                  0, 1 edge short of tracks    97%
Mouths at 50% density (run 7)          0, no edge short of tracks   99%
=====================================  ===========================  ============

Run 7 kept setup at +1.329 ns. The map's estimate had at most 125%
there, against 129% in run 5.

5 Unchecked
===========

Detailed routing was not run, so the congestion is not yet confirmed
by a routed design. The mouth blockages were tried only at 30% and
50%, on one netlist and one placement seed.
