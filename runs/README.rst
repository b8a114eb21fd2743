Runs
====

Runs that decided something, newest last. Timing is at the slow corner (SS) unless noted.

=================== ================= ========= ========= ========= ========== ===== ==========
run                 stage reached     WNS (ps)  TNS (ns)  hold (ps) overflow   DRC   area (um2)
=================== ================= ========= ========= ========= ========== ===== ==========
`slice_place`_      detailed place    -41.4     -1.70     +41.8     not run    n/a   19,165
=================== ================= ========= ========= ========= ========== ===== ==========

Area counts cells, taps and the eight SRAM outlines. Hold is with ideal clocks.

.. _slice_place: slice_place.rst

.. image:: ldpc_slice_place.png
   :width: 300
