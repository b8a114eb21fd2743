Release 1.0
===========

Release 1.0 is commit 8b8a1794c1194d09b9204aad9aa81ebceb3f3482, the 1.0 row of the README's
release table. It was built by ``make release`` in a fresh clone with an empty build folder: both
levels from the RTL to GDS, the sign-off command on each at its release bars (``signoff run
--release``, with the figures compared against the committed runs/signoff.csv rather than
recorded), the project's own checks and the hand-off build.

======================= =========================================================
item                    value
======================= =========================================================
commit                  8b8a179, tree clean
start                   2026-12-20 17:37:00 UTC
sign-off and checks end 2026-12-20 19:17:14 UTC, exit status 0
hand-off end            2026-12-20 19:24:14 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The record check
ran at both levels (it is not applicable under ``--record``) and found every figure within its
tolerance of runs/signoff.csv.

Same layouts as the closure runs
--------------------------------

The clean rebuild wrote the same final DEFs, byte for byte, as the layouts of commit a1fc6d1 that
slice run F and top run D signed off:

============ ================================================================
final DEF    SHA-256
============ ================================================================
ldpc_slice   18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_decoder 59b876afc5f526556a7276f5be02513b4ef500deeded3c2d7c79997972a0e004
============ ================================================================

Every figure of the README's targets table therefore comes out unchanged:

=============================== ==================================== =========================
target                          release 1.0                          closure (runs F and D)
=============================== ==================================== =========================
slice setup, SS / TT / FF       +29.4 / +102.5 / +134.7 ps           the same
slice hold                      +14.1 ps (FF)                        the same
top setup, SS / TT / FF         +35.2 / +224.2 / +285.8 ps           the same
top hold                        +13.7 ps (FF)                        the same
flat setup, SS / FF             +33.6 / +284.3 ps                    the same
flat hold, SS / FF              +31.6 / +13.7 ps                     the same
insertion, SS                   585.0 ps, slice pins 240.2-241.9 ps  the same
skew, all core_clk sinks        63.1 ps (SS), 42.7 ps (FF)           the same
skew inside a slice             47 ps                                the same
clock slew                      25 ps (slice), 16 ps (top)           the same
port skew                       33 ps (slice), 12 ps (top)           the same
die area                        38,781 / 224,499 um2                 the same
IR drop                         0.26% + 1.67% = 1.93%                the same
power at TT                     66.2 mW (slice), 343.8 mW (top)      the same
payload rate                    216 cycles a frame, 53.3 Gb/s        the same
mutants, all / control          96.7% / 95.0% at both levels         see below
=============================== ==================================== =========================

At a release only the top's testbench counts, so the slice's extra bench no longer takes part in
its mutants check. Survivor 94 of the slice (the init stage's beat count) then survives again,
and the slice's control draw reads 19 of 20 (95%, bar 70%) where run F read 20 of 20. It is
listed in tb/pending with its reason. The other survivors are the three already listed.

Own checks
----------

``make checks`` on the release build:

========================= ================================================ ======
check                     figure                                           result
========================= ================================================ ======
reset, RTL and netlist    27 control outputs known for 200 core cycles     pass
scan shift, slice         4 chains, 512 bits compared                      pass
scan shift, top           21 chains, 6,078 bits compared                   pass
clock, flat, SS and FF    insertion 585.0 / 357.2 ps, skew 63.1 / 42.7 ps  pass
flat slack, SS            setup +33.6 ps, hold +31.6 ps                    pass
flat slack, FF            setup +284.3 ps, hold +13.7 ps                   pass
SLVT share                0% of 58,197 (slice) and of 52,968 (top)         pass
floorplan targets         utilization 52.7%, channels 10.8 to 11.7 um      pass
IR sum                    0.26% + 1.67% = 1.93% of 3.0%                    pass
========================= ================================================ ======

The clock layer checks of both levels passed in the build (129 and 141 upper nets, none below M6
at the top or M5 in the slice), and ``make handoff`` passed every check of its 31 files in 419 s
(runs/handoff.rst).

Earlier attempts
----------------

Two attempts came first, each in a fresh clone:

* At commit f71dc23 the slice passed at the release bars (29 passed). The run was stopped while
  the top was being synthesized, to add the scan chain files to the hand-off first.
* At commit 9c0d57a the slice passed again, and the top stopped at its floorplan with "a
  constraint names an object that does not exist". The sub-make for the top had inherited the
  slice's SDC from the environment, since the Makefile set it with ``?=`` and exported it, so the
  top had been synthesized against the slice's constraints. The top's sign-off then had no DEF,
  and the own checks that read the top failed on missing files. No earlier run had built both
  levels in one ``make signoff`` from a clean folder, since the closure runs built each level
  from its own make call. Commit 8b8a179 derives SDC from LEVEL, and the top of the release build
  was synthesized against its own constraints.

Not run
-------

* The sign-off command's frozen, antenna, rebuilt and faults checks were not applicable at both
  levels: the configuration freezes nothing, the kit has no antenna rules, no rebuilt view is
  listed and no fault is configured. levels is not applicable to the slice, which holds no
  hardened block.
* CI is not part of ``make release``. It ran separately on the release commit in a fresh clone
  with an empty HOME: 15 passed, 0 failed, in 619 s.
* The release build has no ATPG run and no pattern set (integration notes, section Scan chains).

Release 1.1
===========

Release 1.1 is commit 664978e3fe544c1df0d0d20c964223dff5e55909, the 1.1 row of the README's
release table. It adds the per-counter CLEAR bits and the new ID of the interface notes (section
Revisions) as a functional ECO on the 1.0 top (runs/ldpc_decoder_eco1.rst). ``make release`` ran in
a fresh clone with an empty build folder: the slice and the 1.0 top from the RTL, the ECO, the
sign-off command on the slice and on the 1.1 top (ldpc_decoder-eco1) at the release bars, the own
checks on the slice and the 1.1 top (``make eco-checks``), and the hand-off of both.

======================= =========================================================
item                    value
======================= =========================================================
commit                  664978e, tree clean
start                   2026-12-21 01:22:58 UTC
sign-off and checks end 2026-12-21 03:01:27 UTC, exit status 0
hand-off end            2026-12-21 03:06:57 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the 1.1 top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_decoder-eco1: 32 passed; not applicable: antenna, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The record check
compared the 1.1 top's figures with its rows in runs/signoff.csv, from its whole run on the same
layout (runs/ldpc_decoder_eco1.rst, run 2).

The 1.0 databases rebuild
-------------------------

The 1.0 RTL, constraints and scripts are unchanged, and the build wrote the final DEFs of both
1.0 levels with the SHA-256 sums that release 1.0 recorded above. The 1.1 top's final DEF is the
one that its sign-off run 2 read.

============================ ================================================================
final DEF                    SHA-256
============================ ================================================================
ldpc_slice (1.0 and 1.1)     18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_decoder 1.0             59b876afc5f526556a7276f5be02513b4ef500deeded3c2d7c79997972a0e004
ldpc_decoder 1.1             81b63855293e978637c21a3cb3f8b2cef4fbdbe26ebcfb754941bafbfd6f2eff
============================ ================================================================

Figures against 1.0
-------------------

================================ ================================ ================================
figure                           release 1.0                      release 1.1
================================ ================================ ================================
top setup, SS / TT / FF          +35.2 / +224.2 / +285.8 ps       +32.1 / +224.6 / +285.9 ps
top hold (FF)                    +13.7 ps                         +12.2 ps
flat setup, SS / FF              +33.6 / +284.3 ps                +33.3 / +279.2 ps
flat hold, SS / FF               +31.6 / +13.7 ps                 +36.3 / +12.2 ps
insertion, SS                    585.0 ps                         585.0 ps
skew, all core_clk sinks         63.1 ps (SS), 42.7 ps (FF)       the same
clock slew, top                  16 ps                            37.2 ps (limit 50)
port skew, top                   12 ps                            12 ps (core_clk), 14 ps (apb_clk)
die area                         224,499 um2                      the same
top cell area                    7,041.6 um2                      7,064.2 um2
IR drop                          0.26% + 1.67% = 1.93%            the same
power at TT                      343.8 mW (top)                   the same
scan chains                      21, chain 20 with 50 flops       21, chain 20 with 54 flops
mutants, all / control           96.7% / 95.0%                    the same, same survivors
slice                            all figures                      the same (same DEF)
================================ ================================ ================================

The 1.0 flat figures are those of the check at the time; the corrected check gives +33.6 /
+281.8 ps of setup and +36.2 / +13.7 ps of hold on the 1.0 layouts (runs/checks.rst).

Own checks and hand-off
-----------------------

``make eco-checks`` on the release build:

========================= ================================================ ======
check                     figure                                           result
========================= ================================================ ======
reset, RTL and netlist    27 control outputs known for 200 core cycles     pass
scan shift, slice         4 chains, 512 bits compared                      pass
scan shift, top           21 chains, 6,074 bits compared                   pass
clock, flat               585.0 ps insertion and 63.1 ps skew at SS,       pass
                          357.2 and 42.7 ps at FF
flat slack                setup +33.3 / +279.2 ps, hold +36.3 / +12.2 ps   pass
                          at SS / FF
SLVT share                0% at both levels                                pass
floorplan targets         slice utilization 52.7%, channels                pass
IR sum                    0.26% + 1.67% = 1.93% of 3%                      pass
========================= ================================================ ======

The clock layer checks passed (129 upper nets at the top, none below M6), and ``make handoff``
passed every check of its 31 files in 329 s. The manifest reads ``release 1.1`` and names
build/eco1/ldpc_decoder and the patched tree's constraints for the top. Against the 1.0 hand-off,
the slice's files are equal byte for byte but for its SPEFs, which differ only in ``*DATE``, and its
GDS, which was not compared record by record. The top's LEF and clock layer report are equal; its
netlists, timing models, parasitics, constraints, GDS and chain file are new.

Earlier attempt
---------------

A first build, of commit e1c45aa, ran from 00:07 to 02:04 UTC. Both sign-off runs passed at the
release bars (``SIGNOFF PASS ldpc_slice: 29 passed`` and ``SIGNOFF PASS ldpc_decoder-eco1: 32
passed``), with the same three final DEFs, and the hand-off built its 31 files. The own checks
failed check-flat at SS (setup -12.2 ps), on the port budget's reference register, which the
flat session took from inside a slice. The check was corrected (runs/checks.rst) and the release
built again from the corrected commit.

Not run
-------

* antenna and faults were not applicable at both levels, and frozen, rebuilt and levels at the
  slice, as in 1.0. At the 1.1 top frozen, rebuilt and levels ran and passed.
* CI is not part of ``make release``. It ran on commit 5107168, which changes records and notes
  only against the release commit, in a fresh clone with an empty HOME: 18 passed, 0 failed, in
  674 s.
* The release build has no ATPG run and no pattern set.

Release 1.2
===========

Release 1.2 is commit 45d62d42e06230e73bdd9c8f5ca2b5db6d34269c, the 1.2 row of the README's release table. It adds the
spare cells of the plan of record (section Spare cells) to the released 1.0 slice and the released
1.1 top (runs/spares.rst). ``make release`` ran in a fresh clone with an empty build folder: the
slice and the 1.0 top from the RTL, the 1.1 ECO, the spare stage on both levels, the spare report,
the sign-off command on both 1.2 levels at the release bars, the own checks on them (``make
spares-checks``), and the hand-off of both.

======================= =========================================================
item                    value
======================= =========================================================
commit                  45d62d4, tree clean
start                   2026-12-21 06:13:19 UTC
sign-off and checks end 2026-12-21 08:07:50 UTC, exit status 0
hand-off end            2026-12-21 08:15:03 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice-1v2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ldpc_decoder-1v2: 32 passed; not applicable: antenna, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The frozen checks
passed against the released 1.0 slice and 1.1 top, with the spare flops as the only exceptions, and
the goals with 514 and 992 cells added, none moved, resized or removed, and 197 and 311 nets
rerouted. The top's levels check read the slice's run of the same build, and the record check
compared both levels' figures with their rows in runs/signoff.csv, from the whole runs of
runs/spares.rst on the same layouts.

The earlier databases rebuild
-----------------------------

The build wrote the 1.0 and 1.1 final DEFs with the sums that those releases recorded, and the 1.2
final DEFs that the whole runs of runs/spares.rst read.

============================ ================================================================
final DEF                    SHA-256
============================ ================================================================
ldpc_slice 1.0 and 1.1       18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_decoder 1.0             59b876afc5f526556a7276f5be02513b4ef500deeded3c2d7c79997972a0e004
ldpc_decoder 1.1             81b63855293e978637c21a3cb3f8b2cef4fbdbe26ebcfb754941bafbfd6f2eff
ldpc_slice 1.2               0168846619fe6cab23432ec17e5b1f8fe07081b45e4d2e29b64ce61f989e1f0b
ldpc_decoder 1.2             c098f7e5cb3b688d7ccb5db345e4a3fe3b2b348b9b247cd83152e42fe265e85f
============================ ================================================================

Figures against 1.1
-------------------

================================ ================================ ================================
figure                           release 1.1                      release 1.2
================================ ================================ ================================
slice setup, SS / TT / FF         +29.4 / +102.5 / +134.7 ps       +30.3 / +102.5 / +134.7 ps
slice hold (FF)                  +14.1 ps                         +14.1 ps
top setup, SS / TT / FF          +32.1 / +224.6 / +285.9 ps       +32.4 / +224.5 / +285.6 ps
top hold (FF)                    +12.2 ps                         +11.8 ps
flat setup, SS / FF              +33.3 / +279.2 ps                +33.3 / +282.0 ps
flat hold, SS / FF               +36.3 / +12.2 ps                 +35.8 / +11.8 ps
insertion and skew, SS           585.0 ps, 63.1 ps                585.1 ps, 63.2 ps
clock slew, slice / top          24.8 / 37.2 ps                   25.3 / 40.4 ps (limit 50)
IR drop                          0.26% + 1.67% = 1.93%            0.26% + 1.67% = 1.94%
power at TT (top, all levels)    343.8 mW                         344.0 mW
slice cell area, utilization     7,412.7 um2, 52.65%              7,461.7 um2, 52.78%
top cell area                    7,064.2 um2                      7,157.4 um2
spare and tie cells              none                             514 a slice, 992 at the top
scan chains                      21, every flop but 4 on a chain  the same chains; 220 spare flops
                                                                  off them
================================ ================================ ================================

Own checks and hand-off
-----------------------

``make spares-checks`` on the release build:

========================= ================================================ ======
check                     figure                                           result
========================= ================================================ ======
reset, RTL and netlist    27 control outputs known for 200 core cycles     pass
scan shift, slice         4 chains, 512 bits; 38 spare flops off chain     pass
scan shift, top           21 chains, 6,074 bits; 224 flops off chain, all  pass
                          allowed
clock, flat               585.1 ps insertion and 63.2 ps skew at SS,       pass
                          357.2 and 42.2 ps at FF
flat slack                setup +33.3 / +282.0 ps, hold +35.8 / +11.8 ps   pass
                          at SS / FF
SLVT share                0% at both levels                                pass
floorplan targets         slice utilization, channels                      pass
IR sum                    0.26% + 1.67% = 1.94% of 3%                      pass
========================= ================================================ ======

``make spares-report`` passed at both levels before sign-off. ``make handoff`` passed every check
of its 33 files in 432 s, among them the two spare lists, checked against each level's delivered
netlist and DEF. The manifest reads ``release 1.2``, names build/spares for both levels and the
patched tree's constraints for the top, and lists 514 spare and tie cells in 34 groups for the
slice and 992 in 66 groups for the top. Both LEFs are equal byte for byte to those of the 1.1
hand-off.

Earlier attempt
---------------

A first build, of commit a508d40, was stopped after 14 minutes, in the layout of the 1.0 top, when
CI on the same commit failed its hand-off SDC test: the hand-off script checked the build's
spare-list option before its check-sdc command, which has none. The fix moved that check, and the
release was built again from the fixed commit.

Not run
-------

* antenna and faults were not applicable at both levels, and levels at the slice, which holds no
  hardened block.
* The 1.0 slice and the 1.1 top were rebuilt but not signed off again in this build; their
  releases did that (sections Release 1.0 and Release 1.1), and ``make signoff RELEASE=1.1`` or
  ``RELEASE=1.0`` does it again.
* CI is not part of ``make release``. It ran separately on the release commit in a fresh clone with
  an empty HOME: 21 passed, 0 failed, in 626 s.
* The release build has no ATPG run and no pattern set (integration notes, section Scan chains).
* No patch has been mapped onto the spares; that is the next release's work (plan of record,
  section Spare cells, Use in the next release).

Release 1.3
===========

Release 1.3 is commit a23cd648f12419332db69d04e1ecb7ce83e4519e, the 1.3 row of the README's release
table. It adds the error flag STATUS[2] and moves ID to 0x4C44_0102 in metal only on the 1.2 top,
with a patch written by hand at gate level on the 1.2 spares (runs/ldpc_decoder_1v3.rst), and keeps
the 1.2 slice. ``make release`` ran in a fresh clone with an empty build folder: the slice and the
1.0 top from the RTL, the 1.1 ECO, the 1.2 spare stage and report, the 1.3 change with its mask
comparison and spare list, the sign-off command on the 1.2 slice and the 1.3 top at the release
bars, the own checks on them (``make eco13-checks``), and the hand-off.

======================= =========================================================
item                    value
======================= =========================================================
commit                  a23cd64, tree clean
start                   2026-12-21 16:57:00 UTC
sign-off and checks end 2026-12-21 18:49:26 UTC, exit status 0
hand-off end            2026-12-21 18:57:17 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice-1v2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ldpc_decoder-1v3: 32 passed; not applicable: antenna, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The top's frozen
check passed against the 1.2 top's final DEF with base_layers, ports, pins, pin_order, outline,
clock_tree and V7 to M9 kept, and the goals with no cell added, removed, moved or resized and 48
nets rerouted (bound 129). equiv and rtl passed against the 1.3 synthesis and tree, and electrical
with no pin over its slew or capacitance limit. The levels check read the slice's run of the same
build.

The record check compared both levels' figures with their rows in runs/signoff.csv and passed. The
slice's rows are those of release 1.2. The top's rows were then those that the clean build of the
first 1.3 layout (mapping 1 of runs/ldpc_decoder_1v3.rst) recorded on an earlier machine, and this
layout's figures lay within the check's 2% of them (hold +11.806 against +11.741 ps, wire 870,475
against 872,002 um, power 344.014 mW in both). After the release, a whole run on the release build
with ``--record`` (``--out`` a folder of its own, 19:04 to 20:12 UTC) gave ``SIGNOFF PASS
ldpc_decoder-1v3: 31 passed; not applicable: antenna, faults, record`` and renewed the top's rows
with this layout's hold and wire length.

The earlier databases rebuild
-----------------------------

============================ ================================================================
final DEF                    SHA-256
============================ ================================================================
ldpc_slice 1.0 and 1.1       18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_decoder 1.0             59b876afc5f526556a7276f5be02513b4ef500deeded3c2d7c79997972a0e004
ldpc_decoder 1.1             81b63855293e978637c21a3cb3f8b2cef4fbdbe26ebcfb754941bafbfd6f2eff
ldpc_slice 1.2 (and 1.3)     0168846619fe6cab23432ec17e5b1f8fe07081b45e4d2e29b64ce61f989e1f0b
ldpc_decoder 1.2             c098f7e5cb3b688d7ccb5db345e4a3fe3b2b348b9b247cd83152e42fe265e85f
ldpc_decoder 1.3             93b109d481532ec1bb48b31df01272e2f5c7a32b74c7985b02e0fb5656b1f5ca
============================ ================================================================

The 1.3 top's DEF is the one that runs 5 and the release read in runs/ldpc_decoder_1v3.rst.
``make signoff RELEASE=1.2``, ``RELEASE=1.1`` and ``RELEASE=1.0`` keep their branches of the
Makefile unchanged, and this build wrote their databases with the recorded sums; their sign-off
runs were not repeated. A clean build of commit 9d3309f on this machine (``make signoff``, stopped
in the top's sign-off once the patch was replaced) wrote the same 1.0, 1.1 and 1.2 sums and the
first 1.3 layout's (37040768...).

Figures against 1.2
-------------------

================================ ================================ ================================
figure                           release 1.2                      release 1.3
================================ ================================ ================================
slice setup, SS / TT / FF        +30.3 / +102.5 / +134.7 ps       the same slice
top setup, SS / TT / FF          +32.4 / +224.5 / +285.6 ps       +32.4 / +224.5 / +285.8 ps
top hold (FF)                    +11.8 ps                         +11.8 ps, the same chain 20 path
flat setup, SS / FF              +33.3 / +282.0 ps                +33.3 / +279.1 ps
flat hold, SS / FF               +35.8 / +11.8 ps                 +35.6 / +11.8 ps
insertion and skew, SS           585.1 ps, 63.2 ps                585.1 ps, 63.2 ps
clock slew, top                  40.4 ps                          40.5 ps (limit 50)
IR drop                          0.26% + 1.67% = 1.94%            0.26% + 1.67% = 1.93%
power at TT (top, all levels)    344.0 mW                         344.0 mW
top cell area                    7,157.4 um2                      7,157.4 um2, no cell changed
wire length, top                 870,055 um                       870,475 um
scan chain 20                    54 flops                         55 flops, the flag included
================================ ================================ ================================

Own checks and hand-off
-----------------------

``make eco13-checks`` on the release build:

========================= ================================================ ======
check                     figure                                           result
========================= ================================================ ======
mask comparison           only M1 (V1 enclosures), V1 to V6, M2 to M7      pass
reset, RTL and netlist    27 control outputs known for 200 core cycles     pass
scan shift, slice         4 chains, 512 bits                               pass
scan shift, top           21 chains, 6,073 bits, chain 20 with the flag    pass
clock, flat               585.1 ps insertion and 63.2 ps skew at SS,       pass
                          357.2 and 42.2 ps at FF
flat slack                setup +33.3 / +279.1 ps, hold +35.6 / +11.8 ps   pass
                          at SS / FF
SLVT share                0% at both levels                                pass
floorplan targets         slice utilization, channels                      pass
IR sum                    0.26% + 1.67% = 1.93% of 3%                      pass
========================= ================================================ ======

``make handoff`` passed every check of its 34 files in 470 s: the 1.2 slice and the 1.3 top, the
top's spare list with the 22 used spares marked (checked against the delivered netlist and DEF),
the chain file with the flag on chain 20 (55 flops), and the mask comparison ending in PASS. The
manifest names release 1.3.

Earlier record
--------------

The first record of 1.3 (on an earlier machine) built the netlist update's patch, mapped onto the
spares by synthesis, and its top stayed SIGNOFF OPEN with electrical pending (55 slew pins, worst
1.26 ns). Four mappings of that patch failed the slew limit; the hand-written patch of
runs/ldpc_decoder_1v3.rst replaced them.

Not run
-------

* antenna and faults were not applicable at both levels, and levels at the slice, which holds no
  hardened block.
* The 1.0 slice, the 1.0 and 1.1 tops and the 1.2 top were rebuilt but not signed off again in this
  build; their releases did that.
* CI is not part of ``make release``. It ran on commit 5c3e22d, whose sources the release commit
  keeps (a23cd64 only moved the picture's window), in a fresh clone with an empty HOME: 28 passed,
  0 failed, in 1,019 s, beside a whole sign-off run.
* The release build has no ATPG run and no pattern set (integration notes, section Scan chains).

Release 1.4
===========

Release 1.4 is commit e2c6d0d962cd5035a873844ed50e9ec95bdba7b6, the 1.4 row of the README's release
table, built a second time after the spare stage's bound was restored (Second build, below). The
first build, of commit 00ca1a13b34d454f7665a5ac3d4e8fb5b1e7c08c, is recorded here first. Release 1.4
mends the counter read at a core reset with a copy of the core reset taken at core_clk
edges, lays the top out again from the RTL with the patches of 1.1, 1.3 and 1.4, and puts the spare
pool into the new layout (runs/ldpc_decoder_1v4.rst). The slice is the 1.2 slice. ``make release``
ran in a fresh clone with an empty build folder: the slice from the RTL with its spare stage, the
1.4 tree, the top from its synthesis to fill, the top's spare stage and the spare report, the
sign-off command on the 1.2 slice and the 1.4 top at the release bars, the own checks on them
(``make spares-checks``), and the hand-off.

======================= =========================================================
item                    value
======================= =========================================================
commit                  00ca1a1, tree clean
start                   2026-12-22 05:02:55 UTC
sign-off and checks end 2026-12-22 06:34:12 UTC, exit status 0
hand-off end            2026-12-22 06:39:43 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice-1v2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ldpc_decoder-1v4: 32 passed; not applicable: antenna, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The top's frozen
check passed against the top's final DEF before the spare stage with ports, pins, pin order,
outline, placement, clock tree and logic kept and the 66 spare flops as the only new sinks. Its
goals passed with 878 cells added, none removed, moved or resized, and 634 nets rerouted against a
bound of 910, which the spare plan had raised from 546 after sign-off run 2 of the top missed it.
At the restored bound this layout fails the goals check (runs/ldpc_decoder_1v4.rst, section
Sign-off), so this build no longer stands for release 1.4. crossings, equiv and rtl passed on the 1.4 tree, the levels check read the slice's run of
the same build, and the record check compared 15 figures with the rows that sign-off run 2 wrote
and found each equal.

======================= =========================================================
final DEF               SHA-256
======================= =========================================================
ldpc_slice 1.0          18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_slice 1.2 (1.4)    0168846619fe6cab23432ec17e5b1f8fe07081b45e4d2e29b64ce61f989e1f0b
ldpc_decoder 1.4        3ce0779cefe0b83e0caf9ca033a704e13de2439bf98e2eed3ca4408a60dfccef
======================= =========================================================

The slice's DEFs are those of the earlier releases. The top's final DEF is the one that sign-off
run 2 read, and before its spares the layout's DEF began 9f1713d6 in both builds.

The own checks passed on the release build with the figures of runs/ldpc_decoder_1v4.rst, section
Own checks: the reset simulation, the core reset at a serving edge, the scan shift of 21 chains
(6,072 bits), flat timing (setup +44.1 / +295.7 ps, hold +37.5 / +13.6 ps), the clock budgets, SLVT,
floorplan targets and the IR sum (1.93%). The hand-off passed every check of its 33 files, among
them both levels' clock layer reports (core_clk in the slice; core_clk and apb_clk at the top, 182
upper nets, none below M6), and its manifest names release 1.4.

Not run: the release build did not rebuild releases 1.0 to 1.3, whose rules stay at commit
a23cd64; the core reset at a serving edge ran at SS alone.

Second build
------------

The spare plan's bound is three rewired nets for each tie net and joined leaf again (546 at the top,
318 in the slice), and from commit bf59094 the top's spare stage holds the released wires while it
routes (plan of record, section Spare cells, Checks; runs/ldpc_decoder_1v4.rst, section Spare
cells). Commit e2c6d0d adds sign-off run 3's records to that flow. ``make release`` ran on it in a
fresh clone with an empty build folder, with the same stages as the first build.

======================= =========================================================
item                    value
======================= =========================================================
commit                  e2c6d0d, tree clean
start                   2026-12-22 15:44:49 UTC
sign-off and checks end 2026-12-22 17:21:17 UTC, exit status 0
hand-off end            2026-12-22 17:27:21 UTC, exit status 0
sign-off command        version 1.6d, -j 6 on the slice and -j 8 on the top
======================= =========================================================

Verdicts::

    SIGNOFF PASS ldpc_slice-1v2: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS ldpc_decoder-1v4: 31 passed; not applicable: lock, antenna, faults

Both report.json files carry ``"release": true`` and an empty ``not_run`` list. The lock check was
not applicable in this clone, which had no copy of the locked limits where the sign-off command
looks for them, so that nothing was compared; the first build's clone had one and passed it, which
is why each level counts one check fewer. ``signoff run CONFIG --only lock`` on the same
commit in a checkout that has the locked limits beside it passed at both levels (``PASS lock 1 of 1
items passed``), as did the lock check of sign-off run 3 and ``signoff lock`` (0 of 22 locked files
missing or changed). The top's goals passed with 878 cells added, none removed, moved or resized,
and 341 nets rerouted (at most 546); the slice's with 514 cells and 197 nets (at most 318). The
frozen checks passed with the spare flops as the only new sinks (38 in the slice, 66 at the top).
The record check compared 14 figures of the slice and 15 of the top with the rows that sign-off
run 3 wrote and found each equal.

======================= =========================================================
final DEF               SHA-256
======================= =========================================================
ldpc_slice 1.0          18e1eb3ab9e1d95cdd3f7e2314ae4c97e1cc09a8240da23fea698c8a71e126a2
ldpc_slice 1.2 (1.4)    0168846619fe6cab23432ec17e5b1f8fe07081b45e4d2e29b64ce61f989e1f0b
ldpc_decoder pre-spare  9f1713d623e9dab1d4bfe1206b049f5f4cf75e372e3995b0c9a53a137da969ca
ldpc_decoder 1.4        b0cde36c33a24d3cc9abb7cd6a224b9b77ea216693b18f57b94b705a3c3fd468
======================= =========================================================

The slice's DEFs and the top's layout before the spares are those of the first build; the top's
final DEF is the one that sign-off run 3 read. The own checks passed with the figures of
runs/ldpc_decoder_1v4.rst, section Own checks (flat setup +44.2 / +295.6 ps, hold +37.5 / +13.6 ps,
insertion at SS 586.0 ps, IR sum 1.93%). The hand-off passed every check of its 33 files, among them
both levels' clock layer reports (182 upper nets at the top, none below M6), and its manifest names
release 1.4.

CI ran separately on commit e2c6d0d in a fresh clone with an empty HOME, beside the release build:
20 passed, 0 failed, in 805 s.

Not run: the release build did not rebuild releases 1.0 to 1.3, whose rules stay at commit
a23cd64, nor the first build of 1.4, whose spare stage stays at commit 00ca1a1; the core reset at a
serving edge ran at SS alone.

Known issue of release 1.4, found after it was built: clock slew over the specification's 50 ps
on clock nets at buffer inputs at the end of long clock wires, at SS unless noted, which sign-off's
electrical check did not judge (runs/clock_slew.rst).

============================================ ==============================================
name                                         figure
============================================ ==============================================
ldpc_decoder-1v4:electrical:slew/func/SS     clkbuf_5_2_0_core_clk/A 64.04 ps
ldpc_decoder-1v4:electrical:slew/func/TT     clkbuf_5_2_0_core_clk/A 59.34 ps
ldpc_decoder-1v4:electrical:slew/func/FF     clkbuf_5_2_0_core_clk/A 57.23 ps
ldpc_decoder-1v4:electrical:slew/shift/SS    clkbuf_5_2_0_core_clk/A 64.04 ps, and the same
                                             pin in shift mode at TT and FF
ldpc_slice-1v2:electrical:slew/func/SS       clock_fix50023/A 54.87 ps,
                                             clkbuf_1_0_0_core_clk/A 51.02 ps
ldpc_slice-1v2:electrical:slew/shift/SS      the same two pins
============================================ ==============================================

The layouts after release 1.4 mend them (runs/clock_slew.rst), but miss the clock insertion
target, so no release carries that change yet.
