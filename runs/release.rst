Release 1.0
===========

Release 1.0 is commit ``7bfc140``. Its RTL, constraints and layout scripts
are those of commit ``41ecde0`` (the final RTL); the commits between add the
views' provenance line, the committed views under ``views/``, the parasitics
of each corner and the parallel landing run. The runs below were made of it
(the landing run of the commit before, whose landing checks are the same).

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` on a clean clone of
``7bfc140``, with HOME unset, rebuilt every stage from synthesis to the
hand-off views, ran the sign-off command whole and then the own checks. It
took 8,305 s in all (about 11 minutes of layout; the sign-off command ran
beside the first release-bar run for its last 53 minutes). The layout came out
byte for byte the same as that of ``41ecde0`` (DEF, netlist, SPEF, LEF,
Liberty, pin order and mode constraints compared), and the figures written to
``runs/signoff.csv`` equal the committed ones, so that file is unchanged.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  rtl          7 of 7 items passed, 2820 s
   ERROR lvs          7 of 8 items passed, 2312 s
           error run: magic exited with -11: Switching to BOX tool.; see .../signoff/shendi_bef/lvs/extract.log
   PASS  slack        36 of 36 items passed, 3501 s
   PASS  clocks       16 of 16 items passed, 4794 s
   PASS  gatesim      24 of 24 items passed, 6655 s
   PASS  drc          3 of 3 items passed, 7048 s
   PASS  mutants      2 of 2 items passed, 7627 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL shendi_bef (not signed off): 27 passed; failed: lvs; open: goals; not applicable: lock, frozen, levels, faults, record

The verdict is **SIGNOFF FAIL**: every group passed but LVS, which could not
run, and the goals, whose one miss (``bench_cycles_per_block`` 10.933 against
at most 10) is listed in ``signoff/pending``. The 27 groups that passed gave
the figures of the whole run of ``41ecde0``: func setup +0.160 ns slow,
+0.689 ns typical, +0.796 ns fast; hold +0.094 ns and more; shift setup
+6.62 ns and more; port skew 0.191 ns; electrical 19 of 19; DRC with no
marker (the kit's main and extra rules); rtl 7 of 7; equiv 6 of 6; bench 16
of 16; coverage 99.47% of lines and 98.39% of branches; mutants 29 of 30 and
15 of 20; gatesim 24 of 24, with the bench figures equal on the final
netlist (run record "Latency and throughput on the final netlist"); power
79.3 mW; static drop 0.21% on VDD; 95,938 cells; die 5,253,981 um2; rebuilt
6 of 6 (the committed views equal the built ones).

The own checks (``make -k checks`` in the same run) gave the results of the
run of ``41ecde0``: scan shift with 0 wrong bits in all nine chains,
four-state reset on the RTL and the final netlist with 0 unknown control
outputs, memory clocks ahead of their capture flops, no TopMetal2, 333 feed
points a net, every view check passed; and the own clock skew check failed
as before (``clk_core`` 0.438 ns off the mean at the slow corner and 0.318
ns at the fast one, against 0.3 ns).

LVS: the layout extractor and HOME
----------------------------------

The LVS group's extractor (magic 8.3, run by the sign-off command) stopped
with signal 11 about two minutes after it started, right after reading the
kit's start-up file; the kernel log reads a null pointer in libc. The same
extraction was started alone on the same GDS with the command line that the
sign-off command logged:

.. list-table::
   :header-rows: 1

   * - HOME
     - Result
   * - unset (twice)
     - signal 11 at the same point (exit 139)
   * - empty
     - went on into the GDS; stopped by its time limit after 90 s
   * - a scratch folder
     - went on into the GDS; stopped by hand after two minutes

The first release-bar run, also started with HOME unset, lost LVS the same
way. The kernel log holds the same crash at the time of the LVS check of
the whole run of the frozen RTL (at ``-j 6``), whose cause was not found then
and was put down to memory beside other jobs; that run's environment was not
kept, so this is likely but not shown. The whole run of ``41ecde0``, which
passed LVS 13 of 13, is recorded as started with HOME unset; as the
extractor cannot start without HOME, it most likely ran with HOME empty.

Commit ``8d23c45``, after the release, gives the sign-off command a scratch
HOME in ``make signoff`` when none is set. The second release-bar run below
was started with a scratch HOME.

Release-bar runs
----------------

``signoff run signoff/shendi_bef.toml --release`` on the build of the release
run. A release applies the release bars: nothing may be open, so the pending
list does not excuse a failure, and on a design of over 10,000 cells the
kit's extra DRC rules are left out (``note: the kit's extra rules were not
run: this is a release of over 10,000 cells``). ``--release`` cannot be
combined with ``--record`` ("CI and releases compare figures with the
record"), so the figures are recorded by the release run above.

Two release-bar runs were started. The first, at ``-j 4`` beside the release
run and with HOME unset, lost LVS in the same way (``ERROR lvs 7 of 8``,
``magic exited with -11``) and was stopped after 57 minutes, with every other
group it had reached passed (rebuilt, design, size, structure, equiv,
crossings, antenna, placement, grid, coverage, bench, power, parasitics,
electrical, corners, slack, rtl, drc, ir, macros). The second, alone at
``-j 6`` with a scratch HOME, ran whole in 3,382 s:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  bench        16 of 16 items passed, 1214 s
   PASS  lvs          13 of 13 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 2227 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  slack        36 of 36 items passed, 2799 s
   PASS  gatesim      24 of 24 items passed, 2871 s
   PASS  rtl          7 of 7 items passed, 2887 s
   PASS  mutants      2 of 2 items passed, 3362 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_cycles_per_block: 10.933 (at most 10) [open: ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL shendi_bef (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, levels, faults

What the release bars found: the one goal that the pending list excuses in
a plain run, ``bench_cycles_per_block``, fails at a release, and nothing else.
LVS passed 13 of 13 on the release layout, and the record check passed 25 of
25, every main figure within 2% of ``runs/signoff.csv``. The miss stays
listed, with its cause and three attempts, in ``signoff/pending`` and in the
run record "Engine idle cycles of the sustained phase". The run's notes say
what it left out: the kit's extra DRC rules (as at every release of this
size; the release run ran them, 3 of 3), the density rules (an option for a
filled layout; the block has no fill, see the integration notes), the inside
of the kit's memories (black boxes), glitch power, the shift mode in the
crossing search, and 97 of 55,779 RTL compare points, which rest on 20,000
random cycles (the ``age`` bits of the TX ingress).

Landing run
-----------

``.ci/run`` on a clean clone of ``48d5868``, with HOME unset, ran the
function checks, coverage and the flow to placement three at once (``make -j
3 --output-sync=target ci``): exit 0 in 678 s, against 1,354 s for the
sequential landing run of ``c41d8dd``. Function (bench 16 of 16, mutants 2
of 2), coverage 3 of 3, the floorplan and scan checks, equivalence of the
placed netlist (EQUIVALENT) and the early sign-off (exceptions, constrained,
sdc) passed. The same on a clean clone of ``f6acac4`` (release 1.0 with its
records, integration notes and the HOME of ``make signoff``): exit 0 in 726
s, the same checks passing.

Open at release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Figure and reason
     - Record
   * - cycles per cipher block (goal, pending)
     - 10.933 against at most 10.0 (payload 1.344 Gb/s): the RX release
       waits for a frame still in its tag pass while TX waits for GHASH,
       which alternates between the directions; three attempts made
     - "Engine idle cycles of the sustained phase"
   * - own clock skew check
     - ``clk_core`` registers 0.438 ns (slow) and 0.318 ns (fast) off their
       mean against 0.3 ns, behind clock gates whose registers stand on both
       sides of the key island; sign-off's clock and port skew limits pass
     - "Whole sign-off run of the final RTL"
   * - RX backpressure at other seeds
     - the ``backpressure`` run stalls at seed 8 of 1 to 25, a limit of the
       RX page pool; the run at the sign-off's seed passes
     - review table row 25
   * - spare tie nets
     - two buffers from placement's fanout repair on each cluster's tie net;
       three tie cells a cluster would avoid them
     - integration notes, spare cells
