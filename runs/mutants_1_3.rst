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
     - ``rx_deframer`` line 128, ``skip_next`` cleared in a skipped codeword
     - caught by the end fragments in skipped codewords, ``line_loss``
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
     - not decided

Caught
------

Mutant 102 ends the skip of a codeword after one octet. The specification has
the receiver skip to the end of the codeword after a bad sync octet, an
unknown control character, a data codeword with no fragment in progress or a
start inside a fragment (Codewords on the line). On the copy, the octets after
the skipped one are parsed again, so an S later in the codeword starts a
fragment. No earlier phase gives the copy such an S followed by a whole good
fragment.

``line_loss`` now sends two 200-byte frames on group 1, alone on line 2. The
end fragment of each (34 payload bytes) is sent only in a codeword of its own,
behind an unknown control character at octet 1 in the first frame and behind
a bad sync octet in the second, placed so that it ends at octet 64. The next
codeword carries the end code 90 and idle octets, and a 150-byte frame
follows. Both end fragments must be lost when the next start reaches the
head, so ``RX_LOST_FRAGMENTS`` moves by 2, no other RX counter moves but
``RX_FRAMES``, and neither frame is released. The design passes with seeds 1
to 3. The copy fails at seeds 1 and 2 with the same lines::

   ERROR [cycle 10158] group 1: frame 27 was released but must be dropped
   ERROR [cycle 10770] group 1: frame 29 was released but must be dropped
   ERROR [cycle 11155] end fragments behind an unknown control character and a bad sync octet: RX_LOST_FRAGMENTS moved by 0, expected 2 to 2

The end code 90 after an idle line is skipped with its codeword and counted
nowhere on the design, which the phase also holds it to.

.. list-table::
   :header-rows: 1

   * - ``line_loss``, seed 1
     - Before
     - With the phase
   * - cycles
     - 172,365
     - 175,522
   * - wall time, two threads, with the build (s)
     - 5.0, 5.4
     - 4.8 to 7.0
   * - result on the design
     - PASS
     - PASS
   * - result on the copy of 102
     - PASS
     - FAIL

The twelve runs pass on the design with seed 1 with the new bench, in 62 s
together with two threads, each with its build.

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

A lead is still only picked into a free job register, so pipe_clear rising a
cycle early rarely moves a pick. In ``latency_f89`` 170 beats of group 0 are
taken 3 cycles later than on the design, in 16 spells from byte 168 to byte
268 of frames of part ``tx_short_frames``. Every line carries the same octets
in the same cycles as on the design. The specification leaves open when the
block takes a beat past the first F - 10 bytes of a frame, so no check was
written.

Mutant 98 holds every unit, not only a lead, while another first fragment has
urgent units left or the pipeline is not clear. It is the change of release
1.1's mutant 97. The port logs differ from the design's in all six TX runs.
In ``latency_f89``, whose traffic does not depend on the block's timing,
every line carries the same fragments in the same order, and 10 of them start
at another octet of their codeword (behind an end or in a new codeword). In
``workload`` ``cycles_per_block`` reads 9.998 against 9.997. The bench's
checks pass, and the specification allows both orders of issue.

Not decided
-----------

Mutant 93 loads ``deal_len`` whenever a request is presented, also while the
dealer is busy. The product of a charge or a next fragment is taken in the
cycle after the load, so it keeps the design's length. Later the length is
read in two places only. The first is where a first fragment lands (room in the partition, the promised
words and ``frag_size``). A first fragment that lands with another length
does not fit its frame's size, and ``first_ready`` needs that fit, so no
header can use it. It is given back in the next cycle, and the words promised
and the descriptor reserved for it are given back with the same length. The
deal is then made again. The second is the check of the next line that
follows a first fragment, whose trial charge uses the length. With another
length the check may let the first fragment go before the line of the next
fragment is known to have room. The probe counted:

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

The port logs of all six runs equal the design's. The other length comes
from a request that arrives while the first fragment is dealt, in practice
the charge of another group's frame end. Whether a wrong check result reaches
a port was not found. That needs such a charge in the cycle in which a first
fragment lands, while the next line of a two-line group has less than five
words of room, and no stimulus was built for it.

Open
----

- Mutant 93 is not decided.
- Sign-off's mutant check was not run on the new bench. Since 102 fails it,
  the draw is expected to read 29 of 30 and 16 of 20, not measured.
- Only ``line_loss`` was run at seeds 2 and 3.
