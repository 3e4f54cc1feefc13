Design review
=============

The review of the plan worked concrete cases through it from the
requirements and the plan alone, and reports only faults that a case shows.
A second review of the fixed plan added five cases (rows 18 to 22). The review
of the RX checker's two checked stages added rows 23 to 26. The review of the
GHASH digit of 32 and the TX lead rule (commit ``a2c54ec``) added rows 27 to
33. It was made from the requirements, the plan, the TX and crypto unit
documents and the RTL, by working the cases out and by scratch simulations of
the TX unit bench and the top-level bench. The review of the loss-timer rule
of release 1.2 (the RTL patch of its ECO and the loss-timer paragraphs of the
interface, RX path) added rows 34 to 42. It was made from the requirements,
the plan, the RX unit and protocol chapters, the interface and the RTL of the
resequencer and the buffer with the patch, by working the cases out and by
scratch simulations of the RX unit bench and the top-level bench on the RTL
of release 1.1 and on a patched copy. Its scratch tests were not kept. Every
row below is fixed in the plan, the specification or the RTL, except row 16,
which has no fix within the requirements, rows 25 and 32, which stay open,
row 28, which rests on reasoning, row 34, which is open, and row 39, which
is a property of the rule (rows 35 and 42 found no fault). Rows 36, 37, 40
and 41 were fixed in the interface and the RX unit chapter after the review,
and row 38 in the RTL of release 1.3.

Runs that cover the rows
------------------------

Each run of the top-level testbench is chosen with ``+test=NAME``. The
verification section of the unit documents gives the stimulus of each run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - single frames on an idle block, then both directions loaded with a mix
       of 64 to 1,600 bytes, at 64, 384 and 1,600 bytes too; prints the latency,
       cycles per block and payload figures
   * - ``rx_eight_groups``
     - eight single-line groups receiving 1,600-byte frames at once, then eight
       lines receiving 64-byte frames at once at 175 Mb/s each
   * - ``line_loss``
     - a line stopped past the loss timer and resumed, lost and late fragments,
       duplicated fragments, and the bench tests drawn from the Murphi models
   * - ``tx_lines``
     - groups interleaved on ``host_tx`` over lines of different rates and
       weights, a stopped line, and frames to a group with no usable line
   * - ``resets``
     - each reset alone and both together in mid-traffic, in each half cycle
       of an AHB transfer and its crossing, at the minimum length, and an
       access in the first cycle after each reset
   * - ``keys``
     - a replayed copy right behind its original, key install and retire under
       traffic, and TX PN preset near 2^64 - 1
   * - ``latency_f89``
     - 64- and 70-byte frames at F = 89, and frames of 63 and 1,601 bytes
   * - ``ready_high``
     - every PHY ready high with both directions loaded; valid must never fall
       inside a fragment
   * - ``bist``
     - BIST on all 15 macro ports with ``rst_core_n`` low
   * - ``backpressure``
     - ``host_rx_tready`` and ``line_tx_ready`` toggled at random under load,
       then TX looped back to RX
   * - ``registers``
     - register access, error responses and counters
   * - ``checked_stages``
     - frames held behind ``host_rx_tready`` in every stage of the checker:
       release order across groups, AN 1, a replayed copy and a bad tag, an
       install and a retire that wait for the held frames, a long hold with a
       short loss timer, and a core reset

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Five groups each assembling a 1,626-byte frame need 130 of the 128
       pages. With one ready for all lines no frame completes, and only the
       loss timers end it by dropping good frames.
     - high
     - ``line_rx_ready`` per line, and a page reserve that lets the frame due
       next always complete (row 18 replaced the per-frame reservation).
     - Murphi models, rx_eight_groups
   * - 2
     - A fragment that arrives after it was declared lost stays at the head of
       its line, and every later fragment on that line queues behind it until
       the buffer is full.
     - high
     - Stale heads are discarded and counted, and after a loss, drop or reset
       the group waits for the next start fragment.
     - line_loss, Murphi models
   * - 3
     - TX took one frame at a time, so a slow one-line group held the host port
       (eight such groups delivered about 530 Mb/s), a retraining line stopped
       every group, and a frame to an empty group hung the port.
     - high
     - Frames are interleaved by TDEST in 16-byte units with a TX context per
       group, a line whose ready stays low past a timeout leaves the dealing,
       and frames with no usable line or key are discarded and counted.
     - tx_lines
   * - 4
     - After a core reset alone membership is clear but the far end keeps
       sending, and fragments on lines that nothing reads fill the buffer in
       about 47 us.
     - high
     - Lines in no enabled group keep ready high and drop their fragments, and
       a ``LINE_CFG`` write flushes the line.
     - resets
   * - 5
     - After power-up the RX highest PN is unknown, so the replay decision is X,
       and TX PN 2^64 - 1 wraps to 0 and repeats a nonce.
     - high
     - Association valid bits reset to 0, an install writes the PNs before
       setting its bit, RX drops PN 0, and TX marks an association exhausted
       after PN 2^64 - 1.
     - four-state run from reset, keys, proof of the 64-bit increment
   * - 6
     - The next frame was compared with the highest PN before the frame ahead
       updated it, so a copy with fresh fragment numbers was delivered twice.
     - high
     - Frames of a group are checked in order, and the compare and update are
       one read-modify-write before the next frame's tag pass.
     - keys, Murphi message model
   * - 7
     - A core reset during a write's wait states ended it with OKAY and lost
       the write, and a fabric reset tore a key write while the core copied it.
     - high
     - Each reset clears only its own domain, the slave answers ERROR while the
       core is in reset, and the core copies address and data on a four-phase
       request.
     - resets, registers
   * - 8
     - At F of 90 or more a 64-byte frame is one fragment whose end bit is known
       only at ``tlast``, and TX latency reached 31 to 34 cycles.
     - high
     - F is limited to 64 to 89, frames outside 64 to 1,600 bytes are aborted,
       and the latency table was redone (21 cycles).
     - latency_f89
   * - 9
     - With the tag mask between payload blocks a cut-through fragment ran dry
       on a line taking a byte every cycle.
     - high
     - A frame's payload blocks run back to back with the tag mask last, and
       only the first fragment is cut through.
     - ready_high
   * - 10
     - BIST runs with the core in reset, which holds the round-key pair select
       and the capture enables, so reads return the wrong pair or nothing.
     - medium
     - While ``mbist_en`` is registered high, the pair select and the capture
       enables follow the BIST bus register.
     - bist
   * - 11
     - ``txf`` in the north-east corner left 27 um beside the reorder column,
       with its pins facing the column's blank end.
     - high
     - Superseded by row 17.
     - floorplan check, first placement
   * - 12
     - Turned reorder macros have their Metal4 supply pins parallel to the
       Metal5 stripes, which never reach them.
     - high
     - No macro is turned, and Metal5 stripes cross every macro's supply pin
       bands.
     - unconnected-supply check, first grid
   * - 13
     - With scan flops a compact composite-field S-box misses the 8.5 ns round
       cycle by about 1.5 ns.
     - high
     - Depth-16 tower-field S-box, one mux in the loop, AddRoundKey last.
     - synthesized round path
   * - 14
     - Key buses, the BIST bus and the reorder pins could leave the key block
       only through two end gaps.
     - medium
     - Superseded by row 17.
     - congestion map
   * - 15
     - A GHASH digit of 17 bits costs 256 more cells and still takes 8 cycles.
     - medium
     - ``GHASH_DIGIT`` takes only 16, 19, 22, 26 or 32.
     - cell count at first synthesis
   * - 16
     - At 64-byte frames the engine gives 10.0 cycles a block but payload runs
       at 1.20 Gb/s, below the 1.4 Gb/s cap.
     - medium
     - None: one round a cycle and one tag mask a frame fix the rate. The
       figure counts cipher blocks and the payload rate by frame length is a
       stated limit.
     - workload
   * - 17
     - With the key block on the south edge about 1,080 nets had to pass two
       end gaps with about 730 usable tracks.
     - high
     - Reorder banks stand unturned in the north and south rows, and the key
       block is an island with a channel open at both ends.
     - congestion map, floorplan check
   * - 18
     - Reserving 27 pages per frame lets only four of eight lines receive
       64-byte frames at 175 Mb/s at once.
     - high
     - Pages are taken as data arrives, and a reserve of one maximum frame is
       held back for the frame its group expects next.
     - rx_eight_groups, Murphi pipeline model
   * - 19
     - Younger frames take every reserved page and lock out the frame that is
       due next.
     - high
     - Only the fragment with the group's expected SN may take a reserve page,
       one frame owns the reserve, and it is free again only when its reserve
       pages are.
     - Murphi models, line_loss
   * - 20
     - A key install overwrites a key that accepted frames or open TX frames
       still need.
     - high
     - Install clears the valid bit, waits until no open TX frame, RX frame in
       check or release or queued job uses the association, then writes keys
       and PNs and sets the bit.
     - keys
   * - 21
     - Asserting one reset changes signals that the running domain samples:
       the in-reset level enters logic not in reset asynchronously, and the
       fabric reset clears held address and data while the core copies them.
     - high
     - In-reset levels pass an asynchronously set capture flop and then two
       ordinary flops, and the crossing's address, write-data and read-data
       registers have no reset.
     - resets
   * - 22
     - Dealing by fragment count overloads one line when fragments differ in
       length (F = 89 and 64-byte frames give fragments of 89 and 1 bytes).
     - medium
     - Each line is charged its fragment bytes over its weight, and the next
       fragment goes to the usable line with the least charge.
     - tx_lines, latency_f89
   * - 23
     - With ``host_rx_tready`` low and three complete frames of one
       association held, an install or retire on it releases all three under
       the old key on the RTL with the checked stages, and the RTL before them
       released two and dropped the third as invalid. The interface said only
       that the command waits for frames in check or release, so which held
       frames survive could not be predicted from it.
     - medium
     - The interface gives the depth of the check (four frames: one released,
       two checked, one in its header check, tag pass or replay update) and
       says that a frame whose header check comes after the command is
       dropped as invalid.
     - checked_stages (passes, and fails on the RTL before the stages)
   * - 24
     - ``host_rx_tready`` low for 20,000 cycles with ``RX_LOSS_TIMER`` at
       3,000: the resequencer also stops a group's loss timer while its next
       fragment waits for a record or a frame queue entry, so no fragment is
       lost. The interface named only the wait for a page, so a bench written
       from it had to accept losses there.
     - low
     - The interface names both waits.
     - checked_stages
   * - 25
     - ``backpressure`` at seed 8 stalls in its loopback phase: 30 of 32
       frames released, groups 0 to 3 each with a frame in assembly and one
       line held for want of a page, their TX lines waiting on those lines,
       and no port moving for 10,000 cycles. The RTL before the checked
       stages passes seed 8 and stalls at seeds 13 and 14 of 1 to 16. The
       checker and its frame queue are empty at the stall, with the reserve
       owned by group 2 still assembling, so the stages only move the timing
       at which the pool runs out.
     - medium
     - None in the checker. This is the open pool limit of the buffer under a
       looped-back far end, and the run stays in with seed 8 failing. With the
       GHASH digit of 32 and the lead rule (``b01b320``) seed 8 passes and the
       stall moves to seeds 4 and 6 of 1 to 25. The loss-timer rule of release
       1.2 leaves it open (row 34).
     - backpressure, seed 8 (fails on release 1.0), seeds 4 and 6 (fail on
       ``b01b320``)
   * - 26
     - Review of the two checked stages of ``rx_check``. Read against the
       plan, the RX unit and protocol chapters and the interface: release
       order within and across groups, replay compare and PN update order
       with frames ahead, install, retire and AN 1 between tag pass and
       release, verdicts of frames ahead of a held release, the reserve flag
       and page freeing, core reset with frames in the stages,
       ``host_rx_tready`` low, counters and interrupts. No fault was found in
       the stages themselves. Frames leave the tag pass, both stages and the
       release in order with their fields copied whole, a passed frame keeps
       its ``rx_assoc_busy`` bit in every stage, each verdict event leaves
       once at the park, and only a frame that finds the checker empty
       starts its release two cycles later.
     - none
     - None needed. The Murphi pipeline model was not extended for the
       stages.
     - checked_stages seeds 1 to 6 (fails on a copy without the stages'
       ``rx_assoc_busy`` bits), every other run at seed 1 (``workload``
       10.933 cycles a block), the runs but ``workload`` and
       ``backpressure`` at seeds 2 and 3, backpressure at seeds 1 to 16
   * - 27
     - A first fragment whose lead starts with two blocks ahead of it, RX
       taking every other GHASH multiply, the blocks' length block and the
       lead frame's init and header block still to hash. Units 1 to 3 find
       block FIFO room when chosen and unit 4 (F of 75 or more) can lose one
       slot, taken at A + 50 against A + 64. The argument needs the 4-cycle
       multiply.
     - none
     - None needed. The TX unit document gives the case, and its known
       limits say that a narrower digit needs the empty pipeline again.
     - leadroom (fails without the rule at 8 cycles a multiply), workload
       at seeds 1 to 10 (fails at every seed without the rule), crowd,
       pairs, loaded
   * - 28
     - The registered flag reads values a cycle old. Any pick starts a
       3-cycle pause, the job register and the issue in flight are in the
       flag, and a keystream return moves a count from jobs to blocks in one
       cycle, so no lead starts outside the rule. The term for a taken job
       register only delays a lead by a cycle, since the pick also waits for
       the register (mutant 96 of the sign-off mutant check survives it).
     - none
     - None needed. An assertion at each lead issue on the current counts
       was suggested and not added.
     - reasoning only; the mutant check's survivor 96
   * - 29
     - F = 89, frames of group 0 with the tag in the first fragment between
       long frames of groups 1 and 2. Group 0's tag is formed at A + 72 and
       due on the line at A + 83. The rule let group 1's lead start at
       A + 60, its units came back at A + 73 and A + 83, the drain gate for
       header and tag items stayed shut between them, and line 0 dropped
       valid inside the fragment.
     - high
     - A lead also waits while a tag due inside its own first fragment is
       formed but not written (``b01b320``).
     - tagshare (fails on ``a2c54ec`` at cycle 139)
   * - 30
     - The case of row 29 on the RTL of release 1.0 (empty pipeline, 8
       cycles a multiply) also runs dry at F = 76, 82 and 89, another way:
       an ordinary unit of group 1 is taken ahead of group 0's tag job, so
       the mask comes back too late. The digit of 32 alone passes it.
     - medium
     - Fixed by the digit of 32.
     - scratch run of the review, not kept; tagshare at 8 cycles a multiply
       on the current RTL fails only at F = 75
   * - 31
     - The comment at the drain gate said that no ordinary job is out when a
       first fragment starts, which the new rule no longer gives. The gate
       itself holds, since ordinary units come back at least 10 cycles before
       an urgent one and are counted in the item queue.
     - low
     - Comment reworded.
     - loaded, crowd, pairs, leadroom
   * - 32
     - ``workload`` at seeds 2, 4 and 10 reads 10.012, 10.009 and 10.028
       cycles a block with 0, 17 and 6 idle engine cycles; the goal is met at
       the sign-off seed (9.985).
     - low
     - Open. At seed 2 the engine never idles, so the rest lies in how the
       bench counts the window's blocks, which was not traced further.
     - workload at seeds 1 to 10 with the idle probe
   * - 33
     - The digit of 32 adds about 4,700 cells of XOR tree at the key island's
       west end, where the plan places GHASH beside the AES core.
     - medium
     - Timed at placement (worst GHASH path +1.009 ns). The global route
       took a second repair round for a read address of an RX bank that
       the added cells pushed into a detour.
     - ``make place``, ``make all`` (run record "Engine idle cycles of the
       sustained phase", release record)
   * - 34
     - Row 25 with the loss-timer rule of release 1.2. ``backpressure`` at
       seeds 4 and 6 stalls in its loopback phase exactly as on release 1.1
       (at seed 4 no port moves from cycle 31,456, with 14 of 32 frames given
       to the host). The owner group's later fragments follow its fragment E
       in the TX host stream, so none of its lines waits for a page, and its
       timer ran on release 1.1 as well. With the far end's ``TX_TIMEOUT``
       raised, both RTLs end the stall when the owner group loses E, after
       65,963 quiet cycles at seed 4 and 65,737 (65,728 with the rule) at
       seed 6. With ``RX_LOSS_TIMER`` at 4,000, seeds 1 to 90 stall at 18,
       25, 46, 55 and 60, and seeds 1 to 20 with ``host_rx_tready`` high 20%
       of the time at 2 and 13. These stalls last 3,294 to 4,690 cycles and
       end in the same cycle on both RTLs, but for seed 60 (row 39).
     - medium
     - Row 25 stays open. The rule neither avoids nor shortens the
       looped-back stall, which still lasts about ``RX_LOSS_TIMER`` (65,535
       at reset, against the bench's limit of 10,000 quiet cycles) and drops
       the owner frame. The sentence of the interface that such a stall did
       not end in release 1.1 holds only where a line of the group that waits
       for E itself waits for a page (row 35). Row 25 would close with the
       lending of pages named in the RX unit chapter, or with a loopback
       phase that sets ``RX_LOSS_TIMER`` below its quiet limit and counts the
       losses.
     - backpressure seeds 4 and 6 (fail on release 1.1 and with the rule),
       scratch runs of the review with ``RX_LOSS_TIMER`` at 4,000
   * - 35
     - The case that the rule is made for, in the RX unit bench: four groups
       of two lines, two 1,600-byte frames each, ``RX_LOSS_TIMER`` at 5,000.
       Once the owner frame holds 890 to 1,602 bytes, the far end stops the
       owner's line that carries E in mid-fragment for 40,000 cycles, while
       the owner's other line receives later fragments and waits for a page.
       On release 1.1 the owner's timer stands still, no port moves for
       39,357 to 40,002 cycles (F = 64 and 89), the lines of the other groups
       are held for up to 43,825 cycles, and nothing is lost. With the rule
       the owner group loses E when its timer expires, and the lines take
       bytes again after at most 5,898 quiet cycles.
     - none
     - None needed. The rule ends this stall, which release 1.1 kept for as
       long as the far end held E back. The owner frame and the group's next
       frame are lost (row 39).
     - none yet (scratch test of the review in the RX unit bench)
   * - 36
     - The bound ``RX_LOSS_TIMER`` + 512. In the test of row 35 no port moves
       for 5,898 cycles with an owner frame of 25 fragments of 64 bytes and
       for 5,776 with 18 of 89 bytes. The first byte is taken 927 and 931
       cycles after the loss, because the release reads the dropped owner
       frame word by word (two words every three cycles, and a round of three
       cycles for each record and link word) before the reserve comes back.
       A line waits for a page from before the last port move, so lines were
       held not ready for up to ``RX_LOSS_TIMER`` + 1,513 cycles there, and
       for up to ``RX_LOSS_TIMER`` + 691 in the top-level stalls of row 34,
       whose first bytes followed the first loss by 369 to 738 cycles.
     - medium
     - Fixed in the interface, which now derives the bound from the release
       of the dropped frames: ``RX_LOSS_TIMER`` + 4,096 cycles, the release
       taking at most 3,492 cycles to read the whole pool through at the
       rates above, unless a checked frame waits ahead for the host. The
       review proposed ``RX_LOSS_TIMER`` + 1,024 from the owner group's last
       progress, plus about 1,000 cycles for each frame that the release
       handles first (at seed 60 group 3 was lost 946 cycles before the
       owner), which the pool's figure covers.
     - none yet (scratch runs of rows 34 and 35)
   * - 37
     - ``RX_LOSS_TIMER`` against the far end's ``TX_TIMEOUT``. Both reset to
       65,535, so the condition that the interface sets is not met at reset.
       At seed 4 of ``backpressure`` with the reset values, the owner group
       loses E at cycle 96,681, and the looped-back TX lines 6, 0, 1 and 3 go
       down 77 to 261 cycles later, so the far end flushes its partitions in
       the same stall. A line waits for a page from before the stall and
       through the release of the dropped frames (row 36), so "shorter" is
       not enough.
     - medium
     - Fixed in the interface, which asks for the far end's ``TX_TIMEOUT``
       to exceed ``RX_LOSS_TIMER`` + 4,096 by the longest page wait before
       such a stall, and says that the reset values do not meet this, so
       that software lowers ``RX_LOSS_TIMER`` or raises the far end's
       ``TX_TIMEOUT`` before traffic.
     - scratch run of the review (seed 4, reset values, 200,000 quiet cycles
       allowed)
   * - 38
     - The owner with an empty frame, in the RX unit bench: one-line groups 0
       to 4, ``RX_LOSS_TIMER`` at 5,000. Group 0's first fragment takes the
       reserve before its frame holds a fragment, and the far end then stops
       line 0 in mid-fragment for 40,000 cycles, as a line that drops out
       would. Group 0 has no frame in assembly and no queued fragment, so its
       timer restarts in every cycle. Lines 1 to 4 carry their groups'
       fragment E, are entitled and wait for a page, so their timers stand
       still. No port moves for 37,049 cycles, lines 1 to 4 are held for
       37,189 to 47,151 cycles and nothing is lost, on release 1.1 and with
       the rule alike.
     - medium
     - Fixed in the RTL of release 1.3. The loss timer of a group also runs
       while the group owns the reserve with a frame that is not held, so
       the timer's expiry sends the group to SYNC and gives the reserve back.
       The drop of that empty frame marks the group's entitled line passed,
       and the line writer rolls fragment E back, so that its reserve pages
       come back too. In the test the stall now lasts 4,501 cycles, within
       the bound of 9,096, and the frame that the far end held is lost.
     - RX unit test ``owner_empty`` (fails on releases 1.1 and 1.2, passes on
       release 1.3); loopback model ``rx_loopback`` (deadlocks on release
       1.2's rule, passes on release 1.3's at every size of ``make -C murphi
       sizes``; run record "Murphi runs of the RX protocol")
   * - 39
     - More frames lost than on release 1.1. The rule makes every group whose
       E is behind the stalled host stream lose it, also a group whose frame
       would complete once the owner's loss frees the pool. At seeds 4 and 6
       of ``backpressure`` with the reset values and the far end's timeout
       raised, two frames are lost with the rule and one on release 1.1, and
       at seed 4 the run with the rule stalls again about 20,000 cycles later
       on another owner. At seed 60 with ``RX_LOSS_TIMER`` at 4,000, groups 3
       and 2 lose a frame with the rule and only group 2 on release 1.1. A
       loss also takes the group's next frame when that frame's fragments on
       another line arrive before its start and are discarded in SYNC (two
       frames lost in each run of the test of row 35).
     - low
     - None. The rule ends a stall by losses, as the interface says for the
       groups whose fragment E is held back.
     - scratch runs of the review
   * - 40
     - Wording of the interface. Where it says that the frames are dropped
       and counted in ``RX_LOST_FRAGMENTS``, the counter takes one fragment
       (E) a group, the dropped frame is counted nowhere, and its later
       fragments,
       like those of a next frame discarded in SYNC, are counted in
       ``RX_STALE_FRAGMENTS`` (seed 6 of row 39: 2 lost and 21 stale), with
       ``IRQ_STATUS.rx_lost`` set. "The line that receives fragment E" is the
       line that the resequencer has marked entitled, from its visit of the
       line on. That excludes a second copy of E, a copy while another waits
       at a head, and a fragment for which the frame has no room.
     - low
     - Fixed in the interface, which says both.
     - scratch runs of the review, ``line_loss`` (the same 12 losses with the
       rule)
   * - 41
     - The RX unit chapter still gives the rule of release 1.1 in the
       resequencer's paragraph on the loss timer (it stands still while a
       member line waited for a page), in the table of differences from the
       protocol chapter (the timer is no longer a way out of a stall in the
       buffer) and in its known limits, against the new text of the
       interface.
     - low
     - Fixed: the RX unit chapter gives the rule of the ECO beside that of
       release 1.1 in the resequencer's paragraph, the table of differences,
       the section Far ends that hold fragments back and the known limits.
     - none needed
   * - 42
     - Other cases worked through the rule, without a fault. A group in SYNC
       restarts its timer in every cycle and holds only fragments in
       progress, since its heads that are not starts are discarded. A copy of
       E at a head stops the timer through its wait for a take and keeps a
       second copy from being entitled. The owner's own entitled line takes
       any free page, so it does not wait for one while the reserve holds
       (row 38 aside). With no owner and the pool short, an entitled waiting
       line becomes the owner at once, and otherwise every group with a frame
       and a waiting line counts down. With ``host_rx_tready`` low, the waits
       of fragment E for a page, a record or the frame queue still stop the
       timer. A slow line beside a fast one in one group (RX unit bench,
       ``RX_LOSS_TIMER`` at 3,000) loses nothing at a byte every 40 cycles
       and the same frames on both RTLs at one every 45. A ``LINE_CFG`` write
       or a core reset during a stall takes the path of release 1.1 (a drop
       that is not counted, or a cleared buffer). The rule adds no register
       and touches no clock or scan path. It puts eight two-input gates, one
       a line, between registers and the enables of the eight timer gates.
     - none
     - None needed.
     - every top-level run at seeds 1 to 3, and ``line_loss``,
       ``checked_stages``, ``rx_eight_groups``, ``backpressure``,
       ``ready_high`` and ``workload`` at seeds 4 to 12, with the verdicts
       and ``workload`` figures of release 1.1 (9.985, 10.012 and 9.977 at
       seeds 1 to 3, backpressure failing at seeds 4 and 6 on both), the RX
       unit bench (340 checks passed), scratch tests of the review
