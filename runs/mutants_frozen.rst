Surviving mutants of release 1.1
================================

The sign-off run of release 1.1 (``a6819eb``) left eight mutants of the
frozen RTL alive. The draw over all modules caught 28 of 30 and the draw in
control logic 14 of 20, exactly its bar. The RTL and the constraints stay as
released, so only the top-level testbench could change. Two survivors are
now caught, three change nothing at the ports, and three were not told apart
from the design.

Each survivor was rebuilt as a scratch copy of the RTL with the one change.
For the mutants of a single line, the copy gives ``tx_line_encoder`` or
``rx_deframer`` a line parameter so that only that instance changes. The
copies ran the top-level bench in Verilator (``-j 4``, the files of
``tb/files.f``). A new check was kept only where it fails on its copy and
passes on the design at every seed at which the run passed on release 1.1:
every run at seeds 1 to 5, ``workload`` at 1 to 10 and ``backpressure`` at 1
to 25, where seeds 4 and 6 stall as before. For the TX ingress mutants a
probe bound into scratch builds counted the cycles in which the changed term
decides, and a digest of every ``line_tx`` octet and ``host_rx`` beat with
its cycle was compared with the design's.

.. list-table::
   :header-rows: 1
   :widths: 8 36 34 22

   * - Mutant
     - Change
     - Now
     - Run
   * - 98
     - ``tx_line_encoder`` line 1, no fragment started behind an end
     - caught, end fragment behind the first fragment
     - ``latency_f89``
   * - 92
     - ``rx_buffer``, the free walker leaves its descriptor read for idle
     - caught, pages of stale fragments
     - ``line_loss``
   * - 3
     - ``tx_line_encoder`` line 6, fragment state set in the idle octets
       ahead of a short fragment
     - equivalent at the ports (proved for the encoder under the
       splitter's rules)
     -
   * - 5
     - ``rx_deframer`` line 7, fragment start raised in a data codeword
     - equivalent at the ports (proved for the deframer)
     -
   * - 101
     - ``rx_deframer`` line 6, fragment start raised in a skipped codeword
     - equivalent at the ports (proved for the deframer)
     -
   * - 90
     - ``tx_ingress``, GHASH init of a frame during its group's end phase
     - not told apart, the term never decides
     -
   * - 97
     - ``tx_ingress``, every unit held by the lead rule
     - not told apart, timing only
     -
   * - 103
     - ``tx_ingress``, lead start ignores a job waiting in the job register
     - not told apart, no port difference seen
     -

Caught
------

Mutant 98 never starts a fragment in the codeword in which the one before
ends, so the line sends idle octets to octet 64 and the next fragment starts
a new codeword. The decoder accepted that form, since whether the next
fragment could start depends on when it is complete in the line's partition.
``latency_f89`` now sends a 100-byte frame on each of eight one-line groups
in turn, at F = 64 and 89, and holds each line for 200 cycles before the last
octet of a fragment. The end fragment is then complete and its first words
fetched when the first fragment ends, and it must start right behind it.
Only end fragments are judged, since a middle fragment is closed only once
the next one is dealt, which waits for room on the same line. With the line
held at the sync octet of the ending codeword instead, the design started
end fragments in a new codeword on several lines at F = 64 and 89, because
their second word was not yet fetched. On the copy, line 1 fails at every
seed from 1 to 10::

   ERROR [cycle 14531] line 1: end fragment SN 29, complete, did not start at octet 7 behind SN 28
   ERROR [cycle 20075] line 1: end fragment SN 31, complete, did not start at octet 32 behind SN 30

Mutant 92 sends the free walker from its descriptor read back to idle, so a
line's free pointer never moves up to a queued head. The pages of fragments
dropped at the head stay taken while a later fragment of the line waits,
until that line's next frame is released or its queue empties. At the end of
``line_loss``, seven fragments of a frame whose start never comes are queued
on line 1 with a fragment of the next frame behind them. That frame's start
on line 0 makes the seven stale, and its second fragment is held back, so the
fragment on line 1 waits. Line 3 then fills the buffer with 1,600-byte
frames while ``host_rx_tready`` is low. The general pool holds two of them
and the reserve completes the third, so the design holds line 3 back at its
79th fragment at seeds 1 to 5. The copy holds it back at the 53rd::

   ERROR [cycle 83557] line 3 held back at its fragment 53, before three whole 1,600-byte frames

In the project's simulator, at seed 1, both runs pass on the design with the
same cycle counts as in Verilator (23,866 and 91,105) and fail on the two
copies with the same lines.

Equivalent at the ports
-----------------------

Mutant 3 sets the fragment state in every idle octet ahead of a short
fragment, where the design sets it only with the start character. A
fragment is sent behind idle octets only when it is closed and shorter than
59 bytes, since F is 64 to 89 and a fragment not yet closed is taken to be F
long. Its length then stays fixed, so the octet count meets the start
position before octet 64, and no branch reads the state before the start
character sets it anyway. A miter of the encoder and its copy (the clock
gates as enables, ``scan_en`` low) passes with PDR, assuming F
from 64 to 89, a push only into a free descriptor and a close only of an open
one, as the splitter gives. Without the assumption on F it failed at step 67 in
a scratch run, which is not part of the proofs below and was not repeated.

Mutants 5 and 101 raise the fragment start, which only clears the fragment's
byte count, in a data codeword that is not skipped and in a skipped
codeword. A data codeword is not skipped only inside a fragment, where the
mutant's condition is false, and no fragment is in progress while a
codeword is skipped, so the next real start clears the count before it is
read. Miters of the deframer and each copy pass by k-induction at depth 4
with these invariants asserted. A copy that also clears the count inside a
fragment fails at step 71.

The proofs are kept in ``formal/mutants`` and run in SymbiYosys with
``read_slang`` by ``make -j 3 mutant-proofs``, outside CI. Each mutated unit
is built in the build folder from ``rtl/`` by the patch of its mutant and a
second patch, shared by the copies of the unit, that turns the clock gates
into enables and brings the registers out on a ``dbg`` port for the miter.
The unmutated side gets the second patch only, and a patch that no longer
applies stops the run. Two wrong copies must fail, or the target fails. The
deframer copy (``m5_wrong``) also clears the count inside a fragment. The
encoder copy (``m3_wrong``) sets the fragment state in the idle octets behind
an end, where the next codeword's sync octet reads it. It was made for this
target, since the scratch runs had no wrong copy of the encoder.
Counterexamples of PDR are replayed in z3.

On ``c2fa691``, with SBY 0.68, Yosys 0.69 and z3 4.13.3, the target took
349 s with three runs at a time. Times are wall-clock::

   m3: DONE (PASS, rc=0)
   m3_wrong: summary:   failed assertion tx_line_encoder_miter._witness_.assert_1132 at tx_line_encoder_miter.sv:84.5-84.93 step 73
   m5_wrong: summary:   failed assertion rx_deframer_miter._witness_.assert_501 at rx_deframer_miter.sv:40.7-40.33 step 71

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Depth
     - Time (s)
     - Result
   * - ``m3``
     - ``abc pdr``
     - unbounded
     - 348
     - PASS
   * - ``m5``
     - ``smtbmc z3``, k-induction
     - 4
     - 3
     - PASS
   * - ``m101``
     - ``smtbmc z3``, k-induction
     - 4
     - 3
     - PASS
   * - ``m3_wrong``
     - ``abc pdr``
     - fails at step 73
     - 251
     - FAIL, assertion on ``desc_count``, ``read_req``, ``want_phase``
       and ``line_valid``
   * - ``m5_wrong``
     - ``abc pdr``
     - fails at step 71
     - 7
     - FAIL, assertion on ``ev_data``

With the patch of mutant 5 in place of ``m5_wrong.patch``, the target stopped
with ``m5_wrong: expected FAIL``. The equivalence checker compares next-state
functions register by register, which these mutants change, so it cannot
show that they change no output.

Not told apart
--------------

Mutant 90 loads a frame's GHASH init while the end phase of its group's
previous frame is busy. A probe counted the cycles in which the removed term
alone blocks the init: none in ``workload``, ``ready_high``,
``backpressure``, ``tx_lines`` and ``latency_f89`` at seed 1, nor in 13 load
shapes at two seeds each (one to eight TX groups of 64 to 200-byte frames at
F = 64 and 89, RX frames of 64 to 1,600 bytes, ``host_rx_tready`` low or at
3% to 20%). Over 4,601 frame boundaries of one group the next first block
reached the hash head at least 18 cycles after the previous frame's
accumulator read ended. The next frame takes its PN only once the tag job is
out, so its first block comes at least a slot after the tag mask. This was
not proved.

Mutant 97 holds every unit, not only a lead, while another first fragment
is under way or the pipeline is not clear. It changes when units are issued
and in what order first fragments start (``workload`` at seed 1 differs from
cycle 8,972 on), within what the specification allows, and no check of the
bench tells the order apart from the design's. The TX unit bench does: its
``leadroom`` test fails on the copy with the stand-in GHASH at 8 cycles a
multiply (line 0 runs dry at cycle 171) and ``tagshare`` at 6, where the
design passes. At the design's 4 cycles both pass, and the top-level bench
has no slower GHASH.

Mutant 103 lets a lead start while an ordinary job waits in the job
register. A lead is only picked into a free register, so the term holds the
pick for the cycle of the registered flag, inside the same engine slot
(Design review, row 28). The port digests equal the design's in
``workload`` at seed 1 and in five load shapes at two seeds each.

Figures
-------

``signoff run signoff/shendi_bef.toml -j 4 --only bench,mutants --out
build/so_mutants`` on ``83e6cd3``, with seed 1 as sign-off runs it, took 243
s for the bench and 1,169 s for the mutants::

   PASS  bench        16 of 16 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 1169 s
   SIGNOFF PARTIAL shendi_bef (not signed off): 2 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``a6819eb``)
     - ``83e6cd3``
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 16 of 20
   * - survivors
     - 3, 5, 90, 92, 97, 98, 101, 103
     - 3, 5, 90, 97, 101, 103
   * - bench items
     - 16 of 16
     - 16 of 16
   * - ``bench_cycles_per_block``, ``tx_latency_cycles``
     - 9.985, 24
     - 9.985, 24

The draw is the same 50 mutants; sign-off now reports 92 caught by
``line_loss`` and 98 by ``latency_f89``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles now
     - Time in sign-off's bench step (s)
   * - ``latency_f89``
     - 11,123
     - 23,866
     - 1.6
   * - ``line_loss``
     - 78,476
     - 91,105
     - 6.3
   * - all twelve
     -
     -
     - 39.5

Open
----

- Mutants 90, 97 and 103 remain. 90 was not proved equivalent, and 97 can
  only be told apart by a cycle-exact comparison with release 1.1, which the
  bench does not make since the RTL of release 1.2 will move its timing.
- ``backpressure`` still stalls at seeds 4 and 6, as on release 1.1.
- The twelve runs take 39.5 s in sign-off's bench step against the 40 s of
  ``design.json``. The two new phases add 25,372 cycles, about 1.7 s at
  the speed of that step.
- Of the runs in the project's simulator, only ``latency_f89`` and
  ``line_loss`` were repeated, at seed 1.
