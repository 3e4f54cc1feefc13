Release 1.2
===========

Release 1.2 is release 1.1's routed layout with ECO 1 (run record "ECO 1:
loss timers under a far end that holds fragments back"). Both runs below were
made on a clean clone of ``b9488d0`` with the locked specification beside it,
so that the lock group was judged. The commits after it add documents, run
records, the loopback model's fourth rule (not part of the design) and the
``runs/signoff.csv`` that the release run wrote; none changes the RTL, the
patches, the constraints, the flow or the sign-off configurations.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` (HOME set) rebuilt release 1.1
from synthesis to its hand-off views, applied the ECO and wrote its views
(13 minutes), ran the sign-off command on ``shendi_bef`` (6,717 s), the own
checks on release 1.1's layout, the sign-off command on ``shendi_bef_eco1``
(6,325 s) and the own checks on the ECO layout. It took 13,967 s
in all, with exit 0. Memory was logged every 20 s. With the sign-off command
alone, at least 17.1 GB of 47 GB stayed available (13.7 GB while a landing
run ran beside it). A release-bar run of ``shendi_bef`` started beside the
ECO's run was stopped by its own memory guard after 1,686 s, when 3.96 GB
were left and both runs were in their timing groups; the release-bar runs
were then made after the release run, one after the other.

The build's start equals release 1.1's release run: the final DEF and netlist
have the SHA-256 sums ``fc1019861ff5f8d6...`` and ``2e967f4b4db48815...`` as
there, and the ECO's DEF and netlist (``4fa06b23fabf28ba...``,
``3df999a0ea6ce67e...``) equal those of the project build from which
``views/eco1/`` was copied.

``shendi_bef``, release 1.1's layout with the frozen design's bench:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  lvs          13 of 13 items passed, 2694 s
   PASS  slack        36 of 36 items passed, 3388 s
   PASS  rtl          7 of 7 items passed, 3681 s
   PASS  clocks       16 of 16 items passed, 4428 s
   PASS  bench        16 of 16 items passed, 4502 s
   PASS  coverage     3 of 3 items passed, 4529 s
   PASS  gatesim      24 of 24 items passed, 5893 s
   PASS  mutants      2 of 2 items passed, 6712 s
   PASS  drc          3 of 3 items passed, 6717 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shendi_bef: 30 passed; not applicable: frozen, levels, faults, record

The other 17 groups (size, structure, crossings, antenna, grid, placement,
power, parasitics, electrical, corners, ir, exceptions, constrained, sdc,
routing, macros) passed as well. The figures written are those of release
1.1's release run, so ``runs/signoff.csv`` came out unchanged for
``shendi_bef``. Mutants: 28 of 30 caught (93.3%) and 16 of 20 in control
logic (80%), against 28 of 30 and 14 of 20 at release 1.1; the survivors are
3 and 5 (all) and 90, 97, 101 and 103 (control). Coverage 99.27% of lines
and 98.27% of branches.

``shendi_bef_eco1``, the ECO layout against the patched RTL and its
synthesis, with the patched bench:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 701 s
   PASS  equiv        6 of 6 items passed, 1615 s
   PASS  slack        36 of 36 items passed, 1969 s
   PASS  rtl          7 of 7 items passed, 2568 s
   PASS  bench        16 of 16 items passed, 2751 s
   PASS  lvs          13 of 13 items passed, 3396 s
   PASS  coverage     3 of 3 items passed, 3773 s
   PASS  clocks       16 of 16 items passed, 4144 s
   PASS  gatesim      24 of 24 items passed, 5366 s
   PASS  mutants      2 of 2 items passed, 6171 s
   PASS  drc          3 of 3 items passed, 6325 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shendi_bef_eco1: 31 passed; not applicable: levels, faults, record

The other 17 groups passed as well. The frozen check against release 1.1's
DEF found 0 cells added, removed, resized or moved and 46 nets rerouted, and
ports, pins, pin order, outline, clock tree, placement and base layers
unchanged. Goals 10 of 10: the ECO's targets (0 cells added, removed,
resized or moved, at most 64 nets rerouted), the latency and rate goals
(24 and 25 cycles, 9.985 cycles a block), the die area and the loopback stall
of the bench (910 cycles at the sign-off seed against 20,096, 0 frames lost).
Mutants: 29 of 30 caught (96.7%) and 16 of 20 in control logic (80%).
Coverage 99.27% of lines and 98.27% of branches of the patched RTL. The
``rtl`` group proved the ECO netlist against the patched RTL, ``equiv``
against the patched synthesis (101,233 cells).

Setup and hold at sign-off, worst slack in ns, before (release 1.1's layout,
``shendi_bef``) and after the ECO (``shendi_bef_eco1``), both from this run:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - func, setup
     - +0.1888
     - +0.1887
     - +1.7374
     - +1.7373
     - +2.5049
     - +2.5049
   * - func, hold
     - +0.3081
     - +0.3081
     - +0.1594
     - +0.1594
     - +0.0851
     - +0.0851
   * - shift, setup
     - +6.4638
     - +6.4638
     - +7.2815
     - +7.2815
     - +7.7311
     - +7.7311
   * - shift, hold
     - +0.3081
     - +0.3081
     - +0.1594
     - +0.1594
     - +0.0851
     - +0.0851

The worst paths are the same before and after (setup at the slow corner
``u_rx.u_buffer.u_rb2.rd_q[12]`` to ``u_rx.u_reseq.x_stale``, hold
``ahb_hwdata[14]`` to ``u_ahb.xfer_wdata[14]``). Clock port skew moved by at
most 0.03 ps, the power from 83.722 to 83.773 mW, the wire length from
12,053,900 to 12,057,200 um.

Own checks
----------

``make -k checks`` on release 1.1's layout and ``make -k eco1-checks`` on the
ECO layout:

- scan shift through all nine chains on both final netlists: 0 wrong bits;
- four-state reset on the RTL and the netlist of both layouts (the patched
  RTL for the ECO): 0 samples with an unknown control output;
- clocks: ``clk_core`` registers 0.230 ns (slow) and 0.147 ns (fast) off
  their mean on both layouts, mean insertion 2.595 ns before and 2.596 ns
  after the ECO at the slow corner, 1.225 ns fast; utilization 65.0%;
- no shape on TopMetal2; 333 feed points a supply net;
- views: LEF, both timing models, port budgets and pin order against each
  final DEF, every item passed;
- spare ties: 1,666 spare inputs on 294 tie nets before the ECO, and 1,642
  with 16 spare gates in use after it, each tie net driven straight by its
  tie cell.

Every own check passed on both layouts.

Release-bar runs
----------------

``signoff run signoff/NAME.toml --release -j 6 --out
build/signoff_release_NAME`` on the release run's build, one configuration
after the other, with the ``runs/signoff.csv`` that the release run wrote, so
that the record group judges each against its release figures. The release
bars leave out the kit's extra DRC rules on a design of this size (590 rules
against 862), which the release run ran.

``shendi_bef_eco1``, 2,041 s, exit 0:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 671 s
   PASS  slack        36 of 36 items passed, 722 s
   PASS  bench        16 of 16 items passed, 1127 s
   PASS  lvs          13 of 13 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  gatesim      24 of 24 items passed, 1669 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  rtl          7 of 7 items passed, 2028 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS shendi_bef_eco1: 32 passed; not applicable: levels, faults

The other 20 groups passed as well, with the same figures as the release run
(mutants 29 of 30 and 16 of 20). The project's own pending row
``eco1-recovery``, which names no check of the sign-off command, was in the
pending list during the run and the verdict is PASS.

``shendi_bef``, 2,086 s, exit 0:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  slack        36 of 36 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  lvs          13 of 13 items passed, 1643 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  rtl          7 of 7 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 2074 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS shendi_bef: 31 passed; not applicable: frozen, levels, faults

The other 19 groups passed as well (mutants 28 of 30 and 16 of 20).

Both release-bar runs ended **SIGNOFF PASS**, with nothing open and the
record group passing against the release run's figures.

Landing run
-----------

``.ci/run`` on a clean clone of ``a1cce30`` with HOME unset, beside the
release run: exit 0 in 966 s; on a clean clone of ``8349755`` on an idle
machine: exit 0 in 611 s. It runs the lock, design and bench checks of
both configurations, the coverage run, the flow to placement with its own
checks, equivalence and the early sign-off. The commits after ``8349755``
change only documents.

Open at release 1.2
-------------------

- **The owner with an empty frame** (design review row 38, sign-off pending
  row ``eco1-recovery``): a reserve owner whose frame holds no fragment yet,
  with its line stopped by the far end in the middle of that fragment, stalls
  every group until the far end sends again, on release 1.1 and release 1.2
  alike. The RX unit test ``owner_empty`` fails (39,488 cycles, no loss) and
  ``make model`` fails on ``rx_loopback``; both stay in as listed misses.
  Three rules were tried in the design; a fourth, tried in the model only,
  passes it at every size run and needs about 40 new cells (run record
  "Murphi runs of the RX protocol").
- **Row 25**: the looped-back stalls of ``backpressure`` at seeds 4 and 6 end
  at the owner's own timer on both releases (review row 34), within the
  bound once ``RX_LOSS_TIMER`` is set as the interface asks; the reset values
  do not meet it.
- ``owner_pair``'s end check of free pages (106 or 107 of 108) fails in all
  nine settings, a listed miss; the page comes back with the next frame. It
  was later traced to an RTL fault of the free walker, which keeps a line's
  free pointer at the start of a fragment discarded during its walk (run
  record "Bench of release 1.2: the loss timer ECO", section Free pages at
  the end of ``owner_pair``).
- Surviving mutants: 3, 5, 90, 97, 101 and 103 in ``shendi_bef``; 3, 90, 97,
  101 and 103 in ``shendi_bef_eco1``. 3, 5 and 101 are proved equivalent at
  their units' ports (``make mutant-proofs``); 90, 97 and 103 are not told
  apart by any port or register check that was written (run record
  "Surviving mutants of release 1.1").
- The RTL check rests 1,564 (``shendi_bef``) and 1,557 (``shendi_bef_eco1``)
  of 55,779 compare points, mostly the AES engine's result register, on 64
  random runs of 20,000 cycles with 0 differences.
- Mean clock insertion stays 0.17 ns later than in release 1.0 (2.595 ns
  slow), and density is not checked in the block (the chip's fill covers
  it), as at release 1.1.
