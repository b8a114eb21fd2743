===========================
Junebug-LDPC plan of record
===========================

Junebug-LDPC is the soft-input LDPC decoder of a 400G coherent DSP. It decodes one 12,288-bit
quasi-cyclic frame every 216 cycles of core_clk at the iteration ceiling and hands 11,520 payload
bits of each frame to the outer hard-decision code. At 1.0 GHz that is 11,520 / 216 = 53.3 Gb/s of
payload.

The block has two levels. ``ldpc_slice`` holds 128 variable-node update lanes, their accumulator
SRAMs and the cyclic shifters. It is hardened once and placed four times, as u_slice0 to u_slice3
from west to east. The top ``ldpc_decoder`` holds the check-parity store, the controller, the LLR
stager, the output packer and the APB registers. Ports and registers are specified in the
Junebug-LDPC interface, the review of this plan is kept in the Junebug-LDPC design review, and the
Junebug-LDPC integration notes describe how the block is placed in the DSP.

Targets come from the Junebug-LDPC requirements, section Targets. Where this document calls a
figure an estimate, it rests on the SRAM's typical-only timing view or on cell counts before
synthesis. Measured figures go into runs/.

Code
====

The parity-check matrix H has 6 block rows (r = 0..5) and 96 block columns (c = 0..95) of
circulants of size Z = 128, so H is 768 x 12,288 and each column has weight six.

* Variable v = 128c + i sits in lane i of block column c. Check 128r + k is check k of block row r.
* Block (r, c) is a circulant permutation with shift s(r, c) in 0..127. Check k of row r is
  connected to variable i = (k + s) mod 128 of column c. Read the other way, variable i of column c
  feeds check k = (i - s) mod 128 of row r.
* Each block row sums to the all-ones vector, so H has rank at most 763 and the code has 11,525
  information positions. The payload is variables 0 to 11,519 (block columns 0 to 89). The model's
  encoder solves for the 768 bits of columns 90 to 95 with the five free bits set to zero. The
  decoder does not depend on this.

The shift table is drawn by the model from a fixed seed and must meet two rules:

* No 4-cycles. For every r1 != r2 and c1 != c2,
  s(r1,c1) - s(r1,c2) + s(r2,c2) - s(r2,c1) != 0 (mod 128).
* The 768 x 768 submatrix of columns 90 to 95 has GF(2) rank 763, so the encoder can solve it.

A committed generator writes the table into rtl/ldpc_shift_pkg.sv (package ldpc_shift_pkg,
``SHIFT[r][c]``, 7 bits) and into the model's data. The controller is its only reader in RTL.

Decoding rule
=============

We follow the differential binary scheme of Cushon, Larsson-Edefors and Andrekson,
Energy-Efficient Soft-Decision LDPC FEC for Long-Haul Optical Communication (ECOC 2015), section
Background. Each variable keeps a saturating accumulator and broadcasts only changes of its sign.
Each check keeps only its parity. The rule below is bit exact, and the model and the RTL must agree
on it bit for bit.

* The input LLR is 4-bit two's complement (-8 to +7). A positive LLR means that 0 is the more
  likely bit.
* The LLR scale is alpha = 0.5. The model maps bit 0 to +1 and bit 1 to -1 on an AWGN channel,
  takes the channel LLR 2y/sigma^2 of each received sample y, multiplies it by 0.5, rounds it to
  the nearest integer and clips it to -8..+7. The demapper must deliver LLRs on the same scale for
  the frame error rates below to hold.
* Each variable holds ``acc`` (7-bit two's complement, -64 to +63) and ``sent`` (1 bit).
  sign(x) is 1 for x < 0 and 0 otherwise, and the decision for a variable is its ``sent`` bit.
* Each check holds its parity, the XOR of the ``sent`` bits of its 96 variables. The 768 parities
  of a frame form its syndrome.

Init visit of lane i of column c:

* acc = 4 * llr (sign-extended, so -32 to +28), sent = sign(acc), flip = sent.
* The frame's parity starts from zero, so merging these flips leaves the syndrome of the hard
  decisions.

Iteration visit of lane i of column c:

* p is the 768-bit parity of the frame's slot, taken once for the whole visit. The four columns
  of a visit all read the same p.
* For each row r, e_r = p[128r + ((i - s(r,c)) mod 128)] xor sent. This is the value that the
  other 95 variables of that check ask for.
* n1 = e_0 + ... + e_5, and acc' = saturate(acc + 6 - 2*n1) to -64..63. The vote moves acc one
  step towards each e_r.
* sent' = sign(acc') and flip = sent' xor sent.
* After the visit each flip of lane i of column c toggles check (i - s(r,c)) mod 128 of each row
  r, for the four columns of the visit together.

Once all parities are zero, each e_r equals ``sent``, acc moves away from zero and no variable flips
again. A zero syndrome is therefore stable, and an iteration on a zero syndrome changes nothing.

A frame has one init pass (visits 0 to 23) and then iteration passes 1 to MAXIT, where MAXIT is
CTRL.max_iter (8 after reset). The syndrome is tested for zero after each pass, the init pass
included:

* Zero after iteration pass n: converged, iterations = n. Zero right after the init pass gives
  iterations = 0.
* Not zero after pass MAXIT: iterations = MAXIT and converged = 0. If the syndrome after pass
  MAXIT is zero, converged = 1 with iterations = MAXIT.

The decoded payload is the ``sent`` bits of variables 0 to 11,519. Results depend only on the
frame's LLRs and its MAXIT, not on its slot or on timing, so the model decodes each frame alone.

Schedule
========

Passes, visits and slots
------------------------

A global counter t runs from core reset. tp = t mod 120 is the position in the pass, the slot is
f = tp mod 5 and the visit is j = tp div 5. Five frames share the decoder, one per slot, and slot f
is served in every fifth cycle. In visit j, slice s processes block column 4j + s with its 128
lanes, so a pass of 24 visits covers all 96 columns in 120 cycles. The passes of all five slots
are aligned to the same counter.

A frame takes one init pass and up to eight iteration passes in its slot. The drain of a frame
shares a pass with the init of the slot's next frame, so at the ceiling a slot turns over a frame
every nine passes, and five slots give 9 x 120 / 5 = 216 cycles per frame.

Pass decisions
--------------

The controller decides the mode of all five slots for pass n + 1 once, at the issue edge of
tp = 100 of pass n. The modes are idle, init, iterate, drain and drain+init.

* A frame is retired once its iteration count has reached its MAXIT or its zero test has been
  seen. A retired frame drains in the next pass only if it is the oldest undrained frame in
  arrival order and a decision buffer is free. The buffer is claimed by that decision.
* At most one drain and at most one init are decided per pass. An init needs a complete LLR frame
  in a frame buffer, and goes to the lowest-numbered slot that is empty or draining in that pass.
* An active frame that is not retired iterates.
* MAXIT is sampled for a frame when its init is decided, so a later CTRL write does not change it.

The decision point is bounded on both sides. It must fall after tp = 6, when the last visit-0 zero
test of the pass is known, and after the previous output frame has freed its decision buffer at
the ceiling. A decision early in the preceding pass finds that buffer still held, the drain slips
a pass and output frames settle at 240 cycles apart (finding R12). It must also leave the LLR
stager time to stage slot 0's visit 0 of the next pass (see Slice pipeline and LLR staging).
tp = 100 meets all three.

Zero test and retirement
------------------------

The syndrome after a pass is complete only when the flips of visit 23 have merged, which is at the
issue edge of visit 0 of the next pass. The merged parity of slot f at that edge is reduced over two
cycles, so the zero test is known from that issue edge + 2. Visit 0 has already issued by then. If
the test is zero, visits 1 to 23 of that pass are idle for the slot, and the next decision sees the
frame retired. In a drain pass the test gives the drained frame's converged bit. The test is known
one visit late, which costs an early-converged frame up to a pass of latency but costs no
throughput at the ceiling, where the last pass is known in advance.

Drain order
-----------

A drain pass reads the ``sent`` bits of the slot, four columns per visit. Visit j writes
decision-buffer word 2j = {column 4j+1 lanes 127..0, column 4j lanes 127..0} and word 2j+1 =
{column 4j+3, column 4j+2}, for words 0 to 44 only. These 45 words are the 11,520 payload bits.
Visit 22's second word and visit 23 are not written.

Frames leave in arrival order. A retired frame that is not the oldest holds its slot with its
clocks gated and takes no new frame. Draining frames as they retire fails with two decision
buffers (finding R2): with frame A iterating to the ceiling and B and C behind it converging early,
B and C take both buffers, and either they leave before A or the packer waits for A forever. The
payload carries only a 3-bit sequence number, so the order must be kept in the decoder.

Throughput rule
---------------

Retirements fall in five of every nine passes, so output frames are unevenly spaced. The testbench
measures ``frame_cycles`` = (t(k + 5m) - t(k)) / 5m, where t(k) is the cycle in which the first
payload beat of output frame k is transferred, k = 5 after five warm-up frames, and m is the
largest whole number that the run allows. The goal is 216 or less. A plain mean over all gaps
moves with the run length by more than the margin (finding R5).

Check-parity loop
=================

Five slots make the loop five cycles long. The parity that a visit reads must contain all flips
of the previous visit of the same slot, five cycles earlier. The issue edge E of a visit is the
edge at which the top's parity head register P0 and its visit-control register capture the values
for that visit.

===== ======= ================= ============================================================
stage edge    place             work before the register
===== ======= ================= ============================================================
P0    E       top, parity store flips of both sides merged into the slot's parity, read out
P1    E + 1   slice, inner edge first span of the strip, store to slice (768 bits and control)
P2    E + 2   slice             inverse cyclic shift of six circulants, SRAM read data
P3    E + 3   slice             e, vote, acc update and saturation or init load, flips
P4    E + 4   slice, inner edge forward cyclic shift of the 128 flips into six circulants
P0    E + 5   top               second span, slice to store, merge into the slot's parity
===== ======= ================= ============================================================

* P1 and P4 are the registers at each slice boundary, and both sit at the slice's inner edge.
  Nothing else may be added inside the loop. A path that misses is fixed by placement, wiring or
  logic, not by a sixth stage.
* The store is a ring of five 768-bit registers. P0 takes the tail of the ring XOR the merged flip
  buses.
* A new frame's parity is cleared when the flips of its init visit 0 return, at the issue edge of
  its visit 1, where P0 takes those flips alone instead of the tail. At the issue of init visit 0
  P0 still takes the tail XOR the merged flips. In a drain+init pass that head is the retiring
  frame's syndrome after its visit-23 flips, and its zero test gives that frame's converged bit.
* flip_out of a slice is its P4 register XOR its flip_in, unregistered. u_slice0's flips pass
  through u_slice1's XOR, so two 768-bit flip buses reach the store, not four.
* P1 to P4 hold visits of four different slots. Each stage carries the visit's valid bit, and the
  store merges a returning bus only when its own copy of the P4 valid (iter or init) is set.

Slice pipeline and LLR staging
==============================

* P1 captures par_in and the ctl fields, clock-gated by iter, init or drain. The SRAMs of bank
  ctl_bank capture the read address at E + 1 directly from the ctl ports (ce = iter | drain,
  we = 0).
* P2 registers the SRAM read data (8 bits per lane) and the inverse-shifted parity (6 x 128).
* P3 registers the new acc and sent (8 x 128) and the flips (128). dec_data and dec_valid are
  registered here for drains.
* P4 registers the forward-shifted flips (768), gated by iter or init. At the same edge the SRAMs
  of the visit's bank capture the write, with the address from the P3 copy of ctl_addr and
  ce = we = iter | init.

Each slice stages LLRs two visits deep in two 512-bit buffers. Beats fill the free buffer in arrival
order, and an init visit consumes the older full buffer between E + 2 and E + 3, so that buffer
takes a beat again from the edge E + 3. The stager must have all four beats of a visit captured by
E + 2, and must not have more than two visits outstanding. The four slices are staged in step,
so the stager keeps one count of two credits for all of them. It spends a credit when it starts a
visit's beats and gets one back at each init issue, and it can start a visit in the cycle in which
the credit returns. Beat 0 of a visit started in the cycle after E is captured at E + 3.

The tightest case is an init in slot 4 of one pass followed by an init in slot 0 of the next. Visit
23 of slot 4 issues at tp = 119 and visit 0 of slot 0 one cycle later. Slot 4's visit 22 frees its
buffer for a beat captured at tp = 117, so slot 0's four beats are captured at tp = 117 to 120,
two cycles before their deadline at tp = 122. The decision at tp = 100 tells the stager in time.

Memories
========

All memories are the kit's single-port fakeram7_64x256 (64 words of 256 bits) behind the wrapper
``ldpc_sram``. The kit ships no behavioural model for this size, so rtl/models holds our own.

=================== =============== ===== ====================================================
memory              where           count organisation
=================== =============== ===== ====================================================
accumulators        each slice      8     two banks of four, SRAM k of a bank holds lanes 32k
                                          to 32k + 31
LLR frame buffers   top             8     two frames, one SRAM per slice and frame, a word
                                          holds 64 LLRs (half a column), 48 words per frame
decision buffers    top             2     one frame each, word w holds payload bits 256w to
                                          256w + 255, 45 words per frame
=================== =============== ===== ====================================================

Accumulator SRAMs
-----------------

* Lane 32k + m is in bits [8m+7:8m] of SRAM k, with bit 8m+7 = sent and bits [8m+6:8m] = acc, so one
  word holds one circulant's worth of a lane group.
* A visit (f, j) uses bank (f + j) mod 2, which equals tp mod 2, and word 12f + (j div 2). Visits
  j and j + 1 of a slot share a word address in different banks, and 60 of the 64 words are used.
* A visit reads its bank at E + 1 and writes the same word at E + 4. At any edge, the read belongs
  to the visit issued one cycle earlier and the write to the visit issued four cycles earlier.
  Their tp differ by 3, which is odd, and 120 is even, so the read and the write of one edge always
  fall in different banks and no SRAM is asked for both.
* A drain+init visit reads the old frame's bits at E + 1 and writes the new frame's init at E + 4
  to the same word.

LLR frame buffers
-----------------

Beat b of an input frame carries 64 LLRs of column b div 2, lanes 64(b mod 2) to 64(b mod 2) + 63.
It is written to the SRAM of slice (b div 2) mod 4 at word 2((b div 2) div 4) + (b mod 2), one
write per accepted beat. The stager reads one word per two beats on the init bus of that slice. An
incoming frame writes one buffer while the stager reads the other, so no SRAM is asked for both in
one cycle. A buffer is freed when the stager has sent the last beat of visit 23.

The stager registers each accepted beat (data, word, slice and buffer) and writes it one edge
after it transfers, so the SRAM pins start at a register and not at the LLR ports. The SRAM clocks
arrive ahead of the mean register clock from which the 400 ps input delay counts, and a direct
write missed setup at SS. llr_ready and the framing still act on the transfer itself. A frame can
be taken at the edge that writes its last word, and its first read comes at least one edge later,
because a visit starts only from the registered take.

Decision buffers
----------------

The four slices deliver 512 decision bits in the same cycle, one drain visit every five cycles.
The top writes them as two words in two cycles, so three of every five cycles are free for the
packer's reads. Writes have priority. The packer needs one word for every four payload beats and
starts a frame as soon as its first word is written, and it cannot overtake the drain. A buffer is
freed when the frame's last payload beat is accepted.

Resets
======

There are two reset domains, one per clock. Each reset is asserted asynchronously and released
through a synchronizer in its own domain (``ldpc_reset_sync``, two edges). Every other flop resets
synchronously or has no reset. Flops of the top reset from the synchronizer output.

* rst_core_n alone clears the core domain, which includes the slots, the LLR and decision buffers,
  the counters and the sequence number. Frames in flight are lost. The APB registers keep their
  values.
* rst_apb_n alone clears CTRL to its reset value and any APB handshake in progress. Decoding goes
  on with CTRL at its reset value.
* llr_ready and pay_valid are forced low by the core synchronizer output, and apb_pready by the
  APB one, so no port accepts a transfer while its logic is in reset.
* Each reset must stay asserted for at least two edges of its clock, with the clock running.
* A register without reset must not read a synchronizer's output, which asserts between edges and
  reaches its flops at different times, so that no later edge puts them right. From release 1.4
  the core domain has a copy of its reset that changes only at core_clk edges: a register that
  takes the synchronizer's output, so it asserts at the first edge after the output does and
  releases one edge after it. The counters' hold register, answered flag and acknowledge load by
  it, so the hold register and the acknowledge still change at the same edge after a release, and
  the LLR stager's write stage takes a beat by it, while llr_ready at the port still falls at once.
  A beat taken at the first edge of a reset goes with the frame that the reset discards. The
  synchronizer's first stage feeds only its second. No register without reset in the APB domain
  reads its reset.

Each slice registers its rst_n once at its pin and resets its own state from that copy, so a
slice's state enters and leaves reset one cycle after the top's. The single synchronizer output
could not reach every valid bit of four slices across the strip in one cycle, and the placed top
missed setup at u_slice0/rst_n by 34 ps (runs/ldpc_decoder_place.rst, fixed in commit 8c9c527).
The extra cycle does no harm. A slice's state is lost in a core reset anyway, and after the
release no visit can reach a slice until a whole LLR frame of 192 beats has been taken.

The Junebug-LDPC interface, section Resets, gives what each port and register shows during and
after each reset.

Scan
====

Scan is muxed-D with ASAP7's SDFHx1, which has no reset pin. Synthesis maps registers to
DFFHQNx1, whose output is inverted like the scan flop's, so the swap to SDFHx1 after floorplanning
keeps the polarity of all nets. A chain therefore inverts the shifted data at each flop, and the
scan shift simulation expects each bit inverted once per flop it passes.

============= ======================== ================================================
chains        clock                    ports
============= ======================== ================================================
4 per slice   core_clk                 slice scan_in[3:0], scan_out[3:0], top [4s+3:4s]
4 at the top  core_clk                 top scan_in[19:16], scan_out[19:16]
1 at the top  apb_clk                  top scan_in[20], scan_out[20]
============= ======================== ================================================

* Chains are stitched by location after the first global placement, each within one clock
  domain. The RTL ties scan_out to zero.
* The two reset synchronizers are the only flops with an asynchronous reset, since ASAP7 has no
  scan flop with one. They stay off the chains, and scan_mode bypasses them so that the reset pins
  act directly in test.
* The bypass is written as sync_n OR (scan_mode AND reset) in the top, not as a mux. Synthesis
  built the mux with a consensus term of the reset and sync_n, which kept the raw reset live with
  scan_mode at 0, so it reached apb_pready, llr_ready and the registers' resets without a
  synchronizer. Both forms agree, because the synchronizer is cleared while its reset is low.
* Shift mode holds both resets inactive by case analysis, since shifting never uses them. The
  functional mode leaves them free.
* scan_en is also the test enable of all clock gates, so all gated clocks run during shift.
* Shift mode runs both clocks at 100 MHz.
* Each chain's first SI is fed through an AND with scan_en placed at the west end, and each chain's
  last flop drives scan_out through an AND with scan_en placed beside it. The ANDs on the slice
  chain inputs are in the RTL of the top (slice_scan_in), and the layout adds those of the top's
  own chains when it stitches them. The functional mode sets
  scan_en to 0 by case analysis, so the scan ports carry no timed path at 1 GHz. Without this, the
  chains of u_slice3 would need a 1 mm path to the west-end pins inside the functional port budget
  (finding R15).

Clock gating
============

Each pipeline stage has its own gate (``ldpc_clock_gate`` around ICGx1_ASAP7_75t_R) that follows
the valid bit of the visit the stage holds. SRAM chip and write enables follow the valid bit of the
stage they serve. Gating a slice by one slot's state would stall the other three visits in its
pipeline, so the store would merge stale flips and writes would move into cycles where the bank
rule no longer holds (finding R4). A retired frame waiting for its drain and an empty slot simply
issue no valid visit.

Floorplan
=========

Outline
-------

The block is a strip between the demapper to the north and the outer decoder to the south. From
west to east it holds u_slice0, u_slice1, the top's core region, u_slice2 and u_slice3. u_slice2
and u_slice3 are mirrored (MY), so the inner (east) edges of all slices face the store. Slice edges in
this document are in the slice's own unmirrored frame.

Slice area
----------

============================= ======= ============== ===========================================
group                         cells   area (um2)     basis
============================= ======= ============== ===========================================
registers P1 to P4, staging   5,835   2,127          SDFHx1 at 0.3645 um2
cyclic shifters               10,752  1,411          2 x 6 x 128 x 7 AO22x1 at 0.1312 um2
update lanes                  7,680   768            128 lanes of about 60 cells at 0.10 um2
bank and staging multiplexers 2,048   269            AO22x1
feedthrough repeaters         3,694   377            two BUFx4 per crossing wire at 0.1021 um2
clock tree, gates, taps       500     300            estimate
total                         30,509  5,252
SRAMs                         8       12,449         33.25 x 46.8 um each
============================= ======= ============== ===========================================

At 46% utilization (cells, taps and macros over the core) the core needs
(5,252 + 12,449) / 0.46 = 38,480 um2. The SRAM rows fix the width. Each row is two facing pairs,
each pair an MY SRAM, a 30 um logic column and an R0 SRAM, so a row is
2 x (33.25 + 30 + 33.25) = 193 um, and 195 um with the edge margin. The height is then 197 um, and
we plan with 195 x 200 um, which keeps the macro-free band at 200 - 2 x 46.8 = 106.4 um. The
height is trimmed after the first synthesis so that utilization is 46%.

The slice keeps 128 update lanes. Its first synthesis gave 29,376 cells, of which 5,664 flops and
8 SRAMs, against the 27,000 of the requirements (runs/synth.rst). Halving the lanes halves the
shifters, lane groups and update lanes and would give about 17,500 cells (an estimate from the
per-block counts in the same record), which is further from the planned size and doubles the
frame time.

Slice floorplan
---------------

The SRAM blocks M1 to M4 over its whole outline and has all its signal pins on its west edge on M4
(east when mirrored). No SRAM may stand across the east-west path, and no SRAM's pins may face
another SRAM. A 90 degree turn would put the M4 pins on a north or south edge against the layer's
direction, so SRAMs are placed R0 or MY only.

* The eight SRAMs stand in two rows of four, along the north and south edges.
* In each row, each pair faces a logic column that holds one lane group's update logic, bank
  multiplexers, SRAM registers and staging buffer. The two SRAMs of a pair are the two banks of
  the same 32 lanes.
* The 106 um band between the rows is free of macros. It holds the shifters, P1 and P4 at the
  inner edge, and all east-west traffic, with M6 over the SRAM rows as extra capacity.
* The shifters keep their bits in the north-south direction next to the inner edge, as the pins
  arrive there, so the permutations run on the vertical layers and only the lane traffic of the
  outer lane groups crosses the slice.

Core region and strip
---------------------

The core region is 195 um wide. Its eight LLR buffers stand in two rows of two facing pairs under
its north edge, below the LLR pins, and the two decision buffers are one facing pair on its south
edge, above the payload pins. The parity store, the controller and the merge logic sit in the band
between them, level with the slices' band.

Channels of at most 12 um separate the five regions. A north channel carries the clock trunk and a
south channel carries APB, reset and scan from the west end. The top has only M7 over a slice, and
M7 runs north-south, so the east-west buses pass through the inner slices as feedthrough and the
channels carry only the clock and the slow west-end signals.

===================== ==================================================== ==========
dimension             derivation                                           um
===================== ==================================================== ==========
length                5 x 195 + 4 x 12                                     1,023
height                200 + 12 (north channel) + 12 (south channel)        224
aspect ratio          1,023 / 224                                          4.57
===================== ==================================================== ==========

East-west track budget of u_slice1
----------------------------------

Pitches are those of the kit's technology LEF ($FLOW_HOME/platforms/asap7/lef/
asap7_tech_1x_201209.lef): M2 0.036 um, M4 0.048 um, M6 0.064 um, all horizontal. M2 follows the
kit's track grid of 7 tracks per 0.27 um cell row, because the followpin rails take the eighth.

Demand at two cuts of u_slice1:

======================================= ============ ==========
wires                                   inner edge   mid cut
======================================= ============ ==========
par feedthrough                         768          768
flips (flip_in to the XOR at the edge)  768          768
thru_ctl, thru_init, thru_dec           311          311
own ctl, init, dec buses                311          205
shifted parity to the outer lane groups              384
flips from the outer lane groups                     64
total                                   2,158        2,500
======================================= ============ ==========

At the mid cut the slice's own buses are the init beat bus (130), the decisions of the outer lane groups
(65) and about ten SRAM control wires.

Capacity of a cut through the 200 um height:

===== ================ ========== ======= ============================================ ==========
layer where            span (um)  tracks  lost                                         usable
===== ================ ========== ======= ============================================ ==========
M2    band             106.4      2,758   75% to cell pins and local wiring            690
M4    band             106.4      2,216   18% to the via stacks from rails to M5        1,817
M6    full height      200        3,125   18% to the VDD/VSS strap pairs, clock         2,562
total                                                                                  5,069
===== ================ ========== ======= ============================================ ==========

The M6 straps are pairs of 0.288 um with 0.096 um between them every 4.32 um, which with spacing
takes 11.5 of every 67.5 tracks. The mid cut uses 2,500 / 5,069 = 49% of the usable tracks, and 57%
without M2. The first plan, with two columns of four SRAMs, put about 3,900 wires on M6 alone
against about 2,900 tracks (finding R1). The slice's global route must show zero overflow with
this budget beside it (runs/slice_place.rst).

Pins
----

Slice pins per edge:

====== ======================================================================== =====
edge   ports                                                                    pins
====== ======================================================================== =====
north  core_clk                                                                 1
south  rst_n, scan_en, scan_in[3:0], scan_out[3:0]                              10
inner  par_in, flip_out, ctl_*, init_*, dec_*, thru_ctl_in, thru_init_in,       2,158
       thru_dec_out
outer  par_out, flip_in, thru_ctl_out, thru_init_out, thru_dec_in               1,847
====== ======================================================================== =====

The inner edge has 2,216 M4 tracks in the band and 2,562 free M6 tracks over its height, so the
2,158 pins fit at one pin every other track (2,389 places). Each outer-edge pin is placed at the
same height as the inner-edge pin it connects to in the neighbour, so the wires across the channel
run straight. MY keeps the heights.

Top pins per edge:

====== ============================================================== =====
edge   ports                                                          pins
====== ============================================================== =====
north  llr_data[255:0], llr_first, llr_valid, llr_ready over the core 260
       region, core_clk at mid-north
south  pay_data[63:0], pay_first, pay_last, pay_status[7:0],          76
       pay_valid, pay_ready over the core region
west   APB (81), scan_en, scan_mode, scan_in[20:0], scan_out[20:0],   128
       rst_core_n, rst_apb_n, apb_clk
east   none                                                           0
====== ============================================================== =====

Timing budgets
==============

Values used
-----------

Delays are read from the kit's SS Liberty (0.63 V, 100 C) in $FLOW_HOME/platforms/asap7/lib/NLDM,
LVT flavour. The derived Liberty only lowers maximum transition, so the values are the same. Gates
and flops are read at an input transition of 40 ps and a load of 5.76 fF, repeaters at 40 ps and
23.04 fF (index points of the tables, so no interpolation).

============================= ============================== ========
cell and arc                  file                           ps
============================= ============================== ========
SDFHx1 CLK to QN              SEQ_LVT_SS                     94.3
SDFHx1 setup on D             SEQ_LVT_SS                     25.0
DFFHQNx1 CLK to QN            SEQ_LVT_SS                     92.6
AO22x1, worst arc             AO_LVT_SS                      59.8
XOR2x1, worst arc             SIMPLE_LVT_SS                  52.2
INVx4                         INVBUF_LVT_SS                  20.3
BUFx12f, repeater             INVBUF_LVT_SS                  35.4
fakeram7_64x256 clk to rd_out fakeram7_64x256.lib            218
fakeram7_64x256 setup         fakeram7_64x256.lib            50
============================= ============================== ========

The SRAM view is typical only (0.7 V, 25 C, in ns), so all figures that use it are estimates.
Wires use the kit's layer values (M4 20.3 ohm/um and 0.189 fF/um, M6 11.9 ohm/um and 0.176 fF/um),
taken as 0.5RC per buffered 100 um segment, which is 19.2 ps on M4 and 10.4 ps on M6.

Derates at the slow corner are 1.11 late on cells (5% OCV and 6% aging), 1.05 on nets and 1.16 on
the SRAM (finding R9). Setup uncertainty is 30 ps. The budgets also carry the clock skew that a
path can see, 100 ps across the hierarchy and 60 ps inside a slice.

Loop stages at SS
-----------------

Each row is one cycle of 1,000 ps. Cells = (clock-to-output + logic + repeaters) x 1.11, or the
SRAM's arc x 1.16. Wire is x 1.05.

========== ============================================ ======= ====== ===== ===== ===== ======
path       content                                      cells   wire   setup unc.  skew  slack
========== ============================================ ======= ====== ===== ===== ===== ======
P0 to P1   4 repeaters over 305 um of M6 to u_slice0    261.8   33.3   25    30    100   550
P1 to P2   7 AO22 levels, 3 repeaters, 190 um M4        687.2   38.3   25    30    60    160
P2 to P3   XOR, vote count and 8-bit sum (about 7       751.6   6.0    25    30    60    127
           complex gates), saturation, flip, init
P3 to P4   3 repeaters over 190 um M6, 7 AO22 levels    687.2   59.1   25    30    60    139
           with 190 um M4
P4 to P0   XOR in u_slice1, 4 repeaters over 305 um,    502.1   33.3   25    30    100   310
           valid AO22 and two XORs in the merge
E, address visit control to the SRAM address pins of    379.7   60.6   50    30    100   380
           u_slice0, 7 repeaters over 555 um
E+1, read  SRAM clk to rd_out, bank AO22                319.3   6.0    25    30    60    560
E+4, write P3 to the SRAM data and address pins         222.6   27.3   50    30    60    610
========== ============================================ ======= ====== ===== ===== ===== ======

The worst span runs from the store at the middle of the core region to P1 at u_slice0's inner edge:
about 98 um in the core region and channel, 195 um through u_slice1 and a 12 um channel. The update
stage P2 to P3 is the tightest. The RTL counts the six votes and forms acc + 6 - 2n as one 8-bit
sum before saturating, and synthesis folds the count into the sum's carry tree. Cascaded full
adders followed by a ripple adder would need about 1,020 ps, so the estimate above assumes the
folded depth. The routed slice meets every register-to-register path at SS (runs/slice_route.rst).
SLVT cells on the three slice stages are the reserve, within the 25% cap.

Slice port budgets
------------------

The slice is hardened once, so each port budget covers the worse of its roles. For par_in that
is u_slice0, whose parity first crosses u_slice1. Budgets count from the mean clock arrival at
the slice's registers, and every figure below is in the slice's constraints. Setup uncertainty
(30 ps) comes on top of each bound.

================================ =============== ====== ======================================
ports                            constraint      ps     derivation
================================ =============== ====== ======================================
par_in, ctl_*, init_*            input, max      550    P0 or control register 60, fan-out
                                                        repeaters 40, store to the inner slice
                                                        80, the inner slice's feedthrough 250,
                                                        channel 10, skew 100, margin 10
flip_out                         output, max     320    span back to the store 80, merge 100,
                                                        P0 setup 25, skew 100, margin 15
dec_*                            output, max     450    channel 10, feedthrough 250, span 80,
                                                        setup 25, skew 100 (less 15 margin)
flip_in                          input, max      300    the neighbour's P4 to its pin 200,
                                                        channel 10, skew and margin 90
P4 to flip_out                   max delay       550    with the 320 ps output delay this leaves
                                                        200 ps from the register to the pin
par_out                          output, max     100    with par_in's 550 ps, 250 ps across
                                                        the slice and 70 ps of early-late
                                                        clock spread at the reference pin
thru_*_in, thru_*_out            input 280,      370    the top's register, fan-out, span and
                                 output max             skew on the way in, and the same 250 ps
                                                        across the slice
rst_n, scan_en                   input, max      400    one register at the pin
scan_in, scan_out                input / output  660 /  the strip from the west end at about
                                                 625    0.6 ps/um plus skew
all inputs and outputs           min             0      hold is closed at the registers
================================ =============== ====== ======================================

Inside the slice this leaves 1,000 - 550 - 30 = 420 ps from par_in to P1 (one repeater and setup,
about 65 ps) and from ctl_addr to the SRAM address pins (three repeaters, 250 um and the SRAM
setup, about 195 ps). The flip_in to flip_out path gets 1,000 - 30 - 300 - 320 = 350 ps for one
XOR and the crossing. The par and thru feedthroughs are budgeted by their port delays alone,
because a max delay from an input port still counts the input delay from the reference pin and
so charges the clock insertion to a path that has no register. With one pair of port delays and
no max delay on the P4 registers, u_slice1's flip_in to flip_out path and u_slice0's register
path could not both be held (finding R17). The first routed slice took 230 ps across for par_in to
par_out and up to 223 ps from P4 to flip_out on bits whose pins lie over the SRAM rows
(runs/slice_route.rst), which set the 250 ps and 200 ps figures above.

Clocking
========

core_clk enters at mid-north and runs on M6 and M7 through the north channel to a pin on each
slice's north edge. Inside a slice, clock wiring above the last buffer level stays on M5 and M6.
apb_clk enters at the west end and serves only the APB registers and their synchronizers.

=============================================== ========= ========================================
budget                                          ps        derivation
=============================================== ========= ========================================
insertion, top pin to any core_clk sink         595       requirement
insertion, top pin to a slice clock pin         250       about 414 um of M7 to u_slice0, five
                                                          BUFx12f (177) and wire (40) = 217
insertion, slice pin to a sink                  345       595 - 250, planned about 245 (trunk,
                                                          two H levels, ICG, two leaf levels)
skew over all core_clk sinks, SRAMs included    100       requirement
skew inside a slice                             60        requirement
spread of the four slice pins and top sinks     40        100 - 60
=============================================== ========= ========================================

The branches to u_slice1 and u_slice2 are padded to match those to the outer slices. The top's
own sinks are balanced to the mean slice sink latency. These budgets close at SS only with LVT
clock buffers.

The 50 ps slew limit on clock nets holds at every pin of the clock network, the inputs of tree
buffers and the clock gates' outputs included, not only at register and SRAM clock pins. The tree
builder judges slew on estimated wires, so each level's routing stage reads its routed clock nets
again on parasitics from OpenRCX with the platform's via resistances, the extraction that sign-off
uses, and gives each clock load that lies over 47 ps at SS, with its wire adding 5 ps or more to
its driver's slew, a BUFx12f repeater where its path from the driver is split most evenly and the
rows have room. A load whose slew is that of its driver, such as a clock gate's output, is left
as it is. Wider clock wires are no remedy on this kit: the router keeps the least width on M4 to
M7 and writes a wide rule's wires as taper.

Port delays at the top count from the mean clock arrival at the port registers, not from the
edge at the core_clk pin, and sign-off times them that way. The DSP balances its tree to the
block's insertion delay, which the integration notes give. The 450 ps payload output delay so
leaves 1,000 - 450 - 30 = 520 ps from the port register's own edge for clock-to-output, the
valid gate and the output buffer, at any insertion delay. The port registers must lie within
30 ps of their mean arrival (the sign-off port skew on this kit), so they take their clock from
the same tree level as the rest of the top's registers and get no budget of their own.

Power grid and IR drop
======================

The static IR limit is 3% per rail, split as 1.0% inside a slice and 2.0% at the top, because the
drops of the two levels add. At the typical 0.70 V these are 7 mV and 14 mV. Each SRAM counts
2.5 mW.

* Power enters on M8 and M9 from a bump array on a 50 um pitch for each rail, which puts about 16
  bumps of each rail over a slice. The top's M8 and M9 straps are 2.0 um wide, the largest width
  of these layers, with one strap of each rail every 6.25 um, so that each 16 um bump covers three
  straps of its rail. The slices draw 92 mA each through this grid. With 1.6 um straps on a
  12.5 um pitch the top dropped 2.49% at the slices' pins (runs/ldpc_decoder_signoff.rst, run A).
* The top carries M7 straps down to each slice's M6 strap pins.
* The slice grid is M1 and M2 rails under the cell rows, M5 straps north-south, connected to the
  SRAMs' M4 supply pins, and M6 strap pairs east-west.
* One slice's SRAMs alone draw 8 x 2.5 mW / 0.70 V = 28.6 mA. The logic current comes from the
  workload's power run, so the drop is judged there.

Spare cells
===========

Release 1.2 put a pool of spare cells into the free sites of the released layouts, the 1.0 slice
and the 1.1 top, so that a fix found late can be made in metal only, and release 1.4 puts it by the
same rule into its new top. Every other cell stays where it is. The figures of the pool are in eco/1.2/spares.toml, and scripts/spare_plan.py places
it by the rules below from a query of each released layout.

Mix and grouping
----------------

Spares come in groups. A group holds twelve gates, a tie-high and a tie-low cell, and up to two
scan flops. The gates are in LVT, like the design's critical paths, and the flops are the design's
own SDFHx1 in RVT.

============ ===================== ======= ==================================================
kind         cell                  count   typical use
============ ===================== ======= ==================================================
nand2        NAND2xp5_ASAP7_75t_L  2       decode terms, AND with an inverter
nor2         NOR2xp33_ASAP7_75t_L  2       decode terms, OR with an inverter
inv          INVx1_ASAP7_75t_L     2       polarity, mux select
buf          BUFx2_ASAP7_75t_L     1       a longer or split net
ao22         AO22x1_ASAP7_75t_L    1       2:1 mux with an inverter, and-or terms
oai22        OAI22xp5_ASAP7_75t_L  1       inverted and-or terms, compare
oai21        OAI21xp5_ASAP7_75t_L  1       enables, set and clear terms
xor2, xnor2  XOR2xp5, XNOR2xp5 (L) 1 each  counter bits, compare, parity
ff           SDFHx1_ASAP7_75t_R    0 to 2  a state, a register bit or a pipeline stage
tiehi, tielo TIEHIx1, TIELOx1 (R)  1 each  the group's own ties
============ ===================== ======= ==================================================

The numbers come from the fixes that the block can expect:

* A register-map or counter fix at the top like release 1.1. The layout tool's netlist update
  found that change as 18 gates and five flops. A patch gate maps onto one spare of its kind, or
  onto two or three where the kind is missing (an AND2 is a NAND2 and an INV, a 2:1 mux is an AO22
  and an INV), so such a fix needs about 36 spare gates and five flops, three groups, near the
  counters and APB registers.
* A controller, stager or packer fix, such as a missed state, a pointer wrap or a flag: 10 to 20
  gates and one to three flops, two groups near the unit.
* In the slice, a visit-control fix of the same size, and an SRAM-control fix, which repeats at
  each of the eight SRAMs' enable, write and address logic. A fix in the update lanes themselves
  repeats 128 times and can't be made from spares. Only a fix in a lane group's shared logic
  (bank selects, gates, staging) can. The slice is one master, so a slice fix is the same in all
  four copies and uses the same spares in each.

Coverage, not capacity, then sets the count: the rule below puts more groups near each unit than
its expected fix needs, because a spare is only useful close to the logic that it joins.

Placement rule
--------------

Each cell gets its unit as in the layout pictures: a register by its name, a gate by the registers
that it feeds. The slice's SRAM control is the fan-in of the SRAMs' ce_in, we_in and addr_in pins,
up to and including the registers. The top's counters stand apart from the APB registers, resets
and synchronizers, because they run on core_clk. Buffers and inverters belong to no unit, since
they repeat wires and a fix lands on logic and registers.

For each unit, in the order below, the core is cut into squares whose half diagonal is the unit's
radius. A square with at least the unit's least number of cells not yet within the radius of a
group gets a group at the median of those cells. Then every cell of a unit still farther than the
unit's limit from all groups gets a group in the square with most such cells, until none is left.
A spare's added wire is at most about twice its distance to the logic, so the radius is tightest
where the paths are tightest: the core_clk units near the slice's visit control and SRAM control
and near the top's counters and controller.

============ ================ =========== ======== ========== ===== ======
level        unit             radius (um) least    limit (um) flops groups
============ ================ =========== ======== ========== ===== ======
ldpc_slice   visit control    10          8        15         2     11
ldpc_slice   SRAM control     12          4        15         1     2
ldpc_slice   update lanes     20          8        30         1     18
ldpc_slice   init stage       25          1        30         1     0
ldpc_slice   shifters         30          1        40         0     3
ldpc_decoder counters         10          1        15         2     13
ldpc_decoder APB, resets      25          1        30         2     5
ldpc_decoder controller       10          1        15         2     11
ldpc_decoder LLR stager       20          1        30         1     18
ldpc_decoder output packer    20          1        30         1     6
ldpc_decoder parity store     25          1        35         1     5
============ ================ =========== ======== ========== ===== ======

The groups column gives the slice and the 1.4 top (the 1.1 top had 19, 10, 9, 18, 6 and 4). The
stage places each group on the free sites nearest its target with every other cell locked. Where the released layout is full, the group lands at the nearest free sites instead.
The counters, controller, visit control and SRAM control groups found free sites within 1.3 um of
their targets on 1.2. The rows around the LLR stager's SRAMs at the top are full, and its groups there
moved up to 52 um (52.8 um on 1.4), to the free sites west and east of the SRAM pairs. The packer's groups beside
its SRAMs moved up to 19 um, and the two lane groups beside the SRAMs at the slice's west end up to
19 um, into the logic columns.

The largest distance from a cell of the unit (buffers and inverters aside) to the nearest spare of
each kind, between cell centres, measured by scripts/spare_report.py on the 1.2 slice
(runs/spares.rst) and the 1.4 top (runs/ldpc_decoder_1v4.rst):

============ ================ ======= ================ =============
level        unit             cells   any gate (um)    spare flop (um)
============ ================ ======= ================ =============
ldpc_slice   visit control    172     12.6 to 14.2     12.1
ldpc_slice   SRAM control     56      11.6 to 12.9     23.0
ldpc_slice   update lanes     14,640  28.6 to 29.5     42.8
ldpc_slice   init stage       1,087   18.1 to 19.3     19.3
ldpc_slice   shifters         8,061   25.7 to 26.4     41.1
ldpc_decoder counters         710     8.8 to 10.3      13.3
ldpc_decoder APB, resets      191     14.2 to 15.3     260.7
ldpc_decoder controller       1,012   8.9 to 10.8      9.7
ldpc_decoder LLR stager       2,564   26.7 to 28.4     36.3
ldpc_decoder output packer    1,786   18.5 to 19.7     27.1
ldpc_decoder parity store     7,233   21.8 to 22.9     31.5
============ ================ ======= ================ =============

The gate column gives the range over the nine gate kinds, and every unit lies within its limit
(on the 1.1 top the stager's groups beside its SRAMs were 2 um over, after legalization moved
them). The APB unit's spare flops sit on apb_clk leaves beside the APB registers, and the APB logic
at the west end lies up to 260.7 um from them.
Those paths run on apb_clk at 100 MHz, where that wire costs no time that matters.

Electrical
----------

* Each gate input is tied to the value that gives the gate its least leakage at TT, by the
  Liberty's leakage states: NAND2, OAI21 and BUF low, and NOR2, INV, AO22, OAI22, XOR2 and
  XNOR2 high. A group's tie cells drive only its own spares.
* Outputs are left open.
* A spare flop's D, SI and SE are tied low, so it is off the scan chains, and the chains and chain
  records of the layout are unchanged. The scan shift check lists the spares as allowed off-chain flops.
* A spare flop's clock pin joins the leaf of the nearest register within 10 um whose leaf has no
  spare flop yet, of the unit's clock where there is one (apb_clk for the APB registers). A group
  with no such register gets no flop. A tied clock pin would make the flop an unclocked register,
  which sign-off's timing checks reject, and a fix would have to cut it and route a clock to it
  anyway. One flop on a leaf adds one clock pin and at most about 10 um of wire. A first layout
  with up to six spare flops on one top leaf and 20 um of reach slowed that leaf's launch by 12 ps
  and took the copied counter path from +30.7 to +18.5 ps in the flow, so each leaf takes at most
  one. Sign-off's frozen check then lists the spare flops as the only new sinks of the tree.
* The leaf is the register's own, behind a clock gate or not, so a spare flop runs with the
  logic around it. The spare list names each flop's leaf.
* Every spare and tie cell is set dont_touch in the database, so that no later repair, sizing or
  buffering in the layout tool removes or resizes it. Spares are named spare_gNNN_KIND_I, the tie
  cells spare_gNNN_tiehi and spare_gNNN_tielo, and their nets spare_gNNN_hi and spare_gNNN_lo,
  so a query by the pattern spare_g* finds them all.

Share
-----

============================== ============ ============= ====== ============================
level                          spare cells  tie cells     area   utilization without / with
============================== ============ ============= ====== ============================
ldpc_slice (each of four)      408 gates,   68            49.0   52.65% / 52.78%
                               38 flops                   um2
ldpc_decoder (1.4, own cells)  696 gates,   116           84.1   80.32% / 80.36%
                               66 flops                   um2
============================== ============ ============= ====== ============================

Utilization is cells, taps and macros over the core, as sign-off counts it. A slice's 514 spare
and tie cells are 0.8% of its 62,042 released cells and 0.13% of its core, and the 1.4 top's 878
are 1.3% of its 66,095 (992 of 66,040 on the 1.1 top). The block holds 4 x 514 + 878 = 2,934 spare
and tie cells.

The slice keeps its outline and the locked die-area goals. Its 46% utilization target holds for the
synthesized cells, taps and SRAMs at the floorplan (46.0%), and the spares would add 0.13 points
to it. Repair and the tree took the routed 1.0 slice to 52.65%.

Checks
------

* scripts/spare_report.py compares the final DEF and netlist of each level with the DEF before
  the spare stage and the plan. Every released cell must keep its master, place and orientation, every
  planned cell must be there with its ties, clock leaf and open outputs, and no other cell may
  appear. It writes the spare list of the hand-off.
* The sign-off of each level starts its frozen check from the final DEF before the spare stage (the
  1.0 slice's, the 1.4 top's, and in release 1.2 the 1.1 top's) and keeps ports, pins, pin order,
  outline, placement, clock tree and logic, with the spare flops as the only exceptions. Its goals
  are the planned count of spare and tie cells, no cell moved, resized or removed, and at most
  three rewired nets for each tie net and joined leaf: the net itself and two neighbours that the
  router wires again where a new cell's pins meet their wires. The spare report counts the
  rewired nets by kind.
* On the 1.4 top the stage holds every other routed wire while it routes: each such net carries its
  released shapes as fixed wiring, and only the nets with a shape over a new cell's M1 or M2 pins,
  and those that a violation names after a route, are let go. Afterwards each held net gets its
  own wire back unchanged, and a check of the whole routing must find no violation. The 1.4 top
  rewired 159 neighbours for its 182 tie nets and leaves (341 nets of 546), the 1.2 slice 91 for
  106 (197 of 318) and the 1.1 top 111 for 200 (runs/ldpc_decoder_1v4.rst, sign-off run 3;
  runs/spares.rst).
* The own checks of both levels run on the layouts with their spares, with the spare flops as
  allowed off-chain flops in the scan shift.

Use in the next release
-----------------------

A metal-only change uses the pool as follows. Release 1.3 was the first (below).

* Finding a small patch. The layout tool's netlist update found the 1.1 change as 18 gates, where
  the cone copy of release 1.1 grafted 759 cells, which no pool can take. The update stopped only
  because the new netlist had no scan. The next change's netlist therefore gets the released scan
  structure before the update: the same flop swap and the chain order of the chain records, with
  scan_in and scan_out on the same ports. The update then returns only the functional difference.
* Mapping. Each gate of the patch is matched by function to a spare kind, and a kind that the mix
  lacks is built from two or three spares. Gates are assigned in order of their nets' length, each
  to the nearest free spare of its kind from the centre of its pins. A register of the patch takes
  the nearest free spare flop.
* Spare flops. A flop whose fix needs another clock or enable has its CLK cut from its leaf and
  joined to the nearest leaf of that clock. A flop that must be scanned takes the place of a
  neighbouring chain link: its SI moves from the tie net to the previous flop's QN, the next
  flop's SI moves to its QN, and the chain record gets the new link. Its SE joins the chain's
  scan enable.
* Layers. Only wiring and vias change: V1 to M6 in the slice and V1 to M7 at the top. The cells,
  their M1 pins, the fill and the taps stay, and the unused spares stay tied.
* Checks. Its sign-off's [frozen] starts from the released final DEF and keeps base_layers (the same
  cells in the same places, fill too), with ports, pins, pin_order and outline, and its goals set
  cells_added, cells_removed, cells_moved and cells_resized to 0. The netlist and logic checks
  then follow from equiv and rtl against the new RTL.

Release 1.3: a metal-only change
================================

Release 1.3 adds the error flag STATUS[2] and moves ID to 0x4C44_0102 (Junebug-LDPC interface,
sections Revisions and STATUS). The change comes after the base layers of release 1.2 are committed,
so it is made in metal only on the 1.2 top. This is the first use of the spare pool; it follows the
section Use in the next release above.

Function and registers
----------------------

* The RTL change is in the APB register block alone, on apb_clk: one new register (the flag), the
  read value of STATUS bit 2 and ID bits 1:0. The RTL adds no other register, because the pool has
  exactly one spare flop on an apb_clk leaf (below).
* The flag is set from the registered response (respond, penable and pslverr at the completing
  edge), never from a signal of the core domain, so a counter read that a core reset ends sets it
  through the synchronized core_ready that already decides pslverr. It clears when a read of
  0x008 completes, and a set wins over a clear.
* The flag is reset by the block's synchronous rst_n, the APB reset after its synchronizer and
  the scan_mode bypass, like every other APB register. No scan flop has an asynchronous reset.

Finding the patch
-----------------

1. The 1.3 tree is the 1.1 tree with the 1.3 patch. Synthesis runs on it as for 1.1, with the same
   script and constraints.
2. The layout tool's netlist update compares the synthesized netlist with a copy of the 1.2 top's
   final database, and the netlist that it leaves is compared with the released one. Its result is
   only read and kept in the record.
3. The synthesized netlist has no scan, so the update also reports the scan structure as changed.
   Each such difference must be of four kinds, or the step fails: a scan flop taken back to its
   plain twin, its SI and SE pins, the scan port nets, and ties on scan_out. They are counted and
   left out. What remains is the update's functional patch: 11 gates, the new register and three
   moved pins.
4. That patch reads the address decode and apb_penable at the west end of the south channel,
   beside the APB pins, 370 um from the APB registers, and no mapping of it onto the spares met the
   slew limit (Limit of the pool, below). The patch that is mapped is therefore written by hand at
   gate level from the RTL difference (eco/1.3/patch.v), over released nets that already reach the
   APB registers:

   * an access completes where respond is 1 and its released next state is 0, since that next
     state is rst_n && !penable while respond is 1, so the flag reads apb_penable through it;
   * a read of word 2 is misaligned exactly when the access is bad (!bad_access and !mapped are
     both at the registers), which stands for apb_paddr[1:0];
   * the ID read term of prdata's ID bits, word != 2 on its way to prdata[1], pwrite, respond,
     pslverr and rst_n (with its scan_mode bypass) are there in buffered copies;
   * while ID is loaded, prdata[0]'s released next state is 1 and prdata[1]'s is 0, and while STATUS
     is loaded prdata[2]'s is 0, so each of the three D pins moves to an XOR or OR of its released
     next state with the load.

   A step checks the hand-written patch before mapping: every gate on a spare kind and named after
   a free spare of that kind, every input a released net with a driver, every output a moved pin's
   or the register's net. Sign-off's equiv (against the 1.3 synthesis), rtl (against the 1.3 tree)
   and the scan shift check prove the result.
5. Putting the released scan structure into the netlist before the update, as the section Use in
   the next release proposed, was not needed, since the four kinds separate cleanly and the mapped
   patch is written over released nets.

Mapping onto spares
-------------------

* The patch's gates are already on the spare kinds (NAND2, NOR2, INV, BUF, AO22, OAI22, OAI21, XOR2
  and XNOR2; an AO22 with paired inputs serves as an OR2, an OAI21 with A1 and A2 joined as a
  NAND2), each named after the spare that it takes. They sit in the groups nearest their pins: the
  prdata logic, and every reader of a weak released driver, in g001 beside the APB registers; the
  flag's next state in g002, between them and the flag's flop; a buffer of g006 beside the flop for
  the flag's QN. Every wire of more than 10 um starts at a BUFx2, an INVx1 or a buffer of the
  released design. A gate that names no spare would take the nearest free spare of its kind from
  the centre of the released pins that its nets reach, a read net counted at its driver and its
  readers.
* The flag register takes spare_g006_ff_1 (x = 422.1 um, y = 26.5 um), the only spare flop on an
  apb_clk leaf (clknet_leaf_2_apb_clk, which also clocks prdata and select registers), so the clock
  tree keeps its cells, places and sinks. Its D joins the patch. It joins the APB chain (20)
  between the two consecutive links whose added wire is least, clear[4] and request, whose link
  runs through two buffers: its SI takes the net between them, beside the flop, and its QN drives
  the second buffer, so the shift path keeps both. Its SE joins the later link's scan enable
  branch. The chain record gets the new link. The parity of every later link and of scan_out[20]
  flips, since the scan flop's output is inverted, and the flag leaves the list of off-chain
  spare flops.
* A used spare's inputs are cut from their tie nets. Tie cells stay, also where they then drive
  nothing, and unused spares stay tied. Released cells that the patch leaves without a reader stay
  in place and wired.
* Hold, if a patch path or a new chain link needs it, is repaired only with spare BUF and INV
  pairs; no cell is added. None was needed.

Layers and routing
------------------

* Only wires and vias of the top's signal layers change: M2 to M7 with the vias V1 to V6. The
  routing has no M1 wire, and a V1 via's bottom enclosure lies on the cell's M1 pin. No cell is
  added, removed, moved or resized, fill and taps included, and the grid's layers above M7 keep
  every shape.
* The stage reads the 1.2 top's final database, edits the nets, removes the wires of each net
  whose pins change and routes them again, globally and then in detail, with the other wires kept.
  The fill stays in place throughout.

Checks
------

* Sign-off's [frozen] starts from the 1.2 top's final DEF and keeps base_layers (the same cells in
  the same places, fill too), ports, pins, pin_order, outline and clock_tree, and the wires and
  vias on V7, M8, V8 and M9. It counts a V1 via's bottom enclosure as a change on M1, so M1 can't be
  kept there; the mask comparison below bounds M1 instead. Its goals hold cells_added, cells_removed, cells_moved and
  cells_resized at 0 and bound nets_rerouted by three times the nets whose pins change (the patch
  nets, the cut tie nets and the chain's nets), which the stage lists.
* equiv proves the 1.3 layout against the 1.3 synthesis, rtl against the 1.3 tree, and levels reads
  the 1.2 slice's whole run.
* A mask comparison reads the 1.2 and 1.3 top GDS layer by layer and lists each layer that differs
  with its shape counts. No layer below V1 may differ, except M1 shapes that are the bottom
  enclosures of V1 vias. It is seen to fail on 1.1 against 1.2, whose spares changed the base
  layers.
* The project's own checks run as for 1.2: flat timing at SS and FF through the hierarchy with the
  1.2 slices, clock budgets, IR sum, scan shift of every chain with the new link, reset simulation,
  SLVT and floorplan.

Limit of the pool
-----------------

On the 1.2 top, the APB and counter logic that release 1.1 placed at the west end and in the south
channel had no spare flop within 356 um (counters, core_clk) and 384 um (APB): the nearest spare
flops were those beside the APB registers and counters at x = 376 to 460 um. On the 1.4 top the
counters have one within 13.3 um, but the APB logic's nearest spare flop on apb_clk is 260.7 um
away. A fix that needs a register on core_clk 356 um from a spare flop would put that much wire
on each side of it, into and out of the register. With the platform's M4 values (20 ohm and
0.19 fF per um), one such wire unbuffered has an Elmore delay of about 240 ps, and with spare
buffers as repeaters still about 100 ps; two of them take a third of the 1.0 GHz cycle from paths
whose setup slack at the top is 30 to 40 ps. Such a fix can't be made in metal. On apb_clk the
time is no concern, but the slew limit is (below). Release 1.4 adds no cell beyond the pool's rule,
so a register fix in the APB logic and a fix across the channel still need an all-layer release.

Release 1.3 showed that a crossing fails on apb_clk too, for slew rather than for time. The
netlist update's patch joins the address decode at the west end, beside the APB pins, with the
flag and the registered response at the APB registers 370 um east, twice. The released design
crosses with BUFx3 repeaters every 48 to 72 um. The pool has BUFx2 and weaker cells, one group
every 30 to 71 um along the south channel, and at SS none of them drives such a hop within the
100 ps slew limit: the best of four mappings of that patch still left 61 pins over 85 ps in the
flow (runs/ldpc_decoder_1v3.rst). The change went through only because everything that the flag
needs already reaches the APB registers, so a patch written over those nets crosses nothing. A
later metal-only fix that must cross the channel needs, in the next all-layer release, repeaters of
BUFx4 or stronger every 35 um along the channel from x = 30 to 380 um, about ten cells in its free
sites, which such a fix would then take as its buffers.

Release 1.4: a new layout of the top
====================================

Release 1.4 mends the counter read at a core reset (Resets, above; design review R45). Its
registers, ID and port behaviour are those of 1.3 (Junebug-LDPC interface, section Revisions).

Why a new layout
----------------

The mend needs a register on core_clk beside the counters, and the 1.2 pool had no spare flop
within 356 um of them (Limit of the pool, above), so it can't be made in metal. A functional ECO
on the 1.3 top would have grafted the new register and the changed cones onto a database that
already carries the 1.1 cone copy and the hand-written 1.3 patch. The top is therefore laid out
again from the RTL with the top's own flow, constraints and settings:

* The 1.4 tree is the RTL with the patches of 1.1, 1.3 and 1.4 in that order. Synthesis, scan
  swap, placement, scan stitching, the clock tree, routing, the routed repair and fill run as for
  the 1.0 top, on the views of the 1.2 slice, which is unchanged.
* The spare stage then puts the pool into the new layout's free sites by the rule of the section
  Spare cells, with every other cell locked and every wire held that the new cells' pins do not
  meet. The rule gives 58 groups at the top on this layout
  (878 spare and tie cells, 66 spare flops) where the 1.1 top had 66. The counters now have a spare
  flop within 13.3 um and every spare gate kind within 10.3 um.
* The chains of the top are stitched again by location. Chains 16 to 19 hold 1,535 flops each, the
  copy of the core reset included, and chain 20 holds the 55 APB flops, the error flag included.
* The 1.1 cone copy and the 1.3 metal-only stage are not part of the build any more; the RTL
  patches carry their function.

Checks
------

* Sign-off's [frozen] starts from the new layout before the spare stage and keeps ports, pins, pin
  order, outline, placement, clock tree and logic, with the spare flops as the only new sinks. Its
  goals are the planned count of spare and tie cells and the bound on rerouted nets, as in 1.2.
* Sign-off's crossings check reads the reset's copy as a register on the synchronizer's output, and
  the two scan bypass terms (scan_mode && rst_core_n, scan_mode && rst_apb_n) are kept wires, so
  each is one gate whose output is constant in function mode and no register sees a raw reset.
* The clock layer report traces core_clk and apb_clk at the top and fails on a missing clock port.
* An own check simulates the routed top with its delays at SS while a short core reset is swept
  across the edge that serves a waiting counter read and the edge that takes an LLR beat. Each
  read must end in one of the interface's outcomes, and no register without reset may meet the
  reset inside its setup or hold window. It fails on the 1.3 layout and passes on 1.4.

Frame error rate
================

The table gives the decoding rule above as the model implements it, at MAXIT = 8, on random
payloads encoded by the model's encoder, sent as BPSK over AWGN and quantized with alpha = 0.5.
It has 2,000 frames per point with seed 1. A frame error is a frame with any wrong payload bit,
BER counts wrong payload bits over 11,520 bits per frame, and the mean iterations include the 8 of
every frame that does not converge. The rows from 5.0 dB on are the output of
``python3 model/fer.py`` with its defaults (three processes), and the 4.5 dB row is from
``python3 model/fer.py --ebn0 4.5``.

========== ======= ============ ========= ========= ================
Eb/N0 (dB) frames  frame errors FER       BER       mean iterations
========== ======= ============ ========= ========= ================
4.50       2,000   2,000        1.00      1.42e-02  8.00
5.00       2,000   2,000        1.00      7.30e-03  8.00
5.25       2,000   1,920        9.60e-01  3.35e-03  7.95
5.50       2,000   1,287        6.43e-01  8.00e-04  7.38
5.75       2,000   377          1.89e-01  9.39e-05  5.91
6.00       2,000   60           3.00e-02  7.47e-06  4.52
6.25       2,000   0            0         0         3.64
6.50       2,000   0            0         0         3.20
7.00       2,000   0            0         0         2.55
========== ======= ============ ========= ========= ================

The waterfall lies between 5.25 and 6.25 dB. Above it the model saw no frame error in 2,000
frames per point, so the table says nothing about the error floor.

The testbench's case sets are not drawn at a realistic operating point. The workload set is drawn
at 4.5 dB (tests/cases/workload/info.txt), where no frame converges, so it measures the iteration
ceiling, which sets the throughput goal and the worst-case activity for power. The mixed set
takes frames from 4.5 to 8.0 dB to put early-converging frames right behind frames at the
ceiling.

Verification
============

The Python model in model/ (code construction, encoder, channel, bit-exact decoder, schedule)
comes first and writes the testbench's case sets into tests/cases/ with their expected payload and
status. The self-checking testbench tb/ldpc_decoder_tb.sv is written from this document and
the Junebug-LDPC interface and compares each payload beat and status word with the model.

================== ===========================================================================
run                covers
================== ===========================================================================
+test=workload     frames streamed at the iteration ceiling, prints FIGURE frame_cycles by the
                   throughput rule, gives the activity for power (R5, R12)
+test=mixed        early-converging frames right behind non-converging ones, frames converged
                   after the init pass, payload back-pressure (R2, R4)
+test=startup      beats offered during core reset, all five slots filled in consecutive
                   passes, the slot 4 to slot 0 init boundary (R7, R11)
+test=clean        frames without channel errors, converged after the init pass
+test=stall        back-pressure on both the LLR and the payload port
+test=core_reset   rst_core_n alone in mid-traffic, counter reads across it, a payload frame cut
                   short, a beat offered in the first cycle after release; the LLR source
                   running on through the reset from beat 99; counter reads during, across and
                   right after long and short core resets (R3, R13, R18, R19, R20)
+test=apb_reset    rst_apb_n alone in mid-traffic, a counter read cut off by it, an access in the
                   first cycle after release; counter reads cut at 40 points, and back-to-back
                   reads with core_clk slowed to 30 ns (R3, R20)
+test=apb          register map, error responses, counters and CLEAR during traffic, enable = 0
                   in mid-frame (R14)
+test=max_iter     max_iter changed between frames, values 0 and 9 to 15 acting as 8 (R16)
+test=framing      llr_first early and late, stray beats, framing error counts
+test=scan_mode    the clean set with scan_mode at 1, so both reset synchronizers are bypassed
================== ===========================================================================

The slice has a bench of its own, tb/ldpc_slice_tb.sv, written from the interface, section Slice
ports. It drives ``ldpc_slice`` alone at its ports with init visits, drains each of them without
iterations, and checks dec_data against the signs of the LLRs sent (LLR m of beat b in lane
32b + m), flip_out against the same signs rotated by the visit's shifts, and the feedthroughs. It
is an extra bench in signoff/ldpc_slice.toml: it counts for the slice's coverage and mutants
checks, but not at a release, where only the top's testbench binds.

================== ===========================================================================
run                covers
================== ===========================================================================
+test=init_burst   the four beats of each visit back to back, as the top's stager sends them,
                   with issues late enough that beats wait for the staging buffer that the
                   visit two back frees at E + 3
+test=init_gaps    gaps of one to three cycles between the beats of a visit and before its
                   beat 0, which the interface allows and the top's stager never sends
================== ===========================================================================

Outside the testbench, the scan shift simulation shifts through all chains, a four-state
simulation checks that no control output is unknown after reset, and flat timing is run across the
hierarchy. What each run showed goes into runs/.

RTL freeze
==========

The RTL is frozen from commit a6043a2, the last change that the first routed layouts and sign-off
runs called for (the registered LLR write, the RTL's scan gates on the slice chain inputs and the
reset bypass as an AND-OR). A later RTL change needs a reason from a report, a review or a failing
test, and its run record names it.
