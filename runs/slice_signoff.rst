Slice sign-off
==============

Whole sign-off runs of ``ldpc_slice`` (``signoff run signoff/ldpc_slice.toml -j 6 --record``) on the
routed slice, each on the layout that make rebuilt from the constraints of its commit. Each took
42 to 47 minutes, most of it in drc, mutants and the timing sessions.

Runs
----

========= =============== =========================================================================
run       verdict         failed checks
========= =============== =========================================================================
A         FAIL            rtl (layout older than the RTL); power, ir and timing (a Liberty file
                          was rewritten while the run read it)
B         FAIL            slack: par_in to par_out -377 ps at SS, the ``thru_*`` paths up to -255 ps,
                          14 SRAM chip enables -19 ps
C         FAIL            sdc: the ``thru_*`` inputs had a 0 ps input delay
D         PASS            none (27 passed)
E         FAIL            parasitics, power and ir: 7,434 nets of the planned crossings read without
                          parasitics
F         PASS            none (28 passed, goals among them)
========= =============== =========================================================================

Run A was started while another flow rebuilt ``build/lib``, and its timing, power and ir sessions
stopped on a half-written library. The derivation now writes each file under a temporary name and
renames it (commit 6fe60bf). Its rtl check compared a layout made before the slice's registered
reset with the newer RTL, so 1,803 registers differed.

Run B showed the cause of the feedthrough misses in its paths: a set_max_delay from an input port
still counts the port's input delay from the reference pin, so the clock insertion (about 300 ps
at SS) was charged to a path with no register, whatever the bound. The feedthroughs are now
budgeted by their port delays alone, from the same mean clock arrival, so the latency cancels
(commit 739ef48). The SRAM chip-enable ends were closed by letting repair continue past the
far-worse feedthrough ends.

Run C passed everything but sdc, which wants every input budget above zero. The ``thru_*`` inputs now
arrive at 280 ps with a 370 ps output delay, which keeps the same 250 ps across the slice (commit
1a73208).

Run D was made on the layout that make built from commit 1a73208 and gave SIGNOFF PASS. Two
rebuilds in between, one with a 15 ps setup margin and one with 270 ps on the par feedthrough,
came out 20 to 70 ps worse on the port-to-port paths in the flow's own timing and were not
signed off; the constraints went back to those of 1a73208.

========================= =========== =========== =========== ===========
figure                    run B       run C       run D       limit
========================= =========== =========== =========== ===========
setup slack, SS (ps)      -377        +4.4        +1.0        0
setup slack, TT (ps)      -204        +72.1       +71.6       0
setup slack, FF (ps)      -126        +105.0      +105.8      0
hold slack, worst (ps)    +11.5       +12.7       +13.1       0
clock latency (ps)        303         279         292         345 share
clock skew (ps)           31          20          21          60 share
clock slew (ps)                       29.3        26.7        50
power (mW)                66.2        64.8        64.7
IR drop                   0.33%       0.27%       0.28%       1.0%
DRC, router (count)       0           0           0           0
DRC beyond stock classes  0           0           0           0
placed cells              60,880      60,904      62,145
utilization               52.8%       51.6%       51.5%       46% planned
========================= =========== =========== =========== ===========

Runs C and D also gave lines and branches at 100%, mutants caught 29 of 30 and 19 of 20, and
bench_frame_cycles 216. The slice's stock-class DRC markers numbered 44,188 (the kit's stock
blocks break the same rules).

Lines from run D::

    PASS  slack        36 of 36 items passed
    PASS  sdc          22 of 22 items passed, 3111 s
    PASS  drc          3 of 3 items passed, 2823 s
    SIGNOFF PASS ldpc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Lines from run C::

    PASS  slack        36 of 36 items passed, 701 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  drc          3 of 3 items passed, 2506 s
    FAIL  sdc          20 of 22 items passed, 2790 s
            fail input_delay/func: thru_ctl_in[0], thru_ctl_in[10], thru_ctl_in[11] and 308 more:
            [0, 0] ns against the mean clock arrival at SS (max above 0)
    SIGNOFF FAIL ldpc_slice (not signed off): 26 passed; failed: sdc

Runs E and F
------------

Runs E and F judged the slice with its crossings planned in the floorplan (runs/slice_crossings.rst).
Run E, on the layout of commit a2ee7a3, failed its parasitics check: the new cells and nets had
names that ended in a bit index, and a net and a cell shared the name ``flip_feed_middle[N]``, so
the parasitics of 7,434 nets were dropped on reading, and the power and ir checks, which read
the same files, failed with them. Its slack had passed on those incomplete parasitics. The names
were changed and the slew of the crossings then checked on complete parasitics, which took the
trials of the crossings record.

Run F was made on the layout that make built from commit 4d27a5d and gave SIGNOFF PASS in 40
minutes at -j 8, with the outline goal (``die_area_um2``) judged for the first time.

========================= =========== =========== ===========
figure                    run D       run F       limit
========================= =========== =========== ===========
setup slack, SS (ps)      +1.0        +29.4       0
setup slack, TT (ps)      +71.6       +102.5      0
setup slack, FF (ps)      +105.8      +134.7      0
hold slack, worst (ps)    +13.1       +14.1       0
clock latency (ps)        292         295         345 share
clock skew (ps)           21          47          60 share
port skew (ps)                        33          50
clock slew (ps)           26.7        24.8        50
power (mW)                64.7        66.2
IR drop                   0.28%       0.26%       1.0%
die area (um2)            38,781      38,781      38,900
placed cells              62,145      58,197
utilization               51.5%       52.7%       46% planned
mutants                   29/30,      29/30,
                          19/20       20/20
========================= =========== =========== ===========

Lines from run F::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ldpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup end is ``init_data[68]`` into the init stage (+29.4 ps), and the output bound
P4 to ``flip_out`` has +34.2 ps. The clock skew rose from 21 to 47 ps: six clock gates far from
their tree buffer now have a buffer of their own, which the clock slew limit wanted. The slice's
mutants now include the extra slice bench, which catches mutant 94.

Port-to-port budgets
--------------------

The port delays count from a reference register's clock pin, late for the launch and early for
the capture, and no reconvergence credit is given between them. A feedthrough therefore also
carries the spread between the late and early arrival at that pin, 63 ps at SS in run C's layout.
Between rebuilds with nearly the same constraints, the flip_in to flip_out and par_in to par_out
paths moved by 30 to 70 ps at SS. With the planned crossings of run F they have +60 ps and more,
and the SRAM control pins set the slice's margin.

SRAM read arc
-------------

The SRAM view is typical only, so its arcs carry their own cell-delay derate. In OpenSTA, on the
hand-off files of run F (func constraints resolved at SS, sign-off's SS parasitics), the read arc
of ``u_group0.u_bank0.u_macro`` takes the view's 218 ps times 1.16 late and 0.90 early:

::

    max  252.88  552.45 ^ u_group0.u_bank0.u_macro/rd_out[0] (fakeram7_64x256)
         617.19   slack (MET)   to u_group0.p2_word[0]$_DFF_P_/D
    min  196.20  446.79 v u_group0.u_bank0.u_macro/rd_out[0] (fakeram7_64x256)
         191.23   slack (MET)

The sign-off sdc check reads the same derates at all three corners (derate/func and
derate/shift hold at 3 corners).
