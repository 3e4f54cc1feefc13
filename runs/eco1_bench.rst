Bench of release 1.2: the loss timer ECO
========================================

Release 1.1 stops a group's loss timer whenever the buffer holds one of the
group's lines back for want of a page. A far end that holds the bytes of the
reserve owner's frame until another group's line moves, as a TX path looped
back to RX does, can then stop the buffer with no timer running (design
review, row 25). The ECO of release 1.2 lets the timers run through page
waits while the reserve owner's frame assembles, and the specification
(interface, RX path) bounds such a stall to ``RX_LOSS_TIMER`` + 512 cycles,
with every frame it costs counted in ``RX_LOST_FRAGMENTS``. The bench
changes for release 1.2 are the patch ``eco/tb.patch`` (commit ``c59c475``),
applied to a copy of ``tb/``. The frozen bench in ``tb/`` is unchanged.

Bench changes
-------------

In the loopback phase of ``backpressure`` a stall is a span of cycles in
which a TX line offers a byte and no RX line takes one. A stall is no longer
a failure by itself. It fails when it lasts over ``RX_LOSS_TIMER`` + 512
cycles. The phase writes ``RX_LOSS_TIMER`` = 16,000 and then reads
``RX_LOST_FRAGMENTS`` back to back over AHB, so that each loss is placed
between two reads. The write goes out beside the first cycles of traffic, not
ahead of them, because a write ahead of the traffic shifts every later cycle,
and seeds 4 and 6 then no longer stall (longest stalls of 1,394 and 1,585
cycles in a scratch bench). The value follows the
specification's rule that the timer should exceed the time a frame of 1,626
bytes takes on the slowest line. In this phase the longest frame took 11,017
cycles on the lines at seeds 1 to 25 (stalls aside). With 3,000, seed 13 lost
a frame in a stall of about 1,700 cycles that ends without a loss at 16,000,
and seed 4 lost three frames, two of them after its stall had ended. Each
stall then costs up to 16,512 cycles, and the longest run of seeds 1 to 100
(seed 4, 71,098 cycles) stays well inside the run's watchdog of 1,500 us
(176,470 cycles).

After the phase, every frame missing at the host must match a loss counted
in ``RX_LOST_FRAGMENTS``, and each loss must have a stall of 1,000 cycles or
more within the ``RX_LOSS_TIMER`` cycles before it. The stale fragments must
lie between one and n - 1 for each lost frame of n fragments, since its start
was taken and the fragment declared lost still arrives. The phase ends when
every frame has come, or once the lines are settled and no port has moved
for 10,000 cycles. Every other check of the run stays. The bench reads only
ports and registers, and prints ``FIGURE loopback_stall_cycles`` and
``FIGURE loopback_lost_frames``.

The RX unit bench runs ``owner_wait`` in nine settings: lines 1 to 3 stop
for 3,000 cycles after 1,200, 1,400 or 1,600 bytes, and line 0 starts 1,000,
1,800 or 2,600 cycles late. Once an owner frame holds a byte, the far end
holds the owner's line until a line of another group that the buffer held
back for 100 cycles or more takes a byte again, or a frame of another group
is released. ``owner_pair`` is the same with each group on two lines (g and
g + 4), where the far end holds only the first line of the owner group, so
that its other line waits for a page as in the loopback phase.
``RX_LOSS_TIMER`` is 5,000, above both the 3,000-cycle stop and the 3,600
cycles of a frame on one line at a byte every two cycles. Each setting must
end every stall within 5,512 cycles, count each missing frame in
``RX_LOST_FRAGMENTS``, deliver the other frames intact and keep the stale
count within the lost frames' fragments. The release 1.1 bench released the
owner's line by writing ``line_hold`` from a second process while the line
driver counted the same variable down, and the count won: 3 cycles after the
release at 6,099 cycles the line still had 33,905 cycles of hold left. The far
end now uses a hold flag of its own.

Runs
----

The RTL is ``rtl/`` of ``v1.1`` with ``eco/rtl.patch`` applied in a copy
(MD5 ``9182b0c2``), and the bench is the patched copy of ``tb/``. Release
1.1's RTL is ``rtl/`` as it stands. The top-level bench was built and run as
the top-level testbench document gives it, with ``-j 4`` and at most four
runs at once::

    verilator --binary --timing -Wno-fatal -j 4 --Mdir obj_dir --top shendi_bef_tb -f tb/files.f
    obj_dir/Vshendi_bef_tb +test=backpressure +seed=4 +period_ns=8.5

The RX unit bench was built with the command of the RX path document
(Verification), with ``-j 4``, and run as ``rx_path_tb +test=all``. The
backpressure seeds and the unit bench were also run in the project's
simulator (four-state, one thread a run).

Results
-------

With the ECO RTL and the patched bench, in Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Result
   * - ``workload``
     - 1 to 10
     - pass, ``tx_latency_cycles`` 24 and ``cycles_per_block`` 9.985 at
       seed 1 (9.977 to 10.028 over seeds 1 to 10)
   * - ``latency_f89``
     - 1 to 5
     - pass, ``tx_latency_cycles_f89`` 25
   * - ``rx_eight_groups``, ``tx_lines``, ``resets``, ``keys``,
       ``ready_high``, ``bist``, ``registers``
     - 1 to 5
     - pass
   * - ``backpressure``
     - 1 to 25, 26 to 100
     - pass
   * - ``line_loss``
     - 1 to 5
     - fail (see below)
   * - ``checked_stages``
     - 1 to 5
     - fail (see below)
   * - RX unit bench, ``all``
     - one run
     - 681 passed, 8 failed (``owner_pair``, see below)

Recovery in the loopback phase, longest stall in cycles and frames lost. The
bound is 16,512 cycles. Seeds 1 to 25 not listed had no loss on either RTL,
with their longest stall between 634 and 1,738 cycles, equal on both. Seeds
26 to 100 other than 39 and 84 had no loss on the ECO RTL (longest stall
1,816 cycles) and passed on release 1.1.

.. list-table::
   :header-rows: 1

   * - Seed
     - ECO RTL
     - Release 1.1 RTL
   * - 4
     - 15,509, 2 lost (9 stale)
     - 16,477, 1 lost (4 stale)
   * - 6
     - 16,195, 2 lost (21 stale)
     - 16,203, 1 lost (12 stale)
   * - 39
     - 15,866, 4 lost (26 stale)
     - fail: no RX line took a byte for 16,513 cycles
   * - 84
     - 16,203, 4 lost (17 stale)
     - 16,034, 2 lost (12 stale)

On release 1.1 the bench fails at seed 39 alone::

    ERROR [cycle 46982] loopback: no RX line took a byte for 16513 cycles, over RX_LOSS_TIMER + 512 (line_rx_ready 01110111, line_tx_valid 10001000, host_rx_tvalid 0)

The project's simulator gave the same figures and verdicts at seeds 1 to 25,
39 and 84 on both RTLs. The frozen bench on the ECO RTL still fails seeds 4
and 6 (``loopback: no port moved for 10000 cycles``, 14 and 20 of 32 frames
given to the host) and passes seed 5, because ``RX_LOSS_TIMER`` stays at
65,535 there.

The RX unit bench, longest stall in cycles and frames lost, from the ``all``
run in Verilator. The bound is 5,512 cycles.

.. list-table::
   :header-rows: 1

   * - Setting (stop/late)
     - ``owner_wait``, ECO
     - ``owner_wait``, 1.1
     - ``owner_pair``, ECO
     - ``owner_pair``, 1.1
   * - 1,200/1,000
     - 878, 1
     - 878, 1
     - 2,925, 1
     - 2,904, 1
   * - 1,200/1,800
     - 2,367, 1
     - 2,367, 1
     - 2,905, 1
     - 2,828, 1
   * - 1,200/2,600
     - 2,786, 1
     - 2,786, 1
     - 3,546, 1
     - 3,546, 1
   * - 1,400/1,000
     - 687, 0
     - 687, 0
     - 2,576, 1
     - fail, over 5,512
   * - 1,400/1,800
     - 1,497, 0
     - 1,497, 0
     - 2,423, 1
     - fail, over 5,512
   * - 1,400/2,600
     - 2,295, 1
     - 2,295, 1
     - 2,523, 1
     - fail, over 5,512
   * - 1,600/1,000
     - 2,384, 1
     - 2,384, 1
     - 2,505, 1
     - fail, over 5,512
   * - 1,600/1,800
     - 2,368, 1
     - 2,368, 1
     - 2,275, 1
     - fail, over 5,512
   * - 1,600/2,600
     - 2,447, 1
     - 2,447, 1
     - 2,534, 1
     - fail, over 5,512

On release 1.1 the unit bench gives 620 passed and 51 failed, all in the six
``owner_pair`` settings that stall and in the end check below. In the project's simulator
the figures differ by a few cycles (the stand-in GHASH draws its latency at
random) and the verdicts are the same.

Each new check was seen to fail on a bad input:

- the stall bound on release 1.1 (seed 39 and six ``owner_pair`` settings)
- the count of missing frames on a scratch RTL that never raises the loss
  event (``2 frames missing at the host, 0 losses counted``)
- the placement of losses, with the list of stalls emptied in a scratch
  bench
- the unit bench's stale range, with a duplicate fragment added
  (``1 stale fragments for 0 frames lost``)

Reserve owner with an empty frame
---------------------------------

The loopback model deadlocks on release 1.1's timer rule when the reserve
owner's frame holds no fragment yet and the far end stops the owner's line
inside its first fragment (Murphi runs of the RX protocol, section "Loss timer
and the looped-back far end"). ``owner_empty`` in the RX unit bench builds
this state at full size. Four one-line groups receive 1,600-byte frames at
F = 64, with ``RX_LOSS_TIMER`` at 5,000 as in ``owner_wait``:

1. Group 0 releases one frame, so that it assembles with E at the start of its
   next frame.
2. Groups 1 to 3 send their frames until 46 pages are free, and their lines
   are stopped there.
3. Group 0's next frame starts. The first page that its first fragment takes
   is at or below the reserve, so group 0 becomes the owner while its frame
   holds no fragment. The far end stops line 0 in the next cycle and sends on
   it again once a frame of another group has left the buffer (at the end of
   its release, whether it passed or was dropped), or after 40,000 cycles.
4. Lines 1 to 3 go on and wait for pages below the owner's reserve of 38.

The model's order, in which the other groups fill the pool to 38 free pages
before group 0 starts, cannot be built in the RTL. With no owner the reserve
is 46 pages, and the fragment E of a one-line group takes it at 46 and makes
that group the owner. In every run below the owner was group 0 with 0
fragments at 46 free pages, and line 0 stopped 17 bytes into the frame, 15
bytes into its first fragment of 68. The test checks this before the
criteria of the interface: every stall (a line offers a byte and no line
takes one) ends within 9,096 cycles, every frame missing at the host is
counted in ``RX_LOST_FRAGMENTS``, and the frames that arrive are intact and in
order. The stale count, the drained lines and the end checks of the other
unit tests also apply. The test runs in ``all`` and prints ``FIGURE
owner_empty_stall_cycles`` (the longest stall) and
``owner_empty_lost_frames``.

Results of ``rx_path_tb +test=owner_empty`` in Verilator, five frames sent:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Longest stall
     - Line 0 held
     - Missing, lost
     - Lines 1 to 3 not ready
   * - release 1.1
     - fail
     - 39,488
     - 40,000, far end gave up
     - 0, 0
     - 39,739 to 46,586
   * - release 1.2
     - fail
     - 39,488
     - 40,000, far end gave up
     - 0, 0
     - 39,739 to 46,586
   * - candidate
     - pass
     - 4,503
     - 8,646, another group's frame left
     - 0, 1
     - 4,507 to 4,635

Release 1.1 and release 1.2 both fail, with equal figures::

    FAIL owner_empty: stall of 39488 cycles, over RX_LOSS_TIMER + 4096

Group 0 has neither a fragment in its frame nor a queued fragment, so its
timer restarts in every cycle. Lines 1 to 3 carry their groups' fragment E and
are entitled, so release 1.2's rule keeps their timers still as release 1.1's
does. No loss is counted, and the stall ends only when the far end gives up.
Group 0's frame then completes from the reserve and all five frames arrive.
This is the case of the design review, row 38.

The candidate is a candidate change of the rule that counts the owner's empty
frame: release 1.2's rule, and the empty frame of an owner that is not held
counts as a frame in assembly for the loss timer. With it group 0's timer
runs from the pick of the owner. One loss is counted and no frame is missing,
so the loss is that of the owner's empty frame, which gives the reserve back.
A frame of another group then leaves the buffer, the far end sends on line 0
again, and group 0's frame arrives whole. The candidate is not part of the
design.

The run of the whole unit bench on release 1.2 (``+test=all``) gave 703
passed and 10 failed: ``owner_empty`` as above, and the end check of free
pages of ``owner_pair`` in all nine settings (106 or 107 free pages, against
108), which is the listed miss below. The earlier run of this record missed it
in eight settings.

The new checks were seen to fail, in a scratch copy of the bench with release
1.2's RTL:

- the empty owner frame, with lines 1 to 3 stopped at 52 free pages
  (``group 0 owns the reserve with an empty frame``). Group 0 then owned the
  reserve with 5 fragments, and release 1.2's rule ended the stall after 4,358
  cycles with one frame lost.
- the count of missing frames, with a sixth frame expected for group 2 that
  was never sent (``1 frames missing, 0 lost``)

Not run: ``owner_empty`` in the project's simulator, the whole unit bench on
release 1.1 and on the candidate, and the top-level bench with the candidate.

Failures and open points
------------------------

- ``line_loss`` and ``checked_stages`` fail at seeds 1 to 5 on the ECO RTL,
  with the frozen bench too, and pass on release 1.1's RTL with the patched
  bench. In ``checked_stages`` the host holds ``host_rx_tready`` low for
  20,000 cycles with ``RX_LOSS_TIMER`` at 3,000. The reserve owner (group 3)
  cannot take its next fragment, which waits for room behind the held
  frames, so it counts as assembling for the whole hold, and the timers of
  groups 1 and 2, whose lines wait for pages, run out. Two frames are lost
  with no far end involved. The rule of the specification allows this, and
  its advice on ``RX_LOSS_TIMER`` does not prevent it, since the owner's
  assembly lasts as long as the host holds the frames. In ``line_loss``
  (``RX_LOSS_TIMER`` 400, four 1,600-byte frames after the buffer was full
  to the reserve) groups 0 and 2 lose a frame while group 1's owner frame
  assembles, which follows from the rule with a timer below a frame's time.
  In a scratch copy of the ECO RTL in which the owner counts as assembling
  only while none of its lines waits for a take, ``checked_stages`` passed
  at seeds 1 to 5, ``backpressure`` (seeds 1 to 25, 39, 84) and the unit
  bench gave the same figures as above, and ``line_loss`` still failed. The
  rule is for the RTL's owner to settle. Neither run was changed here.
- ``owner_pair`` fails its end check of at most one held page a line (free
  pages 106 or 107, against 108) in 8 of 9 settings on the ECO RTL and in
  the three that recover on release 1.1. The line that carried the lost
  fragment keeps its free pointer behind its commit pointer while the lines
  are quiet. In a scratch run one more frame a group brought the free count
  back to 108, so the page is not lost. The check stays in as a listed miss.
- The one-line ``owner_wait`` does not tell the releases apart. The owner's
  only line is held by the far end, not by the buffer, so its timer runs on
  release 1.1 too and gives the same losses. ``owner_pair`` is the case that
  stalls release 1.1 for good. With the bench's wait raised in a scratch
  copy, its six stalls still had no loss after 150,000 cycles.
- At ``RX_LOSS_TIMER`` = 16,000 release 1.1 also recovers at seeds 4, 6 and
  84, through a group whose timer its rule leaves running, and seed 4 ends
  35 cycles inside the bound. So the top-level bench tells the releases
  apart only at seed 39 of 1 to 100. With the timer at 65,535 in a scratch
  bench, the stalls of release 1.1 at seeds 4 and 6 lasted about 65,000
  cycles, until the TX lines dropped inside their codewords as lines that go
  down do, and the watchdog then ended the run.
- A stall can cost one frame of every group at once (seeds 39 and 84), and
  a group whose line still waits for a page can lose its frame a few hundred
  cycles after the stall has ended (seeds 4 and 6), which the specification
  allows.
- Not run: the sign-off bench and coverage, the mutant runs and the
  gate-level runs.
