Shendi-BEF interface
====================

Shendi-BEF encrypts Ethernet frames from the node's switch with AES-128-GCM,
cuts each secure frame into G.998.2 fragments and deals them over the lines of
a bonding group, carried in 64/65-octet codewords. In the other direction it
takes codewords from eight lines, resequences the fragments of each group,
checks each frame's tag and packet number and releases the decrypted frame to
the switch. This document gives what is visible at the ports and registers. The
internal structure is in the plan.

All data ports except the AHB slave are synchronous to ``clk_core`` and are
sampled on its rising edge. A transfer takes place in a cycle in which both
valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.6 MHz (8.5 ns)
   * - ``clk_fabric``
     - in
     - 1
     -
     - register bus clock, 60 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: resets come from their pins, macros are disabled
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains 0 to 7 in ``clk_core``, chain 8 in ``clk_fabric``
   * - ``host_tx_tdata``
     - in
     - 32
     - core
     - payload, first byte in bits 7:0
   * - ``host_tx_tkeep``
     - in
     - 4
     - core
     - byte enables, 1111 except on the last beat of a frame
   * - ``host_tx_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``host_tx_tdest``
     - in
     - 3
     - core
     - bonding group
   * - ``host_tx_tvalid``, ``host_tx_tready``
     - in, out
     - 1
     - core
     - handshake
   * - ``host_rx_tdata``, ``host_rx_tkeep``, ``host_rx_tlast``, ``host_rx_tdest``
     - out
     - 32, 4, 1, 3
     - core
     - decrypted frames, same format as ``host_tx``
   * - ``host_rx_tvalid``, ``host_rx_tready``
     - out, in
     - 1
     - core
     - handshake
   * - ``line_tx_data``
     - out
     - 64
     - core
     - line n on bits 8n+7 to 8n
   * - ``line_tx_valid``, ``line_tx_ready``
     - out, in
     - 8
     - core
     - handshake, one per line
   * - ``line_rx_data``
     - in
     - 64
     - core
     - line n on bits 8n+7 to 8n
   * - ``line_rx_valid``, ``line_rx_ready``
     - in, out
     - 8
     - core
     - handshake, one per line
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - core
     - interrupt, level, high while any enabled status bit is set
   * - ``mbist_en``, ``mbist_sel[3:0]``, ``mbist_addr[8:0]``, ``mbist_din[63:0]``, ``mbist_bm[63:0]``, ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - in
     -
     - core
     - memory BIST bus
   * - ``mbist_dout``
     - out
     - 64
     - core
     - memory BIST read data

``ahb_irq`` is driven from a ``clk_core`` register. The system must
synchronize it where it is used.

Frames and associations
-----------------------

A bonding group (0 to 7) is a set of lines. Each group has two associations
for each direction, selected by the association number AN (0 or 1). An
association is numbered ``{group[2:0], direction, AN}`` with direction 0 for
TX and 1 for RX, which gives 32 associations. Each holds an AES-128 key, a
32-bit salt, and a 64-bit packet number (PN): the next PN to send for TX, the
highest accepted PN for RX. The association valid bits (``ASSOC_VALID``) reset
to 0.

Host TX stream
~~~~~~~~~~~~~~

A frame is a sequence of beats ending with ``tlast``. ``tkeep`` is 1111 on
every beat but the last, whose ``tkeep`` is 0001, 0011, 0111 or 1111. The
payload length L is the number of bytes with ``tkeep`` set. ``tdest`` gives the
group and must be constant within a frame.

The host may interleave frames of different groups. It may switch to another
group only after a multiple of 16 payload bytes of the current frame, or after
its ``tlast``, and not before the first F - 10 payload bytes of the frame have
been sent (F is ``FRAG_SIZE``). The first F - 10 payload bytes of a frame
must be presented in consecutive cycles, because they are cut through to the
line as they arrive. One frame of each group can be open at a time.
The block holds ``host_tx_tready`` low while it can't take the beat presented,
for whatever group it is; the host must not withdraw or change a presented
beat.

A frame is set up when the block starts it, and it then takes ``FRAG_SIZE``
and ``TX_AN[g]`` for good. The block starts a frame in the cycle in which
``host_tx`` takes its first beat or, while it still holds beats of earlier
frames, later. A frame whose first beat is taken
before a write of ``FRAG_SIZE`` or ``TX_AN`` has ended may take either value,
and the host keeps the rules of both sizes for it.

A frame is discarded at set-up, before any PN or sequence number is used, when
its group has no usable line or its TX association ``{g, 0, TX_AN[g]}`` is not
valid. Its beats are accepted and dropped, ``TX_DISCARDS`` counts it and
``IRQ_STATUS.tx_discard`` is set. A frame on an exhausted association is
dropped in the same way and counted in ``TX_EXHAUSTED_DROPS``.

A frame with L < 64 or L > 1600 is aborted: the fragment in progress ends at
once with a corrupted TC-CRC (the correct value inverted), with the end bit
set, no tag is sent, the rest of the frame is accepted and dropped, and
``TX_ABORTS`` counts it. For L > 1600 the abort happens at the 1,601st byte.
An abort on a fragment boundary adds no fragment and corrupts none. A frame
of L = F - 10, whose ``tlast`` ends its first fragment exactly, is sent as
that fragment with its correct TC-CRC and the end bit 0.
Its PN and sequence numbers are used. When the fragment in progress is the
frame's first, its header has already been sent with the end bit 0, which
then stays 0. A first fragment that would end inside its first codeword is
filled with zero octets so that its TC-CRC takes octets 63 and 64, and the
next codeword has k = 0.

Secure frame
~~~~~~~~~~~~

A TX frame of L payload bytes becomes a secure frame of L + 26 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - bit 7: AN, bits 6:3: 0, bits 2:0: group
   * - 1
     - 0
   * - 2 to 9
     - PN, most significant byte first
   * - 10 to L + 9
     - ciphertext
   * - L + 10 to L + 25
     - tag

GCM (NIST SP 800-38D) is used with a 96-bit IV = salt (4 bytes, most
significant byte first) followed by the 8 PN bytes, as in RFC 4106. The
additional authenticated data is bytes 0 to 9. The counter block J0 = IV ||
0x00000001 gives the tag mask E(K, J0), and counter blocks 2 onward (IV ||
0x00000002, ...) give the keystream. The tag is GHASH(H, A, C) XOR E(K, J0)
with H = E(K, 0^128), A padded with zeros to 16 bytes and the usual length
block (64-bit bit lengths of A and C). The AES key is written as bytes, byte 0
first (``KEY0[31:24]``).

Fragments
~~~~~~~~~

The secure frame is cut into fragments of F payload bytes (``FRAG_SIZE``, 64
to 89); the last one carries the rest (1 to F bytes). Since a secure frame has
at least 90 bytes, the first fragment is never the last. Each fragment is sent
as:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - sequence number bits 13:6
   * - 1
     - sequence number bits 5:0, start bit (bit 1), end bit (bit 0)
   * - 2 to n + 1
     - n bytes of the secure frame
   * - n + 2, n + 3
     - TC-CRC, high byte first

The sequence number counts fragments of the group modulo 2^14 and starts at 0
after reset. The start bit is set on a frame's first fragment and the end bit
on its last. The TC-CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1,
preset to FFFF, over bytes 0 to n + 1, most significant bit first, sent
inverted (ones' complement). The fragment that an abort ends carries the CRC
not inverted.

Codewords on the line
~~~~~~~~~~~~~~~~~~~~~

Fragments are carried in 65-octet codewords after the 64/65-octet
encapsulation of IEEE 802.3 clause 61, in the following exact form. Octet 0 of
a codeword is the sync octet: 0F for a data codeword, F0 for a control
codeword.

- A data codeword carries 64 octets of the fragment in progress.
- A control codeword that starts from idle has 50 (start, S) in octet 1 and
  the first 63 octets of a fragment in octets 2 to 64.
- A control codeword in which a fragment ends has 90 + k in octet 1
  (k = 0 to 63), then the fragment's last k octets in octets 2 to k + 1. The
  rest, if any, is either S (50) followed by the first octets of the next
  fragment up to octet 64, or idle octets (00) up to octet 64.
- An end is coded only in octet 1, so a fragment of fewer than 63 octets
  can't end in the codeword in which it starts from idle. Such a fragment is
  sent behind idle octets: octets 1 onward are idle up to S, which is placed so
  that the fragment's last octet is octet 64, and the next codeword has k = 0.

The block starts a codeword only when a fragment can start on that line, and
keeps ``line_tx_valid`` high from the sync octet to octet 64. It ends the
codeword with idle octets when the fragment ends and no next fragment can start
at octet k + 2. ``line_tx_valid`` falls only between codewords, and never
inside a fragment, except on a line that goes down, where it falls at once. A fragment can start when it is the first fragment of a
frame (cut through, its bytes produced at one a cycle), or when it is complete
in the line's partition with its header, and for a fragment that carries tag
bytes, once the tag is formed.

The receiver takes the same format. It counts 65 accepted bytes from the first
byte taken after idle or after the end of a codeword. A sync octet other than
0F or F0, an unknown control character, a data codeword with no fragment in
progress, or a start inside a fragment ends the fragment in progress as bad,
and the receiver skips to the end of the codeword. ``line_rx_valid`` may fall
anywhere.

Dealing over lines
~~~~~~~~~~~~~~~~~~

Line n is a member of group g when ``LINE_CFG[n].enable`` is 1 and
``LINE_CFG[n].group`` is g. A member line is usable when its weight is
nonzero and it is not down. Line n is down while ``line_tx_ready[n]`` has been
low for ``TX_TIMEOUT`` consecutive cycles or more; it is up again from the
first cycle in which ``line_tx_ready[n]`` is high. The block acts on both
changes one cycle after it sees them on ``line_tx_ready[n]``. When a line goes down its
partition is flushed (the fragments in it are lost), ``TX_LINE_TIMEOUTS``
counts the event, and its bit in ``TX_LINE_STATUS`` is set while it is down.
A ``LINE_CFG`` write flushes no partition; the fragments in it are sent.

Each line has a 24-bit charge Q(n). A fragment is dealt, when its first byte
is due, to the usable member line of its group with the least Q; of equal
ones, the lowest-numbered line wins. When the fragment's last byte is written,
Q(n) grows by (n_bytes + 4) x COST(n), where n_bytes is the fragment's payload
length and COST(n) = floor(65535 / weight(n)). An aborted fragment is charged
with the secure-frame bytes written into it, without the zero octets that
fill a short first fragment. Then, if every usable member of
the group has Q of at least 2^23, 2^23 is subtracted from each of them. On
every ``LINE_CFG[n]`` write, and when line n comes up, Q(n) is set to the
least Q of the group's other usable members, or 0 if there are none.

If a group loses its last usable line while a frame is open, the rest of the
frame is accepted and dropped.

RX path
~~~~~~~

A line that is not a member of an enabled group keeps ``line_rx_ready`` high
and drops what it receives, counted per fragment in ``RX_FOREIGN_FRAGMENTS``.
Writing ``LINE_CFG[n]`` flushes line n's receive queue and drops the frames
in assembly of its old and its new group. A fragment whose first octet
reaches the line after the write's transfer has ended is received under the
new configuration.

Fragments with a bad TC-CRC or a bad codeword are dropped and counted in
``RX_BAD_FRAGMENTS``, and so are fragments with no payload or more than 89
payload bytes, and fragments with both the start and the end bit set. Good fragments are queued per line. For each group the
resequencer keeps the expected sequence number E and looks at the oldest
queued fragment (the head) of each member line:

- A head with 1 <= (E - SN) mod 2^14 < 2^13 is stale (a duplicate or late
  fragment): it is discarded and counted in ``RX_STALE_FRAGMENTS``.
- A head with SN = E is taken into the frame in assembly, and E advances.
  If it is a start fragment and the frame in assembly already holds
  fragments, that frame is dropped and counted in ``RX_INVALID_DROPS``, and
  the start fragment begins the next frame.
- When every member line has a head and none has SN = E, or when the group's
  loss timer expires, fragment E is lost: ``RX_LOST_FRAGMENTS`` counts it, and
  the frame in assembly is dropped.
- After a loss, a dropped frame or a reset, the group waits for a start
  fragment. Heads that are not start fragments are discarded (and counted as
  stale) while no other member line holds a start fragment at its head, and E
  is taken from the start fragment found at a head; of several, the one with
  the least (SN - E) mod 2^14 wins.

The loss timer of a group counts cycles in which the group has a frame in
assembly or a queued fragment and makes no progress. It stands still while
the group's next fragment E waits for a fragment record or for room behind the
complete frames that wait for the check, and while the entitled line of the
group waits for a page. The entitled line is the one on which the resequencer
has found fragment E in progress with room for it in the frame, while no copy
of E waits at a head and no other copy is entitled. The timer expires after
``RX_LOSS_TIMER`` cycles. The frame that holds the page reserve counts as a
frame in assembly from the time it takes the reserve, also while it holds no
fragment. When such a frame is dropped empty, the copy of fragment E that the
entitled line is receiving is dropped as well, and counted in
``RX_STALE_FRAGMENTS`` if it ends good. A frame that grows past 26 fragments
or 1,626 bytes is dropped and counted in ``RX_INVALID_DROPS``.

A far end can hold fragment E back until a line of another group, or another
line of the same group, takes bytes again. A TX path that is looped back to
RX does this, because its host stream stops on the fragment that such a line
waits to send. Once the pages are short, the frame that holds the page
reserve (see the plan, RX unit, Page reserve) then waits for E while the other
lines wait for pages, and no port moves. A wait for a page on a line that is
not entitled does not stop the timer, so each group whose fragment E is held
back loses it when its timer expires: ``RX_LOST_FRAGMENTS`` counts fragment E,
the frame in assembly is dropped, and the group's later fragments are
discarded in SYNC and counted in ``RX_STALE_FRAGMENTS``. The dropped frames'
pages come back, and the waiting lines take bytes again.

Such a stall ends within ``RX_LOSS_TIMER`` + 4,096 cycles of its start, unless
a checked frame waits ahead of the dropped ones for the host. The timers
expire within ``RX_LOSS_TIMER`` cycles. The release then reads each dropped
frame through before its pages, and the page reserve with the owner frame,
come back: two words every three cycles, and three cycles for each record and
link word. The 116 data pages hold at most 1,856 words, 116 link words and
120 records, which takes at most 3,492 cycles, plus a few for the loss events.
No frame is lost in this way while every fragment E arrives within
``RX_LOSS_TIMER`` cycles of its group's last progress.

The far end's own timeout for a line held not ready (``TX_TIMEOUT`` on a block
of this kind) must exceed ``RX_LOSS_TIMER`` + 4,096 by at least the longest
page wait before such a stall, or the far end gives up first. Both registers
reset to 65,535, which does not meet this, so software lowers
``RX_LOSS_TIMER`` or raises the far end's ``TX_TIMEOUT`` before traffic.

In release 1.1 a wait for a page on any member line stopped the timer. A stall
in which a line of the group whose E is held back also waits for a page then
lasted for as long as the far end held E back. In the stalls of the looped-back
TX path that the testbench met, no line of the owner's group waited for a page,
and both releases end them in the same way. An owner whose frame holds no
fragment yet, and whose line stops in mid-fragment, stalled every group in
releases 1.1 and 1.2, because its timer did not run.

A frame is complete when its end fragment is taken. Complete frames are
checked one at a time, in the order in which they complete, so the frames of
one group are checked in sequence order. A frame is dropped and counted in
``RX_INVALID_DROPS`` when its secure length is outside 90 to 1,626 bytes, its
group field differs from the group of its lines, its PN is 0, or its
association ``{g, 1, AN}`` is not valid. Otherwise its tag is computed over the
whole frame in the buffer (tag pass). A frame whose tag differs is dropped and
counted in ``RX_TAG_FAILS``. At a tag match its PN is compared with the
association's highest accepted PN and, if greater, written as the new highest
in one step, before the next frame is checked. A frame whose PN is not greater
is dropped and counted in ``RX_REPLAY_DROPS``. A frame that passes is decrypted
and released on ``host_rx`` as one whole frame (payload only, ``tdest`` = its
group), and counted in ``RX_FRAMES``. ``host_rx_tvalid`` may fall between the
beats of a frame. Frames are never interleaved on ``host_rx``.

At most four complete frames are in check or release at once: the frame being
released, two checked frames waiting for it, and one in its header check,
tag pass or replay update. Later frames wait until one of these has left.
While ``host_rx_tready`` is low, the check therefore runs up to three frames
ahead of ``host_rx``. A drop is counted when the frame leaves its tag pass for
a checked stage, so that of a frame waiting in its tag pass behind two checked
frames is counted once the frame being released has left. A key command waits
for the checked frames that passed (Key commands), and a frame of the
association whose header check comes after the command is dropped as invalid.

Buffer pages and ready
~~~~~~~~~~~~~~~~~~~~~~

The reorder and hold buffer has 116 data pages of 60 bytes. Each line packs
its good fragments into a chain of pages of its own, each fragment from a
4-byte boundary with its payload and TC-CRC bytes. Pages are taken as fragment
data arrives and freed when the data has been released or dropped. Of the free
pages, a reserve of at most 46 pages is held back for the frame that its group
expects next, enough for that frame to complete and for the next such frame
to start once it has left. One frame at a time may use it. The reserve shrinks
as that frame fills and as the other groups' frames need fewer pages to
complete. The RX path section of the plan derives its size.
``line_rx_ready[n]`` is low while line n's next byte would need a page that
it may not take, or while its queue of eight fragments is full. It also falls
for a few cycles while the line waits for a page grant or a write slot of the
buffer.

Registers
---------

The register file is in the core domain and is reached through the AHB-Lite
slave. Only word accesses (``hsize`` = 2) to word-aligned addresses are
allowed. A transfer of another size, to an address not in the table, or any
transfer while the core is in reset, ends with the two-cycle ERROR response. A
write to a read-only register is ignored with an OKAY response. Every transfer
has wait states while it crosses to the core domain.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 000
     - ``ID``
     - RO
     - 5BEF0100
     - block identifier and version
   * - 004
     - ``FRAG_SIZE``
     - RW
     - 64
     - [6:0] F; a write outside 64 to 89 ends with ERROR and is not applied.
       Each frame takes ``FRAG_SIZE`` at its set-up (Host TX stream), and a
       write applies to frames set up after it.
   * - 008
     - ``TX_TIMEOUT``
     - RW
     - 65535
     - [19:0] cycles; a write of 0 ends with ERROR
   * - 00C
     - ``RX_LOSS_TIMER``
     - RW
     - 65535
     - [19:0] cycles; a write of 0 ends with ERROR
   * - 010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 tx_discard, 1 tx_abort, 2 tx_exhausted, 3 tx_line_timeout,
       4 rx_tag_fail, 5 rx_replay, 6 rx_lost, 7 key_done
   * - 014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [7:0] enables of the bits above
   * - 018
     - ``TX_AN``
     - RW
     - 0
     - [g] AN used by group g for TX, taken by each frame at its set-up
   * - 01C
     - ``TX_LINE_STATUS``
     - RO
     - 0
     - [n] line n is down
   * - 020 + 4n
     - ``LINE_CFG[n]``
     - RW
     - 0
     - [2:0] group, [3] enable, [15:8] weight
   * - 040 to 04C
     - ``KEY0`` to ``KEY3``
     - WO
     - 0
     - key bytes 4i to 4i + 3, byte 4i in [31:24]; read as 0
   * - 050
     - ``SALT``
     - WO
     - 0
     - salt, first byte in [31:24]; read as 0
   * - 054, 058
     - ``PN_INIT_LO``, ``PN_INIT_HI``
     - RW
     - 1, 0
     - first TX PN written at an install
   * - 05C
     - ``KEY_CMD``
     - RW
     - 0
     - write: [4:0] association, [9:8] command (1 install, 2 retire), other
       bits ignored; read: [31] busy, [9:8] and [4:0] of the last command,
       other bits 0
   * - 060
     - ``ASSOC_VALID``
     - RO
     - 0
     - [a] association a is valid
   * - 064
     - ``ASSOC_EXHAUSTED``
     - RO
     - 0
     - [a] TX association a has sent PN 2^64 - 1
   * - 080
     - ``TX_FRAMES``
     - RO
     - 0
     - frames set up for sending
   * - 084
     - ``TX_DISCARDS``
     - RO
     - 0
     - frames discarded at set-up
   * - 088
     - ``TX_ABORTS``
     - RO
     - 0
     - frames aborted for length
   * - 08C
     - ``TX_EXHAUSTED_DROPS``
     - RO
     - 0
     - frames dropped on an exhausted association
   * - 090
     - ``TX_LINE_TIMEOUTS``
     - RO
     - 0
     - lines gone down
   * - 094
     - ``RX_FRAMES``
     - RO
     - 0
     - frames released
   * - 098
     - ``RX_TAG_FAILS``
     - RO
     - 0
     - frames dropped for their tag
   * - 09C
     - ``RX_REPLAY_DROPS``
     - RO
     - 0
     - frames dropped for their PN
   * - 0A0
     - ``RX_INVALID_DROPS``
     - RO
     - 0
     - frames dropped for length, group, PN 0 or association
   * - 0A4
     - ``RX_LOST_FRAGMENTS``
     - RO
     - 0
     - fragments declared lost
   * - 0A8
     - ``RX_STALE_FRAGMENTS``
     - RO
     - 0
     - fragments discarded as stale or while waiting for a start
   * - 0AC
     - ``RX_BAD_FRAGMENTS``
     - RO
     - 0
     - fragments with a bad TC-CRC or codeword
   * - 0B0
     - ``RX_FOREIGN_FRAGMENTS``
     - RO
     - 0
     - fragments on lines in no enabled group

Counters wrap at 2^32. ``IRQ_STATUS`` bits are set by their events and cleared
by writing 1. ``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero.

Key commands
~~~~~~~~~~~~

The key is written to ``KEY0`` to ``KEY3``, the salt to ``SALT`` and, for a TX
association, the first PN to ``PN_INIT``. Writing ``KEY_CMD`` with command 1
(install) then clears the association's valid bit at once, waits until no open
TX frame, no frame in check or release and no queued keystream job uses the
association, writes the round keys, H and salt, writes the TX next PN
(``PN_INIT``) or the RX highest accepted PN (0), clears the exhausted bit and
sets the valid bit. Command 2 (retire) clears the valid bit and waits in the
same way. ``KEY_CMD.busy`` is 1 until the command has finished, when
``IRQ_STATUS.key_done`` is set. A write to ``KEY_CMD`` while busy, with another
command code, or an install on a TX association with ``PN_INIT`` = 0, ends
with ERROR and is not applied. A TX frame that the association's valid bit
does not allow at set-up is discarded; a TX frame already open when the bit
clears is finished under its key.

TX sends PN 2^64 - 1 and then marks the association exhausted. Later frames on
it are dropped until the next install.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- AHB writes and hardware updates of one register: a counter that is read in
  the cycle of an event returns the value before the event. A write of 1 to an
  ``IRQ_STATUS`` bit in the cycle in which its event sets it leaves it set.
- Packet-number RAM: TX frame set-up comes first, then the RX replay update,
  then key installs. The replay compare and update of one frame is one
  read-modify-write that nothing else splits.
- Round-key banks: keystream jobs come first, then TX set-up reads, then RX
  set-up reads, then key writes.
- Keystream jobs: the blocks of a fragment being cut through to its line come
  first; otherwise TX and RX alternate block by block. GHASH multiplies
  alternate likewise, except that a TX frame whose tag falls in its first
  fragment goes first until its tag is formed.
- Frames of one group are checked in order; the order of frames of different
  groups on ``host_rx`` is the order in which they complete.

Clocks, resets and test
-----------------------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own clock. It clears only its own domain. A reset ends at
the second rising edge of its own clock after its pin rises, or one edge later
when the pin rises within the setup or hold window of an edge. The first cycle
after a reset ends is the one that follows that edge.

While the core is in reset, ``host_tx_tready``, every ``line_rx_ready``,
``host_rx_tvalid`` and every ``line_tx_valid`` are low. Every register returns
to its reset value, so every association becomes invalid and every line
leaves its group; the RAM contents are kept but are not used until written
again. The AHB slave ends a pending transfer and every new one with ERROR
until the core is out of reset.

A fabric reset alone returns the AHB slave to idle (``hreadyout`` high, OKAY).
A write whose transfer is cut by the fabric reset takes effect whole or not at
all; the core domain carries on.

Both resets must be held low for at least 8 ``clk_fabric`` cycles (133.4 ns),
with both clocks running. A transfer may begin in the first cycle after
either reset ends, that is with its address phase sampled at the third rising
edge of ``clk_fabric`` after ``rst_fabric_n`` rises. An address phase sampled
earlier falls in the fabric reset: it has no effect and the slave stays idle.
The fabric domain sees the core out of reset three ``clk_fabric`` edges after
the core reset ends; until then transfers end with ERROR.

In ``test_mode`` each reset is taken from its pin and the macros' enables are
held low. Scan test is stuck-at only: ``scan_en`` changes with both clocks
stopped, and must be settled 8.5 ns (one core period) before the next clock
edge, whether that edge shifts or captures. In functional operation
``scan_en`` and ``test_mode`` are held low.

Memory BIST
~~~~~~~~~~~

The memory BIST bus reaches the 15 ports of the ten macros. The bus inputs are
registered in ``clk_core``; these registers have no reset, so BIST works with
``rst_core_n`` low and ``clk_core`` running. BIST is meant to run with the core
in reset; with the core running, functional results are undefined while
``mbist_en`` is high.

.. list-table::
   :header-rows: 1

   * - ``mbist_sel``
     - Port
     - Address bits
     - Data bits
   * - 0 to 3
     - round-key banks ``rk0`` to ``rk3``
     - 7:0
     - 63:0
   * - 4
     - packet-number RAM ``pn``
     - 5:0
     - 63:0
   * - 5 + 2b, 6 + 2b
     - reorder buffer ``rb<b>`` port A, port B (b = 0 to 3)
     - 8:0
     - 31:0
   * - 13, 14
     - TX FIFO ``txf`` port A, port B
     - 7:0
     - 31:0

``mbist_en`` switches every macro to its BIST inputs. The controller raises
it at least two cycles before the first access and drops it no earlier than
two cycles after the last; ``mbist_men`` must be low in those cycles. An access
is presented in one cycle: ``mbist_men``, ``mbist_sel``, ``mbist_addr``, and
``mbist_wen`` with ``mbist_din`` and ``mbist_bm`` (bit mask, 1 writes the bit)
for a write, or ``mbist_ren`` for a read. The data of a read presented in
cycle c is on ``mbist_dout`` in cycle c + 4 and stays there until the next
read's data arrives. Unused high bits read as 0.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Specification
   * - TX latency
     - cycles from the first payload beat of a frame accepted on ``host_tx``
       (cycle 0) to the cycle in which its first ciphertext byte is taken on
       ``line_tx``, with no other traffic and every ``line_tx_ready`` high
     - at most 27
   * - cycles per block
     - cycles of the sustained phase over cipher blocks completed in it
       (keystream and tag masks of both directions)
     - at most 10.0
   * - payload rate
     - payload bits through the block in both directions in the sustained
       phase, over its time
     - n/(n+1) of 1.506 Gb/s for frames of n blocks
