RX resequencing, hold and replay protocol
=========================================

The receive side keeps every good fragment in the reorder and hold buffer
until its frame has been checked. ``rx_buffer`` stores fragment data in pages
as it arrives, ``rx_reseq`` puts each group's fragments back into sequence
order and forms frames, and ``rx_check`` checks the header, the tag and the
packet number of each complete frame and then decrypts and releases it, or
drops it. The behaviour at the ports and registers is given in the interface
specification (sections RX path, and Buffer pages and ready). This document
gives the rules inside the units that the RTL must follow. Each rule marked
(model) was forced by a Murphi counterexample, recorded with its bench test in
the run record of the models.

Buffer organization
-------------------

The buffer is four two-port macros ``rb0`` to ``rb3`` (512 x 32, port A
writes, port B reads), 8 KB in all. It is divided into 128 pages of 64 bytes
(16 words). Page p lies in bank p mod 4 at word address {p[6:2], word[3:0]}.
The wrapper captures
read data at the macro pins, so a read issued in cycle c is usable in cycle
c + 2.

.. list-table:: Tables in flops
   :header-rows: 1

   * - Table
     - Entries
     - Content
   * - link table
     - 128
     - next page of the chain (7 bits)
   * - free list
     - 128
     - free pages, with a count of free pages
   * - page use count
     - 128
     - bytes written to the page and not yet consumed (0 to 64), and the page's
       line (3 bits)
   * - reserve page mark
     - 128
     - the page was taken from the reserve
   * - line write pointer
     - 8
     - tail page and byte offset of each line
   * - descriptor FIFO
     - 8 per line
     - SN[13:0], start, end, length (7 bits), start page and offset (13 bits),
       state
   * - fragment records
     - 256
     - start page and offset, length, of each taken fragment, in frame order
   * - frame queue
     - 16
     - group, first and last fragment record, drop flag
   * - reserve owner
     - 1
     - valid, group, owner frame's start SN

Writing fragments
-----------------

Each line that is a member of an enabled group packs the payload bytes of its
good fragments into its own chain of pages, in arrival order. The two-byte
fragment header and the TC-CRC are not stored. A line takes a new page when
its next byte does not fit in its tail page. A fragment's descriptor is
written to the line's descriptor FIFO at the end of the fragment, when its
TC-CRC has been checked. A fragment whose TC-CRC or codeword is bad is
removed: its stored bytes are consumed at once (see Freeing pages) and it is
counted in ``RX_BAD_FRAGMENTS``. A fragment with both the start and the end
bit set is bad, because a secure frame never fits in one fragment, and so is
a fragment without the end bit that carries fewer than 64 bytes, because F is
at least 64. A taken fragment then has at least 64 bytes, or it ends a frame
whose earlier fragments hold at least 64, so at most 128 + 126 taken
fragments fit in the buffer and the 256 fragment records never run out.

A fragment whose group is assembling and whose SN is stale against the
group's expected SN E (1 <= (E - SN) mod 2^14 < 2^13) when its header has
arrived is not stored. Its bytes are accepted and dropped and it is counted in
``RX_STALE_FRAGMENTS``. This keeps late copies out of the buffer. Without it a
late copy waits for a general page and holds its line low until pages are
freed, which delays the fragments behind it but does not block them (the
message model found no fault with the rule turned off).

``line_rx_ready[n]`` is low only while line n's next byte needs a page that
the line may not take, or while its descriptor FIFO is full. A line in no
enabled group keeps ready high and drops its bytes, counted per fragment in
``RX_FOREIGN_FRAGMENTS``.

Page reserve
~~~~~~~~~~~~

Of the free pages, R = 33 are held back as a reserve. A line may take a page
from the general pool only while more than R pages are free. It may take a
reserve page (any free page while R or fewer are free) only for the fragment
that its group needs next: the group is assembling, the fragment's SN equals
E, and no other copy of fragment E is stored or being received. The reserve is
sized for one copy of each fragment of a frame, so a second copy must not draw
on it. The first reserve page taken makes that fragment's frame the reserve
owner, recorded as its group and the SN of its start fragment. While the reserve has an owner,
only fragments of the owner frame may take reserve pages. The reserve has no
owner again once no page marked as a reserve page is in use.

Only SN = E qualifies, not any SN of the frame in assembly, because a line
can't tell from an SN ahead of E whether it belongs to the frame in assembly
or to a younger one. The message model found no fault with a window of a whole
frame from E, but its frames have only two fragments, and the pipeline model
(up to three fragments) found none in its fixed traffic. Once the buffer is
down to the reserve, the owner frame's fragments therefore arrive one at a
time, which is slow but always completes.
Younger frames can take only general pages, so they can never lock out the
frame that is due next.

The owner is kept until its last reserve page is free, not only until its
frame has left. (model) A duplicate of fragment E, or a fragment of the owner
frame still queued when that frame was dropped, keeps a reserve page after
the frame has gone. Releasing the owner at that point let a frame of the other
group take reserve pages while these were still in use, so two frames shared
a reserve sized for one.

When a start fragment closes the owner frame (Resequencing, step 2), the frame
that it begins becomes the owner, recorded with the start's SN. (model) The
start can hold a reserve page already, since as fragment E it was eligible
while the owner frame assembled. With the owner left on the dropped frame,
that page kept the owner in place, no fragment of the new frame could take a
reserve page, and both protocol models stalled on lossless lines when the
abort was the only event.

Pages are handed out in line order within a cycle, and a reserve claim by a
lower-numbered line is seen by the higher-numbered lines in the same cycle.
(model) Deciding every line's claim on the state at the start of the cycle let
line 1 (group 0) and line 2 (group 1) both take the unowned reserve in one
cycle.

When a fragment of a frame other than the owner starts while its line's tail
page is a reserve page, it starts on a new page, and the rest of the reserve
page stays empty. This is decided only at the first byte of a fragment, and a
fragment always continues on its current page until the page is full. A
younger fragment written into the owner's last page would keep that reserve
page in use after the owner has left, so the next frame of the group could not
take reserve pages until its own first fragment was consumed. The pipeline
model found no fault with this rule turned off, but its traffic never makes
such a younger frame need the reserve, so the rule is kept. (model) Skipping
to a new page in the middle of a fragment broke the rule that a fragment's
bytes are contiguous along the chain, and the model read an empty slot when
the fragment was discarded.

R is the most pages that a frame can need. A secure frame has at most 1,626
bytes and its group up to 8 member lines. A line that receives b bytes of the
frame needs at most ceil(b/64) new pages, so the frame needs at most
floor((1626 + 8 x 63)/64) = 33. The bound is reached at F = 65: 25 fragments of
65 bytes and one of 1 byte, dealt 3, 3, 3, 3, 3, 3, 3 and 4 plus the last,
take 7 x 4 + 5 = 33 pages.

Because pages are taken as data arrives, every line can receive at once while
more than R pages are free. The general pool is 95 pages, room for about 95
fragments of 64 bytes in flight over the eight lines.

Resequencing
------------

Each group has its expected SN E and is either in SYNC (waiting for a start
fragment) or ASSEMBLING. A reset, a loss, a drop of the frame in assembly and
a ``LINE_CFG`` write to a member line put the group in SYNC. After a reset E
is 0. The resequencer looks at the head descriptor of each member line, at
most one decision a group a cycle:

1. In ASSEMBLING, a head with 1 <= (E - SN) mod 2^14 < 2^13 is stale. It is
   discarded and counted.
2. In ASSEMBLING, a head with SN = E is taken into the frame in assembly and E
   advances. A taken end fragment completes the frame, which is queued for the
   checker, and the group stays in ASSEMBLING. A start fragment that finds the
   frame not empty closes that frame as dropped, counted in
   ``RX_INVALID_DROPS`` by the checker, and is the first fragment of the next
   frame in the same step. The group stays in ASSEMBLING. A non-start that
   finds the frame empty is dropped, and the group goes to SYNC.
3. In ASSEMBLING, when every member line has a head and none has SN = E, or
   the loss timer expires, fragment E is lost. It is counted in
   ``RX_LOST_FRAGMENTS``, the frame in assembly (if it has any fragment) is
   dropped and the group goes to SYNC.
4. In SYNC, heads that are not start fragments are discarded and counted as
   stale. When a start head is present, E is taken from the start head with
   the least (SN - E) mod 2^14 and the group goes to ASSEMBLING. The stale rule
   does not apply in SYNC, since E has no meaning after a reset.

The loss timer of a group counts cycles in which the group has a frame in
assembly or a queued fragment and no head is taken or discarded. The reserve
owner's frame counts as a frame in assembly from the time it becomes the
owner until it completes or is dropped, also while it holds no fragment. The
timer restarts at every take or discard and expires after ``RX_LOSS_TIMER``
cycles.

When the owner's frame is dropped while it holds no fragment, the copy of
fragment E that is being received on a reserve page is rolled back. Its pages
return at once, and its remaining bytes are dropped and counted stale. (model)
Without the roll-back, each owner dropped in this way left the pages of its
fragment in progress below the reserve, and with a pool of two pages the
loopback model found reserve pages in use by a group that no longer owned
the reserve.

A far end that aborts a frame on a fragment boundary sends no end fragment,
and the next frame follows at the next SN. Only the aborted frame is lost.

A taken fragment leaves the descriptor FIFO and becomes a fragment record of
its frame, in SN order. Taken fragments must leave the FIFO, since a one-line
group would otherwise fill its FIFO with the frame in assembly and never reach
the frame's end.

Checking and release
--------------------

Complete frames, and dropped frames that still hold data, enter the frame
queue in the order in which they complete or are dropped. ``rx_check`` takes
them one at a time, so a group's frames are checked in SN order.

1. Header. The first fragment's first 10 bytes give AN, group and PN. The frame
   is dropped (``RX_INVALID_DROPS``) if its length is outside 90 to 1,626
   bytes, its group field differs from the group of its lines, PN is 0, or
   association {g, 1, AN} is not valid. From the header check to the end of
   the release the frame holds its bit of ``rx_assoc_busy``, so a key install
   on that association waits for it.
2. Tag pass. The whole frame is read from the buffer and hashed (header block,
   ciphertext blocks, length block) and the tag mask E(K, J0) is applied. A
   frame whose tag differs is dropped (``RX_TAG_FAILS``).
3. Replay update. At a tag match one read-modify-write of the association's
   highest accepted PN is made: if PN is greater it becomes the new highest and
   the frame passes, otherwise it is dropped (``RX_REPLAY_DROPS``). The next
   frame's tag pass starts only after this response, so the next frame of the
   group is always compared with an updated value.
4. Release pass. The frame is read again, decrypted with keystream blocks from
   counter 2 onward and sent on ``host_rx`` whole, and its bytes are consumed
   as they are read.

A full frame queue stalls the resequencer. This can't deadlock, because the
checker empties the queue without needing pages. At most four frames are in
``rx_check`` at once: one in release, two checked and waiting in order for
the release to end, and the next one in its header check, tag pass or replay
update, or waiting for a checked stage to empty. Every frame leaves the tag
pass with its verdict, also a frame marked drop in the frame queue and a frame
that fails a check. It keeps its pages while it waits in the checked stages,
and the release consumes its bytes in turn, sending only those of a frame that
passed. The reserve pages of a checked frame thus stay in use, and keep the
reserve owner, until its release.

Freeing pages
-------------

A page returns to the free list as soon as its use count is 0, also when it is
its line's tail page. The line's next fragment then starts on a new page.
(model) Keeping an empty tail page for the line's next fragment held a reserve
page, and so the reserve owner, for as long as the line stayed idle. The next
fragment on that line could not take the page (it belonged to the old owner)
and could not take another (the group was in SYNC), and the model deadlocked
with one fragment left to send.

Every byte is consumed exactly once: by the release pass, by a drop, by a
discard of its fragment, or by the removal of a bad fragment. Consuming a
fragment walks its pages from its start page through the link table and
subtracts its bytes from each page's count, one page a cycle. (model) Freeing
by counts replaces freeing from the head of each line's chain, because a
discarded or dropped fragment can lie behind data that is still held on the
same line (a frame waiting for its tag pass).

Flush and reset
---------------

A ``LINE_CFG`` write to line n consumes every fragment in line n's descriptor
FIFO and any fragment it is receiving, restarts the line's write pointer on a
new page, and drops the frame in assembly of the group that line n belonged
to. Frames already in the frame queue keep their data.

A core reset clears every table: all pages are free, every FIFO, record and
queue is empty, every group is in SYNC with E = 0, and the reserve has no
owner. The buffer contents are kept but never read before they are written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - several lines need a page in one cycle
     - pages are handed out in line order, lowest first, one per line per
       cycle, and each request sees the free count and the reserve owner as
       left by the lower lines
   * - a page take and a page free in one cycle
     - the free is counted after the take
   * - resequencer discard or flush and a write to the same line
     - the write goes on at the line's write pointer; consuming walks the
       fragment's own pages only
   * - tag pass of the next frame and release of the current one
     - both read the buffer, the release first; each is stalled for a cycle
       when the other holds the bank
   * - replay update of frame k and tag pass of frame k + 1
     - frame k + 1's tag pass starts after frame k's replay response

Model checking
--------------

Two Murphi models check the protocol at reduced size: ``rx_messages`` models
the messages between the line writers, the resequencer, the checker and the
packet-number store, and ``rx_pipeline`` models ``rx_buffer``, ``rx_reseq``
and ``rx_check`` (tag pass, replay update, the two checked stages and the
release) cycle by cycle with their tables. ``make -C murphi model`` runs them
with rumur, together with the third model below. Both use two groups (group 0
on lines 0 and 1, group 1 on line 2), a buffer smaller than two largest frames
and a reserve of one largest frame.
They check that every page is in exactly one place, that released data equal
the data sent, that a group's frames are released in order, none twice and
none with a PN at or below the highest accepted, that passed frames wait in
the checker in tag-pass order, that a frame in the checker keeps its pages
until the release consumes them, that one group at a time uses the reserve,
and that from every state every frame can still be released or dropped. On
lossless lines every frame must be released. Sizes, results and
counterexamples are in the run record.

In both models every frame leaves the tag pass with its verdict for the
checked stages, and the release takes it from the older stage. The message
model holds the two stages as an ordered pair of entries. Its move from the
first stage to the second has no step of its own, because in the RTL that move
waits for nothing but the release. The pipeline model parks, moves and hands
over frames between p and c on the conditions of the RTL.

The message model treats a fragment as one page and each unit's step as
atomic. It leaves out bytes within pages and page sharing, the duration of the
tag pass (header check and tag pass are one step), key installs other than the
one that follows a core reset, ``LINE_CFG`` flushes, bad TC-CRC fragments
(a lost fragment stands for them), foreign lines, and frames of more than two
fragments. Its far end may abort a frame after the start fragment, within
the fault budget, once the group assembles. The abort is no loss, so the
frame behind it must still be released.

The pipeline model runs fixed traffic in six scenarios, one of which aborts a
frame after its second fragment, with one core reset in any cycle, the loss
timer in any cycle of a lossy scenario and ``host_rx_tready`` at random. It
leaves out bank conflicts between the tag pass and the release (each reads
one unit a cycle without stalls), the macro read latency, the header check,
bad TC-CRC fragments, ``LINE_CFG`` flushes and key installs. It consumes a
dropped or discarded fragment within one cycle instead of one page a cycle,
and the release consumes a failed frame in the cycle that it takes the frame
over instead of reading it through.

A third model, ``rx_loopback``, checks the loss timer of the RTL, which
stands still while the buffer holds its group back (RX path, section
Resequencer), against a far end that loops the transmit path back. Its
constants select the rule. By default the model has the rule of the RTL: only
the page wait of fragment E stops the timer (``TIMER_STOPS_FOR_E_ONLY``), the
owner's frame counts before it holds a fragment
(``OWNER_EMPTY_FRAME_COUNTS``), and the drop of that empty frame rolls back
fragment E (``EMPTY_OWNER_DROP_ROLLS_BACK``). ``make -C murphi model`` runs
it, and also requires the deadlock with release 1.2's rule, which has neither
of the last two. ``make -C murphi sizes`` runs the rule with three frames a
group, a pool of two pages, and a far end that holds any line. The model
follows the message model, one fragment a page, with these rules of the RTL
in place of the protocol's:

- A fragment takes its page at its first byte and enters its line's FIFO at
  its end.
- The reserve owner leaves with its frame, or at once when its group drops an
  empty frame. The reserve holds the largest frame and a page a line for the
  fragments that a dropped owner frame leaves in progress.
- In SYNC a non-start head is kept while another head of the group is a start.

The far end holds the line of the owner group once, while the owner frame
assembles and a frame of another group holds pages, and sends on it again when
a frame of another group has left the buffer. It holds no other line, loses
nothing, aborts at most one frame after its start fragment and deals each
group's fragments over its lines in any order. The timer value is abstracted.
Once the far end has held a line, a group's timer may expire in any state in
which it runs, is not held back and no head of the group can be taken or
discarded. Both groups start assembling, as on a link that has run before, and
the start-up in SYNC is left to the message model. Fragment records are not
modelled (a take waits only for a frame queue entry), the reserve is fixed
instead of shrinking while the owner frame assembles, and the checker is one
step followed by the two checked stages and the release. Instead of one group
at a time on the reserve, the model checks that a group other than the owner's
holds no more reserve pages than it has lines and that the owner frame's next
fragment always finds a free page. Two frames of two fragments a group, a
general pool of one page and one hold are the smallest size at which the pool
runs out. At that size release 1.2's rule deadlocks on an owner whose frame
holds no fragment yet and whose line the far end stops. The run record of the
models has the traces and the sizes tried.

The runs of ``make -C murphi model`` recorded in the run record of the
models, each on 2 threads, found no error in ``rx_messages`` (6,621,166
states, 374 s), ``rx_pipeline`` (373,214 states, 297 s) and ``rx_loopback``
(212,987 states, 6 s), and proved liveness. With release 1.2's rule the
loopback model deadlocks, as required.
