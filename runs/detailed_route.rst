=================================
Run 9: Detailed Route and Stream
=================================

1 Global route and hold
=======================

The route stage (``flow/droute.tcl``) starts from the tree of run 8.
Global routing on Metal2 to Metal5, with the layer adjustments of the
earlier runs, ended without overflow after three extra rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow: 277 tracks on 274 gcell edges, 11 edges short of tracks.
   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 1 edges short of tracks.
   Total          3770257        737260           19.55%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1828.8, 2102.4) (1857.6, 2131.2) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

On the global routes hold at the fast corner fell to -0.032 ns (total
-0.293 ns). Hold is repaired again there with a margin of 0.05 ns,
which found 44 ends under it and added 227 buffers. Hold was then
+0.088 ns at the fast corner and setup +1.008 ns in func. The antenna repair on the global
routes then added 6 diodes before the detailed route.

2 Detailed route
================

The detailed route closed in six rounds and 27 s on 4 threads. Its own
antenna cure then found 123 nets over the ratio, added 16 diodes and
routed them again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 666.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 123 antenna violations.
   [INFO GRT-0015] Inserted 15 diodes.
   [INFO DRT-9903] check_drc: 0 violations.
   droute: 0 router violations
   droute: 0 antenna violations

Signal wires run on Metal2 to Metal5, and Metal1 carries only the
cells' own pins. The routed design has the following wire.

==========  ==============
Layer       Wire (um)
==========  ==============
Metal2      1,295,561
Metal3      1,964,813
Metal4      1,259,531
Metal5      885,480
Total       5,405,386
==========  ==============

There are 799,823 vias. The fill stage (``flow/fill.tcl``) places
112,089 plain filler cells (``sg13g2_fill_1`` to ``_8``, no decap), and
the router's checker then still finds 0 violations.

3 Timing after extraction
=========================

The final design was extracted with the platform's rules into one SPEF
(``build/flow/final/oneonta.spef``), which both corners read. The
table compares the six scenes on the estimates of the tree stage and
on the extracted wires.

==============  ===========  ===========  ===========  ===========
Scene           Setup, tree  Setup,       Hold, tree   Hold,
                (ns)         routed (ns)  (ns)         routed (ns)
==============  ===========  ===========  ===========  ===========
func_slow       +1.187       +0.971       +0.276       +0.183
func_fast       +4.063       +4.503       +0.049       +0.072
capture_slow    -0.733       -3.443       +0.221       +0.140
capture_fast    +4.427       +3.618       +0.049       +0.051
shift_slow      -0.733       -3.443       +0.221       +0.140
shift_fast      +4.427       +3.618       +0.049       +0.051
==============  ===========  ===========  ===========  ===========

Every scene meets hold, and func meets setup at both corners. The one
setup miss is ring_do in the test modes (section 3 of
``clock_tree.rst``). With extracted wires the core_clk tree is slower
than its estimate, 4.4 to 4.7 ns at the slow corner against the 3.2
to 3.7 ns that the tree builder reported, and that port pays the
whole latency.

The two shift groups stay balanced. Every seventh register, sampled
with the extracted wires, gives these latencies (mean of early and
late).

=================  ========  ==========  ==========  ==========
Registers, corner  Sampled   Min (ns)    Mean (ns)   Max (ns)
=================  ========  ==========  ==========  ==========
group A, slow      908       4.522       4.596       4.687
group B, slow      912       4.370       4.509       4.713
group A, fast      908       1.911       1.934       1.976
group B, fast      912       1.853       1.903       1.999
=================  ========  ==========  ==========  ==========

Over all sampled core_clk registers the spread is 342 ps at the slow
corner and 146 ps at the fast one.

``scripts/hold_area.py`` on the final DEF counts 1,131 cells named
``hold*`` with 14,185 um2, 0.76% of the standard cell area.

4 Stream
========

``make gds`` streams the final DEF with the kit's layouts of the
cells, pads, bond pad and the two SRAMs (``scripts/gds_merge.py``),
adds the kit's seal ring around the 2,714 um die and then the kit's
metal fill on Metal1 to Metal5 and the two top metals. Activ and poly
fill are left out (``-rd no_activ``). The kit's layer map writes pin
shapes both on the drawing datatype (0) and on the pin datatype (2).
The bit cells that the SRAM layouts leave empty are the only cells
without a layout.

5 Sign-off layout checks
========================

The placement, grid, antenna and routing checks of ``signoff`` were
run on the final DEF, with a scratch configuration that adds the bond
pad and the I/O library as macros, since the committed one reads no
LEF for them and stops at the first pad. The table gives the result.

=========  ======  =====================================================
Check      Result  Items
=========  ======  =====================================================
placement  pass    all placed, inside the die, check_placement clean
grid       pass    VDD, VSS, IOVDD and IOVSS fed and connected
antenna    pass    0 nets over a ratio
routing    fail    0 of 98,442 signal nets open, 0 shorts, 0 rule
                   markers, but 45 port nets above Metal5
=========  ======  =====================================================

The 45 nets above Metal5 are the signal ports themselves, whose pins
lie on the TopMetal2 of their bond pads. No signal wire runs above
Metal5. The routing limit of the project (top_layer Metal5, which
counts ports) cannot be met by a padded die as it stands.

6 Density
=========

The kit's density rules (``run_drc.py --density_only``, 19 minutes on
4 threads) fail on the stream:

.. code-block:: text

   Violated rules are : {'M3Fil.h', 'M2.j', 'GFil.g', 'M2Fil.h', 'AFil.g', 'M5Fil.h', 'M4Fil.h'}

The table gives the markers by rule.

==========  =======  ===================================================
Rule        Markers  Limit
==========  =======  ===================================================
AFil.g      1        global Activ density at least 35%
GFil.g      1        global GatPoly density at least 15%
M2.j        1        global Metal2 density at least 35%
M2Fil.h     16       Metal2 and its fill at least 25% in any 800 um window
M3Fil.h     12       the same on Metal3
M4Fil.h     11       the same on Metal4
M5Fil.h     16       the same on Metal5
==========  =======  ===================================================

Activ and poly fail because their fill was left out. The metal windows
that fail lie over the core, where the kit's fill script left too
little on Metal2 to Metal5 among the routed wires and over the SRAMs.
Metal1 and the two top metals pass. A tiled fill written for this
flow, with Activ and poly kept clear of the cell outlines, is the next
step.

7 Unchecked
===========

The kit's full DRC and LVS decks were not run on the stream, so the
pad ring (which left DRC faults in earlier designs of this kit) and
the seal ring against the bond pads are not yet confirmed. There is one SPEF for both corners, from the
platform's single set of rules. The inputs of the output pads and the
bond pads have no antenna values in their LEFs, so the antenna checks
pass them unseen.
