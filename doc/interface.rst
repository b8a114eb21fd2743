======================
Junebug-LDPC interface
======================

This document specifies what is seen at the ports of ``ldpc_decoder`` and of the hardened
``ldpc_slice``, and at the APB registers. The testbench is written from it. The decoding rule and
the schedule behind these ports are in the Junebug-LDPC plan of record.

It covers four revisions of the block. Release 1.1 differs from release 1.0 only in the APB
registers ID and CLEAR and in what a CLEAR write hands to the core domain. Release 1.2 has the
function of 1.1 (it adds spare cells only), and what this text says of 1.1 holds for 1.2. Release
1.3 differs from 1.1 only in ID and in the error flag STATUS[2] (see Revisions below). Release 1.4
has the registers, ID included, and the port behaviour of 1.3, and what this text says of 1.3 holds
for 1.4. It corrects the counter read at a core reset (see Counter reads), which in earlier
releases could return a mixture of two values when rst_core_n asserted at the edge that served the
read. Where the text says nothing of a revision, it holds for all.

The decoder has two clock domains. The core domain runs on core_clk (1.0 GHz) and owns the LLR
and payload ports, the decoding state and the counters. The APB domain runs on apb_clk (100 MHz,
asynchronous to core_clk) and owns the APB port and the CTRL register. All ports other than the
resets are sampled or driven on the rising edge of their domain's clock.

Top ports
=========

============== === ===== ========= ==========================================================
port           dir width clock     meaning
============== === ===== ========= ==========================================================
core_clk       in  1               core clock, 1.0 GHz
apb_clk        in  1               APB clock, 100 MHz, asynchronous
rst_core_n     in  1     async     core domain reset, active low, released through the core
                                   reset synchronizer
rst_apb_n      in  1     async     APB domain reset, active low, released through the APB
                                   reset synchronizer
llr_data       in  256   core_clk  64 LLRs of one beat
llr_first      in  1     core_clk  beat 0 of a frame
llr_valid      in  1     core_clk  beat offered
llr_ready      out 1     core_clk  beat can be taken
pay_data       out 64    core_clk  64 payload bits of one beat
pay_first      out 1     core_clk  beat 0 of a frame
pay_last       out 1     core_clk  beat 179 of a frame
pay_status     out 8     core_clk  frame status, the same on every beat of a frame
pay_valid      out 1     core_clk  beat offered
pay_ready      in  1     core_clk  beat can be taken
apb_psel       in  1     apb_clk   APB select
apb_penable    in  1     apb_clk   APB access phase
apb_pwrite     in  1     apb_clk   write access
apb_paddr      in  12    apb_clk   byte address
apb_pwdata     in  32    apb_clk   write data
apb_prdata     out 32    apb_clk   read data
apb_pready     out 1     apb_clk   access completes
apb_pslverr    out 1     apb_clk   error response, valid with apb_pready
scan_en        in  1               scan shift enable, also the test enable of the clock gates
scan_mode      in  1               test mode, bypasses both reset synchronizers
scan_in        in  21              chain inputs
scan_out       out 21              chain outputs
============== === ===== ========= ==========================================================

The functional mode holds scan_en and scan_mode at 0. scan_in[15:0] and scan_out[15:0] serve the
slices, four chains each, with slice s on bits [4s+3:4s]. Bits [19:16] are the top's core_clk
chains and bit 20 is the APB chain. In the RTL scan_out is tied to 0.

Port budgets at the top, as the sign-off limits set them:

=============================================== =================== =====================
ports                                           input delay (max)   output delay (max)
=============================================== =================== =====================
llr_*, pay_* and the other ports, functional    400 ps              450 ps
apb_p*, functional                              5 ns                5 ns
every port, shift mode                          3 ns                3 ns
=============================================== =================== =====================

LLR input
=========

Beat format
-----------

A frame is 192 beats in block-column order. Beat b carries 64 LLRs of column b div 2, lanes
64(b mod 2) to 64(b mod 2) + 63. LLR k of the beat is in llr_data[4k+3:4k] and belongs to
variable 128(b div 2) + 64(b mod 2) + k. An LLR is 4-bit two's complement (-8 to +7), and a
positive value means that bit 0 is the more likely. llr_first is 1 on beat 0 and 0 on beats 1 to
191.

Handshake
---------

* A beat transfers on a core_clk edge where llr_valid and llr_ready are both 1. Nothing else
  counts, so the source may change or withdraw a beat that has not transferred.
* llr_ready does not depend on llr_valid in the same cycle, and it may fall without a transfer.
* llr_ready is 1 when the core domain is out of reset, the synchronized CTRL.enable is 1, and the
  frame buffer that takes the next beat is free or holds the frame in progress. The decoder has
  two LLR frame buffers, so llr_ready falls after the last beat of a frame when the other buffer
  still holds a frame whose init pass has not finished reading it.
* A frame is accepted when its 192nd beat transfers. FRAMES_IN counts it, and the frame gets the
  next sequence number (0 after core reset, then counting mod 8).

Framing errors
--------------

============================================== ==================================================
case                                           outcome
============================================== ==================================================
llr_first on a beat while a frame is partly    the partial frame is discarded, FRAMING_ERRORS
received (1 to 191 beats so far)               += 1, and this beat is beat 0 of a new frame
a beat without llr_first while no frame is in  the beat transfers and is dropped,
progress                                       FRAMING_ERRORS += 1
llr_first late (missing on the intended beat   every beat before it is dropped and counted as
0, present on a later one)                     above, and the frame starts at the llr_first beat
============================================== ==================================================

A discarded or dropped beat does not reach a slot and takes no sequence number. A frame starts
only at a beat with llr_first, also after a core reset (see Core reset alone).

Payload output
==============

Beat format
-----------

A frame is 180 beats. Beat b carries payload bits 64b to 64b + 63, with bit k of pay_data being
payload bit 64b + k. Payload bit n is the decision for variable n (block columns 0 to 89).

=========== ======================================================================
pay_status  meaning
=========== ======================================================================
[0]         converged: the syndrome was zero when the frame retired
[4:1]       iterations, 0 to 8, as defined in the plan of record, section Decoding rule
[7:5]       sequence number of the frame mod 8, counted from 0 after core reset
=========== ======================================================================

Handshake and order
-------------------

* A beat transfers on a core_clk edge where pay_valid and pay_ready are both 1.
* Once pay_valid is 1 it stays 1, with pay_data, pay_first, pay_last and pay_status unchanged,
  until the beat transfers. Only a core reset ends it earlier.
* pay_valid may be 0 between beats of a frame and between frames. The sink must not rely on
  consecutive beats.
* Frames leave in the order in which they were accepted on the LLR port, whatever their
  iteration counts.
* A frame is output when its last beat (pay_last) transfers. FRAMES_OUT, FRAMES_UNCONVERGED and
  ITERATIONS count it in that cycle.
* Every frame is sent whole, from its pay_first beat to its pay_last beat, except a frame cut off
  by a core reset (see Core reset alone).
* pay_data, pay_first, pay_last and pay_status carry meaning only while pay_valid is 1.

APB
===

Protocol
--------

The port is an APB3 completer. An access is a setup phase (psel = 1, penable = 0) followed by an
access phase (psel = 1, penable = 1) that lasts until apb_pready is 1. apb_prdata and apb_pslverr
are valid in the cycle where apb_pready is 1. A write returns prdata = 0.

* ID, CTRL and STATUS accesses, and all error responses, complete in the first cycle of the
  access phase, without wait states. The one exception is an access started while the APB reset
  synchronizer still holds the domain after a release, which waits until it releases (see APB
  reset alone).
* Counter reads and CLEAR writes with a clearing bit set (bit 0 in 1.0; any of bits 5:0 in 1.1,
  see CLEAR) cross into the core domain and insert wait states until the core acknowledges. There
  are at least two. The count depends on the phase of the two clocks, and is one more when the
  setup phase directly follows the completion of another counter read or CLEAR write with a
  clearing bit set, because that handshake's acknowledge is still falling. The count is the same
  for every combination of clearing bits.

Register map
------------

Offsets are byte addresses on apb_paddr[11:0]. Only the nine word addresses below are mapped.

====== ================== ====== ============ =================================================
offset name               access reset        fields
====== ================== ====== ============ =================================================
0x000  ID                 RO     see ID       constant: 0x4C44_0100 in 1.0, 0x4C44_0101 in 1.1,
                                                0x4C44_0102 in 1.3
0x004  CTRL               RW     0x0000_0081  [0] enable, [7:4] max_iter
0x008  STATUS             RO     see STATUS   [0] core_ready, [1] busy; in 1.3 also [2] error,
                                                which a STATUS read clears
0x00C  CLEAR              WO     -            1.0: [0] clears all five counters;
                                                1.1: [0] as in 1.0, [5:1] one counter each
0x010  FRAMES_IN          RO     0            frames accepted on the LLR port
0x014  FRAMES_OUT         RO     0            frames whose last payload beat transferred
0x018  FRAMES_UNCONVERGED RO     0            output frames with pay_status[0] = 0
0x01C  ITERATIONS         RO     0            sum of pay_status[4:1] of output frames
0x020  FRAMING_ERRORS     RO     0            LLR framing errors
====== ================== ====== ============ =================================================

* CTRL.enable (bit 0) lets llr_ready rise. It is 1 after APB reset.
* CTRL.max_iter (bits 7:4) sets MAXIT for frames decided after it reaches the core. Values 1 to 8
  are used as written, and 0 and 9 to 15 act as 8. The field reads back as written.
* Other CTRL bits ignore writes and read 0. STATUS bits 31:2 read 0 in 1.0 and 1.1, and bits
  31:3 in 1.3.
* STATUS.core_ready is 1 when the core domain is out of reset. STATUS.busy is 1 when any slot
  holds a frame, any LLR frame buffer holds beats (a partial frame included) or any decision
  buffer is claimed. Both are synchronized into apb_clk and lag the core by two to three apb_clk
  cycles. Their synchronizers have no reset, so both also follow the core through an APB reset.
* The counters live in the core domain, are 32 bits wide and wrap. FRAMES_UNCONVERGED and
  ITERATIONS change only together with FRAMES_OUT. FRAMING_ERRORS counts one per discarded partial
  frame and one per dropped beat.

Revisions
---------

========================= ============================ ====================================== ==========================
item                      release 1.0                  release 1.1 (and 1.2)                  release 1.3 (and 1.4)
========================= ============================ ====================================== ==========================
ID                        0x4C44_0100                  0x4C44_0101                            0x4C44_0102
CLEAR clearing bits       [0]                          [5:0]                                  as 1.1
CLEAR bits read           none beyond bit 0            none beyond bit 5                      as 1.1
what a clear clears       all five counters            the counters that its bits select      as 1.1
write with no clearing    no wait states, no effect    no wait states, no effect              as 1.1
bit set                   (bit 0 = 0)                  (bits 5:0 = 0)
write with a clearing     handshake with the core,     the same handshake and wait states,    as 1.1
bit set                   wait states as for a         for any combination of bits
                          counter read
STATUS[2]                 reads 0                      reads 0                                error flag (see STATUS)
STATUS bits that read 0   31:2                         31:2                                   31:3
========================= ============================ ====================================== ==========================

Everything else at the ports, the counter read and every access's response and timing included,
is the same in all revisions. Software written for 1.1 runs on 1.3 unchanged as long as it does not
require STATUS[2] to read 0 and does not require ID to read 0x4C44_0101: on 1.3 a STATUS read
returns 1 in bit 2 if an access has completed with an error since the last STATUS read or APB
reset. It tells 1.3 apart by ID[7:0] = 0x02.

ID
--

ID is read only and constant. Writes to it are errors (see Error responses).

======= ====== ===================================================================
bits    value  meaning
======= ====== ===================================================================
[31:16] 0x4C44 block code, the letters "LD" in ASCII; the same in every revision
[15:8]  0x01   major revision: 1 for the 1.x releases
[7:0]   0x0N   minor revision: 0 in release 1.0, 1 in releases 1.1 and 1.2, 2 in release 1.3
======= ====== ===================================================================

Software tells the revisions apart by ID[7:0]. A 1.1 block reads 0x4C44_0101, and so does a 1.2
block, which has the same function. A 1.3 block reads 0x4C44_0102.

STATUS
------

STATUS is read only. A write to it is an error (see Error responses).

======= ===================== =============================================================
bit     name                  meaning
======= ===================== =============================================================
[0]     core_ready            the core domain is out of reset, synchronized into apb_clk
[1]     busy                  the core holds or receives a frame, synchronized into apb_clk
[2]     error (1.3 only)      an access has completed with apb_pslverr = 1 since the last
                              STATUS read or APB reset; 0 in 1.0 and 1.1
[31:3]  -                     read 0
======= ===================== =============================================================

Error flag (release 1.3). A bus bridge that drops apb_pslverr hides refused accesses from software;
STATUS.error shows them.

* The flag is set at the end of every APB access that completes with apb_pslverr = 1: it reads 1
  from the apb_clk edge at which apb_psel, apb_penable, apb_pready and apb_pslverr are all 1. Every
  case of Error responses sets it, a counter read or CLEAR write that ends with the error because
  STATUS.core_ready fell included.
* A STATUS read is a read at byte address 0x008 exactly. It completes without error and returns
  the flag as sampled at the apb_clk edge that prepares its response: the edge that ends its setup
  phase, or, for a read held in wait states after an APB reset, the third apb_clk edge after the
  release. The flag clears at the edge at which the read completes. The next STATUS read therefore
  returns 0 unless another access has completed with an error between the two reads. Since APB has
  one access at a time, no error can complete between a STATUS read's sampling edge and its
  completion, and should a set and a clear ever meet, the set wins.
* A read of 0x009, 0x00A or 0x00B is not a STATUS read. It is an error (unaligned address), so it
  sets the flag.
* A write to STATUS is an error: it completes with apb_pslverr = 1, does not clear the flag, and sets
  it.
* An access that completes without error, other than a STATUS read, leaves the flag as it is.
* The flag lives in the APB domain on apb_clk alone; it crosses no clock domain. rst_apb_n clears it
  (it is 0 after the APB reset synchronizer releases, and reads 0 in the first access after the
  release). A core reset alone leaves it as it is; a counter read or CLEAR write that the core
  reset ends with apb_pslverr = 1 sets it.
* While rst_apb_n holds the APB domain in reset, no access completes, so none sets the flag. An
  access whose completing edge coincides with the assertion of rst_apb_n may be seen completed by
  the requester while the flag is cleared by the reset. The requester must not assert rst_apb_n
  within one apb_clk cycle of an access's completing edge if it relies on the flag.

CLEAR
-----

CLEAR is write only, and a read of it is an error in both revisions. Its clearing bits select
counters:

====== ============================= ========== ==========
bit    clears                        in 1.0     in 1.1
====== ============================= ========== ==========
[0]    all five counters             yes        yes
[1]    FRAMES_IN                     ignored    yes
[2]    FRAMES_OUT                    ignored    yes
[3]    FRAMES_UNCONVERGED            ignored    yes
[4]    ITERATIONS                    ignored    yes
[5]    FRAMING_ERRORS                ignored    yes
[31:6] nothing                       ignored    ignored
====== ============================= ========== ==========

* In 1.1 a counter is cleared if bit 0 or its own bit is 1. Any combination of bits 5:0 may be
  set in one write, and bit 0 with other bits acts as bit 0 alone. A write whose value is 1 acts
  the same in both revisions, so 1.0 software runs unchanged on 1.1.
* One write is one handshake. Every counter that it selects becomes 0 in the same core cycle,
  the core cycle in which the request is seen, and the counters it does not select keep counting
  through that cycle as usual.
* A write with no clearing bit set (bits 5:0 = 0 in 1.1, bit 0 = 0 in 1.0) completes without
  wait states, with apb_pslverr = 0, and has no effect, also while STATUS.core_ready is 0. Only
  right after an APB reset is it held, like every access, until the APB reset synchronizer
  releases (see APB reset alone).
* In 1.1 the APB side hands the core a five-bit mask, one bit a counter, with the request. It is
  held while the request is high, like the counter select, and is all 0 for a counter read.

Error responses
---------------

The following complete without wait states with apb_pslverr = 1 and apb_prdata = 0, and have no
effect other than setting STATUS.error in 1.3:

* an address other than the nine word offsets, including any with apb_paddr[1:0] != 0
* a write to ID, STATUS or a counter
* a read of CLEAR

A counter read or a CLEAR write with a clearing bit set also ends with apb_pslverr = 1 and apb_prdata = 0
when STATUS.core_ready is 0 at any apb_clk edge while it waits, without wait states if it is 0
from the start. An access that finds STATUS.core_ready at 0 at the edge that prepares its response
(the end of its setup phase, or the third apb_clk edge after an APB release for an access held
there) does not raise the counter request, so it never reaches the core. A CLEAR write with no
clearing bit set completes without wait states and has no effect.

Counter reads
-------------

A counter read is a four-phase handshake on the levels of a request and an acknowledge, through
two-flop synchronizers in both directions. The core domain copies the selected counter into a hold
register when it sees the request and then raises the acknowledge. The hold register is not reset.
Its load follows a copy of the core reset that changes only at core_clk edges, so all of its bits
load at the same edge or none do, and it stays stable while the acknowledge is high. A request that
the core sees at the first core_clk edge after rst_core_n asserts is still served there, with the
count from before the reset. The request falls when the access completes and the acknowledge
follows it. A new request is raised only at an apb_clk edge where the synchronized acknowledge is 0,
also after an APB reset, so an acknowledge still on its way from an earlier handshake cannot
complete the new access.

* The value returned is the counter in the core cycle in which the request is seen. Increments
  after that cycle are not included.
* Reads of different counters are separate accesses and are not atomic with each other. For
  example, FRAMES_OUT and ITERATIONS read back to back can straddle an output frame.
* A read does not return a mixture of bits of two values.

The core also keeps a flag, without reset, that marks the current request as answered. The
acknowledge falls in a core reset, but a request answered before the reset is acknowledged again
after the release and the hold register is not reloaded. After a short reset the APB side can still
act on the first acknowledge, which is then in its synchronizer, and take the hold register while
the core is already out of reset. The flag clears when the request falls.

Scan
====

Scan is muxed-D. In shift mode (scan_en = 1, scan_mode = 1) both clocks run at 100 MHz and each
chain shifts one bit per edge of its clock, with scan_out[n] the last flop of chain n. The scan
flop's output is inverted, so a bit arrives at scan_out inverted once for each flop it passed. The
reset synchronizers are not on any chain, and with scan_mode = 1 rst_core_n and rst_apb_n act
directly. Each chain's scan_in and scan_out pass through an AND with scan_en, so they are 0 inside
the decoder in the functional mode.

The APB chain (bit 20) holds 54 flops in releases 1.0 to 1.2 and 55 in release 1.3, whose error
flag joins it. The order of every chain is in the hand-off's chain file of each release.

Slice ports
===========

The slice ``ldpc_slice`` is hardened once and placed four times. Its ports are fixed. Edges are in
the slice's own frame, with the inner edge (east) facing the parity store and the outer edge
(west) facing the outer neighbour. u_slice2 and u_slice3 are placed mirrored (MY).

============= === ===== ====== ===============================================================
port          dir width edge   meaning
============= === ===== ====== ===============================================================
core_clk      in  1     north  clock
rst_n         in  1     south  synchronous reset, active low, from the top's core reset
                               synchronizer, registered once at the pin
scan_en       in  1     south  scan shift enable and clock-gate test enable
scan_in       in  4     south  chain inputs (stitched after placement)
scan_out      out 4     south  chain outputs (tied 0 in RTL)
par_in        in  768   inner  parity of the visit's slot, captured by P1 at E + 1
par_out       out 768   outer  par_in, unregistered, for the outer neighbour
flip_in       in  768   outer  the outer neighbour's flip_out
flip_out      out 768   inner  P4 flip register XOR flip_in, unregistered
ctl_iter      in  1     inner  the visit is an iteration
ctl_init      in  1     inner  the visit loads LLRs
ctl_drain     in  1     inner  the visit reads decisions out
ctl_bank      in  1     inner  SRAM bank of the visit, tp mod 2
ctl_addr      in  6     inner  SRAM word address, 12f + (j div 2)
ctl_shift     in  42    inner  shifts s(r, 4j + s) of this slice's column, row r in [7r+6:7r]
init_data     in  128   inner  32 LLRs of one init beat
init_valid    in  1     inner  init beat valid
init_first    in  1     inner  beat 0 of a visit's four beats
dec_data      out 128   inner  sent bits of the drained column, lane i at bit i
dec_valid     out 1     inner  dec_data holds a drained column
thru_ctl_in   in  52    inner  the outer neighbour's ctl bundle
thru_ctl_out  out 52    outer  thru_ctl_in, unregistered
thru_init_in  in  130   inner  the outer neighbour's init bundle
thru_init_out out 130   outer  thru_init_in, unregistered
thru_dec_in   in  129   outer  the outer neighbour's dec bundle
thru_dec_out  out 129   inner  thru_dec_in, unregistered
============= === ===== ====== ===============================================================

Bundles
-------

The bundles are defined once in rtl/ldpc_pkg.sv. Bit 0 is the LSB.

=========== ===== ==========================================================================
bundle      width layout
=========== ===== ==========================================================================
ctl         52    [0] iter, [1] init, [2] drain, [3] bank, [9:4] addr, [51:10] shift
init        130   [127:0] data, [128] valid, [129] first
dec         129   [127:0] data, [128] valid
=========== ===== ==========================================================================

Visit timing
------------

E is the issue edge of a visit at the top, where the top's P0 and visit-control registers capture
it. The ctl fields and par_in of the visit are stable at the slice's ports from E until E + 1.

* P1 captures par_in and the ctl fields at E + 1 when iter, init or drain is 1. The SRAMs of bank
  ctl_bank capture the read address from the ports at the same edge for iter or drain.
* dec_data and dec_valid are registered at E + 3 and hold for one cycle. dec_valid is 0 for any
  visit that is not a drain.
* The P4 flips are registered at E + 4, and flip_out is their XOR with flip_in. The top merges a
  flip bus only when its own copy of the visit's iter or init is 1, since P4 is not cleared for
  other visits.
* Init beats carry 32 LLRs each. LLR m of beat b (b = 0 to 3 of the visit) is in
  init_data[4m+3:4m] and belongs to lane 32b + m. The four beats of a visit arrive in order,
  beat 0 with init_first = 1, not necessarily in consecutive cycles.
* The slice stages two visits of beats. The top must have all four beats of a visit captured by
  E + 2 and must not have more than two visits outstanding. A staging buffer consumed by an init
  visit takes a beat again from E + 3.
* The top ties each slice input that has no driver to 0 (flip_in and thru_dec_in of u_slice0 and
  u_slice3, and thru_ctl_in and thru_init_in of u_slice0 and u_slice3) and leaves unused outputs
  open.
* The slice registers rst_n once at its pin and resets its state from that copy, so its state
  enters and leaves reset one core_clk cycle after the top's.

Where requests meet
===================

APB and traffic
---------------

======================================== =================================================
case                                     outcome
======================================== =================================================
ID, CTRL or STATUS access during traffic no effect on traffic, no wait states
counter read during traffic              the counter in the core cycle in which the request
                                         is seen
two counter reads in a row               each is its own snapshot, not atomic together
CLEAR during traffic                     the counters that the write selects (all five in
                                         1.0) become 0 in the core cycle in which the
                                         request is seen. An increment of a selected
                                         counter in that cycle is lost, and its later
                                         events count from 0. A counter not selected takes
                                         its increment of that cycle and keeps its value.
CLEAR and a count of the same counter    the counter reads 0 after the clear, not 1: the
in one core cycle                        clear wins over the increment
counter read right after a CLEAR         a selected counter returns only events after the
                                         clear; one not selected returns its full count
counter read after a CLEAR write         sees no value from before the clear, because
completes                                the CLEAR completes only after the acknowledge
CLEAR and a counter read                 cannot overlap, as APB has one access at a time
======================================== =================================================

CTRL changes
------------

CTRL takes a write's value at the apb_clk edge that ends its setup phase (for a write held after
an APB reset, the third apb_clk edge after the release), one apb_clk cycle before the write
completes. Its bits reach the core domain through per-bit two-flop synchronizers two to three
core_clk cycles after that edge. A CTRL write cut off by an APB reset after that edge has acted
until the reset returns CTRL to its reset value.

* enable = 0. llr_ready is 0 from the core cycle after the synchronized bit falls, also in the
  middle of a frame. The partial frame waits and continues when enable returns to 1. Frames already
  accepted are decoded and output normally, and the payload port is not affected.
* max_iter. MAXIT is sampled for each frame when its init pass is decided, so frames already
  decided keep their value. The core takes a new max_iter only once the synchronized field has
  been equal at two consecutive core_clk edges, so a frame gets either the old or the new value,
  not a mixture of their bits. Each frame accepted after the write completes gets the new value.
  A frame accepted before the write and not yet decided may get either.

Back-pressure
-------------

* LLR port. The decoder holds llr_ready low while both frame buffers are full or enable is 0.
  A beat is taken only on a transfer, so a source that drops llr_valid loses nothing.
* Payload port. While pay_valid is 1 and pay_ready is 0 the beat is held stable. Holding
  pay_ready low for long fills both decision buffers, after which retired frames wait in their
  slots, new frames stop entering, and llr_ready falls once both LLR frame buffers are full. No
  frame is dropped and the order is kept.

Resets
======

Each reset is asserted asynchronously and must stay low for at least two edges of its own clock,
with that clock running. Its release is synchronized in its own domain and takes effect two edges
later.

Core reset alone
----------------

rst_core_n clears the whole core domain: the slots, the LLR and decision buffers, the partial frame
in progress, the counters, the sequence number and the acknowledge of the core side. The counter
hold register and its answered flag are not reset (see Counter reads).

* Frames in flight are lost. A payload frame being sent ends without its pay_last beat, and the
  sink must drop it. The next payload beat is the pay_first beat of the first frame accepted after
  the release, which carries sequence number 0, so no frame is joined from two parts.
* llr_ready and pay_valid are 0 from the assertion of rst_core_n, without waiting for a clock
  edge.
* The APB registers keep their values, STATUS.error in 1.3 included. STATUS.core_ready reads 0 two
  to three apb_clk cycles after the assertion. Counter reads and CLEAR writes then end with
  pslverr = 1 and prdata = 0, and in 1.3 each such end sets STATUS.error.
* A counter read that is waiting when the reset asserts ends in one of two ways. It returns the
  value captured before the reset, with pslverr = 0, or it ends with pslverr = 1 and prdata = 0.
  If the core sees the request only after its release, the read returns the counter counted since
  the release, usually 0. The read completes in every case, also after a reset shorter than two
  apb_clk cycles that STATUS.core_ready does not show.
* A CLEAR write that is waiting when the reset asserts ends in one of three ways. If the core
  served it before the reset, its acknowledge is already on the way and the write completes with
  pslverr = 0, also while rst_core_n is still low, within three apb_clk cycles of the assertion.
  Otherwise it ends with pslverr = 1, or completes after the release. In every case all five
  counters read 0 afterwards, apart from events after the release, whatever bits the write
  selected, because the core reset clears every counter.
* The source of a frame cut off by the reset sees llr_ready low. It need not be reset with the
  core. If it resumes the same frame after the release, llr_ready is 1 as usual, and each of those
  beats lacks llr_first and is taken, dropped and counted in FRAMING_ERRORS. The decoder keeps no
  beat count across the reset. The next beat with llr_first starts a frame, and every frame from
  there on is framed and decoded as usual.

After the release, llr_ready stays 0 until the core reset synchronizer releases (two core_clk
edges) and rises after the third core_clk edge after the release if the synchronized enable is 1,
so the first beat can transfer at the fourth. A beat offered in the first cycle after the
release is taken only on an edge where llr_ready is 1. The first frame accepted gets sequence
number 0, and all counters start from 0.

STATUS.core_ready returns to 1 two to three apb_clk cycles after the core reset synchronizer
releases. Until then a counter access still ends with the error, also one set up in the first
apb_clk cycle after the release. A counter access whose setup phase is sampled at the fourth
apb_clk edge after the release of rst_core_n or later reaches the core. It returns the count since
the release and never a value held from before the reset.

APB reset alone
---------------

rst_apb_n clears CTRL to 0x0000_0081, STATUS.error in 1.3 and any APB handshake in progress.
Decoding goes on.

* apb_pready is 0 from the assertion of rst_apb_n, so no access completes during the reset.
* rst_apb_n returns CTRL to 0x0000_0081 at the first apb_clk edge after its assertion, and the
  core sees enable = 1 and max_iter = 8 two to three core_clk cycles after that edge. llr_ready
  can therefore rise if enable was 0, and frames decided from then on use MAXIT = 8.
* A counter read cut off by the reset returns nothing. The core sees the request fall and lowers
  its acknowledge.
* A CLEAR cut off by the reset may or may not have cleared the counters that it selects,
  depending on whether the core had already seen the request. It never clears a counter that it
  does not select, and it clears all the selected ones or none of them.
* The LLR and payload ports and the counters are not affected.

After the release, apb_pready stays 0 until the APB reset synchronizer releases (two apb_clk
edges). An access started in the first cycle after the release is held in wait states. Its
response is prepared at the third apb_clk edge after the release, the first at which the domain is
out of reset, and it completes at the fourth. A counter read or CLEAR started then also waits until
the acknowledge of a handshake cut off by the reset has returned to 0, so it cannot complete with
an old value.

Outputs during reset
--------------------

============== ============================== ==================================================
output         during its domain's reset      notes
============== ============================== ==================================================
llr_ready      0                              forced by the core reset synchronizer
pay_valid      0                              forced by the core reset synchronizer
pay_data,      not defined                    read only while pay_valid is 1
pay_first,
pay_last,
pay_status
apb_pready     0                              forced by the APB reset synchronizer
apb_prdata     0 from the first apb_clk edge  read only when apb_pready is 1
apb_pslverr    0 from the first apb_clk edge  read only when apb_pready is 1
scan_out       0                              0 in the functional mode
============== ============================== ==================================================
