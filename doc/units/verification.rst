Verification
============

The block is verified at its ports by the top-level testbench
``shendi_bef_tb`` against the specification (Shendi-BEF interface), with a
reference model in Python behind it. Both were written from the specification
and the standards it names, not from the RTL. The bench sends traffic in both
directions, programs the block over AHB, runs BIST, and checks every byte that
leaves the block, every counter and every interrupt bit that its traffic moves.

Reference model
---------------

``model/`` holds the function of the block in plain Python.
``python3 model/test_model.py`` runs its checks and fails with exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents and checks
   * - ``aes.py``
     - AES-128 with its S-box built from the field inverse and the affine map;
       FIPS-197 appendix C.1
   * - ``gcm.py``
     - GHASH and GCM with a 96-bit IV; test cases 1 to 4 of the GCM
       specification (McGrew and Viega), each also with a changed tag
   * - ``framing.py``
     - secure frame, TC-CRC, cutting into fragments, 64/65-octet codewords
       in both directions; the CRC-16 check value of ``123456789`` (29B1), SN
       wrap, codeword forms, bad sync, start inside a fragment, data
       codeword outside a fragment
   * - ``dealing.py``
     - byte charge per line, least charge first, the 2^23 subtraction and the
       charge of a line that becomes usable; balance at F = 89 and a 2:1 byte
       load for weights 2:1
   * - ``receive.py``
     - resequencer, frame check and replay, event by event; in-order
       release, lagging lines, duplicates, loss, loss timer, replay, invalid
       frames, TC-CRC errors and foreign fragments
   * - ``gen_cases.py``
     - writes ``tests/cases/secure_frames.hex``, ``line_octets.hex`` and
       ``dealing.hex``; ``test_model.py`` fails when they are not current

The bench reads the three case files at time zero and compares its own
secure frames, codeword encoder and decoder and dealing order with them,
after checking its AES and GCM against FIPS-197 C.1 and GCM test cases 2 to 4.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``tb/bench_crypto_pkg.sv``
     - AES-128, GHASH, GCM and the secure frame of an association
   * - ``tb/bench_line_pkg.sv``
     - TC-CRC, fragments, codeword encoder and decoder, dealing model, checks
       against the model's cases
   * - ``tb/bench_score_pkg.sv``
     - TX scoreboard, RX scoreboard, far end of the RX lines, random source
   * - ``tb/shendi_bef_tb.sv``
     - clocks, resets, port drivers and monitors, AHB-Lite master, BIST
       driver, the runs

``clk_core`` takes its period from ``+period_ns`` and ``clk_fabric`` runs at
16.667 ns with its edges away from the core clock's. Both resets are low from
time zero for ten fabric cycles. Outputs are judged only from the second core
cycle of that reset on, so a netlist may start from any state. Every later
reset is held low for 8 fabric cycles and 0.1 ns, the specification's
minimum. The bench's own random source is a 64-bit xorshift seeded from
``+seed``, so a seed gives the same traffic in every simulator.

The bench samples the ports at the rising clock edge and drives its inputs
just after it. The program of each run changes the drivers' state only at
falling edges.

Drivers
~~~~~~~

The host TX driver keeps a queue of frames per group and presents one beat at
a time until it is taken. It keeps one frame of each group open, switches
groups only after a multiple of 16 payload bytes or after ``tlast``, and sends
the first F - 10 payload bytes of a frame back to back. Gaps in
``host_tx_tvalid`` come only after those bytes.

The far end builds RX secure frames with its own keys, cuts them into
fragments and deals them over the group's lines, one fragment a line in turn.
Each line carries whole codewords, at a rate set by a credit (one byte every
k cycles, or k bytes in m cycles), with optional random gaps and pauses.
Faults are built from these parts: changed bytes, duplicated, old and
malformed fragments, a bad sync octet in a fragment's last codeword, wrong PN,
group field or AN, and replayed copies under fresh sequence numbers.

The AHB master makes one single transfer at a time, with ``ahb_hready`` tied to
``ahb_hreadyout``. A transfer marked as pipelined has its address phase
presented in the data phase of the one before, as AHB-Lite allows, so it is
sampled at the edge that ends that data phase, also at the end of the second
cycle of an ERROR response. After a fabric reset the master waits until the
reset has ended, so that its first address phase is sampled at the third rising
``clk_fabric`` edge after the pin rises. The ``resets`` run can also have a
transfer sampled at a chosen rising edge, in or out of reset, and the next one
as soon as the first has ended. In ``fabric_reset_write`` the master is not
reset, as a master outside the block's reset is not: it carries on through the
fabric reset and takes the idle slave's OKAY as the end of its transfers. The
BIST driver presents one access a cycle and
checks read data four cycles later. It keeps its own copy of every word of the
ten macros, the two ports of a two-port macro sharing one, and reads every port
against that copy once all of them have been written.

Between phases a run waits for its traffic to drain: every host frame taken,
every expected fragment seen on the lines, the far end idle, every RX frame
owed released and the TX lines quiet for 100 cycles. A phase fails when it has
not drained within its limit or when no port has moved for 10,000 cycles, far
longer than the quietest spell of a working block (the tag pass of a maximum
frame), so a stuck block ends the run early.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Checker
     - What it holds the block to
   * - line decoder, per TX line
     - codeword forms, ``line_tx_valid`` high from sync octet to octet 64 and
       between the codewords of a fragment, no unknown octet
   * - TX scoreboard
     - every fragment byte against the expected secure frame (key, salt, PN,
       AN, group), header, start and end bits, TC-CRC, fragment size F, SN
       per group without gaps and in order on each line, the line that the
       charges give, aborted frames, latency
   * - aborted frames
     - the aborting fragment ends at once with the TC-CRC inverted. An
       aborted first fragment keeps the end bit 0, and when it would end inside
       its first codeword it is filled with zero octets (Host TX stream). The
       dealing model charges an aborted fragment with the secure-frame bytes
       up to the frame's end, without those zero octets
   * - RX scoreboard
     - frames on ``host_rx`` in order within a group, byte for byte, with
       ``tkeep`` and ``tdest``; frames marked to be dropped never released;
       every frame marked to be released released
   * - counters and ``IRQ_STATUS``
     - TX counters and ``RX_FRAMES`` exact, other RX counters within the
       range each run states; every interrupt bit that an event set, and no
       other; ``ahb_irq`` against ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - reset monitor
     - ``host_tx_tready``, ``line_rx_ready``, ``host_rx_tvalid`` and
       ``line_tx_valid`` low while ``rst_core_n`` is low and at the first
       three rising edges after it rises; the AHB slave idle (``hreadyout``
       high, OKAY) while ``rst_fabric_n`` is low and at the first three rising
       edges after it rises
   * - AHB master
     - two-cycle ERROR response, no wait state or ERROR without a transfer,
       no unknown read data, every address phase taken and every transfer
       ended within 2,000 cycles
   * - ready of foreign lines
     - ``line_rx_ready`` high on every line in no group, outside the cycles
       of a ``LINE_CFG`` write
   * - end fragment behind the first (``latency_f89``)
     - on a one-line group, an end fragment that fits from the octet after
       the end of the frame's first fragment starts there, once the line has
       been held for 200 cycles before the first fragment's last octet
   * - pages of stale fragments (``line_loss``)
     - with seven stale fragments dropped on line 1 ahead of one that waits,
       line 3 sends three whole 1,600-byte frames before the buffer holds it
       back (Buffer pages and ready)

The dealing order is checked in sequence order: the bench applies each
fragment's charge in turn, so it does not depend on when fragments reach the
lines. Where a line goes down, the group is checked for content only, and
frames that lost fragments in the flushed partition are matched again by the
PN of the next start fragment.

Workload figures
~~~~~~~~~~~~~~~~

The sustained phase is a window of 180,000 cycles that starts 4,000 cycles
after both directions are loaded. Groups 0 to 3 have two lines each, every
``line_tx_ready`` is high, the host keeps two frames queued per group and the
far end keeps at least six fragments queued per group, at one byte a cycle a
line. Frame lengths are drawn evenly from 64, 128, 256, 384, 576, 1,024,
1,500, 1,600 and, for the other two draws in ten, any length from 64 to
1,600. Blocks are credited as payload leaves the block, 1/16 block a byte, on
``line_tx`` after the bench has taken the fragment in sequence order and on
``host_rx``, and a frame of L bytes is completed to ceil(L/16) + 1 blocks
with its last byte. ``cycles_per_block`` is the window over the blocks
credited in it, and ``payload_gbps`` the payload bits of both directions over
the window at 8.5 ns a cycle. The phases at 64, 384 and 1,600 bytes are
windows of 9,000 cycles after 2,500 cycles of that length. The run also prints
how many RX line cycles were held back by ``line_rx_ready`` and how many had
nothing to send, which tells whether the block or the bench set the rate.

Because blocks are credited as their bytes leave the block, the figure is off
by the change, from one edge of the window to the other, in blocks that the
engine has finished and the ports have not yet shown. Every fragment but a
frame's first starts on its line only when it is complete, so those blocks
are the rest of such fragments under way on the TX lines, which the run
prints at both edges, and fragments still being written into the TX FIFO.
The window credits about 18,000 blocks, and at most 7.1 blocks were under way
at an edge in the runs of ``make throughput``, so the edges move the figure
by less than 0.05%. The engine starts at most one block every 10 cycles, so
a single empty slot in the window takes the figure above 10.0.
``make throughput`` runs the workload at seeds 1 to 8 with this load and with
``+bonded`` (groups 0 and 1 of four lines each, every frame a whole number of
blocks, half of them 1,600 bytes and the rest 4 to 100 blocks, 15,000 cycles
of warm-up), and prints the worst figure. The windows at 64, 384 and 1,600
bytes credit 700 to 900 blocks, so their edges may move them by up to 3%.

``tx_latency_cycles`` is the largest of six single frames on an idle block,
from the cycle in which the first payload beat is taken (cycle 0) to the cycle
in which fragment byte 12, the first ciphertext byte, is taken on
``line_tx``. The runs ``workload`` and ``latency_f89`` fail when their
latency is over 27 cycles (Performance). The other figures are printed and
not judged.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Stimulus
     - Design review rows
   * - ``workload``
     - six single frames on an idle block, then both directions loaded
     - 9, 16
   * - ``rx_eight_groups``
     - eight one-line groups receiving a 1,600-byte frame each at once at a
       byte every 4 cycles; eight lines of 64-byte frames back to back at
       93 bytes in 500 cycles (175 Mb/s); on every group a frame of 26
       fragments of 4 bytes whose end fragment is held back for 4,000 cycles,
       so that the frames in assembly ask for more fragment records than the
       block holds and must all be released once the ends arrive (RX path,
       Buffer pages and ready); a four-line group with lines 0 and 1 paused
       until lines 2 and 3 have sent their share of four frames
     - 1
   * - ``line_loss``
     - duplicate right behind its original and on the other line, an old
       fragment, fragments of 0, 90 and 130 payload bytes, of two octets and
       with start and end set, an unknown control character on an idle line
       and in place of an end code (exactly one fragment bad, one lost and
       four stale), a TC-CRC error, a bad codeword, the end fragments of two
       frames on the one line of group 1 and of group 3 started behind an unknown control
       character and behind a bad sync octet in the same codeword, which the
       receiver skips, so that both frames are lost and the end code 90 of
       the next codeword ends no fragment (Codewords on the line), a line
       stopped past the loss timer (400 cycles), late fragments inside and
       past the timer, and the bench tests of the Murphi counterexamples (a
       copy of fragment E beside a buffer filled to the reserve, two due
       fragments in one cycle at the reserve, a frame dropped while a
       fragment is on a reserve page, a lost start after a core reset, a late
       fragment behind a start); seven fragments of a frame whose start is
       lost, queued on line 1 ahead of a fragment of the next frame and made
       stale by that frame's start on line 0, then line 3 filling the buffer
       with ``host_rx_tready`` low while the fragment on line 1 still waits
       (Buffer pages and ready)
     - 1, 2
   * - ``tx_lines``
     - four groups at line rates 1, 1/2, 3/4 with 1/2 and 1/4, and 1/3, weights
       from 10 to 200, random host gaps; 30 frames of 64 bytes at F = 89 over
       two lines of equal weight; a ``LINE_CFG`` write to the line of lower
       charge in a group of two, which stays usable and must take the other
       line's charge (Dealing over lines); AN 1; frames to a group with no
       line, with a weight-0 line and with no key; line 4 stopped past
       ``TX_TIMEOUT`` = 400 and back; group 1 losing its only line inside a
       1,600-byte frame
     - 3
   * - ``resets``
     - fabric reset in mid-traffic, twice: a write sampled at the first
       rising edge after the pin rises and one in the first cycle after the
       reset ends, then a write at the second edge and one at the fourth;
       fabric reset in each half cycle of a write; core reset in mid-traffic
       while the far end keeps sending, with reads at the first and the
       fourth rising fabric edge after it ends; core reset in each half cycle
       of a write and its crossing, with those two reads after every fourth;
       both resets together, with reads in the first cycle after the fabric
       reset ends and at the fourth edge after the core reset ends; every
       reset at its minimum length
     - 4, 7
   * - ``keys``
     - TX PN from 2^64 - 3, exhaustion and a new key; install with
       ``PN_INIT`` = 0; AN 1 in both directions; a replayed copy right behind
       its original, also with the original held, an older PN, and then a PN
       between that one and the highest accepted, which must still be dropped
       (RX path); PN 0,
       wrong group, AN without key, 76 and 1,636 secure bytes, a changed
       ciphertext byte; installs during an open TX frame and a held RX frame;
       retired associations; line 0 moved from group 0 to group 3 while group
       0 has a frame in assembly on line 1, which must be dropped and its
       other fragments counted stale (RX path)
     - 5, 6
   * - ``latency_f89``
     - 64- and 70-byte frames at F = 89 on idle lines; 63, 1,601, 20 and
       1,700 bytes at F = 89 and 63 and 1,601 bytes at F = 64; at F = 89 the
       63- and 20-byte frames abort in their first fragment (Host TX stream);
       frames of F - 10 bytes, 54 at F = 64 on groups 0 and 1 and 63 at
       F = 73 on group 0, each followed by a frame of its group;
       a 100-byte frame on each of eight one-line groups in turn at F = 64
       and 89, each line held for 200 cycles before the last octet of a
       fragment, so that the end fragment is complete when the first one ends
       and must start right behind it (Codewords on the line)
     - 8
   * - ``ready_high``
     - eight one-line groups, every line ready, both directions loaded with
       the workload's mix for 15,000 cycles
     - 9
   * - ``bist``
     - with ``rst_core_n`` low: every address of every port written,
       read back through the other port of a two-port macro, written again
       with a bit mask of alternate ones and read back, with idle cycles to
       check that read data holds; every port read again after all are
       written, then four words of one port at a time written again with
       every port read after each, so that an access reaching another port's
       macro shows (Memory BIST); then a TX and an RX frame
     - 10
   * - ``backpressure``
     - 60% ready on every TX line and on ``host_rx``, 30% gaps on the host
       and RX lines, both directions loaded for 11,000 cycles, with key
       installs on two idle associations; then after a core reset 32 frames
       of TX looped back to RX under equal keys, gated at 70%
     - 3, 9, 25
   * - ``registers``
     - reset values, fields, refused sizes, addresses and values, writes to
       read-only registers, a transfer with ``ahb_hsel`` low, key commands
       and ``KEY_CMD`` while busy, interrupt enable and clearing, six
       transfers back to back; seven pipelined transfers, in which each of
       three refused ones is followed by a transfer sampled in the second
       cycle of its ERROR response (Registers); two fragments on each line in
       no group, counted exactly (RX path)
     - 7, 8
   * - ``checked_stages``
     - one-line groups 1 to 3 and a two-line group 0; with ``host_rx_tready``
       low, seven frames of groups 1 and 2 sent one at a time, so that they
       complete in that order: AN 0 and AN 1 on group 1, a replayed copy of
       the first frame and a changed ciphertext byte among them; the order
       of groups on ``host_rx`` must be the order of completion (RX path,
       Where requests meet); an install on group 1 and a retire on group 2,
       each with three passed frames held, must stay busy until
       ``host_rx_tready`` rises, and a frame under the old key sent
       meanwhile is invalid (Key commands); 16 frames on four groups held
       for 20,000 cycles with ``RX_LOSS_TIMER`` = 3,000, with no fragment
       lost; a core reset with six frames held, after which none of them
       comes out
     - 23, 24
   * - ``tx_an_switch``
     - groups 0 (line 0) and 6 (line 6) with AN 0 and AN 1 installed;
       ``TX_AN[6]`` rewritten four times while group 6's 400-byte frame is
       still on its line, each followed by a 300-byte frame; 30 switches at
       idle, after which group 6's 300-byte frame starts 0 to 116 cycles into
       a 200- or 90-byte frame of group 0, and two behind a 1,600-byte frame
       of group 0 already taken from the host; 16 pairs of frames with both
       groups' AN drawn at random (Host TX stream, Registers)
     -
   * - ``tx_install_others``
     - 80 installs on association 20 (group 5, TX, AN 0), which has no line,
       while groups 0 (lines 0 and 1) and 3 (line 3) are kept loaded with
       frames of 64 to 364 bytes (Key commands, Secure frame)
     -
   * - ``tx_odd_frag_size``
     - 14 frames of 1,600 bytes queued at once on group 2, alone on line 3,
       at F = 89, 77, 65 and 88 in turn (Fragments)
     -
   * - ``tx_short_frames``
     - 120 pairs of frames queued at once, one of group 0 (line 0) and one of
       group 3 (lines 3 and 5) in random order, each pair on idle lines; 30%
       of the frames of 1 to 4 bytes, 30% of 5 to 63 and the rest of 64 to
       300, so that a one-beat frame of one group ends while the other
       group's PN request is in flight (Host TX stream). Both groups' dealing
       order is judged, so the zero-filled aborted first fragments on lines 3
       and 5 check the charge of an aborted fragment (Dealing over lines).
       Short frames queued behind their own group's fragments are left out,
       since their first fragment is closed before its header leaves.
     -
   * - ``fabric_reset_write``
     - 52 pairs of pipelined writes, the first to ``SALT``, ``PN_INIT_LO``,
       ``KEY1`` or ``PN_INIT_HI`` and the second to ``PN_INIT_HI``,
       ``TX_TIMEOUT`` or ``RX_LOSS_TIMER``, each cut by a fabric reset of
       minimum length that falls 20 to 32 ns after the first address phase,
       in 1 ns steps, that is after the core has sampled the request and
       before the next ``clk_fabric`` edge (Clocks, resets and test)
     -
   * - ``rx_repairs``
     - on a one-line group, a 300-byte frame without its end fragment and a
       200-byte frame from SN = E, then 1,000 and 64 bytes; a 1,700-byte
       frame of the block's own TX aborted at F = 70, where the abort falls
       on a fragment boundary, and a 300-byte frame behind it, looped back
       (plan, RX reorder and hold); ``LINE_CFG[4]`` rewritten with its own
       value while line 4 receives the first fragment of a 400-byte frame in
       80-byte fragments, with three frames behind it, at three times 6
       cycles apart, and the same on line 6, in no group (RX path); 100
       frames of 64 to 313 bytes on one-line group 7, each followed by a copy
       of one of its fragments once its last fragment is in, with RX traffic
       on group 0 and ``host_rx_tready`` low one cycle in four (RX path)
     -

Run time
--------

Sign-off repeats every run for gate-level simulation and mutants, and asks
for the twelve runs to take under 40 s together. Phases that repeat the same
stimulus are kept short: the ``rx_eight_groups`` lines send a byte every 4
cycles, ``ready_high`` loads the block for 15,000 cycles, the ``resets``
traffic runs 1,500 cycles before each reset with 384-byte frames, and a drain
ends 100 quiet cycles after the traffic. The workload's window is not
shortened, since its length sets how far the window's edges move
``cycles_per_block``. The times below are wall-clock seconds of the project's
simulator with eight threads and its build kept, one run at a time with seed
1, on a loaded machine, on the RTL and bench of commit ``dc9a1ed``. The runs
take about 50 s together, over the 40 s that sign-off asks for, mostly for
the workload's window and the parts of release 1.3; sign-off notes this and
passes the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Run
     - Cycles
     - Time (s)
     - Longest phases
   * - ``workload``
     - 239,122
     - 13.0
     - 180,000-cycle window, three of 9,000, drain
   * - ``rx_eight_groups``
     - 79,553
     - 3.0
     - 1,600-byte frames on eight groups
   * - ``line_loss``
     - 175,522
     - 6.2
     - three fills of the buffer to the reserve; part ``rx_repairs``
   * - ``tx_lines``
     - 343,612
     - 8.0
     - parts ``tx_odd_frag_size`` (156,000) and ``tx_frag_size_write``
   * - ``resets``
     - 33,746
     - 2.0
     - two drains of traffic; part ``fabric_reset_write``
   * - ``keys``
     - 99,814
     - 3.8
     - parts ``tx_an_switch`` and ``tx_install_others``
   * - ``latency_f89``
     - 133,948
     - 4.8
     - parts ``tx_short_frames`` and ``tx_tag_dry``
   * - ``ready_high``
     - 31,031
     - 2.4
     - 15,000 loaded cycles and the drain
   * - ``bist``
     - 31,080
     - 1.6
     - 29,983 BIST cycles
   * - ``backpressure``
     - 54,667
     - 2.9
     - 11,000 loaded cycles and two drains
   * - ``registers``
     - 6,518
     - 0.5
     - 
   * - ``checked_stages``
     - 47,855
     - 1.9
     - hold of 20,000 cycles, drain of the held frames
   * - total
     - 1,276,468
     - 50.1
     -

The phase of skipped codewords in ``line_loss`` was added after these times
were taken and adds 3,157 cycles. With two threads on a loaded machine the
run took 5.0 and 5.4 s before it and 4.8 to 7.0 s with it, within the spread
of the machine. The twelve runs took 62 s together in that setting, each
with its build.

A phase that stops moving ends 10,000 cycles later, so a failing run takes
little longer than a passing one.

Readings of the specification
-----------------------------

Where the specification leaves a choice open, the bench takes the following
reading.

- A fragment too short to end in the codeword in which it starts behind
  another fragment's end is sent like one that starts from idle, with S
  behind idle octets so that its last octet is octet 64. The line decoder
  accepts S behind idle octets only where the fragment would not have fitted
  without them.
- A frame dropped on an exhausted association counts only in
  ``TX_EXHAUSTED_DROPS``. ``TX_FRAMES`` counts every frame given a PN,
  aborted ones included. ``IRQ_STATUS.tx_exhausted`` may already be set when
  PN 2^64 - 1 is sent.
- A transfer whose address phase falls in the fabric reset ends at the next
  rising edge with OKAY and no wait state, since the slave stays idle.
- The fabric domain sees the core out of reset three ``clk_fabric`` edges
  after the core reset ends. The bench expects ERROR for an address phase
  sampled at the first or second rising edge after the core reset ends and
  OKAY from the fourth on, and does not judge one at the third. The end of a
  core reset is taken at the second rising ``clk_core`` edge after the pin
  rises, which holds in a simulation without delays wherever the pin rises.
- A fragment of fewer than four octets fails its TC-CRC and counts in
  ``RX_BAD_FRAGMENTS``.
- An end code (90 + k) with no fragment in progress is skipped with the rest
  of its codeword and counts in no counter, as an unknown control character
  on an idle line does.
- A group waiting for a start fragment discards a non-start head while no
  other member line holds a start fragment at its head. The far end therefore
  sends the first frame after a reset, a change of lines or a fault on one
  line, and holds the group's other lines until that frame's start fragment
  is out.
  Frames between a fault and that frame may be lost.
- A frame that grows past 1,626 bytes may leave its last fragment to be
  counted stale.
- A frame lost in the loopback of ``backpressure`` leaves 1 to n - 1 of its
  n fragments stale, since its start was taken and the fragment declared lost
  arrives later. The reserve owner's frame may instead be lost while it holds
  no fragment, and then all n are counted stale (RX path). There is one owner
  and its drop ends the stall, so the bench allows n for one lost frame in
  each stall that holds a loss.
- The pages of a dropped fragment are free once it is dropped, also while a
  later fragment of its line waits at the head. Line 3 of ``line_loss`` then
  finds at least 62 pages beside the reserve (116 less 46 and at most 8 held
  by group 0 and the line chains), which hold two 1,600-byte frames of 28.8
  pages each at F = 64, and the reserve is enough for the third frame, the
  one its group expects next, to complete.
- An end fragment is taken to be complete, and able to start behind the
  fragment ahead of it, once the bench has held its line for 200 cycles
  before that fragment's last octet with no other frame under way.
- A line that comes up again after going down starts with a new codeword.
- An aborted first fragment that would end inside its first codeword is
  filled with zero octets so that its TC-CRC takes octets 63 and 64, and the
  next codeword has k = 0 (Host TX stream). The end bit 0, the zero octets
  and the fragment's length are checked.
- A frame aborted on a fragment boundary (more than 1,600 bytes at F = 70)
  sends no aborting fragment. The TX scoreboard ends it at the group's next
  start fragment. A frame of F - 10 bytes ends with its first fragment, which
  must carry F bytes with its correct TC-CRC and the end bit 0.
- A start fragment with SN = E taken while a frame is in assembly drops that
  frame and begins the next one. The specification does not name the counter
  of a frame dropped in assembly for a missing end, so the bench counts it in
  ``RX_INVALID_DROPS``, as a frame dropped in assembly for its length is.
- A ``LINE_CFG`` write that lands while the line receives the first fragment
  of a frame drops that frame. The fragment still arriving may count stale
  or not at all, and if the block keeps it, the whole frame may be released
  with no fragment stale. On a line in no group that fragment may or may not
  count in ``RX_FOREIGN_FRAGMENTS``, and every later one must.
- Of two pipelined writes cut by a fabric reset, each register holds its old
  value or the data of its own write afterwards. The responses that the
  master sees are not judged.

Results
-------

The runs below were made in Verilator 5 with seeds 1 to 3 on the RTL of the
working tree as it stood when this section was written. In the project's
simulator every run was made with seed 1, and all passed. The bench itself was
seen to fail on bad inputs: a wrong S-box constant fails all four standard
cases, and a wrong AN bit in the TX scoreboard's expected frames fails every TX
frame. The reset checks fail on copies of the RTL whose reset synchronizer has
one stage (a write at the second rising edge after the fabric reset pin rises
takes effect, and the slave is not idle at that edge) or three (the write in
the first cycle after the fabric reset is lost, and the read at the fourth edge
after a core reset ends with ERROR), and on one whose core in-reset level
reaches the AHB slave without its synchronizer (the read in the first cycle
after both resets ends with OKAY). The check of the charge that a ``LINE_CFG``
write gives a line that stays usable fails in ``tx_lines`` when the bench's
dealing model leaves the charge as it was, and the check of the filled first
fragment fails on the block when only the specification's form (61 payload
octets) is accepted. When the dealing model also charges the zero octets of
an aborted first fragment, ``tx_short_frames`` fails with seed 1 on group 3's
dealing order (42 errors, the first at SN 16, dealt to line 5 where the
charges give line 3). The check of a frame of F - 10 bytes fails in
``latency_f89`` when the first fragment of such a frame is marked with an
inverted TC-CRC as it reaches the scoreboard (4 frames, at F = 64 and 73).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - ``workload``
     - PASS with seeds 1 to 3
   * - ``rx_eight_groups``
     - PASS with seeds 1 to 3
   * - ``line_loss``
     - PASS with seeds 1 to 3
   * - ``tx_lines``
     - PASS with seeds 1 to 3
   * - ``resets``
     - PASS with seeds 1 to 3
   * - ``keys``
     - PASS with seeds 1 to 3
   * - ``latency_f89``
     - PASS with seeds 1 to 3
   * - ``ready_high``
     - PASS with seeds 1 to 3
   * - ``bist``
     - PASS with seeds 1 to 3
   * - ``backpressure``
     - PASS with seeds 1 to 10; on the RTL with the two checked stages of the
       RX checker, FAIL at seed 8 of 1 to 16 (design review row 25)
   * - ``registers``
     - PASS with seeds 1 to 3
   * - ``checked_stages``
     - PASS with seeds 1 to 6 on the RTL with the two checked stages, and
       with seed 1 in the project's simulator

The four TX runs added for release 1.3 stop as soon as ``host_tx_tready``
holds a beat back for 10,000 cycles, because every later phase would fail
behind it. On release 1.2's RTL all four fail in the project's simulator with
seed 1, and in Verilator at the same cycles. They stay in the list as misses
of that release. On RTL with the TX repairs of release 1.3 (the salt and H of
a frame after an AN switch or an install, the partial last word at odd F, the
end decisions of a short frame and the end bit of an aborted first fragment)
all four pass with seeds 1 to 3, and the twelve older runs pass with seed 1.
With seed 1 they take the cycles below, each in 1.8 to 7.3 s of wall time in the
project's simulator with two threads on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Run
     - Cycles
   * - ``tx_an_switch``
     - 59,846
   * - ``tx_install_others``
     - 18,339
   * - ``tx_odd_frag_size``
     - 156,090
   * - ``tx_short_frames``
     - 55,184

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result on release 1.2's RTL
   * - ``tx_an_switch``
     - FAIL at cycle 11,417: after the first switch to AN 1 the 300-byte
       frame never completes on line 6 and ``host_tx_tready`` stays low at
       its byte 72. With the switches during fragments left out, the first
       switch at idle stops group 6 in the same way (cycle 10,948). With
       every ``TX_AN`` write keeping AN 0, the whole run passes (59,846
       cycles).
   * - ``tx_install_others``
     - FAIL: 11 of 68 frames of groups 0 and 3 differ from the first tag
       byte on (secure byte L + 10), with correct ciphertext, the first at
       cycle 2,510. With the key registers written but no install command,
       the same traffic passes.
   * - ``tx_odd_frag_size``
     - FAIL at F = 89: ``host_tx_tready`` stays low at byte 1,112 of the
       eighth frame, which never completes on the line. Run alone on a copy
       of the bench, F = 77, 71, 67 and 65 stop in the 6th, 7th, 13th and
       14th frame, while 70 frames pass at F = 88 and 56 at F = 64.
   * - ``tx_short_frames``
     - FAIL in pair 19 (group 0 7 bytes, then group 3 4 bytes): group 3's
       frame never reaches its lines, and TX stops. Seeds 2 to 8 fail in
       pairs 1 to 11, each behind a first frame of 4 to 16 bytes, either in
       the same way or with ``line_tx_valid`` falling right after the second
       frame's last secure byte (octet 18 for 4 bytes). With each pair's
       second frame queued only once the first has drained, the same run
       passes on release 1.2 with seeds 1 to 4 (83,000 to 87,000 cycles).
.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - ``tx_latency_cycles``
     - 24
     - at most 27
   * - ``tx_latency_cycles_f89``
     - 25
     - at most 27
   * - ``cycles_per_block``
     - 11.29
     - at most 10.0
   * - ``payload_gbps`` (64, 384, 1,600 bytes)
     - 1.30 (1.20, 1.29, 1.37)
     - n/(n+1) of 1.506 (1.20, 1.45, 1.49)

In the sustained phase the RX lines were held back in 89% of their cycles and
had nothing to send in 3.6%, so the RX side of the block, not the bench, set
the rate.

Runs added for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fabric_reset_write`` and ``rx_repairs`` were written from the specification
for the faults that release 1.3 repairs, and were run with seed 1 in the
project's simulator. On the RTL of release 1.2 both fail with the faults'
symptoms, and they stay in as listed misses of that RTL. They were also run on
each repair alone and on the three merged into release 1.2 (AHB slave and
register file at ``ceafd25``, deframer and resequencer at ``4b52532``,
resequencer at ``3c9adf6``), where the twelve other runs pass as well.
Verilator gives the same errors as the project's simulator on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Run and phase
     - Release 1.2
     - Repaired RTL
   * - ``fabric_reset_write``
     - FAIL: in 44 of the 52 pairs the second register holds the first
       write's data (``PN_INIT_HI`` reads A5A50000 after writes of A5A50000
       to ``SALT`` and 3C3C0000 to ``PN_INIT_HI``)
     - PASS on the AHB slave repair (``a1806a7`` and ``ceafd25``) and on
       the merged repairs
   * - ``rx_repairs``, start at SN = E inside a frame
     - FAIL in all three cases: the next frame is lost, its other fragments
       count stale and ``RX_INVALID_DROPS`` does not move
     - PASS on ``4b52532`` and on the merged repairs
   * - ``rx_repairs``, ``LINE_CFG`` rewritten in a fragment
     - FAIL at the first time: no frame of line 4 is released and no counter
       moves, and on line 6 no fragment counts in ``RX_FOREIGN_FRAGMENTS``
     - PASS on ``4b52532`` and on the merged repairs. At each of the three
       times the frame in assembly is dropped, its 5 later fragments count
       stale and the fragment in progress is not counted, and on line 6
       11 of the 12 fragments count as foreign
   * - ``rx_repairs``, copies behind the frames of group 7
     - FAIL: 8 of the 100 frames are lost, ``RX_LOST_FRAGMENTS`` 10 and 27
       fragments stale beyond the 100 copies
     - PASS on ``c3dcbc7``, ``3c9adf6`` and the merged repairs; FAIL on
       ``4b52532`` alone, which does not repair it (3 frames lost)

Without the copies the last phase loses no frame on release 1.2 (seeds 1 to
3). The loss follows a copy in about one frame in twelve and moves with the
timing of the other phases, hence the 100 frames. After the miss with
``LINE_CFG[4]``, a second write of ``LINE_CFG[4]`` with the line idle did not
bring line 4 back in an earlier form of the run, so the phase stops at its
first miss. On the merged repairs ``rx_repairs`` takes 79,069 cycles, 5.2 s
with the build and 3.3 s with the build kept, and ``fabric_reset_write``
4,220 cycles and 0.6 s.

Mutants
~~~~~~~

Sign-off's mutant check caught 27 of the 30 mutants of its first draw and 14
of the 20 in control logic. The checks added for it are the BIST read of every
port after all are written, the pipelined transfers behind an ERROR response,
the PN between a dropped one and the highest accepted, the line that leaves a
group with a frame in assembly, the frames that ask for more fragment records
than the block holds, the TX latency limit, and the exact count of foreign
fragments. A second draw, with seed 2, gave 26 of 30 and 15 of 20. The
survivors of the first draw are listed below. Once the keystream blocks of the
RX check became two registers in place of a two-word array (commit
``0bfc63f``), the check could model the whole design and set aside the
survivors that change nothing at the ports: the landing run on that commit
caught 29 of 30 and 14 of 20, with ``tx_line_encoder``'s fragment state ahead
of a short fragment the one survivor of the first draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why it survives
   * - ``tx_line_encoder``, fragment state set in the idle octets ahead of a
       short fragment
     - Not visible at the ports. No other branch reads that state before the
       start character, which sets it anyway, so the line carries the same
       octets.
   * - ``rx_deframer``, fragment start raised in a data codeword and in a
       skipped codeword (first draw and control logic)
     - Not visible at the ports. The start only clears the byte count of the
       fragment it begins, and these mutants raise it only where no fragment
       is in progress, so the next real start clears the count again.
   * - test pin of a clock gate in ``tx_line_encoder`` held low
     - Not visible at the ports. ``scan_en`` is low in functional operation,
       so the mutant gives the gate its normal function.
   * - ``tx_line_encoder``, no fragment started behind an end (control)
     - Caught by the end fragment behind the first in ``latency_f89``, added
       after release 1.1.
   * - ``tx_ingress`` pipeline hold of a first fragment and GHASH start of a
       frame behind its group's last tag, ``rx_buffer`` page grant state and
       ``rx_check`` tag mask flag (control)
     - Not caught and not traced to a port. Each changes the timing of one
       interlock or arbitration inside the block, and the runs showed no
       difference.

On release 1.1 the check caught 28 of 30 and 14 of 20, with eight survivors.
Two checks were added for them: the end fragment behind the first in
``latency_f89`` and the pages of stale fragments in ``line_loss``. With them
it catches 28 of 30 and 16 of 20 on the same draw (run record "Surviving
mutants of release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor of release 1.1
     - Why it survives
   * - ``tx_line_encoder`` line 6, fragment state set in the idle octets
       ahead of a short fragment
     - Not visible at the ports. A fragment goes behind idle octets only when
       it is closed and shorter than 59 bytes, since F is at least 64, so
       the octet count meets its start position. Proved for the encoder
       alone under the splitter's rules.
   * - ``rx_deframer`` lines 7 and 6, fragment start raised in a data
       codeword and in a skipped codeword
     - Not visible at the ports, as in the first draw. Proved for the
       deframer alone.
   * - ``tx_ingress``, GHASH init of a frame during its group's end phase
     - Not caught. The term never decided in the runs, since a group's next
       first block reached the hash head at least 18 cycles after the
       previous frame's accumulator read ended.
   * - ``tx_ingress``, every unit held by the lead rule
     - Not caught. It moves the issue of units and the order of first
       fragments within what the specification allows. The TX unit bench
       tells it apart with a GHASH of 8 or 6 cycles a multiply, not at 4.
   * - ``tx_ingress``, lead start while a job waits in the job register
     - Not caught. The lead waits for the free register anyway, so the pick
       moves by a cycle inside the same engine slot and the ports showed no
       difference.

On the RTL of release 1.3 the check catches 29 of 30 and 15 of 20. Its
survivors are 3 and 90 from the draw of release 1.1 and four new ones, each
run on a copy of its file with the one change, beside the design, in the
project's simulator with seed 1 (run record "Surviving mutants of release
1.3"). One is caught by a phase added to ``line_loss`` and one by the part
``tx_next_line_check`` added to ``latency_f89``. Two change only timing that
the specification leaves open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor of release 1.3
     - Verdict
   * - 102, ``rx_deframer``, a skipped codeword skips one octet only
     - Not caught by sign-off's draw. The end fragments in skipped codewords
       in ``line_loss`` fail on a copy with the change in every deframer,
       which releases the frames of line 2 and counts those of line 6 stale.
   * - 104, ``tx_ingress``, pipeline clear while a job waits in the job
       register
     - Visible at the ports only in when ``host_tx_tready`` takes beats. The
       lines and ``host_rx`` carry the same octets in the same cycles, and
       the specification does not fix when a beat past the first F - 10 bytes
       is taken.
   * - 98, ``tx_ingress``, every unit held by the lead rule
     - Visible at the ports as timing and as the octet at which fragments
       start, within what the specification allows. It is the change of
       release 1.1's mutant 97.
   * - 93, ``tx_splitter``, the dealer's fragment length loaded in every
       state
     - Not caught by sign-off's draw. A first fragment dealt with another
       length is given back before a header can use it. When a request of
       another length comes in the cycle in which a first fragment lands, the
       check of the next line runs with that length, and the first fragment
       can start while the line of its next fragment has no room, so that it
       runs dry. ``tx_next_line_check`` in ``latency_f89`` presents such a
       request from the bench's side and fails on a copy with the change at
       seeds 1 to 3.

Not covered
-----------

Sign-off's coverage check, which needs every run to pass, gave 99.2% of the
RTL's lines (3,839 of 3,869) and 98.1% of its branches (1,574 of 1,604). Of
the 30 points left, six are in ``rx_reseq``, six in ``tx_splitter``, three
each in ``tx_ingress``, ``rx_check`` and ``cfg_regs``, and the rest one or two
a module. Five are default arms of complete case statements and one is the
``test_mode`` arm of the reset synchronizer, which the ports can't reach in
functional operation. The rest are rare timings inside the resequencer, the
dealing, the TX ingress and the tag pass, such as a charge that saturates.

Scan and ``test_mode`` are not exercised. Counter wrap at 2^32, a counter read
in the cycle of its event and a write of 1 to an ``IRQ_STATUS`` bit in the
cycle its event sets it are not aimed at. The bench
tests of the Murphi counterexamples reach the reserve by filling the buffer
with held 1,600-byte frames of a one-line group and cannot see which pages the
block uses, so they show only that no frame is wrongly released or lost and
that the block does not stall. Sign-off runs every run with seed 1 only. Runs
from a random start state are left to sign-off.
