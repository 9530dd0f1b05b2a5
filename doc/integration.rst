===============================
Oneonta-DEMOD Integration Notes
===============================

1 Design
========

Oneonta-DEMOD is the receive baseband of a utility data concentrator, built
in IHP SG13G2 as one flat layout with its own 65-pad ring and twelve SRAM
macros. It takes 10-bit I/Q samples of eight MR-FSK channels from an external
sub-GHz front end and demodulates 2-FSK and 4-FSK at 50 to 200 ksym/s. It
decodes the optional rate-1/2 code, removes the whitening, checks the FCS and
delivers every received frame with a 3-octet header to a host MCU over an
8-bit bus. The host configures the chip and reads its status over a register
ring, which several chips can share. All of the core runs from one 115.2 MHz
clock.

This is release 1.5, a new layout of the RTL with a gain limiter and new
acquisition rules (section 16). It keeps release 1.2's die, ports, pins
and pin order, its constraints and its clock gate settings, and it
replaces releases 1.1 to 1.4 on a board. Releases 1.0 to 1.2 build at
commit 2343b55, release 1.3 at commit e1b9265 and release 1.4 at commit
aacdec3, and sections 12 to 15 give what releases 1.1 to 1.4 changed.

The function is defined in the specification (Oneonta-DEMOD Eight-Channel
MR-FSK Receiver) and the pins, registers and bus protocols in the interface
document (Oneonta-DEMOD Interface), cited here by section (for example
interface 4.2).

On a board the pins are connected as follows.

==============  ==========================================  ==========================
Pins            Connection                                  Test mode
==============  ==========================================  ==========================
core_clk        115.2 MHz clock                             25 MHz from the tester
rst_n           system reset, active low                    tester
test_mode       tied low                                    tester
scan_en         tied low                                    tester
fe_*            front end (section 3)                       scan inputs on fe_i[7:0]
host_*          host MCU (section 4)                        scan outputs on host_data
ring_clk        host, to every chip of the ring             not used, held low
ring_frame      host, to every chip of the ring             tester
ring_di         host, or ring_do of the chip before         tester
ring_do         ring_di of the next chip, or the host       tester
VDD, VSS        1.2 V core supply, six pads each            same
IOVDD, IOVSS    3.3 V pad supply, four pads each            same
==============  ==========================================  ==========================

Every signal pad is a 3.3 V I/O cell of the kit, and every output pad
drives 16 mA. Section 9.2 gives each pad's edge, position and function in
both modes. The register map is in interface 4.2 and the resets in
interface 5.

2 Power-Up and Reset
====================

2.1 Reset
---------

The chip has no power-on reset, so rst_n must be held low until the supplies
are stable. rst_n is asynchronous. While it is low every register holds its
reset value, host_valid, host_last and ring_do are low, and host_clk stays
low because its divider is held. Each clock domain leaves reset on the second
rising edge of its own clock after rst_n rises, so core_clk, fe_clk and
ring_clk must be running when rst_n is released. The testbench holds rst_n
low for 317 ns with every clock running.

Each clock domain has its own reset synchronizer. The table gives what
asserts the reset of each domain, so the front end and the host interface
can also be reset alone over the register ring. Each reset is released on
the second rising edge of the domain's clock after the last of its sources
is released.

===============================  ==========  ==================================
Domain                           Clock       Reset asserted by
===============================  ==========  ==================================
core logic and SRAMs             core_clk    rst_n
front-end capture, FIFO write    fe_clk      rst_n or INTAKE_RESET
register ring                    ring_clk    rst_n alone
host interface registers         host_div    rst_n, HOST_RESET or BACKEND_RESET
===============================  ==========  ==================================

CHANNEL_RESET and BACKEND_RESET act within the core domain (interface 5),
and BACKEND_RESET holds the host interface as HOST_RESET does. In release
1.0 the host interface registers were reset by rst_n or HOST_RESET alone.
In test mode every synchronizer is bypassed and the soft resets drop out
(section 7).

After rst_n, CONTROL reads 0x0000FF07. This holds every soft reset
(INTAKE_RESET, HOST_RESET, BACKEND_RESET and CHANNEL_RESET of all eight
channels), so no sample is taken and no frame is sent until the host clears
them. Every channel starts as 2-FSK at 200 ksym/s with NRNSC, unity gain and
ACQ_THRESH of 16 (interface 4.2). The register ring takes its first frame
from the third rising edge of ring_clk after rst_n rises.

2.2 Channel settings
--------------------

CH_CONFIG holds the rate word STEP in bits 16:0, FOUR_FSK in bit 17 and
FEC_RSC in bit 18. STEP follows from the symbol rate R by the formula of
specification 3.3. Common rates give the following words.

=============  ========  ==========  ===========================
R (ksym/s)     STEP      Hex         Integrator shift (DSHIFT)
=============  ========  ==========  ===========================
50             16,384    0x04000     2
100            32,768    0x08000     1
150            49,152    0x0C000     0
200            65,536    0x10000     0
=============  ========  ==========  ===========================

ACQ_THRESH depends on the signal level that the front end delivers. The
testbench sets it to 30% of the correlation of a clean symbol, which is
0.3 x 15 x E with E = min(A x 65,536 / STEP / 2^DSHIFT, 511), A being the tone
amplitude in LSB at the pins with unity gain. For A = 180 this gives 810
(0x32A) at both 50 and 200 ksym/s.

MODE_TABLE holds the four modes that a mode-switch PHR can select
(specification 3.8). The PHR alone chooses the entry, so every entry should
hold a valid mode, even where the network uses fewer than four.

2.3 Start-up sequence
---------------------

The sequence below brings up channel 0 as 4-FSK at 200 ksym/s and channel 1
as 2-FSK at 50 ksym/s, with A = 180, and leaves channels 2 to 7 in reset.
It is the order that the testbench follows, in which all configuration is
written before CONTROL releases the soft resets.

======  =======  ===============  ============  =============================================
Step    Address  Register         Value         Purpose
======  =======  ===============  ============  =============================================
1       0x00     ID, read         0x4F4E0001    check the ring and the chip
2       0x08     MODE_TABLE[0]    0x00030000    4-FSK, 200 ksym/s
3       0x09     MODE_TABLE[1]    0x00004000    2-FSK, 50 ksym/s
4       0x0A     MODE_TABLE[2]    0x00030000    4-FSK, 200 ksym/s
5       0x0B     MODE_TABLE[3]    0x00004000    2-FSK, 50 ksym/s
6       0x10     CH_CONFIG[0]     0x00030000    4-FSK, STEP 65,536, NRNSC
7       0x11     CH_GAIN[0]       0x032A0040    ACQ_THRESH 810, GAIN 64
8       0x14     CH_CONFIG[1]     0x00004000    2-FSK, STEP 16,384, NRNSC
9       0x15     CH_GAIN[1]       0x032A0040    ACQ_THRESH 810, GAIN 64
10      0x01     CONTROL          0x0000FC00    release intake, host, back end and
                                                channels 0 and 1
11      0x12     CH_STATUS[0]     0x01000000    state 1, channel 0 searches
12      0x16     CH_STATUS[1]     0x01000000    state 1, channel 1 searches
======  =======  ===============  ============  =============================================

A channel that receives RSC-coded frames sets FEC_RSC as well (0x00070000 for
4-FSK at 200 ksym/s). Every write takes effect in the core within 1 us of
the end of its frame. The intake takes the first strobe from the third rising
edge of fe_clk after INTAKE_RESET clears in the core, and the testbench
starts the front end 1 us and four fe_clk edges after the CONTROL write.
The testbench changes the configuration only while the soft resets are held,
and a change to a running channel is not covered by it.

3 Front-End Connection
======================

The front end drives fe_clk at 28.8 MHz together with fe_strobe, fe_tag,
fe_i and fe_q, launched from its own rising edge of fe_clk. The chip samples
them on the next rising edge, and they must be valid at the pins from 15 ns
after one rising edge to 2 ns after the next (interface 2). fe_clk, fe_i[7:0],
fe_tag and fe_strobe sit on the west edge and fe_i[9:8] and fe_q on the south
edge.

The front end sends 12.8 MS/s in total, 1.6 MS/s for each channel, one sample
per strobe with the channel number on fe_tag. Up to 8 strobes may come back
to back, and then at least one fe_clk cycle must pass without a strobe. Two
samples of one channel must be at least 4 strobes apart. Channels may
otherwise be interleaved in any order (specification 2.2 and 2.3).

fe_clk is asynchronous to core_clk. Its nominal frequency is a quarter of
core_clk, and it may differ from that ratio by up to +/-1,000 ppm, so the two
can come from separate oscillators within that tolerance. The intake takes up
to 14.4 MS/s, 12.4% above the fastest allowed rate, through a 16-entry FIFO.
A sample that finds the FIFO full is lost and counted in SAMPLES_DROPPED,
which must read 0 on a working board. SAMPLES_TAKEN counts the samples taken.

Samples for a channel held in CHANNEL_RESET are taken and discarded, so the
front end can keep sending all eight channels. Strobes are ignored while
INTAKE_RESET is held and are not counted.

4 Host Connection
=================

host_clk is core_clk divided by 4 (28.8 MHz) and forwarded through an output
pad on the east edge. host_data, host_valid and host_last change after the
rising edge of host_clk and are valid 14 ns before the next one, where the
host samples them. The host drives host_ready from the rising edge of
host_clk, valid at most 14 ns after it. An octet moves at a rising edge at
which host_valid and host_ready are both high (interface 3).

host_valid does not wait for host_ready, and host_data holds while host_valid
is high and host_ready low. Each frame is a 3-octet header followed by the
PSDU with its FCS, and host_last marks the final octet (specification 3.12).
Frames follow each other in the order in which they were completed, with a
gap of a few host_clk cycles between them, because a frame is released only
once the host has taken its last octet. A frame whose FCS failed is still delivered, with bit 4 of its
first header octet clear, so the host must check that bit.

The host may hold host_ready low for as long as it needs. Meanwhile each
channel keeps its frames in its own 512-word (2,048-octet) buffer with up to
4 frame descriptors. A new frame that finds too little room or no free
descriptor at its PHR is dropped whole and counted in FRAMES_DROPPED of the
channel's CH_STATUS. A 4-FSK channel at 200 ksym/s carries 50 koctet/s
uncoded, so it fills its buffer in about 41 ms, and four short frames take
all descriptors sooner. The bus moves up to 28.8 Moctet/s, about 70 times
what eight such channels deliver.

host_clk stays low while rst_n is low and keeps running during HOST_RESET
and BACKEND_RESET. Either reset drops the frame being sent, which ends
without host_last, so the host discards what it took of it and takes the
next octet as a header. After HOST_RESET the queued frames stay and are sent
from their header. BACKEND_RESET empties the frame store, so the next frame
after it is the next one committed. The next header is offered from the
third rising edge of host_clk after the reset ends.

5 Register Ring
===============

5.1 Chaining
------------

ring_clk (10 MHz) and ring_frame go to every chip in parallel. The host
drives ring_di of the first chip, every ring_do feeds ring_di of the next
chip, and ring_do of the last chip returns to the host. For N chips the host
shifts 40 x N bits with ring_frame high, one 40-bit frame per chip, bit 39
first and the frame of the farthest chip first. ring_frame then stays low for
at least 8 rising edges of ring_clk, and every chip executes its own frame
when ring_frame falls (interface 4.1).

The frames of one transfer through three chips are ordered as follows, chip 1
being the chip whose ring_di the host drives.

=======  ==============================  ====================================
Order    Shifted in by the host          Shifted out to the host
=======  ==============================  ====================================
first    frame for chip 3 (farthest)     chip 3's frame of the last transfer
second   frame for chip 2                chip 2's frame of the last transfer
third    frame for chip 1 (nearest)      chip 1's frame of the last transfer
=======  ==============================  ====================================

A chip that the host does not address in a transfer gets the NOP frame
(address 0x7F), which it leaves untouched. A transfer takes (40 x N + 8)
periods of ring_clk, 4.8 us for one chip and 16.8 us for four.

The ring inputs are timed for a driver that changes ring_frame and ring_di
between 2.4 ns and 45 ns after the rising edge of ring_clk at the pins. The
testbench drives them at 45 ns. The lower bound stands for the shortest
clock-to-output of ring_do, so that one chip can drive the next with no
board delay, and the hold check at the inputs takes it with no delay
credited. ring_do changes after the rising edge and is valid 40 ns before
the next one, where the host samples it.

Between two chained chips at the same corner the margins are as follows,
with 10 pF on ring_do, 5% OCV and no board delay (``make ring-timing`` in
run 32, on the layout and parasitics of its functional sign-off run). The
setup margin is that of the next chip's inputs when the previous chip's
latest ring_do replaces the 45 ns budget, and the hold margin is that of
its inputs when the earliest ring_do replaces 2.4 ns.

======  ======================  ======================  ============  ===========
Corner  ring_do earliest (ns)   ring_do latest (ns)     Setup (ns)    Hold (ns)
======  ======================  ======================  ============  ===========
slow    6.406                   7.442                   86.874        6.099
fast    2.459                   3.115                   92.903        2.240
======  ======================  ======================  ============  ===========

Both corners rest on the nominal extraction, so every figure of the table is
an estimate (9.3). A board trace adds to both ring_do figures. The hold
margin covers any trace, and the setup margin leaves most of the 100 ns
period for it. The earliest ring_do, 2.459 ns at the fast corner, stays
above the 2.4 ns that the input hold budget assumes. Sections 14.4, 15.4
and 16.4 give the margins of a ring that mixes release 1.2 chips with
release 1.3, 1.4 or 1.5 chips.

5.2 Reads and writes
--------------------

A write takes effect in the core within 1 us of the fall of ring_frame. A
read loads the register value into bits 31:0 of the chip's frame, while the
read bit and the address stay in bits 39:32, and the value returns to the
host during the next transfer. Reads are therefore pipelined, with each
transfer collecting the results of the one before. A NOP or a write leaves
the frame as it was shifted in. A read returns the register's value at the
core cycle in which the read is executed.

The ring is reset by rst_n alone and ignores the soft resets. While rst_n is
low, ring_do is low and no frame is executed. After a reset the host should
read ID from every chip, which returns 0x4F4E0001 and so confirms the length
of the chain.

6 Memory BIST
=============

The BIST runs March C- on all twelve SRAMs at once (specification 4). It is
started and read over the register ring and runs only in functional mode.
The steps are those of the testbench.

======  ====================  ==============  ==============================================
Step    Frame                 Value           Action
======  ====================  ==============  ==============================================
1       write CONTROL 0x01    0x0000FF06      hold HOST_RESET, BACKEND_RESET and every
                                              CHANNEL_RESET (INTAKE_RESET is optional)
2       write BIST 0x02       0x00000001      start
3       read BIST 0x02        bit 1, bit 2    RUNNING while the test runs, DONE at its end
4       read BIST 0x02        bits 27:16      failed macros, with FAIL (bit 3)
5       write CONTROL 0x01    working value   release the soft resets
======  ====================  ==============  ==============================================

The test takes about 11,000 core cycles (96 us), and the testbench polls
with a limit of 1 ms. A good part reads DONE with FAIL clear and bits 27:16
at 0. An accepted start clears DONE, FAIL and the failure bits, and DONE is
set at the end of the test and kept until the next accepted start. Bits 23:16 flag frame buffers 0 to 7 and bits 27:24 soft-bit buffers
0 to 3.

A start is accepted only while the host interface, the back end and all
eight channels are held in soft reset. Otherwise it is refused, the test does
not run and REFUSED (bit 4) is set, and the next accepted start clears it.
A start in test mode is also refused. The test overwrites every buffer, but
the stored frames are lost in BACKEND_RESET anyway.

7 Test Modes and Scan
=====================

7.1 Test pins
-------------

The scan modes are selected at the pins (specification 6). In both of them
core_clk comes from the tester at 25 MHz and clocks every register,
including those of the fe_clk, ring_clk and host_div domains, through the
clock multiplexers of the clock and reset unit (rtl/clock_reset.sv). The
reset synchronizers are bypassed and the soft resets drop out, so rst_n
drives every asynchronous clear directly. test_mode alone inverts the clock
of group B, so scan_en switches no clock. Group A shifts and captures on the
rising edge of core_clk and group B on the falling edge. host_clk carries
the clock of group A.

The tester holds the pins below during shift and capture.

================  =====  =======  ======================================================
Pin               Shift  Capture  Effect
================  =====  =======  ======================================================
test_mode         1      1        selects core_clk for the fe_clk, ring_clk and host_div
                                  registers, inverts group B, opens the scan-in gates on
                                  fe_i[7:0] and the scan-out multiplexers on
                                  host_data[7:0], holds A_BIST_EN of every SRAM low
scan_en           1      0        selects the scan input of every flip-flop, opens every
                                  clock gate and holds A_MEN of every SRAM low
rst_n             1      1        low clears every flip-flop at once
core_clk          clock  clock    tester clock, 25 MHz (40 ns)
fe_clk, ring_clk  low    low      not selected in test mode
================  =====  =======  ======================================================

The chip has no BIST pins. The BIST is started over the register ring and
refuses a start in test mode (section 6), and the SRAM wrapper keeps
A_BIST_EN and A_BIST_MEN low while test_mode is high (rtl/sram_wrapper.sv).
ring_frame, ring_di, host_ready and the fe_* pins that carry no scan input
are ordinary capture inputs and may take any pattern value.

7.2 Sequence
------------

A scan test runs the steps below, as ``make scan-sim`` applies them. Every
pin change falls inside the tester's input window after a rising edge of
core_clk (7.3).

=======  =========  =======  =====  ===========  ===========================================
Step     test_mode  scan_en  rst_n  Cycles       Action
=======  =========  =======  =====  ===========  ===========================================
Entry    1          1        0      4 or more    every flip-flop cleared
Load     1          1        1      2,330        every chain loaded
Capture  1          0        1      1            group B captures at the falling edge, group
                                                 A at the rising edge that ends the cycle
Unload   1          1        1      2,330        responses out, next load in
Exit     0          0        0      7.4          rst_n falls before test_mode and rises
                                                 after it
=======  =========  =======  =====  ===========  ===========================================

scan_en falls after the rising edge that starts the capture cycle, which is
the last shift edge of group A. The falling edge in the middle of the cycle
then captures group B from the state that group A holds after its last
shift, and the rising edge at its end captures group A from group B's
captured state. Paths between the groups are therefore half cycles of 20 ns,
from the rising to the falling edge and from the falling to the next rising
edge, and the capture constraints time them as such (design review R8). A
pattern generator must model the capture as these two edges in this order.
scan_en rises again after the rising edge that ends the capture, so the next
falling edge already shifts group B.

The SRAMs are not held in capture. A_MEN follows the loaded state while
scan_en is low, so a macro can be read or written in the capture cycle, and
the register at each macro's A_DOUT captures the macro's output. A pattern
generator that does not model the macros must treat those registers as
unknown in capture.

7.3 Tester timing
-----------------

The tester timing is that of constraints/common_test.sdc. Inputs, scan_en
and rst_n included, change between 2 and 10 ns after the rising edge of
core_clk at the pins (5% to 25% of the period). Outputs are valid from
10 ns before the next rising edge until that edge, into 10 pF, so they are
strobed in the last 10 ns of the cycle. This holds for the scan outputs and
for host_valid, host_last and ring_do. Every scan output changes after the
rising edge: a group A chain ends in its last flip-flop, and a group B chain
in a retiming latch on clk_group_b, which is open while core_clk is high.
host_clk is not strobed. In the sign-off of run 32, capture meets setup
by 4.209 ns (scan_en at frame RAM 1) and shift by 8.809 ns at the slow
corner. In both modes rst_n meets recovery by 2.471 ns at the slow
corner (a group B flip-flop of the deinterleaver), and hold is met by
0.057 ns at the fast corner. These figures are estimates,
since they rest on the nominal extraction at those corners (9.3).

7.4 Leaving test mode
---------------------

The tester leaves test mode under reset, in this order:

1. scan_en falls.
2. rst_n falls, which in test mode clears every flip-flop through the
   synchronizer bypass.
3. test_mode falls. The clock multiplexers switch to fe_clk, ring_clk and
   the divider, and group B returns to the rising edge, while every
   register is held.
4. core_clk goes to 115.2 MHz, and fe_clk and ring_clk start.
5. rst_n rises, and the chip starts as in section 2.

Leaving test mode with rst_n high runs the chip in functional mode from the
scan-loaded state, and a BIST select loaded by the shift then reaches its
SRAM as soon as test_mode falls. Under reset the wrapper is cleared before
test_mode falls.

The testbench's shift run leaves test mode under reset, in the order
above. The SRAM models of the sign-off configuration check design review R11
in every run of the testbench. A_BIST_EN must be low while test_mode is
high, and A_MEN and A_BIST_MEN must be low while scan_en is also high. In
the activity of run 32's shift cycles none of the 36 enables of the twelve
SRAMs changes while scan_en is high. A_MEN of soft-bit RAMs 1 and 3
changes once, at the window's end (118,665.3 ns), where scan_en falls and
the enables follow the loaded state again. The shift workload of run 15
still left test mode with rst_n high, and A_BIST_EN of soft-bit RAM 3 rose
for one cycle in the gap before its reset.

7.5 Chains
----------

There are eight chains, each from a scan input on fe_i to a scan output on
host_data. The table gives them as the stitch of release 1.5 built them
(views/oneonta_chains_1_5.txt).

=======  =====  ==========  ============  ======  =======  =====================  =======
Chain    Group  Scan input  Scan output   Length  Edge     Retiming latch         Lockup
=======  =====  ==========  ============  ======  =======  =====================  =======
0        A      fe_i[0]     host_data[0]  2,329   rising   none                   none
1        A      fe_i[1]     host_data[1]  2,329   rising   none                   none
2        A      fe_i[2]     host_data[2]  2,329   rising   none                   none
3        A      fe_i[3]     host_data[3]  2,330   rising   none                   none
4        B      fe_i[4]     host_data[4]  2,189   falling  scan_retime_latch_4    none
5        B      fe_i[5]     host_data[5]  2,189   falling  scan_retime_latch_5    none
6        B      fe_i[6]     host_data[6]  2,189   falling  scan_retime_latch_6    none
7        B      fe_i[7]     host_data[7]  2,189   falling  scan_retime_latch_7    none
=======  =====  ==========  ============  ======  =======  =====================  =======

The chains hold 18,073 flip-flops, 9,317 in group A (51.6%) and 8,756 in
group B (release 1.4: 18,001, with 9,268 and 8,733). No chain crosses
between groups, so none holds a lockup latch. A bit driven on a scan input
in cycle n is strobed at the scan output in cycle n + length, in both
groups. The longest chain sets a load at 2,330 cycles (93.2 us at 25 MHz),
and the shorter chains take leading bits that are shifted out unused.

7.6 Chain description
---------------------

The chain description of release 1.5 is committed as
views/oneonta_chains_1_5.txt and delivered as oneonta_chains.txt among the
hand-off views. The stitch stage writes it (build/layout/scan/chains.txt),
and sign-off compares the committed copy with each rebuild. The
descriptions of releases 1.0 to 1.2 are at commit 2343b55, that of
release 1.3 at commit e1b9265 and that of release 1.4 at commit aacdec3.
It is a text file of the following lines.

=======  ==================================================================
Line     Fields, separated by spaces
=======  ==================================================================
``#``    comment
chain    chain number, group (A or B), scan input port, scan output port,
         length in flip-flops, retiming latch instance or none, lockup
         latch instances separated by commas or none
flop     chain number, flip-flop instance
latch    chain number, retiming latch instance
=======  ==================================================================

The eight chain lines come first. Each chain then follows with its flop
lines in order from scan input to scan output, and a group B chain ends with
its latch line. Instance names are those of the final netlist with the
hierarchy joined by dots and without the Verilog escape, for example
``u_core.u_correlator.product_re[194]$_DFF_P_``.

``make scan-sim`` is the evidence for the description. It simulates the
final netlist (scripts/scan_shift_sim.py) with the sequence of 7.2 and the
tester timing of 7.3, loads and unloads random data around one capture,
checks that every chain returns its bits at the delay that the description
gives, and counts the clock edges at one flip-flop of each chain. In run 32
it printed:

.. code-block:: text

   chain  group  length  delay  measured  flush bits  mismatches  captured changes
       0  A        2329   2329      2329        2427           0              1185
       1  A        2329   2329      2329        2427           0              1172
       2  A        2329   2329      2329        2427           0              1136
       3  A        2330   2330      2330        2426           0              1166
       4  B        2189   2189      2189        2567           0              1099
       5  B        2189   2189      2189        2567           0              1089
       6  B        2189   2189      2189        2567           0              1062
       7  B        2189   2189      2189        2567           0              1075
   core_clk cycles 7091, rising edges 7091, falling edges 7091
   scan shift simulation passed

Every chain flushed without a mismatch at its listed delay, every capture
changed about half of a chain's bits, and every probe saw exactly one edge
in each of the 7,091 cycles.

7.7 Not delivered
-----------------

Test patterns are not delivered, and no fault coverage has been computed.
The test engineer generates patterns from the final netlist, the chain
description and the capture and shift constraints. The SRAMs are tested by
the memory BIST in functional mode (section 6), not by scan.

8 Timing Constraints
====================

8.1 Modes and clocks
--------------------

Each mode has its own constraint file, and the layout and sign-off of
release 1.5 read those of constraints/release_1_2 (func.sdc, capture.sdc and
shift.sdc). func.sdc and shift.sdc there source constraints/func.sdc and
shift.sdc unchanged. func.sdc sets test_mode and scan_en to 0, and
shift.sdc sets both to 1. capture.sdc sets test_mode to 1 and times scan_en
as a tester input (13.4). The two test files read common_test.sdc. Sign-off
requires setup at the slow corner and hold at the slow and fast corners, in
every mode.

common.sdc sets 5% on-chip variation (derates of 0.95 and 1.05), drives
every input from sg13g2_buf_4 and loads every output with 10 pF.
common_test.sdc holds the tester clock and pin timing of both test modes.
The clocks are the following.

==========  =========  ===========  ===============================================  ============
Clock       Mode       Period (ns)  Source                                           Uncertainty
==========  =========  ===========  ===============================================  ============
core_clk    func       8.68         port core_clk                                    0.261 ns
fe_clk      func       34.72        port fe_clk                                      1.042 ns
ring_clk    func       100          port ring_clk                                    3.0 ns
host_div    func       34.72        core_clk / 4, at u_core.u_clock_reset.           1.042 ns
                                    u_host_clock_mux/X
host_clk    func       34.72        host_div forwarded to port host_clk              1.042 ns
core_clk    test       40           port core_clk                                    1.2 ns
host_clk    test       40           core_clk forwarded to port host_clk              1.2 ns
==========  =========  ===========  ===============================================  ============

The last column is the setup uncertainty, 3% of each period, and hold
uncertainty is 50 ps on every clock. host_div
is declared on its select multiplexer rather than on the divider register,
because the tree builder cannot start a clock at a divider's own output.

8.2 Port budgets
----------------

The port budgets are those of specification 7.3, set in the files against
the clocks below. A zero output delay on the host_clk port only marks it as
constrained, since no path ends there.

=================================  =========  ==========  ==================  ==================
Ports                              Mode       Clock       Input (min, max)    Output (min, max)
=================================  =========  ==========  ==================  ==================
fe_strobe, fe_tag, fe_i, fe_q      func       fe_clk      2, 15 ns
host_ready                         func       host_clk    0, 14 ns
host_data, host_valid, host_last   func       host_clk                        0, 14 ns
ring_frame, ring_di                func       ring_clk    45, 45 ns
ring_do                            func       ring_clk                        0, 40 ns
every input                        test       core_clk    2, 10 ns
every output                       test       core_clk                        0, 10 ns
=================================  =========  ==========  ==================  ==================

8.3 Asynchronous crossings
--------------------------

fe_clk and ring_clk are asynchronous to core_clk, and rst_n to every clock.
Each crossing goes through a two-flip-flop synchronizer. A false path would
leave the wire delay of such a crossing unbounded, so each is given a
maximum delay of one core period instead, measured without clock latency,
and its hold check is removed because the synchronizer takes any arrival.

==============================  ===========  =====  ===========================================
Crossing                        Max delay    Hold   Reason for the bound
==============================  ===========  =====  ===========================================
fe_clk to core_clk and back     8.68 ns      none   Gray pointer bits reach the other side
                                                    within one cycle, and a FIFO word settles
                                                    before the pointer that announces it
ring_clk to core_clk and back   8.68 ns      none   the request and acknowledge toggles cross
                                                    while the frame and read data stay held
rst_n to every domain           8.68 ns      none   the release reaches every domain's
                                                    synchronizer within one cycle
==============================  ===========  =====  ===========================================

In the test modes every register runs on core_clk, so these exceptions are
absent and rst_n is timed as a tester input.

8.4 Status
----------

Sign-off times every mode at the slow, typical and fast corners with
propagated clocks and extracted wires, for setup, hold, recovery, removal,
output timing and pulse width. In run 32 all 63 items pass in both
sign-off runs. The worst setup slack is +1.083 ns (func, slow corner) and
the worst hold slack +0.057 ns (fast corner, in func, capture and
shift alike). Both are estimates, because the slow and fast wires
are the one nominal extraction with its capacitance scaled by 1.12 and
0.88 (9.3). The added delay on the host data paths that covers their hold
at the slow corner (design review R12) is in the flow.

9 Physical Views
================

9.1 Outline
-----------

The core is square and was fixed at RTL freeze (commit 37f51c5) at 2,160 um
on a side, where the placed standard cells and SRAMs fill 56% of it
(``CORE_SIDE`` in the Makefile). The pad row sits 140 um inside the die edge
and the pads are 180 um deep, so the die is the core plus 340 um on each
side. The table compares the plan's estimate with the frozen design (run 14,
runs/core_outline.rst).

========================  ==================  ==========================
Figure                    Plan estimate       Frozen design
========================  ==================  ==========================
Standard-cell area        0.80 mm2            1.78 mm2 placed
SRAM area                 0.84 mm2            0.84 mm2
Utilization, placed       56%                 56.1%
Core                      about 1,710 um      2,160.00 x 2,162.16 um
Die                       about 2,390 um      2,843 um (8.08 mm2)
========================  ==================  ==========================

The SRAMs stand in facing pairs with 80 um pin channels and 40 um halos.
Frame buffer pairs 0/1, 2/3 and 4/5 form the east column, pair 6/7 is in the
north, east of the centre line, and the soft-bit pairs are in the north-west
(specification 7.1).

9.2 Pad map
-----------

The table gives every pad of the ring in order along each edge, north and
south from west to east and east and west from south to north. The ring is
that of run 19, and releases 1.1 to 1.5 keep its ports, pins, pin order and
outline (sign-off's frozen check in run 32, 0 changes in each).
The position is the centre of the pad's bond pad in um from the south-west
corner of the die, along the edge (x on the north and south edges, y on the
east and west edges). Inputs are the kit's sg13g2_IOPadIn and outputs its
sg13g2_IOPadOut16mA, which drives 16 mA. The supply pads are named by their
netlist instance, whose letter follows the order of the pads in the RTL and
not the edge on which the pad stands.

==============  ======  =========  ==========  ============================  ==========================
Pad             Edge    Position   Cell        Functional mode               Test mode
==============  ======  =========  ==========  ============================  ==========================
u_pad_vss_e0    North   430        VSS         core ground                   same
u_pad_vdd_e0    North   650        VDD         1.2 V core supply             same
u_pad_iovss_e0  North   871        IOVSS       pad ground                    same
core_clk        North   1,091      in          core clock, 115.2 MHz         tester clock, 25 MHz
rst_n           North   1,311      in          reset, active low             low clears every flip-flop
test_mode       North   1,532      in          held low                      held high
scan_en         North   1,752      in          held low                      1 shift, 0 capture
u_pad_iovdd_e0  North   1,972      IOVDD       3.3 V pad supply              same
u_pad_vdd_n0    North   2,193      VDD         1.2 V core supply             same
u_pad_vss_n0    North   2,413      VSS         core ground                   same
u_pad_iovss_n0  East    375        IOVSS       pad ground                    same
ring_clk        East    485        in          ring clock, 10 MHz            not used
ring_frame      East    595        in          ring frame strobe             captured
ring_di         East    706        in          ring data in                  captured
ring_do         East    816        out 16 mA   ring data out                 strobed
host_ready      East    926        in          host takes octet              captured
u_pad_vss_n1    East    1,036      VSS         core ground                   same
host_last       East    1,146      out 16 mA   last octet                    strobed
host_valid      East    1,256      out 16 mA   octet valid                   strobed
host_data[0]    East    1,366      out 16 mA   frame octet bit 0             scan output 0
host_data[1]    East    1,477      out 16 mA   frame octet bit 1             scan output 1
host_data[2]    East    1,587      out 16 mA   frame octet bit 2             scan output 2
host_data[3]    East    1,697      out 16 mA   frame octet bit 3             scan output 3
u_pad_vdd_n1    East    1,807      VDD         1.2 V core supply             same
host_data[4]    East    1,917      out 16 mA   frame octet bit 4             scan output 4
host_data[5]    East    2,027      out 16 mA   frame octet bit 5             scan output 5
host_data[6]    East    2,137      out 16 mA   frame octet bit 6             scan output 6
host_data[7]    East    2,248      out 16 mA   frame octet bit 7             scan output 7
host_clk        East    2,358      out 16 mA   host clock, 28.8 MHz          group A clock
u_pad_iovdd_n0  East    2,468      IOVDD       3.3 V pad supply              same
u_pad_vss_s0    South   381        VSS         core ground                   same
fe_i[8]         South   504        in          in-phase sample bit 8         captured
fe_i[9]         South   626        in          in-phase sample bit 9         captured
fe_q[0]         South   748        in          quadrature sample bit 0       captured
fe_q[1]         South   871        in          quadrature sample bit 1       captured
fe_q[2]         South   993        in          quadrature sample bit 2       captured
u_pad_vdd_s0    South   1,116      VDD         1.2 V core supply             same
u_pad_iovss_s0  South   1,238      IOVSS       pad ground                    same
fe_q[3]         South   1,360      in          quadrature sample bit 3       captured
fe_q[4]         South   1,483      in          quadrature sample bit 4       captured
fe_q[5]         South   1,605      in          quadrature sample bit 5       captured
fe_q[6]         South   1,727      in          quadrature sample bit 6       captured
u_pad_iovdd_s0  South   1,850      IOVDD       3.3 V pad supply              same
fe_q[7]         South   1,972      in          quadrature sample bit 7       captured
fe_q[8]         South   2,095      in          quadrature sample bit 8       captured
fe_q[9]         South   2,217      in          quadrature sample bit 9       captured
u_pad_vdd_s1    South   2,339      VDD         1.2 V core supply             same
u_pad_vss_s1    South   2,462      VSS         core ground                   same
u_pad_vss_w0    West    385        VSS         core ground                   same
fe_i[0]         West    514        in          in-phase sample bit 0         scan input 0, captured
fe_i[1]         West    644        in          in-phase sample bit 1         scan input 1, captured
fe_i[2]         West    774        in          in-phase sample bit 2         scan input 2, captured
fe_i[3]         West    903        in          in-phase sample bit 3         scan input 3, captured
u_pad_vdd_w0    West    1,033      VDD         1.2 V core supply             same
fe_i[4]         West    1,162      in          in-phase sample bit 4         scan input 4, captured
fe_i[5]         West    1,292      in          in-phase sample bit 5         scan input 5, captured
fe_i[6]         West    1,422      in          in-phase sample bit 6         scan input 6, captured
fe_i[7]         West    1,551      in          in-phase sample bit 7         scan input 7, captured
u_pad_iovss_w0  West    1,681      IOVSS       pad ground                    same
fe_tag[0]       West    1,810      in          channel bit 0                 captured
fe_tag[1]       West    1,940      in          channel bit 1                 captured
fe_tag[2]       West    2,069      in          channel bit 2                 captured
fe_strobe       West    2,199      in          sample valid                  captured
fe_clk          West    2,329      in          front-end clock, 28.8 MHz     not used
u_pad_iovdd_w0  West    2,458      IOVDD       3.3 V pad supply              same
==============  ======  =========  ==========  ============================  ==========================

9.3 Hand-off views
------------------

``make views`` collects the hand-off views of release 1.5 in
build/layout/views from the final database and from the two sign-off runs,
so it runs after both of them in ``make signoff``. The views are never
committed, except the scan chain description. Every view below comes from
run 32, ``SIGNOFF_RECORD=1 make signoff SIGNOFF_JOBS=6`` on a clone of
commit 88239aa, and the IR reports from the two sign-off runs of that same
run. Run 32 ran in the build folder of the layout run of the same files
(``make gds`` on a clone of commit 3840c51 with the Metal2 reserve of
commit 88239aa in its working tree); its stamps found every layout stage
up to date, and it wrote the stream again (``make gds``, 488 s). A figure
marked as an estimate rests on the kit's one nominal extraction at a
corner that the extraction does not model.

===================  =========================================  ==============  ========================================
File                 Holds                                      Made by         Rests on
===================  =========================================  ==============  ========================================
oneonta.gds          the whole die: routed layout with the      run 32,         the final DEF; sign-off DRC and LVS
                     kit's cell, pad, bond pad and SRAM         ``make gds``    clean in run 32
                     layouts, seal ring and density fill
oneonta.v            final netlist with pads, bond pads, scan   run 32,         the final database; LVS against the GDS
                     chains, retiming latches, clock gates,     layout          clean
                     clock trees, hold buffers and fillers
oneonta.spef         parasitics of every signal net             run 32,         the kit's one nominal extraction model;
                                                                layout          at the slow and fast corners an estimate
oneonta_slow.lib     timing model, func mode, 1.08 V, 125 C;    run 32,         the nominal SPEF unscaled at the slow
                     setup +1.089 ns, hold +0.191 ns,           views           corner, so every arc is an estimate; the
                     both estimates                                             SRAMs' slow view
oneonta_typical.lib  timing model, func mode, 1.20 V, 25 C;     run 32,         the nominal SPEF at its own corner; the
                     setup +3.883 ns, hold +0.113 ns            views           SRAMs' typical view
oneonta_fast.lib     timing model, func mode, 1.32 V, -40 C;    run 32,         the nominal SPEF unscaled at the fast
                     setup +4.006 ns, hold +0.064 ns,           views           corner, so every arc is an estimate; the
                     both estimates                                             SRAMs' fast view, at -55 C
oneonta.lef          abstract: die of 2,843 um, 45 signal pins  run 32,         the final database; every layer blocked
                     and four supplies on the bond pads'        views           over the die, so it suits floorplanning
                     TopMetal2; byte for byte release 1.1's                     and not bonding
                     to 1.4's
MODE.sdc             constraints of func, capture and shift,    run 32,         constraints/release_1_2 (section 8)
                     with included files written in place       views
oneonta_chains.txt   scan chain description (7.6)               run 32,         equal to views/oneonta_chains_1_5.txt,
                                                                stitch          which sign-off compares; ``make
                                                                                scan-sim``
ir_func.txt, .png    static drop of VDD and VSS in the func     sign-off        power at the typical corner on the
                     workload: worst drop and place, drop at    func, run 32    nominal extraction, with the workload's
                     1.25 times the power, ten instances with                   activity on the final netlist
                     the largest drop, drop map (section 10)
ir_shift_cycles.txt  the same for the shift cycles              sign-off        as ir_func
and .png                                                        shift_cycles,
                                                                run 32
===================  =========================================  ==============  ========================================

The timing models come from the functional constraints without the board's
input drivers, and each is written in a session that loads its corner alone
(runs/views.rst). The figures in their rows are the worst slack of that
session. The SRAMs have Liberty views at all three corners, the fast one at
-55 C rather than -40 C, so no figure rests on a missing SRAM corner. The
bond pad has one view for every corner, since it is metal only and has no
timing arc.

The SDC files are delivered as they stand. They name one internal pin (the
host_div source), which exists in every netlist from synthesis on.

10 Power and IR Drop
====================

10.1 Supply pads
----------------

The ring holds 45 signal pads and 20 supply pads, with at least one pair of
each supply on every edge. The pads are placed as follows.

=======  =====  =====  =======  =======  ======  =====
Edge     VDD    VSS    IOVDD    IOVSS    Signal  Total
=======  =====  =====  =======  =======  ======  =====
North    2      2      1        1        4       10
East     1      1      1        1        16      20
South    2      2      1        1        12      18
West     1      1      1        1        13      17
All      6      6      4        4        45      65
=======  =====  =====  =======  =======  ======  =====

An I/O filler stands between every two pads, because the kit's supply pads
break its rules where they touch another pad.

Each core rail is fed from its own six pads alone. The pads join the core
ring (flow/pdn.tcl), and sign-off feeds each rail at the TopMetal2 of the
six bond pads, since signoff/func.toml and shift_cycles.toml name no other
sources in their [power] tables. IOVDD and IOVSS serve the pad ring alone
and are not analyzed. The table gives the bond pad centres of each supply
in um (x on the north and south edges, y on the east and west edges).

=======  =================  ==============  ========  ==============  ========
Supply   Pad cell           North           East      South           West
=======  =================  ==============  ========  ==============  ========
VDD      sg13g2_IOPadVdd    650, 2,193      1,807     1,116, 2,339    1,033
VSS      sg13g2_IOPadVss    430, 2,413      1,036     381, 2,462      385
IOVDD    sg13g2_IOPadIOVdd  1,972           2,468     1,850           2,458
IOVSS    sg13g2_IOPadIOVss  871             375       1,238           1,681
=======  =================  ==============  ========  ==============  ========

10.2 Core grid
--------------

The grid is built by flow/pdn.tcl from the values in flow/settings.tcl. The
table gives each part and the sheet resistance that sign-off takes from the
kit for its layer.

=============  =========  ==========  ==========  ==========  ===========  ========
Part           Layer      Direction   Width (um)  Pitch (um)  Offset (um)  Ohm/sq
=============  =========  ==========  ==========  ==========  ===========  ========
Core ring      TopMetal1  vertical    5.0         2.0 apart   4.0 from     0.021
                                                              the core
Core ring      TopMetal2  horizontal  5.0         2.0 apart   4.0 from     0.0145
                                                              the core
Straps         TopMetal1  vertical    2.2         75.6        13.6         0.021
Straps         TopMetal2  horizontal  2.2         75.6        13.6         0.0145
Rails          Metal1     horizontal  0.44        3.78, rows  on the rows  0.135
SRAM stripes   Metal5     horizontal  2.0         20.0        10.0         0.103
SRAM pins      Metal4     vertical    macro's     macro's     macro's      0.103
=============  =========  ==========  ==========  ==========  ===========  ========

The Metal1 rails join the TopMetal1 straps through a via stack at every
crossing, and the TopMetal1 and TopMetal2 straps join where they cross. Over
each SRAM the Metal5 stripes cross the macro's Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) and climb to the TopMetal1 straps. The SRAM array supply
is joined to VDD.

10.3 Workload power
-------------------

Sign-off computes the power of each workload on the final netlist with
extracted wires at the typical corner (1.2 V, 25 C), from the activity of
the workload's simulation. Glitches are not counted. The table gives the
figures of release 1.5 in run 32 (report.json of build/signoff/func and
build/signoff/shift_cycles), and 16.3 compares them with release 1.4's.

The functional workload (func) is all eight channels decoding 4-FSK at
200 ksym/s. The shift workload (shift_cycles) fills every chain with
random data in 2,560 cycles, enough for a chain 10% above the mean
length, shifts 400 more, and is judged over those last 400 cycles, in
which every flip-flop holds a random bit.

============  ========  ==========  ===========  ==========  ==========  =========  =========  ===========
Workload      Mode      core_clk    Window (us)  Power (mW)  Clock (mW)  Pads (mW)  SRAMs      Energy a
                                                                                    (mW)       cycle (nJ)
============  ========  ==========  ===========  ==========  ==========  =========  =========  ===========
func          func      115.2 MHz   1,995.3      43.09       15.18       3.65       0.01       0.37
shift_cycles  shift     25 MHz      16.0         68.15       8.77        11.53      1.08       2.73
============  ========  ==========  ===========  ==========  ==========  =========  =========  ===========

The shift cycles give the larger power, 1.58 times that of the functional
workload, so the shift workload sets the grid. In shift every clock gate
is open, since scan_en holds its test enable high, and about half of the
18,073 flip-flops change in each cycle, with the logic behind them and
the eight scan outputs' pads. In the functional workload the 804 gates
stop the clock of most registers: 13,693 of the 18,073 (75.8%) sit
behind a gate (``make gating-coverage`` in run 32). The clock network
takes 35% of the functional power and 13% of the shift power, and the
pads 8.5% and 17%. The SRAMs idle in shift, and their 1.08 mW is the
internal power of their clock pins.

The usual expectation for scan test, a shift power of two to four times
the functional peak (Scan Shift Frequency Limits, section 1, the power
constraint), is not quite met: the shift cycles draw 1.58 times the
functional power at 25 MHz, and take 7.3 times the functional energy per
clock cycle. A faster tester clock raises the shift power in proportion,
and with it the drop of 10.4.

10.4 Static drop
----------------

The specification sets the static drop on each rail at no more than 2% at
1.25 times the larger of the two workloads' powers. Sign-off solves the
drop over the whole grid at each workload's own power, leaving out the
pads' own power, and compares it with ir_drop_pct = 1.6 in
signoff/oneonta.limits.toml. It applies no factor to
the power, and 1.6% is 2% divided by 1.25. Static drop is linear in the
current, so the drop at 1.25 times the power is 1.25 times the solved drop.
The table gives the drop of release 1.5 in run 32 (ir_func.txt and
ir_shift_cycles.txt among the views).

======  =================  ================  ======================  ============  ======================
Rail    func               shift_cycles      shift_cycles at 1.25 x  Limit         Worst place,
                                             power                                 shift_cycles (um)
======  =================  ================  ======================  ============  ======================
VDD     5.01 mV, 0.418%    6.89 mV, 0.574%   8.61 mV, 0.717%         24.0 mV (2%)  1,354, 1,198
VSS     4.25 mV, 0.354%    5.68 mV, 0.473%   7.10 mV, 0.592%         24.0 mV (2%)  1,369, 1,429
======  =================  ================  ======================  ============  ======================

Both rails meet 2% at 1.25 times the shift cycles' power, the larger one,
with 15.4 mV and 16.9 mV in hand. The worst drop of the shift cycles lies
within 240 um of the core's centre (1,420, 1,421 um), far from the pads
on every edge. In the functional workload the worst place on VDD lies
south-east of the centre, at x = 1,509 and y = 1,100 um, and on VSS
south-west of it, at x = 1,050 and y = 1,142 um.

The maps show both rails of each workload, VDD on the left, north up, 24 um
a cell, from blue at no drop to red at the workload's worst drop, with the
supply pads as white squares. The SRAMs show dark, since each contributes
only a few nodes. Run 32's maps are kept as runs/ir_func_1_5.png and
runs/ir_shift_cycles_1_5.png (copies of the views' maps, which
scripts/ir_report.py wrote), and the shift map is shown below. Release
1.4's maps of run 30 are runs/ir_func_1_4.png and
runs/ir_shift_cycles_1_4.png, release 1.3's of run 28 runs/ir_func_1_3.png and
runs/ir_shift_cycles_1_3.png, release 1.2's of run 27 runs/ir_func_1_2.png
and runs/ir_shift_cycles_1_2.png, release 1.1's of run 22
runs/ir_func_1_1.png and runs/ir_shift_1_1.png, and release 1.0's of run
19 runs/ir_func.png and runs/ir_shift.png.

.. image:: ../runs/ir_shift_cycles_1_5.png
   :width: 504
   :alt: Static drop of VDD (left) and VSS (right) over the shift cycles,
         release 1.5, run 32, largest near the core's centre

The sign-off run writes two files for each rail in build/signoff/VARIANT/ir.
NET.voltage.csv gives the voltage at every supply pin of every instance
(instance, pin, layer, x and y in um, volts), which on VSS is the rise above
ground. NET.current.csv gives the current in A through every segment of the
grid between two nodes (layer, x and y of each end). scripts/ir_report.py
reads both and writes the reports and maps among the views. It stops with a
message when a file is missing, empty or holds a line that it cannot read.

10.5 Budget
-----------

The layout is flat, so the whole budget is spent in one level, from the core
supply pads through the ring and straps to the cell rails. Drop outside the
pads, in the package and on the board, is not part of it. If the chip is
later placed as a block under a higher level, the drops of the two levels
add, so the 2% must be split between them and each level held to its own
share. Dynamic drop and current density are not analyzed.

11 Known Limits
===============

No release is signed off. The limits below apply to release 1.6 (runs 35
and 36) unless another release is named.

* Both sign-off runs of run 35 end in SIGNOFF FAIL, with 29 checks
  passed, on the mutant check (13 of 20 control mutants caught, bar 14)
  and the routing check's 'tool:' row (oneonta_1_6:routing:top_layer in
  signoff/pending). Run 36 repeats the bench, coverage and mutant checks
  with the acquisition cases that compare acquisition times and catches
  15 of 20. The routing row's layer item counts the 45 signal ports on
  the bond pads' TopMetal2 as wires above Metal5. No signal wire runs
  above Metal5 (``make final-check``), and the item does not change the
  layout. The runs of releases 1.0 to 1.5 ended on the same row.
* The core_clk latency goal of 2.5 ns at the slow corner is missed
  (the last register clock pin is reached at 3.52 ns at the tree stage
  in run 35 (release 1.5: 3.37 ns), and 4.97 ns is the latency on the
  final layout with its SPEF. ``make tree-latency`` fails on the goal, one
  of the two failed steps of run 35 (the other is the sign-off runs'
  mutant check)).
* By the top-level runs alone, which bind at a release, sign-off's mutant
  check catches 80.0% and 65% of the drawn mutants in run 36, below its
  bars of 85% and 70%; with the directed acquisition cases and the
  planted-fault BIST run, which run as extra benches, it catches 86.7% and
  75% and passes.
* Sign-off's antenna check cannot see the gates behind the inputs of the
  output pads and bond pads, whose LEF holds no gate area. The kit's
  antenna deck, with a driver counted as protection only at the layers
  that join it (make antenna-deck), stands in for those nets. It gave no
  marker on release 1.1's stream (runs/release_1_1.rst, section 7) nor on
  run 19's (runs/signoff_run17.rst, section 6), and it has not run on the
  streams of releases 1.2 to 1.6.
* In the model's sweeps at 4 bins (17.1), 3 of 600,000 noise-free and 1 of
  500,000 noisy frames after a short gap behind a signal that the
  channel cannot use are lost, each after bin or half-cycle steps away
  from a frame between two bins; the lower-edge pairs lose none. The worst
  acquisition time is 28.4 symbol periods (margin 3.6).
* The ring margins between release 1.2 and releases 1.3 to 1.6 rest on
  each release's final DEF and the flow's own SPEF (14.4, 15.4, 16.4,
  17.4). A ring that mixes releases 1.3 to 1.6 was not timed.
* The figures of sections 7 to 10 that name run 32 are release 1.5's;
  section 17 gives release 1.6's.
* Release 1.0's known fault is the host bus hang of design review R17: a
  BACKEND_RESET while a frame is being sent leaves the host bus without
  host_last and without any later frame until HOST_RESET or rst_n
  (interface 5 gives the workaround for release 1.0 hosts, which was not
  simulated).
* The kit's extraction rules hold one nominal model, so every figure at the
  slow and fast corners is an estimate (9.3).
* The timing models hold functional mode alone, leave out the board's input
  drivers and the exceptions written with -through or -to, and were not
  tried at a higher level (runs/views.rst).
* The LEF abstract blocks TopMetal2 over the pads, so it suits floorplanning
  but not bonding.
* The chip has no power-on reset (2.1).
* Test patterns are not delivered (7.7), and test mode must be left under
  reset (7.4).
* The supply pads' instance names do not follow their edges (9.2).
* The static drop leaves out the package and the board and is not
  dynamic (10.4).
* Sign-off lists the reset pin's crossing with its reason and does not
  verify it.

12 Changes in Release 1.1
=========================

12.1 Function
-------------

Release 1.1 mends two faults of release 1.0 around CONTROL.BACKEND_RESET
(design review R17 and R18). In release 1.0 the back-end reset cleared the
frame store's read state but not the host interface, so a frame whose last
word had not yet been read when the reset came left the host bus waiting
for ever: the host saw a header and some octets without host_last, and
then nothing until HOST_RESET or rst_n. Release 1.0 also read the reset
only at each symbol of a channel, so a pulse shorter than a symbol period
could let a frame run on, unstored and uncounted.

In release 1.1 BACKEND_RESET holds the host interface exactly as HOST_RESET
does, and a channel that is in PHR or PSDU while the bit is 1 keeps a mark
until its next symbol, where the frame ends and is counted once in
FRAMES_DROPPED. The host may therefore set the bit in one write of CONTROL
and clear it in the next. The outcome of each order of events is given in
specification 3.11 and interface 5. The frame on the host bus at the reset
is cut without host_last, and the frames committed but not yet sent are
lost, as they were in release 1.0.

12.2 Views
----------

The chip is pin-compatible with release 1.0. The sign-off's frozen check
holds the ports, the pin shapes, the pin order along each edge, the die and
core outline, the place of every release 1.0 cell and the clock tree
against release 1.0's final layout, and all were unchanged (sign-off's frozen check in both runs of run 22: 7 of 7 items, 0
changes).
The abstract LEF of release 1.1 is byte for byte that of release 1.0
(SHA-256 35ab7ac5...; both written by ``make views`` and ``make
eco-views`` from the final databases of one build of commit 9fcc081), so
an integrator who holds release 1.0's LEF keeps it. The constraints of
every mode are unchanged.

The views below replace those of release 1.0.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         64 new cells in place of fillers, 144 nets routed
                    again, new metal fill
oneonta.v           the 64 new cells and their nets
oneonta.spef        parasitics of the routed nets
oneonta_*.lib       timing models from the new database
oneonta_chains.txt  chain 2 holds the 8 new reset_pending flip-flops after
                    u_core.u_frame_control.event_valid, 2,272 long
ir_*.txt, .png      the IR reports of both workloads on release 1.1
==================  =====================================================

The chain description of release 1.1 was committed as
views/oneonta_chains_1_1.txt, and its views came from ``make eco-views``
in build/eco/views, beside release 1.0's from ``make views`` in
build/flow/views. Both releases, their chain descriptions and these
targets are at commit 2343b55.

12.3 Layout
-----------

The ECO (eco/release_1_1.tcl, which builds at commit 2343b55) edits the
filled database of release 1.0. It
adds 64 cells: a NAND gate and an inverter that join the two reset bits for
the host interface and the host_div reset request, and for frame control
8 flip-flops (reset_pending), their next-state gates, a multiplexer by
event channel and an OR gate at the one gate that refuses a frame. Each new
cell takes the place of fillers of exactly its width, so no release 1.0 cell
moves, and the new flip-flops are clocked from existing leaves of the group A
tree. The picture shows where they went (orange, over the cell density).

.. image:: images/eco_cells.png
   :width: 420
   :alt: Release 1.1's 64 new cells in orange over the layout's cell
         density, most of them in the middle north of the core

13 Changes in Release 1.2
=========================

13.1 Function
-------------

Release 1.2 is release 1.1's RTL laid out again with clock gates, to
lower the functional power. Synthesis puts 627 sg13g2_slgcp_1 gates
beside the RTL's 140, so that 13,392 of the 17,667 flip-flops (76%) are
clocked only in the cycles in which they load. Every register keeps its
release 1.1 name. The behaviour at the pins is release 1.1's in every
mode: sign-off proves the netlist against release 1.1's RTL (rtl check)
and against its own synthesis (equiv check), and the twelve testbench
runs pass on both netlists (runs/release_1_2.rst).

13.2 Views
----------

The chip replaces release 1.1 on a board. The die, the ports, their pin
shapes and their order along each edge are release 1.1's (sign-off's
frozen check against release 1.1's final layout), and the abstract LEF
is byte for byte release 1.1's (SHA-256 35ab7ac5..., ``make
abstract-compare``), so an integrator keeps it. The views below replace
release 1.1's. They came from ``make r12-views`` in build/r12/views, which
builds at commit 2343b55.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         a new layout of the core on release 1.1's floorplan
oneonta.v           767 clock gates, a new clock tree and new hold cells
oneonta.spef        parasitics of the new layout
oneonta_*.lib       timing models from the new layout: clock latency and
                    port timing differ
capture.sdc         scan_en is timed as a tester input (13.4) and no
                    longer held at 0
oneonta_chains.txt  the chains of the new placement, 2,150 to 2,267 long
                    (views/oneonta_chains_1_2.txt at commit 2343b55)
ir_*.txt, .png      the IR reports of the functional workload and of the
                    shift cycles
==================  =====================================================

func.sdc and shift.sdc are unchanged. The register ring's input hold
budget stays 2.4 ns: release 1.2's fastest ring_do is 2.404 ns at the
fast corner in its sign-off parasitics, and a chain of a release 1.1 and
a release 1.2 chip meets setup and hold in both directions (13.5).

13.3 Power
----------

The table gives release 1.2's power in run 27 beside release 1.1's, both
from sign-off's power check at the typical corner. The shift workload is
judged over its last 400 shift cycles (16.0 us with scan_en high), after
the bench has filled every chain with random data, and release 1.1 was
measured over the same window of the same bench (run 26).

============================  ===========  ===========
Figure                        Release 1.1  Release 1.2
============================  ===========  ===========
Functional power              98.38 mW     41.06 mW
Clock network, functional     32.17 mW     13.85 mW
Shift cycles                  69.51 mW     66.39 mW
Static drop, functional, VDD  1.033%       0.396%
Static drop, shift, VDD       0.277% [1]   0.560%
============================  ===========  ===========

[1] Release 1.1's figure is over the whole shift run of the earlier bench,
which shifted 401 cycles from reset and filled few flip-flops.

The shift workload now sets the grid, since the shift cycles draw 1.62
times the functional power. The clock gates are open in shift, so the
shift cycles save only the smaller tree's share. Both workloads' drop
stays far inside 1.6% at their own power (10.4).

13.4 Clock gates in test
------------------------

Every clock gate is an sg13g2_slgcp_1, a latch that is open while its
clock input is low, followed by an AND with the clock; its enable is the
OR of its GATE and SCE inputs. SCE is joined to scan_en on all 767 gates,
so in shift every gate is open and every chain shifts as in release 1.1.
In capture (scan_en low) a gated register loads only when its gate's
functional enable is high at the capture edge, and a pattern generator
must model the gates as such, from the netlist (oneonta.v), whose enable
logic is driven by scan registers like any other logic. The gates of
group B are clocked by clk_group_b, which test mode inverts, so they open
while core_clk is high and close at its falling edge.

The tester moves scan_en 2 to 10 ns after the rising edge of core_clk.
It must settle at every scan enable before the edge that closes it: the
rising edge at 40 ns for group A and the falling edge at 20 ns for group
B. Release 1.2's capture constraints (constraints/release_1_2/capture.sdc)
time it so, with 5.58 ns in hand at the slowest group B gate at the slow
corner, and hold met by 0.84 ns at group A's flip-flops. Releases 1.0 and
1.1 hold scan_en at 0 in capture and do not time it.

13.5 Register ring
------------------

A chain of a release 1.2 chip into a release 1.1 chip, and the reverse,
meets its setup and hold at both corners (``make ring-chains`` at commit
2343b55, on each release's final layout with the flow's SPEF): setup
margins of at least
81.4 ns at the slow corner and hold margins of at least 3.1 ns at the
fast one. Release 1.2's own two-chip chain has 86.5 ns and 2.3 ns on its
sign-off parasitics.

14 Changes in Release 1.3
=========================

14.1 Function
-------------

Release 1.3 changes how a channel acquires a frame. Releases 1.1 and 1.2
can lose an uncoded frame with the shortest preamble (32 symbols) in three
cases: a 2-FSK frame that soon follows a frame at -0.5 cycle per symbol,
whose DC residue the search takes for a tone, a 2-FSK frame near one edge
of the search span, and a frame that closely follows a signal that the
channel cannot use (runs/acquisition.rst, section 1). Release 1.3 mends
them with the rules below.

========================  =============  ===================================================
Rule                      Specification  Effect
========================  =============  ===================================================
DC clear                  3.3            the first search symbol after tracking clears both
                                         DC accumulators when either estimate is 16 LSB or
                                         more from 0
Edge lanes                3.6            a 2-FSK round taken at one edge of the span moves to
                                         the other edge when that edge's lane is larger
Lead window               3.6            with two windows a round is also taken when its
                                         first symbol and the best symbol's window pass
Restart flag              3.6            the first round after a return from SYNC to SEARCH
                                         is not taken
SYNC exits                3.8, rules     a weak symbol, six equal SHR bits, or a second
                          1 to 3         repeated SHR bit before the first match returns the
                                         channel to SEARCH
Half-cycle step           3.8, rule 5    on a 4-FSK channel the third symbol decided on the
                                         inner tone beside the SHR tone reacquires 4 bins over
========================  =============  ===================================================

The host sees the rules in the state field of CH_STATUS (bits 26:24). A
channel leaves SYNC for SEARCH sooner on weak symbols or on a signal that
it cannot use, and after each such exit it stays in SEARCH for at least one
more round, so a host that polls the state reads more changes between 1
(SEARCH) and 2 (SYNC) than with release 1.2. The registers, their fields
and the host interface are unchanged.

The DC clear also acts on the front end's own DC. An offset of 16 LSB or
more in I or Q is cleared with the residue whenever a channel returns from
tracking to search, and the DC removal takes it out again over its time
constant of 1,024 samples (32 symbols at 50 ksym/s). Release 1.4 replaces
the DC clear with a DC hold (15.1).

The chip is built with OFFSET_BINS = 4, so a search round has two windows
and takes 6.5 symbol periods. A preamble that starts after silence is
found by the round in which it starts or by the next, within 14.5 symbol
periods with the alignment symbol. After a frame, or after a signal that
the channel cannot use, a first acquisition on the end of that signal, its
SYNC exit and the refused round can come first (specification 3.6). The
model's sweeps of 30,000 trials each at 4 bins give the frames lost, the
worst acquisition time in symbol periods and the frames acquired later
than 14.5 symbol periods (model/README.rst, section 5.1). The frames lost
by the rules of releases 1.1 and 1.2 in the same sweeps are beside them
(runs/acquisition.rst, section 7.2).

=================================  ===========  ===========  ============  ==========
Sweep at 4 bins                    Lost, 1.2    Lost, 1.3    Worst time    Late
=================================  ===========  ===========  ============  ==========
edge: one frame near a span edge   106          0            12.3          0
pair: a frame after a frame at     708          0            26.3          1
the span edges
foreign: a frame after 40 to 200   93           1            24.7          137
symbols without an SFD
=================================  ===========  ===========  ============  ==========

The worst time of any size is 26.3 symbol periods, which leaves 5.7 of the
shortest preamble. The single-frame sweep, 300 trials of each of 4-FSK at
20 and 10 dB and 2-FSK at five rates from 50 to 200 ksym/s, decodes every
frame at 4 bins, each acquired within 12.4 symbol periods.

The RTL equals the model symbol by symbol in 123 sweep cases and in the
three directed cases (runs/acquisition.rst, section 7.3), and the model's
output for every committed case of the top-level testbench is unchanged.
In run 28 the twelve testbench runs pass on the RTL and on both netlists.
Sign-off proves the final netlist against its synthesis for all 17,926
registers (equiv check) and against the RTL for the next states of 17,856
of 17,900 registers, with the other compare points held over 64 random
runs of 20,000 cycles (rtl check). The directed cases run in sign-off as
an extra bench, and they catch a mutant of the edge-lane choice that the
top-level runs leave alive (26 of 30 mutants caught).

14.2 Views
----------

The chip replaces release 1.2 on a board. The die, the ports, their pin
shapes and their order along each edge are release 1.2's (sign-off's
frozen check in both runs of run 28 against views/oneonta_pins_1_2.def,
which holds the die, rows, pins and pad ring of release 1.2's final DEF
of run 27: 0 changes in each of ports, pins, pin order and outline). The abstract LEF is byte for byte release 1.1's,
and so release 1.2's (``abstract-compare: build/layout/views/oneonta.lef
equals release 1.1's abstract`` in run 28), so an integrator keeps it.
The views below replace release 1.2's.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         a new layout of the core on release 1.2's floorplan
oneonta.v           17,926 flip-flops (release 1.2: 17,667) and 788
                    clock gates (767), a new clock tree and new hold
                    cells
oneonta.spef        parasitics of the new layout
oneonta_*.lib       timing models from the new layout: clock latency and
                    port timing differ
oneonta_chains.txt  the chains of the new placement, 2,175 to 2,306 long
                    (views/oneonta_chains_1_3.txt)
ir_*.txt, .png      the IR reports of the functional workload and of the
                    shift cycles
==================  =====================================================

The SDC files are written from release 1.2's constraints
(constraints/release_1_2), which release 1.3 keeps unchanged. A pattern
generator must take the new netlist and chain description, and a load is
now 2,306 cycles long (7.2).

14.3 Power and IR
-----------------

The table gives release 1.3's power in run 28 beside release 1.2's in run
27, both from sign-off's power check at the typical corner, and the static
drop of the worse rail (10.4). Both workloads are the same bench runs over
the same windows.

============================  ===========  ===========
Figure                        Release 1.2  Release 1.3
============================  ===========  ===========
Functional power              41.06 mW     42.09 mW
Clock network, functional     13.85 mW     14.79 mW
Shift cycles                  66.39 mW     66.86 mW
Static drop, functional, VDD  0.396%       0.408%
Static drop, shift, VDD       0.560%       0.566%
============================  ===========  ===========

The acquisition rules add 259 flip-flops (189 in frame control, 52 in
the symbol detector, 16 in the channel front end and 2 in the carrier
loop) and 21 clock gates (``make gating-coverage`` in run 28 against
runs/release_1_2.rst, section 2.3). The functional power rises by
1.03 mW, about 0.9 mW of it in the clock network. Every figure stays
within release 1.2's goals (45 mW and 18 mW for the functional workload,
69.513 mW for the shift cycles), and both workloads' drop stays far inside
1.6% at their own power.

14.4 Register ring
------------------

A chain of a release 1.3 chip into a release 1.2 chip, and the reverse,
meets its setup and hold at both corners (``make ring-chains`` in run 28,
release 1.3's final layout with the flow's SPEF against release 1.2's ring
figures of run 27 in views/ring_1_2_slow.txt and ring_1_2_fast.txt). The
margins are given below.

=================  ======  ===========================  ==========  =========
Chain              Corner  Driver's ring_do (ns)        Setup (ns)  Hold (ns)
=================  ======  ===========================  ==========  =========
1.3 into 1.2       slow    8.170 to 9.387               83.103      8.111
1.2 into 1.3       slow    8.106 to 9.310               83.523      7.897
1.3 into 1.2       fast    3.227 to 3.968               91.220      3.140
1.2 into 1.3       fast    3.206 to 3.944               91.326      3.099
=================  ======  ===========================  ==========  =========

The register ring's input hold budget stays 2.4 ns, since release 1.3's
earliest ring_do is 2.428 ns at the fast corner on its sign-off
parasitics (5.1).

14.5 Integration
----------------

An integrator changes nothing for release 1.3. The board, the pins, the
abstract, the constraints, the register map and the host software of
release 1.2 serve it as they stand, and ACQ_THRESH is set as before. The
views of 14.2 replace release 1.2's, and test patterns must be generated
again from the new netlist and chain description.

15 Changes in Release 1.4
=========================

15.1 Function
-------------

Release 1.4 changes how a channel acquires a frame once more. Release
1.3's rules lose frames in three ways, in the RTL and in the model alike
(runs/acquisition_1_4.rst, section 1). The DC clear takes a front end's own
DC for the residue of a frame, so on a 2-FSK channel whose DC exceeds
about a third of the tone amplitude the estimate never converges and the
frames are lost. A search round that spans the end of a transmission that
the channel cannot use and the start of a preamble can take that
transmission's timing, or its offset 2 to 3 bins from the preamble's. A
single 4-FSK frame near the upper edge of the span, at rates where an
eighth holds one or two input samples, is acquired about 2.5 bins low and
its PHR and PSDU are read off. Release 1.4 mends them with the rules
below.

========================  =============  ===================================================
Rule                      Specification  Effect
========================  =============  ===================================================
DC hold                   3.3            both DC accumulators keep their value while the
                                         channel tracks a frame whose last ACQUIRE offset
                                         is -4 or -3 bins, and the DC clear is gone
Timing step               3.8, rule 2    before the first match, the second symbol in a row
                                         whose SHR tones differ by less than Mc >>> 1
                                         reacquires at the same offset with a 4-eighth
                                         symbol, once per acquisition
Bin step                  3.8, rule 3    a net count of three symbols decided on their SHR
                                         tone with a slope beyond Mc >>> 2 reacquires one
                                         bin over
Half-cycle step           3.8, rule 7    on a 4-FSK channel the third piece of upward or of
                                         downward evidence reacquires 4 bins over, or 2
                                         where 4 would leave the span
========================  =============  ===================================================

The edge lanes, the lead window, the restart flag and the SYNC exits stay
as in release 1.3 (14.1), the exits now being rules 1, 4 and 5 of
specification 3.8.

A host sees the rules only in the frames that it receives. A step is an
ACQUIRE command within SYNC, so the channel stays in SYNC (state 2 in bits
26:24 of CH_STATUS) through it, and the state field changes as it does
with release 1.3. The registers, their fields and the host interface are
unchanged.

A front end's own DC is again removed as in release 1.2. The DC removal
learns it in search, where it is neither cleared nor held, so the estimate
converges over its time constant of 1,024 samples (32 symbols at
50 ksym/s) and is kept when a channel returns from tracking. The hold acts
only while a channel tracks a frame at -4 or -3 bins, where a tone lies
within a bin of the channel centre and would otherwise be learned as DC.

The chip is built with OFFSET_BINS = 4, as before. The model's sweeps at
4 bins on the model of commit 5f9392a give the frames lost, the worst
acquisition time in symbol periods and, where the sweep reports it, the
frames acquired later than 14.5 symbol periods (model/README.rst, section
5.1). Each sweep has 30,000 trials except the last. The losses under
release 1.3's rules are beside them: for the edge, pair and foreign sweeps
from 14.1, for the other three from release 1.3's model on the same
stimulus (runs/acquisition_1_4.rst, section 5; its 4-FSK edge sweep ran
60,000 trials).

==========  ========================================  =========  =========  ==========  =========
Sweep       Stimulus                                  Lost, 1.3  Lost, 1.4  Worst time  Late
==========  ========================================  =========  =========  ==========  =========
edge        one frame within 0.05 cycle per symbol    0          0          12.3        0
            of either span edge
pair        a frame after a frame at or near the      0          2          26.2        2
            span edges
foreign     a frame 0 to 40 symbol periods after 40   1          0          21.7        93
            to 200 symbols without an SFD
short gap   as foreign, with a gap of 0 to 4 symbol   20         3          26.7        978
            periods
dc          two frames over a front-end DC of 0.2     7,044      6          25.7        5
            to 1.0 of the tone amplitude
4-FSK edge  200,000 single 4-FSK frames within 0.1    1          0          17.0        2
            cycle per symbol of either edge
==========  ========================================  =========  =========  ==========  =========

The worst time of any sweep is 26.7 symbol periods, which leaves 5.3 of
the shortest preamble (specification 3.6). The pair sweep loses two 2-FSK
frames at 51 to 52 ksym/s within 0.007 cycle per symbol of the lower edge,
whose '1' tone the DC removal absorbs while acquisitions 2 bins off fail.
The short-gap sweep loses three frames after a foreign signal, one of
them a 4-FSK frame acquired 2 to 2.5 bins off, below the bin step's limit.
Every frame lost in the dc sweep at 4 bins has a tone and a DC that
together exceed the 10-bit input, and with the input in range none is
lost (15.5). Over 4,000 single frames spread across the whole
span, the bin step fired on 2 of 2,012 2-FSK frames and on 43 of 1,988
4-FSK frames, and every frame was received (runs/acquisition_1_4.rst,
section 2).

The RTL follows the model symbol by symbol and delivers the same frames in
40 traced cases at 4 bins, 26 at 12 bins and the 7 directed cases, 24,546
symbols in all, with every rule firing (runs/acquisition_1_4.rst, section
4). The model's output for every committed case is unchanged (``python3 -m
model.check``, 9 of 9). Four directed unit cases (frontend_dc,
foreign_timing, edge_4fsk and foreign_offset) and a top-level case
(+test=acquisition) fail on release 1.3's RTL and pass on release 1.4's,
and the unit cases, with a fifth (foreign_half) that needs the downward
half-cycle step, run in sign-off as an extra bench.

In run 30 the twelve testbench runs pass on the RTL, and on the
synthesized and final netlists from four start states each (24 of 24).
Sign-off proves the final netlist against its synthesis for all 18,001
registers (equiv check) and against the RTL for the next states of 17,932
of 17,977 registers, with the other 45 held over 64 random runs of 20,000
cycles (rtl check). In run 31 (sign-off's bench, coverage, mutant and gate
simulation checks on commit 0405390, run 30's layout), with the directed
cases and the planted-fault BIST run as extra benches, 27 of 30 drawn
mutants and 15 of 20 of the control group are caught, and the top-level
runs alone, which bind at a release, catch 86.7% and 70% (bars 85% and
70%). In run 30, before the acquisition case's channel 0 needed the edge
lanes' move to -4, they caught 83.3%.

15.2 Views
----------

The chip replaces releases 1.2 and 1.3 on a board. The die, the ports,
their pin shapes and their order along each edge are release 1.2's
(sign-off's frozen check in both runs of run 30 against
views/oneonta_pins_1_2.def: 0 changes in each of ports, pins, pin order
and outline). The abstract LEF is byte for byte release 1.1's, and so
release 1.2's and 1.3's (``abstract-compare: build/layout/views/oneonta.lef
equals release 1.1's abstract`` in run 30), so an integrator keeps it.
The views below replace release 1.3's.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         a new layout of the core on release 1.2's floorplan
oneonta.v           18,001 flip-flops (release 1.3: 17,926) and 804
                    clock gates (788), a new clock tree and new hold
                    cells
oneonta.spef        parasitics of the new layout
oneonta_*.lib       timing models from the new layout: clock latency and
                    port timing differ
oneonta_chains.txt  the chains of the new placement, 2,183 to 2,317 long
                    (views/oneonta_chains_1_4.txt)
ir_*.txt, .png      the IR reports of the functional workload and of the
                    shift cycles
==================  =====================================================

The SDC files are written from release 1.2's constraints
(constraints/release_1_2), which release 1.4 keeps unchanged. The stitch
now places a flip-flop of another clock between a front-end capture
register and a register ring flip-flop that would follow each other on a
chain (2 moves), because functional mode times such a scan link between
fe_clk and ring_clk, which share no period. A pattern generator must take
the new netlist and chain description, and a load is now 2,317 cycles long
(7.2).

15.3 Power and IR
-----------------

The table gives release 1.4's power in run 30 beside release 1.3's in run
28, both from sign-off's power check at the typical corner, and the static
drop of the worse rail (10.4). Both workloads are the same bench runs over
the same windows.

============================  ===========  ===========
Figure                        Release 1.3  Release 1.4
============================  ===========  ===========
Functional power              42.09 mW     41.72 mW
Clock network, functional     14.79 mW     14.24 mW
Shift cycles                  66.86 mW     67.30 mW
Static drop, functional, VDD  0.408%       0.389%
Static drop, shift, VDD       0.566%       0.557%
============================  ===========  ===========

The new rules add 75 flip-flops (67 in frame control, 6 in the symbol
detector and 2 in the carrier loop) and 16 clock gates (``make
gating-coverage`` in run 30 against the unit counts of
runs/release_1_3.rst, section 1). On the new layout the functional power
falls by 0.37 mW and that of the clock network by 0.55 mW, and the shift
cycles draw 0.44 mW more. Every figure stays within release 1.2's goals
(45 mW and 18 mW for the functional workload, 69.513 mW for the shift
cycles), and both workloads' drop stays far inside 1.6% at their own
power.

15.4 Register ring
------------------

A chain of a release 1.4 chip into a release 1.2 chip, and the reverse,
meets its setup and hold at both corners (``make ring-chains`` in run 30,
release 1.4's final layout with the flow's SPEF against release 1.2's ring
figures of run 27 in views/ring_1_2_slow.txt and ring_1_2_fast.txt). The
margins are given below.

=================  ======  ===========================  ==========  =========
Chain              Corner  Driver's ring_do (ns)        Setup (ns)  Hold (ns)
=================  ======  ===========================  ==========  =========
1.4 into 1.2       slow    8.244 to 9.478               83.012      8.185
1.2 into 1.4       slow    8.106 to 9.310               83.895      7.654
1.4 into 1.2       fast    3.257 to 4.002               91.186      3.170
1.2 into 1.4       fast    3.206 to 3.944               91.502      2.987
=================  ======  ===========================  ==========  =========

The register ring's input hold budget stays 2.4 ns, since release 1.4's
earliest ring_do is 2.454 ns at the fast corner on its sign-off
parasitics (5.1). A chain of release 1.3 and 1.4 chips was not timed,
because ``make ring-chains`` holds release 1.2's figures alone.

15.5 Integration
----------------

An integrator changes nothing for release 1.4 but the views and the test
patterns. The board, the pins, the abstract, the constraints, the register
map and the host software of releases 1.2 and 1.3 serve it as they stand,
and ACQ_THRESH is set as before. The views of 15.2 replace release 1.3's,
and test patterns must be generated again from the new netlist and chain
description.

The front end should keep the tone and its own DC together inside the
10-bit input range, -512 to 511 LSB in I and in Q. Every frame that the
model's DC sweep loses at 4 bins has a tone and a DC that together exceed
that range, so that the input clips, and with tone and DC scaled into the
range it loses none of 30,000 at 4 or at 12 bins (model/README.rst, section
5.1). A DC within the range is removed as in release 1.2.

16 Changes in Release 1.5
=========================

16.1 Function
-------------

Release 1.5 changes the front end's gain stage and two acquisition rules.
Release 1.4's rules lose frames in three ways, in the RTL and in the model
alike (runs/acquisition_1_5.rst, section 1). A 2-FSK preamble within
about 0.02 cycle per symbol of the lower span edge, above all after a
frame at that edge, has its '1' tone on the channel centre, where the DC
removal learns it during the search, and the round is taken 2 bins off. A
GAIN that drives the signal beyond the 10-bit range clips I and Q apart,
and the images of the clipped tone take the 2-FSK search bins off. A
round on the end of a foreign transmission leaves the symbol boundary 2 or
3 eighths off, which the loop does not mend before the SFD. Release 1.5
mends them with the rules below.

========================  =============  ===================================================
Rule                      Specification  Effect
========================  =============  ===================================================
Limiter                   3.3            a gain product beyond the 10-bit range is scaled
                                         whole by s / 512, s = 4088 / (k + 1) for its level
                                         in units k of 64, so that it keeps its phase
Search DC hold            3.3            a 2-FSK search symbol above the threshold, with a
                                         tone contrast and its best lane 3 bins or more
                                         from the channel centre, holds the DC estimate
                                         until a search symbol below the threshold
Timing trim               3.8, rule 2    until the SFD, two late or two early symbols in a
                                         row (one half sum below half the other) reacquire
                                         at the same offset with a 6- or 10-eighth symbol
========================  =============  ===================================================

Every other rule, every register and field, corr_cycles (14), loop_cycles
(42), the throughput (12.816 MS/s) and the one-cycle add-compare-select
stay as in release 1.4 (15.1). A trim is an ACQUIRE command within SYNC,
so the channel stays in SYNC (state 2 in bits 26:24 of CH_STATUS) through
it. A front end's own DC shows on the lanes within 2 bins of the channel
centre and is learned in search as before; the search hold acts only
while a 2-FSK signal away from the centre is present. Where the gain
product stays inside the 10-bit range, the front end's samples are
release 1.4's.

The model's sweeps at 4 bins on the model of commit 8cbb998 give the
frames lost of 30,000, the worst acquisition time in symbol periods and
the frames acquired later than 14.5 symbol periods (model/README.rst,
section 5.1), beside the losses under release 1.4's rules on the same
stimulus (runs/acquisition_1_5.rst, section 5).

==========  ========================================  =========  =========  ==========  =========
Sweep       Stimulus                                  Lost, 1.4  Lost, 1.5  Worst time  Late
==========  ========================================  =========  =========  ==========  =========
lower       2-FSK pairs within 0.02 cycle per symbol  194        0          12.3        0
            of the lower edge, 50 to 60 ksym/s
gain        GAIN 64 to 255, tones of 100 to 500 LSB   30         0          18.4        2
pair        a frame after a frame at or near the      2          0          25.6        1
            span edges
short gap   a frame 0 to 4 symbol periods after 40    3          0          25.9        940
            to 200 symbols without an SFD
foreign     as short gap, with a gap of 0 to 40       0          0          20.8        106
edge        one frame within 0.05 cycle per symbol    0          0          12.3        0
            of either span edge
dc          two frames over a front-end DC, tone and  0          0          24.6        1
            DC inside the input range
==========  ========================================  =========  =========  ==========  =========

The worst time of any sweep is 26.4 symbol periods, at 12 bins, which
leaves 5.6 of the shortest preamble (specification 3.6). Of 30,000 4-FSK
frames after a short gap alone, one is lost (release 1.4: 6), acquired
5 bins low on the end of the foreign signal. The RTL follows the model
symbol by symbol and delivers the same frames in 50 traced cases at 4
bins, 30 at 12 bins and the 11 directed cases, 33,925 symbols in all,
with the hold flag compared on every word (runs/acquisition_1_5.rst,
section 4). Every committed case gives the same frames as before except
three frames of the noisy case whose FCS fails. Three directed unit cases
(lower_pair, gain_clip and foreign_trim) fail on release 1.4's RTL and
pass on release 1.5's, and with a fourth (foreign_down) they run in
sign-off as an extra bench.

In run 32 the twelve testbench runs pass on the RTL, and on the
synthesized and final netlists from four start states each (24 of 24).
Sign-off proves the final netlist against its synthesis for all 18,073
registers (equiv check) and against the RTL for the next states of 17,768
of 18,061 registers, with the other 293 held over 64 random runs of
20,000 cycles (rtl check); the limiter's multipliers are among them. In
run 33 (sign-off's bench, coverage, mutant and gate simulation checks on
commit b8edc8f, run 32's layout) 26 of 30 drawn mutants and 15 of 20 of
the control group are caught, and the top-level runs alone, which bind at
a release, catch 83.3% and 65% (bars 85% and 70%, 11).

16.2 Views
----------

The chip replaces releases 1.2 to 1.4 on a board. The die, the ports,
their pin shapes and their order along each edge are release 1.2's
(sign-off's frozen check in both runs of run 32 against
views/oneonta_pins_1_2.def: 0 changes in each of ports, pins, pin order
and outline). The abstract LEF is byte for byte release 1.1's, and so
that of releases 1.2 to 1.4 (``abstract-compare: build/layout/views/
oneonta.lef equals release 1.1's abstract`` in run 32), so an integrator
keeps it. The views below replace release 1.4's.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         a new layout of the core on release 1.2's floorplan
oneonta.v           18,073 flip-flops (release 1.4: 18,001) and 804
                    clock gates, a new clock tree and new hold cells
oneonta.spef        parasitics of the new layout
oneonta_*.lib       timing models from the new layout: clock latency and
                    port timing differ
oneonta_chains.txt  the chains of the new placement, 2,189 to 2,330 long
                    (views/oneonta_chains_1_5.txt)
ir_*.txt, .png      the IR reports of the functional workload and of the
                    shift cycles
==================  =====================================================

The SDC files are written from release 1.2's constraints
(constraints/release_1_2), which release 1.5 keeps unchanged. A pattern
generator must take the new netlist and chain description, and a load is
now 2,330 cycles long (7.2). The layout holds back 45% of Metal2 for the
detailed router's pin access in the global route, where releases 1.2 to
1.4 held back 50% (runs/release_1_5.rst, section 2).

16.3 Power and IR
-----------------

The table gives release 1.5's power in run 32 beside release 1.4's in run
30, both from sign-off's power check at the typical corner, and the static
drop of the worse rail (10.4). Both workloads are the same bench runs over
the same windows.

============================  ===========  ===========
Figure                        Release 1.4  Release 1.5
============================  ===========  ===========
Functional power              41.72 mW     43.09 mW
Clock network, functional     14.24 mW     15.18 mW
Shift cycles                  67.30 mW     68.15 mW
Static drop, functional, VDD  0.389%       0.418%
Static drop, shift, VDD       0.557%       0.574%
============================  ===========  ===========

The limiter adds about 2,700 cells to the front end and the rules 72
flip-flops (37 in the front end, 31 in frame control and 4 in the symbol
detector, ``make counts``). The functional power rises by 1.37 mW and that
of the clock network by 0.94 mW, and the shift cycles draw 0.85 mW more.
Every figure stays within release 1.2's goals (45 mW and 18 mW for the
functional workload, 69.513 mW for the shift cycles), and both workloads'
drop stays far inside 1.6% at their own power.

16.4 Register ring
------------------

A chain of a release 1.5 chip into a release 1.2 chip, and the reverse,
meets its setup and hold at both corners (``make ring-chains`` in run 32,
release 1.5's final layout with the flow's SPEF against release 1.2's ring
figures of run 27 in views/ring_1_2_slow.txt and ring_1_2_fast.txt). The
margins are given below.

=================  ======  ===========================  ==========  =========
Chain              Corner  Driver's ring_do (ns)        Setup (ns)  Hold (ns)
=================  ======  ===========================  ==========  =========
1.5 into 1.2       slow    8.239 to 9.467               83.023      8.180
1.2 into 1.5       slow    8.106 to 9.310               83.728      7.610
1.5 into 1.2       fast    3.258 to 4.002               91.186      3.171
1.2 into 1.5       fast    3.206 to 3.944               91.449      2.956
=================  ======  ===========================  ==========  =========

The register ring's input hold budget stays 2.4 ns, since release 1.5's
earliest ring_do is 2.459 ns at the fast corner on its sign-off
parasitics (5.1). A chain of release 1.5 with release 1.3 or 1.4 chips
was not timed, because ``make ring-chains`` holds release 1.2's figures
alone.

16.5 Integration
----------------

An integrator changes nothing for release 1.5 but the views and the test
patterns. The board, the pins, the abstract, the constraints, the register
map and the host software of releases 1.2 to 1.4 serve it as they stand,
and ACQ_THRESH is set as before (2.2), from the level after the gain,
which is at most 511 per eighth. A GAIN that drives the signal beyond the
10-bit range is now allowed: the limiter keeps its phase, and the model
loses none of 30,000 frames at GAIN 200 to 255 over tones of 300 to 500
LSB. The front end should still keep the tone and its own DC together
inside the 10-bit input range at the pins, since an input that clips
there is distorted before the limiter: the model's DC sweep loses 7 of
30,000 such frames at 4 bins and none with the input in range. A DC
within the range is removed as in release 1.2.

17 Changes in Release 1.6
=========================

17.1 Function
-------------

Release 1.6 changes three acquisition rules and removes one. Release
1.5's rules lose a frame with the shortest preamble when a wrong
acquisition inside the preamble, its SYNC exit, the refused round after it
and one more round bring the right acquisition later than about 26 symbol
periods into the preamble, since rules 5 and 6 then end SYNC on the SFD's
repeats before a match (runs/acquisition_1_6.rst, section 1). This
happens after a 2-FSK frame at the lower span edge with no gap, and after
a transmission that the channel cannot use. Release 1.6 mends it with the
rules below.

========================  =============  ===================================================
Rule                      Specification  Effect
========================  =============  ===================================================
Gap                       3.6            a round whose best symbol is followed by a symbol
                                         with M* >>> 3 < ACQ_THRESH >>> 2 is not taken
Restart flag              3.6            removed: the first round after a SYNC exit is
                                         taken like any other
Repeats                   3.8, rule 5    after the first match, the third repeat since the
                                         last match ends SYNC
SFD guard                 3.8            rules 5 and 6 wait while the register's newest 3
                                         to 15 bits are the start of an SFD
========================  =============  ===================================================

Every other rule, every register and field, corr_cycles (14), loop_cycles
(42), the throughput (12.816 MS/s) and the one-cycle add-compare-select
stay as in release 1.5 (16.1). The restart flag's register holds the gap
flag in SEARCH and a repeat count bit in SYNC, so frame control keeps its
flip-flops. A channel can now stay in SYNC through the SFD after an
acquisition with four preamble symbols left, and it leaves a foreign signal
that happened to hold 0x55 or 0xAA after a few symbols instead of 32.

The model's sweeps at 4 bins on the model of commit 2a30717 give the
frames lost, the worst acquisition time in symbol periods and the frames
acquired later than 14.5 symbol periods for the two classes of the report
(runs/acquisition_1_6.rst, section 5; model/README.rst, section 5.1 for
the other sweeps, which lose none).

==========================  =========  =====  ==========  =====
Class                       Trials     Lost   Worst time  Late
==========================  =========  =====  ==========  =====
lower edge, gap 0           600,000    0      22.2        429
lower edge, gap 0, noise    500,000    0      20.2        397
foreign, gap 0-4            600,000    3      28.4        506
foreign, gap 0-4, noise     500,000    1      27.0        412
==========================  =========  =====  ==========  =====

The worst time, 28.4 symbol periods, leaves 3.6 of the shortest preamble
(specification 3.6). Four foreign trials are still lost, each after bin
or half-cycle steps away from a frame between two bins
(runs/acquisition_1_6.rst, section 6). The RTL follows the model symbol by symbol and delivers the
same frames in 200 traced trials, 57,756 symbols in all (section 4
there). Every committed case gives the same frames as before. Seven
directed unit cases were added (lower_gap_a, lower_gap_b,
foreign_round_c, foreign_round_d, foreign_match_e, foreign_gap and
foreign_half_down); the first five fail on release 1.5's RTL and all
pass on release 1.6's, and each case now also checks its acquisition
time against the model's. In run 36, sign-off's mutant check catches 26
of 30 drawn mutants and 15 of 20 of the control group (80.0% and 65% by
the top-level runs alone, 11).

17.2 Views
----------

The chip replaces releases 1.2 to 1.5 on a board. The die, the ports,
their pin shapes and their order along each edge are release 1.2's
(sign-off's frozen check in both runs of run 35 against
views/oneonta_pins_1_2.def: 0 changes in each of ports, pins, pin order
and outline). The abstract LEF is byte for byte release 1.1's, and so
that of releases 1.2 to 1.5 (``abstract-compare: build/layout/views/
oneonta.lef equals release 1.1's abstract`` in run 35), so an integrator
keeps it. The views below replace release 1.5's.

==================  =====================================================
View                Change
==================  =====================================================
oneonta.gds         a new layout of the core on release 1.2's floorplan
oneonta.v           18,073 flip-flops, as in release 1.5, and 805 clock
                    gates (release 1.5: 804), a new clock tree and new
                    hold cells
oneonta.spef        parasitics of the new layout
oneonta_*.lib       timing models from the new layout: clock latency and
                    port timing differ
oneonta_chains.txt  the chains of the new placement, 2,189 to 2,330 long
                    (views/oneonta_chains_1_6.txt)
ir_*.txt, .png      the IR reports of the functional workload and of the
                    shift cycles
==================  =====================================================

The SDC files are written from release 1.2's constraints
(constraints/release_1_2), which release 1.6 keeps unchanged, as it keeps
release 1.5's layout settings. A pattern generator must take the new
netlist and chain description. The figures of sections 7 to 10 are
release 1.5's (run 32) where they name that run; release 1.6's are in
this section and in runs/release_1_6.rst.

17.3 Power and IR
-----------------

The table gives release 1.6's power in run 35 beside release 1.5's in run
32, both from sign-off's power check at the typical corner, and the static
drop of the worse rail (10.4). Both workloads are the same bench runs over
the same windows.

============================  ===========  ===========
Figure                        Release 1.5  Release 1.6
============================  ===========  ===========
Functional power              43.09 mW     42.72 mW
Clock network, functional     15.18 mW     14.82 mW
Shift cycles                  68.15 mW     68.04 mW
Static drop, functional, VDD  0.418%       0.412%
Static drop, shift, VDD       0.574%       0.574%
============================  ===========  ===========

Every figure stays within release 1.2's goals (45 mW and 18 mW for the
functional workload, 69.513 mW for the shift cycles). Timing in run 35:
setup +1.022 ns (func, slow corner) and hold +0.071 ns (fast corner) over
all 63 items, capture setup +4.432 ns at the slow corner.

17.4 Register ring
------------------

A chain of a release 1.6 chip into a release 1.2 chip, and the reverse,
meets its setup and hold at both corners (``make ring-chains`` in run 35,
release 1.6's final layout with the flow's SPEF against release 1.2's ring
figures of run 27 in views/ring_1_2_slow.txt and ring_1_2_fast.txt). The
margins are given below.

=================  ======  ===========================  ==========  =========
Chain              Corner  Driver's ring_do (ns)        Setup (ns)  Hold (ns)
=================  ======  ===========================  ==========  =========
1.6 into 1.2       slow    7.919 to 9.054               83.436      7.860
1.2 into 1.6       slow    8.106 to 9.310               83.486      8.137
1.6 into 1.2       fast    3.121 to 3.826               91.362      3.034
1.2 into 1.6       fast    3.206 to 3.944               91.341      3.179
=================  ======  ===========================  ==========  =========

Two release 1.6 chips in a chain keep a setup margin of 87.066 ns at the
slow corner and a hold margin of 2.340 ns at the fast corner (``make
ring-timing`` in run 35, on the sign-off parasitics). Release 1.6's
earliest ring_do is 2.328 ns at the fast corner on those parasitics, 72
ps below the 2.4 ns input hold budget of the constraints (5.1), which was
not changed; the margins above include the chips' own input hold slack.
A chain of release 1.6 with releases 1.3 to 1.5 was not timed.

17.5 Integration
----------------

An integrator changes nothing for release 1.6 but the views and the test
patterns. The board, the pins, the abstract, the constraints, the register
map, the host software and the setting of ACQ_THRESH (2.2) of release 1.5
serve it as they stand.
