==============================
Oneonta-DEMOD Interface
==============================

1 Pins
======

The chip has 45 signal pads and 20 supply pads. All signal pads are 3.3 V I/O
cells of the kit; the host and ring outputs are 16 mA cells.

==============  =====  ====  ======================================================
Pin             Dir    Edge  Function
==============  =====  ====  ======================================================
core_clk        in     N     core clock, 115.2 MHz; 25 MHz in test modes
rst_n           in     N     asynchronous reset, active low
test_mode       in     N     1 selects the scan modes
scan_en         in     N     1 shifts the scan chains (test mode only)
fe_clk          in     W     front-end bus clock, 28.8 MHz
fe_strobe       in     W     sample valid
fe_tag[2:0]     in     W     channel of the sample
fe_i[9:0]       in     W/S   in-phase sample, two's complement; fe_i[7:0] are
                             scan inputs 0 to 7 in test mode; fe_i[9:8] south
fe_q[9:0]       in     S     quadrature sample, two's complement
host_clk        out    E     forwarded host clock, 28.8 MHz
host_data[7:0]  out    E     frame octet; scan outputs 0 to 7 in test mode
host_valid      out    E     host_data holds an octet
host_last       out    E     the octet is a frame's last
host_ready      in     E     the host takes the octet
ring_clk        in     E     ring clock, 10 MHz
ring_frame      in     E     ring frame strobe
ring_di         in     E     ring data in
ring_do         out    E     ring data out, to the next chip or the host
==============  =====  ====  ======================================================

The supply pads are six VDD and six VSS for the core and four IOVDD and four
IOVSS for the pad ring, one pair of each kind per edge at least (the plan's
floorplan, 7.1).

2 Front-End Bus
===============

Samples are taken on the rising edge of fe_clk when fe_strobe is high. The
front end drives fe_i, fe_q, fe_tag and fe_strobe from its own fe_clk edge,
valid from 15 ns after one rising edge to 2 ns after the next, measured at the
pins. The rate, burst and order rules are in the specification (2.2, 2.3).
fe_clk may stop between strobes, once the rising edge after a strobe has
written its sample into the intake FIFO.

Samples are not taken while the intake is in reset. The intake takes the
first strobe that arrives after its reset has been released on fe_clk, which
is the third rising edge of fe_clk after CONTROL.INTAKE_RESET clears in the
core domain or after rst_n rises.

3 Host Bus
==========

host_clk is host_div forwarded through an output pad. host_data, host_valid
and host_last change after the rising edge of host_clk, valid 14 ns before the
next rising edge. An octet moves at a rising edge of host_clk at which
host_valid and host_ready are both high. The host drives host_ready from the
rising edge of host_clk, valid at most 14 ns after it, and the chip samples it
at the next rising edge. host_valid does not wait for
host_ready, and host_data holds while host_valid is high and host_ready low.

A frame is a 3-octet header and the PSDU (specification 3.12). host_last
marks the final octet. A frame is released in the chip only when the host
has taken its last octet, so when the next frame is already committed, its
header follows the last octet after one host_clk cycle with host_valid low.
A frame is being sent from the first cycle in which its header is offered,
whether or not the host has taken an octet. While the host
interface is in reset, host_valid and host_last are low and host_ready is
ignored, and the frame that was being sent is lost. Frames still queued are
sent from their header after HOST_RESET. BACKEND_RESET, which from release
1.1 resets the host interface too, loses them with the frame store (section
5).

4 Register Ring
===============

4.1 Protocol
------------

The ring is a 40-bit shift register clocked by ring_clk. On each rising edge
with ring_frame high it shifts one bit in from ring_di at the bottom and
presents its top bit on ring_do, which changes after the rising edge. Chips
are chained ring_do to ring_di, so the host shifts one 40-bit frame for each
chip, the farthest chip's first, with ring_frame high throughout.

The frame holds, from the first bit sent:

=======  ===============================================
Bits     Field
=======  ===============================================
39       1: write, 0: read
38:32    register address
31:0     write data (ignored on a read)
=======  ===============================================

When ring_frame falls (low at a rising edge after being high), each chip
executes its own frame. A write takes effect in the core within 1 us. A read
loads the register's value into bits 31:0 of the shift register, and the
address and the read bit stay in bits 39:32; the host collects them while it
shifts the next frame. ring_frame must stay low for at least 8 rising edges
of ring_clk between frames, and ring_clk may stop once those 8 edges have
passed. Address 0x7F does nothing, and is used for chips that a frame does
not address.

The ring is reset by rst_n alone. While rst_n is low, ring_do is low and no
frame is executed.

4.2 Registers
-------------

The register file is in the core domain. Registers read as 0 in bits that are
not listed. Addresses that the table does not list read as 0 and ignore
writes. Write-only fields (MONITOR_CLEAR, BIST bit 0) read as 0. Writes to
read-only registers are ignored.

========  ===============  ====  ===========  ===============================================
Address   Name             Type  Reset        Fields
========  ===============  ====  ===========  ===============================================
0x00      ID               R     0x4F4E0001   chip identifier and version
0x01      CONTROL          R/W   0x0000FF07   0 INTAKE_RESET, 1 HOST_RESET, 2 BACKEND_RESET,
                                              15:8 CHANNEL_RESET[7:0]; 1 holds in reset
0x02      BIST             R/W   0            write 1 to bit 0 to start; read: 1 RUNNING,
                                              2 DONE, 3 FAIL, 4 REFUSED, 23:16 frame buffer
                                              0 to 7 failed, 27:24 soft-bit buffer 0 to 3
                                              failed
0x03      SAMPLES_TAKEN    R     0            samples taken into the core, 32-bit, wraps
0x04      SAMPLES_DROPPED  R     0            samples lost at a full FIFO, 16-bit, saturates
0x05      CORR_MAX         R     0            largest correlator latency, cycles
0x06      LOOP_MAX         R     0            largest loop latency, cycles
0x07      MONITOR_CLEAR    W     -            any write clears 0x03 to 0x06
0x08-0B   MODE_TABLE[0:3]  R/W   0            16:0 STEP, 17 FOUR_FSK
0x10+4c   CH_CONFIG[c]     R/W   0x00010000   16:0 STEP, 17 FOUR_FSK, 18 FEC_RSC
0x11+4c   CH_GAIN[c]       R/W   0x00100040   7:0 GAIN, 31:16 ACQ_THRESH
0x12+4c   CH_STATUS[c]     R     0            15:0 FRAMES_DROPPED (saturates),
                                              23:16 PHR_ERRORS (saturates),
                                              26:24 state (0 RESET, 1 SEARCH, 2 SYNC,
                                              3 PHR, 4 PSDU), 27 switched mode
0x7F      NOP              -     -            no operation
========  ===============  ====  ===========  ===============================================

CH_CONFIG resets to 200 ksym/s (STEP = 65,536), 2-FSK and NRNSC. CH_CONFIG is
written only while its channel is held in CHANNEL_RESET.

FEC_RSC selects the code of coded frames: 0 NRNSC without interleaving, 1
RSC with interleaving. A coded frame is recognised by its SFD (specification
3.1).

5 Resets
========

rst_n is asynchronous. It is synchronized into core_clk, fe_clk, ring_clk and
host_div by two-stage reset synchronizers, asserted at once and released on
the second edge of each clock. In test mode the synchronizers are bypassed.

The register ring gives soft resets, each held while its CONTROL bit is 1.
The table says what each reset does and what the other domains see.

===================  ====================================================  ==================================
Reset                Effect                                                Seen by others
===================  ====================================================  ==================================
rst_n                everything; registers to their reset values;          the whole chip
                     CONTROL holds every soft reset
INTAKE_RESET         FIFO emptied, fe_clk side held (samples ignored and   channels see no samples
                     not counted)
CHANNEL_RESET[c]     channel c's front-end, loop, frame control state,     committed frames of channel c
                     its queued symbol, its partial frame (words freed,    are still sent; other channels
                     not counted as a drop); a frame is partial until it   go on
                     is committed, which for a coded frame is after the
                     decoder has finished it; ends a switched setting
BACKEND_RESET        deinterleaver, decoder, back end and frame store:     channels keep demodulating; every
                     every stored frame and descriptor is lost; from       frame in progress during it, or
                     release 1.1 also the host interface and its           whose SFD completes in it, ends
                     host_div registers, as in HOST_RESET; a switched      and counts in FRAMES_DROPPED; the
                     setting stays                                         frame being sent is cut
HOST_RESET           host interface and its host_div registers; the        frames stay queued
                     frame being sent is lost
===================  ====================================================  ==================================

No port accepts a transfer while the logic behind it is in reset: fe_strobe
is ignored in INTAKE_RESET, host_valid is low in HOST_RESET and, from release
1.1, in BACKEND_RESET, and ring frames are ignored in rst_n. After a reset
ends, the first transfer is accepted as follows: the intake as in section 2,
the host interface offers its next frame's header from the third rising edge
of host_clk (after BACKEND_RESET, the header of the next frame committed),
and a channel starts a search round with its next completed symbol.

From release 1.1, a BACKEND_RESET pulse of any length ends every frame in
progress, so the host may set the bit in one write of CONTROL and clear it
in the next. Each frame
that the pulse ends is counted once in its channel's FRAMES_DROPPED by the
channel's next symbol after the bit clears. A frame cut on the host bus ends
without host_last. The host discards what it took of that frame and takes
the first octet after the reset as a header. The host sees the following
outcome for each order of events (specification 3.11 gives them cycle by
cycle).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Order
     - Outcome
   * - The bit is set in one write and cleared in the next while channels
       at any rates are in PHR or PSDU.
     - Every such frame ends and is counted once. None of them is
       delivered.
   * - An SFD completes while the bit is 1.
     - No frame starts, and the refused frame is counted once.
   * - An SFD completes after the bit has cleared, however shortly after.
     - The frame is delivered as usual.
   * - A PHR waits for its answer when the bit rises.
     - The frame is counted once.
   * - The frame's PHR found no room before the bit rose.
     - The frame was counted at its PHR and is not counted again.
   * - A second pulse comes before the channel's next symbol.
     - The frame is still counted once.
   * - The host holds host_ready low in mid-frame when the bit rises.
     - The frame is cut without host_last. The next frame sent is the next
       one committed after the reset, from its header.
   * - Frames committed and not yet sent, or past their last symbol.
     - They are lost without a count.

Note that release 1.0 differs in two ways. Its BACKEND_RESET does not reset
the host interface, so a reset during a frame whose last word has not been
read from the store leaves the host interface waiting for it. The host sees
the frame stop without host_last, and no further frame comes until HOST_RESET
or rst_n. From the RTL, a release 1.0 host should avoid this by setting
HOST_RESET in the same write as BACKEND_RESET and clearing both together,
which has not been simulated. Release 1.0 also reads
BACKEND_RESET only at each symbol, so the host must hold it for at least two
symbol periods of the slowest channel (40 us at 50 ksym/s). A shorter pulse
can let a frame run on unstored and uncounted.

6 Resource Conflicts
====================

Where two requests meet on one resource, the outcome is as follows.

=============================  ===============================================================
Resource                       Outcome
=============================  ===============================================================
Frame buffer SRAM              back-end write wins; the host read waits one cycle
Soft-bit buffer SRAM           deinterleaver write wins; the decoder read waits one cycle
Read and write of one word     cannot occur: the writer never passes the reader's release
Correlator bank                symbols in order of their last writes; queue of 8
Viterbi decoder                channels in order of readiness, lowest channel first on a tie;
                               16 steps per turn
Back end input                 uncoded bits from frame control win; decoder output waits
Frame buffer room              checked at the PHR; a frame without room or descriptor is
                               dropped whole and counted
Completion queue               frames in commit order; one commit per cycle
BIST start during traffic      refused unless HOST_RESET, BACKEND_RESET and all of
                               CHANNEL_RESET are set; BIST.REFUSED is set
Ring write and core update     a ring write lands between two core cycles; a register read
                               returns the value at the cycle it is taken
=============================  ===============================================================
