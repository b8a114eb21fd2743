==========================
Junebug-LDPC design review
==========================

R1 to R10 are the findings of the review of the architecture plan, made before any design work
from the requirements and the plan alone. R11 to R18 were found by working concrete cases through
the schedule, the interfaces and the budgets of the Junebug-LDPC plan of record and the
Junebug-LDPC interface, R19 and R20 by working a reset of one clock domain alone through the
ports in the same way, and R21 by working the payload output budget through the clock plan.
R22 to R26 were found by working the release 1.1 change (per-counter CLEAR bits and the new ID,
section Revisions of the interface) through the counter handshake, both resets and the ECO on the
released layout. R27 to R30 were found by working the spare cells of release 1.2 (plan of record,
section Spare cells) through the released clock tree, sign-off's checks and a later metal-only
change. R31 to R42 are the findings of a review of the release 1.3 interface change (the error flag
STATUS[2] and the new ID) and of the plan of record's section Release 1.3, made before the RTL patch
was written. R43 and R44 were found by the 1.3 sign-off runs. R45 and R46 were found after
release 1.3 by working a core reset through the counter read at gate level and by reading the clock
layer report against exit criterion 2, and release 1.4 fixes both. Every fix is now part of those two
documents, and no requirement was eased. Tests are named by their testbench run and layout checks by the run record that will hold
them. Runs of the slice's own bench, tb/ldpc_slice_tb.sv (the plan of record, section
Verification), are named as the slice bench's. That bench counts for the slice's coverage and
mutants checks but not at a release, where only the top's testbench binds.

.. list-table::
   :header-rows: 1
   :widths: 5 16 30 7 28 14

   * - id
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - SRAM columns block the east-west cut of the inner slices
     - With two columns of four SRAMs covering 187 of the slice's 200 um towards the outer edge,
       u_slice1 carries about 1,840 feedthrough wires plus the back bank's 2,080 pins across the
       front column on M6 alone, about 3,900 wires against about 2,900 tracks (131%).
     - high
     - Two rows of four SRAMs along the north and south edges, in R0/MY pairs facing a lane-group
       logic column, leave a 106 um macro-free band for the shifters and all east-west traffic.
       The core region follows the same rule. The plan of record, section East-west track budget
       of u_slice1, puts the worst cut at 49% of the usable tracks.
     - slice global route at zero overflow with the budget beside it, runs/slice_place.rst
   * - R2
     - Draining frames as they retire breaks the output order or deadlocks
     - Frame A in slot 0 runs all eight iterations while B and C behind it converge early and take
       both decision buffers. Either B and C leave first, and the payload has no frame number to
       reorder by, or the packer waits for A forever.
     - high
     - Drain strictly in arrival order. A retired frame holds its slot, gated, until it is the
       oldest undrained frame and a decision buffer is free. At most one drain per pass, and the
       buffer is claimed at the decision.
     - +test=mixed with payload back-pressure, +test=stall
   * - R3
     - Flops with an asynchronous reset cannot be scanned in ASAP7
     - The only ASAP7 flop with a reset pin (DFFASRHQNx1) has no scan version, and the scan flops
       have no reset, so asynchronously reset control flops fall out of the chains.
     - high
     - Synchronous reset everywhere except the two reset synchronizers, which stay off the chains
       and are bypassed by scan_mode. llr_ready, pay_valid and apb_pready are forced low by the
       synchronizer outputs.
     - scan shift simulation through all chains with the list of flops left out,
       runs/checks.rst. +test=core_reset, +test=apb_reset
   * - R4
     - Gating a slice by one slot's state corrupts the other slots in its pipeline
     - In the first frame after reset, with four slots empty, a slice gated by the active slot's
       state stalls P1 to P4, which hold visits of four slots. The store merges stale flips, and
       SRAM writes move into cycles where the bank rule no longer keeps them from the reads.
     - medium
     - Each stage's clock gate, SRAM chip enable and write enable follow the valid bit of the
       visit that stage holds. The store merges only returns whose P4 valid is set.
     - +test=startup, +test=mixed
   * - R5
     - The throughput figure depends on the run length and has no margin
     - Retirements fall in five of every nine passes, so output frames are spaced 240, 240, 240,
       180 and 180 cycles. A plain mean over 19 gaps reads 214.7 to 217.9 on correct hardware,
       against a limit of 216.
     - medium
     - frame_cycles is measured between output frames k and k + 5m and divided by 5m, after five
       warm-up frames.
     - +test=workload prints FIGURE frame_cycles, sign-off goal check
   * - R6
     - The payload rate goal divides by the first listed clock's period
     - With apb_clk listed first, the goal divides by 10 ns and reports a tenth of the rate.
     - low
     - The goal uses the period of core_clk by name, and core_clk is listed first in design.json.
     - sign-off goal check
   * - R7
     - The LLR bus to a slice is late when an init in slot 4 is followed by one in slot 0
     - Visit 23 of slot 4 and visit 0 of slot 0 in the next pass are one cycle apart, so two sets
       of 512 LLR bits are due together. A one-visit staging register gets the second set three
       cycles late.
     - low
     - Two visits of staging in each slice, with the stager running ahead.
     - +test=startup. At the slice's ports, the slice bench's +test=init_burst (not at a release)
   * - R8
     - Some inputs of the outermost slices had no driver
     - u_slice0's inner-edge thru inputs face u_slice1's outputs only through its own ports, so a
       rule that tied only the outer inputs left them undriven.
     - low
     - All undriven inputs of u_slice0 and u_slice3 are tied to 0, on both edges.
     - sign-off structure check at the top, four-state reset simulation
   * - R9
     - The SRAM derate left out the aging term
     - A derate on a library cell replaces the design-wide one, so 10% on the SRAM gave it 1.10 at
       SS, below the 1.11 of the standard cells. The 218 ps read was timed 13 ps short.
     - low
     - 1.16 late and 0.90 early on the SRAM at the slow corner, 1.10 and 0.90 at the others.
     - sign-off sdc check, SRAM arc with its derate in runs/slice_signoff.rst
   * - R10
     - Cell ceilings are twice the estimates
     - The ceilings of 54,000 cells (slice) and 34,000 (top) read as three times the estimates
       once sign-off's margin is applied.
     - low
     - Not changed. Synthesis settings alone move the count by half, so each ceiling is twice its
       level's estimate. The real size is held by the planned size corrected at first synthesis,
       the 46% slice utilization and the die-area goal added at RTL freeze.
     - first synthesis record, runs/synth.rst
   * - R11
     - The LLR stager needs credits at the slot 4 to slot 0 boundary
     - A stager that sends each visit's four beats just before they are due must deliver visit 23
       of slot 4 (due by tp = 121) and visit 0 of slot 0 (due by tp = 122), eight beats in the
       five cycles from tp = 118 to 122 on a bus that carries one beat per cycle. A stager that
       instead runs ahead without counting writes a third visit into the buffer that visit 22
       still holds.
     - high
     - The stager keeps two credits for the four slices, which are staged in step. It spends one
       when it starts a visit's beats and gets one back at each init issue. Slot 0's beats are
       then captured at tp = 117 to 120, two cycles before their deadline, and the decision at
       tp = 100 tells the stager in time.
     - +test=startup, +test=workload
   * - R12
     - A pass decision taken too early loses the ceiling throughput
     - Worked at pass level at the ceiling, with two decision buffers and 180 payload beats per
       frame, a decision at the start of the preceding pass still finds the previous frame's
       decision buffer held whenever retirements fall in consecutive passes. The drain slips a
       pass, and output frames settle at 240 cycles apart instead of 216.
     - high
     - Decisions for pass n + 1 are taken at tp = 100 of pass n. That is after the buffer is
       released at the ceiling (from about tp = 72 on, the same calculation gives 216) and before
       tp = 115, which the stager needs for R11.
     - +test=workload, FIGURE frame_cycles against the goal of 216
   * - R13
     - A counter read that meets a core reset can hang or return a mixture of bits
     - A read of FRAMES_OUT is waiting when rst_core_n asserts. If core_ready is checked only at
       the start, the acknowledge does not come and the APB bus stalls for the whole reset. If the
       hold register reloads while the core is in reset, it changes from the count to 0 about
       2 ns after the assertion, while the APB side may still see the old acknowledge and sample
       it. The read then returns some bits of each with pslverr = 0.
     - medium
     - core_ready is sampled at each edge while the access waits, and 0 ends it with
       pslverr = 1. The hold register has no reset and is not loaded while the core domain is in
       reset. A request answered before the reset is acknowledged again after the release without
       a reload, because after a short reset the APB side can still act on the first acknowledge.
       A read returns the value from before the reset or an error, not a mixture.
     - +test=core_reset, counter read cut off by the reset
   * - R14
     - CLEAR can race an increment
     - The last payload beat of a frame transfers in the core cycle in which the clear request is
       seen. If each counter decides for itself whether the increment or the clear wins,
       FRAMES_OUT can read 1 while ITERATIONS reads 0 for the same frame.
     - low
     - The clear wins for all five counters in that cycle and the increments of that cycle are
       lost. The CLEAR completes only after the acknowledge, so later reads see no value from
       before it.
     - +test=apb, CLEAR during traffic
   * - R15
     - The scan ports cannot meet the functional port budget across the strip
     - The last flop of a u_slice3 chain drives scan_out at the west end, about 1 mm away. In the
       functional mode each port is held to a 450 ps output delay at 1 GHz. The register and ten
       BUFx12f repeaters at 1.11 take 498 ps and the wire about 109 ps, against
       1,000 - 450 - 30 = 520 ps, so the path fails by about 90 ps. scan_in into the same chain
       is marginal the other way.
     - medium
     - Each chain's scan_in passes an AND with scan_en at the west end and its scan_out an AND
       with scan_en beside the last flop. The functional mode sets scan_en to 0 by case analysis,
       and the shift mode times the ports against 3 ns at 100 MHz.
     - top sign-off timing in both modes, runs/ldpc_decoder_signoff.rst, scan shift simulation
   * - R16
     - max_iter can reach a frame as a mixture of old and new bits
     - max_iter changes from 4 (0100) to 3 (0011). The per-bit synchronizers can resolve the bits
       at different core_clk edges. A decision in the cycle between them gives the frame 0111 (7)
       or 0000 (which acts as 8), neither of which the testbench expects.
     - medium
     - The core takes a new max_iter only after the synchronized field has been equal at two
       consecutive edges. A frame gets the old or the new value, and each frame whose first beat
       is accepted after the write gets the new one.
     - +test=max_iter
   * - R17
     - One set of flip port delays cannot serve both slice roles
     - u_slice0's flip_out feeds u_slice1's flip_in, and u_slice1's flip_out feeds the store. An
       output delay of about 600 ps on flip_out and an input delay of 360 ps on flip_in charge
       u_slice1's combinational flip_in to flip_out path 360 + 600 + 30 = 990 ps before any
       logic, so it cannot close. A 400 ps output delay, right for u_slice1's own register,
       leaves u_slice0's register path unchecked by up to 220 ps.
     - medium
     - flip_out gets a 320 ps output delay and flip_in a 300 ps input delay, which leave
       350 ps for u_slice1's flip_in to flip_out path, and a 550 ps max delay from the P4
       registers to flip_out keeps u_slice0's register path at 200 ps to its pin. The par and
       thru feedthroughs get 250 ps across the slice from their port delays (the plan, section
       Slice port budgets).
     - slice sign-off timing, flat timing across the hierarchy in runs/checks.rst
   * - R18
     - A core reset cuts a payload frame short
     - A core reset during payload beat 100 of a frame forces pay_valid low. The frame never gets
       its pay_last, and a sink that counts 180 beats would join its first 100 beats to the next
       frame.
     - low
     - Specified in the interface, section Core reset alone. The frame ends without pay_last,
       the next frame after the release starts with pay_first and sequence number 0, and the
       sink restarts on pay_first.
     - +test=core_reset
   * - R19
     - A core reset in mid-frame could split every later LLR frame
     - The demapper has sent beats 0 to 99 of a frame when rst_core_n alone pulses. It is not reset,
       so after the release it sends beats 100 to 191 without llr_first and then the next frames.
       A stager that counted beats from its reset would take beat 100 as beat 0 and cut every later
       frame in the wrong place. The payload frame being sent at the reset must not be joined to the
       next one either.
     - medium
     - No RTL change. The stager keeps no beat count across the reset. It takes the beats with
       llr_ready high and drops them as framing errors until llr_first, so only the cut frame is
       lost. The payload side ends the cut frame without pay_last and resumes with pay_first on a
       whole frame. Specified in the interface, sections Framing errors and Core reset alone.
     - +test=core_reset, its second sequence, in which the source runs on through a core reset
       after beat 99
   * - R20
     - A counter read could hang or return another counter's value when one domain is reset alone
     - A read of a counter while rst_core_n is held low waits for an acknowledge that never comes.
       rst_apb_n cuts a read of FRAMES_OUT whose acknowledge is still on its way, and that
       acknowledge completes the next read, of ITERATIONS, with the value of FRAMES_OUT. A core
       reset shorter than two apb_clk cycles is missed by STATUS.core_ready while a read waits.
     - medium
     - No RTL change. An access that finds STATUS.core_ready at 0 ends with pslverr = 1 and
       prdata = 0 and raises no request. The counter handshake is four-phase on levels, and a new
       request, also the first after an APB reset, is raised only once the synchronized acknowledge
       is 0. A read cut by a short core reset is acknowledged again after the release (R13). Every
       access completes. Specified in the interface, sections Error responses, Counter reads and
       Core reset alone.
     - +test=core_reset and +test=apb_reset, at the ports. Every access during a core reset
       must end with pslverr = 1, prdata = 0 and no wait states. The first read after a core
       release must return the count since the release, also when no counter access comes
       between the release and STATUS.core_ready = 1, so a request raised during the reset
       would show. Reads cut by either reset, and the reads that follow them, must return their
       own counter or an error. The rule that a request rises only with the synchronized
       acknowledge at 0 changes no data at 1 GHz, because the acknowledge falls before the next
       apb_clk edge. It is checked by back-to-back reads with core_clk slowed to 30 ns and cannot
       be seen at the ports at 1 GHz. A request that rises and falls again within a core reset
       leaves no trace at the ports and is not checked.
   * - R21
     - The plan named no reference edge for the top's port delays
     - Counted from the edge at the core_clk pin, a payload output must be valid 1,000 - 450 - 30
       = 520 ps after it at SS. A tree built to the 595 ps insertion and 100 ps skew budgets
       clocks the earliest payload register at about 495 ps, which leaves 25 ps for
       clock-to-output, the valid gate and the output buffer, and the late derate on the clock
       cells takes even that. llr_ready has the same limit.
     - medium
     - The constraints already counted every top port delay from the mean clock arrival at the
       port registers, as sign-off times them, and the integration notes asked the DSP to treat
       the core_clk pin as a sink with the block's insertion behind it. The plan now says so in
       section Clocking. The payload budget then leaves 520 ps from the port register's own edge
       at any insertion delay, and the port registers take their clock from the same tree level
       as the top's other registers instead of a budget of their own.
     - top sign-off, slack output_setup and clocks port skew, in runs/ldpc_decoder_signoff.rst
   * - R22
     - The widened clear crosses into core_clk as five bits
     - In 1.0 one held bit told the core to clear all counters. In 1.1 the APB side hands over a
       five-bit mask. If its bits could change while the core samples them, one write with bits 1
       and 5 could clear FRAMES_IN alone, or a read right after a clear could be taken as a clear
       of some counters.
     - high
     - No new synchronizer. The mask is a held field like the counter select: it is loaded only
       while no request is outstanding, is 0 for a read, and the core reads it only in the cycle
       in which it serves a newly synchronized request. Sign-off's crossings check takes every bit
       of u_apb_regs.clear as qualified by the request, and the constraints bound the held bits
       to one core_clk period.
     - +test=clear_bits (every bit alone, combinations, bit 0 with others, writes with no
       clearing bit), +test=clear_collide (reads right after each clear), the 1.1 top's sign-off,
       checks crossings and slack, in runs/ldpc_decoder_eco1.rst
   * - R23
     - A reset during a clear handshake could clear some of the selected counters, or none that
       software expects
     - rst_apb_n cuts a CLEAR of FRAMES_IN and FRAMING_ERRORS while its request is in the core's
       synchronizer. rst_core_n cuts a waiting CLEAR, or a short core pulse comes after the core
       served it while its acknowledge is on the way back.
     - medium
     - No RTL change beyond the mask. The core serves a request in one cycle, so the selected
       counters are cleared all together or not at all, and a counter not selected is never
       cleared. A core reset clears every counter anyway. A CLEAR already served completes with
       pslverr = 0 even while rst_core_n is low, within three apb_clk cycles, which the interface
       now states (section Core reset alone).
     - +test=clear_reset: long core resets at five points of a waiting CLEAR, 24 short core
       pulses, 20 APB resets across a CLEAR, and the first access after each release
   * - R24
     - A clear that meets an increment of the same counter
     - A frame's last payload beat transfers in the core cycle in which a CLEAR of FRAMES_OUT is
       served. If the increment won, FRAMES_OUT would read 1 after the clear, and FRAMES_IN, which
       the write did not select, could lose its own increment of that cycle.
     - low
     - The clear wins for the counters it selects and the others count as usual, as in 1.0 for all
       five. Specified in the interface, section Where requests meet.
     - +test=clear_collide, events on the serve edge and the edges beside it for ten masks, each
       counter checked exactly afterwards
   * - R25
     - A CLEAR with no clearing bit could start a handshake
     - 1.0 software writes CLEAR with values such as 0x0 or 0x80 that select nothing in either
       revision. If such a write raised the request it would wait for the core, and fail with
       pslverr = 1 during a core reset.
     - low
     - The handshake starts only for a write with one of bits 5:0 set. Any other write completes
       without wait states and has no effect, as bit 0 = 0 did in 1.0.
     - +test=clear_bits (writes of 0, 0x40, 0xFFFFFFC0, 0x80000000 and 0x12345680) and
       +test=clear_reset (such a write during a core reset)
   * - R26
     - The ECO could move released cells or retime released paths
     - The change is grafted onto the routed 1.0 top. A legalizer that makes room for the new cells
       by moving released ones, or a repair that resizes or rebuffers released nets, would change
       paths that 1.0 signed off, and the slices' boundary timing with them.
     - medium
     - Every released cell but the fillers is locked while the new cells are legalized, and repair
       may only size the new cells and buffer the nets that the edit touched. The cones are exact
       copies of the synthesized 1.1 netlist, so no function rests on simulation.
     - the 1.1 top's sign-off: checks frozen (placement, clock tree), goals cells_moved = 0, equiv
       and rtl, in runs/ldpc_decoder_eco1.rst
   * - R27
     - Spare flops on a released clock leaf slow the paths that it launches
     - The first 1.2 top put up to six spare flops, each up to 20 um away, on one counters leaf. The
       leaf's slew rose, the launch of u_counters.frame_out_seen came 12 ps later, and the copied
       counter path to count[59] went from +30.7 to +18.5 ps at SS in the flow.
     - medium
     - At most one spare flop joins a leaf, and only a leaf with a register within 10 um of the
       group. The spare stage reports the worst released setup at SS and hold at FF before and
       after.
     - the spare stage's timing before and after in runs/spares.rst, and the 1.2 sign-off runs'
       slack and clocks checks
   * - R28
     - A spare flop with a tied clock is an unclocked register
     - A flop whose CLK sits on a tie net has no clock, so timing's own checks of unclocked
       registers and unconstrained endpoints reject it, and a later fix would have to cut the tie
       and route a clock anyway.
     - medium
     - Every spare flop joins the clock leaf of its nearest register. The 1.2 configurations list
       the spare flops, and only them, as the exceptions of the frozen clock tree and logic.
     - the 1.2 sign-off runs' frozen and constrained checks
   * - R29
     - A spare list that drifts from the layout would send a metal fix to the wrong cell
     - The hand-off's spare list is written from the plan. A spare that legalization dropped, a tie
       net that reaches a released pin or an output that drives a net would make the list wrong
       where a metal-only fix relies on it.
     - medium
     - scripts/spare_report.py checks every planned cell, tie net and open output against the
       final DEF and netlist and fails the build on a miss. The hand-off checks the list against the
       delivered netlist and DEF again.
     - tests/spares/test_spare_report.sh (six bad layouts), make spares-report, make handoff
   * - R30
     - No pool can take a patch the size of the 1.1 cone copy
     - Release 1.1 grafted 759 copied cells for a change whose smallest patch, by the layout tool's
       netlist update, is 18 gates and five flops. A metal-only change built the same way would
       need far more spares than any group holds.
     - medium
     - The next change's netlist gets the released scan structure before the netlist update, which
       then returns only the functional difference, and its gates map onto spares by kind and
       distance (plan of record, section Spare cells, Use in the next release).
     - release 1.3: the netlist update gave 11 gates and one register, which map onto 21 spare
       gates and a spare flop (runs/ldpc_decoder_1v3.rst). The update's scan differences were
       sorted out by rule rather than by putting the scan structure into the netlist first.
   * - R31
     - A gate-level patch term for prdata must follow the RTL's capture, not the bus phase
     - prdata is loaded at the first edge with rst_n, psel and not respond, whatever penable is.
       A term written as the setup phase (psel and not penable) misses an ID read held after an
       APB reset. Without rst_n, prdata[1] rises in reset while psel is high at 0x000. Without
       "not respond", it is set at the end of an ID read, and the next error returns prdata = 0x2.
     - high
     - The patch is not written by hand: it is the netlist update's functional difference between
       the 1.2 layout and the synthesized 1.3 RTL. The plan keeps the hand-written term only as a
       fallback and defines it as rst_n, psel, not respond, not pwrite and paddr = 0x000.
     - the 1.3 sign-off's equiv (against the 1.3 synthesis) and rtl (against the 1.3 tree),
       runs/ldpc_decoder_1v3.rst; +test=error_reset (ID read held after an APB reset)
   * - R32
     - The flag's set and sample instants were not tied to a clock edge
     - "As it stands in the read's setup phase" leaves open whether a STATUS read right after an
       error sees it, and the Protocol section said that STATUS reads never wait, which is false
       right after an APB reset.
     - medium
     - The interface gives the edges: the flag reads 1 from the edge at which psel, penable,
       pready and pslverr are all 1; a STATUS read samples it at the edge that prepares its
       response (the end of its setup phase, or the reset synchronizer's release for a held read).
       The Protocol section names the wait after an APB reset.
     - +test=error_flag (an error directly followed by a STATUS read, two reads in a row),
       +test=error_reset (a STATUS read held after an APB reset)
   * - R33
     - "A STATUS read" and the set-clear priority were undefined
     - The read mux decodes the word without the alignment check. A clear written the same way
       would fire on reads of 0x009 to 0x00B, which are errors, so a set and a clear would meet.
     - medium
     - A STATUS read is a read at 0x008 exactly; reads of 0x009 to 0x00B are errors and set the
       flag; a set wins over a clear. The RTL decodes the clear with the alignment check.
     - +test=error_flag (reads of 0x009 to 0x00B between two STATUS reads)
   * - R34
     - The flag's reset must be the block's synchronized APB reset
     - The synchronizer's output alone loses the scan_mode bypass, so capture in scan mode
       disagrees with the RTL. The raw rst_apb_n would send an unsynchronized release into the
       flag's D.
     - medium
     - The flag uses the block's synchronous rst_n (apb_rst_n of ldpc_decoder, after the
       synchronizer and with the scan_mode bypass), like every other APB register.
     - reset simulation of the 1.3 tree (make eco13-checks, check-reset); the 1.3 sign-off's
       crossings, equiv and rtl
   * - R35
     - A metal-only change can't leave M1 untouched
     - Every pin connection ends in a V1 via whose bottom enclosure is drawn on M1, so cutting a
       tie or joining a pin changes M1 shapes. A rule of "nothing below V1 differs" fails.
     - medium
     - Sign-off's [frozen] keeps base_layers and the grid's layers above M7 (V7 to M9) and lets M1
       to M7 change. The mask comparison allows M1 only within 0.05 um of a changed V1 via.
     - make eco13-masks and tests/mask/test_mask_compare.sh (an M1 shape away from any via
       fails)
   * - R36
     - The chain link of the flag was underspecified
     - Chain 20's 54 scan enables sit on 11 buffered nets, ten links pass through buffers, the
       chain ends on AND gates, and with 55 flops scan_out[20] comes out with the other polarity.
       The spare flop was also listed as an allowed off-chain flop.
     - medium
     - The flag's SI takes the earlier link's QN, the later link's SI pin moves to the flag's QN,
       and its SE joins the later link's scan enable branch. The chain record gets the link and
       flips the parity of every later link and of scan_out[20].
     - scan shift simulation of all chains with the new record (make eco13-checks, check-scan-top);
       the 1.3 sign-off's slack in shift mode at FF
   * - R37
     - The flag's spare flop has another name and only an inverted output
     - The flag is u_apb_regs.error_flag in the synthesis and spare_g006_ff_1 in the layout, and the
       SDFHx1 has QN only, so equivalence must pair them by function.
     - low
     - Left to sign-off's equiv and rtl, which pair renamed registers; the patch keeps the
       synthesized polarity (the netlist update's register drives its QN net).
     - the 1.3 sign-off's equiv and rtl
   * - R38
     - A set term from a core-domain signal would be a new crossing
     - A counter read ended by a core reset reaches the flag through pslverr, which the
       synchronized core_ready decides. A term from raw core_ready, acknowledge or hold would cross
       without a synchronizer.
     - medium
     - The flag is set from the registered response (respond, penable and pslverr) alone.
     - the 1.3 sign-off's crossings; +test=core_reset (a counter read ended by a core reset sets
       the flag)
   * - R39
     - An APB reset at a completing edge can hide a completion from the flag
     - pready falls with the reset, but a requester can still see a completion at the same edge
       while the reset clears the flag.
     - low
     - The interface says that a requester that relies on the flag must not assert rst_apb_n within
       one apb_clk cycle of a completing edge. No design change.
     - not tested: the bench asserts resets away from completing edges
   * - R40
     - Software that checks ID for 0x4C44_0101 sees a change
     - The compatibility sentence named only STATUS[2].
     - low
     - The interface names both: STATUS[2] may read 1 and ID reads 0x4C44_0102.
     - none needed (a documentation fix)
   * - R41
     - A figure of the plan was wrong
     - The plan counted 84 spare gates within 43 um of the APB registers; spare_g008 also lies
       within that distance (96).
     - low
     - The count is left out; the record gives the spares used and the distance of each.
     - runs/ldpc_decoder_1v3.rst, spare table
   * - R42
     - The bound on rerouted nets needed a defined list
     - Whole tie nets, a scan enable branch and a QN net that also drives logic are rerouted, and the
       router may rip up neighbours, so "three times the nets" had no count to multiply.
     - low
     - The stage lists the nets whose pins change (43 for the final patch) and the goal bounds
       nets_rerouted by three times that (129), written by the mapping script and checked by
       [[rebuilt]].
     - the 1.3 sign-off's goals and rebuilt checks
   * - R43
     - The spare pool cannot carry a patch across the south channel within the slew limit
     - The netlist update's 1.3 patch joins the address decode at the west end with the APB
       registers 370 um east. Spare gates and released NAND2xp33 drivers gave 55 pins over 100 ps
       at SS (worst 1.26 ns) and three released drivers over their capacitance limit. Repeaters
       from the pool, one group every 30 to 71 um, left 61 to 113 pins over 85 ps in the flow.
     - high
     - The patch is written by hand at gate level over released nets that already reach the APB
       registers (the completing edge through respond's next state, the alignment through the
       released decode), in spare groups within 45 um of them, and crosses nothing. A fix that
       must cross the channel still needs repeaters in an all-layer release (plan of record,
       section Limit of the pool).
     - ldpc_decoder-1v3 sign-off, electrical and equiv; the five mappings in
       runs/ldpc_decoder_1v3.rst
   * - R44
     - The hand-written patch reset the flag from the synchronizer alone
     - With scan_mode at 1 the APB registers' rst_n is rst_apb_n itself, not the synchronizer's
       output, and the first layout of the hand-written patch took the flag's reset term from a
       buffer of the synchronizer's output, so its next state differed from the RTL in scan_mode.
       A simulation of the patch before its layout had held scan_mode at 0.
     - medium
     - The reset term reads the net that carries the bypass (_19371_, !rst_n).
     - ldpc_decoder-1v3 sign-off, equiv and rtl, which leave scan_mode free
   * - R45
     - A counter read cut by a short core reset can return a mixture of two values
     - The hold register and the answered flag have no reset, and their load term read rst_n, the
       core reset synchronizer's output, which asserts between edges. With rst_core_n falling a few
       picoseconds before the edge that serves a waiting read, some hold flops load the new count
       and others keep the old value, answered is set, and after a reset shorter than two apb_clk
       cycles the read completes with pslverr = 0 and the mixture. Zero-delay simulation can't
       show it.
     - high
     - Release 1.4 adds a copy of the core reset that changes only at core_clk edges: a register
       that takes the synchronizer's output. serve reads the copy, and so does the acknowledge, so
       that both still change at the same edge after the release, one edge later than before. The
       only other registers without reset whose load read rst_n, the LLR stager's write stage
       (through llr_ready), read it too; the port still falls at once. In the APB domain no register
       without reset reads the reset (select, clear and the synchronizers). The interface's outcomes
       are unchanged.
     - the own check of the counter read across a core reset on the routed top with its delays
       (runs/ldpc_decoder_1v4.rst), which fails on the 1.3 layout
   * - R46
     - The top's clock layer report checked core_clk only
     - The layer script took one clock, core_clk by default, and no rule named apb_clk, so an apb_clk
       net above the last buffer level routed on M4 or M5 gave no line and the step passed. The
       README's row for exit criterion 2 rested on core_clk alone at the top in every release.
     - medium
     - The script takes every clock of the level and fails on a clock port that the DEF lacks. Every
       rule that writes the report and the hand-off name core_clk and apb_clk at the top and core_clk
       in the slice.
     - tests/clock_layers (an upper apb_clk net on M4 fails), and the 1.4 reports of both levels
