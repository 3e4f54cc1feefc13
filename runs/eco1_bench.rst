Bench of release 1.2: the loss timer ECO
========================================

Release 1.1 stops a group's loss timer whenever the buffer holds one of the
group's lines back for want of a page. Release 1.2 stops it only for the wait
of the line that carries the group's fragment E (the interface, RX path),
and bounds a stall that a far end causes by holding fragments back to
``RX_LOSS_TIMER`` + 4,096 cycles, each frame it costs counted. The bench
changes for release 1.2 are the patch ``eco/tb.patch``, applied to a copy of
``tb/``. The frozen bench in ``tb/`` is unchanged. The RTL of release 1.2 is
``rtl/`` with ``eco/rtl.patch`` applied in a copy.

Bench changes
-------------

In the loopback phase of ``backpressure`` a stall is a span of cycles in
which a TX line offers a byte and no RX line takes one. A stall is no longer
a failure by itself. It fails when it lasts over ``RX_LOSS_TIMER`` + 4,096
cycles. The phase writes ``RX_LOSS_TIMER`` = 16,000 beside the first cycles
of traffic, not ahead of them, because a write ahead of the traffic shifts
every later cycle, and seeds 4 and 6 then no longer stall. 16,000 is above
the longest time a frame took on the lines in this phase (11,017 cycles at
seeds 1 to 25, stalls aside), as the interface asks. ``RX_LOST_FRAGMENTS`` is
read back to back over AHB, so that each loss is placed between two reads.
After the phase, every frame missing at the host must match a loss counted in
``RX_LOST_FRAGMENTS``, each loss must follow a stall of 1,000 cycles or more
within the ``RX_LOSS_TIMER`` cycles before it, and the stale fragments must lie
between one and n - 1 for each lost frame of n fragments. Every other check of
the run stays. The bench reads only ports and registers, and prints ``FIGURE
loopback_stall_cycles`` and ``FIGURE loopback_lost_frames``.

The RX unit bench runs ``owner_wait`` in nine settings (lines 1 to 3 stop for
3,000 cycles after 1,200, 1,400 or 1,600 bytes, line 0 starts 1,000, 1,800 or
2,600 cycles late) with a far end that holds the owner's line until a line of
another group that the buffer held back for 100 cycles or more takes a byte
again, or a frame of another group leaves the buffer. ``owner_pair`` is the
same with each group on two lines (g and g + 4), the far end holding only the
first line of the owner group, so that its other line waits for a page.
``owner_empty`` (below) is the trace of the loopback model. ``RX_LOSS_TIMER``
is 5,000 in all three, and each must end every stall within 9,096 cycles,
count each missing frame and deliver the other frames intact. The release 1.1
bench released the owner's line of ``owner_wait`` by writing ``line_hold``
from a second process while the line driver counted the same variable down,
and the count won: 3 cycles after the release at 6,099 cycles the line still
had 33,905 cycles of hold left. The far end now uses a hold flag of its own.

Runs
----

Top-level runs were built and run with Verilator as the testbench document
gives it (``-j 4``, ``+period_ns=8.5``), at most five runs at once; the unit
bench with the command of the RX unit document (Verification), ``+test=all``.
The top-level runs below are of the bench at ``a01393b`` (the frozen bench
with the mutant checks of release 1.2's work on the frozen design, and this
patch), on ``rtl/`` with ``eco/rtl.patch``; the unit runs of the unit bench in
the same patch (``5d48699``).

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Release 1.2
   * - ``workload``
     - 1 to 10
     - pass; ``tx_latency_cycles`` 24, ``cycles_per_block`` 9.985 at seed 1
       (9.977 to 10.028 over seeds 1 to 10, as on release 1.1)
   * - ``latency_f89``
     - 1 to 5
     - pass; ``tx_latency_cycles_f89`` 25
   * - ``rx_eight_groups``, ``line_loss``, ``tx_lines``, ``resets``,
       ``keys``, ``ready_high``, ``bist``, ``registers``, ``checked_stages``
     - 1 to 5
     - pass
   * - ``backpressure``
     - 1 to 100
     - pass; losses at seeds 4, 6, 39 and 84 only, the longest stall 16,519
       cycles against the bound of 20,096
   * - RX unit bench, ``all``
     - one run
     - 703 passed, 10 failed (``owner_empty`` and the end check of
       ``owner_pair`` in its nine settings, both below)

The sign-off bench of ``shendi_bef_eco1`` (``make function-eco1`` on a clean
clone of ``3703227``) passed 16 of 16 with ``bench_loopback_stall_cycles``
910 and no frame lost at its seed.

Loopback stalls, longest stall in cycles and frames lost; the other seeds of
1 to 25 lost nothing, with their longest stall between 634 and 1,738 cycles.
Both RTLs give the same stalls: at these seeds no line of the owner's group
waited for a page, so its timer ran on release 1.1 too (design review row 34).

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.2
     - Release 1.1
   * - 4
     - 16,477, 2 lost
     - 16,477, 1 lost
   * - 6
     - 16,195, 2 lost
     - 16,203, 1 lost
   * - 39
     - 16,519, 2 lost
     - 16,519, 2 lost
   * - 84
     - 16,034, 2 lost
     - not run

The top-level bench therefore does not tell the releases apart. The unit
tests do. Longest stall in cycles and frames lost; the bound is 9,096 cycles.

.. list-table::
   :header-rows: 1

   * - Setting (stop/late)
     - ``owner_wait``, 1.2
     - ``owner_wait``, 1.1
     - ``owner_pair``, 1.2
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
     - 3,530, 1
     - 3,546, 1
   * - 1,400/1,000
     - 687, 0
     - 687, 0
     - 2,570, 1
     - fail, 9,097
   * - 1,400/1,800
     - 1,497, 0
     - 1,497, 0
     - 2,423, 1
     - fail, 9,097
   * - 1,400/2,600
     - 2,295, 1
     - 2,295, 1
     - 2,523, 1
     - fail, 9,097
   * - 1,600/1,000
     - 2,384, 1
     - 2,384, 1
     - 2,520, 1
     - fail, 9,097
   * - 1,600/1,800
     - 2,368, 1
     - 2,368, 1
     - 2,275, 1
     - fail, 9,097
   * - 1,600/2,600
     - 2,447, 1
     - 2,447, 1
     - 2,540, 1
     - fail, 9,097

On release 1.1 the unit bench (without ``owner_empty``) gives 620 passed and
51 failed, all in the six ``owner_pair`` settings that stall and in the end
check below. With the bench's wait raised in a scratch copy, these six stalls
still had no loss after 150,000 cycles.

Each new check was seen to fail on a bad input:

- the stall bound, on release 1.1 (six ``owner_pair`` settings)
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

Free pages at the end of ``owner_pair``
---------------------------------------

The end check of ``owner_pair`` fails on an RTL fault of the free walker. It
is not a reserve or a hold that the check should allow for. At the end the
reserve has no owner, no frame is held, every ring is empty and every line
holds no fragment of a frame. The RX unit document (section Freeing pages)
then moves each line's free pointer to its commit pointer, and the interface
(section Buffer pages and ready) frees a page once its data has been
released or dropped. One page a line is left, so 108 of 116 is the right
figure for eight lines.

The trace was ``+test=owner_pair`` alone in the project's simulator at seed
1 on the RTL at ``52ffb07``, with a probe beside the bench (not committed)
that followed every page grant and free and the walker's jobs. In every
setting the owner group's frame is lost and its last fragments (SN 24 on the
group's first line, SN 25 on its second) are discarded in SYNC. The page left
over is the start page of such a discarded fragment:

.. list-table::
   :header-rows: 1

   * - Setting
     - Owner group
     - Free pages
     - Pages left over (line: page)
   * - 1,200/1,000, 1,200/1,800
     - 0
     - 107
     - 0: 10; 0: 4
   * - 1,200/2,600
     - 0
     - 106
     - 0: 17, 4: 84
   * - 1,400/1,000
     - 2
     - 106
     - 2: 96, 6: 107
   * - 1,400/1,800, 1,400/2,600
     - 2
     - 107
     - 6: 106; 2: 94
   * - 1,600/1,000, 1,600/1,800
     - 2
     - 106
     - 2: 66, 6: 100; 2: 72, 6: 103
   * - 1,600/2,600
     - 2
     - 107
     - 2: 75

A line that holds no fragment of a frame is walked to the start page of its
head, read from the head's descriptor, and the walk's end marks the line
settled, which stops further walks until its queue changes. On line 0 of
setting 1,200/1,000 the walker picked the line at cycle 11,358 with the head
of SN 24 queued. The resequencer discarded that head at 11,364, and the walk
to its start page 10 ended at 11,367 and marked the line settled, with the
commit pointer on page 17::

    PT 11358 walker state 0 -> 1 target 17 front 1 slot 4
    PT 11364 head_pop slot 4 take 0
    PT 11366 fp 4 -> 10
    PT 11367 settled -> 1 (head_valid 0 commit 17)

The pop had cleared the mark in mid-walk, and the walk's end set it again.
No later fragment arrives on the line, so page 10 stays in use. The next
fragment on the line clears the mark, which is why one more frame a group
brought the count back to 108. A descriptor write or a flush in mid-walk
leaves the same stale mark.

A fix was tried in a copy of the RTL, not in ``rtl/``. The walker marks the
line settled when it picks it, and a pop, descriptor write, flush or first
page of that line in any cycle of the walk clears the mark, so the line is
walked again to its new target. The register that marked a walk of this kind
goes, so the RX path has one flop fewer. Runs at seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at ``52ffb07``
     - With the fix
   * - ``owner_pair`` alone, project's simulator
     - 171 passed, 9 failed
     - 180 passed, 0 failed, 108 free in all nine
   * - unit bench ``+test=all``, project's simulator
     - 704 passed, 9 failed
     - 713 passed, 0 failed
   * - unit bench ``+test=all``, Verilator
     - 704 passed, 9 failed
     - 713 passed, 0 failed
   * - top-level bench, the twelve runs
     - 12 pass
     - 12 pass, every ``FIGURE`` line unchanged
   * - ``rx_start_reserve``
     - not run
     - pass in all ten settings

With the fix the pages come back sooner. In ``+test=all`` the longest stall
of nine ``owner_wait`` and ``owner_pair`` settings is 51 to 350 cycles
shorter (``owner_wait`` 1,600/2,600: 2,481 to 2,131 cycles). Not run with the fix:
other seeds, the sign-off bench in Verilator, coverage, mutants, synthesis,
equivalence and the protocol models. The bench is right and stays as it is.
The check remains a listed miss until the walker is changed in ``rtl/``.

Failures and open points
------------------------

- ``owner_empty`` fails on release 1.2 as on release 1.1 (design review row
  38). It stays in as a listed miss.
- ``owner_pair`` fails its end check of at most one held page a line (free
  pages 106 or 107, against 108) in all nine settings on release 1.2 and in
  the three that recover on release 1.1. The line that carried the lost
  fragment keeps its free pointer behind its commit pointer while the lines
  are quiet. In a scratch run one more frame a group brought the free count
  back to 108, so the page is not lost. The check stays in as a listed miss.
  The cause is a walk of the free walker that ends after its target was
  discarded (section Free pages at the end of ``owner_pair``).
- The first rule tried for release 1.2 (every page wait ignored while the
  owner frame assembles) made ``line_loss`` and ``checked_stages`` lose
  frames at seeds 1 to 5 where the far end held nothing back. It was dropped
  (the plan, RX reorder and hold); on release 1.2's rule both runs pass.
- A stall can cost one frame of every group whose fragment E is held back at
  once, and a group whose line still waits for a page can lose its frame a
  few hundred cycles after the stall has ended, which the specification
  allows.
- Not run here: the sign-off bench, coverage, mutant and gate-level runs of
  the patched copy, which the sign-off runs of ``shendi_bef_eco1`` make.
