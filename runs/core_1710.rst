========================
Run 1: Core of 1,710 um
========================

1 Cause
=======

The plan sized the core at about 1,710 um from an estimate of 37,000
cells. Synthesis gives about 85,000 cells and 17,350 flip-flops, and
the scan twins add their area before placement, so the run asked
whether the planned outline could still hold the design.

The netlist was synthesized from the working tree at commit 93d015a,
whose RTL differs from commit 7454450 in ``carrier_loop``,
``frame_control``, ``oneonta_core`` and the new ``loop_queue``. The
run was made with ``CORE_SIDE=1710`` in a folder of its own.

2 Result
========

Global placement finished with a worst setup slack of -10.867 ns, and
the legalizer then refused the placement:

.. code-block:: text

   floorplan: die 2393.00 um, core 1710.24 x 1712.34 um at (340.32 340.20)
   [INFO DPL-0007] Movable instances area: 1736319.11 um^2
   [INFO DPL-0008] Fixed instances area within core: 853002.06 um^2
   [INFO DPL-0009] Utilization: 88.4%
   [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

The 88.4% counts the whole core. The halos, the pin channels and the
cut rows around the twelve SRAMs leave less room than the cells need,
which the legalizer counts as over 100%. The earlier run at this size
read 100.6% in the floorplan check.

The following table compares the two outlines.

========================  ===========  ===========
Figure                    1,710 um     ``auto``
========================  ===========  ===========
Core side (um)            1,710.2      2,030.9
Die side (um)             2,393        2,714
Utilization after place   fails        63.3%
Placement                 DPL-0038     legal
========================  ===========  ===========

3 Fix
=====

The core side is ``auto``: the side that gives 56% utilization from
the synthesized area of cells and SRAMs. It stays so until RTL freeze.

4 Unchecked
===========

A core between the two sizes was not tried. The 63.3% of the accepted
outline leaves 0.7 points below the 64% limit of the floorplan check,
before the clock tree and the hold buffers.
