Release 1.3.2
=============

Release 1.3.2 mends the last fault of the ``FRAG_SIZE`` pattern that release
1.3 left: the lead's tag wait read ``FRAG_SIZE`` as written. With it the
layout's clock tree had crossed the key island on one branch, so the tree
stage now builds ``clk_core`` in two halves. Every other RTL file, the
constraints, the floorplan and the pin order are those of release 1.3.1.

Tag wait
--------

A lead whose frame may have its tag in its own first fragment waits until
the tag register has been written. ``tag_first_size`` in ``tx_ingress`` read
``cfg_frag_size >= 75``, the size as written, while each frame keeps the size
it took at its first beat (interface specification, register table,
``FRAG_SIZE``). Across a write from 76 to 89 down to 64 to 74, a frame that
had taken the larger size started without the wait, and its line ran dry at
the word of its first tag byte. The wait now applies while ``FRAG_SIZE`` is 75
or more or any frame in the engine took 75 or more (``job_size`` of each
group). The bench part ``tx_tag_size_write`` is again the last part of
``latency_f89``.

.. list-table::
   :header-rows: 1

   * - ``make tag-size-write``
     - RTL of release 1.3.1
     - RTL of release 1.3.2
   * - seed 1
     - FAIL, cycle 13,138, line 3 dry at fragment octet 76
     - pass
   * - seed 2
     - FAIL, cycle 15,652, line 2
     - pass
   * - seed 3
     - FAIL, cycle 18,936, line 0
     - pass

The twelve runs pass at seed 1 with the part in ``latency_f89``.

Clock tree in two halves
------------------------

Laid out with release 1.3.1's flow, this RTL gave a tree whose branch points
over the key island had been moved to its north or south edge in turn. One
chain, read on the extracted wires of that build:

.. code-block:: text

   3.140 u_cfg.pn_init_lo[24]$_DFFE_PP0P_/CLK (1370,1191)
      clkbuf_leaf_109_clk_core  (1368,1164) north
      clkbuf_9_13__f_clk_core   (1364,733)  south
      clkbuf_8_5_0_clk_core     (1165,1153) north
      clkbuf_5_4__f_clk_core    (1232,722)  south
      clkbuf_4_1_0_clk_core     (1035,1153) north
      clkbuf_3_1_0_clk_core     (1431,631)  south

Each edge of that chain crosses the island, which no tree wire can cross
upright (Metal4 is blocked over the memories), and the 16 registers below
arrived 0.72 ns after the mean of 2.417 ns at the slow corner. The ECO
stage's clock balance brought the worst in by 0.003 ns only.

``flow/clock_halves.tcl`` now splits the sinks of ``clk_core`` at the island's
middle line (y = 938.2 um) before the tree is built. Each half hangs on an
``sg13g2_buf_16`` west of the island, and a clock gate goes with the half of
most of its registers. The tree builder balances the halves as it balances
gated branches. Tried first, moving tree buffers after the build to the side
of most of their loads left 8 of 10 crossings, because most crossing buffers
had one load on each side. Trees built on the two halves as separate nets
came out 0.24 ns apart with the gated trees unbalanced, and a split that
placed each clock gate by its own position put a gate whose registers lay
south on the north half, since the builder then moved the gate to its
registers (1.42 ns off the mean after routing).

.. code-block:: text

   clock halves: clk_core split at y 938.2 um, 3836 sinks north, 3177 south
   [INFO CTS-0901]  Latency 1877.4 - 2037.9 ps, skew 160.6 ps, largest slew at a register 256.4 ps, wire 636819 um
   eco: clock before: clk_core slow registers 17815, 1.994 to 2.382 ns, mean 2.155, 0.228 ns off the mean at most
   eco: clock after: clk_core slow registers 17815, 1.994 to 2.382 ns, mean 2.155, 0.227 ns off the mean at most

One further change came from the first layout of the halves: repair took
``rst_core_n``'s port buffer out and hung the reset synchronizer's first
stage on the port net, which the sign-off command's port buffer check failed
(``signoff run --only electrical``, 18 of 19). The nets from the two reset
ports to their buffers are now kept from repair. Kept on every port, they
left ``scan_en``'s tree top at 3.5 ns of slew, so only the reset ports are.

.. list-table::
   :header-rows: 1

   * - Figure (project builds, flow extraction)
     - One tree
     - Two halves, release 1.3.2
   * - global route after repair, setup slow (ns)
     - -0.250 after three rounds
     - +0.066 after two rounds
   * - clk_core slow before the ECO stage: range, off the mean (ns)
     - 2.181 to 3.139, 0.725
     - 1.994 to 2.382, 0.228
   * - clk_core slow after the ECO stage, off the mean (ns)
     - 0.722
     - 0.227
   * - clk_core fast after the ECO stage, off the mean (ns)
     - 0.446
     - 0.071
   * - final setup slow / hold fast (ns)
     - +0.105 / +0.006
     - +0.098 / +0.067

The first layout of the halves, before the three changes below, came out
0.150 ns off the mean after the ECO stage, and the sign-off command's slack,
clocks and electrical groups passed on it once the reset port nets were
kept.

On the project build of the released layout, ``signoff run --only
slack,clocks,electrical,structure,crossings`` passed 36 of 36, 16 of 16, 19
of 19, 7 of 7 and 10 of 10 items (func setup +0.168 ns slow, +0.690 ns
typical, +0.796 ns fast; hold +0.087 ns fast; shift setup +6.367 ns; clock
skew 0.393 ns, port skew 0.178 ns, clock slew 131.2 ps), and every own check
passed (``make checks``, clk_core 0.227 ns off the mean at slow and 0.071 ns
at fast; ``make check-floorplan``, the chains included, with the listed
starting utilization miss at 55.2%). The ECO stage met every limit after one
round.

Three more changes came before the release run. The half buffers and
their output nets had first been given one name each (``clk_core_north``),
which the final netlist cannot carry: a first release run, on ``6e8d961``,
stopped in the rtl, equiv, structure and crossings groups at the netlist
reader ("Cannot add cell ... because a signal with the same name was already
created"). The nets are now ``clk_core_north_net`` and ``clk_core_south_net``;
the layout and the views were otherwise the same. The landing run on
``6e8d961`` then failed the floorplan check:

.. code-block:: text

   check scan_chains: FAIL, ... u_rst_core.stage1$_DFF_PN0_ is not followed by the one flop it feeds

Timing-driven global placement had put an inverter pair on the long net
from the first to the second stage of ``rst_core_n``'s synchronizer (the
stages stood 1,960 um apart), and the stitching, which looks through buffers
for the one flop that a flop feeds, did not look through inverters, so the
first stage was stitched ahead of an unrelated flop. The stitching and the
check now look through inverters too. That change reorders the chains, so
the layout is new from the placement on.

On that new layout the ECO stage's clock balance, which then moved any
subtree more than 0.15 ns late, moved six subtrees 0.15 to 0.17 ns late, and
their new nets, routed longer than their estimates, took the clock from
0.228 to 0.567 ns off the mean at the slow corner. It now moves a subtree
only from 0.25 ns late, which on this layout moves none.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of
``2013ee9`` with the locked specification beside it (HOME set) rebuilt the
layout from synthesis, ran the sign-off command on ``shendi_bef`` and the own
checks, and ended with exit 0 in 6,321 s. Its final DEF (``989a0075...``)
equals the project build's, and the rebuilt check found the six committed
views equal.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 829 s
   PASS  slack        36 of 36 items passed, 2237 s
   PASS  clocks       16 of 16 items passed, 2853 s
   PASS  lvs          13 of 13 items passed, 2958 s
   PASS  bench        16 of 16 items passed, 3885 s
   PASS  rtl          7 of 7 items passed, 4745 s
   PASS  gatesim      24 of 24 items passed, 4824 s
   PASS  mutants      2 of 2 items passed, 5440 s
   PASS  drc          3 of 3 items passed, 5755 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

The other groups passed as well. Every own check passed, clk_core 0.227 ns
off the mean at slow and 0.071 ns at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.2
     - Release 1.3.1
   * - func setup slow / typical / fast (ns)
     - +0.168 / +0.690 / +0.796
     - +0.087 / +0.688 / +0.795
   * - func hold fast (ns); shift setup slow (ns)
     - +0.087; +6.367
     - +0.091; +6.621
   * - sign-off clock skew; port skew; clock slew
     - 0.393 ns; 0.178 ns; 131.2 ps
     - 0.313 ns; 0.116 ns; 70.4 ps
   * - static drop, worst rail; power on the workload
     - 0.074% (0.88 mV); 87.1 mW
     - 0.151% (1.81 mV); 87.5 mW
   * - mutants, all and control; survivors
     - 29 of 30, 17 of 20; 3, 90, 98, 104
     - 29 of 30, 15 of 20; 3, 90, 93, 98, 102, 104
   * - coverage, lines and branches
     - 99.28%, 98.66%
     - 99.28%, 98.60%
   * - synthesized cells; final netlist cells
     - 105,610; 134,472
     - 105,669; 134,825 placed
   * - ``cycles_per_block``, TX latency at F = 64 and 89
     - 9.997, 24 and 25
     - 9.997, 24 and 25

The release-bar run (``signoff run signoff/shendi_bef.toml --release``) was
not made for this release, so its bars are unchecked. The landing checks on
a clean clone of ``677c8d8`` (same RTL, constraints and flow; HOME unset;
beside the release run) ended with exit 0 in 971 s.
