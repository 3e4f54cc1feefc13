Whole sign-off run of the final RTL
===================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` on a clean clone of commit
``41ecde0`` (HOME unset) rebuilt every stage from synthesis to the hand-off
views, ran the sign-off command whole and then the own checks. It took 120
minutes in all: 14 minutes of layout and 106 of sign-off. The command ended
**SIGNOFF OPEN** with 27 groups passed and one open, the goals, whose one
miss (``bench_cycles_per_block``) is listed in ``signoff/pending``; lock,
frozen, rebuilt, levels, faults and record had nothing to judge here. Its
figures are in ``runs/signoff.csv``. The layout is that of run M in the runs
table (commit ``1f66b08``, the same RTL, flow and constraints): DEF,
netlist, SPEF and views came out byte for byte the same.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 230 s
   PASS  lvs          13 of 13 items passed, 2759 s
   PASS  slack        36 of 36 items passed, 3398 s
   PASS  clocks       16 of 16 items passed, 4330 s
   PASS  drc          3 of 3 items passed, 5408 s
   PASS  rtl          7 of 7 items passed, 6020 s
   PASS  gatesim      24 of 24 items passed, 6078 s
   PASS  mutants      2 of 2 items passed, 6711 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN shendi_bef (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - 36 of 36. Func setup +0.160 ns slow (``u_mbist.mb_bm[7]`` to
       ``rk2`` ``A_BIST_BM[7]``), +0.689 ns typical, +0.796 ns fast; func
       hold +0.294, +0.175 and +0.094 ns; shift setup +6.62 ns and more,
       shift hold as func
   * - clocks, electrical
     - 16 of 16 (port skew 0.191 ns against 0.5, clock slew 68.8 ps), 19 of
       19
   * - rtl, equiv
     - 7 of 7: 17,435 of 17,532 registers' next states proved and 97 compare
       points (the ``age`` bits of the TX ingress among them) resting on 64
       random runs of 20,000 cycles with 0 differences; equiv 6 of 6
   * - lvs
     - 13 of 13, the extractor finishing in the whole run (see below)
   * - drc, routing, antenna
     - 862 deck rules, no marker; 0 router violations, 0 opens, 0 shorts,
       nothing above Metal5; 11.08 m of wire and 1,047,543 vias
   * - function
     - bench 16 of 16 (all 12 runs pass), coverage 99.47% of lines and
       98.39% of branches, mutants 29 of 30 and 15 of 20 in control logic,
       gatesim 24 of 24 (every run on the synthesized and the final netlist
       from four power-up states)
   * - power, ir
     - 79.3 mW on the workload at the typical corner (clock 18.4 mW,
       memories 6.6 mW); static drop 0.21% on VDD (2.49 mV), 0.16% on VSS
   * - size
     - 95,938 cells, 91,861 without buffers and ties (92,000 planned, 138,000
       allowed), 17,532 registers
   * - goals
     - ``bench_cycles_per_block`` 10.933 against at most 10 (open, pending);
       TX latency 24 and 25 cycles at F = 64 and 89 (at most 27); die area
       5,253,981 um2 (at most 5,260,000)

The own checks (``make -k checks`` in the same run): scan shift through all
nine chains with 0 wrong bits (eight chains of 2,180 or 2,181 flops, one of
88); four-state reset runs on the RTL and the final netlist with 0 unknown
control outputs; memory clocks ahead of their capture flops at both corners;
no TopMetal2; 333 feed points a net on 9 straps; the view checks all pass
(LEF outline equal to the die, 564 pins, obstructions, antenna data, arcs
and port budgets, pin order). The clock check misses the project's own skew
limit: ``clk_core`` registers from 2.237 to 2.862 ns at the slow corner,
0.438 ns off the mean of 2.424 ns, and 0.318 ns off the mean of 1.050 ns at
the fast corner, against 0.3 ns (own row ``clock-skew`` in
``signoff/pending``). Utilization is 63.1% of the core.

LVS in the whole run
--------------------

In the whole run of the frozen RTL at ``-j 6`` the layout extractor exited
with signal 11 three minutes into extraction, while the same check alone
passed. This run went at ``-j 4`` and logged the machine's memory every 20
seconds: at least 23.6 GB stayed available (24.7 GB in use at the peak,
with DRC, the RTL check and the extractor running together), and ``/tmp``
kept 33 GB free. The extractor, at about 3 GB, finished and LVS passed 13 of
13, so the tool row is removed. The earlier run's memory was not logged and
other layout jobs ran beside it, so the cause of that crash is not shown;
the whole run is made at ``-j 4``.

What changed since the whole run of the frozen RTL
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check that failed
     - Cause
     - Fix
     - Record
   * - ``rtl``: 825 of 16,912 registers differ
     - synthesis named the bits of unpacked arrays by element, the check's
       reading of the RTL by their place in one flattened vector
     - ``read_rtl -arrays bits`` in synthesis; no RTL change
     - "Sign-off RTL check: names of the bits of unpacked arrays"
   * - ``lvs``: extractor crashed
     - not shown; memory beside other jobs suspected
     - whole run at ``-j 4``
     - this record
   * - ``bench_cycles_per_block`` 11.288
     - the RX release waits for a frame still in its tag pass while TX
       waits for GHASH
     - two checked stages in the RX check: 10.933 (open)
     - "Engine idle cycles of the sustained phase"
   * - own clock skew 0.497 ns
     - tree cells in the key channel and crossing nets in the 80 um gap
     - gap 140 um, tree built with the channel walled off: 0.265 ns on the
       frozen RTL's netlist, 0.438 ns on the final one (open)
     - "Island gap widened, spare cells and a fixed outline"

On the final netlist the late registers stand behind clock gates whose
registers were placed on both sides of the key island. Their gated nets
cross the island and came out up to 2.8 times their half perimeter
(``clknet_0__001436_``: 2,693 um for 977 um). Two more attempts on this
layout did not move it: the tree builder's clock gate copies
(``-clone_clock_gates`` in the tool layer) made no copy, and holding clock
nets to 1.2 times their half perimeter in the routers (run N) left that net
at 2,696 um and the skew at 0.427 and 0.312 ns.

Not made: the release run (``signoff run --release``).

Later finding: the release run of commit ``7bfc140`` (run record "Release
1.0") showed that the layout extractor stops with signal 11 at start-up when
HOME is not set at all, and starts with HOME empty or set. The crash of the
frozen RTL's run may have been that one; the memory figures above stand, but
they do not show the cause of that crash.
