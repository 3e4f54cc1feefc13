TX path
=======

``tx_path`` (instance ``u_tx``) takes frames from ``host_tx``, encrypts them
with AES-128-GCM in 16-byte units, cuts each secure frame into fragments, deals
the fragments over the usable lines of the frame's group and sends them in
64/65-octet codewords on ``line_tx``. All of it runs in ``clk_core``. The
keystream, the set-up reads, the GHASH multiplier and the packet numbers are
served by ``crypto_core`` and ``pn_store``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``tx_path``
     - the two-entry skid buffer of the host stream, and the wiring of the
       modules below
   * - ``tx_ingress``
     - host beats, plaintext slots, per-group frame contexts (PN, salt, AN,
       end of frame), packet-number and set-up requests, keystream jobs,
       ciphertext block FIFO, GHASH feeding, header and tag blocks, events
   * - ``tx_splitter``
     - commit positions and room in the partitions, dealing (charges, seeds,
       first and next fragments), 14-bit sequence numbers, the drain that
       writes header, ciphertext and tag bytes into the partitions, line-down
       detection and flush
   * - ``tx_lines``
     - the TX FIFO ``u_txf`` (``sram_txf``), its write port and BIST
       connection, the four read phases of port B shared by the eight lines
   * - ``tx_line_encoder``
     - one line: two fragment descriptors, a three-word buffer, codeword and
       fragment framing, TC-CRC
   * - ``crc16_step``
     - one byte of CRC-16 (x^16 + x^12 + x^5 + 1), most significant bit first

Interfaces
----------

The port list is that of ``u_tx`` in ``rtl/shendi_bef.sv``. Every request to
another unit is a valid/ready transfer whose valid comes from a flop and does
not depend on the ready. ``KS_LATENCY`` (13) is the number of cycles from the
accept of a keystream job to its ``tx_ks_valid``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Ports
     - Behaviour
   * - ``host_tx_*``
     - Beats enter a two-entry skid buffer in ``tx_path``, and
       ``host_tx_tready`` is a register that is high while its spare entry is
       free. The ingress takes the head beat when one of two registered bits
       of its group, chosen by its ``tlast``, is set. That bit falls for a
       beat that starts a unit when no plaintext slot is free, for a first
       beat until the slots can take every unit of the first fragment and the
       group's previous frame has its packet number, and for a beat that ends
       a frame (or is its 1,601st byte) while the group still holds the end of
       its previous frame.
   * - ``line_tx_*``
     - ``line_tx_valid`` and ``line_tx_data`` are registers. ``line_tx_ready``
       also feeds the line-down counters.
   * - ``cfg_*``
     - read directly, the association check through one register.
       ``cfg_frag_size`` is taken by each frame at its first beat (see Frame
       contexts).
   * - ``tx_events``
     - registered pulses, one cycle after the PN response (bit 0), the first
       beat of a discarded frame (1), the beat that aborts a frame (2), the
       exhausted response (3) and the line timeout (4). Timeouts of several
       lines in one cycle leave one a cycle.
   * - ``tx_line_down``
     - level, rises in the cycle after the ``TX_TIMEOUT``-th low cycle of
       ``line_tx_ready`` and falls in the cycle after it is high again
   * - ``tx_assoc_busy``
     - bit a from the first beat of a frame until its tag job is issued or
       its abort is written, while a set-up read for a is outstanding, and
       while a job of the group is outstanding (for the AN of the current and
       of the previous frame)
   * - ``tx_job_*``, ``tx_ks_*``
     - one job register, loaded in the cycle after the job is chosen. At most
       three jobs and ciphertext blocks are held for ordinary units and four
       when a cut-through unit is issued, so every result finds a place.
       ``tx_job_urgent`` marks the units of a first fragment and a tag with
       bytes in it.
   * - ``tx_setup_*``
     - one read at a time, for the H of a frame's GHASH context and the salt.
       The salt is kept per group with its AN.
   * - ``tx_gh_*``
     - init, header block, ciphertext blocks and length block of each frame,
       in the order of the block FIFO. The accumulator is read through
       ``tx_gh_acc_ctx`` once every multiply of the context is done.
       ``tx_gh_urgent`` is a register. While it is high the multiplier starts
       no RX request (see Cut-through).
   * - ``tx_pn_*``
     - one request at a time, per frame
   * - ``mb_*``, ``txf_bist_*``
     - passed to the BIST pins of ``u_txf``
   * - ``scan_en``, ``test_mode``
     - ``scan_en`` opens every clock gate of the TX path (see Clock gates).
       ``test_mode`` goes to ``u_txf``.

Frame contexts
--------------

Each group has one context in ``tx_ingress`` and one in ``tx_splitter``. A
frame's GHASH accumulator is context g of the crypto unit's multiplier.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - State
     - Content
   * - host state
     - idle, open or drop, byte count of the frame, slot being filled,
       reserved slots, AN and fragment size of the frame
   * - frame in the engine
     - PN, AN, salt and fragment size of the frame whose jobs are issued,
       parity that tells its units from those of the next frame, outstanding
       jobs
   * - end of frame
     - tag or abort pending, end handed over, frame length, tag inside the
       first fragment
   * - commit side
     - fragment receiving commits and its line, fragment size of the frame,
       commit position, next fragment and its line, drop
   * - dealing
     - sequence number, first fragment dealt ahead and its line, next line
       checked, charge pending, line of the last fragment
   * - drain
     - two-entry fragment queue (line, lost, drop, first, size), bytes left
       in the fragment being written, partial word

A frame takes ``cfg_frag_size`` and ``cfg_tx_an[g]`` at its first beat, as
they stood in the cycle before the ingress takes that beat from the input
buffer. The ready of the beat was worked out in that cycle, so admission,
slot count, reserve and size all follow one value even when a write lands
in between. The frame carries its size to the engine side with its packet
number, to the commit side with its first fragment, and on to the fragment
queue and the line descriptors. A ``FRAG_SIZE`` write therefore applies to
later frames only. The input buffer can hold a first beat for some hundreds
of cycles while earlier frames wait, so the port may take a beat well before
its frame takes these values.

The host may start the next frame of a group while the previous one is still
in the engine. Its beats wait in the plaintext slots with the other parity and
are not issued before the previous frame's tag job. Its packet number is
requested once that tag job is out and the previous header has been read from
the context. Its header waits until the previous frame's tag has gone to the
splitter.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Buffer
     - Size
     - Use
   * - plaintext slots
     - 8 x 16 bytes
     - one 16-byte unit each, in arrival order. A frame takes all the units of
       its first fragment when its first beat is taken. Outside its first
       fragment a group holds at most three slots, so that another group can
       always start.
   * - ciphertext block FIFO
     - 4 x 16 bytes
     - plaintext XOR keystream, read in order by the drain and by GHASH, freed
       when both have taken it
   * - tag register
     - 16 bytes
     - E(K, J0), then XOR the accumulator. One tag is formed at a time.
   * - H register
     - 16 bytes
     - H of the next frame that GHASH starts
   * - item queue
     - 4 entries
     - header, unit, tag and abort items in the order the drain writes them
   * - fragment queues
     - 2 a group
     - the fragment being written and the next one
   * - ``u_txf``
     - 8 x 32 words
     - partition n (words 32n to 32n + 31) is line n's ring of fragments
   * - line buffer
     - 3 words a line
     - words read from the partition ahead of the encoder
   * - descriptors
     - 2 a line
     - sequence number, start, end, length, abort, done and go

Clock gates
-----------

A register that is loaded under one condition and holds otherwise takes its
clock from a ``clock_gate`` instance instead of passing through a hold
multiplexer. The enable is the load condition, so every register holds the
same value in every cycle as with a plain clock. ``scan_en`` opens all gates.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Module
     - Registers
     - Gates
   * - ``tx_path``
     - head and spare entry of the skid buffer
     - 2
   * - ``tx_ingress``
     - plaintext lanes (one gate for each 32-bit lane of a slot), block FIFO
       entries with their group, length, first and last bits, PN and salt of
       each group, job, tag, H and GHASH request registers, the state of each
       slot set when its unit starts and the length and flags written by each
       beat, byte count and frame length of each group
     - 88
   * - ``tx_splitter``
     - charges, dealer operands and results, sequence numbers, frame end
       lengths, commit positions, bytes left, allocated and written words of
       each partition, item queue entries, partial words, write word
     - 73
   * - ``tx_line_encoder``
     - the three line buffer entries, sequence number and length of the two
       descriptors
     - 7 a line

A plaintext lane is written only by the beat that falls into it. The lanes
past the end of a short unit keep bytes of an earlier unit, which do no harm
because the drain takes ``item_len`` bytes of a unit and GHASH masks its
block. The counter field of a counter block is at most 101, so its upper 24
bits are tied to zero instead of being held in flops.

Schedule
--------

Ingress
~~~~~~~

A beat is written into the slot of its unit (byte 0 in bits 127:120). A unit
is complete at 16 bytes or at ``tlast``. The first beat of a frame whose group
has a usable line and a valid association requests the packet number at once,
or, while the group's previous frame has not issued its tag job, as soon as it
has. A frame of a group without a
usable line or with an invalid association is accepted and dropped, before any
PN or sequence number is used.

A job is chosen in one cycle and issued in the next, from a register that
holds the choice. The issue loads the job register, sends the commit to the
splitter and removes the unit from the arrival order. The choice takes, in
this order:

#. a unit of a first fragment (urgent), the oldest first,
#. a tag mask job,
#. the oldest other unit.

Units of a group go in order. A unit needs its frame's PN and salt, room in
the block FIFO and the splitter's consent for its bytes (commit check). The
splitter takes a commit one cycle after the issue. It gets what each group
wants next from registers and answers in a register, so the answer covers the
wants of two cycles before, and no job is chosen in the three cycles after
another. With one block every 10 cycles in the engine this costs nothing.

The first unit of a frame (its lead) starts a cut-through fragment. It is
held while another group still has units of a started first fragment to
issue, because a first fragment uses one block every 16 cycles and the engine
gives one every 10, so two of them at once would both run short. It is also
held until the job register is free and no issue is under way, at most two
blocks are out or in the block FIFO (the room an ordinary unit needs), no
frame has all its units issued while its tag job is not, no tag that is
due inside its own first fragment waits to be written, and no aborted frame
with all its units issued waits for its abort item. While ``FRAG_SIZE`` is
75 or more, or any frame in the engine took a size of 75 or more at its
set-up, it also waits until any tag in the tag register has been written. While a lead
waits only for this, no other unit is chosen, but tag jobs are. While a
started first fragment has units left, neither other units nor tag jobs
without bytes in a first fragment are chosen. An urgent unit belongs to a
started first fragment when no lead of its group is ahead of it in arrival
order, so a lead of the group's next frame that arrives behind it does not
end the hold. While ``tx_gh_urgent`` is high
(a frame whose tag may fall in its first fragment), no ordinary unit is
chosen. The reasons are given under Cut-through.

The end of a frame is recorded at its last beat, which can come before the
frame has its packet number. The parity of the ending frame is kept with its
end, and its tag job and the commit of its abort wait until that parity
equals the one of the job side, that is until the frame is the one in the
engine. The commit of an abort also waits for the frame's header.

The tag mask job follows the frame's last unit. It is issued once no other
frame can reach its end in GHASH first, which holds when GHASH is at this
frame's end or every block still to be hashed and every job outstanding
belongs to this group. The mask then comes back before GHASH asks for it, and
tags are formed in GHASH order.

Items go to the splitter in the order their bytes are written. A unit item is
pushed when its keystream arrives. A header, tag or abort item is pushed to an
empty item queue only when no urgent keystream returns in the next six
cycles, or behind one other item only when none returns in the next eleven.
An abort item goes ahead of header and tag items, because the partial last
word of its frame's last unit waits for it in the drain and no lead starts
before it is written.

GHASH takes the block FIFO in order. At a frame's first block it loads H (init)
and hashes the header block, then the ciphertext blocks (the last one masked
to its length), then the length block. When the last multiply of the frame is
done and the mask is in, the accumulator is selected and read, and the tag is
formed. The length block and the read run beside the next frame's blocks, but
another frame of the same group waits for the read. H comes from a set-up read: at the
first beat when nothing else waits for GHASH, otherwise when GHASH reaches a
frame whose H is not held. A group whose association has no salt in the cache
reads it while idle. A frame in the engine without its salt, because its AN
differs from the cached one and it missed the read at its first beat, has its
salt read as soon as no other read is outstanding. These two reads are for the
salt alone and leave the H register as it is.

Splitter
~~~~~~~~

The commit side follows the bytes that jobs will bring: for each group the
fragment that receives them and the position in it. A commit that crosses into
the next fragment needs that fragment dealt. The drain takes items in order and
writes up to 4 bytes a cycle into the partition of the fragment at the head of
the group's fragment queue. A fragment is closed when its last byte is written,
and the end of a frame closes it with the end bit. The drain has three stages
(choice, data, write), and an item that reaches an idle drain is taken in the
cycle it arrives.

Lines
~~~~~

Port B of ``u_txf`` is read in four phases, one a cycle. A line holds a phase
while it is in a codeword or has a fragment to start, so at most four lines
send codewords at a time. A word written to a partition whose line has read
everything before it goes straight into the line buffer. An encoder starts a
codeword when the head fragment can start: a closed fragment, or a first
fragment whose go has come. It keeps ``line_tx_valid`` high to octet 64. A
descriptor takes the frame's fragment size when it is pushed and the closed
length when it is closed, so an open cut-through fragment counts as full.

Dealing
-------

Each line has the 24-bit charge Q(n) of the specification. The dealer runs the
steps multiply ((n_bytes + 4) x COST(n)), add with saturation at 2^24 - 1,
subtract 2^23 when every usable member has reached it, and a two-level search
for the least charge (lower line on ties). The second level compares the four
pair winners with each other at once. A seed
sets Q(n) to the least charge of the group's other usable members. Requests
are taken in this order: the fragment after a cut-through one, charges at
frame ends, seeds, next-line checks, other next fragments, first fragments.
Groups take turns within a kind. A deal whose line has no room gives way to
any other request and is tried again. A group asks for a first fragment once
its registered usable bit is set.

A first fragment is dealt ahead, as soon as the group's previous frame is
charged, to the line with the least charge, once that line has a free
descriptor and room for a whole fragment. The deal is given back when a
``LINE_CFG`` register or the usable lines change before the frame starts. It
is also given back, and its header held, while its size differs from the one
the frame takes, which is ``FRAG_SIZE`` until the frame requests its packet
number and the frame's own size after that.
Right after the deal the dealer works out, with the first fragment's charge
added to a copy of its line's charge, the line that will take the second
fragment, and checks that this line has a free descriptor and 5 free words.
The go of the first fragment waits for that check. Since only the group itself
writes to its lines, the line keeps that room until the second fragment is
dealt, and the unit that crosses into it is not held. When both fragments go
to the same line, the fragments ahead of the first one have left the line by
the time it starts, and the crossing unit then has about 60 cycles to be
dealt, encrypted and written. The second fragment itself is dealt by the
normal rule when the crossing unit is ready, after the first fragment's charge
has been added, so it goes to the line that was checked and the dealing order
is that of the specification.

Later fragments are dealt when a commit needs them and are started only when
complete in their partition. Sequence numbers are taken when the first
fragment's header is pushed and when a next fragment is dealt.

Partition use
-------------

A fragment of n bytes takes (n + 5) / 4 words (rounded down): two header
bytes, the bytes of the secure frame and the partial last word. The room of a
line is counted as words written and not yet read by its encoder plus words
promised to committed bytes. A first fragment is promised whole when dealt,
(F + 5) / 4 words, and gives back the unused part when it is closed. Later
fragments are promised word by word as bytes are committed. The partial last
word of a fragment is promised once, by the commit that reaches the fragment's
end, and not again by a commit that crosses from there into the next
fragment. A commit is taken only if both lines it touches stay within 32
words.

The encoder reads a fragment's words in order and uses the closed length to
know where the fragment ends. The write pointer and the read pointer of each
partition are 6-bit counters, and the word address is their low 5 bits.

Cut-through
-----------

The first fragment starts on its line before it is complete. Its header (14
octets with the sync and S octets) goes out while the first unit is in the
engine, and each unit must be in the partition before its first octet is due.
Let A be the cycle in which the engine takes the first unit. The go reaches the
line ``KS_LATENCY`` - 12 cycles later, the sync octet goes out two cycles
after that, and the first octet of unit k is due at A + 17 + 16k (a cycle
later from the second codeword on). A unit that the engine takes in cycle a
returns at a + 13, is written into the partition at a + 15 if the drain is
idle and is needed on the line two cycles later, so unit k must be taken by
A + 16k. The rules below have it taken by A + 10k in the normal case, which
leaves 6k cycles for unit k and none for the first.

- Urgent jobs take every engine slot, whatever the RX turn, and the engine
  opens a slot every 10 cycles. No ordinary unit or tag job is chosen while
  the fragment has units left, and the lead is chosen only with the job
  register free, so the register is free when each unit is chosen. An
  ordinary job in the register would wait for an ordinary TX turn, up to two
  slots under RX load, and hold the urgent one behind it.
- The block FIFO has room. The lead starts with at most two ordinary blocks
  out or in the FIFO. With ``GHASH_DIGIT`` at 32 a multiply takes 4 cycles,
  so even when RX takes every other multiply TX gets one every 8 cycles,
  faster than the engine's block every 10. The blocks ahead of the lead, the
  length block of their frame and the lead frame's init and header block are
  hashed while the fragment's units follow, and from then on at most one
  block waits. When unit k is chosen, units k - 1 and k - 2 may still be in
  the engine, so the fragment never needs more than the four entries urgent
  units may use, and a unit that waits a turn for room still meets A + 16k.
  Worked through with RX taking every other multiply, an init costing 6
  cycles and five multiplies ahead of the lead's first block, units 1 to 3
  always find room and unit 4 (F of 75 or more) can lose one slot, taken at
  A + 50 against A + 64.
- A tag due inside its first fragment is written before another lead starts.
  The units of a second fragment return every 10 cycles, and the drain gate
  for header, tag and abort items would stay shut between them, so the tag
  would miss its octets on the line. For the same reason, with F of 75 or
  more a lead waits until any tag in the tag register is written. Its own tag
  job needs that register about 50 cycles after the lead, and a tag formed
  while the lead's units return would not be written before the units end.
- An abort item of a frame with all its units issued is written before
  another lead starts. It closes the fragment and writes the partial last word
  of the frame's last unit, which the drain keeps until then, so the gate
  must not stay shut ahead of it.
- The tag job of a frame whose tag falls in its first fragment is due about
  A + 50. An ordinary unit issued after the lead's last unit would wait in the
  job register for an ordinary TX turn and hold the tag job behind it, and
  the tag job also waits for the jobs of other groups to come back. Ordinary
  units are therefore not chosen while ``tx_gh_urgent`` is high, which is
  kept for the frame itself, even when the group's next frame is already
  queued.
- GHASH does not stop at the end of a frame for a tag job that the fragment
  holds back, since a lead waits until every frame whose units are out has its
  tag job out. Without this, the first fragment could wait for blocks that
  GHASH does not take while the tag job waits for the first fragment.
- The drain writes items in order, so a unit must not arrive behind another
  item. Ordinary units arrive at least 10 cycles before an urgent one and none
  is out while a first fragment runs. A header, tag or abort item takes at most
  five drain steps and is held back by the rule under Ingress, so the urgent
  unit finds the queue empty and is taken in the cycle it arrives.
- The unit that crosses into the second fragment needs that fragment dealt and
  its line's room, which the next-line check has made sure of. Its deal comes
  first in the dealer and is asked for when the unit before it is issued. The
  dealer finishes the operation in progress (at most 9 cycles, a first
  fragment and its check) and takes 7 cycles for this deal, after which the
  commit check answers in two cycles. The crossing unit can lose one slot to
  this, which its margin of at least 18 cycles covers.
- The encoder starts a cut-through fragment only with a sync octet, from idle
  or at the start of a codeword, never with S right behind the end of another
  fragment, since it would then be two cycles ahead of its units. Once it has
  started, the line holds its read phase and reads a word every four cycles.
- The host sends the first F - 10 payload bytes without gaps, so the units are
  in the plaintext slots 16 bytes every 4 cycles, ahead of the engine.

A tag with bytes in the first fragment (F of 75 or more and L of F - 11 or
less) needs GHASH to finish the frame while the fragment is on the line. Its
first byte is due at about A + 18 + L. GHASH needs the init, the header block,
four or five ciphertext blocks and the length block, 4 cycles a multiply, and
the blocks come from the engine every 10 cycles, so GHASH ends a few cycles
after the last block, about A + 61 when TX has the multiplier to itself,
including up to two blocks of an earlier frame ahead of the lead. The tag is
then formed two cycles later and written five cycles after that, which leaves
a few cycles for L = 65, the tightest case (five blocks). Sharing the
multiplier with RX would add up to 4 cycles a block, so TX takes it alone: ``tx_gh_urgent`` is set when
the first unit of a frame is issued with F of 75 or more and cleared when the
frame's tag is formed, when its abort item is written, or when the host has
sent more than F - 11 bytes of it. A multiply that RX started before ends
within 8 cycles, before the first ciphertext block arrives. The first
fragment of every other frame holds no tag byte, and RX keeps its share of
GHASH.

Latency
-------

Measured in the testbench for a 64-byte frame on an idle block (set-up read
3 cycles, PN 2 cycles, keystream 13 cycles), with the first fragment dealt
ahead. Cycle 0 is the cycle in which the first payload beat is taken at the
port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - payload bytes 0 to 3 taken into the skid buffer
   * - 1
     - bytes 0 to 3 taken by the ingress, PN request loaded
   * - 2
     - PN request on ``tx_pn_*``, set-up read on ``tx_setup_*``
   * - 4
     - PN response, header block pushed to the splitter, bytes 12 to 15
       taken, first unit complete
   * - 5
     - first unit chosen (counter block 2, urgent), first fragment descriptor
       pushed, header drained in cycles 5 to 7 and written in cycles 7 to 9
   * - 6
     - job issued into the job register
   * - 7
     - job taken by the engine
   * - 8
     - go reaches the line
   * - 10
     - sync octet F0
   * - 11
     - S (50)
   * - 12, 13
     - fragment header
   * - 14 to 23
     - security header
   * - 20
     - keystream of counter block 2, ciphertext into the block FIFO
   * - 22
     - first ciphertext word written into the partition and into the line buffer
   * - 24
     - first ciphertext octet taken by the line

Every one of the 16 frames of the latency test (F of 64, 70 and 89, L of 64,
70 and 1,600) shows 24 cycles. The skid buffer and the register between the
choice and the issue of a job cost a cycle each. A frame whose first beat
comes while its first fragment is still being dealt and checked, right after a
``FRAG_SIZE`` change, took 25 in the top-level testbench.

Line down and flush
-------------------

A line whose ``line_tx_ready`` has been low for ``TX_TIMEOUT`` cycles goes down
in the next cycle. In that cycle its encoder drops its descriptors, its buffer
and the codeword in progress, the write and read pointers of its partition are
reset, its promised words are cleared, and the fragments queued for it in the
groups are marked lost. Bytes of a lost fragment are dropped by the drain, the
fragment's sequence number stays used, and the frame is lost at the far end.
The line is no longer usable, so later fragments are dealt over the other
members. If none is left, the rest of the frame is dropped. When
``line_tx_ready`` is high again the line is up, and its charge is seeded.

Abort, discard and exhausted
----------------------------

A frame is aborted at its ``tlast`` when L < 64 and at its 1,601st byte. Once
the jobs issued for it are back, an abort item closes the fragment in
progress, with the end bit and the check octets not inverted, and the rest of
the frame is dropped. No tag job is issued. The abort is committed only once
the frame's header has gone to the splitter, so its abort item always follows
the header. When the abort falls on a fragment boundary there is no fragment
in progress, none is added and none is corrupted. A frame of L = F - 10,
whose ``tlast`` ends its first fragment exactly, is sent as that fragment
with its correct check octets and the end bit 0. The
first fragment of an aborted frame has already sent its header with the end
bit clear. If it would end inside its first codeword, it is filled with zero
octets to octet 62 and its check octets take octets 63 and 64, so that its
end is coded in the next codeword with k = 0.

The abort item comes at least one cycle after the frame's last unit, and the
partial last word of that unit is written only with it, two cycles later than
a unit's words. A frame of 16 bytes or fewer that is known to be aborted when
its only unit is issued would therefore run dry on the line, so its go is
given ``KS_LATENCY`` cycles after the job is taken instead of at once, when
the unit is back. The fragment then starts with its header as a cut-through
one and is closed by the abort item before its first ciphertext octet is due.
Its first ciphertext octet goes out 13 cycles later than that of a good frame.

A packet-number response with ``tx_pn_rsp_exhausted`` drops the frame where it
stands: its units are skipped, no header or sequence number is used, and the
rest of its beats are dropped.

Where the specification is read narrowly
----------------------------------------

- A fragment of fewer than 63 octets that starts from idle is sent behind idle
  octets, with S where the fragment then ends at octet 64 and its end in the
  next control codeword with k = 0. The RX deframer takes this form.
- The end bit of an aborted first fragment is 0, since its header is already
  sent (see Abort).
- The block relies on the host sending the first F - 10 payload bytes of a
  frame without a gap in ``host_tx_tvalid``.
- ``line_tx_valid`` of a line that goes down falls inside its codeword.
- ``tx_line_down`` and the use of the line follow ``line_tx_ready`` with one
  cycle of delay.
- Every ``LINE_CFG`` write seeds the line's charge, also when the line was
  already usable.

Verification
------------

``tb/unit/tx/tx_path_tb.sv`` drives ``tx_path`` with stand-ins of its own. The
keystream is a simple function of the counter block and the association,
returned 13 cycles after the accept, one block every 10 cycles, urgent TX jobs
first and otherwise TX and RX in turn when RX load is on. GHASH is a
checkable stand-in of 4 cycles a multiply, as at the digit of 32
(``+gh_cycles=N`` sets another count), that alternates with an optional RX
load. The bench builds the expected secure frames, decodes every line
(codewords, fragment header, TC-CRC, abort CRC), reassembles the frames by
sequence number and checks them, checks the dealing order against a model of
the charges, and counts every ``tx_events`` bit. ``line_tx_valid`` falling
inside a codeword or a fragment is an error. ``tb/unit/tx/run.sh`` builds it
in Verilator with the kit's functional models of the macro and of the clock
gate cell and runs it. One test is chosen with ``+test=NAME``, and ``+trace``
prints the handshakes.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Test
     - Case
     - Result
   * - basic
     - two lines of weights 2 and 1, F = 64, L from 64 to 1,600
     - pass, 26 and 13 fragments
   * - latency
     - single frames on an idle block, F of 64, 89, 64 and 70
     - pass, 24 cycles each
   * - loaded
     - RX takes every other engine block, three groups, 24 frames
     - pass, no underrun
   * - aborts
     - L of 63, 4, 1,601 and 54, then a good frame, F = 64 and 70
     - pass
   * - discard
     - group without a line, invalid association, exhausted association
     - pass
   * - linedown
     - line 5 stops past ``TX_TIMEOUT`` in mid-frame and comes back
     - pass, one frame lost
   * - interleave
     - two groups switching every 16 bytes, host gaps, one line at random
       ready, F = 89
     - pass
   * - stream
     - 12 back-to-back frames of one group on four lines, 64 and 1,000 bytes,
       TX alone and with RX load
     - pass
   * - lines
     - eight one-line groups, four lines ready and four at random, 40 frames
     - pass
   * - crowd
     - eight one-line groups, every line ready, RX takes every other engine
       block, host switching groups, 64 frames of 64 to 763 bytes
     - pass
   * - pairs
     - four groups of two lines, every line ready, RX takes every other
       engine block, host switching groups, 64 frames of 64 to 1,563 bytes
     - pass
   * - leadroom
     - four one-line groups, short frames of group 0 cutting through behind
       long frames of the others, RX taking every other engine block and
       GHASH multiply, 48 frames
     - pass at 8 and 4 cycles a multiply
   * - bist
     - writes and reads of ``u_txf`` through the BIST pins, both ports
     - pass
   * - tagfirst
     - F of 89, 75 and 82, L from 64 to F - 9 (tag in the first fragment up to
       F - 11), RX taking every other engine block and GHASH multiply
     - pass
   * - tagshare
     - F of 89, 82, 76 and 75, frames of group 0 with the tag in the first
       fragment between long frames of groups 1 and 2 on lines of their own,
       RX taking every other engine block and GHASH multiply, 24 frames each
     - pass at 4 and at 8 cycles a multiply. Before ordinary units were
       held while ``tx_gh_urgent`` is high, F = 75 failed at 8 (line 0 ran dry
       at cycle 39,747)

The keystream stand-in gives urgent jobs every slot, and the GHASH stand-in
starts no RX multiply while ``tx_gh_urgent`` is high, as the crypto unit does.
The full run passes in Verilator and in the four-state simulator. Changed
copies of the RTL were run to see the bench fail: with the TC-CRC of the last
check octet not inverted, basic and aborts report wrong check octets, and with
ties going to the higher line, basic reports a fragment dealt to the wrong
line. On the RTL before the job, drain and dealer rules of Cut-through, crowd
and pairs report ``line_tx_valid`` falling inside a fragment (at cycles 14,501
and 213), and with ``tx_gh_urgent`` held low, tagfirst does so at F = 89.
With every lead allowed at once, leadroom reports it at cycle 331 at 8 cycles
a multiply. At 4 cycles that copy passes this bench, and the top-level
testbench's ``workload`` run finds a line running dry. Without the hold for a
tag due in its own first fragment, tagshare reports a line running dry at
cycle 139 (F = 89).

The clock gates and the other changes for area leave the behaviour at the
ports as it was. The bench prints the same figures as with the RTL before, and
the eleven runs of the top-level testbench print the same logs. A copy that subtracted the words
of released first fragments through a 4-bit copy of the fragment words
timed out in basic. The four-state run first reported sequence numbers seen
twice in basic. The bench held ``rst_n`` low from time zero, so a flop with a
reset behind a clock gate saw neither a falling edge of ``rst_n`` nor a clock.
``rst_n`` now starts high and falls at the start of the first test.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Throughput (one group, four lines)
     - 64-byte frames
     - 1,000-byte frames
   * - TX alone, cycles a TX block
     - 14.7
     - 10.3
   * - RX taking every other block, cycles a TX block
     - 15.5
     - 19.7

A group's next frame waits for the previous frame's tag to be formed, which
costs about two engine turns at each frame boundary of one group when TX runs
alone and one TX turn under RX load. Frames of other groups can use those
turns.

Lint: ``verilator --lint-only -Wall`` of ``tx_path`` with its modules, the
wrapper and ``clock_gate`` reports nothing in these files (warnings in the
kit's models of the macro and of the cells are waived, among them the missing
timescale that the cell models bring in). Yosys ``read_slang`` with
``hierarchy -check`` reports no problem.

The whole design was synthesized and placed with these files (slow corner,
8.5 ns, scan flops swapped in after the floorplan). It has 94,515 standard
cells. After placement the worst ``clk_core`` slack is -0.041 ns, on a path in
``u_tx`` from a ``LINE_CFG`` register through the usable bits and the dealer
to the promised words. Placements of nearly the same netlist put the worst
slack anywhere from -0.8 to +0.2 ns, on this path or on paths of ``u_mbist``
and of the round-key banks, so the figure moves with the placement.

The input ports see the skid buffer only, the job choice is registered ahead
of the job register, the wants sent to the splitter and the head of the
keystream return order are kept in registers, the splitter asks for first
fragments from the registered usable bits, the last level of the
least-charge search compares the four pair winners at once, and the gate of
header, tag and abort items is computed a cycle ahead. The length of a
returning unit is read from its slot together with the head of the return
order, which keeps the slot select off the path from the keystream return to
the promised words. The promised words take the changes of the dealer and of
the drain last, since both are decided late in the cycle.

A synthesis of the whole design that keeps ``tx_path``, ``tx_ingress``,
``tx_splitter``, ``tx_lines`` and ``tx_line_encoder`` as modules gives the TX
path 46,277 cells and 7,399 registers. The same synthesis of the RTL before
these changes gives 59,806 cells and 7,418 registers.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Module (hierarchy kept)
     - Cells before
     - Cells
   * - ``tx_ingress``
     - 23,741
     - 15,836
   * - ``tx_splitter``
     - 22,047
     - 18,446
   * - ``tx_line_encoder`` with ``crc16_step`` (8)
     - 12,362
     - 10,704
   * - ``tx_lines``, ``sram_txf``
     - 847
     - 861
   * - ``tx_path`` (skid buffer)
     - 809
     - 430

.. list-table::
   :header-rows: 1
   :widths: 60 16

   * - Registers
     - Count
   * - plaintext slots (8 x 128 bits)
     - 1,024
   * - PN and salt of each group
     - 768
   * - line buffers (3 words a line)
     - 768
   * - ciphertext block FIFO (4 x 128 bits)
     - 512
   * - job, tag, H and GHASH request registers (128 bits each, less the 24
       upper counter bits)
     - 488
   * - descriptors of the lines (sequence numbers, lengths, flags)
     - 416
   * - dealer (charges, search, trial, product)
     - 379
   * - encoders (TC-CRC, positions, output octet, fetch counts)
     - 352
   * - drain (partial words, bytes left, write word)
     - 296
   * - line-down counters (20 bits a line)
     - 160
   * - skid buffer
     - 83
   * - the rest (arrival order, host state, commit side, fragment queues,
       partition counts, wants sent to the splitter)
     - 2,153

With the hold multiplexers gone, most of the logic is control that is
worked out for all eight groups or lines in every cycle: the commit check and
the promised words, the least-charge search and the charges, the drain's
byte steering, the slot and block selects of the ingress, and the eight
encoders.

Known limits
------------

- At most four lines send codewords at a time. The others wait between
  codewords.
- A line that goes down or is reconfigured while a frame's first fragment is
  on another line can leave the crossing unit without room, and that fragment
  can then run dry.
- A first fragment starts only with at most two blocks ahead of it, so under
  load a frame of a second group can wait an engine slot for its start. RX
  takes the slots that TX leaves.
- By the estimate under Cut-through, the tag of a frame with L = 65 and F of
  76 or more is written only a few cycles before it is due on the line, even
  with GHASH to TX alone. The lead rule above counts on a 4-cycle multiply
  (``GHASH_DIGIT`` of 32). A narrower digit needs the empty pipeline again.
- While ``tx_gh_urgent`` is high RX gets no GHASH multiply. With F of 75 or
  more and back-to-back TX frames of F - 11 bytes or less, that is most of the
  time.
- The TX path has about 46,000 cells and 7,400 registers, against 7,300 cells
  and 3,100 registers that the plan gives its three TX units. The plaintext
  slots, the PN and salt of the groups and the line buffers still take 2,560
  flops. A memory for them needs a macro of its own, since ``u_txf`` has no
  spare words, and a read once a unit, which changes the schedule.
