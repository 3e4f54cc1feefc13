RX path
=======

``rx_path`` (instance ``u_rx``) takes the 64/65-octet codewords of the eight
receive lines, keeps the payload of every good fragment in the reorder and hold
buffer, puts each group's fragments back into sequence order, checks each
complete frame's header, tag and packet number, and sends the decrypted frames
on ``host_rx``. All of it runs in ``clk_core``. Besides the fragment data, the
buffer macros hold the page links, each line's fragment queue and the fragment
records, so that the flops carry only the state that decides something in the
current cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``rx_lines``
     - eight ``rx_deframer``: codeword sync, fragment header, TC-CRC, a two-byte
       input queue behind the registered ``line_rx_ready``
   * - ``rx_buffer``
     - eight ``rx_line_writer``, page grant and reserve, free list, the bank
       write port, the free walker, bank read arbitration, two
       ``rx_read_channel``, macros ``u_rb0`` to ``u_rb3`` (``sram_rb``)
   * - ``rx_line_writer``
     - word packing, page requests, link and descriptor writes, roll-back of a
       bad fragment, the line's descriptor ring pointers
   * - ``rx_read_channel``
     - reads one frame through its fragment records and page links as words;
       the release channel also has the pages freed behind it
   * - ``rx_reseq``
     - resequencing of the eight groups, one action a cycle, loss timers,
       record allocation and the frame queue
   * - ``rx_first_free``
     - lowest free fragment record
   * - ``rx_check``
     - header check, tag pass, replay update, release pass, keystream and
       GHASH requests, ``host_rx`` output register
   * - ``rx_beat_pack``
     - packs words and partial words into 4-byte beats aligned to the payload
   * - ``rx_event_merge``
     - turns the events of several lines in one cycle into one pulse a cycle
       on each bit of ``rx_events``

Interfaces
----------

The port list is that of ``u_rx`` in ``rtl/shendi_bef.sv``. Every request is a
valid/ready transfer, and no valid depends on the ready of the same interface.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Ports
     - Behaviour
   * - ``line_rx_*``
     - ``line_rx_ready`` is a register, 0 in reset. A line in no enabled group
       keeps it high. A member line drops it while its deframer's two-byte
       queue is full, which happens while the writer waits for a page, a write
       slot or room in the line's descriptor ring.
   * - ``host_rx_*``
     - driven straight from an output register with one spare entry behind it,
       so that the port sees only flops and ``host_rx_tready`` loads only
       registers. ``host_rx_tvalid`` is 0 in reset and may fall between the
       beats of a frame.
   * - ``cfg_line_member``, ``cfg_line_group``, ``cfg_line_cfg_wr``
     - registered on entry. A change of a line's membership or group, or a
       ``LINE_CFG`` write, marks the groups that the line leaves and joins,
       whose frames in assembly are then dropped.
   * - ``cfg_assoc_valid``
     - read at the header check of each frame
   * - ``cfg_rx_loss_timer``
     - loaded into a group's loss timer at each restart
   * - ``rx_events``
     - one-cycle pulses, at most one a bit a cycle. Line events (bad, stale,
       foreign) leave two cycles after the event, the others one cycle after.
       Events of several lines in one cycle wait in a small counter for each
       bit and leave one a cycle.
   * - ``rx_assoc_busy``
     - bit a is high from the cycle of a frame's header check to the end of
       its release, and while a keystream job of the frame is outstanding
   * - ``rx_job_*``, ``rx_ks_*``
     - at most three jobs are outstanding: the tag mask of the frame in its tag
       pass and two payload blocks of the frame in release, which has room for
       both results. The tag mask passes through a register before it is
       folded into the tag, and payload blocks go straight into the two
       entries of the release.
   * - ``rx_setup_*``
     - one request for each frame that passes the header check
   * - ``rx_gh_*``
     - one init (H) for each frame, then the header, ciphertext and length
       blocks. The next block is offered as soon as it is collected; the
       multiplier takes it at the last step of the multiply in progress.
       ``rx_gh_acc`` is read once every requested multiply has signalled
       ``rx_gh_done``.
   * - ``rx_replay_*``
     - one request at a tag match. The next frame's tag pass starts after the
       response.
   * - ``mb_*``, ``rb_bist_qa``, ``rb_bist_qb``
     - passed to the BIST inputs of bank b as ``mb_men[2b]`` (port A) and
       ``mb_men[2b+1]`` (port B). ``rb_bist_qb`` is the banks' ``rd_q``.

Deframer
--------

A line's byte enters a two-byte queue in the cycle in which ``line_rx_valid``
and ``line_rx_ready`` are high, and is parsed from the queue's head.
``line_rx_ready`` is registered as "the spare entry will be free", so a byte
accepted while the parser is held always has a place. The deframer counts 65
bytes a codeword. Octet 0 is the sync octet (0F data, F0 control). In a data
codeword all 64 octets belong to the fragment in progress. In a control
codeword octet 1 of a fragment in progress must be 90 + k, and the fragment
ends after k more octets. Where no fragment is in progress, idle octets (00)
are passed over and S (50) starts a fragment, which then runs to octet 64.

The fragment in progress ends bad on a sync octet other than 0F or F0, a
control octet other than 90 + k at octet 1 of a control codeword, or S inside a
fragment, and the rest of the codeword is skipped. A data codeword without a
fragment in progress and an unknown octet where no fragment is in progress are
skipped without an event. The TC-CRC runs over every fragment byte, and a good
fragment leaves the residue 1D0F and has 1 to 89 payload bytes.

A flush (a ``LINE_CFG`` write) keeps the input queue and the codeword count.
The fragment in progress ends without an event, and its remaining octets are
parsed but give no events, so that a fragment starting behind it in the same
codeword is received.

The deframer hands the writer one event for each byte at most, and holds the
byte while the writer does not take it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Content
   * - header
     - fragment byte 0 (SN bits 13:6), then byte 1 (SN bits 5:0, start, end)
   * - data
     - every later fragment byte, the two TC-CRC bytes included
   * - data and end
     - the last fragment byte and the good flag
   * - end
     - the good flag, when the fragment ends without a byte in that cycle
       (an error, or the end at octet 1 with k = 0)

Buffer organization
-------------------

The buffer is four two-port macros of 512 x 32, 8 KB in all, as 128 pages of
64 bytes (16 words). Page p lies in bank p mod 4 at word address {p[6:2],
word[3:0]}. Byte i of a word is in bits 8i+7 to 8i.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pages
     - Use
   * - 0 to 115
     - data. Words 0 to 14 hold fragment bytes, word 15 the link to the next
       page of the line's chain, or of the free list.
   * - 116 to 119
     - fragment records 64 to 127: record r is word r[5:2] of page
       116 + r[1:0]
   * - 120 to 123
     - the descriptor rings: line n has eight slots at words {n[2], slot} of
       page 120 + n[1:0]
   * - 124 to 127
     - fragment records 0 to 63: record r is word r[5:2] of page 124 + r[1:0]

Each line packs its good fragments into its own chain of data pages. A
fragment starts at a word boundary, and its payload and its two TC-CRC bytes
follow back to back, so a fragment of L payload bytes takes ceil((L + 2)/4)
words. A fragment's descriptor (SN, start, end, length, start page) enters the
line's ring when the fragment ends good; its start word follows from the one
before it, since the fragments of a line are contiguous. A fragment record
(next record, line, start page and word, length) is written when the
resequencer takes the fragment into a frame. The state kept in flops:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Table
     - Size
     - Content
   * - line write state
     - 8 x 98
     - write pointer, three packed bytes, the fragment in progress (SN,
       flags, length, pages taken), commit pointer, ring slots and the head's
       start word
   * - free pages
     - 36
     - pages never used since reset (from ``fresh`` up) and a list of freed
       pages chained through their link words, with its head, the head's
       successor and a count
   * - free walker
     - 8 x 14 + 30
     - each line's free pointer (a page) and its count of fragments held by
       frames, and the walker's job
   * - group state
     - 8 x 64
     - SYNC flag, E, frame in assembly (count, length, first record, next
       record), loss timer, pending drop
   * - line flags
     - 8 x 10
     - head ahead of E, head equal to E, start head, head read, take waiting,
       page waited, entitled, passed, visited, waiting for the record reserve
   * - record map
     - 128 + 8
     - free records and their count
   * - frame queue
     - 2 x 29
     - group, first record, count, length, reserve and drop flags
   * - reserve owner
     - 5 + 64
     - valid, group, held, and for the owner frame its count and length, the
       two sums and quotients of the table under Page reserve, the page and
       record limits, and the cycles it has been owner

Line writer
-----------

The writer takes one event a cycle when its whole action can be done in that
cycle. The terms that decide this come from registers and the write slot, and
the event kind selects among them last, so that the deframer's loop stays
short. A header is taken at any time; a fragment may end only when its ring
has a free slot, and a ring holds eight descriptors, so a line can run eight
fragments ahead of its group's E.

A header chooses how the fragment is handled. A line in no enabled group drops
it (counted foreign). A fragment with both start and end set is dropped and
counted bad. Every other fragment is stored. A stored fragment that the
resequencer finds stale while it is received (another copy has been taken) is
rolled back and its remaining bytes are dropped; it is counted stale if it ends
good. Fragment E of a reserve owner whose empty frame is dropped is rolled
back in the same way (see Far ends that hold fragments back).

A byte that needs a new page waits for it. The page grant goes to one line a
cycle, picked a cycle ahead from the lines that may want a page. On a new page
the writer first writes the link word of the page before it. Every fourth byte
makes a word write. Writes go through one register to the banks, one word a
cycle: a record write first, then a freed page's link word, then the lines in
turn, again picked a cycle ahead. A record passes through a register of the
resequencer, so it reaches the write register in the cycle after its take. The last word of a fragment is written even
when the fragment turns out bad. At a good end the descriptor is written into
the ring, and only then does the commit pointer move past the fragment. A bad
end, a 92nd stored byte, a stale copy or a flush restore the write pointer to
the commit pointer and give back the pages that the fragment took (two at
most), which the walker frees.

Page reserve
------------

A line may take a page from the general pool only while more than R pages are
free. It may take a page at any free count for the fragment that its group
needs next: the group is assembling, the SN equals E, the frame holds fewer
than 26 fragments and 1,626 payload bytes, no copy of fragment E waits at a
head of the group, and no other copy of it is entitled. The resequencer
decides this when it visits the line and marks the line entitled until E
moves. The first frame that is picked for a page at a free count of R or less
becomes the reserve owner, and no other frame may do so until the owner has
left the buffer. When the owner frame completes or is dropped it is marked
held, and its frame queue entry carries the reserve flag. The release returns
the reserve when it has consumed that frame. A group that goes to SYNC with an
empty frame in assembly gives the reserve back at once, and the fragment in
progress on its entitled line is rolled back, so that the pages it took come
back as well.

R is 46 while there is no owner or the owner is held. An entitled fragment
joins a frame of at most 25 fragments and 1,625 payload bytes, so the
fragments that may use the reserve carry at most 1,714 payload bytes in 26
fragments, or 461 words with the TC-CRC bytes and the rounding to words. A
line that receives w of these words needs at most ceil(w/15) pages, so the
frame needs at most floor((461 + 8 x 14)/15) = 38 pages. When an owner frame
leaves, the last page of its data on each line stays allocated until the
line's free pointer moves on, 8 pages at most. R = 38 + 8 = 46, and the
general pool is 116 - 46 = 70 pages. The tests ``reserve`` and ``reserve8``
show the second term: at most 2 reserve pages were still held 200 cycles
after their owner left.

While the owner frame is assembling, R shrinks with what it holds and with
what the frames of the other groups may still need. For an owner frame of c
fragments and b payload bytes:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Term
     - Value
     - Reason
   * - need(c, b)
     - floor((floor((1,844 - b - 5c)/4) + 112)/15)
     - pages that the rest of the frame may still take, as for the 38 above
   * - filled(c, b)
     - floor((b + 2c)/60)
     - pages that its taken fragments fill at least, all freed by its release
       but the last one on each line
   * - M
     - the largest need(c', b') among the frames in assembly of the other
       groups that have member lines, 38 for such a group with no frame
     - what the next owner may still take
   * - N
     - min(46, M + 8 + 3)
     - M, the last page of the owner's data on each line, and three cycles
       of lag
   * - R
     - max(need(c, b), N - filled(c, b))
     - the owner can complete, and the next owner finds M pages once this
       frame has left

A general grant keeps the free pages plus the pages of the owner frame at N
or more, and the owner's own grants leave that sum as it is, so the second
term holds whatever the owner has taken. A group with no frame in assembly
counts 38 because its next frame may become the owner. need(0, 0) = 38 and
filled(0, 0) = 0 give R = 46 at the start of a frame, and a full frame of
1,626 bytes in 19 fragments leaves R = 19 or less. With N = 46 this is the
rule of a fixed next frame, and R is never larger than under that rule. A
held frame gives its pages back while the release reads it, so R is 46 again
from the cycle in which the owner is held. The resequencer forms R in four
register stages from the group's count and length (the two divisions by a
constant take one stage each), and uses 46 until the owner has been valid for
four cycles. The lag only keeps more pages back, because need falls and
filled grows while the frame assembles.

M comes from a need stored for each group, one group a cycle in two stages,
and a register for the maximum. A group's stored need is 38 in every cycle in
which its count is 0, so it is never below the need of the group's current
frame. It rises only when a group ends its frame, and R follows three cycles
later, which the 3 in N covers at one grant a cycle.

The fragment records have a reserve of their own. Each group keeps its next
record allocated in advance, so 120 of the 128 records can be taken. A take
may use a record only while more than 26 - c records are free (26 with no
owner or a held one), or for the owner frame, which never needs more than 26
in all. The records of a frame all come back at its release, so the same sum
argument holds without a tail term. A take that waits only for this reserve
asks to become the owner; of the groups that wait, the first after the last
owner gets it.

The reserve lets the owner frame complete as long as its bytes arrive. A far
end can make them wait for lines that the buffer holds back: a TX path looped
back to RX stalls its host stream on one group's frame while the line of
another group waits for a page, and the owner's next fragment sits behind that
stream. The other groups' frames then have to complete from the pool. The 120
records that can be taken hold four frames of 26 fragments in assembly, the
owner's reserve included, with 16 to spare for frames that wait for the
checker. The shrinking reserve gives the pool the pages that the owner frame
has already filled, and M gives it the part of a whole frame that the other
groups' frames no longer need. In the ``backpressure`` stall of the
128-record RTL at seed 2 (an owner of 7 fragments and 448 bytes, frames of 448
to 1,536 bytes in the other groups, 39 pages free), this gives R = 34 instead
of 39, and the two frames that lack one or two pages can complete. That seed
passes with this RTL. A stall remains possible where the owner's own need is
the larger term. In a run at seed 8 with the whole keystream result
registered, an owner of 9 fragments and 576 bytes kept 27 pages with 27 free
while another group's frame waited for its last fragment.

With 64 records the pool held 30 records, fewer than two frames at F = 64,
and this case stalled until the owner group's loss
timer or the far end's ``TX_TIMEOUT`` ended it. Since a line's count of
fragments held by frames can now pass 63, it has 7 bits.

Far ends that hold fragments back
---------------------------------

In release 1.1 such a stall could last for as long as the far end held the
fragment back. The owner frame waited for a fragment that the far end held
behind another group's line, that line waited for a page, and every group
that had a line waiting for a page kept its loss timer still, the owner's
group too where its later fragments waited on its other lines (design review
rows 25, 34 and 35). In the looped-back stalls of the top-level testbench no
line of the owner's group waited, its timer ran, and the stall lasted
``RX_LOSS_TIMER`` cycles, 65,535 at reset, past the far end's line timeout. Two ways out were
open: let the loss timer run on for the groups whose frames keep pages from
the owner, or lend pages to a frame that can complete and give back more than
the owner still needs.

Release 1.2 (ECO 1) takes the first, in the narrowest form that ends the
stall. A wait for a page stops a group's timer only on its entitled line, the
line that receives fragment E. A group whose fragment E the far end holds
back therefore loses it after ``RX_LOSS_TIMER`` cycles, whatever its other
lines wait for, and its frame is dropped and counted in
``RX_LOST_FRAGMENTS``. The owner's group is such a group in the looped-back
case. Its pages, the reserve among them, come back when the release consumes
the dropped frame, and the lines that waited take pages again. A group whose
entitled line waits for a page is not at fault and keeps its frame. The plan
(RX reorder and hold) gives the reasons for this choice and the interface
(RX path) the bound, ``RX_LOSS_TIMER`` + 4,096 cycles from the start of the
stall. Most of the time past ``RX_LOSS_TIMER`` goes to the release, which
reads each dropped frame through before its pages and the reserve come back:
at seed 4 of the patched ``backpressure`` run two frames of 1,216 and 1,280
bytes were dropped, and the first page was granted 737 cycles after the first
expiry.

Release 1.2 left one stall of this kind open (design review row 38). The
owner frame holds no fragment yet, the far end stops the owner's line in the
middle of fragment E, and the lines of the other groups wait for pages below
the reserve. The owner's group then had neither a frame with a fragment nor
a queued fragment, so its timer restarted in every cycle, and the entitled
lines of the other groups kept theirs still. Release 1.3 lets the timer of
the owner's group run while the owner is not held, also before its frame
holds a fragment. Its expiry loses E and sends the group to SYNC, which gives
the reserve back. In that cycle the group's entitled line is marked passed,
and the line writer rolls fragment E back as it does a stale copy. Its pages
come back at once, and its remaining bytes are dropped and counted stale.
Without the roll-back the pages of that fragment would stay in use below the
reserve after the owner has gone, and owners of several groups dropped in
this way could add up (run record "Murphi runs of the RX protocol", section
Sizes and rules). The change adds no flop.

Resequencer
-----------

Each group is in SYNC or assembling, with its expected SN E. A reset puts
every group in SYNC with E = 0. The resequencer works through one line or
group action at a time in five stages: pick, read, wait, capture and execute.
A group with an action in any stage after the pick is passed over, so every
action sees its group's state as the one before it left it.

1. Pick. Group events (a ``LINE_CFG`` drop, a loss) come first, then the lines
   with a queued head or a fragment in progress, from a turn that moves every
   cycle.
2. Read. The head descriptor is read from the line's ring. A read that the
   bank arbitration refuses leaves the head for the next visit.
3. Capture. The head's SN and the SN of the fragment in progress are
   compared with E, and whether a fragment is in progress is kept. The
   frame's count and length after a take are formed.
4. Execute. In SYNC a head that is not a start is discarded and counted stale
   while no other head of the group is a start, and a head not yet read
   counts as a possible start. Of
   the start heads, the one of least (SN - E) mod 2^14 among the heads read
   since the first was found is taken, E becomes SN + 1 and the group
   assembles. Assembling, a stale head is discarded and counted, a head with
   SN = E is taken and E advances, and a head ahead of E is marked. A
   non-start taken into an empty frame drops the frame with it, and the group
   goes to SYNC. A start with SN = E that finds the frame not empty closes
   that frame as a drop, counted invalid by the checker, and is taken as the
   first fragment of the next frame in the same step. A taken end fragment
   completes the frame, which enters the frame queue. A head with SN
   = E that would make the frame's 27th fragment or take it past 1,626 bytes
   is not taken: the frame is dropped, counted invalid by the checker, and
   the group goes to SYNC. The fragment in progress is marked passed when it
   is stale, and entitled as given under Page reserve. Both marks are made
   only when the fragment was already in progress at the capture. Otherwise
   the comparison was made with the SN of the line's previous fragment, and
   a start that began in between would be judged by it.
5. Loss. Assembling, when every member line has a head and each is marked
   ahead, or the loss timer has expired, E is lost and counted, a frame in
   assembly is dropped, and the group goes to SYNC. A ``LINE_CFG`` write, or a
   change of a line's group or membership, drops the frames in assembly of
   the groups that the line leaves and joins (not counted).

A take writes the fragment's record into the slot that its group holds in
advance, with the next free record as its successor, so every record is
written once. Dropped frames that hold records enter the frame queue too, with
the drop flag, so that their bytes are consumed in line order.

The loss timer of a group counts down from ``RX_LOSS_TIMER`` while the group
has a frame in assembly or a queued fragment, or owns the reserve with a
frame that is not held, and restarts at every take, discard or group event. It stands still while the entitled line of the group
(the one that receives fragment E) waited for a page in the cycle before, or a
head of the group waits for a record or a frame queue entry. Expiry is
registered. In release 1.1 a wait for a page on any member line stopped the
timer (see Far ends that hold fragments back).

Freeing pages
-------------

Each line's bytes are consumed in line order, up to its free pointer, a page;
the pages before it in the chain are free. The free walker moves one free
pointer at a time. For each page it leaves it reads the page's link word and
then pushes the page onto the free list, which writes the old list head into
the page's link word.

- The release channel, after reading each fragment, has the walker move the
  line's free pointer to the fragment's last page, and lowers the line's held
  count.
- A line that holds no fragment of a frame has its free pointer moved to the
  start page of its oldest queued fragment, read from its descriptor, or to
  its commit pointer when the ring is empty. This consumes discarded and
  flushed fragments. A take counts a cycle late, and the line is not walked
  until it has. The line is marked settled when the walker picks it. A pop,
  a descriptor write, a flush or the line's first page during the walk clears
  the mark, so a head that is discarded meanwhile is walked again.
- After a roll-back the walker frees the pages that the fragment took, the
  second one through the link word of the first.

New pages come from ``fresh`` while pages remain that were never used, then
from the head of the free list. The link word of a new list head is read
ahead, so that the next page of the list is known before it is needed.

Checker
-------

Frames leave the frame queue in order. The tag-pass stage takes one, parks
it with its verdict in the first of two checked stages, from which it moves
to the second, and the release stage takes it from there, so at most four
frames are in ``rx_check``.

1. Header. A frame with the drop flag goes to the release at once, counted
   invalid if it is overlong or was ended by a start fragment, and silent
   otherwise. Any other frame is read by the tag-pass channel, and beats 0 to
   2 give AN, group and PN. A frame is invalid when its length is outside 90
   to 1,626 bytes, its group field differs from its group, PN is 0, or
   association {g, 1, AN} is not valid; it is read to its end and handed on as
   a drop.
2. Set-up. H and the salt of the association are read, GHASH is loaded with
   H, and the header block (bytes 0 to 9, zero padded) is offered. The job for
   E(K, J0), J0 = salt || PN || 1, is issued.
3. Tag pass. Each block of four beats of ciphertext is offered to GHASH as soon
   as it is complete, while the previous multiply runs. Bytes past the
   ciphertext are zero in the last block; the tag bytes and the tag mask are
   folded into one register by XOR. The length block {80, 8L} follows.
4. Compare. Once every multiply has completed and the mask has arrived, the
   accumulator is compared with the folded tag. A match makes one replay
   request, and its response passes or drops the frame. A mismatch is counted
   as a tag failure.
5. Release. The frame is read again through the release channel. Beats 0 to 2
   and the tag are skipped. Payload beats are XORed with keystream blocks 2,
   3 and on, issued while there is room for their results, and go to
   ``host_rx`` with ``tdest`` = group, ``tkeep`` for the bytes of the last
   beat and ``tlast``. A dropped frame is read without output, which frees
   its pages. At the end the released frame is counted and the reserve is
   returned if the frame owned it.

The tag pass of frame k + 1 runs while frame k is released. Its verdict, with
the group, AN, salt, PN, payload length and buffer position that the release
needs, is parked in the first checked stage (p) as soon as it is free or
being emptied, moves on to the second (c) in the same way, and the release
takes it from c as soon as the release is idle. The tag pass is thus free
for frames k + 2 and k + 3 while frame k is still released. Each stage is a
register set of its own behind its own clock gate. A frame that finds every
stage empty and the release idle starts its release two cycles later than
when the tag pass handed it on directly. The verdict
events (invalid, tag failure, replay) leave when the frame is parked; the
released event and the return of the reserve at the end of the release, as
before. A checked frame that passed keeps its bit of ``rx_assoc_busy`` while
it waits in a checked stage. The stages were added for the sustained rate
(run record "Engine idle cycles of the sustained phase"): with the tag pass
held until the release ended, a long frame after a short one was hashed
while the release had nothing to issue.

Bank ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use in each cycle
   * - macro port A (write)
     - one word in all, from a register: a record, a freed page's link word,
       or a line's word, link word or descriptor. A record takes the port in
       the cycle after its take. The tag pass asks for a record at the
       earliest in the cycle in which it is written, and that read waits.
   * - macro port B (read)
     - one word a bank: the release channel, the tag-pass channel, the
       resequencer's descriptor read, the walker, then the free list's
       read-ahead. A read of the word that port A writes in the same cycle
       waits, because the macro has no collision handling. The data of a read
       presented in cycle c is used in cycle c + 2.

A read channel reads a record, then the fragment's words, following the link
word at each page end. Both channels have an output FIFO of two words and
issue a read while it has room for the reads in flight. ``rx_beat_pack`` puts
two zero bytes ahead of each frame, so that the 10-byte security header ends
on a beat boundary and payload byte 0 is in bits 7:0 of beat 3.

Size and timing
---------------

Synthesis of ``rx_path`` alone, same settings as the block's synthesis script
(slow corner, 1.08 V, 125 C), with 0.25 ns of uncertainty, 5% derate, 2.0 ns
of delay at the ports to other units and the block's own budgets at the line
and host ports (4.25 ns and 3.0 ns). The synthesis sizes every path just to
meet the clock that it is given, so the spare time at 8.5 ns says little, and
the margin is read from the shortest clock that the estimate meets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 128 records
     - This RTL
     - Aim
   * - cells (flat), at 8.5 ns
     - 24,151
     - 24,948
     - 22,000
   * - registers
     - 4,193
     - 4,428
     - 4,000
   * - estimate at 8.5 ns
     - met, 0.006 ns spare
     - met, 0.08 ns spare
     -
   * - estimate at 8.0 ns
     - met, 0.04 ns spare
     - met, 0.07 ns spare
     - met
   * - estimate at 7.5 ns
     - missed by 0.13 ns, on the macro reads
     - missed by 0.15 ns, on the macro reads
     -

The 128-record column is the RTL with the two-word release FIFO and the
shrinking reserve, before the changes below:

- The record of a take goes through a register in the resequencer before the
  write register of port A, and the write port is held for it only in the
  cycle after the take. The path from the execute stage through the take
  decision to the write register was the latest of the estimate at 8.5 ns.
- The tag mask is registered in ``rx_check`` before the 128-bit tag register
  takes it. After placement, the engine's result valid reached the tag
  register's load select and clock gate 1.1 ns late.
- M of the page reserve is formed in registers, and its maximum over the
  groups is a tree of pairs.

The 797 cells and 235 registers added are the record register (36), the tag
mask register (129), M (70 registers, the need of one group a cycle and the
maximum) and their logic. At 8.5 ns the latest paths of the estimate are the
release channel to a list read-ahead register (0.079 ns spare) and the execute
stage to the free record count (0.082 ns). At 7.5 ns only the reads of the
macros into their capture flops in ``sram_rb`` miss (the macro's 6.6 ns
clock-to-data), and every other path meets, the latest (to the keystream job
port) with 0.6 ns to spare.
Each capture flop has a load enable, which the synthesis maps as two gates
(nand2b and nand2, 0.18 ns) between ``B_DOUT`` and ``rd_q``. In the synthesis
of the whole block (``make synth``, with the other units of the current tree)
the estimate meets 8.5 ns with 0.16 ns to spare, and no RX path is among the
20 worst, of which 19 are in the TX path and one in the configuration
registers.

Per module, with the hierarchy kept, for the RTL with the fixed reserve and 64
records (23,976 cells in all):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Module
     - Cells
     - Registers
   * - ``rx_reseq`` (with ``rx_first_free``)
     - 4,693
     - 860
   * - ``rx_check`` with ``rx_beat_pack`` (2)
     - 4,936
     - 1,048
   * - ``rx_line_writer`` (8)
     - 4,869
     - 784
   * - ``rx_deframer`` (8)
     - 3,406
     - 464
   * - ``rx_buffer`` (own logic)
     - 2,881
     - 253
   * - ``rx_read_channel`` (2)
     - 1,311
     - 225
   * - ``sram_rb`` (4), ``rx_event_merge``, ``rx_path``, ``rx_lines``, the 73
       ``clock_gate`` instances
     - 1,880
     - 362

RX rate
-------

Every stored byte costs macro port cycles on both sides. Port A takes one word
a cycle for the four banks together, and port B one word a cycle on each
bank, of which a read channel uses one bank at a time.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Per 4 bytes stored
     - Per fragment
     - Per page
   * - A (write)
     - 1 data word
     - 1 word of rounding at most, 1 descriptor, 1 record
     - 1 link word when taken, 1 when freed
   * - B, tag pass
     - 1 word
     - 1 record
     - 1 link word
   * - B, release
     - 1 word
     - 1 record
     - 1 link word, 1 walker read, 1 list read-ahead
   * - B, resequencer
     -
     - 1 descriptor read a visit of its line while it is a head
     -

A fragment of L payload bytes stores L + 2 bytes in ceil((L + 2)/4) words, 15
words to a page. At L = 89 port A therefore spends about 28 cycles a fragment
(23 words, a descriptor, a record and 3 link words for 1.5 pages), which is
3.2 payload bytes a cycle, and at L = 64 about 21 cycles, 3.0 bytes a cycle.
Each read channel has an output FIFO of two words and gets its data two
cycles after the request, so it reads at most two words every three cycles,
and a record or a link word costs a whole round of three cycles. That is 42
cycles a fragment at L = 89 and 32 at L = 64, 2.0 to 2.1 payload bytes a
cycle. The release also waits at least a cycle after each fragment for the
walker. The tag pass cannot go faster than GHASH, one block every 8 cycles or
2.0 bytes a cycle.

The keystream is the lowest of these ceilings. A frame of n blocks costs the
engine n + 1 blocks, and with both directions loaded RX gets every other
10-cycle slot, one block every 20 cycles or 0.8 bytes a cycle. The release
holds at most two keystream blocks, issued or waiting, which is enough for
that pace because a block comes back 13 cycles after its slot and the release
uses it in 6 cycles. So once frames are in the buffer, the RX path can take
its half of the engine, and the rate that it reaches is set by how fast
frames complete in the buffer.

A byte holds its page from its arrival until the release has read its frame.
With the lines offering more than the engine can take, the pool stays full
of the partial frames of every group, and a frame completes either on pages
freed by a release or on the reserve. A frame of S bytes on a group of l
lines of r bytes a cycle each completes on the reserve in S/(l r) cycles, and
its pages come back over its tag pass and release, T_check, about 3,200 cycles
for S = 1,626 with the unit bench's keystream of one block every 20 cycles
(1,148 cycles of tag pass and 2,042 of release). Eight one-line groups at a
byte every 8 cycles each therefore get at least one 1,626-byte frame every
16,200 cycles (0.10 bytes a cycle, 94 Mb/s), and at most four at a time, 0.40
bytes a cycle (377 Mb/s), which the buffer size sets. The shrinking reserve
lies between the two: the pool grows by up to 27 pages while an owner frame
fills. The 116 data pages hold four maximum frames only at F = 89 on one line
each (about 28 pages a frame); at F = 64 on two lines a frame takes up to 31.

Measured figures at 8.5 ns, with the RTL before this change (the committed
one, with the fixed reserve, 64 records and a one-word release FIFO) and
after, seed 1 unless given:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - ``workload``, ``cycles_per_block`` in the 30,000-cycle window
     - 15.079
     - 10.967
   * - the same, seed 2
     - 12.895
     - 13.952
   * - RX blocks credited in the window, seeds 1 and 2
     - 729.0, 729.0
     - 947.0, 835.0
   * - TX blocks credited in the window, seeds 1 and 2
     - 1,260.6, 1,597.6
     - 1,788.6, 1,315.2
   * - engine blocks to RX and TX, and cycles with the engine idle
     - 729, 1,941, 2,361
     - 949, 1,832, 1,504
   * - cycles with the release running
     - 15,568
     - 19,921
   * - of these, waiting for a word from the buffer
     - 6,860
     - 2,355
   * - of these, waiting for keystream
     - 5,754
     - 13,727
   * - cycles with the tag pass idle for want of a frame
     - 15,279
     - 8,703
   * - cycles with a head waiting for a record or a queue entry
     - 5,763
     - 382
   * - free pages on average
     - 42.5
     - 38.4
   * - RX blocks in the phases of 64, 384 and 1,600 bytes (9,000 cycles)
     - 123, 270, 246.5
     - 201, 347, 373.2
   * - ``rx_eight_groups``, first eight 1,600-byte frames released
     - 78,941 cycles, 153 Mb/s
     - 64,718 cycles, 186 Mb/s
   * - unit test ``reserve``, 39,024 bytes
     - 286,897 cycles, 128 Mb/s
     - 248,886 cycles, 148 Mb/s
   * - ``backpressure``, loopback phase, seeds 1 and 2
     - stalls, stalls
     - passes, passes
   * - ``workload`` with the TX path and testbench of the current tree,
       ``cycles_per_block``, RX and TX blocks in the window
     - 11.241, 719.3, 1,949.6
     - 11.187, 949.8, 1,732.0
   * - the same, seed 2
     -
     - 11.116, 946.0, 1,753.0

The engine and release figures come from a probe bound into a copy of the
top-level testbench. The TX figures move from run to run with the TX path's
own state (both versions of ``workload`` report errors on ``line_tx``), and
the unit bench's figure moves by up to 8% with its random host stalls, so the
RX blocks are the figure to compare. In the window the release now waits for
keystream for most of the time that it runs, but it runs in 66% of the
cycles, and the tag pass finds no complete frame in 29%. RX reaches 947 of
the 1,500 blocks that its half of the engine allows. With the TX path of the
current tree, TX takes the slots that RX leaves, so the block's figure moves
little (11.24 to 11.19 cycles a block against the 10.0 aimed at): the engine
waits in 7.4% of the cycles with a block from neither side, and RX has none
while its release waits for the next frame. What is left on the RX side is
the time that frames take to complete while four groups' partial frames hold
the pool.

The register stages and the rule for M leave the rate where it was.
``workload`` at seeds 1 to 5, with the TX path and testbench A of the
Verification section (B gives the same figures at seeds 1 and 2), for the
128-record RTL, this RTL with N fixed at 46, and this RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 128 records
     - N = 46
     - This RTL
   * - ``cycles_per_block``, seeds 1 to 5
     - 11.187, 11.116, 11.380, 11.164, 11.194
     - 11.271, 11.232, 11.324, 11.018, 11.420
     - 11.288, 11.474, 11.135, 11.321, 11.039
   * - mean ``cycles_per_block``
     - 11.21
     - 11.25
     - 11.25
   * - mean RX blocks in the window
     - 899
     - 883
     - 891
   * - unit test ``reserve``, cycles for 39,024 bytes
     - 248,886
     -
     - 233,708

The figure moves by up to 0.4 cycles a block from seed to seed, more than
between the versions.

Where the protocol description differs
--------------------------------------

The RTL follows the document "RX resequencing, hold and replay protocol" with
these differences.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Point
     - RTL and reason
   * - freeing by page use counts
     - free pointers in line order. The pages of a discarded fragment are
       freed once no fragment of its line is held by a frame. This needs no
       per-page counters, and it cannot free bytes that a held frame still
       reads.
   * - R = 33, with the tail-page rule, empty tail pages freed, and the owner
       kept until its last reserve page is free
     - R = 46: 38 pages for the fragments that may use the reserve (60 data
       bytes a page, word-aligned fragments with their TC-CRC), and 8 for the
       last page of a departed owner on each line, shrinking to max(need,
       N - filled) while the owner frame assembles, N following what the
       other groups' frames may still need. The owner leaves with its
       frame.
   * - 256 fragment records, 16 queue entries, 8 descriptors a line
     - 128 records in the buffer with a reserve of 26 - c for the owner frame
       of c fragments, 2 queue entries, 8 descriptors a line in the buffer. A
       full structure holds the line or the take back; none of them can be
       held by a frame that cannot complete.
   * - several pages a cycle, in line order, a claim seen by the higher lines
     - one page a cycle, picked a cycle ahead, so that two claims never meet
   * - loss timer
     - stands still while the buffer holds the group's fragment E back (in
       release 1.1 while it holds any line of the group back). The timer is
       then no longer a way out of a stall that the buffer alone causes,
       which the reserve must rule out, but it ends one in which a far end
       holds fragment E back. It also runs for the owner's frame before that
       holds a fragment, and the drop of such a frame rolls back fragment E.
   * - least start head in SYNC
     - chosen among the heads read since the first start head was found, and
       a non-start head is kept while a head of the group is a start or not
       yet read
   * - frame past 26 fragments or 1,626 bytes
     - dropped at once and counted invalid
   * - ``LINE_CFG`` write
     - also drops the frame in assembly of the group that the line joins. The
       write pointer stays where it is.
   * - owner passed to the frame that a start fragment begins when it closes
       the owner frame
     - the owner stays with the dropped frame until its release, and the next
       frame then claims the reserve again. The start's pages and record may
       come from the owner's reserve, since the start is fragment E of the
       owner's group.

Verification
------------

``tb/unit/rx/rx_path_tb.sv`` drives ``rx_path`` with stand-ins of its own: a
cipher E(K, X) = X XOR K_a with 13 cycles of latency and one block every 20
cycles, H = K_a, a GHASH multiplier of 8 to 12 cycles that computes the real
GF(2^128) product, a set-up read of 6 cycles and a replay store with one
compare and update a request. The bench builds secure frames, fragments and
codewords itself, sends them at a given byte rate per line, holds
``host_rx_tready`` low at random, and checks every released frame against the
frames expected for its group, in order, and the count of each ``rx_events``
bit. After each test it checks that at most one page a line is still held,
that every fragment record is free and that the reserve has no owner. It
follows the page grants and frees and checks, 200 cycles after every owner
frame has left, that at most 8 of the pages it took from the reserve are still
in use. Reset is low from time 0, without an edge, as at power-up. A
``LINE_CFG`` write is a one-cycle pulse of ``cfg_line_cfg_wr`` driven from one
falling edge to the next, away from the rising edge at which the RX path
samples it.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Test
     - Case
     - Result
   * - basic
     - one line, payload of 64, 100, 1,600 and 77 bytes, host ready 60%
     - pass
   * - codeword
     - bad TC-CRC, bad sync octet, a line in no group, and the losses and
       stale fragments that follow
     - pass
   * - reorder
     - two lines, one starting 3,000 cycles late, uneven dealing
     - pass
   * - stale
     - a late duplicate, a missing fragment (loss by heads ahead), two copies
       of one fragment received at once on two lines
     - pass
   * - timer
     - a missing last fragment and a stopped line (loss by the timer), then
       recovery at the next start
     - pass
   * - tag
     - tag failure, a replay right behind its original, an older PN, an
       invalid association
     - pass
   * - reserve
     - eight one-line groups, three 1,600-byte frames each, F = 89, a byte
       every 8 cycles on every line, host ready 80%
     - pass, 248 reserve pages, at most 2 held after their owner left
   * - reserve8
     - one group on eight lines, sixteen 1,600-byte frames, F = 89, host ready
       12%
     - pass, 15 reserve pages, at most 1 held
   * - owner_stall
     - four one-line groups, 1,600-byte frames on line 0 and 600-byte frames
       on lines 1 to 3, F = 89; the far end stops the owner's line for 40,000
       cycles once the owner frame holds 1,200 bytes. No other line may be
       held for 10,000 cycles or more.
     - pass (the fixed reserve with 64 records held line 1 for 41,252
       cycles)
   * - owner_wait
     - four one-line groups, a 1,600-byte frame each, F = 64; lines 1 to 3
       stop for 3,000 cycles after 1,400 bytes, line 0 starts 1,800 cycles
       late, and the far end stops the owner's line until a frame of another
       group has been released (40,000 cycles at most). The owner must wait
       less than 20,000 cycles.
     - pass, waited 6,080 cycles (with a next frame of 38 pages the owner
       waited 47,222 cycles)
   * - held
     - one line, three 1,600-byte frames at F = 64 with the host not ready
       until 70 of the line's fragments are held by frames
     - pass (a 6-bit count wraps, and the walker frees pages of held frames)
   * - skew
     - four lines, lines 2 and 3 four frames ahead of lines 0 and 1
     - pass
   * - backpressure
     - two groups, host ready 10%
     - pass
   * - flush
     - a ``LINE_CFG`` write of line 1 while group 1 has a frame in assembly,
       which must reach the RX path, then a core reset in mid-traffic
     - pass
   * - bist
     - BIST writes through port A and reads through both ports of the four
       banks, with the core in reset
     - pass

The bench runs in Verilator with the behavioural model of the macro and the
kit's cell models for the clock gate, and one test or all of them are chosen by
a plusarg::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module rx_path_tb \
    --Mdir build/rx/tb -o rx_path_tb rtl/sram_rb.sv rtl/clock_gate.sv \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    rtl/rx_*.sv tb/unit/rx/rx_path_tb.sv
  build/rx/tb/rx_path_tb +test=all

with ``KIT`` = ``$PDK_ROOT/ihp-sg13g2/libs.ref``. On the RTL of release
1.3.3 the full run reports 713 checks passed and none failed in Verilator
(seed 1). ``owner_pair`` fails its end check of free pages in all nine
settings (106 or 107 of 108) when the free walker marks a line settled at the
end of its walk instead of at the pick. ``owner_stall`` fails on the RTL with the fixed reserve and 64 records, ``held`` fails with a 6-bit count of held fragments, and
``owner_wait`` fails when the reserve keeps 38 pages for the next owner
whatever the other frames still need.

The bench of release 1.2 was the patch ``eco/tb.patch`` on a copy of
``tb/``, run on the patched copy of the RTL, and is now part of ``tb/``. Its
far end holds the owner's line until
a line of another group takes bytes again or a frame of another group leaves
the buffer, released or dropped, and each test bounds every stall by
``RX_LOSS_TIMER`` + 4,096 cycles (``RX_LOSS_TIMER`` of 5,000) and checks that
every frame that does not arrive is counted lost:

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 24

   * - Test
     - Stimulus
     - Release 1.2
     - Release 1.3.3
   * - ``owner_wait``
     - as above, in nine settings: lines 1 to 3 stop after 1,200, 1,400 or
       1,600 bytes, line 0 starts 1,000, 1,800 or 2,600 cycles late
     - pass in all nine, the same on release 1.1
     - pass in all nine, longest stall 2,991 cycles
   * - ``owner_pair``
     - the same with each group on two lines, the far end holding only the
       owner's first line, so that its other line waits for a page
     - every stall ends within the bound with one frame lost; the check
       that 108 pages are free at the end fails in all nine settings (106
       or 107), a listed miss; release 1.1 fails the bound in the six
       settings at 1,400 and 1,600 bytes
     - every stall ends within the bound with one frame lost (longest
       3,530 cycles), and all 108 pages are free at the end in all nine
       settings
   * - ``owner_empty``
     - the reserve owner's frame holds no fragment when the far end stops its
       line in its first fragment (the trace of the loopback model)
     - fails: a stall of 39,488 cycles, as on release 1.1 (design review
       row 38)
     - pass: a stall of 4,502 cycles, one frame lost, its 26 fragments
       counted stale, 2 reserve pages taken and none held after the owner
       left

The run record "Bench of release 1.2: the loss timer ECO" has the figures of
each setting.

Writes into a vector at a position that a signal selects are coded as loops
over constant positions with a compare. A left-hand part-select at a computed
base comes out of a word-level netlist (Yosys, ``read_slang`` and ``proc``,
written back as Verilog) as a mask shifted by a negative amount, which
Verilator evaluates wrongly. With the unit bench run on such a netlist of
``rx_path``, ``basic`` fails 3 checks with the part-selects at computed bases
in the line writer and the tag pass. With the loops the full run passes but
for 4 checks whose bench probes read arrays (a line's held count, a group's
byte count) that the netlist stores as flat vectors.

The full-chip testbench was run with two states of the TX path and testbench,
an earlier working copy (A) and the tree at the time of writing (B), each with
both versions of the RX path:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - 128-record RTL
     - This RTL
   * - ``backpressure``, seeds 1 to 8, A
     - pass but seed 2, which stalls in the loopback phase
     - pass
   * - ``backpressure``, seeds 1 to 8, B
     - pass
     - pass
   * - ``rx_eight_groups``, ``line_loss``, seeds 1 and 2, A and B
     - pass (A)
     - pass
   * - ``workload``, seeds 1 to 5 (A), 1 and 2 (B)
     - pass
     - pass

The stalls move from seed to seed with small changes of timing. With the
whole keystream result registered on entry and state A, seeds 5 and 8
stalled without the rule for M and seeds 6 and 8 with it.

Lint (``verilator --lint-only -Wall``) reports only unused bits of the words
read from the banks, the unused half of a priority function, and the keystream
entries written from two generate blocks.

Known limits
------------

- The flat cell count, 24,948, is 13% over the 22,000 aimed at. The largest
  parts are the resequencer's per-group state and loss timers, the checker's
  128-bit registers and the eight line writers.
- ``workload`` reaches 11.0 to 11.5 cycles a block, not 10.0 (see RX rate).
  With the lines offering more than the engine takes, the pool is held by
  the partial frames of every group, and frames reach the checker later than
  the release could take them.
- Four frames of 1,626 bytes in assembly at F = 64 on two lines each need up
  to 124 pages, more than the 116 data pages. A far end that stalls one group
  behind another, as the looped-back TX path does, can still hold the owner
  frame's bytes back while lines of the other groups wait for pages. In
  release 1.2 the loss timers of the groups whose fragment E is held back
  end it, at the cost of their frames, and in release 1.1 they ended it only
  where no line of such a group waited for a page (see Far ends that hold
  fragments back). Where the owner's frame holds no fragment yet, release 1.3
  ends it by the owner group's timer, at the cost of that frame. The reserve
  now leaves the pool what the other frames no longer need, but not the
  owner's own need.
  ``backpressure`` passes at seeds 1 to 8 with this RTL, while versions that
  differ only in timing stalled at one or two of these seeds with free pages
  equal to R (see Verification). In ``owner_wait`` with lines 1 to 3 stopping
  after 1,200, 1,400 or 1,600 bytes and line 0 starting 1,000, 1,800 or 2,600
  cycles late, 3 of the 9 settings recover with this rule and none with
  N = 46, and in the other 6 the owner's own need equals the free count.
  Lending pages to a frame that can complete and give back more than the
  owner still needs would remove these cases, at the cost of a check of that
  frame's need against the free count.
- Under many slow groups that receive long frames at once, frames complete
  one at a time on the reserve (see RX rate), and ``line_rx_ready`` can stay
  low for longer than a far end's ``TX_TIMEOUT``.
- The registers behind a clock gate with a reset take their reset values
  through the gate, which is open in reset; the gate also passes the edge that
  ends the reset, so their inputs equal their reset values when no take runs.
