Runs
====

Runs that decided something, newest last. Timing is at the slow corner (SS) unless noted.

=================== ================= ========= ========= ========= ========== ===== ==========
run                 stage reached     WNS (ps)  TNS (ns)  hold (ps) overflow   DRC   area (um2)
=================== ================= ========= ========= ========= ========== ===== ==========
`slice_place`_      detailed place    -41.4     -1.70     +41.8     not run    n/a   19,165
`top_place`_        detailed place    -34.0     -0.05     +45.3     not run    n/a   177,291
=================== ================= ========= ========= ========= ========== ===== ==========

Area counts cells, taps and the eight SRAM outlines. Hold is with ideal clocks.

.. _slice_place: slice_place.rst

.. image:: ldpc_slice_place.png
   :width: 300

The top's area counts its cells, taps, the four slice outlines and its ten SRAM outlines.

.. _top_place: ldpc_decoder_place.rst
