Release 1.3.4
=============

Release 1.3.4 mends one TX fault that every release since 1.2 carried: under
a saturating load a cut-through first fragment could run dry inside its first
codeword. The RTL is laid out again from synthesis. The constraints, the
floorplan and the pin order are those of release 1.3.3. The layout's ECO
stage gained one step, because the new layout ended with a net over its load
and slew limits.

Cut-through fragment running dry
--------------------------------

While a started first fragment has urgent units left, no ordinary unit may
take the job register, since the engine would pass an ordinary job over to
RX's turn and hold the urgent unit behind it. ``through_busy`` and
``lead_hold`` in ``tx_ingress`` read the groups with urgent units left and
masked out every group with a lead unit on the arrival list, to leave out
the units of a first fragment that has not started. A lead of the group's
next frame that had already arrived masked the started fragment's group as
well.

Under a bonded load (group 0 on lines 0 to 3, group 1 on lines 4 to 7,
weight 100, ``FRAG_SIZE`` 64, both directions full, many 64-byte frames), the
last unit of a 64-byte frame's first fragment (payload bytes 48 to 63) waits
for the splitter's credit while the fragment is on the line. The lead of
group 0's next frame arrived in that window, ``through_busy`` fell, an
ordinary unit of group 1 took the job register, the engine passed it over at
its next slot and took it one slot later, and the urgent unit was taken about
30 cycles late. ``line_tx_valid`` of the line fell for one or two cycles at
octet 62 of the first codeword. The bench's load below makes it at
``FRAG_SIZE`` 64, 65 and 68.

``urgent_left`` now counts only the urgent units that no lead of their group
precedes in arrival order, and the masks are gone from ``through_busy`` and
``lead_hold`` (``ef13aae``). The units of a first fragment that has not
started are still left out, because their own lead precedes them.

Test
----

The bench part ``tx_cut_through_dry`` in ``ready_high`` (``bbc4c4d``) drives
group 0 with 64-byte frames and group 1 with 96-byte frames, weight 100 on
every line, every line ready, the host changing group at 30% of the points
where it may, and the far end keeping 16 fragments of long frames queued on
each group, for 8,000 cycles at each ``FRAG_SIZE`` of 64, 65 and 68. The
bench's line monitor fails on a ``line_tx_valid`` that falls inside a
codeword, and the part fails at a size where fewer than 8 first beats of
group 0 were taken beside one of its first fragments.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.3.3
     - RTL of release 1.3.4
   * - part alone, seed 1
     - FAIL, cycle 13,099, line 2 dry at octet 62 (F = 65)
     - pass
   * - part alone, seed 2
     - FAIL, cycle 5,119, line 2 (F = 64)
     - pass
   * - part alone, seed 3
     - FAIL, cycle 11,534, line 0 (F = 65)
     - pass
   * - ``ready_high``, seed 1
     - FAIL, cycle 37,946, line 2 (F = 64)
     - pass, 65,174 cycles (31,031 without the part)
   * - ``make cut-through-dry``
     - faulty copy fails as it must
     - RTL: pass

The load did not make the fault at ``FRAG_SIZE`` 73 in single-size trials of
20,000 cycles at seeds 1 to 8, so the part leaves that size out. On the RTL
of release 1.3.4 the twelve runs pass at seed 1 with the part, with TX latency
24 cycles at F = 64 and 25 at F = 89 as before, and the TX unit bench passes
whole.

``make throughput`` on the RTL of ``ef13aae`` gives the same worst figure as
release 1.3.3, 10.064 cycles a block (supplied load at seed 1, ``FRAG_SIZE``
83, no group change inside a frame, random dealing). Over the grid the
figures run from 10.000 to 10.064, and the mixed and bonded loads give 10.004
at worst. The loads where the fault showed (F = 64 and 68 with the host
changing group) read 10.002 to 10.011.

Layout
------

The project build from synthesis gave 105,961 standard cells (105,582 at
release 1.3.3), 17,925 flops, 55.2% of the core at synthesis and 63.0%
placed. Global routing ended with no overflow at -0.039 ns setup, detailed
routing with no violation. The ECO stage sized up one clock tree buffer of
eight registers and left ``clk_core`` 0.196 ns off the mean at the slow corner
and 0.143 ns at the fast one.

``signoff run --only slack,electrical`` on that build passed slack (setup
+0.192 ns, hold +0.093 ns) and failed electrical on one net in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst remap45702/A2 3.216 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew56181/X 736.9 fF (at most 600)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst load_slew56181/X 658.4 fF (at most 600)

``load_slew56181``, an ``sg13g2_buf_2`` that repair had placed in the key
island's middle band at (1320, 911) um, drives one pin below the island at
(1172, 684) um. The router took the wire up the channel, along the island's
north edge, down its east side and back west under it: 3,457 um for a span
of 375 um. The repair rounds place buffers by the estimated route, and the
tool layer's routed repair counted no pin over a limit on its own extraction.

After its repair rounds the ECO stage now reads the load and slew violators
on the extracted wires, sizes each driving buffer up two steps, and routes
only the nets at its pins again (``0731968``):

.. code-block:: text

   eco: load_slew56181 sized up from sg13g2_buf_2 to sg13g2_buf_8 for a net over a limit
   eco_limits: clk_core   setup slow 0.208 hold fast 0.086
   eco: 1 drivers of nets over a limit sized up, 0 pins over a limit left

.. list-table::
   :header-rows: 1

   * - Project build
     - Before the step
     - With the step
   * - electrical (sign-off, ``--only slack,electrical``)
     - 13 of 19
     - 19 of 19
   * - slack; setup slow / hold fast (ns)
     - 36 of 36; +0.192 / +0.093
     - 36 of 36; +0.192 / +0.093
   * - flow, final setup slow / hold fast (ns)
     - +0.208 / +0.086
     - +0.208 / +0.086

``make checks`` passed whole on the build with the step. The LEF's antenna
figures and both timing models changed, the SDC views and the pin order did
not (``3cf0187``).

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of
``02daa08`` with the locked specification beside it (HOME set) rebuilt the
layout from synthesis, ran the sign-off command on ``shendi_bef`` and the own
checks, and ended with exit 0 in 8,394 s. Its final DEF (``6d880df0...``)
equals the project build's, and the rebuilt check found the six committed
views equal.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1426 s
   PASS  slack        36 of 36 items passed, 1429 s
   PASS  bench        16 of 16 items passed, 2114 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 4660 s
           note: not a full proof: 63 of 56958 compare points rest on 20000 random cycles (u_tx.u_ingress.commit_group[1], u_tx.u_ingress.pipe_clear, u_tx.u_ingress.ready_any[0] and 60 more)
   PASS  gatesim      24 of 24 items passed, 4819 s
   PASS  mutants      2 of 2 items passed, 5448 s
   PASS  drc          3 of 3 items passed, 7717 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

Every other group passed as well, and every own check passed, ``clk_core``
0.196 ns off the mean at slow and 0.143 ns at fast. The gate-level runs
include ``ready_high`` with ``tx_cut_through_dry`` on the final netlist. The
mutant group lists the survivors of release 1.3.3 (3, 90, 98, 102 and 104).
The rtl check left 63 compare points, all in ``tx_ingress``, to random runs
with no difference, where release 1.3.3 left 1,542 in the AES engine's
result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.4
     - Release 1.3.3
   * - func setup slow; hold fast (ns)
     - +0.192; +0.093
     - +0.214; +0.080
   * - power on the workload; static drop, worst rail
     - 87.3 mW; 0.153% (1.83 mV)
     - 86.5 mW; 0.107% (1.29 mV)
   * - synthesized cells; final netlist cells
     - 105,961; 134,120
     - 105,582; 132,618
   * - ``cycles_per_block``, TX latency at F = 64 and 89
     - 9.997, 24 and 25
     - 9.997, 24 and 25
   * - bench runs, wall time in all
     - 77 s
     - 74 s

Release-bar run
---------------

``signoff run signoff/shendi_bef.toml --release -j 6`` on the release run's
build (HOME set) ended with exit 0 in 4,217 s:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3752 s
   PASS  mutants      2 of 2 items passed, 4201 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS shendi_bef: 31 passed; not applicable: frozen, levels, faults

Every group passed, nothing open; its bench runs took 72 s together. Its
report gives func setup +0.192 ns slow, +0.584 ns typical and +0.734 ns
fast (release 1.3.3: +0.214, +0.691, +0.796), shift setup +6.38 ns slow,
clock skew 0.362 ns, port skew 0.158 ns, clock slew 75.3 ps (0.420 ns, 0.243
ns, 61.6 ps), coverage 99.28% of lines and 98.66% of branches, and mutants
29 of 30 and 16 of 20, as before. Its DRC ran the kit's main rules without
the extra rules, which the command leaves out of a release run of over
10,000 cells; the release run had run them with no marker.

Landing checks
--------------

``.ci/run`` on a clean clone of ``02daa08`` with HOME unset, beside the
release run, ended with exit 0 in 967 s. Its bench group passed 16 of 16 (the
twelve runs took 72 s together), its mutant group listed the same survivors
as release 1.3.3 (3, 90, 98, 102 and 104), and its floorplan check printed
the starting utilization miss (55.2% against 53%, pending row
``utilization-start``) and 63.0% placed. The placed netlist was proved equal
to the synthesized one, register by register.
