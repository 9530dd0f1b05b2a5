===========================
Size Parameter OFFSET_BINS
===========================

1 Choice
========

OFFSET_BINS is set to the value in 4 to 12 whose cell count comes nearest
32,000. Every value gives more than twice that count, so the choice is 4,
the smallest accepted value. The model shows that acquisition still fits the
shortest preamble at 4 bins (model/README.rst, section 5.1): 4-FSK at
200 ksym/s decoded 300 of 300 frames with a 4-octet preamble, 2-FSK at
least 294 of 300 at every rate from 50 to 200 ksym/s, and every case of
tests/cases passes in the model at 4.

2 First synthesis
=================

The first synthesis of the full RTL ran at the planned 8 bins, before the
second pass on the front half and frame control. The synthesis note of that
run reads:

.. code-block:: text

   Note: [FLOW-040] 87091 cells, 17108 of them registers, area 3255278.3;
   the clock of 8.68 ns is met with 0.04 ns to spare, by an estimate of the layout

The per-unit count of that netlist (logic and flip-flops, buffers and ties
apart) was 81,645 cells, with the correlator at 15,209, the symbol
detector at 11,987 and the Viterbi decoder at 9,095. The plan had
estimated about 37,000 at 8 bins, with 9,600 for the correlator and 3,500
for the detector. The sweep over all sizes on that RTL gave 73,400 cells at
4 and 88,078 at 12, and set OFFSET_BINS to 4.

3 Sweep on the current RTL
==========================

``make offset-bins`` synthesizes the chip at every size with a build-time
copy of the package. The table is from the RTL of commit 9614ad1. Cells are
logic cells and flip-flops; buffers and ties are counted apart, and the
area is that of all standard cells.

====  ======  ======  =======  ====  ======  =======  ===========
Bins  Logic   Flops   Buffers  Ties  Cells   All      Area (um2)
====  ======  ======  =======  ====  ======  =======  ===========
4     59,995  17,527  6,515    30    77,522  84,067   1,472,351
5     61,946  17,950  6,931    30    79,896  86,857   1,516,207
6     63,811  18,370  7,321    30    82,181  89,532   1,558,778
7     67,571  19,424  7,708    30    86,995  94,733   1,649,420
8     69,552  19,697  7,954    31    89,249  97,234   1,682,141
9     71,592  20,261  8,227    31    91,853  100,111  1,734,409
10    73,008  20,537  8,163    31    93,545  101,739  1,758,669
11    74,643  21,101  8,461    31    95,744  104,236  1,805,390
12    76,180  21,377  8,614    31    97,557  106,202  1,836,046
====  ======  ======  =======  ====  ======  =======  ===========

Each bin adds about 2,500 cells, against the plan's 1,600.

4 Units at 4 bins
=================

The per-unit count at the chosen size, from the same run:

==================  ======  ======  ======
Unit                Logic   Flops   Cells
==================  ======  ======  ======
correlator          9,473   2,319   11,792
symbol_detector     7,785   2,758   10,543
channel_frontend    7,873   2,199   10,072
viterbi_decoder     7,678   1,357   9,035
frame_store         5,569   1,007   6,576
frame_control       4,299   802     5,101
frame_backend       3,883   1,151   5,034
sample_buffer       2,234   2,580   4,814
carrier_loop        3,876   909     4,785
config_ring         2,008   584     2,592
memory_bist         1,682   332     2,014
sample_intake       1,414   484     1,898
deinterleaver       1,323   438     1,761
host_interface      571     165     736
SRAM wrappers (12)  186     432     618
clock_reset         20      10      30
top and core glue   121     0       121
Total               59,995  17,527  77,522
==================  ======  ======  ======

The SRAM wrapper row holds all twelve wrappers (capture registers and the
BIST guard).

5 What this leaves open
=======================

The count is 2.4 times the 32,000-cell target at the smallest size, so the
target is missed and stays open. The largest units hold state per channel
that the specification asks for (the sample store, the detector's
pipeline of all lanes, the decoder's and back end's per-channel state).
Reaching the target needs an architectural change, for instance per-channel
state in small register files or SRAM, which would go through the design
review first. The limit file's size check (64,000 planned, 1.5 times
allowed) holds at every size up to 8.
