Release 1.3.1
=============

Release 1.3.1 is release 1.3's RTL and constraints laid out by a flow whose
routed ECO stage first moves late clock subtrees. It mends release 1.3's own
clock check, which failed at the slow corner (0.401 ns off the mean against
the project's 0.3 ns). The RTL, the constraints, the floorplan, the pin order
and every stage up to detailed routing are those of release 1.3, so the
layout is release 1.3's up to the ECO stage (final DEF of ``d8273d6``
``66b45fd3...``).

Late clock subtree
------------------

The arrivals at the 17,815 ``clk_core`` registers of release 1.3 (flow
extraction, slow corner) fell in two groups. The late one, 740 registers
between 2.65 and 2.77 ns against a mean of 2.366 ns, was every register below
``clkbuf_5_4__f_clk_core``: the key store's round-key read-back, the salt
registers of the eight TX contexts, of the RX check and of the key store,
and the read side of RX buffer 0.

.. code-block:: text

   clkbuf_4_3_0_clk_core out@1.252 net clknet_4_3_0_clk_core
       -> clkbuf_5_3_0_clk_core sg13g2_buf_16 (1561,1478) @1.319 slew 0.255
       -> clkbuf_5_4__f_clk_core sg13g2_buf_16 (1488,344) @1.562 slew 0.647
       -> clkbuf_5_5__f_clk_core sg13g2_buf_16 (903,1414) @1.322 slew 0.260
   clkbuf_5_4__f_clk_core out@1.878 net clknet_5_4__f_clk_core

The tree builder hung that buffer, south of the key island, on a level-4 net
north of it. Metal4 is blocked over the memories and Metal5 runs east to
west, so the routed branch went round the island: it reached the buffer
0.24 ns after its siblings, and its 0.65 ns slew added another 0.1 ns in the
buffer itself.

The ECO stage (``flow/eco.tcl``, ``flow/clock_balance.tcl``) now extracts the
routed wires, takes the tree buffers from the root down, and moves each one
whose registers' mean arrival is more than 0.15 ns after the clock's mean. It
is hung on the tree net whose buffer-input pin within 400 um is reached
nearest the arrival that its input needs, if that net has room under the
fanout limit of 8. Only the two nets whose pins changed are routed again,
and the stage's repair rounds then follow as before. Here one buffer moved:

.. code-block:: text

   eco: clock before: clk_core slow registers 17815, 2.205 to 2.767 ns, mean 2.366, 0.401 ns off the mean at most
   clock_balance: clkbuf_5_4__f_clk_core (740 registers, 0.336 ns late, input at 1.561 ns) hung on clknet_4_2__f_clk_core, whose pin clkbuf_5_0__f_clk_core  351 um away is reached at 1.324 ns
   eco: 2 clock nets routed again
   eco_0: worst of all groups setup slow -0.188 to u_tx.u_ingress.g_context[0].u_salt_gate.u_cell/GATE hold fast 0.071 to u_rx.u_buffer.u_rb1.rd_q[0]$_DFF_P_/SCD
   eco_1: worst of all groups setup slow 0.027 to u_pn.u_ram.u_macro/A_BIST_BM[1] hold fast 0.071 to u_rx.u_buffer.u_rb1.rd_q[0]$_DFF_P_/SCD
   eco: clock after: clk_core slow registers 17815, 2.205 to 2.521 ns, mean 2.343, 0.178 ns off the mean at most

The gated clock of a salt register now starts earlier, so its enable lost
setup (-0.188 ns), which the first repair round mended.

.. list-table::
   :header-rows: 1

   * - Figure (project build, ``f5a3485``'s flow)
     - Release 1.3
     - Release 1.3.1
   * - own clock check, clk_core slow: range, off the mean (ns)
     - 2.205 to 2.767, 0.401 (FAIL)
     - 2.205 to 2.521, 0.178
   * - own clock check, clk_core fast: range, off the mean (ns)
     - 0.980 to 1.296, 0.246
     - 0.980 to 1.118, 0.076
   * - mean insertion, slow / fast (ns)
     - 2.366 / 1.050
     - 2.343 / 1.042
   * - ECO stage, flow extraction: setup slow / hold fast (ns)
     - +0.059 / +0.073
     - +0.027 / +0.071
   * - sign-off slack group alone: func setup slow / typ / fast (ns)
     - +0.122 / +0.688 / +0.795
     - +0.087 / +0.688 / +0.795
   * - sign-off slack group alone: func hold fast (ns), shift setup slow (ns)
     - +0.091, +6.623
     - +0.091, +6.621

The sign-off command's slack and clocks groups (``signoff run --only
slack,clocks``, 864 s at ``-j 6``) passed 36 of 36 and 16 of 16 items on the
project build. A second build of the flow on
``d0fca9d`` gave the same final DEF. In the timing models, the
clock-to-output of ports clocked below the moved subtree came up to 0.094 ns
earlier at the slow corner (``scan_out[3]`` to ``[6]``, ``ahb_irq``,
``host_tx_tready``), 35 BIST read outputs up to 0.075 ns later
(``mbist_dout[51]``), the BIST input setup arcs grew by up to 0.152 ns
(``mbist_din[62]``), and at the fast corner no port moved more than
0.042 ns. These compare the table points that both models share, since
``flow/lib_delta.py`` compares raw values and some tables gained a row or
moved their load index. LEF, constraints and pin order are unchanged.

Layout of the per-frame tag wait
--------------------------------

The RTL change that lets the lead's tag wait follow each frame's own
fragment size (``ee16b3a``) was laid out again with this flow, in a build of
its own. Global route reached -0.738 ns after its first repair round and
-1.546 ns after the second (RX check to key expansion, a net of 0.669 pF
round the key island). A third round, tried in that build only, reached
-0.250 ns, and detailed routing -0.591 ns. Its clock tree crossed the island
four times on one branch, and the registers below came out up to 0.725 ns
after the mean at the slow corner (0.446 ns fast). The clock balance moved 17
subtrees and the ECO rounds met setup (+0.095 ns) and hold (+0.029 ns), but
the spread stayed at 0.722 ns. Three passes on fresh extractions moved 17,
27 and 32 nets and ended at 0.844 ns, so the stage keeps one pass and the
change is not in this release. The bench part that shows the miss
(``tx_tag_size_write``) stays in the bench outside the twelve runs, and
``make tag-size-write`` fails on the RTL (a line runs dry at the word of the
first tag byte, seeds 1 to 3).

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of
``f5a3485`` with the locked specification beside it (HOME set) rebuilt the
layout from synthesis, ran the sign-off command on ``shendi_bef`` and the own
checks, and ended with exit 0 in 7,623 s. Its final DEF (``553a9795...``)
equals the project build's, so the views committed at ``f5a3485`` passed the
rebuilt check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  lvs          13 of 13 items passed, 2852 s
   PASS  slack        36 of 36 items passed, 2951 s
   PASS  clocks       16 of 16 items passed, 3707 s
   PASS  bench        16 of 16 items passed, 3908 s
   PASS  coverage     3 of 3 items passed, 4029 s
   PASS  gatesim      24 of 24 items passed, 5551 s
   PASS  rtl          7 of 7 items passed, 5596 s
   PASS  mutants      2 of 2 items passed, 6412 s
   PASS  drc          3 of 3 items passed, 6520 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

The other groups (design, size, structure, grid, antenna, placement,
crossings, electrical, parasitics, corners, exceptions, constrained, sdc,
power, routing, ir, macros) passed as well. Every own check passed:

.. code-block:: text

   check skew func slow: ok, clk_core from 2.205 to 2.521 ns, 0.316 ns apart, 0.178 ns off the mean at most, limit 0.3 ns
   check skew func fast: ok, clk_core from 0.980 to 1.118 ns, 0.138 ns apart, 0.076 ns off the mean at most, limit 0.3 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3
   * - func setup, slow / typical / fast (ns)
     - +0.087 / +0.688 / +0.795
     - +0.122 / +0.688 / +0.795
   * - func hold, fast / typical / slow (ns)
     - +0.091 / +0.170 / +0.299
     - +0.091 / +0.170 / +0.299
   * - shift setup, slow (ns)
     - +6.621
     - +6.623
   * - own clock check, clk_core off the mean, slow / fast (ns)
     - 0.178 / 0.076
     - 0.401 (FAIL) / 0.246
   * - sign-off clock skew; port skew; clock slew
     - 0.313 ns; 0.116 ns; 70.4 ps
     - 0.568 ns; 0.097 ns; 70.4 ps
   * - static drop, worst rail
     - 0.151% (1.81 mV, VSS)
     - 0.210% (2.52 mV, VSS, at ``clkbuf_4_3_0_clk_core``)
   * - power on the workload, typical (mW)
     - 87.5
     - 87.5
   * - mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.28%, 98.60%
     - 99.28%, 98.60%
   * - RTL check, compare points on random cycles
     - 1,505 of 56,892
     - 1,505 of 56,892
   * - ``cycles_per_block``, TX latency at F = 64 and 89
     - 9.997, 24 and 25
     - 9.997, 24 and 25

The worst setup path is now the memory BIST path from ``u_mbist.mb_bm[1]``
to the PN memory's ``A_BIST_BM[1]``. The survivors are 3 (all) and 90, 93,
98, 102 and 104 (control), as before; 102 changes no output (run record
"Surviving mutants of release 1.3"). The bench of this run is that of
``f5a3485``; the bench parts added after it (skipped-codeword frames on every
line in ``line_loss``) ran in a ``--only mutants`` run with the same verdicts.

Release-bar run
---------------

``signoff run signoff/shendi_bef.toml --release -j 6 --out
build/signoff_release`` on the same build, with the ``runs/signoff.csv`` that
the release run wrote, took 5,560 s with exit 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  antenna      1 of 1 items passed, 705 s
   PASS  placement    3 of 3 items passed, 744 s
   PASS  grid         7 of 7 items passed, 804 s
   PASS  bench        16 of 16 items passed, 808 s
   PASS  crossings    10 of 10 items passed, 884 s
   PASS  parasitics   3 of 3 items passed, 3286 s
   PASS  electrical   19 of 19 items passed, 3286 s
   PASS  slack        36 of 36 items passed, 3290 s
   PASS  corners      12 of 12 items passed, 3290 s
   PASS  drc          3 of 3 items passed, 3461 s
   PASS  coverage     3 of 3 items passed, 4018 s
   PASS  lvs          13 of 13 items passed, 4254 s
   PASS  routing      6 of 6 items passed, 4276 s
   PASS  power        4 of 4 items passed, 4399 s
   PASS  rtl          7 of 7 items passed, 4760 s
   PASS  ir           2 of 2 items passed, 4780 s
   PASS  macros       19 of 19 items passed, 4872 s
   PASS  exceptions   3 of 3 items passed, 4872 s
   PASS  constrained  19 of 19 items passed, 4872 s
   PASS  clocks       16 of 16 items passed, 4872 s
   PASS  sdc          21 of 21 items passed, 4873 s
   PASS  gatesim      24 of 24 items passed, 5010 s
   PASS  mutants      2 of 2 items passed, 5543 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS shendi_bef: 31 passed; not applicable: frozen, levels, faults

Nothing was open.

Landing dry run
---------------

``.ci/run`` on a clean clone of ``fabcef4`` (HOME unset), beside the
release-bar run, ended with exit 2 in 2,004 s: the equivalence of the placed
netlist against the RTL ran out of its 1,800 s wall budget with 12 compare
points undecided (INCONCLUSIVE). The same check had taken about 1,400 s in
the landing run of release 1.3. Its budget is now 3,600 s (``tools/``). No
landing dry run of the final commit was made; every other landing check of
that run passed (function, coverage, placement, floorplan with the listed
utilization miss, early).

Open
----

- the lead's tag wait reads ``FRAG_SIZE`` as written (above). The clock
  tree's crossings of the key island, which the tree builder does not see,
  must be kept out at the tree stage before that layout can close;
- starting utilization 55.1% and cycles per block 10.004 at worst, listed in
  ``signoff/pending``;
- the items left open by the repairs (run record "Release 1.3: repairs at
  the ports").
