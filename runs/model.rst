Murphi runs of the RX protocol
==============================

The models of the RX resequencing, hold and replay protocol were checked with
rumur 2025.02.02 (Debian package), the verifier compiled with
``-std=c11 -O2 -mcx16`` and run on 2 threads with deadlock detection set to
``stuck``. ``make -C murphi model`` runs all of them. ``rx_messages`` and
``rx_pipeline`` check the protocol given in the RX protocol unit document, and
every change below is in it. ``rx_loopback`` checks the loss timer of the RTL
(RX path, section Resequencer) against a far end that holds a line, with the
timer rule of release 1.3, and with release 1.2's, which must deadlock. All
three take a start fragment as release 1.3 does (Release 1.3: a start that
closes a frame).

Final runs
----------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rx_messages``
     - 6,621,166
     - 30,089,669
     - 374 s
     - no error, liveness proved
   * - ``rx_pipeline``
     - 373,214
     - 14,031,811
     - 297 s
     - no error, liveness proved
   * - ``rx_loopback``, timer of release 1.3
     - 212,987
     - 633,519
     - 6 s
     - no error, liveness proved
   * - ``rx_loopback_1_2``, timer of release 1.2
     - 923
     - 2,033
     - 0 s
     - deadlock, the expected result (the owner with an empty frame, below)

These are the runs of ``make -C murphi model`` on the release 1.3 RTL's
models with the start take and the far end's abort, 14 min 8 s in all with
generation and compilation, on 2 threads of a machine that other jobs shared
(load average 10 to 14 on 15 cores). The release 1.2 run stops at the first
deadlock that a thread reaches, so its state count differs from run to run
(671 to 1,835 states in the runs recorded here, 923 in this one, with the far
end holding line 2).

Size checked
------------

All models have two groups: group 0 on lines 0 and 1, group 1 on line 2.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rx_messages``
     - ``rx_pipeline``
     - ``rx_loopback``
   * - buffer
     - 3 pages, one fragment a page
     - 5 pages of 2 units
     - 6 pages, one fragment a page, a general pool of 1
   * - largest frame
     - 2 fragments (2 pages)
     - 3 fragments, 5 units (3 pages)
     - 2 fragments (2 pages), 2 frames a group
   * - reserve R
     - 2
     - 3
     - 5, the largest frame and a page a line
   * - SN range
     - 8, at most 3 fragments of a group in flight
     - 16, at most 5 fragments of a group in flight
     - 8, at most 3 fragments of a group in flight
   * - descriptor FIFO
     - 2 per line
     - 2 per line
     - 2 per line, frame queue of 2
   * - checker
     - check (one step), replay update, two checked stages, release
     - tag pass unit by unit, replay update, checked stages p and c, release
     - check and replay update (one step), two checked stages, release
   * - faults
     - any two of: loss, duplicate on either line, forged data, a replayed
       copy of an accepted frame, a core reset with a new key, a frame
       aborted by the far end
     - one traffic scenario each: normal, SN 7 lost, SN 7 duplicated, SN 7
       late behind the next frame, frame 0 forged with frame 1 reusing its
       PN, frame 0 aborted after its second fragment; a core reset in any
       cycle, the loss timer in any cycle of a lossy scenario,
       ``host_rx_tready`` at random
     - the far end holds the owner group's line once, the loss timer after
       that, and aborts one frame; no loss on the lines

Both buffers are smaller than two largest frames. The checks are: every page
counted in exactly one place (free count against the page table, no page
consumed or read while free), data (released units equal to the units sent,
per frame, read from the pages), order (a group's frames released in sequence
order, none twice, no forged frame, no PN at or below the highest accepted),
one group at a time on the reserve, and liveness (from every state the model
can still reach the end of its traffic with every frame released or dropped).
Without faults every frame must be released. The loss timer fires only after
a fault, so a frame stalled on lossless lines shows as a liveness failure.

``rx_loopback`` keeps the page, data, order and liveness checks (every frame
released unless a frame was lost). Its reserve owner leaves with its frame, as
in the RTL, so a dropped owner frame can leave reserve pages in use while
another frame owns the reserve. For that it checks, instead of one group at a
time on the reserve, that a group other than the owner's holds no more
reserve pages than it has lines (the fragments that were in progress when its
owner frame was dropped), and that the owner frame's next fragment always
finds a free page. Deadlock detection reports a state in which no rule is
enabled, so a stall in this model shows as a deadlock.

Counterexamples and fixes
-------------------------

Each protocol switch named below is kept in the model, true in the specified
protocol, so that the counterexample can be reproduced by setting it false in
a scratch copy. The pipeline counterexamples were found with an SN range of 8,
which was then widened to 16 to meet the rule of twice the fragments in flight
plus one. The state counts below are those of the runs that found them.

Reserve shared by two groups (``rx_messages``, ``OWNER_UNTIL_PAGES_FREE``).
The reserve owner was released when its frame left the buffer. A duplicate of
fragment E that also took a reserve page, or an owner fragment still queued
when the owner frame was dropped by the loss timer, kept a reserve page after
that. Group 1 then claimed the reserve while group 0's page was in use. The
owner is now kept until no reserve page is in use. The first run found it
after 9,183,076 states (254 s, with a larger model), the switch alone after
44,454 states (2 s)::

    invariant "reserve pages belong to the owner" failed

Bench test: group 0 on lines 0 and 1, buffer filled to the reserve by a
stalled group 1 frame. Send fragment E of the next group-0 frame twice on line
0, stop line 1 past the loss timer, then send group 1's remaining fragments.
Expected: the group-0 frame is dropped and counted lost, the copy is counted
stale, group 1's frame is released, and ``line_rx_ready`` never stays low.

Reserve claimed twice in one cycle (``rx_pipeline``, ``SERIAL_CLAIM``). Every
line's page decision was made on the state at the start of the cycle, so line
1 (group 0, SN = E) and line 2 (group 1, SN = E) both took reserve pages in the
same cycle with no owner yet. Claims are now made in line order, and a lower
line's claim is seen by the higher lines. Found after 2,393 states::

    invariant "one group on the reserve" failed

Bench test: fill the buffer to the reserve, then present the due fragment of
a two-line group on line 1 and of a one-line group on line 2 in the same
cycle. Expected: line 1 proceeds, line 2 stays not ready until line 1's frame
has been released.

Fragment split across a skipped page (``rx_pipeline``). The rule that only the
owner frame writes into a reserve page was first applied at every byte. A
fragment that began on a reserve page of a dropped owner then moved to a new
page in its middle, and the discard walked into the empty rest of the first
page. The rule now applies at the first byte of a fragment only. Found after
19,357 states::

    read of undefined value in page[p].data[o].frame within rule "clock"

Bench test: a frame of group 1 dropped by the loss timer while its second
fragment is being received on a reserve page, followed by the rest of the
fragments. Expected: the fragments are discarded as stale, and a following burst of
eight 1,600-byte frames, one per group, is received without loss.

Empty tail page holding the reserve (``rx_pipeline``, ``FREE_IDLE_TAIL``). A
page was kept while it was its line's tail page, even with no bytes in use.
After the reserve owner left, its last page stayed as line 0's empty tail, so
the reserve stayed owned. Line 0's next fragment (group 0 in SYNC after a
timer drop) could use neither that page nor a new one, and the model could
never finish. A page is now freed as soon as its count is 0. Found after
163,029 states (136 s)::

    liveness property "every frame completes or is dropped" violated

Bench test: after a core reset, line 0 carries the owner frame's last
fragment into a half page, the frame is released, the next frame's start is
lost, and its remaining fragment arrives on line 0. Expected: that fragment is
discarded as stale while waiting for a start, and ready stays high.

Discard freeing held bytes (``rx_pipeline``, ``FREE_BY_COUNT``). With the
baseline rule, a discarded fragment freed the oldest bytes of its line. In the
late-arrival scenario, line 1 carried the start of frame 1 and then the late
SN 7 of frame 0. SN 7 was discarded as stale and freed frame 1's page, which
was then consumed again when frame 1 was dropped. Pages are now freed by use
counts. Found after 12,850 states::

    Assertion failed: consumed a free page

Bench test: on a two-line group, send frame k's start fragment on line 1 and
then a fragment of frame k - 1 (late) on the same line, with frame k's other
fragments on line 0. Expected: the late fragment is counted stale, frame k is
released with the right payload.

Replay update overtaken (``rx_messages``, ``REPLAY_BEFORE_NEXT``). With the
next frame's check allowed before the replay response, the packet-number
store received a request while its answer to the previous one was pending,
and the checker got a response for a frame it no longer held. Found after
221,692 states (7 s)::

    Assertion failed: replay response not expected

Bench test: the replay run's copy of a frame sent right behind its original,
with ``host_rx_tready`` low so that the original waits for release. Expected:
the copy is dropped and counted in ``RX_REPLAY_DROPS``.

Checked stages
--------------

The RTL now parks each frame, with its verdict, in checked stage p after its
tag pass. The frame moves on to c and the release takes it from there, so the
tag pass can run up to two frames ahead of the release. Both models were
brought to this structure. Before the change neither model matched the RTL
exactly. The pipeline model already let the tag pass take the next frame
while a passed frame waited for the release (one stage, not the direct
handoff of the RTL of the time). Both models consumed a failed or dropped
frame at the end of its tag pass, while the RTL has always passed such a
frame on to the release, which reads it without output. In both models every
frame now leaves the tag pass with its verdict and keeps its pages until the
release consumes it.

The message model holds the stages as an ordered pair that the release takes
from the older end. The pipeline model uses the park, move and handoff
conditions of the RTL, and its release consumes a failed frame in the cycle
that it takes the frame over. Invariants added:

.. list-table::
   :header-rows: 1

   * - Model
     - Invariant
     - Checks
   * - both
     - checked frames leave in tag-pass order
     - passed frames of a group in the release, the checked stages and the
       finished tag pass have rising PNs, oldest first
   * - ``rx_messages``
     - reserve pages in the checker belong to the owner group
     - every frame in the checker that holds a reserve page belongs to the
       valid reserve owner's group
   * - ``rx_pipeline``
     - frames in the checker keep their pages
     - every unit of a frame in the tag pass or a checked stage is on a page
       in use, with its own data
   * - ``rx_pipeline``
     - reserve pages of checked frames count for the owner
     - every reserve page under a checked frame's bytes has a valid owner of
       the frame's group

The page and reserve counts of the message model (``held_pages``,
``reserve_in_use``) now count the frames in the checked stages.

.. list-table::
   :header-rows: 1

   * - Model
     - States before
     - Time before
     - States after
     - Time after
   * - ``rx_messages``
     - 3,566,943
     - 166 s
     - 6,259,284
     - 338 s
   * - ``rx_pipeline``
     - 190,176
     - 127 s
     - 326,415
     - 262 s

Both runs end with::

    Status:

            No error found.

``rx_messages`` now runs past five minutes, so the time limit in
``murphi/Makefile`` was raised from 300 s to 1,200 s. No bound was reduced.

Scratch copies with one invariant added, run on one thread, showed that the
new states are reached. Both checked stages hold a frame after 1,700,187
states of ``rx_messages``. In ``rx_pipeline`` both hold a frame while the
release is busy after 290,339 states, and a failed frame waits behind another
checked frame after 16,533 states. With ``REPLAY_BEFORE_NEXT``
false, the message model with the stages still fails as recorded above, after
2,020,152 states (149 s)::

    Assertion failed: replay response not expected

Switches that found nothing
---------------------------

These switch runs were repeated on the models with the checked stages, two
at a time on 2 threads each, with the time limit of 1,200 s.

.. list-table::
   :header-rows: 1

   * - Model, switch set false
     - Result
     - Before the stages
     - Note
   * - ``rx_messages``, ``RESERVE_ONE_COPY``
     - no error, 6,815,304 states, 367 s
     - no error, 3,991,870 states, 199 s
     - the owner rule above already covers the copy; kept for full size, see
       the unit document
   * - ``rx_pipeline``, ``RESERVE_PAGE_PRIVATE``
     - no error, 327,053 states, 271 s
     - no error, 198,630 states, 135 s
     - no scenario shares an owner page with a frame that then needs the
       reserve; kept on the reasoning in the unit document
   * - ``rx_messages``, ``STALE_AT_ARRIVAL``
     - no error, 6,296,836 states, 311 s
     - no error, 3,612,580 states, 169 s
     - late copies only delay their line; kept to save pages
   * - ``rx_messages``, ``RESERVE_NEXT_ONLY``
     - no error, 10,904,813 states, 596 s
     - no error, 5,857,699 states, 296 s
     - with two-fragment frames the window rule rarely admits a younger
       fragment; kept on the reasoning in the unit document
   * - ``rx_pipeline``, ``RESERVE_NEXT_ONLY``
     - no error, 711,670 states, 584 s
     - not finished in 300 s
     - no fault in the fixed traffic; kept on the reasoning in the unit
       document

Loss timer and the looped-back far end
--------------------------------------

In release 1.1 the loss timer of a group stands still while a member line
waited for a page in the cycle before, or a head of the group waits for a
record or a frame queue entry. A far end that loops the transmit path back to
the receive lines can hold the reserve owner frame's bytes behind the line of
another group, and that line waits for a page because no more than R pages
are free. In release 1.2 only the wait of the line that carries fragment E
stops the timer (the interface, RX path)::

    held_back[g] = |(mask[g] & ((page_waited & entitled) | take_wait))

``rx_loopback`` has the far end hold the line of the owner group while its
frame is assembling and a frame of another group holds pages, and send on it
again once a frame of another group has left the buffer. Its constants select
the rule: ``TIMER_STOPS_FOR_E_ONLY`` true is release 1.2's and false release
1.1's, ``TIMER_RUNS_WHILE_OWNER_BUILDS`` true is the first rule tried for
release 1.2 (no page wait stops the timer while the owner frame assembles),
and ``OWNER_EMPTY_FRAME_COUNTS`` true is the third (the owner's frame counts
for the timer before it holds a fragment). At release 1.2, ``make -C murphi
model`` ran release 1.2's rule as ``rx_loopback``, which had to pass, and
release 1.1's, which had to end in a deadlock, and a separate target ran the
third rule. These runs are from that time:

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Result
   * - ``rx_loopback_1_1``
     - release 1.1
     - deadlock, as required (1,064 to 1,588 states, the first deadlock a
       thread reaches)
   * - ``rx_loopback``
     - release 1.2
     - **deadlock after 1,835 states, the trace below: fails**
   * - ``rx_loopback_empty_owner``
     - candidate
     - pass, 105,562 states, 3 s, liveness proved
   * - scratch copy
     - first rule tried
     - pass, 57,874 states (dropped for its losses where the far end holds
       nothing back, see the plan, RX reorder and hold)

With release 1.1's rule the verifier reports::

    The following is the error trace for the error:

            deadlock

The trace of the run at 0b7501c, shortened to the changes that matter (R = 5,
6 pages, frames of two fragments of one page each):

.. list-table::
   :header-rows: 1

   * - Step
     - Event
     - Free
     - State after it
   * - 1
     - the far end sends group 0's frame 0 (SN 6 start, SN 7 end) on line 1,
       the start of its frame 1 (SN 0) on line 0, and group 1's SN 3 (start)
       and SN 4 (end) on line 2
     - 6
     - both groups assembling, E = 6 and E = 3
   * - 2
     - SN 3 starts on line 2 and takes a general page
     - 5
     -
   * - 3
     - SN 6 starts on line 1 with 5 free, is fragment E and takes a reserve
       page
     - 4
     - group 0 owns the reserve, its frame holds no fragment yet
   * - 4
     - SN 3 ends and is taken
     - 4
     - group 1's frame holds SN 3, E = 4
   * - 5
     - the far end holds line 1, in the middle of SN 6
     - 4
     - SN 7 waits behind it until a frame of group 1 has left

In the last state no rule is enabled. SN 4 on line 2 needs a page, but only 4
pages are free and group 1 is not the owner, so line 2 waits and group 1's
timer stands still. SN 0 on line 0 waits as well, since it is not fragment E.
Group 0 has neither a frame with a fragment nor a queued fragment, so its
timer does not run. The far end waits for group 1's frame, which waits for a
page.

Release 1.2's rule deadlocks on the same trace. SN 4 is group 1's fragment E,
so its wait still stops group 1's timer, and group 0's timer still does not
run, because its frame is empty. This is the case of design review row 38,
which the review also met in the RX unit bench, and the bench test
``owner_empty`` reproduces it. The candidate rule lets group 0's timer run on
the empty owner frame: the group loses SN 6, goes to SYNC, gives the reserve
back, and SN 4 takes a page. The first rule tried passes because group 1's
timer runs while group 0's frame assembles.

Three rules were tried for release 1.2: the first (no page wait stops a timer
while the owner frame assembles) lost frames where the far end held nothing
back; the second (only fragment E's page wait stops it) is release 1.2's and
deadlocks here; the third, the candidate, deadlocks with a pool of two pages
(below) and needs new cells. Release 1.2 kept the second, with the stall
open in its sign-off pending list, and release 1.3 builds a fourth (below).

Sizes and rules
---------------

Scratch copies of ``rx_loopback.m`` with one size changed, the far end
holding the owner's line, were run on 2 threads with a limit of 600 s. The
pool is the number of pages above R.

.. list-table::
   :header-rows: 1

   * - Frames a group
     - Pool
     - Release 1.2
     - Candidate
   * - 2
     - 1
     - deadlock, 671 states
     - pass, 105,562 states, 4 s
   * - 2
     - 2
     - deadlock, 13,946 states
     - deadlock, 158,782 states (invariant, 177,490 states, on one thread)
   * - 3
     - 1
     - deadlock, 1,361 states
     - pass, 838,253 states, 36 s
   * - 3
     - 2
     - deadlock, 4,824 states
     - deadlock, 246,976 states

With a pool of two pages the candidate fails in another way. On one thread
the verifier reports the invariant "reserve pages outside the owner group"
after 177,490 states: group 1 owned the reserve with a frame that completed
and waits in the frame queue on a reserve page, its next start fragment
took a reserve page and made it the owner again with an empty frame, and the
candidate's timer dropped that empty frame while the fragment was still being
received. The owner left at once, as the RTL does for an empty frame, and two
reserve pages stayed with a group that no longer owned the reserve. A first
run on two threads reported a deadlock in a similar state; seven later runs
on two threads (at ``37da3c1``) all ended in the same invariant, between
39,657 and 193,664 states, and the deadlock was not seen again.

The RTL keeps no reserve flag on a page, only the free count against R, so
the invariant itself has no counterpart there. What it stands for does: with
the candidate, each owner dropped with an empty frame leaves the pages of its
fragment in progress under R, and empty owners of different groups can add
up. With the invariant replaced by one on the free count ("the next owner
finds its frame": with no owner, at most one page a line under R), the
candidate fails when two pages a line are not allowed (1,915 states, two
frames, a pool of two) and holds with two.

A fourth rule, the candidate with a roll-back, closes this in the model. When
the timer drops the owner's empty frame, the group's fragment E in progress
is rolled back: its page returns at once and its remaining bytes are thrown
away as they arrive, as the line writer does for a stale copy. In the RTL
this is one more term in each group's timer restart (owner valid, not held,
of this group) and ``passed`` set on the group's entitled line in the cycle of
the owner's release, an estimated 35 to 45 cells from reading
``rx_reseq.sv`` and no new flop. It was not written in RTL or simulated, and
is not part of release 1.2, since it needs new cells (an all-layer ECO) and
a new sign-off of the changed layout. Release 1.3 builds it (see Release
1.3: the owner with an empty frame). ``HOLD_ANY_LINE`` lets the far end hold
any line behind another group's frame, not only the owner's. Runs at
``37da3c1`` plus the Makefile targets, 2 threads, 14 min 5 s for these and
the candidate and release 1.1 runs:

.. list-table::
   :header-rows: 1

   * - Far end holds
     - Frames a group
     - Pool
     - States
     - Time
     - Result
   * - the owner's line
     - 2
     - 1
     - 82,203
     - 2 s
     - pass, liveness proved
   * - the owner's line
     - 2
     - 2
     - 396,104
     - 15 s
     - pass
   * - the owner's line
     - 3
     - 1
     - 619,467
     - 23 s
     - pass
   * - the owner's line
     - 3
     - 2
     - 3,294,080
     - 146 s
     - pass
   * - any line
     - 2
     - 1
     - 221,714
     - 8 s
     - pass
   * - any line
     - 2
     - 2
     - 882,237
     - 37 s
     - pass
   * - any line
     - 3
     - 1
     - 1,118,436
     - 45 s
     - pass
   * - any line
     - 3
     - 2
     - 5,756,821
     - 273 s
     - pass

With the far end on any line, release 1.2's rule deadlocks after 1,200 states
and release 1.1's after 1,401. The new model code was seen to fail on bad
inputs: the roll-back without giving the page back breaks "every page in one
place" (841 states), and the free count invariant without its allowance
fails (865 states). Larger sizes (three lines a group, a pool of three) were
not run. The runs of the first rule tried, alone and
with the page waits of fragment E only, at these and larger sizes are kept in
the table below from the runs at ``0b7501c``, where that rule deadlocked in
most rows and the combination passed in every row that finished. The
combination keeps the first rule's losses where the far end holds nothing
back.

.. list-table::
   :header-rows: 1

   * - Far end holds
     - Frames a group
     - Pool
     - First rule tried
     - With the page waits of E only
   * - the owner's line
     - 2
     - 1
     - pass, 57,874 states
     - pass, 57,874 states
   * - the owner's line
     - 2
     - 2
     - deadlock, 221,340 states
     - pass, 435,181 states
   * - the owner's line
     - 3
     - 1
     - deadlock, 115,059 states
     - pass, 503,915 states
   * - the owner's line
     - 3
     - 2
     - deadlock, 413,372 states
     - pass, 3,686,040 states, 115 s
   * - any line
     - 2
     - 1
     - deadlock, 96,369 states
     - pass, 224,853 states
   * - any line
     - 3
     - 3
     - deadlock, 2,065,817 states
     - not finished, liveness open at 600 s

The model's own checks were each seen to fail on a changed copy (4 threads),
and both make checks on a wrong input: with the rules swapped, the release 1.2
run passed and the release 1.1 run found no deadlock, and make failed on
both, as it does now on ``rx_loopback`` with release 1.2's rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Found after
   * - every page in one place
     - a fragment takes no page
     - 7 states
   * - reserve pages outside the owner group
     - bound one page lower
     - 2,756 states
   * - the owner frame finds a page
     - R of the largest frame only
     - 47,903 states
   * - frame lost without a loss
     - a timer drop not marked as a loss
     - 10,862 states
   * - released bytes differ from a sent frame
     - end fragments marked with the next frame, and the check not comparing
       them
     - 1,646 states
   * - frame released out of order or twice
     - every fragment marked frame 0
     - 13,511 states
   * - sequence range covers the fragments in flight
     - up to 5 fragments of a group in flight
     - 34 states
   * - buffer drains (liveness)
     - release 1.1's rule with deadlock detection off
     - violated, after all 57,874 states

At release 1.2 a separate target ran the model with three frames a group
and failed while release 1.2's rule deadlocked there.

Release 1.3: the owner with an empty frame
------------------------------------------

The RTL of release 1.3 has the fourth rule. A group's loss timer also runs
while the group owns the reserve with a frame that is not held, and the drop
of that frame while it is empty marks the group's entitled line passed, so
that the line writer rolls fragment E back and returns its pages. The
constants ``OWNER_EMPTY_FRAME_COUNTS`` and ``EMPTY_OWNER_DROP_ROLLS_BACK``
are now true in ``rx_loopback.m``, so ``make -C murphi model`` runs this rule
as ``rx_loopback``. The run that must deadlock is now release 1.2's rule
(``rx_loopback_1_2``, the two constants false), whose trace ends with group 0
owning the reserve and the far end holding line 0::

    The following is the error trace for the error:

            deadlock
    ...
    Rule "far end holds the owner's line", l: 0 fired.

``make -C murphi sizes`` runs the rule at the other sizes of the table above.
The runs of release 1.2's and 1.1's rules at those sizes, the third rule's
target and the three-frame target are no longer in the Makefile. Runs of the
release 1.3 models, 2 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Far end holds
     - Frames a group
     - Pool
     - States
     - Time
     - Result
   * - ``rx_loopback``
     - the owner's line
     - 2
     - 1
     - 82,203
     - 3 s
     - pass, liveness proved
   * - ``rx_loopback_2_2``
     - the owner's line
     - 2
     - 2
     - 396,104
     - 15 s
     - pass, liveness proved
   * - ``rx_loopback_3_1``
     - the owner's line
     - 3
     - 1
     - 619,467
     - 22 s
     - pass, liveness proved
   * - ``rx_loopback_3_2``
     - the owner's line
     - 3
     - 2
     - 3,294,080
     - 130 s
     - pass, liveness proved
   * - ``rx_loopback_any_2_1``
     - any line
     - 2
     - 1
     - 221,714
     - 7 s
     - pass, liveness proved
   * - ``rx_loopback_any_2_2``
     - any line
     - 2
     - 2
     - 882,237
     - 33 s
     - pass, liveness proved
   * - ``rx_loopback_any_3_1``
     - any line
     - 3
     - 1
     - 1,118,436
     - 45 s
     - pass, liveness proved
   * - ``rx_loopback_any_3_2``
     - any line
     - 3
     - 2
     - 5,756,821
     - 256 s
     - pass, liveness proved

``make -C murphi sizes`` took 11 min 4 s with generation and compilation. The
figures equal those of the fourth rule at ``37da3c1`` above, as they must,
since only the defaults of the constants changed. They are from before the far
end's abort, and the runs with it follow in the next section. The RX unit test
``owner_empty`` is the bench test of the trace:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - ``rx_loopback``, the owner's line, two frames, a pool of one
     - deadlock, 686 states
     - pass, 82,203 states
   * - ``owner_empty`` (bound 9,096 cycles, ``RX_LOSS_TIMER`` of 5,000)
     - stall of 39,488 cycles, nothing lost
     - stall of 4,501 cycles, one frame lost, 26 fragments stale

The model leaves the roll-back's delay out: in the RTL the walker returns the
pages a few cycles after the drop, where the model returns them in the same
step. Larger sizes (three lines a group, a pool of three) were not run.

Release 1.3: a start that closes a frame
----------------------------------------

In release 1.3 a start fragment with SN = E that finds the frame in assembly
not empty closes that frame as dropped and is the first fragment of the next
frame, and the group stays assembling. In release 1.2 the start was dropped
with the frame and the group went to SYNC. The three models had release 1.2's
take, but none could reach it. Their far ends sent every end fragment, and a
lost end fragment leaves a gap in the SNs, so the start behind it is ahead of
E. A far end that aborts a frame on a fragment boundary, as the block's own
TX does, sends the case on lossless lines. Each model now has the new take
and a far end that aborts a frame after its start fragment:

.. list-table::
   :header-rows: 1

   * - Model
     - Abort
     - Owner when its frame is closed by a start
   * - ``rx_messages``
     - any frame but the last, once the group assembles, within the budget
       of two faults
     - passes to the new frame (``OWNER_PASSES_TO_NEXT_FRAME``)
   * - ``rx_pipeline``
     - scenario 5: group 0's frame 0 ends after SN 15, frame 1 is SN 0 and 1
     - passes to the new frame (``OWNER_PASSES_TO_NEXT_FRAME``)
   * - ``rx_loopback``
     - at most one frame (``ABORTS``), any but the last
     - held with the dropped frame until its release, as in the RTL

An abort is no loss. It does not let the loss timer run and does not excuse a
missing frame, so the frame behind the aborted one must be released. The
message model aborts only once the group assembles, because at start-up in
SYNC the end of the next frame can be discarded before its start arrives,
which loses that frame as any start-up can. Scenario 5 sends SN 14 and 15 on
one line for the same reason.

Owner passed to the new frame (``rx_messages`` and ``rx_pipeline``,
``OWNER_PASSES_TO_NEXT_FRAME``). While the owner frame assembles, the start is
fragment E and can take a reserve page as a fragment of the owner frame. With
the owner left on the dropped frame, known by its start SN, that page kept the
owner after the dropped frame had gone, and no fragment of the new frame could
take a reserve page. The owner now passes to the new frame at the take. In the
full models a fault or a core reset is always left to end such a stall, by the
loss timer, so it was found in scratch copies with the abort as the only
event: the message model without line faults and core resets and with both
groups assembling from the start, the pipeline model with scenario 5 alone and
no core reset.

.. list-table::
   :header-rows: 1

   * - Scratch copy
     - Switch true
     - Switch false
   * - ``rx_messages``, aborts only
     - no error, 14,510 states, 1 s
     - liveness "buffer drains" violated, 12,171 states
   * - ``rx_pipeline``, scenario 5 without a core reset
     - no error, 3,018 states, 5 s
     - liveness "every frame completes or is dropped" violated, 2,604 states

The pipeline trace ends in this state. Group 0's frame 0 holds SN 14 on a
general page and SN 15 on a reserve page, and owns the reserve (group 0, start
SN 14). SN 0 has closed it, and it waits in checked stage c as a failed frame.
Frame 1 holds SN 0 on a reserve page, with E = 1, and group 1's SN 0 waits in
line 2's FIFO on a general page. One page is free. Once frame 0 is consumed,
three pages are free, which is R. SN 1 of group 0 is not a fragment of the
owner frame, SN 1 of group 1 is not of the owner group, and SN 0's reserve
page keeps the owner, so neither line can take a page::

    liveness property "every frame completes or is dropped" violated

The message model stalls in the same way. A second run of its scratch copy
with deadlock detection set to ``stuttering`` gave the whole trace (14 steps):
group 0's SN 6 takes a general page, the far end aborts frame 0, SN 7 takes a
reserve page as fragment E of the owner frame (group 0, start SN 6) and
closes it, and the dropped frame is released. Two pages are free, which is R,
SN 7 keeps the owner, and neither group 0's SN 0 nor group 1's SN 3 may take
a page::

    The following is the error trace for the error:

            deadlock

The loopback model has the owner of the RTL, which leaves with its frame. A
start that closes the owner frame holds the owner until the dropped frame's
release, and the new frame claims the reserve afresh. A scratch copy with an
assertion against a start on a reserve page closing the owner frame failed
after 2,720 states, so the model reaches the case in which the new frame's
first page comes from the owner's reserve. Its checks (reserve pages outside
the owner group, the owner frame finds a page, every page in one place,
liveness) hold with it.

Fragment records are in none of the models. In the RTL the start's record
can come from the owner's record reserve, 26 - c for an owner of c
fragments. A frame without its end fragment holds at most 25 fragments,
since a 26th fragment that is not an end passes 1,626 bytes (each has at
least 64), so that reserve holds at least one record when a start closes the
frame. When the dropped frame is released, its c records return and at least
25 are free, the most that the new frame can still take, and while no group
owns the reserve the other groups take records only above 26.

The runs of ``make -C murphi model`` are in Final runs above. ``make -C
murphi sizes`` runs the loopback model with the abort at the other sizes, 2
threads. Before is the release 1.3 run without the abort (Release 1.3: the
owner with an empty frame).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Result after
   * - ``rx_messages``
     - 6,259,284 states, 404 s
     - 6,621,166 states, 374 s
     - pass, liveness proved
   * - ``rx_pipeline``
     - 326,415 states, 257 s
     - 373,214 states, 297 s
     - pass, liveness proved
   * - ``rx_loopback``
     - 82,203 states, 3 s
     - 212,987 states, 6 s
     - pass, liveness proved
   * - ``rx_loopback_1_2``
     - deadlock, 686 states
     - deadlock, 923 states
     - the expected deadlock
   * - ``rx_loopback_2_2``
     - 396,104 states, 15 s
     - 907,578 states, 35 s
     - pass, liveness proved
   * - ``rx_loopback_3_1``
     - 619,467 states, 22 s
     - 2,419,864 states, 94 s
     - pass, liveness proved
   * - ``rx_loopback_3_2``
     - 3,294,080 states, 130 s
     - 12,669,260 states, 583 s
     - pass, liveness proved
   * - ``rx_loopback_any_2_1``
     - 221,714 states, 7 s
     - 558,575 states, 21 s
     - pass, liveness proved
   * - ``rx_loopback_any_2_2``
     - 882,237 states, 33 s
     - 2,024,675 states, 78 s
     - pass, liveness proved
   * - ``rx_loopback_any_3_1``
     - 1,118,436 states, 45 s
     - 4,737,973 states, 202 s
     - pass, liveness proved
   * - ``rx_loopback_any_3_2``
     - 5,756,821 states, 256 s
     - 22,893,220 states, 1,037 s
     - pass, liveness proved

With three frames a group either of the first two can be aborted, so the
three-frame runs grew about four times. ``rx_loopback_3_2`` came within 17 s
of the old limit of 600 s, and ``rx_loopback_any_3_2`` was expected near
1,400 s, so the limit of the loopback variants in ``murphi/Makefile`` was
raised to 2,400 s. ``make -C murphi sizes`` took 37 min 40 s with generation
and compilation. It ran with the limit of 1,200 s up to
``rx_loopback_any_3_2``, and was stopped and started again with 2,400 s as
that run began.

The RTL's owner at a start that closes a frame
----------------------------------------------

The RTL does not pass the owner on. The start is taken as an early start
(``rx_reseq.sv`` line 504) with a take and a close (lines 565 to 570), and
the closed frame enters the frame queue with the owner mark
``x_owner_mine`` (lines 474 and 669). The close sets ``owner_held`` with the
group unchanged (``rx_buffer.sv`` lines 306 and 307). While the owner is
held no line may take a reserve page (``rx_buffer.sv`` line 124), the page
reserve is the whole 46 and the record reserve the whole 26 (``rx_reseq.sv``
lines 450, 451 and 476), and no claim is made (line 477). The owner leaves
when the release ends on the marked frame (``rx_check.sv`` line 779,
``rx_buffer.sv`` lines 302 and 303), whatever pages the new frame holds under
the reserve, and the next reserve page or record claim sets a new owner of
any group (``rx_buffer.sv`` lines 309 to 316).

``OWNER_HELD_TO_RELEASE`` true in ``rx_messages.m`` and ``rx_pipeline.m``
gives this handover, with ``OWNER_PASSES_TO_NEXT_FRAME`` false. The rest of
the protocol's owner rule is kept, so the owner of a frame that completes or
is dropped by the timer still stays until no reserve page is in use.
``RESERVE_OWNER_CHECKED`` false leaves out the checks that every reserve page
in use has an owner of its group, which the RTL has no flag for, and
``ABORTS_ONLY`` true makes the abort the only event (no line fault, replay or
core reset, both groups assembling from the start), so that no loss timer
can end a stall. With ``ABORTS_ONLY`` the message model gives the figures of
the scratch copies above (14,510 states with the owner passed on, liveness
violated after 12,171 without), and so does the pipeline model (3,018 and
2,604). ``make -C murphi owner-held`` runs the six variants, 2 threads each:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``rx_messages_owner_held``
     - 74,089
     - 2 s
     - invariant "reserve pages belong to the owner" failed, as required
   * - ``rx_messages_owner_held_rtl``
     - 6,606,834
     - 280 s
     - pass, liveness proved
   * - ``rx_messages_owner_held_aborts``
     - 14,774
     - 1 s
     - **liveness "buffer drains" violated: fails**
   * - ``rx_pipeline_owner_held``
     - 143,226
     - 29 s
     - invariant "one group on the reserve" failed, as required
   * - ``rx_pipeline_owner_held_rtl``
     - 371,302
     - 303 s
     - pass, liveness proved
   * - ``rx_pipeline_owner_held_aborts``
     - 2,830
     - 3 s
     - pass, liveness proved

The target took 6 min 50 s and fails on ``rx_messages_owner_held_aborts``.
The two runs with the reserve checks must fail, because the start keeps its
reserve page after the owner has left. The shortest trace (one thread,
12 steps): group 0's SN 6 takes a general page, the far end aborts frame 0,
SN 7 arrives with 2 pages free (R) and takes a reserve page as fragment E,
which makes group 0 the owner with start SN 6, SN 7 closes frame 0, and the
release of frame 0 frees its page and ends the owner while SN 7 is still on
a reserve page. The pipeline model fails in the same way in scenario 5 (12
cycles, SN 0 on a reserve page of line 1 when frame 0 is consumed).

The message model stalls with the abort as the only event. The shortest
trace (stuttering deadlock detection, one thread, 19 steps): group 1's SN 3
takes a reserve page with 2 free and owns the reserve, the far end aborts
group 1's frame 0, and its SN 4 takes the last page as fragment E and closes
it. The release of frame 0 frees one page and ends the owner. Group 0's SN 6
then finds 1 page free and no owner, takes it and owns the reserve. Its end
SN 7 needs a page and none is free, group 1's SN 5 may not take one, group
0's SN 0 waits on a general page ahead of E, and no rule is enabled.

This stall is the model's and not the RTL's. The model's R is the largest
frame (2 pages) with nothing for a page left under the reserve by a departed
owner, while the RTL's R of 46 keeps 8 pages for them. With one more page in
R and in the buffer, the same run stalls in a second way that the RTL does
not have: group 0's frame completes and is released on a reserve page, and
the protocol's owner then stays on group 0 for as long as group 1's start
holds its reserve page, so neither group may take a page. In the RTL that
owner leaves with its frame. Scratch copies with ``ABORTS_ONLY``, the held
owner and the reserve checks left out:

.. list-table::
   :header-rows: 1

   * - R, pages
     - Owner leaves
     - Result
   * - 2, 3
     - once no reserve page is in use
     - liveness violated, 14,774 states
   * - 3, 4
     - once no reserve page is in use
     - liveness violated, 15,328 states
   * - 2, 3
     - with its frame, as in the RTL
     - liveness violated, 14,741 states
   * - 3, 4
     - with its frame, as in the RTL
     - pass, 15,237 states
   * - 3, 4
     - owner passed on (release 1.3 protocol)
     - pass, 16,078 states

The models do not show that the RTL's 8 pages are enough. In the RTL the
start is fragment E on the entitled line and can take up to two new pages
of 60 bytes, besides the page that it shares with the last fragment of the
dropped frame on its line, and the other member lines keep one page each.
With 38 pages counted for a group without a frame in assembly,
``next_pages`` is capped at 46, so these pages are covered only if they come
to 8 at most. The case was then run at the ports as ``make start-reserve`` (bench part
``rx_start_reserve``, outside the twelve runs; probe
``tb/probe/reserve_probe.sv`` for the free pages). Group 1 owns the reserve,
the far end aborts its frame after a fragment that ends at word 7, 13, 14 or
15 of its page, and an 89-byte start with SN = E follows on that line. In
seven settings the buffer is filled by group 0's complete frames held with
``host_rx_tready`` low, in three by unfinished frames of groups 0, 2 and 3
(``RX_LOSS_TIMER`` 20,000). All ten pass: every frame released intact,
``RX_INVALID_DROPS`` 1, no lost, stale or bad fragment, the longest stall
after the host's release 988 to 1,770 cycles (bound 9,096) and 1,617 to
4,905 cycles (bound 24,096). In the three tight settings the held owner left
with 35 or 36 pages free and the new owner took the reserve at 34, with
about 28 pages still needed, where the need the documents give is 36. So the
8 tail pages are not shown to suffice in the worst case: that needs the
aborted group on five or more lines and a new frame of many short fragments
that round badly on every line, which was not built.

Not checked
-----------

The models leave out what the unit document lists for each. In particular
bank conflicts between the two read passes, the one-page-a-cycle consumption
of dropped fragments, the release pass of a failed frame (one cycle in
``rx_pipeline``), ``LINE_CFG`` flushes, key installs under traffic and
fragment records are not modelled, and the reserve size R = 33 is derived,
not model-checked: the models use their own R, the bound of their largest
frame. ``rx_loopback`` uses a fixed R as well, not the reserve of the RTL that
shrinks while the owner frame assembles. The models' frames have two or three
fragments, so the 26-fragment and 1,626-byte limits are never reached, also
not by a start that closes a frame. In ``rx_messages`` and ``rx_pipeline`` a
stall on lossless lines shows in liveness only where no fault or core reset
is left to end it through the loss timer.
