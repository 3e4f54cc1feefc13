Murphi runs of the RX protocol
==============================

Both models of the RX resequencing, hold and replay protocol were checked with
rumur 2025.02.02 (Debian package), the verifier compiled with
``-std=c11 -O2 -mcx16`` and run on 2 threads with deadlock detection set to
``stuck``. ``make -C murphi model`` runs both. The protocol they check is
given in the RX protocol unit document, and every change below is in it.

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
     - 6,259,284
     - 28,712,666
     - 338 s
     - no error, liveness proved
   * - ``rx_pipeline``
     - 326,415
     - 12,535,204
     - 262 s
     - no error, liveness proved

These are the models with the two checked stages of ``rx_check`` (see Checked
stages below). ``make -C murphi model`` took 11 min 43 s in all, generation
and compilation included, on a machine that other jobs shared (load average
about 11 on 15 cores).

Size checked
------------

Both models have two groups: group 0 on lines 0 and 1, group 1 on line 2.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rx_messages``
     - ``rx_pipeline``
   * - buffer
     - 3 pages, one fragment a page
     - 5 pages of 2 units
   * - largest frame
     - 2 fragments (2 pages)
     - 3 fragments, 5 units (3 pages)
   * - reserve R
     - 2
     - 3
   * - SN range
     - 8, at most 3 fragments of a group in flight
     - 16, at most 5 fragments of a group in flight
   * - descriptor FIFO
     - 2 per line
     - 2 per line
   * - checker
     - check (one step), replay update, two checked stages, release
     - tag pass unit by unit, replay update, checked stages p and c, release
   * - faults
     - any two of: loss, duplicate on either line, forged data, a replayed
       copy of an accepted frame, a core reset with a new key
     - one traffic scenario each: normal, SN 7 lost, SN 7 duplicated, SN 7
       late behind the next frame, frame 0 forged with frame 1 reusing its PN;
       a core reset in any cycle, the loss timer in any cycle of a lossy
       scenario, ``host_rx_tready`` at random

Both buffers are smaller than two largest frames. The checks are: every page
counted in exactly one place (free count against the page table, no page
consumed or read while free), data (released units equal to the units sent,
per frame, read from the pages), order (a group's frames released in sequence
order, none twice, no forged frame, no PN at or below the highest accepted),
one group at a time on the reserve, and liveness (from every state the model
can still reach the end of its traffic with every frame released or dropped).
Without faults every frame must be released. The loss timer fires only after
a fault, so a frame stalled on lossless lines shows as a liveness failure.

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

Not checked
-----------

The models leave out what the unit document lists for each. In particular
bank conflicts between the two read passes, the one-page-a-cycle consumption
of dropped fragments, the release pass of a failed frame (one cycle in
``rx_pipeline``), ``LINE_CFG`` flushes and key installs under traffic are not
modelled, and the reserve size R = 33 is derived, not model-checked: the
models use their own R, the bound of their largest frame.
