Top sign-off
============

Whole sign-off runs of ``ldpc_decoder`` (``signoff run signoff/ldpc_decoder.toml -j 8 --record``).
Runs A and B read the slices of the slice's run D, and run D those of its run F
(runs/slice_signoff.rst), each of which passed whole, so the levels check reads that run.

Run A
-----

Run A judged the third routed top (runs/ldpc_decoder_route3.rst), which make built from commit
9bd6dda. It took 76 minutes on eight cores. drc ran on 470 of the die's 2,346 windows.

``SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: ir; open: electrical``

============ ========= ======================================================================
check        verdict   figure or failed item
============ ========= ======================================================================
lock         PASS      the limits as locked
design       PASS
size         PASS      18,176 synthesized cells, 131,240 over both levels
structure    PASS      27 unread inputs listed
equiv        PASS      compared with scan_en at 0
rtl          PASS
bench        PASS      12 runs, bench_frame_cycles 216
coverage     PASS      lines 100%, branches 98.8%
crossings    PASS
placement    PASS
gatesim      PASS      24 runs on the synthesized and the final netlist
mutants      PASS      29 of 30 and 19 of 20, survivors 10 and 104 (tb/pending)
lvs          PASS      ldpc_slice traced to its pins, fakeram7_64x256 as LEF pins
grid         PASS
electrical   OPEN      3 pins over the 100 ps slew limit at SS (tb/pending), TT and FF pass
parasitics   PASS
slack        PASS      setup +30.0 / +214.1 / +280.9 ps at SS / TT / FF, hold +13.2 ps (FF)
corners      PASS
macros       PASS
power        PASS      336.9 mW, 312.1 mW of it in the four slices and ten SRAMs
exceptions   PASS      15 exceptions over 950 endpoints
clocks       PASS      latency 510 ps at SS over the top's registers, skew 25 ps, port skew
                       14 ps, clock slew 18 ps
constrained  PASS
sdc          PASS
ir           FAIL      VDD and VSS 2.49% (17.4 mV) against 2.0%, at u_slice2 and u_slice1
routing      PASS      0 router violations, 873 mm of wire
drc          PASS      0 markers beyond the stock classes, 303,139 in 13 stock classes
levels       PASS      the slice's run D on the same GDS and RTL
goals        PASS      payload 53.3 Gb/s
============ ========= ======================================================================

frozen, antenna, rebuilt, faults and record were not applicable (record wrote 15 figures to
runs/signoff.csv).

IR drop
~~~~~~~

The slices now count with the 64.7 mW of their own run, where the second layout's runs gave them
none. A slice draws 92 mA in 195 by 200 um, 2.4 W/mm2, and the top's grid must bring it from the
bumps to the slice's M6 straps through the M9, M8 and M7 straps. The EM currents show up to
7.3 mA in an M9 strap and 5.0 mA in an M8 strap, against 1.9 mA in the slice-pin M6 segments and
their M6 to M7 vias, so the drop lies in the M8 and M9 straps. The core region reads 1.56% at
most and the channels under 0.1%. The sum over the levels is 2.77%, under the 3% total, but the
top's own 2.0% share is missed.

Slew
~~~~

rebuffer11399/A (103.6 ps), load_slew37659/A (101.9 ps) and rebuffer25224/A (100.2 ps) are far
loads of two nets that a BUFx12f or BUFx16f near (500, 122) um drives north over the LLR SRAM
row to its west and east ends at y = 203 um. The router's full extraction reads 93 to 98 ps
there, under the limit, so its repair leaves them.

DRC
~~~

The window reports hold 315 GCUT.AUX.1, 164 M4.W.5, 22 M5.W.5, 13 V1.M2.EN.2, 10 M2.A.1 and one
M3.A.1 marker beyond the stock classes, and none of them is among the markers that the check
counted (violations.txt holds only stock classes). They lie in the margin round a window, where
shapes that touch the margin are written whole and their neighbours are not. Each of the 315 gate
cut markers was looked up in the full GDS: every flagged gate cut meets a gate there, which lies
just outside the margin. The same markers were taken for the top's own faults in the stopped
DRC of the second layout.

Lines from run A::

    PASS  slack        39 of 39 items passed, 1991 s
    OPEN  electrical   11 of 13 items passed, 1988 s
            fail slew/func/SS: 3 pins over; worst rebuffer11399/A 0.1036 ns (at most 0.1),
            load_slew37659/A 0.1019 ns (at most 0.1)
    FAIL  ir           0 of 2 items passed, 3040 s
            fail drop/VDD: 2.4893 % (at most 2), 17.4 mV at u_slice2 (700.83, 110.024)
            fail drop/VSS: 2.488 % (at most 2), 17.4 mV at u_slice1 (310.65, 111.8)
    PASS  drc          3 of 3 items passed, 4579 s
            note: the deck ran on 470 of the die's 2346 windows; --seed draws others
            note: 303139 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: ir; open: electrical; not
    applicable: frozen, antenna, rebuilt, faults, record

Run B
-----

Run B judged the fourth routed top (runs/ldpc_decoder_route4.rst), which make built from commit
dd6114c, with the M8 and M9 straps at 2.0 um on a 6.25 um pitch, every repair aimed at 85 ps of
slew and a kept buffer on each scan port. It took 78 minutes on eight cores.

``SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

================================ =============== =============== =========
figure                           run A           run B           limit
================================ =============== =============== =========
setup slack, SS / TT / FF (ps)   +30.0 / +214.1  +25.8 / +209.6  0
                                 / +280.9        / +271.7
hold slack, worst (ps)           +13.2           +14.1           0
pins over the slew limit         3 at SS         0               0
IR drop, VDD / VSS               2.49% / 2.49%   1.61% / 1.63%   2.0%
clock latency, top registers     510 ps          515 ps
clock skew, top registers        25 ps           22 ps
port skew                        14 ps           10 ps           30 ps
clock slew                       18 ps           16 ps           50 ps
power                            336.9 mW        338.8 mW
placed cells                     50,669          54,401
DRC beyond the stock classes     0               0               0
router violations                0               0               0
================================ =============== =============== =========

Every check that passed in run A passed again, and ir and electrical now pass. The window reports
of drc again hold gate-cut, M4 and M5 width and small-area markers at the outer edges of window
margins, none of them counted (violations.txt holds only stock classes).

Lines from run B::

    PASS  electrical   13 of 13 items passed, 1935 s
    PASS  slack        39 of 39 items passed, 1938 s
    PASS  clocks       16 of 16 items passed, 2568 s
    PASS  ir           2 of 2 items passed, 2887 s
            note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the
            720 points of power.sources
    PASS  drc          3 of 3 items passed, 4374 s
            note: the deck ran on 470 of the die's 2346 windows; --seed draws others
            note: 438427 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on run B's netlists and parasitics (runs/checks.rst): flat setup +2.3 ps
at SS and +240.8 ps at FF, hold +37.0 and +11.6 ps, insertion 577.3 ps and skew 57.3 ps at SS,
IR sum 0.28% + 1.63% = 1.92% of 3%, scan shift of the slice's 4 chains and the top's 21, reset, SLVT and channels.

Run D
-----

Run D judged the fifth routed top (runs/ldpc_decoder_route5.rst), which make built from commit
a1fc6d1 on the slice of run F. It took 54 minutes on eight cores. A run C on the layout before
the clock tree change was stopped after flat timing of that layout failed the insertion limit.

``SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

============ ========= ======================================================================
check        verdict   figure or item
============ ========= ======================================================================
slack        PASS      setup +35.2 / +224.2 / +285.8 ps at SS / TT / FF, hold +13.7 ps
electrical   PASS      no pin over a slew, capacitance or port-buffer limit
clocks       PASS      latency 507 ps at SS over the top's registers, skew 24 ps, port skew
                       12 ps, clock slew 16 ps
ir           PASS      VDD 1.65% (11.5 mV at u_slice2), VSS 1.67% (11.7 mV at u_slice1)
power        PASS      343.8 mW on the workload at TT
mutants      PASS      29 of 30 and 19 of 20, survivors 10 and 104 (tb/pending)
coverage     PASS      lines 100%, branches 98.8%
drc          PASS      0 markers beyond the stock classes, 436,628 stock markers
levels       PASS      the slice's run F
goals        PASS      216 cycles a frame, 53.3 Gb/s, die 224,499 um2 (at most 225,000)
============ ========= ======================================================================

Both modes are timed at every corner. In shift mode, with both clocks at 100 MHz and 3 ns on
every port, the SS items of the slack check read:

============ =========== ===================================================================
item         slack       path
============ =========== ===================================================================
setup        +257.9 ps   u_apb_regs.select[2] to u_counters.hold[3] (a crossing under its
                         own max delay)
output_setup +4,972.6 ps u_slice3/scan_out[3] to scan_out[15]
hold         +36.1 ps    llr_valid to u_llr_stager.stage_valid
============ =========== ===================================================================

In the functional mode scan_out is held at 0 by scan_en, so the long chain ends at the west end
are not timed against the 1 GHz port budgets.

Every other check passed as in run B. Against run B the SS setup margin rose from +25.8 to
+35.2 ps, the top's cell area fell from 7,391 to 7,042 um2, and power rose from 338.8 to
343.8 mW with the slice's planned crossings.
