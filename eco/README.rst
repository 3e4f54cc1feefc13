ECO 1
=====

Release 1.2 is release 1.1's routed layout with ECO 1. The design's RTL and
testbench in ``rtl/`` and ``tb/`` stay those of release 1.1, so that ``make``
rebuilds release 1.1's database byte for byte. The changes of release 1.2 are
patches here, which ``make eco1-source`` applies in name order to copies under
``build/eco1/source/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``rx_reseq``: a wait for a page stops a group's loss timer only on the
       line that carries the group's next fragment (the line marked
       entitled), so that a stall that a far end causes by holding fragment
       E back ends when the timers expire (the interface, RX path)
   * - ``tb.patch``
     - the testbench for the new rule: the ``backpressure`` run's loopback
       phase bounds each stall by ``RX_LOSS_TIMER`` + 4,096 cycles and accounts
       for every frame lost, and the RX unit bench runs ``owner_wait`` and
       ``owner_pair`` in nine settings each

``flow/eco1.tcl`` makes the change on release 1.1's final database with
spare gates and metal alone, and ``signoff/shendi_bef_eco1.toml`` signs the
result off against the patched copies. The run record "ECO 1" gives the
choice of the change, the cells and nets it touched and the timing before and
after.
