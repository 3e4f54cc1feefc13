Release 1.1
===========

Release 1.1 is commit ``a6819eb`` (tag ``v1.1``), on which both runs below
were made. The commits after it add documents, run records, the layout
pictures and the ``runs/signoff.csv`` that the release run wrote. Against
release 1.0 it changes:

- the GHASH digit from 16 to 32 bits (``0d93086``), the TX lead rule
  (``a2c54ec``) and its hold for a tag due inside its own first fragment
  (``b01b320``), for the sustained rate (run record "Engine idle cycles of the
  sustained phase");
- each gated clock group kept to one side of the key island, and three tie
  cells a spare cluster (run record "Gated clock groups on one side of the key
  island");
- a second repair round at global route when the first leaves setup below the
  least slack for detailed routing, and a starting utilization limit of 55%
  in the floorplan check, since the die keeps its outline.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` on a clean clone of
``a6819eb`` rebuilt every stage from synthesis to the hand-off views, ran the
sign-off command whole and then the own checks. It took 9,094 s in all (about 11 minutes of layout and 8,092 s of the sign-off command, which ran beside the first release-bar run for 55 minutes and beside the second for its last 16), with exit 0. The layout is the
same as that of the project build from which the committed views were copied
(DEF and netlist compared byte for byte; the rebuilt check holds the views
equal).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  crossings    10 of 10 items passed, 505 s
   PASS  bench        16 of 16 items passed, 1432 s
   PASS  placement    3 of 3 items passed, 1444 s
   PASS  lvs          13 of 13 items passed, 2551 s
   PASS  parasitics   3 of 3 items passed, 2746 s
   PASS  electrical   19 of 19 items passed, 2746 s
   PASS  corners      12 of 12 items passed, 2750 s
   PASS  slack        36 of 36 items passed, 2750 s
   PASS  power        4 of 4 items passed, 2862 s
   PASS  rtl          7 of 7 items passed, 2905 s
   PASS  antenna      1 of 1 items passed, 3436 s
   PASS  coverage     3 of 3 items passed, 3443 s
   PASS  exceptions   3 of 3 items passed, 3918 s
   PASS  constrained  19 of 19 items passed, 3919 s
   PASS  clocks       16 of 16 items passed, 3919 s
   PASS  sdc          21 of 21 items passed, 3919 s
   PASS  grid         7 of 7 items passed, 3985 s
   PASS  ir           2 of 2 items passed, 6306 s
   PASS  macros       19 of 19 items passed, 6933 s
   PASS  routing      6 of 6 items passed, 7056 s
   PASS  gatesim      24 of 24 items passed, 7352 s
   PASS  drc          3 of 3 items passed, 7435 s
   PASS  mutants      2 of 2 items passed, 8092 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS shendi_bef: 29 passed; not applicable: lock, frozen, levels, faults

The verdict is **SIGNOFF PASS**: all 29 groups that apply passed, with
nothing open and no pending row (lock, frozen, levels, faults and record do
not apply to this run; the record group judges a later run against the
figures written here). The figures went to ``runs/signoff.csv``:

- func setup +0.189 ns slow (``u_rx.u_buffer.u_rb2.rd_q[12]`` to
  ``u_rx.u_reseq.x_stale``), +1.737 ns typical, +2.505 ns fast; hold +0.085
  ns fast and more; recovery +0.432 ns slow; shift setup +6.46 ns and more
  (slack 36 of 36);
- clocks 16 of 16: port skew 0.234 ns slow at ``clk_core`` (0.5 ns allowed),
  clock slew 76.7 ps at the typical corner (150 ps allowed), mean arrival at
  the 1,156 ``clk_core`` port registers 2.606 ns slow, 1.737 ns typical and
  1.233 ns fast;
- electrical 19 of 19, with no pin over a slew, load or fanout limit;
- bench 16 of 16: ``cycles_per_block`` 9.985 (goal at most 10.0),
  ``payload_gbps`` 1.469, TX latency 24 cycles at F = 64 and 25 at F = 89;
  goals 4 of 4; gatesim 24 of 24, with the bench figures equal on the final
  netlist at every power-up state (run record "Latency and throughput on the
  final netlist");
- coverage 99.27% of lines and 98.27% of branches; mutants 28 of 30 caught
  (93.3%, bar 85%) and 14 of 20 in control logic (70%, bar 70%), with the
  survivors 3 and 5 (all) and 90, 92, 97, 98, 101 and 103 (control);
- rtl 7 of 7, with 15,968 of 17,532 registers' next states proved and 1,564
  of 55,779 compare points resting on 64 random runs of 20,000 cycles with 0
  differences (97 points in release 1.0, now mostly ``aes_engine.result``
  bits); equiv 6 of 6, every register proved;
- DRC 3 of 3 (862 KLayout rules, main and extra, no marker; density not
  checked); LVS 13 of 13 (310,307 instances, 133,748 nets, 566 ports);
  antenna 1 of 1;
- power 83.7 mW on the workload at the typical corner (79.3 in release 1.0);
  static drop 0.196% on VDD and 0.124% on VSS (2% allowed);
- size 2 of 2: 96,412 cells without buffers and ties against 92,000 planned
  (at most 138,000), 101,685 synthesized; die 5,253,945 um2 (2,800.64 x
  1,875.98 um), cell area 2,232,780 um2.

Release-bar run
---------------

``signoff run signoff/shendi_bef.toml --release -j 6 --out
build/signoff_release`` on a second clean clone of ``a6819eb``, whose layout
came out the same byte for byte (DEF, netlist, SPEF, LEF, Liberty, pin order),
with the ``runs/signoff.csv`` that the release run wrote put in place of the
committed one, so that its record group judges against this release. It took
3,749 s (exit 0), its first 16 minutes beside the release run.

.. code-block:: text

   N/A   lock         (no locked copy next to this clone, nothing compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  crossings    10 of 10 items passed, 385 s
   PASS  bench        16 of 16 items passed, 1141 s
   PASS  electrical   19 of 19 items passed, 1914 s
   PASS  parasitics   3 of 3 items passed, 1918 s
   PASS  slack        36 of 36 items passed, 1922 s
   PASS  corners      12 of 12 items passed, 1924 s
   PASS  placement    3 of 3 items passed, 2068 s
   PASS  lvs          13 of 13 items passed, 2128 s
   PASS  coverage     3 of 3 items passed, 2128 s
   PASS  antenna      1 of 1 items passed, 2341 s
   PASS  grid         7 of 7 items passed, 2426 s
   PASS  power        4 of 4 items passed, 2431 s
   PASS  exceptions   3 of 3 items passed, 2656 s
   PASS  clocks       16 of 16 items passed, 2658 s
   PASS  constrained  19 of 19 items passed, 2658 s
   PASS  sdc          21 of 21 items passed, 2659 s
   PASS  rtl          7 of 7 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  routing      6 of 6 items passed, 3173 s
   PASS  ir           2 of 2 items passed, 3184 s
   PASS  macros       19 of 19 items passed, 3213 s
   PASS  gatesim      24 of 24 items passed, 3232 s
   PASS  mutants      2 of 2 items passed, 3728 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: lock, frozen, levels, faults

The verdict is **SIGNOFF PASS** with 30 groups passed, the record group among
them (25 of 25 items). The release bars
allow nothing open and leave out the kit's extra DRC rules on a design of
this size, which the release run ran.

A first release-bar run, started beside the release run, was stopped by the
kernel's out-of-memory killer after 3,320 s (its sign-off process held 12 GB),
when 17 groups had passed, LVS 13 of 13 among them. It was started again 16
minutes before the release run's sign-off command ended, when the release
run had passed its memory-heavy groups.

Own checks
----------

``make -k checks`` at the end of the release run:

- scan shift through all nine chains on the final netlist: 0 wrong bits;
- four-state reset on the RTL and the final netlist: 0 unknown control
  outputs;
- clocks: ``clk_core`` registers 0.230 ns (slow) and 0.147 ns (fast) off
  their mean, against 0.3 ns; mean insertion 2.595 ns and 1.225 ns
  (release 1.0: 0.438 and 0.318 ns off the mean, 2.424 and 1.050 ns mean);
  ``clk_fabric`` 0.023 and 0.004 ns; every memory port clocked no later than
  its capture flops; utilization 65.0%;
- no shape on TopMetal2; 333 feed points a supply net;
- spare ties: 1,666 spare inputs on 294 tie nets, each driven straight by its
  tie cell;
- views: LEF, both timing models and the pin order against the final DEF,
  every item passed.

Every own check passed, so ``signoff/pending`` has no row left.

Other runs of the release
-------------------------

- Function and coverage on ``b01b320`` (same RTL and bench): ``signoff run
  --only lock,design,bench,mutants`` passed 3, 14, 16 and 2 of 2 (28 of 30
  mutants caught, 14 of 20 in control logic), ``--only coverage`` 99.27% of
  lines and 98.27% of branches.
- ``backpressure`` at seeds 1 to 25 on the RTL of release 1.1 (Verilator):
  seeds 4 and 6 stall in the loopback phase, as the known pool limit of the
  RX buffer (review table row 25); release 1.0 stalled at seed 8.
- ``workload`` at seeds 1 to 10 with the idle probe: 9.985, 10.012, 9.977,
  10.009, 9.991, 9.984, 9.985, 10.000, 10.000 and 10.028 cycles a block
  (mean 9.997, worst 10.028); the sign-off bench runs seed 1.
- Landing run: ``.ci/run`` on a clean clone of ``1a77f39`` with HOME unset,
  beside the release-bar run: exit 0 in 905 s (834 s on ``5df374b``).

Open at release 1.1
-------------------

- Mean clock insertion: 2.595 ns (slow) and 1.225 ns (fast) against 2.424
  and 1.050 ns in release 1.0. The skew is within 0.3 ns, but the tree came
  out 0.17 ns later, which was not traced (run record "Gated clock groups on
  one side of the key island"). The port budgets of the integration notes
  count from the new mean.
- ``backpressure`` stalls at seeds 4 and 6 of 1 to 25, the pool limit of the
  RX buffer (review table row 25); the sign-off seed passes.
- ``workload`` reads 10.012, 10.009 and 10.028 cycles a block at seeds 2, 4
  and 10; the goal is met at the sign-off seed (review table row 32).
- Density is not checked and the GDS has no fill shapes; the chip's fill
  must cover the block.
- Eight mutants survive (3, 5, 90, 92, 97, 98, 101, 103). The bars are met.
  Two are in the lead rule of this release: 103 removes the term for a taken
  job register, which only delays a lead by a cycle (review table row 28),
  and 97 holds every unit as a lead. No test was written for them, since the
  top-level bench that the mutant check runs is locked.
- The RTL check proves 15,968 of 17,532 registers' next states; 1,564 compare
  points, mostly the AES engine's result register, rest on random runs
  (97 in release 1.0).
- Logic cells are 96,412 against the 92,000 planned (the digit of 32 adds
  about 4,700), and the workload power is 83.7 mW against 79.3 mW.
- The lead rule's room argument needs the 4-cycle multiply: at 8 cycles a
  multiply the TX unit bench's tagshare fails at F = 75.
