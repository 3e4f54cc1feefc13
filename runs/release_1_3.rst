Release 1.3
===========

Release 1.3 is the repaired RTL of release 1.2's thirteen faults (run record
"Release 1.3: repairs at the ports") laid out from synthesis on the same
outline, pin order, grid and macro places. Both runs below were made on a
clean clone of ``d8273d6`` with the locked specification beside it, so that
the lock group was judged. The commits after it add bench phases, the
Murphi models of the new start rule, documents, run records and the
``runs/signoff.csv`` that the release run wrote; none changes the RTL, the
constraints, the flow or the sign-off configuration.

Layout
------

The layout of ``cf5bec7``'s RTL, whose RTL, constraints and flow equal
``d8273d6``'s, was first run in the project build, and its views were
committed from there. The release run rebuilt it byte for byte (final DEF
``66b45fd311282353...``, netlist ``eac33b5040d6b89f...``), so the views
committed at ``d8273d6`` passed the rebuilt check. An intermediate RTL
(``ee16b3a``, the lead's tag wait on the frames' own fragment sizes) stopped
at global route with setup at -1.546 ns: RX check to key expansion paths
took wires detoured round the key island, and the second repair round made
the first round's -0.738 ns worse. That change was reverted (``0f121fe``);
the repairs record lists what it leaves open.

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow setup / fast hold, ns)
     - Release 1.3
   * - placement, worst setup
     - +0.067
   * - clock tree, before repair
     - -1.809 / -0.122
   * - repair
     - +0.574 / +0.042
   * - global route (overflow 0)
     - +0.113 / +0.056
   * - final (router violations 0)
     - +0.059 / +0.073

Synthesis gives 105,669 cells (100,782 without buffers and ties) and 17,903
flops, against 101,685 cells and 17,532 flops in release 1.1. The
synthesized cells and macros take 55.1% of the core, and the placed and
repaired cells 65.5% (63.0% placed, floorplan check).

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` (HOME set) rebuilt the layout
from synthesis to its hand-off views (15 minutes), ran the sign-off command
on ``shendi_bef`` and the own checks. It took 7,375 s in all. The sign-off
command ended SIGNOFF PASS, and make ended with exit 2 because the own
clock check failed (below). Memory was logged every 30 s: at least 8.3 GB of
47 GB stayed available, while a landing run shared the machine; 20.7 GB with
the sign-off run alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  lvs          13 of 13 items passed, 1610 s
   PASS  slack        36 of 36 items passed, 1426 s
   PASS  bench        16 of 16 items passed, 2337 s
   PASS  clocks       16 of 16 items passed, 3654 s
   PASS  coverage     3 of 3 items passed, 3860 s
   PASS  rtl          7 of 7 items passed, 4928 s
   PASS  gatesim      24 of 24 items passed, 5032 s
   PASS  mutants      2 of 2 items passed, 5697 s
   PASS  drc          3 of 3 items passed, 6331 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

The other groups (structure, crossings, placement, macros, grid, routing,
antenna, power, ir, parasitics, electrical, corners, sdc, constrained,
exceptions) passed as well. The project's own pending rows
``utilization-start`` and ``cycles-per-block`` name no check of the sign-off
command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2 (``shendi_bef``)
   * - func setup, slow / typical / fast (ns)
     - +0.122 / +0.688 / +0.795
     - +0.189 / +1.737 / +2.505
   * - func hold, fast / typical / slow (ns)
     - +0.091 / +0.170 / +0.299
     - +0.085 / +0.159 / +0.308
   * - shift setup, slow (ns)
     - +6.623
     - +6.464
   * - cells placed, logic cells
     - 134,826, 100,780
     - 101,685 at synthesis
   * - power on the workload, typical (mW)
     - 87.5
     - 83.7
   * - static drop
     - 0.210% (2.5 mV)
     - 0.196%
   * - clock arrival, clk_core slow (ns); port skew; clock slew
     - 2.370; 0.097 ns; 70.4 ps
     - 2.595; 0.234 ns; 76.7 ps
   * - mutants, all and control
     - 29 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.28%, 98.60%
     - 99.27%, 98.27%
   * - RTL check, points on random cycles
     - 1,505 of 56,892
     - 1,557
   * - ``cycles_per_block``, TX latency at F = 64 and 89
     - 9.997 (180,000-cycle window), 24 and 25
     - 9.985 (30,000-cycle window), 24 and 25

The surviving mutants were 3 (all) and 90, 93, 98, 102 and 104 (control). A
bench phase added after ``d8273d6`` fails on a copy with 102 in every
deframer, but sign-off's draw of 102 still survives it (run record
"Surviving mutants of release 1.3"); 98 and 104 change only timing that the specification leaves open, and
93 was seen to break a rule only in rare scratch runs.

Own checks
----------

``make -k checks`` on the release build: scan shift (nine chains, 0 wrong
bits), four-state reset on the RTL and the final netlist, TopMetal2, feed
points (333 on each rail), the LEF, Liberty and pin-order checks (every port
budget met) and the spare ties (1,683 inputs on 297 tie nets, no spare gate
in use) pass. The clock check fails at the slow corner:

.. code-block:: text

   check insertion func slow: ok, clk_core mean 2.366 ns over 17815 registers, at most 3.0 ns
   check skew func slow: FAIL, clk_core from 2.205 to 2.767 ns, 0.562 ns apart, 0.401 ns off the mean at most, limit 0.3 ns
   check skew func fast: ok, clk_core from 0.980 to 1.296 ns, 0.317 ns apart, 0.246 ns off the mean at most, limit 0.3 ns

The project's own limit of 0.3 ns off the mean, which release 1.1 met with
0.230 ns, is missed by 0.101 ns at the slow corner, and the figure stated
before does not hold. Sign-off's clock checks, which judge the skew between
launch and capture of timed paths and the port skew, pass (clocks 16 of 16).
The late registers were not traced in this run. A repair needs a change of
the clock tree on the routed database (an ECO of the tree buffers that drive
the latest leaves) and a new sign-off run.

Release-bar run
---------------

``signoff run signoff/shendi_bef.toml --release -j 6 --out
build/signoff_release`` on the same build, with the ``runs/signoff.csv`` that
the release run wrote, took 4,363 s with exit 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 831 s
   PASS  slack        36 of 36 items passed, 1873 s
   PASS  lvs          13 of 13 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 3238 s
   PASS  clocks       16 of 16 items passed, 3396 s
   PASS  rtl          7 of 7 items passed, 3484 s
   PASS  gatesim      24 of 24 items passed, 3857 s
   PASS  mutants      2 of 2 items passed, 4349 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS shendi_bef: 31 passed; not applicable: frozen, levels, faults

The other groups passed as well, with the release run's figures. Nothing was
open. At the times read, 27 to 35 GB of memory were available, with a
landing run beside it for part of the run.

Open
----

- the own clock skew at the slow corner (above);
- starting utilization 55.1% and cycles per block 10.004 at worst, listed in
  ``signoff/pending``;
- the items left open by the repairs (run record "Release 1.3: repairs at
  the ports") and the owner handover that the protocol models hold but the
  RTL does not (RX unit reference, Where the protocol description differs).
