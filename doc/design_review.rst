=============
Design Review
=============

1 Findings
==========

The plan was reviewed before design work by reviewers who took no part in it
and had only the requirements and the plan. Rows R1 to R13 are the first
review's findings; R14 to R16 are from a second reading of the plan. R17
and R18 are faults of release 1.0, found by reading its RTL against the
back-end reset rule of the specification (3.11) and the reset table of the
interface (section 5), and fixed in release 1.1. P1 to P5 are the findings
of a reading of release 1.2's plan (power recovery) by two reviewers, with
the requirements, the plan and the project's gating, clock, scan and
constraint files, and no run. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Test names are the testbench runs (+test=NAME in
design.json); scripts are in scripts/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The front end took exactly 12.8 MS/s while fe_clk runs 40 ppm fast;
       the FIFO filled in 30 ms and then lost a sample every 2 ms.
     - blocking
     - A sample is taken whenever the FIFO holds one, at most every 8
       cycles (14.4 MS/s). Allowed offset 1,000 ppm, FIFO of 16 sized from
       it and from an 8-strobe burst (specification 2.2).
     - workload run with fe_clk 1,000 ppm fast: FIGURE dropped_samples = 0,
       sample_rate_msps of 12.8 or more
   * - R2
     - A round-robin correlator put the loop delay of channel 7 at 476
       cycles against 84, and the figure counted from the first read.
     - serious
     - One lane per tone and bin, a symbol in 8 cycles, at most one waiting.
       Both figures count from the symbol's last write; the sample from
       which a corrected word applies is fixed (specification 3.7).
     - workload run (aligned symbols on all eight channels): FIGURE
       corr_cycles and loop_cycles; assertions on every symbol in the
       correlator (72) and the loop (84)
   * - R3
     - Preamble search with 7-sample symbols loaded the old correlator to
       101.6%.
     - serious
     - Removed by R2's bank (11% load).
     - search run: eight channels searching, then acquiring, no drop
   * - R4
     - The frame ring overwrote a frame already reported good while the host
       held host_ready low.
     - serious
     - Room for the whole PSDU is checked at the PHR; a frame without room
       is dropped whole and counted in FRAMES_DROPPED.
     - backpressure run: first frame intact, second dropped, counter 1 over
       the ring
   * - R5
     - Flip-flop and cell estimates were too low (about 7,000 flip-flops
       likely against 5,500).
     - minor
     - Estimates redone; the outline is set from synthesis at RTL freeze.
     - first synthesis count per unit and the OFFSET_BINS choice
       (runs/offset_bins.rst)
   * - R6
     - A 2,090-um die left a 1,417-um core and no room for 20 east pads.
     - blocking
     - Die = core + about 340 um per side (about 2,390 um).
     - floorplan check (scripts/check_floorplan.py): pads per edge, core
       inside the ring, utilization
   * - R7
     - 60-um pin channels between facing SRAMs held 220 nets against 192
       usable tracks.
     - serious
     - 80-um channels, A_BM tied high on frame buffers, tied BIST mask and
       two background nets, capture registers and collars in the channel.
     - global route of the placed design with no overflow; congestion map in
       runs/
   * - R8
     - Group B's inversion selected by test_mode and scan_en gave an extra
       edge when scan_en fell inside the tester window.
     - serious
     - Inversion selected by test_mode alone; group B shifts and captures on
       the falling edge; inter-group capture paths are 20-ns half cycles.
     - scan shift simulation on the final netlist counting clk_group_b
       edges (``make scan-sim``, part of ``make signoff``); capture-mode
       timing at both corners in sign-off
   * - R9
     - Group B scan outputs had under 1 ns into 10 pF at the slow corner.
     - serious
     - A retiming latch on clk_group_b ends every group B chain; host_data
       pads are 16 mA.
     - shift-mode output timing in sign-off; chain description lists the
       latches; shift simulation checks chain lengths
   * - R10
     - Groups within 10% of half gave group-pure chains 18% apart.
     - minor
     - Groups within 4% of half, or one chain crosses through a lockup
       latch.
     - chain and group balance in the floorplan check (``make check`` in
       CI) and on the final layout (``make final-check``, part of
       ``make signoff``)
   * - R11
     - A BIST start could meet live traffic in the guard cycles of
       A_BIST_EN, and the collar toggled A_BIST_EN during shift.
     - serious
     - Start accepted only with the users in soft reset (else refused and
       reported); the wrapper guards A_MEN and A_BIST_MEN; A_BIST_EN is 0 and
       A_MEN is off while scanning.
     - bist run (a start refused during traffic, then a full run); the guard
       assertion in sram_wrapper; the check in the SRAM models of the
       sign-off configuration (tb/models/sram_macros.sv), which fails any
       bench run, on the RTL and in the sign-off gate simulation of both
       netlists, if A_MEN, A_BIST_MEN or A_BIST_EN of an SRAM is high while
       test_mode and scan_en are, or A_BIST_EN while test_mode is; the shift power run (sign-off, shift
       variant), which now leaves test mode under reset (specification 6).
       Run 15's shift run left test mode with rst_n high, and A_BIST_EN of
       soft-bit RAM 3 was high for one func-mode cycle after test_mode fell,
       from the scan-loaded bist_selected flip-flop through its AND gate
       (u_core.u_softbit_ram3._063_ in the final netlist)
   * - R12
     - OCV on two 10 pF pad paths made hold at host_data about -0.2 ns at
       the slow corner.
     - minor
     - Host output timing derived with pad OCV; the flow adds delay on the
       host data paths.
     - func-mode output hold at the host ports, slow and fast, in sign-off
   * - R13
     - The locked size of 64,000 cells lets a 96,000-cell netlist pass the
       size check.
     - not adopted
     - The locked figure is twice the plan on purpose; 32,000 is held by
       setting OFFSET_BINS from the first synthesis count.
     - first synthesis count (runs/offset_bins.rst) and the README's targets
   * - R14
     - At 200 ksym/s with a slow transmitter clock an eighth can receive no
       sample; with a write only per sample that symbol gets seven writes
       and the timing advance is undone.
     - serious
     - A sample that passes two eighth boundaries writes its value twice, so
       every symbol gets its full count (specification 3.3).
     - drift run (symbol clock 1,000 ppm fast and slow); the model's
       2,047-octet frames at 40 ppm fast and slow
   * - R15
     - After a mode-switch PHR whose next frame is lost, the channel stayed
       in the switched mode.
     - serious
     - The switched setting ends when the next frame ends, is dropped or has
       a bad PHR, or after 256 symbol periods without an SFD
       (specification 3.8).
     - modeswitch run, channel 1 (next frame missing)
   * - R16
     - Queued frames had nowhere to keep their length and FCS result.
     - serious
     - A descriptor queue of 4 per channel outside the RAM; a frame needs a
       free descriptor and room at its PHR (specification 3.11).
     - backpressure run, channel 1 (five short frames, the fifth dropped)
   * - R17
     - BACKEND_RESET came while the host interface was sending a frame whose
       last word it had not yet read from the store (host_ready low, or a
       long frame). The reset cleared the store's read state, but the host
       interface, reset by HOST_RESET alone, waited for a word that never
       came. The host saw a header and some octets without host_last, then
       nothing. The descriptors filled, every later frame was dropped at its
       PHR, and only HOST_RESET or rst_n recovered the bus. A held reset did
       the same.
     - serious
     - Release 1.1 ECO. BACKEND_RESET holds the send sequencer and the
       host_div registers as HOST_RESET does, so host_valid and host_last
       are low and the frame being sent is cut without host_last. The next
       frame sent is the next one committed, from its header
       (specification 3.12, interface 5).
     - the sign-off bench's resets run, release 1.1: one pulse while a
       committed multi-word frame is being sent with host_ready low
   * - R18
     - A BACKEND_RESET pulse shorter than a channel's symbol period passed
       between two of its symbols. Frame control read the bit only at a
       symbol or at the expiry of a PHR wait, so the frame ran on, unstored
       and uncounted, to its announced end, or for the longest frame if its
       PHR was unanswered. The
       specification asked the host to hold the bit for two symbol periods
       of the slowest channel (40 us), which a host that sets it in one ring
       write and clears it in the next does not do.
     - serious
     - Release 1.1 ECO. A channel in PHR or PSDU in any cycle of the reset
       keeps a mark until its next symbol or PHR wait expiry, where the
       frame ends and is counted once in FRAMES_DROPPED. Only the bit itself
       refuses an SFD. A pulse of any length ends every frame in progress
       (specification 3.11).
     - the sign-off bench's resets run, release 1.1: BACKEND_RESET set and
       cleared in consecutive ring writes while channels at 50, 100 and 200
       ksym/s are in PHR and PSDU; one pulse ending within a symbol before
       an SFD match
   * - P1
     - Folding release 1.1's patch into the tree left make no way to rebuild
       release 1.0's database or to replay the release 1.1 ECO, the earlier
       commits failed a lock that holds release 1.1's bench, and nothing
       compared release 1.2's pins with release 1.1's.
     - serious
     - No fold. The tree keeps release 1.0's sources and the patch, and
       release 1.2 is built from the patched copy in a folder of its own
       with its own constraints and settings files. make signoff rebuilds
       release 1.0 and the 1.1 ECO and checks their hashes
       (release-hashes). Release 1.2's sign-off has a [frozen] table
       against release 1.1's final DEF (ports, pins, pin order, outline),
       and its abstract is compared with release 1.1's
       (abstract-compare).
     - release-hashes and abstract-compare in make signoff; sign-off's lock
       and frozen checks of release 1.2
   * - P2
     - The tree targets assumed that most of release 1.1's 26 levels
       balanced delay, but with no skew bound the tree was still 24 to 25
       cells deep; the buffer estimate ignored the drive-1 gate and
       part-filled leaves.
     - serious
     - A trial tree on the first gated placement, with no skew bound and
       at 0.15 ns, reported by branch; the depth's cause is written down
       (runs/release_1_2.rst, section 4). Buffers, levels and skew are
       reported against release 1.1's, and gated nets that the builder
       leaves without a tree get a buffer in the tree stage.
     - flow/release_1_2/tree_trial.tcl and tree_report.tcl; tree-latency
       in make signoff
   * - P3
     - A functional goal of 55 mW passed on gating alone, and the shift
       figure averaged 40% of reset and functional idle, which gating
       lowers, so shift-cycle power could rise unseen.
     - serious
     - Functional goal of 45 mW from the parts, clock network at most
       18 mW, and shift power taken over the shift cycles alone
       (signoff/shift_cycles.toml), with release 1.1 measured the same way
       as the baseline (34.823 mW, run 23).
     - goals of signoff/goals_1_2_func.toml and
       goals_1_2_shift_cycles.toml
   * - P4
     - Every scene held scan_en by case analysis. A group B gate samples it
       until the falling edge at 20 ns, so a late scan_en lets its bank
       load functional data with its enable low, and the zero-delay scan
       simulation cannot see it.
     - serious
     - Release 1.2's capture constraints hold only test_mode and time
       scan_en as a tester input (2 to 10 ns) to every flip-flop and gate
       scan enable at both corners; the tree stage's repair mends setup
       and hold on it in that scene.
     - capture-scene setup and hold at both corners in the flow and in
       sign-off; scan-sim
   * - P5
     - RTL changed for gating had no proof against release 1.1; a retimed
       enable not cleared by CHANNEL_RESET would load stale data after
       the reset.
     - serious
     - Gates are inferred from release 1.1's unchanged RTL. No bank had a
       late enable (the gating checks of every gate are met), so none is
       narrowed for timing. One bank of the host bus (12 registers on
       host_div) is left ungated, because its enable comes from the core
       clock's side of host_div's divider (runs/release_1_2.rst, section
       2.4). The lock keeps the RTL equal to release 1.1's.
     - sign-off's lock, equiv and rtl checks of release 1.2 against
       release 1.1's RTL
