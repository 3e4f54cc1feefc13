Engine idle cycles of the sustained phase
=========================================

Goal ``bench_cycles_per_block`` <= 10.0 (``+test=workload``, 30,000-cycle
sustained window). The frozen RTL measured 11.288 cycles a block and
1.303 Gb/s. A block takes exactly 10 cycles, so 10.0 means an engine that
starts a block in every slot; 11.288 means it computes no round in 11.4% of
the window.

How the idle cycles were counted
--------------------------------

The probe ``tb/probe/engine_idle_probe.sv`` (commits ``88a441c``,
``f0d8ef8``; the probe's own README) is bound into the bench in a Verilator
build of its own and prints, after the ``FIGURE`` lines of each window, the
cycles with ``busy`` low in ``aes_engine`` by cause. It reaches inside the
design, which the sign-off bench may not do: the design check
``bench/inside`` fails on a hierarchical reference in
``tb/shendi_bef_tb.sv`` (tried: "1 places where the bench reaches inside the
design"), and the gate-level runs read the bench on flattened netlists. So
the bench itself only gained the window flag and name that the probe follows,
and the lines appear in the probe's build, not in the sign-off reading. The
causes, charged at the unused slot (TX read at phase 6, the last cycle from
which a TX pick reaches the slot) or in each cycle of an idle wait:

- no job in either direction;
- RX release waiting for its next frame (with the tag-pass state of that
  frame, and what held TX back from the slot);
- set-up or key reads, GHASH busy, TX FIFO or line partition full (charged
  only when RX has no work, so that TX alone holds the slot);
- any other.

Cause
-----

Every idle cycle of the frozen RTL but 10 is of one kind: the RX release has
issued all blocks of its frame and the next frame is still in its tag pass,
hashing (3,396 of 3,424 cycles), while TX cannot fill the slot because its
ciphertext blocks wait for GHASH (3,068) or a cut-through first fragment
holds ordinary units back (346). RX releases a frame only after its tag
pass has hashed all of it, and the tag pass shares GHASH with TX one
multiply each in turn (interface, "Where requests meet"). While RX has no
keystream job, TX therefore gets one multiply in 16 cycles and keeps the
engine busy 10 cycles in 16; during the engine's idle cycles GHASH is idle
only 12 cycles of 2,511 (run of ``b6f0c17``).

Two things put the release out of work. First, the checker handed a frame
from the tag pass to the release only when the release had ended, so the tag
pass of frame k + 2 could not start before the release of frame k had ended:
a long frame after short ones was hashed while the release had nothing to
issue (tag pass waiting for the release in 6,496 cycles of the window).
Second, frames reach the checker late: the tag pass finds no complete frame
in 9,137 cycles (30%), since the pool is held by the partial frames of every
group and frames complete as releases free pages (``doc/units/rx.rst``, RX
rate; RX lines held back in 213,794 of the 240,008 line-cycles).

Change
------

The first cause was removed in the RX checker: a checked stage between the
tag pass and the release (``bb5c51b``), then a second one (``b6f0c17``). The
tag pass parks the frame with its verdict, group, AN, salt, PN, length and
buffer position and takes the next frame; the release takes the oldest
checked frame when it is idle. Frames stay in order, verdict events leave at
the park, ``rx_assoc_busy`` covers a passed frame in either stage, and a
frame that finds the checker empty starts its release two cycles later than
before. Engine, GHASH and arbitration are unchanged. With two stages the tag
pass waits for the release in 24 cycles of the window; the second cause is
what remains.

Figures
-------

``workload``, seed 1, Verilator 5.046 with the probe, period 8.5 ns. Before
is the RTL of ``bc5b9d1`` (the frozen RTL) with the bench and probe of
``f0d8ef8``; the bench change does not move any figure (11.288 both ways).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Before (``bc5b9d1``)
     - One stage (``bb5c51b``)
     - Two stages (``b6f0c17``)
   * - ``cycles_per_block``
     - 11.288
     - 11.154
     - 10.933
   * - ``payload_gbps``
     - 1.303
     - 1.320
     - 1.344
   * - blocks in the window, of them TX
     - 2,657.8, 1,737.0
     - 2,689.6, 1,736.6
     - 2,744.0, 1,705.0
   * - ``tx_latency_cycles``, ``tx_latency_cycles_f89``
     - 24, 25
     - 24, 25
     - 24, 25
   * - engine idle cycles (share of the window)
     - 3,424 (11.4%)
     - 3,090 (10.3%)
     - 2,511 (8.4%)
   * - no job in either direction
     - 0
     - 0
     - 0
   * - RX release waiting for its next frame
     - 3,414
     - 3,004
     - 2,461
   * - of these, next frame in its tag pass hashing
     - 3,396
     - 2,990
     - 2,451
   * - of these, TX held by blocks waiting for GHASH
     - 3,068
     - 2,540
     - 2,170
   * - of these, TX held by the cut-through rules
     - 346
     - 464
     - 291
   * - set-up or key reads
     - 0
     - 0
     - 0
   * - GHASH busy (RX without work)
     - 0
     - 0
     - 0
   * - TX FIFO or line partition full
     - 0
     - 0
     - 0
   * - any other (TX pick pipeline or cut-through rules with no RX work)
     - 10
     - 86
     - 50
   * - GHASH busy for TX, for RX (cycles)
     - 14,160, 7,272
     - 14,176, 7,504
     - 13,966, 8,224
   * - tag pass idle for want of a frame; waiting for the release
     - 9,137; 6,496
     - 13,946; 1,672
     - 14,308; 24
   * - release idle
     - 10,893
     - 10,564
     - 8,575
   * - ``cycles_per_block_64``, ``_384``, ``_1600`` (9,000 cycles each)
     - 11.390, 11.237, 10.736
     - 10.624, 10.905, 10.780
     - 11.214, 11.167, 10.806

The 9,000-cycle phases move by up to 0.5 from seed to seed, the window by
up to 0.4. ``workload`` at seeds 1 to 10 (``cycles_per_block`` of the
30,000-cycle window; phases as means over seeds 1 to 5):

.. list-table::
   :header-rows: 1
   :widths: 22 50 8 12 8

   * - RTL
     - Seeds 1 to 10
     - Mean
     - Phases 64, 384
     - Phase 1,600
   * - before
     - 11.288, 11.474, 11.135, 11.321, 11.039, 11.006, 10.962, 11.381,
       11.177, 11.270
     - 11.205
     - 11.18, 11.09
     - 10.81
   * - one stage
     - 11.154, 11.355, 10.971, 11.360, 10.862, 11.061, 11.054, 10.860,
       10.796, 11.199
     - 11.067
     - 11.08, 10.76
     - 10.74
   * - two stages
     - 10.933, 11.355, 10.759, 11.238, 10.761, 11.028, 11.054, 10.537,
       10.924, 11.174
     - 10.976
     - 11.04, 10.85
     - 10.75
   * - two stages and keystream issued ahead (not committed, below)
     - 10.611, 11.574, 11.381, 11.177, 10.684, 11.128, 10.999, 11.034,
       10.519, 11.021
     - 11.013
     -
     -

Other attempts
--------------

GHASH priority (not committed). On top of the one-stage RTL, GHASH took TX
first whenever RX had no keystream job waiting (``rx_job_valid`` low),
instead of alternating. ``workload`` seed 1 gave 10.101 cycles a block,
1.457 Gb/s, 323 idle cycles, with RX down to 699 blocks and TX up to 2,271
(phases 10.796, 10.291, 10.023). This confirms the cause, but it breaks the
rule "GHASH multiplies alternate likewise" of the interface document and
takes RX's share of GHASH while its release waits, so it was not kept; it
also stays above 10.0.

Keystream issued ahead (not committed). On top of the two stages, the idle
release issued the first two keystream blocks (counters 2 and 3) of the
frame in its tag pass, once its tag mask job had gone and while both checked
stages were empty, into its two keystream entries; a frame that then failed
waited for them and dropped them as it parked. All eleven runs passed at
seed 1, but ``workload`` over seeds 1 to 10 gave 11.013 against 10.976
without it (10.611 at seed 1, 11.381 against 10.759 at seed 3): two blocks
a frame are too few against tag passes of up to 102 multiplies, and the
shift of RX blocks moves the buffer's timing by more than they gain. It was
taken out again.

Not tried: a page grant that favours the frame that completes next (the
second cause; a change to the buffer protocol that the Murphi models check).

Runs made again
---------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Result
   * - ``b6f0c17``
     - ``signoff run signoff/shendi_bef.toml --only design,bench -j 4``
     - design 14 of 14, bench 15 of 15; cycles_per_block 10.933,
       payload_gbps 1.344, tx_latency 24, f89 25
   * - ``b6f0c17``
     - ``signoff run ... --only coverage -j 4``
     - 99.468% of lines, 98.389% of branches
   * - ``b6f0c17``
     - ``signoff run ... --only bench,mutants -j 8``
     - 29 of 30 caught, 15 of 20 in control logic
   * - ``b6f0c17``
     - ``rx_eight_groups``, ``line_loss``, ``keys``, ``resets``,
       ``ready_high``, ``tx_lines`` at seeds 2 and 3, ``workload`` at seeds
       2 to 10 (and the before and one-stage RTL at seeds 2 to 10),
       Verilator
     - all pass (as the frozen RTL)
   * - ``bb5c51b`` (same files as committed)
     - ``signoff run ... --only design,bench -j 4``; ``--only coverage``
     - 14 of 14, 15 of 15, cycles_per_block 11.154; 99.466% of lines,
       98.384% of branches
   * - ``bc5b9d1``, ``bb5c51b``, ``b6f0c17``
     - ``backpressure`` at seeds 1 to 10 (and 11 to 25 for the first and
       last), Verilator
     - before: stalls at seeds 13 and 14 of 1 to 25; one stage: stalls at
       seeds 4 and 10 of 1 to 10; two stages: stalls at seed 8 of 1 to 25.
       Each stall is the loopback phase with no port moving for 10,000
       cycles, the known limit of the pool (open items of
       "RTL changes after freeze"): the frozen RTL has it too, at other seeds
       than the 1 to 10 tried before

GHASH digit and lead rule
-------------------------

While the release waits and the tag pass hashes, TX and the tag pass take one
multiply each in turn, so TX gets a multiply every 2S cycles, S being the
cycles of a multiply. The engine gives TX a block every 10 cycles, so TX keeps
it busy only if 2S <= 10, that is S <= 5. Of the legal digits 26 is the
smallest with S = 5, and 32 the next (S = 4). Both were built with the probe
(commit ``8c252e2``, which also splits the cut-through rule into its parts).
At 26 bits the GHASH wait fell from 2,170 to 28 idle cycles at seed 1 and to
158 over seeds 1 to 10, since 2S = 10 leaves no margin for a frame's init,
header and length blocks. At 32 bits it is 0 at seed 1 and 12 over ten seeds,
so ``GHASH_DIGIT`` is 32 (``0d93086``).

What remained at 32 bits was one rule: a lead waited for an empty pipeline
(no job out, no block in the block FIFO, no tag job held), and while it
waited no other unit was chosen. With RX out of work the engine idled until
the last block had come back and been hashed, and then for the flag, the
pick and the issue of the lead (1,855 of the 1,871 idle cycles over seeds 1
to 10; 1,119 of them after the pipeline had emptied, 543 with blocks in the
FIFO, 193 with a job out). With a 4-cycle multiply, TX gets a multiply every 8
cycles even under alternation, so the blocks ahead of a lead leave in time
for the fragment's units. The lead now starts with the job register free and
at most two blocks out or in the FIFO, the room an ordinary unit needs
(``a2c54ec``; the argument is in the TX unit document, section Cut-through).

``workload``, seed 1, Verilator 5.046 with the probe, period 8.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.0 (digit 16)
     - Digit 26
     - Digit 32
     - Digit 32, lead rule
   * - ``cycles_per_block``
     - 10.933
     - 10.067
     - 10.064
     - 9.985
   * - ``payload_gbps``
     - 1.344
     - 1.461
     - 1.465
     - 1.469
   * - engine idle cycles
     - 2,511
     - 182
     - 171
     - 0
   * - RX release waiting, TX blocks waiting for GHASH
     - 2,170
     - 28
     - 0
     - 0
   * - RX release waiting, TX held by the cut-through rules
     - 291
     - 143
     - 77
     - 0
   * - any other (no RX work, TX held by the cut-through rules)
     - 50
     - 11
     - 94
     - 0
   * - GHASH busy for TX, for RX (cycles)
     - 13,966, 8,224
     - 9,660, 5,555
     - 7,972, 3,973
     - 7,133, 4,800
   * - ``cycles_per_block_64``, ``_384``, ``_1600``
     - 11.214, 11.167, 10.806
     - 10.312, 9.928, 10.043
     - 10.063, 10.026, 10.035
     - 10.395, 10.023, 10.023
   * - ``tx_latency_cycles``, ``_f89``
     - 24, 25
     - 24, 25
     - 24, 25
     - 24, 25

The review of the change (design review, rows 27 to 33) found one case that
the rule let through: a lead of another group started while a tag due inside
its own first fragment was formed but not written, the new fragment's units
kept the drain gate shut, and the line ran dry. A lead now also waits for
such a tag (``b01b320``). The new unit test ``tagshare`` fails on
``a2c54ec`` and passes on ``b01b320``, and the figures below are the same on
both (``workload`` seeds 1 to 10, Verilator).

Seeds 1 to 10 (``cycles_per_block`` of the 30,000-cycle window):

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 12

   * - RTL
     - Seeds 1 to 10
     - Mean
     - Worst
   * - release 1.0
     - 10.933, 11.355, 10.759, 11.238, 10.761, 11.028, 11.054, 10.537,
       10.924, 11.174
     - 10.976
     - 11.355
   * - digit 26
     - 10.067, 10.067, 10.100, 10.108, 10.080, 10.074, 10.038, 10.098,
       10.022, 10.041
     - 10.069
     - 10.108
   * - digit 32
     - 10.064, 10.037, 10.107, 10.079, 10.044, 10.060, 10.071, 10.047,
       10.070, 10.099
     - 10.068
     - 10.107
   * - digit 26, lead rule (not kept)
     - 10.035, 9.997, 10.017, 9.998, 10.040, 10.004, 9.991, 10.054,
       10.051, 10.026
     - 10.021
     - 10.054
   * - digit 32, lead rule
     - 9.985, 10.012, 9.977, 10.009, 9.991, 9.984, 9.985, 10.000,
       10.000, 10.028
     - 9.997
     - 10.028

With the lead rule the engine idles 0 to 18 cycles in the window at seeds 1
to 10 (44 in all: 27 while the release waits, the TX side held by a full line
partition, the tag pass or a set-up read, and 17 with no RX work, TX held by a
started first fragment or a full partition). Seeds 2, 4 and 10 read 10.012,
10.009 and 10.028 with 0, 17 and 6 idle cycles: the bench counts the blocks
of the window by its own accounting, which the probe does not follow, so a
window without an idle cycle can read above 10.0. The sign-off bench runs
seed 1.

Runs on ``a2c54ec`` and repeated on ``b01b320`` where the release record
says so: ``signoff run --only lock,design,bench,mutants`` (lock
3 of 3, design 14 of 14, bench 16 of 16 with ``cycles_per_block`` 9.985 in
the sign-off's simulator), the twelve runs of the bench at seeds 1 to 5,
``workload`` at seeds 1 to 10 and ``backpressure`` at 1 to 25 (Verilator;
all pass but ``backpressure`` at seeds 4 and 6, the known stall of the RX
pool, section Open). The TX unit bench passes with the stand-in GHASH at 8
cycles a multiply and at 4 (``+gh_cycles=4``). Its older tests also pass
with the lead rule removed altogether (every lead allowed at once), since
none loads GHASH from RX with several groups. The new test ``leadroom``
(short frames cutting through behind long frames of three other groups, RX
loading engine and GHASH) fails on that copy at 8 cycles a multiply (line 3
runs dry at cycle 331) and passes at 4. The committed rule passes it at 8 and
at 4. At the digit of 32 the top-level bench tells the two apart: on the copy
without the rule, ``workload`` fails at all ten seeds (at seed 1 line 2 drops
``line_tx_valid`` inside a fragment at cycle 50,306, and traffic stops) and
``ready_high`` at seed 2, while the committed rule passes them.

Seeds above 10.0 with a full engine
-----------------------------------

The bench credits a block when its bytes leave the block, not when the
engine computes it. A TX fragment is credited when the bench takes it in
sequence order on ``line_tx`` and an RX frame as its beats leave on
``host_rx``, 1/16 block a payload byte. A frame's last byte adds the rest of
its ceil(L/16) + 1 blocks, which are the round-up of a partial last block and
the tag mask. These are the blocks that the engine computes for the frame, so
partial blocks and tag masks change only when a block is credited, not how
many. ``cycles_per_block`` is the window over the blocks credited in it. The
window opens 4,000 cycles after both directions are loaded, so the pipeline
is full at both edges, and it is 30,001 cycles long, since its end waits for
the next falling edge. An engine that starts a block in every slot takes
3,000 jobs in it and would read 10.000.

The probe now also prints the jobs that the engine took in each window by
direction, against the blocks that the bench credited (``d95c174``,
``+test=workload`` at seeds 1 to 10 in the probe's Verilator build, on the
RTL of release 1.1). Edges are the bench's own print of non-first fragments
under way on the TX lines at the window's start and end.

.. list-table::
   :header-rows: 1
   :widths: 7 11 9 14 16 17 13

   * - Seed
     - Figure
     - Idle
     - Jobs TX, RX
     - Credited TX, RX
     - Not credited TX, RX
     - Edges
   * - 1
     - 9.985
     - 0
     - 1,742, 1,258
     - 1,745.0, 1,259.8
     - -3.0, -1.8
     - 4.2, 0.0
   * - 2
     - 10.012
     - 0
     - 1,937, 1,063
     - 1,935.6, 1,061.0
     - 1.4, 2.0
     - 0.8, 0.0
   * - 3
     - 9.977
     - 0
     - 1,879, 1,121
     - 1,885.0, 1,122.0
     - -6.0, -1.0
     - 0.8, 0.0
   * - 4
     - 10.009
     - 17
     - 2,110, 888
     - 2,109.6, 887.8
     - 0.4, 0.2
     - 2.7, 1.2
   * - 5
     - 9.991
     - 0
     - 2,067, 933
     - 2,070.6, 932.2
     - -3.6, 0.8
     - 5.4, 2.6
   * - 6
     - 9.984
     - 0
     - 1,942, 1,058
     - 1,947.0, 1,058.0
     - -5.0, 0.0
     - 2.4, 2.0
   * - 7
     - 9.985
     - 18
     - 1,782, 1,216
     - 1,788.0, 1,216.8
     - -6.0, -0.8
     - 4.2, 1.9
   * - 8
     - 10.000
     - 0
     - 1,739, 1,261
     - 1,734.0, 1,266.0
     - 5.0, -5.0
     - 0.0, 5.4
   * - 9
     - 10.000
     - 3
     - 1,821, 1,179
     - 1,823.0, 1,177.0
     - -2.0, 2.0
     - 0.0, 2.8
   * - 10
     - 10.028
     - 6
     - 1,982, 1,018
     - 1,973.0, 1,018.8
     - 9.0, -0.8
     - 2.7, 5.5

At seed 2 the engine starts a block in every slot and the bench credits 3.4
blocks fewer than it took (TX 1.4, RX 2.0), which reads 30,001 / 2,996.6 =
10.012. At seed 10 the six idle cycles cost no job (3,000 in the window),
and the bench credits 8.2 blocks fewer: TX 9.0, of which 2.8 are in non-first
fragments under way on the lines (2.7 at the start, 5.5 at the end). The
other 6.2 are in fragments still being written into the line partitions,
first fragments under way and tags of frames whose end fragment had not left,
which the bench does not print and the probe does not separate. At seed 4
the engine missed two slots (17 idle cycles, 2,998 jobs), which alone reads
10.007, and the credit lags by 0.6 blocks more. Seeds 1, 3, 5, 6 and 7 read
below 10.0 for the same reason with the sign reversed, more work in flight at
the window's start than at its end.

So at seeds 2 and 10 the extra cycles are not engine cycles. They are blocks
computed inside the window whose bytes leave after it, and with a full engine
the figure moves by -0.23% to +0.28% over the ten seeds from that alone. Seed
1, the sign-off seed, reads 9.985 because 4.8 blocks more were in flight at
its start than at its end. The figure's definition is unchanged.

Open
----

- With the checked stages alone 10.0 was not reached: 10.933 at seed 1 and
  10.98 on average over ten seeds (11.21 before). The digit of 32 and the
  lead rule (section GHASH digit and lead rule) reach 9.985 at seed 1 and
  9.997 on average, 10.028 at worst. Frames that complete late in the pool
  no longer idle the engine, since TX fills the slots.
- Both Murphi models now hold the two checked stages and pass (run record of
  the models, section Checked stages).
- The checked stages add 2 x 123 data flops, 6 control flops and two clock
  gates to ``rx_check``. ``make synth`` on ``b6f0c17``: 96,720 standard
  cells (92,303 without buffers), 17,532 flops, and FLOW-040's layout
  estimate meets 8.5 ns with 0.26 ns to spare; the same synthesis of the
  frozen RTL gives 96,458 (91,920), 17,280 flops and 0.23 ns. No path of
  ``rx_check`` is among the latest (TX line encoder and splitter, as
  before). ``signoff run --only size`` passes with 92,301 logic cells
  (buffers and ties aside) against 92,000 planned and at most 138,000, so
  the logic cells now exceed the planned figure of the limits file by 301.
  Layout and the whole sign-off run were not repeated.
- ``make synth`` on ``a2c54ec`` (digit 32, lead rule): 101,239 standard cells (96,355 without buffers),
  17,532 flops, FLOW-040's layout estimate meets 8.5 ns with 0.28 ns to spare,
  latest path in the TX splitter as before. Placed on the designed floorplan
  (``make place``, slow corner) the worst ``clk_core`` setup slack is +0.392
  ns, and the worst path into GHASH (``active_context`` through the H select
  and the multiplier to ``operand``) has +1.009 ns.

Windows of 180,000 cycles (release 1.3)
---------------------------------------

A window of 30,000 cycles credits about 3,000 blocks, so the few blocks under
way at its edges move the figure by up to 0.3%, and seed 1 read 9.985 below
what a full engine can give. The workload's window is now 180,000 cycles
(about 18,000 blocks), and ``make throughput`` runs it at seeds 1 to 8 with
the mixed load of the workload and with ``+bonded`` (groups 0 and 1 of four
lines each, frames of whole blocks, half of them 1,600 bytes and the rest 4
to 100 blocks, 15,000 cycles of warm-up). On the RTL of ``ec9d41e`` and of
release 1.3 (``de22791``) the figures are the same:

.. list-table::
   :header-rows: 1

   * - Load
     - Seeds 1 to 8, cycles per block
     - Largest edge share
   * - mixed
     - 9.997, 10.003, 9.999, 10.004, 10.001, 9.998, 10.001, 10.000
     - 0.030%
   * - bonded
     - 10.004, 10.001, 10.004, 10.004, 10.003, 10.003, 10.001, 10.004
     - 0.034%

The worst, 10.004, misses the specification's 10.0 (pending row
``cycles-per-block``). The engine starts one block every 10 cycles at most,
so every empty slot counts. With the probe on the bonded load (150,000-cycle
windows, seeds 1 to 4, RTL of ``ec9d41e``) the engine took 14,992 to 14,995
jobs and was idle 54 to 83 cycles. Nearly all of them fall where TX's head
unit waits for its set-up or PN read while the RX release has issued its
frame and waits for the tag pass of the next one; a few are TX cut-through
order and GHASH busy. Filling those slots needs the next frame's PN read
ahead of its first beat or keystream for a frame still in its tag pass, a
change of the TX set-up or the RX release that release 1.3 does not make.

Supplied loads (release 1.3.3)
------------------------------

The mixed and bonded loads are two particular loads, and their worst, 10.004,
is not the rate that the engine reaches under every legal load that keeps it
supplied. ``make throughput`` now also runs a grid of supplied loads:
groups 0 and 1 of four lines each at weight 100, ``host_rx_tready`` and every
``line_tx_ready`` high, host frames of whole blocks (half of them 1,600 bytes,
the rest 4 to 100 blocks), four frames queued per group and presented without
gaps, far-end frames of the same lengths with up to 40 fragments queued on
each line, 15,000 cycles of warm-up and a 150,000-cycle window
(``+bonded +weight=100 +host_frames=4 +far_fragments=40 +window=150000
+sample=1000``). The figure of each run is the inverse slope of a
least-squares line through the blocks credited at the ports, sampled every
1,000 cycles, which the edges of the window do not move. The grid takes
``FRAG_SIZE`` 64, 68, 71, 77, 83 and 89, the host changing group at 30% of
the points where it may or never inside a frame, and the far end's fragments
dealt to the group's lines at random (seeds 1 to 8) or in turn (F = 64 and
77, seeds 1 to 4). ``tb/throughput.py`` recomputes every slope from the
samples, checks it against the bench's, and exits non-zero above 10.0.

``make throughput`` on ``02ec1d1`` (RTL of release 1.3.3), 290 s, exit 2
(the miss):

.. list-table::
   :header-rows: 1

   * - Load
     - F
     - Host changes group
     - Dealing
     - Seeds
     - Mean
     - Worst (seed)
   * - bonded
     - 64
     - --
     - --
     - 8
     - 10.003
     - 10.004 (8)
   * - mixed
     - 64
     - --
     - --
     - 8
     - 10.000
     - 10.004 (4)
   * - supplied
     - 64
     - never
     - random
     - 8
     - 10.001
     - 10.003 (7)
   * - supplied
     - 64
     - never
     - in turn
     - 4
     - 10.000
     - 10.000 (2)
   * - supplied
     - 64
     - 30%
     - random
     - 8
     - 10.007
     - 10.011 (1)
   * - supplied
     - 64
     - 30%
     - in turn
     - 4
     - 10.005
     - 10.007 (1)
   * - supplied
     - 68
     - never
     - random
     - 8
     - 10.000
     - 10.001 (3)
   * - supplied
     - 68
     - 30%
     - random
     - 8
     - 10.005
     - 10.008 (4)
   * - supplied
     - 71
     - never
     - random
     - 8
     - 10.001
     - 10.002 (7)
   * - supplied
     - 71
     - 30%
     - random
     - 8
     - 10.004
     - 10.006 (7)
   * - supplied
     - 77
     - never
     - random
     - 8
     - 10.044
     - 10.051 (4)
   * - supplied
     - 77
     - never
     - in turn
     - 4
     - 10.030
     - 10.035 (2)
   * - supplied
     - 77
     - 30%
     - random
     - 8
     - 10.009
     - 10.012 (6)
   * - supplied
     - 77
     - 30%
     - in turn
     - 4
     - 10.010
     - 10.012 (1)
   * - supplied
     - 83
     - never
     - random
     - 8
     - 10.053
     - 10.064 (1)
   * - supplied
     - 83
     - 30%
     - random
     - 8
     - 10.009
     - 10.017 (6)
   * - supplied
     - 89
     - never
     - random
     - 8
     - 10.023
     - 10.034 (4)
   * - supplied
     - 89
     - 30%
     - random
     - 8
     - 10.012
     - 10.014 (8)

The worst figure that these legal loads reach is **10.064** cycles a block:
the supplied load at seed 1 with ``FRAG_SIZE`` 83, the host never changing
group inside a frame, and the fragments dealt at random. It misses the
specification's 10.0 by 0.6%, and it is the figure of the pending row
``cycles-per-block`` and of the README's targets table. The loads with
``FRAG_SIZE`` of 75 or more and no group change inside a frame are the
worst; below 75 every load reads 10.011 or less.

The engine idle probe on the same load (Verilator build with the probe,
seed 1, RTL of ``02ec1d1``) gives the same slope and counts 846 idle
engine cycles in the 150,000-cycle window (0.6%), 57 slots missed while the
engine ran; the engine took 9,835 TX and 5,080 RX jobs against 9,837.4 and
5,082.0 blocks credited. In every idle cycle TX was held by its cut-through
order: 784 charged to "lead waits, flag a cycle late" (a frame's lead unit
waits for the pipeline to clear, and the flag that lets it go comes a cycle
after the pipeline is clear), 61 to "lead waits, a job out", one to a set-up
or PN read. RX at the same time waited for its next frame (560, of which 540
in the GHASH tag pass) or had no work (285). So the slots are lost where a
frame's first fragment, under the larger fragment sizes, must wait for the
pipeline before its lead unit, while the release has no block to fill the
slot. Filling them needs the lead's clear flag a cycle earlier or RX
keystream for a frame still in its tag pass, a change of the TX ingress or
the RX release that release 1.3.3 does not make; the miss stays listed.
