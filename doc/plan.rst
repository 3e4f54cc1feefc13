Shendi-BEF plan
===============

Shendi-BEF is the bonded-line encryption framer of an eight-line
G.fast/VDSL2 distribution-point unit. It encrypts frames from the node's
Ethernet switch with AES-128-GCM, cuts each secure frame into G.998.2
fragments, deals them over the lines of a bonding group by rate weight and
carries them in 64/65-octet codewords. In the other direction it resequences
the fragments of each group, holds each frame until its tag checks and
releases or drops it. It is one flat level, ``shendi_bef``, on IHP SG13G2 with
ten SRAM macros, a 117.6 MHz core clock (``clk_core``) and a 60 MHz register
bus clock (``clk_fabric``). What the ports and registers show is specified in
the interface document; this plan is the specification of how the block is
built, with its floorplan and clocking, and derives the sizes and margins.

Data flow
---------

.. code-block:: text

   host_tx --> tx_ingress --> tx_splitter --> tx_lines (txf) --> line_tx[7:0]
                  |   ^            ^
         jobs,    v   | keystream  | line down
         GHASH  crypto_core: aes_engine, key_store (rk0..rk3),
                  ^   |         key_expand, ghash
                  |   v
   host_rx <-- rx_check <-- rx_reseq <-- rx_buffer (rb0..rb3) <-- rx_lines <-- line_rx[7:0]
                  |
                pn_store (pn)      cfg_regs <-- crossing --> ahb_slave <-- ahb_*
                                   mbist_bus <-- mbist_*

The TX path accepts 16-byte units of each group's frame into a per-group
context, forms counter blocks, XORs the keystream and feeds GHASH, and writes
fragments with their headers into the line partitions of the TX FIFO. The RX
path deframes each line, packs fragment payload into per-line page queues,
resequences per group, then checks (tag pass, replay) and releases frames one
at a time. The keystream engine and the GHASH multiplier are shared by both
directions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``aes_engine``
     - one AES-128 round per cycle with depth-16 tower-field S-boxes, job queue
       and arbitration between TX and RX
   * - ``key_store``
     - four round-key banks as two pairs, pair mux and round-key register,
       set-up reads of H and salt
   * - ``key_expand``
     - round keys of a written key, one per cycle, four S-boxes
   * - ``ghash``
     - one digit-serial GF(2^128) multiplier (``GHASH_DIGIT`` bits a cycle)
       with eight TX contexts and one RX context
   * - ``pn_store``
     - packet-number RAM, 64-bit increment, replay compare and update,
       arbitration
   * - ``tx_ingress``
     - host stream in, per-group contexts, keystream XOR, header and tag
   * - ``tx_splitter``
     - fragmenting, sequence numbers, dealing by byte charge, line down
   * - ``tx_lines``
     - TX FIFO partitions, eight 64/65-octet encapsulators, TC-CRC
   * - ``rx_lines``
     - eight deframers: codeword sync, fragment header, TC-CRC, byte packing
   * - ``rx_buffer``
     - pages, link table, free list, per-line queues, reserve
   * - ``rx_reseq``
     - resequencing per group, stale and lost fragments, frame assembly
   * - ``rx_check``
     - validity, tag pass, replay check, release pass, host stream out
   * - ``cfg_regs``
     - register file, counters, interrupt, key commands
   * - ``ahb_slave``
     - AHB-Lite slave and the request side of the register crossing
   * - ``mbist_bus``
     - BIST bus register, distribution to 15 macro ports, read-data return

``crypto_core``, ``tx_path`` and ``rx_path`` group these units for wiring
only. The measured cell and flop counts are in the synthesis section below.

Memories
--------

All macros are the kit's, behind one wrapper module per shape. ``A_DLY`` and
``B_DLY`` are tied high. The bit masks are tied high except on the BIST inputs.
The synthesis script builds the macro list from the kit and leaves out
RM_IHPSG13_1P_512x64, so an instance of that shape fails synthesis.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``rk0`` to ``rk3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - round keys, H and salt: 32 associations x 8 entries of 128 bits in
       each pair
   * - ``pn``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - TX next PN (words 0 to 15), RX highest accepted PN (16 to 31)
   * - ``rb0`` to ``rb3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - reorder and hold buffer, 128 pages of 64 bytes, page p in bank p mod 4
   * - ``txf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - TX FIFO, eight partitions of 32 words

The ten macros cover 1.122 mm2.

Round-key banks
~~~~~~~~~~~~~~~

The withdrawn 512x64 pair gave one 128-bit word a cycle. The four 256x64 banks
form two pairs with their own addresses, banked by round. The odd pair (``rk0``
high word, ``rk1`` low word) holds rk0, rk1, rk3, rk5, rk7, rk9 and H; the even
pair (``rk2``, ``rk3``) holds rk2, rk4, rk6, rk8, rk10 and the salt. Each
association has 8 entries in each pair, at address ``{association, slot}``. A
block reads 6 entries from the odd pair and 5 from the even one, so each pair
has 4 or 5 free cycles in every 10 for set-up reads and key writes. Block k+1's
rk0 is read from the odd pair in the same cycle as block k's rk10 from the even
pair, so blocks follow with no gap. The pair select is registered with the
address, and the pair mux sits in the read cycle ahead of the round-key
register, so the round cycle starts from a flop. The round rate, ports and TX
latency are those of the withdrawn shape.

SRAM read budgets
~~~~~~~~~~~~~~~~~

Every macro read is captured by a flop at the DOUT pins, with at most one mux
level ahead of it. The slow-corner Liberty gives these clock-to-DOUT delays
(at the smallest load), from which the time left for wire and the mux follows
with a 5% late derate on the macro, 0.25 ns setup uncertainty and 0.34 ns
setup of a scan flop:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT (ns)
     - Derated (ns)
     - Left of 8.5 ns (ns)
   * - 256x64 single port
     - 5.15
     - 5.41
     - 2.50
   * - 64x64 single port
     - 5.15
     - 5.41
     - 2.50
   * - 512x32 two-port
     - 6.56
     - 6.88
     - 1.03
   * - 256x32 two-port
     - 5.25
     - 5.52
     - 2.39

The reorder buffer's two-port macros leave about 1 ns, so their read data goes
straight into the capture flop in the wrapper. The clock tree gives each macro
the insertion delay of its capture flops or less, so a late macro clock does
not eat this margin.

Keystream engine
----------------

Jobs are TX payload blocks, TX tag masks, RX tag masks, RX payload blocks and H
for a new key. A block takes exactly 10 cycles. The first AddRoundKey is done
in the last round's cycle of the previous block, from the first-key register.
The round loop holds one 2:1 mux, AddRoundKey comes last, and round 10's result
goes to its own register off the loop.

Round budget at the slow corner with scan flops, from the plan's cell figures:

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - clock to Q of a scan flop
     - 0.44
   * - SubBytes (depth-16 tower-field S-box)
     - 5.3 left
   * - MixColumns
     - 0.93
   * - AddRoundKey
     - 0.31
   * - loop mux
     - 0.29
   * - setup
     - 0.34
   * - uncertainty
     - 0.25
   * - 5% derate on 8.5 ns of path
     - about 0.4

The round path was timed at gate level after the first synthesis; the figure
is in the synthesis section.

Throughput
~~~~~~~~~~

A frame of n blocks costs the engine n + 1 blocks (the tag mask) and GHASH
n + 2 multiplies (the header and the length block). With both directions
loaded the engine never idles and completes one block every 10 cycles, 16
bytes every 85 ns or 1.506 Gb/s. The payload rate is n/(n+1) of that:

.. list-table::
   :header-rows: 1

   * - Payload bytes
     - Blocks n
     - Payload rate (Gb/s)
   * - 64
     - 4
     - 1.205
   * - 128
     - 8
     - 1.339
   * - 209
     - 14
     - 1.406
   * - 384
     - 24
     - 1.446
   * - 1,600
     - 100
     - 1.491

The node's 1.4 Gb/s cap is covered for frames of 209 bytes and more. Below
that the tag mask block, which GCM needs once a frame, and the fixed round
rate set the limit; no change within the requirements removes it. GHASH at 32
bits a cycle takes 4 cycles a multiply and keeps up with one direction alone
whenever 4(n + 2) <= 10(n + 1), which every frame meets.

TX and RX alternate block by block, except that the blocks of a fragment being
cut through to its line go first. A frame's payload blocks run back to back
and its tag mask follows the last of them.

RX releases a frame only after its tag pass, which hashes the whole frame
first. While the release has nothing to issue, the tag pass of the next frame
shares GHASH with TX, one multiply each in turn, so TX gets a multiply every
2S cycles (S cycles a multiply). TX keeps the engine busy only if 2S <= 10,
that is S <= 5, so the digit must be at least 26 bits. At 16 bits (S = 8) TX
got a multiply every 16 cycles, and blocks waiting for GHASH left the engine
idle in 2,170 of the 30,000 cycles of the workload's sustained phase. At 26
bits (S = 5) TX gets exactly one multiply a block, with no margin for the
frame's init, header and length blocks, and the wait is 28 cycles at seed 1
and 158 over seeds 1 to 10. At 32 bits (S = 4) TX gets one every 8 cycles and
the wait is gone at seed 1 (12 cycles over seeds 1 to 10), so ``GHASH_DIGIT``
is 32. The run record "Engine idle cycles of the sustained phase" has the
figures. Cut-through first fragments then started only from an empty
pipeline, which idled the engine while the pipeline drained. A lead now starts
with up to two blocks ahead of it, which the faster GHASH clears before the
fragment's units need the room (TX unit reference, section Cut-through). The sustained phase
then runs at 9.985 cycles a block at the sign-off seed.

TX path
-------

A unit of 16 bytes is accepted into the context of its group. A frame whose
group has no usable line or no valid key is discarded at set-up, before a PN
or sequence number is used. The first fragment of a frame is cut through: it
starts on its line at once and its blocks are urgent jobs for the engine.
Every other fragment starts only when it is complete in its partition with its
header, and a fragment that carries tag bytes only once the tag is formed.
Fragments are dealt over the usable member lines by byte charge, as the
interface document fixes; the charge of a fragment is added when its last byte
is written, before the group's next fragment is dealt, so fragments of unequal
length (89 and 1 bytes at F = 89 with 64-byte frames) load the lines equally.

The TX latency without contention follows the plan's schedule: the group is
known in cycle 1, the PN, salt and rk0 reads are issued, the engine needs 13
cycles from a job's accept to its keystream, and the 14 header octets (sync,
start, fragment header and security header) leave while the cipher runs. The
unit bench of the TX path and the workload run of the testbench measure it.

RX reorder and hold
-------------------

Each line packs the payload of its good fragments into its own chain of
pages, taken as data arrives. A reserve of pages is held back for the frame
that its group expects next, so that younger frames can never lock it out,
and one frame at a time may use it. The resequencer compares each group's
expected sequence number with the head fragment of every member line, drops
stale heads, declares a fragment lost when every member line holds a later
one or the loss timer expires, and queues complete frames for the checker.
Frames are checked one at a time in the order in which they complete. At a
tag match the PN is compared with the highest accepted and written back in one
read-modify-write before the next frame is checked; a frame that passes is
decrypted on release. Checked frames wait with their verdicts in two checked
stages between the tag pass and the release, so that the tag pass can take
the next frames while the release still runs: up to four frames are in the
checker, one released, two checked and one in its tag pass. The exact rules, each with the model-checking result
that forced it, are in the protocol chapter below.

A far end that loops TX back to RX can hold a group's next fragment behind a
line that waits for a page. Only the wait of the line that carries fragment
E stops the group's loss timer, so a group whose fragment E is held back
loses it when its timer expires. A wait on any member line, as first built,
let such a stall last for as long as the far end held E back (design review
row 25). Two other rules were weighed. Letting every group's
timer run through page waits while the reserve owner frame assembles ended
the stall too, but lost frames where the far end held nothing back: on that
RTL the top-level runs ``checked_stages`` (frames held behind ``host_rx``,
``RX_LOSS_TIMER`` of 3,000 cycles) and ``line_loss`` (four 1,600-byte frames at
once, ``RX_LOSS_TIMER`` of 400) each lost two frames. Lending reserve pages to
a frame whose remaining need fits ends a stall without a loss only where that
frame's own bytes are not held back too, and it needs each waiting frame's
need compared with the free count in the page grant, new logic on the grant
path that spare gates cannot hold. The rule taken declares a loss only where a
group's next fragment is missing, which is what the timer is for.

That rule alone leaves one stall that a far end can cause (design review row
38): an owner whose frame holds no fragment yet, with its line stopped in the
middle of that fragment, has no timer running, while the other groups' lines
carry their fragment E and wait for a page. Release 1.3 therefore counts the
empty frame of an owner that is not held as a frame in assembly for the loss
timer, so that its expiry drops the frame and gives the reserve back, and
rolls back fragment E on the group's entitled line when that empty frame is
dropped. Without the roll-back the loopback model deadlocks with a pool of
two pages, because the pages of dropped empty owners add up. With it the
model passes at every size run, and the RX unit bench's ``owner_empty`` ends
its stall at the owner's timer (4,501 cycles, one frame lost). The run record
"Murphi runs of the RX protocol" has the figures.

Eight KB hold fewer than five maximum secure frames (26 pages each), so with
many slow lines receiving long frames at once the buffer, not the lines, sets
the RX rate: frames past the reserve complete one at a time, and a line whose
next byte has no page holds ``line_rx_ready`` low. The RX chapter gives the
bound measured in its unit bench.

Clocks, resets and test
-----------------------

``clk_core`` runs everything except the AHB slave, which runs on
``clk_fabric``. Each AHB transfer crosses by a four-phase request and
acknowledge handshake through two-flop synchronizers; the core copies address
and data when it sees the request, and the holding registers on both sides
have no reset. Each reset asserts asynchronously, is released through a
synchronizer and clears only its own domain. Each domain's in-reset level
reaches the other through an asynchronously set capture flop followed by two
plain flops, so logic that is not in reset only sees a synchronized level.

The minimum reset length is 8 ``clk_fabric`` cycles for either reset. A core
reset must last until the slave has dropped its request and the core's request
synchronizer has seen it low: about 4 fabric cycles less 2 core cycles (49.7
ns) with one cycle allowed for a metastable first stage. A fabric reset must
last until the core's acknowledge is low: about 5 core cycles less 2 fabric
cycles (9.2 ns). Eight fabric cycles (133.3 ns) leave more than twice the
longer bound; the control chapter gives the derivation.

Scan is full scan with nine chains, eight in ``clk_core`` and one in
``clk_fabric``, so that no chain crosses clocks. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with ``scan_en`` on SCE.
In test mode each reset is taken from its pin and the macros' functional and
BIST enables are held low. Memory BIST runs with the core in reset and
``clk_core`` running; the read latency is 4 cycles.

Floorplan
---------

The core was sized from the synthesized area of the frozen RTL at 53%
utilization, counting standard cells and macros, in a 1.5:1 rectangle whose
long side runs west to east. The die keeps that outline, so that pins, grid
and macro places stay as delivered, and the GHASH digit of 32 starts it
above the specification's 53%, a miss listed in ``signoff/pending`` (row
``utilization-start``) that the floorplan check prints as such. No macro is turned, every pin edge faces logic or the key channel, and
no port crosses a macro.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Pins face
   * - north edge, one row
     - ``rb2``, ``rb3``, ``txf`` (unmirrored)
     - south
   * - south edge, one row
     - ``pn``, ``rb0``, ``rb1`` (mirrored about the x axis)
     - north
   * - middle of the band, an island of two columns, each of two rows facing
       a shared channel
     - ``rk0`` over ``rk2``, then ``rk1`` over ``rk3``
     - the channel

The plan's island had its two columns abutting. On the first placement its
channel overflowed 2,523 gcell edges in global routing, nearly all at the
channel's ends. Opening the island into two columns 80 um apart lets the
buses of each half turn out through the gap and cut the overflow to 22 edges
on the same netlist; a taller channel cut it to 223 and cost 79 um of the
band's height. The run record on splitting the key island has the figures.
The gap is now 140 um, because the nets that cross the island filled the
80 um gap to about 160% of its routing capacity and were routed round it.

The channel is kept free of logic, and the gap and the channel's mouths
beyond the island's ends are free of cells. The macros block Metal2 to Metal4,
so every wire from the channel leaves by an end or the gap. Logic placed in
the channel sent about 2,000 nets out that way, and the global route
overflowed at the west end and across the macros. With only the buffers of
the banks' own pin nets in the channel, the capture registers and key
expansion stand beyond its ends and the gap. The run record "Key channel kept
free of logic" has the figures.

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with Metal5
stripes over each macro's VDD pin band next to its pin edge and over its
VDDARRAY band; TopMetal2 is left to the chip. The layout chapter gives the
stages, the pin order of every edge and the grid.

Size and the GHASH digit
------------------------

The plan put the block at about 31,000 cells as placed with ``GHASH_DIGIT`` at
16. The first synthesis of the full RTL gave 153,486 cells and 22,659 flops,
about five times the plan, and cutting the RX and TX paths has since brought
it to 110,716 cells and 16,547 flops (synthesis of the dry-run snapshot
recorded in the runs table). The GHASH digit adds cells above 16 (19, 22, 26
and 32 bits cost 967, 1,875, 3,069 and 4,785 more cells in the unit's own
synthesis). It stayed at 16, the smallest legal width, until the sustained
rate showed that TX needs a multiply at least every 10 cycles while the RX
tag pass takes every other one (section Throughput). At 32 bits ``ghash``
has 16,020 cells against 11,344 at 16, and the same 2,574 flops, since the
operand register stays 128 bits wide. The block as synthesized went from
96,720 to 101,239 cells. The planned size is corrected: the block as built is
well over 31,000 cells. Most of the excess lies in per-group and per-line
state and the logic over it, and that state is the first target of further
reduction.

Each unit below was synthesized on its own with the block's libraries and
register rules, and the rest of the block with the units as black boxes. The
sum of these runs is within about one percent of the block's own synthesis,
which can optimize across units, so the split can be read as the block's. The
last column names the registers and arrays that make each unit's excess.

.. include:: unit_sizes.rst

Unit reference
--------------

.. include:: units/crypto.rst

.. include:: units/control.rst

.. include:: units/rx_protocol.rst

.. include:: units/rx.rst

.. include:: units/flow.rst
