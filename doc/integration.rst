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
ring_clk        host, to every chip of the ring             tester
ring_frame      host, to every chip of the ring             tester
ring_di         host, or ring_do of the chip before         tester
ring_do         ring_di of the next chip, or the host       tester
VDD, VSS        1.2 V core supply, six pads each            same
IOVDD, IOVSS    3.3 V pad supply, four pads each            same
==============  ==========================================  ==========================

Every signal pad is a 3.3 V I/O cell of the kit. The edge of each pin is
given in interface 1 and the pad order in section 10.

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

host_clk stays low while rst_n is low and keeps running during HOST_RESET.
HOST_RESET drops the frame being sent, while the queued frames stay and are
sent from their header after the reset. The next header is offered from the
third rising edge of host_clk after HOST_RESET ends.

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
45 ns after the rising edge of ring_clk at the pins, which the testbench
does. ring_do changes after the rising edge and is valid 40 ns before the
next one, where the host samples it. Note that between two chained chips
ring_do may arrive up to 60 ns after the edge, while the input budget of the
next chip assumes 45 ns. The budgets do not cover that chip-to-chip path, so
it must be checked at board level.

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
at 0. Bits 23:16 flag frame buffers 0 to 7 and bits 27:24 soft-bit buffers
0 to 3.

A start is accepted only while the host interface, the back end and all
eight channels are held in soft reset. Otherwise it is refused, the test does
not run and REFUSED (bit 4) is set, and the next accepted start clears it.
A start in test mode is also refused. The test overwrites every buffer, but
the stored frames are lost in BACKEND_RESET anyway.

7 Test Modes and Scan
=====================

The scan modes are selected at the pins (specification 6). In both of them
core_clk comes from the tester at 25 MHz and clocks every register,
including those of the fe_clk, ring_clk and host_div domains. The reset
synchronizers are bypassed and the soft resets drop out, so rst_n drives
every asynchronous clear directly and must stay high during shift and
capture. test_mode alone inverts the clock of group B, so scan_en switches no
clock. While scan_en is high every clock gate is open and the SRAMs are
disabled. host_clk carries the clock of group A.

The eight chains are used as follows.

=======  =====  ==========  ===============  =======  =============================
Chain    Group  Scan input  Scan output      Edge     Chain end
=======  =====  ==========  ===============  =======  =============================
0 to 3   A      fe_i[0:3]   host_data[0:3]   rising   last flip-flop
4 to 7   B      fe_i[4:7]   host_data[4:7]   falling  retiming latch on clk_group_b
=======  =====  ==========  ===============  =======  =============================

The retiming latch makes every scan output change after the rising edge of
core_clk. The tester drives inputs between 2 and 10 ns after the rising
edge and strobes outputs from 10 ns before the next one, into 10 pF. No chain
crosses between groups, so the chains hold no lockup latch.

The testbench pulses rst_n in functional mode, then sets test_mode and
scan_en together just after a rising edge of core_clk and shifts. A capture
is a run of core_clk pulses with scan_en low between two shifts. The chip
leaves test mode with test_mode and scan_en low, and must then be reset with
rst_n before functional use.

The flow writes the chain description to build/flow/scan/chains.txt at
``make stitch``. Its first lines give, for each chain, the group, scan input,
scan output, length, retiming latch and lockup latches. Then each chain is
listed from scan input to scan output, one ``flop`` line per flip-flop and a
``latch`` line for the retiming latch. The netlist synthesized from the
present RTL has 17,353 flip-flops, with 2,206 to 2,207 in each group A
chain and 2,131 to 2,132 in each group B chain. One load then takes 2,207
shift cycles (88 us at 25 MHz). The flow does not generate test patterns
yet.

8 Timing Constraints
====================

8.1 Modes and clocks
--------------------

Each mode has its own constraint file: constraints/func.sdc, capture.sdc and
shift.sdc. The two test files set test_mode to 1 and scan_en to 0 or 1 and
read common_test.sdc, and func.sdc sets both pins to 0. Sign-off requires
setup at the slow corner and hold at the slow and fast corners, in every
mode.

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

==========================  =========  ==========  ==================  ==================
Ports                       Mode       Clock       Input (min, max)    Output (min, max)
==========================  =========  ==========  ==================  ==================
fe_strobe, fe_tag, fe_i,    func       fe_clk      2, 15 ns
fe_q
host_ready                  func       host_clk    0, 14 ns
host_data, host_valid,      func       host_clk                        0, 14 ns
host_last
ring_frame, ring_di         func       ring_clk    45, 45 ns
ring_do                     func       ring_clk                        0, 40 ns
every input                 test       core_clk    2, 10 ns
every output                test       core_clk                        0, 10 ns
==========================  =========  ==========  ==================  ==================

8.3 Asynchronous crossings
--------------------------

fe_clk and ring_clk are asynchronous to core_clk, and rst_n to every clock.
Each crossing goes through a two-flip-flop synchronizer. A false path would
leave the wire delay of such a crossing unbounded, so each is given a
maximum delay of one core period instead, measured without clock latency,
and its hold check is removed because the synchronizer takes any arrival.

===================  ===========  =====  ===========================================
Crossing             Max delay    Hold   Reason for the bound
===================  ===========  =====  ===========================================
fe_clk to core_clk   8.68 ns      none   Gray pointer bits reach the other side
and back                                 within one cycle, and a FIFO word settles
                                         before the pointer that announces it
ring_clk to          8.68 ns      none   the request and acknowledge toggles cross
core_clk and back                        while the frame and read data stay held
rst_n to every       8.68 ns      none   the release reaches every domain's
domain                                   synchronizer within one cycle
===================  ===========  =====  ===========================================

In the test modes every register runs on core_clk, so these exceptions are
absent and rst_n is timed as a tester input.

8.4 Status
----------

Timing is checked after placement at the slow corner with ideal clocks. The
clock tree, hold repair and the added delay on the host data paths that
covers their hold at the slow corner (design review R12) are not in the flow
yet.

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

9.2 Hand-off views
------------------

The views are built by make into build/flow and are never committed, except
the scan chain description, whose copy views/oneonta_chains.txt the sign-off
run compares with the one just built. ``make views`` collects the final
views in build/flow/views. The table gives each view and its target.

=================================  ==============================================
View                               Source
=================================  ==============================================
RTL                                rtl/, in the order of design.json
SDC for func, capture and shift    ``make views``, views/MODE.sdc (section 8)
Synthesized netlist                ``make synth``, synth/oneonta.v
Scan chain description             ``make stitch``, scan/chains.txt
Routed netlist                     ``make views``, views/oneonta.v
GDS with seal ring and fill        ``make views``, views/oneonta.gds
LEF abstract                       ``make views``, views/oneonta.lef
Liberty, slow, typical, fast       ``make views``, views/oneonta_CORNER.lib
SPEF                               ``make views``, views/oneonta.spef
Power and IR drop, func and shift  ``make signoff``, build/signoff/VARIANT
=================================  ==============================================

The corners of the Liberty views are those of sign-off: slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with the I/O supply
at 3.0, 3.3 and 3.6 V. Each is written in a session that loads its corner
alone. The kit's extraction rules hold one nominal model, so one SPEF serves
every corner, and sign-off derives its slow and fast wires from it by
scaling the capacitance by 1.12 and 0.88. The SDC files are delivered as
they stand. They name one internal pin (the host_div source), which exists
in every netlist from synthesis on.

10 Supply Pads and IR Drop
==========================

10.1 Pads
---------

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

10.2 Core grid
--------------

The twelve core supply pads feed a ring of 5 um wide TopMetal1 and TopMetal2
around the core, 4 um from its edge. Straps 2.2 um wide at a pitch of
75.6 um run vertically on TopMetal1 and horizontally on TopMetal2, and feed
the 0.44 um Metal1 rails of every row. Over each SRAM, Metal5 stripes 2 um
wide at a pitch of 20 um cross the macro's Metal4 supply pins and climb to
the TopMetal1 straps. The SRAM array supply (VDDARRAY!) is joined to VDD.

10.3 IR-drop budget
-------------------

The static drop on each rail must stay within 2% at 1.25 times the larger of
two powers: random-fill shift at 25 MHz, and eight channels decoding 4-FSK
at 200 ksym/s. At the power of each workload itself that is 1.6% (19.2 mV
of 1.2 V), which is the limit that sign-off applies. Shift toggles about half
of the flip-flops with every clock gate open while the SRAMs stay idle, so
it may be the larger of the two.

The layout is flat, so the whole budget is spent in one level, from the core
supply pads through the ring and straps to the cell rails. Drop outside the
pads, in the package and on the board, is not part of it. If the chip is
later placed as a block under a higher level, the drops of the two levels
add, so the 2% must be split between them and each level held to its own
share. The drop has not been analyzed yet, since it needs
the routed layout and the activity of both workloads.
