Surviving mutants of release 1.3
================================

Sign-off's mutant check caught 29 of 30 mutants over all modules and 15 of 20
in control logic on the RTL of release 1.3, against bars of 26 and 14. Of the
six survivors, 3 and 90 are those of release 1.1 (run record "Surviving
mutants of release 1.1"). The four others are new. Only the top-level
testbench was changed.

Each new mutant was rebuilt as a copy of its one RTL file in the build folder,
with the change made by hand, and named in place of the original in a copy of
``tb/files.f``. The copies and the design ran the bench in the project's
simulator with seed 1 and two threads. A scratch monitor, bound into the bench
in the build folder and not kept, logged every octet taken on ``line_tx``,
every beat taken on ``host_rx`` and ``host_tx`` with its cycle, and every
cycle with a ``line_rx_ready`` low. For 93 and 104 a scratch probe on the
design or the copy counted the cycles in which the change decides.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Verdict
   * - 102
     - ``rx_deframer`` of line 6, ``frag_start`` raised in a skipped
       codeword (the command's note quotes line 128)
     - changes no output: the same change as mutant 101 of the frozen RTL,
       proved equal at the unit's ports (``m101``)
   * - 104
     - ``tx_ingress`` line 604, ``pipe_clear`` ignores a job waiting in the
       job register
     - visible only in when ``host_tx_tready`` takes beats, no rule of the
       specification broken
   * - 98
     - ``tx_ingress`` line 611, every unit held by the lead rule
     - visible as timing and codeword packing, no rule broken
   * - 93
     - ``tx_splitter`` line 671, ``deal_len`` loaded from the request in
       every dealer state
     - a first fragment runs dry; caught by the part ``tx_next_line_check``
       of ``latency_f89`` (below), added after the check's run

What the draw of 102 changes
----------------------------

The sign-off command reads the RTL flattened and numbers each candidate
change in that netlist. Its row for 102 reads::

   rtl/rx_deframer.sv:128: bit 0 of a constant inverted in 'skip_next = 1'b1;', in the logic of u_rx.u_lines.g_line[6].u_deframer.frag_start

In the mutated netlist the change is the skip branch's input of the
multiplexer that drives ``frag_start`` of line 6's deframer. The multiplexer
carries the source line of the branch's first statement, which is why the
note quotes the ``skip_next`` assignment. Raising ``frag_start`` only clears
the fragment's byte count. No fragment is in progress while a codeword is
skipped, and the next fragment begins only at a start character, which
clears the count anyway, so no output changes. This is the change of mutant
101 of the frozen RTL, and ``make mutant-proofs MUTANT_PROOFS=m101
MUTANT_WRONG=m5_wrong`` proved it again (PASS in 2 s, the wrong copy failing
at step 70). The sign-off command's own proof takes the whole flattened block
and does not decide it within its limit, so 102 stays in its survivor list.
With the simulator, a copy with the change in line 6's deframer passes
``line_loss`` (171,751 cycles, as the design), and so does the command's own
build with ``+signoff_mutant=102``.

An earlier reading took 102 to end the skip of a codeword after one octet,
and the bench was extended against that change, which the specification
does forbid (Codewords on the line: after a bad sync octet, an unknown
control character, a data codeword with no fragment in progress or a start
inside a fragment, the receiver skips to the end of the codeword).
``line_loss`` sends, on every line, frames whose end fragment sits in a
codeword of its own behind an unknown control character or a bad sync
octet, placed so that it ends at octet 64. Both must be lost when the next
start reaches the head. Lines 2 and 6 carry two such frames each, lines 0,
1, 3, 4 and 5 one frame of the line's own group each (behind an unknown
control character on even lines, a bad sync octet on odd ones), and
``RX_LOST_FRAGMENTS`` must move by 9. Copies with the skip ended after one
octet:

.. list-table::
   :header-rows: 1

   * - Copy (seed 1)
     - Bench of ``d8273d6``
     - Bench with every line
   * - skip ended after one octet on line 0, 1, 3, 4 or 5
     - passes (line 0 run)
     - fails: a frame is released that must be dropped, ``RX_LOST_FRAGMENTS`` 8 of 9
   * - skip ended after one octet on line 6
     - fails (``RX_STALE_FRAGMENTS`` by 2)
     - fails
   * - sign-off's 102 (``frag_start`` on line 6)
     - passes
     - passes

``line_loss`` takes 178,161 cycles at seed 1 (171,751 before); the twelve runs
1,279,107 cycles against 1,272,697. Of the 6,410 cycles added, 1,178 are the
new frames, and the rest come from the ``rx_repairs`` part, whose random
frames change with the draws that the new frames take. A ``--only mutants``
run on the extended bench (1,598 s at ``-j 4``) passed the twelve runs
unmutated and gave every mutant the verdict it had before.

Visible only as timing
----------------------

Mutant 104 lets ``pipe_clear`` rise while a job waits in the job register.
The term decides in many cycles, and a lead is ready in the next cycle in
some of them (probe on the design):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles where the term decides
     - Of them, a lead ready next
     - Ports
   * - ``workload``
     - 157,926
     - 3,118
     - same
   * - ``tx_lines``
     - 16,978
     - 51
     - same
   * - ``keys``
     - 7,737
     - 86
     - same
   * - ``latency_f89``
     - 11,117
     - 224
     - ``host_tx_tready`` only
   * - ``ready_high``
     - 18,719
     - 250
     - same
   * - ``backpressure``
     - 27,048
     - 262
     - same

A lead is still only picked into a free job register, so ``pipe_clear``
rising a cycle early rarely moves a pick. In ``latency_f89`` 170 beats of group 0 are
taken 3 cycles later than on the design, in 16 spells from byte 168 to byte
268 of frames of part ``tx_short_frames``. Every line carries the same octets
in the same cycles as on the design. The specification leaves open when the
block takes a beat past the first F - 10 bytes of a frame, so no check was
written.

Mutant 98 holds every unit, not only a lead, while another first fragment has
urgent units left or the pipeline is not clear. It is the change of release
1.1's mutant 97. The port logs differ from the design's in all six TX runs.
In ``latency_f89``, where the copy and the design are sent the same frames,
every line carries the same fragments in the same order, and 10 of them start
at another octet of their codeword (behind an end or in a new codeword). In
``workload`` ``cycles_per_block`` reads 9.998 against 9.997. The bench's
checks pass, and the specification allows both orders of issue.

Visible, not caught
-------------------

Mutant 93 loads ``deal_len`` whenever a request is presented, also while the
dealer is busy. The product of a charge or a next fragment is taken in the
cycle after the load, so it keeps the design's length. Later the length is
read in two places only. The first is where a first fragment lands (room in
the partition, the promised words and ``frag_size``). A first fragment that
lands with another length does not fit its frame's size, and ``first_ready``
needs that fit, so no header can use it. It is given back in the next cycle,
with the words promised and the descriptor reserved for it, and dealt again.
The second is the check of the next line that follows a first fragment,
whose trial charge uses the length. The other length comes from a request
that is presented in the very cycle in which the first fragment lands right:
a next fragment of a frame cut at another F, or the charge at a frame's end.
A shorter length can make the check pick the first fragment's own line where
the design picks the other line, which has no room. The first fragment then
starts before the line of its next fragment has room, and runs dry at the
crossing into it. In the six TX runs the probe counted:

.. list-table::
   :header-rows: 1

   * - Run
     - First fragments dealt
     - Landed with another length
     - Checks with another length
   * - ``latency_f89``
     - 540
     - 9
     - 2
   * - ``keys``
     - 192
     - 4
     - 0
   * - ``tx_lines``
     - 234
     - 1
     - 0
   * - ``workload``
     - 436
     - 1
     - 0
   * - ``ready_high``
     - 70
     - 3
     - 1
   * - ``backpressure``
     - 90
     - 0
     - 0

The port logs of those runs equal the design's, so a scratch run was written
for the check. ``FRAG_SIZE`` is 64 while a 1,600-byte frame of one group
starts and is written to 89 after its first 80 bytes, and then short frames
of a two-line group are queued, whose second line is slow. Frames of 79 to
100 bytes, two fragments each with the tag out of the first, leave the two
charges apart by close to a fragment, which is where the two lengths pick
different lines. Two settings failed on the copy and passed on the design:

.. list-table::
   :header-rows: 1

   * - Setting
     - Copy
     - Design
   * - group 0 on line 0 at half rate; group 1 on lines 2 and 3 of weight
       100, line 3 ready 10% of cycles at random; 15 rounds of 20 frames of
       79 to 83 bytes; seed 1
     - FAIL at cycle 31,802, line 2 runs dry, 234 cycles after the one
       wrong check
     - PASS, 292,157 cycles
   * - group 6 on line 6; group 2 on lines 2 (weight 150) and 3 (weight 100,
       a byte every 4 cycles); 6 rounds of 20 frames of 79 to 100 bytes;
       seed 2
     - FAIL at cycle 31,406, line 2 runs dry, 234 cycles after the one
       wrong check, then TX stops
     - PASS, 43,230 cycles

::

   M93 cycle 31172: check of group 2 passes, the design's would hold (pick 2, design pick 3, used 26), landing right 1
   M93 cycle 31204: go of group 2 after a wrong check, next line used 25 26 desc_ok 10110011 nx_ready 00000000
   ERROR [cycle 31406] line 2: line_tx_valid fell inside a codeword or fragment (octet 15); last 32 cycles, newest right: valid 11111111111111111111111111111110 ready 11111111111111111111111111111111

The second setting passes on the copy at seeds 1 and 3. A request presented
in the cycle in which a first fragment lands right was met 0 to 2 times in
40 to 120 frames in the settings tried, also with the weights and frame
lengths that keep the charges apart at nearly every first fragment, with
host gaps, and with 1- to 4-byte frames on six other groups for their
charges. A wrong check also needs the second line to be full then, so a
phase of the length that the runs allow would catch the copy only at some
seeds. No phase was added then.

A part for mutant 93
--------------------

Only the check that follows a landing first fragment reads a length loaded in
the landing cycle. In that cycle some request is always presented, since the
landing group still asks for its first fragment, so the copy differs only
when a request of higher rank and another length is presented first in that
very cycle. A request that comes a cycle earlier gives the first fragment
itself the other length, and it is given back. A first fragment is mostly
dealt 8 cycles after its group's frame end. Another frame's end, a tag job,
can't follow 7 cycles after it, since the engine takes at most one job in 10
cycles, which is why the random settings met the cycle so rarely.

The part ``tx_next_line_check`` of ``latency_f89`` sets the cycle from the
bench's side. Lines 2 and 3 (weights 140 and 100, costs 468 and 655) form
group 2 and are held. Frames of 93 and 64 bytes at F = 89 leave line 3 with
two descriptors and a charge of 83,185 against line 2's 45,864. The
difference, 37,321, lies between the trial charges of 64 bytes (31,824) and
89 bytes (43,524). Group 2's next first fragment then waits for line 2 and
is retried every 4 cycles. Group 6 (line 6) has a 130-byte frame cut at
F = 64, paused at the host one beat short of the unit that crosses into its
last fragment. Line 2 is released, and the beat follows 95 cycles later. Its
request for the next fragment comes 5 cycles after the beat, in the cycle in
which line 2 takes the first fragment. On the design the check charges
89 bytes, picks line 3 and fails until line 3 moves. On the copy it charges
64 bytes, picks line 2 and passes, and group 2's first fragment starts and
runs dry at its crossing, since its next fragment can't be dealt to line 3.
The part makes four trials, each from both resets, with both releases moved
by 0 to 3 cycles, so that one trial meets each cycle of the retry. On the
copy the second trial fails. A scratch probe on the dealer, not kept, printed
the landing and the check that follows it in the second trial of the part run
alone, on the design and then on the copy (``HIT`` marks a request of another
length in the landing cycle):

::

   P 2426 FIRSTLAND g2 line2 len89 | req v1 op3 g6 len64 | ch2 45864 ch3 83185 ch6 44540 | used 0 28 | dok 11110111 cost2 468 HIT
   P 2431 CHECK g2 line2 pick3 ok0 trial 89388 | used 23 28 dok 11110011

   P 2357 FIRSTLAND g2 line2 len89 | req v1 op3 g6 len64 | ch2 45864 ch3 83185 ch6 44540 | used 0 28 | dok 11110111 cost2 468 HIT
   P 2362 CHECK g2 line2 pick2 ok1 trial 77688 | used 23 28 dok 11110011

In ``latency_f89`` with seed 1 the copy then fails with::

   ERROR [cycle 136904] line 2: line_tx_valid fell inside a codeword or fragment (octet 15, fragment octet 76); last 32 cycles, newest right: valid 11111111111111111111111111111110 ready 11111111111111111111111111111111

The copy also fails when the beat follows the release by 93, 94 or 96 cycles,
and passes from 89 to 92 and from 97 to 100. ``latency_f89`` was run in the
project's simulator with two threads and, with the part, also in Verilator
5.046, which gave the same cycles. Every failure of the copy is line 2
running dry in the second trial, the first error of its run:

.. list-table::
   :header-rows: 1

   * - Bench, seed
     - Copy
     - Design
   * - before the part, 1
     - PASS, 133,948 cycles
     - PASS, 133,948 cycles
   * - with the part, 1
     - FAIL at cycle 136,904
     - PASS, 140,965 cycles
   * - with the part, 2
     - FAIL at cycle 135,335
     - PASS, 139,400 cycles
   * - with the part, 3
     - FAIL at cycle 137,057
     - PASS, 141,116 cycles

The part adds 7,017 cycles to ``latency_f89`` with seed 1, its reset
included. The twelve runs then take 1,286,124 cycles against 1,279,107, all
passing with seed 1. Run one at a time in the project's simulator with eight
threads and the build kept, on a machine loaded by other jobs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time (s)
   * - ``workload``
     - 239,122
     - 11.0
   * - ``rx_eight_groups``
     - 79,553
     - 2.8
   * - ``line_loss``
     - 178,161
     - 6.5
   * - ``tx_lines``
     - 343,612
     - 9.4
   * - ``resets``
     - 33,746
     - 1.8
   * - ``keys``
     - 99,814
     - 4.0
   * - ``latency_f89``
     - 140,965
     - 4.7
   * - ``ready_high``
     - 31,031
     - 1.5
   * - ``bist``
     - 31,080
     - 1.4
   * - ``backpressure``
     - 54,667
     - 2.8
   * - ``registers``
     - 6,518
     - 0.5
   * - ``checked_stages``
     - 47,855
     - 3.3
   * - total
     - 1,286,124
     - 49.7

An earlier pass of the same twelve runs took 41.7 s. ``latency_f89`` alone
took 5.5 s before the part and 5.9 to 6.7 s with it, run in turn.

Open
----

- Sign-off's mutant check was not run on the extended bench, so the mutant's
  verdict there is still to be seen.
- ``tx_next_line_check`` holds only while the two latencies that it times
  stay within a cycle or two of each other (document "Top-level
  testbench").
- Sign-off's mutant check lists 102 as a survivor, 29 of 30 and 15 of 20. It
  changes no output (above); the project's proof of ``m101`` stands for it.
- Only ``line_loss`` and ``latency_f89`` were run at seeds 2 and 3. The
  scratch runs and probes of 93 were made in the build folder and are not
  kept.
