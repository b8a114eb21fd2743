Runs
====

Runs that decided something, newest last. Timing is at the slow corner (SS) unless noted.

===================== ================= ========= ========= ========= ========== ===== ==========
run                   stage reached     WNS (ps)  TNS (ns)  hold (ps) overflow   DRC   area (um2)
===================== ================= ========= ========= ========= ========== ===== ==========
`slice_place`_        detailed place    -41.4     -1.70     +41.8     not run    n/a   19,165
`top_place`_          detailed place    -34.0     -0.05     +45.3     not run    n/a   177,291
`slice_synth`_        synthesis         -192.1    -98.67    n/a       n/a        n/a   15,915
`top_synth`_          synthesis         -4,810.2  -53.84    n/a       n/a        n/a   17,711
`slice_route`_        GDS, sign-off     -346.5    -295.5    +14.2     0          0     20,028
`top_route`_          GDS, sign-off     -55.2     -1.77     +13.1     0          0     178,177
`top_route2`_         GDS, sign-off     -24.2     -0.10     +12.7     0          0     178,086
`slice_signoff`_      SIGNOFF PASS      +1.0      0         +13.1     0          0     19,429
`top_route3`_         GDS, sign-off     +20.5     0         +13.4     0          0     177,745
`top_signoff`_ A      SIGNOFF FAIL      +30.0     0         +13.2     0          0     177,745
`top_route4`_         GDS, sign-off     +23.7     0         +14.5     0          0     178,451
`top_signoff`_ B      SIGNOFF PASS      +25.8     0         +14.1     0          0     178,451
`slice_crossings`_    GDS, sign-off     +26.1     0         +14.3     0          0     19,861
`slice_signoff`_ E    SIGNOFF FAIL      +22.7     0         +12.8     0          0     not kept
`slice_signoff`_ F    SIGNOFF PASS      +29.4     0         +14.1     0          0     19,861
`top_route5`_         GDS, sign-off     +36.4     0         +14.0     0          0     177,728
`top_signoff`_ D      SIGNOFF PASS      +35.2     0         +13.7     0          0     177,728
`release`_ slice      SIGNOFF PASS      +29.4     0         +14.1     0          0     19,861
`release`_ top        SIGNOFF PASS      +35.2     0         +13.7     0          0     177,728
`top_eco1`_ run 1     SIGNOFF FAIL      +32.6     0         +12.6     0          0     177,749
`top_eco1`_ run 2     SIGNOFF PASS      +32.1     0         +12.2     0          0     177,751
`release`_ 1.1 slice  SIGNOFF PASS      +29.4     0         +14.1     0          0     19,861
`release`_ 1.1 top    SIGNOFF PASS      +32.1     0         +12.2     0          0     177,751
`spares`_ slice 1     SIGNOFF FAIL      +30.3     0         +13.3     0          0     19,910
`spares`_ slice 2     SIGNOFF PASS      +30.3     0         +14.1     0          0     19,910
`spares`_ top 1       SIGNOFF PASS      +32.4     0         +11.8     0          0     177,844
`release`_ 1.2 slice  SIGNOFF PASS      +30.3     0         +14.1     0          0     19,910
`release`_ 1.2 top    SIGNOFF PASS      +32.4     0         +11.8     0          0     177,844
`top_1v3`_ run 3      SIGNOFF FAIL      +32.4     0         +11.7     0          0     177,844
`top_1v3`_ run 4      SIGNOFF FAIL      +32.4     0         +11.8     0          0     177,844
`top_1v3`_ run 5      SIGNOFF FAIL      +32.4     0         +11.8     0          0     177,844
`release`_ 1.3 slice  SIGNOFF PASS      +30.3     0         +14.1     0          0     19,910
`release`_ 1.3 top    SIGNOFF PASS      +32.4     0         +11.8     0          0     177,844
`top_1v4`_ run 1      SIGNOFF FAIL      n/a       n/a       n/a       0          n/a   not kept
`top_1v4`_ run 2      SIGNOFF FAIL      +45.9     0         +13.3     0          0     177,888
`release`_ 1.4 slice  SIGNOFF PASS      +30.3     0         +14.1     0          0     19,910
`release`_ 1.4 top    SIGNOFF PASS      +45.9     0         +13.3     0          0     177,888
`top_1v4`_ run 3      SIGNOFF PASS      +46.0     0         +13.3     0          0     177,888
`release`_ 1.4 slice  SIGNOFF PASS      +30.3     0         +14.1     0          0     19,910
`release`_ 1.4 top    SIGNOFF PASS      +46.0     0         +13.3     0          0     177,888
`clock_slew`_ slice   SIGNOFF PASS      +23.5     0         +14.1     0          0     19,916
`clock_slew`_ top     SIGNOFF PASS      +22.0     0         +13.9     0          0     178,088
`clock_slew`_ slice 2 SIGNOFF PASS      +24.4     0         +14.1     0          0     19,900
`clock_slew`_ top 2   SIGNOFF PASS      +54.3     0         +13.7     0          0     178,018
===================== ================= ========= ========= ========= ========== ===== ==========

.. _release: release.rst

.. _top_eco1: ldpc_decoder_eco1.rst

.. _top_1v3: ldpc_decoder_1v3.rst

.. _top_1v4: ldpc_decoder_1v4.rst

.. _clock_slew: clock_slew.rst

The top_1v4 rows are sign-off runs of release 1.4's top (ldpc_decoder-1v4), laid out again from
the RTL with the reset's registered copy and given its spare pool afterwards. Run 1 failed
crossings, because the copy then read the reset synchronizer's first stage, and was stopped there.
Run 2, on the fourth layout, failed only the goal on rerouted nets (634 of 546). The spare plan then
raised the bound to 910, and the first pair of 1.4 release rows (commit 00ca1a1) passed against it.
With the bound at 546 again and the spare stage holding the released wires, run 3 passed with 341
rerouted nets on the same layout before the spares, and the second pair of release rows is the
release build of commit e2c6d0d.

The first clock_slew rows are the sign-off runs of both levels laid out again with the clock slew
repair on their routes (build of commit 5f8a1a4). Both passed; the own check of clock insertion
then failed at 610.5 ps against 595. The rows marked 2 are the runs on the build of commit 616a0cc,
whose repair adds a repeater only where no other remedy serves; the own checks passed on them, with
575.4 ps of insertion (runs/clock_slew.rst, section Insertion).

The top_1v3 rows are sign-off runs of release 1.3's top (ldpc_decoder-1v3), the 1.2 top with the
error flag and the new ID made in metal only on the 1.2 spares. Run 3 (on an earlier machine, the
netlist update's patch mapped by synthesis) failed electrical on the patch's slew and capacitance
(55 and 3 pins), and levels, because the slice's GDS had been merged again after the slice's own
run; runs 1 and 2 were stopped after their first checks. Run 4, on the first layout of the
hand-written patch, passed electrical and failed equiv and rtl (design review, R44), and was
stopped there. Run 5, on the corrected layout, failed only levels, for the same reason as run 3;
the release rebuilt its layout and signed it off.

.. image:: ldpc_decoder_1v3.png
   :width: 400

.. _spares: spares.rst

The spares rows are the sign-off runs of the 1.2 levels (ldpc_slice-1v2 and ldpc_decoder-1v2), the
released 1.0 slice and 1.1 top with the spare cells of the plan of record in their free sites.
Slice run 1, on a first layout with 503 spare and tie cells, failed only the record check, which
had no row for the new configuration yet; slice run 2 and top run 1 recorded the rows and are the
layouts that release 1.2 rebuilt.

The top_eco1 rows are the sign-off runs of release 1.1's top (ldpc_decoder-eco1), the 1.0 top
with the change grafted on by a functional ECO. Run 1 failed the electrical check on 18 ports that
met copied logic without a buffer; run 2 is the layout that release 1.1 rebuilt.

.. image:: ldpc_decoder_eco1.png
   :width: 400

The release rows are clean rebuilds at the sign-off command's release bars: release 1.0 of commit
8b8a179, with the same final DEFs as runs F and D, release 1.1 of commit 664978e, with the
slice of run F and the 1.1 top of top_eco1 run 2, and release 1.2 of commit 45d62d4, with the
layouts of spares slice 2 and top 1, release 1.3 of commit a23cd64, with the 1.2 slice and the
layout of top_1v3 run 5, and release 1.4 of commit 00ca1a1, with the 1.2 slice and the layout of
top_1v4 run 2.

.. _slice_signoff: slice_signoff.rst

The slice_signoff row is the sign-off command's own figures of its run D: slack on extracted
wires at SS, hold the worst of SS, TT and FF, and area the cells and SRAM outlines.

Area counts cells, taps and the eight SRAM outlines. Hold is with ideal clocks.

.. _slice_place: slice_place.rst

.. image:: ldpc_slice_place.png
   :width: 300

The top's area counts its cells, taps, the four slice outlines and its ten SRAM outlines.

.. _top_place: ldpc_decoder_place.rst

Synthesis slack is by ideal clocks and fan-out wires, before repair. The top's worst path is from
scan_mode to apb_pready, not a functional path, and its area leaves out the four slices.

.. _slice_synth: synth.rst
.. _top_synth: synth.rst

The routed slice is timed on extracted wires with its clock tree, and its hold is the worst of
SS, TT and FF. Its setup misses are the feedthrough bounds, which count the clock latency (see
the record).

.. _slice_route: slice_route.rst

.. image:: ldpc_slice_route.png
   :width: 300

The routed top is timed in the same way with the routed slice's views, after its ECO stage. Its
area counts its cells, taps, the four slice outlines and its ten SRAM outlines.

.. _top_route: ldpc_decoder_route.rst

.. image:: ldpc_decoder_route.png
   :width: 700

The second routed top is built on the slice's views after its feedthrough budgets moved to port
delays, with the registered LLR beat and the RTL's slice scan gates. Its sign-off was run in part,
without drc.

.. _top_route2: ldpc_decoder_route2.rst

The third routed top is built on the views and GDS of the slice that passed its whole run, with
the clock tree built without placement regions, the M8 and M9 straps at half the pitch and the
ECO's repair on the extracted routes. Its figures are the flow's, after fill.

.. _top_route3: ldpc_decoder_route3.rst

.. image:: ldpc_decoder_finish.png
   :width: 700

The top_signoff rows are the sign-off command's own figures of its whole runs. Run A, on the
third layout, failed on ir alone (2.49% against 2.0% at the slices' pins), with three slew pins
open. Run B, on the fourth layout, passed every check.

.. _top_signoff: ldpc_decoder_signoff.rst

The fourth routed top has the M8 and M9 straps at 2.0 um on a 6.25 um pitch, every repair aimed
at 85 ps of slew and a kept buffer on each scan port. Its figures are the flow's, after fill.

.. _top_route4: ldpc_decoder_route4.rst

The slice_crossings row is the flow's own timing of the slice with its crossings planned in the
floorplan, which run F then judged whole. Run E, on an earlier layout of them, failed its
parasitics check on the new cells' names, and its slack figures read the planned nets without
parasitics.

.. _slice_crossings: slice_crossings.rst

The fifth routed top is built on the slice of run F, with the output gates of llr_ready and
pay_valid fixed at their pins, wide wires for the last slew misses over the LLR SRAM rows, and a
clock tree balanced against a quarter of the slice's clock path spread. Its figures are the flow's,
after fill. Run D is the sign-off command's whole run on it.

.. _top_route5: ldpc_decoder_route5.rst

.. image:: ldpc_decoder_units.png
   :width: 700
