Release 1.3: repairs at the ports
=================================

Thirteen faults were found at the ports of release 1.2, and alike of release
1.1, whose RTL it shares but for ECO 1. Release 1.3 repairs them in ``rtl/``
and lays the result out again from synthesis. ECO 1's change of the loss
timers was first folded into ``rtl/`` and ``tb/`` (``ec9d41e``), so release
1.3 keeps release 1.2's rule.

Each repair has a test in the top-level bench, written from the fault's
description at the ports and not from the repair. The tests are later parts
of five of the bench's twelve runs (``tb/README.rst``), each started from
both resets, and each part is also a run of its own by name. Every part was
run on the RTL of ``ec9d41e``, where it fails with the symptom of its fault,
and on the merged RTL, where it passes. In the table, "before" is the first
error on ``ec9d41e`` and the commits are those of the repair.

.. list-table::
   :header-rows: 1
   :widths: 6 26 26 20 22

   * - Fault
     - Cause
     - Repair
     - Test (part, in run)
     - Before
   * - 1
     - The AHB slave's holding registers took the next address phase inside
       a fabric reset, and the register file copied that address with the
       cut write's data
     - ``f69d056``: no address phase is taken while the slave is in reset,
       so the registers keep the cut transfer
     - ``fabric_reset_write`` in ``resets``: 52 pipelined pairs, the reset
       falling 20 to 32 ns after the first address phase in 1 ns steps
     - 44 of 52 pairs wrong (``PN_INIT_HI`` reads A5A50000)
   * - 2
     - A ``LINE_CFG`` write emptied the deframer's input queue and set its
       codeword position to 0 in mid-codeword
     - ``58b25f3``: the flush keeps the queue and the codeword count, and
       the fragment in progress is muted to its end
     - ``rx_repairs`` in ``line_loss``, the rewrite at three times, in a
       group and on a line in no group
     - nothing released after the write, 0 foreign fragments counted
   * - 3
     - Passed and entitled flags were set from an SN captured while no
       fragment was in progress
     - ``c3dcbc7``: the capture keeps whether a fragment was in progress,
       and the flags apply only to the fragment whose SN was compared
     - ``rx_repairs``: 100 frames on group 7, each followed by a copy of one
       of its fragments
     - 8 of 100 frames lost, ``RX_LOST_FRAGMENTS`` 10
   * - 4
     - A start with SN = E into a frame that was not empty dropped both
     - ``7ef2f54``: that start ends the frame in assembly as dropped
       (``RX_INVALID_DROPS``) and begins the next
     - ``rx_repairs``: frames without their end, and the block's own TX
       aborting a 1,700-byte frame at F = 70, looped back
     - the next frame lost, its fragments stale, no drop counted
   * - 5
     - An owner frame that holds no fragment had no loss timer running
     - ``8e1cd0a``: the owner's empty frame counts for the timer, and its
       drop rolls fragment E back (the plan's fourth rule)
     - RX unit test ``owner_empty`` and the loopback model
     - stall of 39,488 cycles with no loss; ``rx_loopback`` deadlocked
   * - 6
     - The salt of a frame whose AN differed from the group's cached salt
       was read only by the direct set-up read or at GHASH's first block
     - ``f7960d7``: a salt-only read for a frame in the engine that has
       none
     - ``tx_an_switch`` in ``keys``
     - ``host_tx_tready`` low for good at byte 72 of the 300-byte frame
   * - 7
     - Every set-up response loaded the H register, warm salt reads of
       another association included
     - ``9bfd0a3``: only the responses that hold H load it
     - ``tx_install_others`` in ``keys``: 80 installs on association 20
     - 11 of 68 frames with a wrong tag
   * - 8
     - At odd F the partial last word of a fragment was promised twice
     - ``7d7caec``: promised once, in the commit words and the commit check
     - ``tx_odd_frag_size`` in ``tx_lines``: 14 frames of 1,600 bytes at
       F = 89, 77, 65 and 88
     - the eighth frame at F = 89 never starts
   * - 9
     - An aborted frame's end was committed before its own header
     - ``e8e4b5e``, ``86c0657``: end decisions wait for the frame's own PN,
       and the abort item goes ahead of header and tag items
     - ``tx_short_frames`` in ``latency_f89``: 120 pairs of short frames of
       two groups
     - TX stops, or ``line_tx_valid`` falls after the last real byte
   * - 10
     - A short aborted unit's last word reached the partition late, and
       ordinary units of other groups delayed a tag due in its own first
       fragment
     - ``895f2a8``, ``d2faa41``: the go of a lone short aborted unit waits
       for its job, and ordinary units are held while such a tag is due
     - ``tx_abort_dry`` and ``tx_tag_dry`` in ``latency_f89``
     - dry after octet 13 of the start codeword; dry at the first tag byte
       at F = 82
   * - 11
     - ``FRAG_SIZE`` was read live at many points of one frame
     - ``598465b``: each frame takes ``FRAG_SIZE`` at its first beat and
       carries it through the ingress, the splitter's queues and the
       descriptors
     - ``tx_frag_size_write`` in ``tx_lines``
     - SN 2 carries 66 bytes and secure byte 192 differs
   * - 12
     - A ``LINE_CFG`` write took the line out of its group until the divider
       wrote its cost
     - ``77d7317``: a write that keeps the line enabled in its group with a
       nonzero weight keeps it a member, with the old weight and cost until
       the new cost is written
     - ``tx_line_cfg_write`` in ``tx_lines``
     - 5 of 20 fragments sent, the rest dropped without ``TX_ABORTS``
   * - 13
     - The header of a first fragment closed by its abort before octet 1
       carried the end bit
     - ``25ba425``: a first fragment is sent with end bit 0
     - ``tx_short_aborts`` in ``latency_f89``
     - every aborted first fragment with end bit 1

Each repair was also run against the benches that existed: the twelve runs
of the top-level bench, the TX, RX and control unit benches, and, for the RX
repairs, the Murphi models (run record "Murphi runs of the RX protocol").
The unit benches' tests that failed before still fail in the same way: the
end check of free pages in ``owner_pair`` (106 or 107 of 108), a listed miss.

The bench itself was corrected where the repairs showed it wrong: it charges
an aborted fragment with the secure-frame bytes written into it (not with the
zero octets of a short first fragment), it expects a frame of L = F - 10 to
end with its first fragment, and it allows one frame per stall to leave all
its fragments stale. The RX unit bench's ``LINE_CFG`` writes now land (they
were driven on the sampling edge and never reached the design), and the
control unit bench checks ``cfg_line_member`` in every cycle.

Left open
---------

- The lead's wait for a tag still to be written (fault 10) reads
  ``FRAG_SIZE`` as written, not the fragment size of the frames in the
  engine. A layout with the frames' own sizes (``ee16b3a``) missed setup at
  global route by 1.546 ns (RX check to key expansion, wires detoured round
  the key island), so release 1.3 keeps the written value (``0f121fe``).
  Across a ``FRAG_SIZE`` write from 75 or more to less, a frame in the engine
  that took 75 or more can start its lead without the wait, and its line can
  then run dry at the tag. No test sends that case.
- A ``FRAG_SIZE`` write in the cycle between the registered ready and a
  frame's first beat can count the first fragment's slots with the other
  size across F = 74 and 75, as before the repairs.
- An aborted frame of 16 bytes or fewer now puts its first ciphertext octet
  on the line 13 cycles later than a good frame (38 cycles after its first
  beat at L = 3 in the TX unit bench). The latency goal is measured on good
  frames.
- A weight-0 write that keeps a line in its group still makes RX treat the
  line as in no group for about 18 cycles, and a line that joins a group
  becomes usable only at its write pulse, as before.
