Top route, second layout
========================

Second layout of ``ldpc_decoder``, on the slice views written after the slice's feedthrough
budgets moved to port delays. The RTL now registers the LLR beat before the frame buffers and
gates each slice's scan_in with scan_en, and the shift mode holds both resets inactive. Floorplan,
power grid and placement regions are those of the first layout (``ldpc_decoder_route.rst``).
Figures are at the slow corner (SS) unless noted.

.. image:: ldpc_decoder_finish.png
   :width: 700

Scan
----

The sixteen AND gates of the RTL that drive the slice scan_in pins are found from those pins
after placement and moved beside their scan_in pins at the west end. The buffers that placement
repair had put between a gate and its slice pin are removed, and the scan stage buffers the long
wires again. The stitch script no longer adds gates of its own on the slice inputs. The top's
chains 16 to 20 keep their west-end gates, and every scan_out keeps its gate beside the last flop
or slice pin.

The trace of ``make check-scan-top`` now follows up to 96 buffers. It passes with 21 chains,
28,845 flops on them and the four synchronizer flops off them, and the shift simulation compares
6,078 bits with no error. Chain 0 of every slice now traces in full.

Ports and slew
--------------

Placement buffers every input and output port (202 input and 126 output buffers), and the stitch
script buffers the 26 scan ports whose nets it makes. The flow still holds scan_mode at 0 for
timing, because with it free the bypass times both resets into every register within the reset
bound. Each ``repair_design`` runs with that case analysis lifted, so scan_mode's inverter and
its tree are repaired like any other net. The ECO repairs slew with a 20% margin before setup
repair and again after hold repair, since the hold buffers of the first layout were the ones over
the limit.

=============================== =============== ===============
electrical, sign-off            first layout    now
=============================== =============== ===============
pins over the slew limit, SS    302             13
pins over the slew limit, TT    29              7
pins over the slew limit, FF    25              5
worst slew, SS                  439 ps          131 ps
ports without a buffer          33              0
=============================== =============== ===============

The 13 pins left are inputs of repair buffers (``load_slew*`` and ``rebuffer*``) on long routed
wires, at 100 to 131 ps. No clock pin is over its 50 ps limit.

Clock tree
----------

The tree aims at 50 ps on register clock pins (``-max_sink_slew``), with leaf clusters of at most
12 sinks within 25 um, BUFx6f and larger, and clock wires estimated on M6 and M7. The builder
reports 45.9 ps as the largest slew at a register, against 63 ps at the parity store before.
Leaf clusters of 24 within 45 um were tried at the tree stage: the builder's latest sink came 23 ps
earlier, but the clock pins reached 64 ps, so they were dropped.

``make check-clock`` on the flow's routed netlists and parasitics of both levels:

=============================== ============= ============= =============
figure                          first (ps)    now (ps)      budget (ps)
=============================== ============= ============= =============
top pin to slice pins, SS       231 to 295    238 to 264    250
latest sink, SS                 652           671           595
spread over core_clk sinks, SS  197           168           100
spread over core_clk sinks, FF                118           100
latest sink, FF                               412           595
=============================== ============= ============= =============

At SS every budget is still missed, and at FF the spread. The latest sinks are the parity
store's ring registers and the earliest are the counters (503 ps at SS).

Timing after route
------------------

Global route ends with no overflow and detailed routing with 0 violations, also after the ECO.
Extracted parasitics, after the ECO stage:

====== ============ ========== ===========
corner setup (ps)   TNS (ns)   hold (ps)
====== ============ ========== ===========
SS     -24.2        -0.10      +32.5
TT     +148.1                  +23.3
FF     +229.3                  +12.7
====== ============ ========== ===========

The ten ends that miss at SS are the outer parity and flip spans:

.. code-block:: text

   -24.2  u_parity_store.parity[397]/D      (flips from a slice into the store)
   -14.0  u_slice3/par_in[433]
   -14.0  u_parity_store.parity[666]/D
   -10.0  u_output_packer.staged[237]/D
    -6.1  u_slice0/par_in[388]

The LLR write ends and rst_core_n to llr_ready are gone.

The top holds 52,705 cells without fill, taps and macros: 6,193 registers, 783 clock buffers,
10 clock gates, 31,683 repair buffers and inverters, 2,191 ties and 11,845 other gates. Placement took 63 s,
the tree 42 s, routing 206 s and the ECO 106 s.

Sign-off
--------

The layout was judged in two partial runs with ``-j 3``: ``--only slack,electrical,clocks``,
then ``--only slack,electrical,clocks,lvs,ir,power,routing,placement,macros,grid,equiv,rtl,``
``structure,crossings`` once the slice's whole run had ended. drc was left out.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 13 pins over; worst load_slew49185/A 0.1307 ns (at most 0.1)
   FAIL  slack        fail setup/func/SS: -0.011992 ns, u_parity_store.parity[433] to u_slice3/par_in[433];
                      9 of 18807 endpoints miss, by 0.04467 ns in all

port_buffers and output_setup pass in both modes at every corner, and so does hold. The
nine setup ends at SS are the outer spans: the store to u_slice3's par_in (-12.0 ps) and flips
from u_slice0 and u_slice3 into the store (-4.5 to -6.9 ps).

================ ==================== =============================================
check            verdict              note
================ ==================== =============================================
structure        PASS                 27 unread inputs listed
equiv            FAIL, old row        compared with scan_en at 0
rtl              FAIL, old row        compared with scan_en at 0
crossings        FAIL, old row        shift mode not searched
placement        PASS
lvs              FAIL, old row
macros           PASS
power            PASS
slack            FAIL                 -90 ps at SS, 30 ends, rewritten slice views
electrical       FAIL                 35 pins over at SS, rewritten slice views
routing          not reported
grid             not reported
ir               OPEN                 VDD drop 2.49% against 2%, VSS passes
clocks           not reported
================ ==================== =============================================

The slice's views were rewritten while the second run was going, with the 280 ps input delay on
its ``thru_`` inputs, and its slack and electrical figures are on those views. Setup at SS fell
to -89.7 ps over 30 ends (the store to u_slice0/par_in[388] first), and 35 pins are over the slew
limit at SS, u_slice1/flip_out[620] among them. The figures above are from the first run, on the
views the layout was built on.

equiv, rtl, crossings and lvs failed only on rows of the open-item list that matched nothing any
more. Those rows are gone, so these checks should pass on the next run.

Not done
--------

- The clock budgets of the plan's Clocking section. Larger leaf clusters broke the clock-pin
  slew, and no other tree structure was tried.
- drc was not run on this layout. The earlier run's markers beyond the stock set all lie among
  the top's own cells, in the core region and the south channel under u_slice1, none inside a
  slice or an SRAM outline or on a slice edge.
- The second partial run had not reported routing, grid or clocks when this record was written.
- The slice is being rebuilt with a 280 ps input delay on its ``thru_`` inputs. This layout is on the
  views from before that change, and must be rebuilt on the new ones.
