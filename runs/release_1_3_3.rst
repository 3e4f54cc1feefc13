Release 1.3.3
=============

Release 1.3.3 mends three faults that the checks at the ports of release
1.3.2 found in the RTL, and lays the RTL out again from synthesis. The
constraints, the floorplan and the pin order are those of release 1.3.2. The
layout's ECO stage changed, because the new layout's clock tree failed the own
clock check after it.

FRAG_SIZE admission
-------------------

The ready of a first beat on ``host_tx`` is registered, so it was worked out
from ``FRAG_SIZE`` and ``TX_AN`` of the cycle before the beat, while the beat
took its engine slots, reserve, fragment size and AN from the live registers.
A write across 74/75 between the two admitted a frame on four engine slots and
took five (or the reverse), and the slot accounting then handed out a slot in
use: a frame that was not the host's went out and ``host_tx_tready`` stayed
low. ``tx_ingress`` now registers both values, and the first beat takes its
slot count, reserve, size and AN from the copies that its ready was worked out
from (``4d249c1``). The interface specification states that a frame takes
``FRAG_SIZE`` and ``TX_AN`` with its first beat.

LINE_CFG write in the RX path
-----------------------------

``cfg_regs`` raised the line's write pulse only when the shared divider had
written the line's cost, 17 core cycles after the register write or more, and
kept a joining line out of the group until then. The RX path took both, so at
a 60 MHz fabric clock its flush and new membership landed about ten core
cycles after the AHB transfer had ended, and a frame that began in that window
lost its first fragment uncounted and had the rest counted stale. The RX path
now takes a flush pulse and the enable bit from the register write itself,
one core edge after it, which is at least two core edges before ``hreadyout``
rises for any fabric clock below 235 MHz (``e1e948d``). The TX path keeps the
cost pulse.

Free walker
-----------

A walk of the free walker in ``rx_buffer`` whose head fragment was discarded
meanwhile ended with its line marked settled, so the pages of the discarded
fragment stayed taken until the next fragment on the line. The line is now
marked settled when the walker picks it, and a pop, descriptor write, flush or
first page of the line during the walk clears the mark (``f50411c``).

Tests
-----

Each mend has a test that fails on the RTL of release 1.3.2 (``261fc0d``)
and passes on release 1.3.3, with the bench of ``4f30e03``:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 1.3.2
     - RTL of release 1.3.3
   * - ``tx_size_admit`` in ``latency_f89`` (seed 1)
     - FAIL at cycle 189,693: group 1 frame 661, SN 25 carries 56 bytes at F = 74
     - pass
   * - ``make size-admit``, seeds 1 to 8
     - FAIL at seeds 1, 2 and 6
     - pass at 8 of 8
   * - ``rx_cfg_write_end`` in ``registers`` (seed 1)
     - FAIL: frames on line 4 never released, ``RX_STALE_FRAGMENTS`` moved by 3
     - pass
   * - RX unit bench, ``owner_pair``
     - 704 of 713 checks, the end check of free pages failing in all nine
       settings (106 or 107 of 108)
     - 713 of 713

On the RTL of release 1.3.3 the twelve runs pass at seed 1 (64 s in all),
and ``make tag-size-write`` at seeds 1 to 3. The
sustained rate is unchanged by the mends; its listed miss now gives the worst
figure of the supplied loads, 10.064 (run record "Engine idle cycles of the
sustained phase", section Supplied loads).

Clock tree ECO
--------------

Laid out with the flow of release 1.3.2, the new RTL's ``clk_core`` tree
came out 0.302 ns off the mean at the slow corner before the ECO stage. All
of the latest registers lay below one buf_8 of the south half,
``clkbuf_leaf_9``, which drives a clock gate and large buffers: its 950
registers were 0.22 ns late on average, and the chain to the latest one,
read on the extracted wires of the routed database, spends 0.235 ns in that
buffer against 0.13 to 0.15 ns a stage on the early branches:

.. code-block:: text

   2.616 u_mbist.mbist_dout[49]$_DFFE_PP_/CLK
      clknet_leaf_100   buf_4    in 2.402 out 2.612
      clknet_8_8__f     buf_8    in 2.213 out 2.394
      clknet_7_6_0      buf_8    in 2.047 out 2.200
      clknet_6_5_0      buf_8    in 1.869 out 2.045
      clknet_5_0_0      buf_16   in 1.613 out 1.833
      clknet_leaf_9     buf_8    in 1.367 out 1.602
      clknet_3_2__f     buf_16   in 1.134 out 1.331

The stage's subtree moves made it worse. With the lists of subtree nets
mended (the stage of ``c4abe23`` stopped at its first move, calling a net as
a command), it moved eight subtrees, one of 179 registers onto the net above
its own branch and another onto a net that then took a second subtree. The
pin and wire that each move added made those nets' own registers the latest
of the clock, and the own check failed at 0.386 ns (``u_cfg.command_pn`` at
2.698 ns). Restricted to nets that feed no register later than the mean, it
found one move in the whole late region and left the clock at 0.302 ns.

The stage now first sizes up every tree buffer whose registers are more than
0.2 ns late and which is not of the largest size, and moves subtrees
afterwards under the restriction (``3e60c36``). Swapping ``clkbuf_leaf_9``
alone for a buf_16 on the extracted wires took the clock to 0.244 ns before
any routing. The stage sized up six buffers and moved no subtree:

.. code-block:: text

   eco: clock before: clk_core slow registers 17837, 2.139 to 2.616 ns, mean 2.314, 0.302 ns off the mean at most
   clock_balance: clkbuf_leaf_9_clk_core_south_net (950 registers, 0.219 ns late) sized up from sg13g2_buf_8 to sg13g2_buf_16
   eco: 6 clock buffers sized up, 0 clock nets routed again
   eco: clock after: clk_core slow registers 17837, 2.138 to 2.551 ns, mean 2.310, 0.241 ns off the mean at most
   eco: clock after: clk_core fast registers 17837, 0.943 to 1.104 ns, mean 1.015, 0.089 ns off the mean at most

.. list-table::
   :header-rows: 1

   * - ``clk_core``, off the mean (slow / fast)
     - Before the ECO stage
     - Subtree moves of ``c4abe23``
     - Release 1.3.3
   * - at most
     - 0.302 / 0.110 ns
     - 0.386 / 0.134 ns
     - 0.241 / 0.089 ns
   * - own clock check
     - --
     - FAIL
     - pass

The project build of ``3e60c36`` (the flow of ``79fcbe7``): synthesis
105,582 standard cells, 17,925 flops, 55.1% of the core; global route with
no overflow and +0.034 ns setup; 0 router violations; final setup +0.071 ns
at the slow corner, hold +0.056 ns at the fast one; ``make checks`` passed
whole.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of
``79fcbe7`` with the locked specification beside it (HOME set) rebuilt the
layout from synthesis, ran the sign-off command on ``shendi_bef`` and the own
checks, and ended with exit 0 in 6,742 s. Its final DEF (``a0f4d1bd...``)
equals the project build's, and the rebuilt check found the six committed
views equal.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 703 s
   PASS  lvs          13 of 13 items passed, 2192 s
   PASS  slack        36 of 36 items passed, 2524 s
   PASS  bench        16 of 16 items passed, 3859 s
   PASS  rtl          7 of 7 items passed, 4412 s
   PASS  clocks       16 of 16 items passed, 5217 s
   PASS  gatesim      24 of 24 items passed, 5380 s
   PASS  drc          3 of 3 items passed, 5698 s
   PASS  mutants      2 of 2 items passed, 5995 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

The other groups passed as well. Every own check passed, ``clk_core`` 0.241
ns off the mean at slow and 0.089 ns at fast. The bench's twelve runs took
74 s together (the command notes that over 40 s slows gatesim and mutants).
The rtl check proved 16,383 of 17,925 registers' next states and left 1,542
compare points in the AES engine's result to 64 random runs of 20,000
cycles, with no difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.3
     - Release 1.3.2
   * - func setup slow / typical / fast (ns)
     - +0.214 / +0.691 / +0.796
     - +0.168 / +0.690 / +0.796
   * - func hold fast (ns); shift setup slow (ns)
     - +0.080; +6.296
     - +0.087; +6.367
   * - sign-off clock skew; port skew; clock slew
     - 0.420 ns; 0.243 ns; 61.6 ps
     - 0.393 ns; 0.178 ns; 131.2 ps
   * - static drop, worst rail; power on the workload
     - 0.107% (1.29 mV); 86.5 mW
     - 0.074% (0.88 mV); 87.1 mW
   * - mutants, all and control; survivors
     - 29 of 30, 16 of 20; 3, 90, 98, 102, 104
     - 29 of 30, 17 of 20; 3, 90, 98, 104
   * - coverage, lines and branches
     - 99.28%, 98.66%
     - 99.28%, 98.66%
   * - synthesized cells; final netlist cells
     - 105,582; 132,618
     - 105,610; 134,472
   * - ``cycles_per_block``, TX latency at F = 64 and 89
     - 9.997, 24 and 25
     - 9.997, 24 and 25

Mutant 102 raises ``frag_start`` of line 6's deframer while a codeword is
skipped. It changes no output (run record "Surviving mutants of release
1.3", proof ``m101``), but the command's own proof does not decide it within
its limit, so it stays a survivor. Why it was not listed at release 1.3.2 is
not known: with the same change on line 6, the twelve runs of ``2013ee9``
pass in the simulator, and that run's mutant table was not kept. A bench
part added after the release runs, ``rx_stray_data`` in ``line_loss``
(``d77cc76``), sends data codewords with no fragment in progress on line 6,
which no run did before. It fails on a deframer copy that never skips such a
codeword (cycle 175,854: a frame lost, ``RX_TAG_FAILS`` moved by 1) and on
one whose skip ends after one octet, passes on the RTL, and adds 2,335
cycles to ``line_loss``. It does not catch 102.

Release-bar run
---------------

``signoff run signoff/shendi_bef.toml --release -j 6`` on the release run's
build (HOME set) ended with exit 0 in 4,527 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4513 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS shendi_bef: 31 passed; not applicable: frozen, levels, faults

Every group passed, nothing open; its bench runs took 77 s together. Its DRC
ran the kit's main rules without the extra rules, which the command leaves
out of a release run of over 10,000 cells; the release run had run them
with no marker.

Landing checks
--------------

``.ci/run`` on a clean clone of ``79fcbe7`` with HOME unset, beside the
release run, ended with exit 0 in 1,062 s; on a clean clone of ``d77cc76``
(with ``rx_stray_data``), beside the release-bar run, with exit 0 in 1,107 s.
Both list the same mutant survivors as the release run (3, 90, 98, 102 and
104), and their floorplan checks print the starting utilization miss (55.1%
against 53%, pending row ``utilization-start``) and 63.0% placed.
