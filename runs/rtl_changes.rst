RTL changes after freeze
========================

The RTL was frozen at commit ``0bfc63f``, the last commit that changed
``rtl/`` (the RX check's two keystream blocks as two registers). It passed
every testbench run and both mutant bars in the landing runs of ``0bfc63f``
and ``21ebcf7``, and 99.46% of lines and 98.31% of branches in ``signoff run
--only coverage`` on ``bd88472`` (same RTL). It was taken through the layout
to GDS and a whole sign-off run (the record "Whole sign-off run of the
frozen RTL").

From the freeze on, a change to ``rtl/`` is made only for a reason from a
sign-off report, the review table or a failing test. Each change gets a row
below, with the report line or the test that called for it and the runs that
were made again.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Runs made again
   * - ``bb5c51b``
     - ``rx_check``: a checked stage between the tag pass and the release;
       the tag pass parks a checked frame there and takes the next one, the
       release takes it when idle; verdict events at the park;
       ``rx_assoc_busy`` also for a passed frame in the stage
     - goal ``bench_cycles_per_block`` (``signoff/pending``): the engine
       idled mostly while the release waited for a frame still in its tag
       pass, which could not start before the release had ended; 11.288 to
       11.154 (``workload`` seed 1; 11.205 to 11.067 over seeds 1 to 10).
       Run record "Engine idle cycles of the sustained phase"
     - ``signoff run --only design,bench`` (15 of 15), ``--only coverage``
       (99.466% lines, 98.384% branches); ``workload`` seeds 1 to 10,
       ``backpressure`` seeds 1 to 10 (Verilator)
   * - ``b6f0c17``
     - ``rx_check``: a second checked stage (p, then c), each its own
       registers behind its own clock gate
     - same goal: with one stage the tag pass still waited for the release
       in 1,672 cycles of the window; 11.154 to 10.933 (seed 1; 10.976 over
       seeds 1 to 10); TX latency 24 and 25 (F = 89) unchanged
     - ``signoff run --only design,bench`` (15 of 15), ``--only coverage``
       (99.468% lines, 98.389% branches), ``--only bench,mutants``
       (29 of 30 caught, 15 of 20 in control logic); ``workload`` seeds 1
       to 10, ``backpressure`` seeds 1 to 25, six other runs at seeds 2 and
       3 (Verilator)
   * - ``0d93086``
     - ``ghash``, ``crypto_core``: ``GHASH_DIGIT`` 16 to 32, a multiply in 4
       cycles instead of 8; arbitration unchanged
     - goal ``bench_cycles_per_block``: while the RX release waited for a
       frame in its tag pass, TX got one multiply in 16 cycles and its blocks
       waited for GHASH (2,170 of 2,511 idle cycles at seed 1); TX needs one
       every 10 cycles, so at most 5 cycles a multiply, and 26 bits left 158
       cycles of GHASH wait over seeds 1 to 10 against 12 at 32. Run record
       "Engine idle cycles of the sustained phase", section GHASH digit and
       lead rule
     - ``ghash_tb`` at 32 and 26 (552 multiplies against the bit-serial
       model); ``workload`` seeds 1 to 10 with the probe (Verilator);
       ``make synth``, ``make place``, ``make unit-table``
   * - ``a2c54ec``
     - ``tx_ingress``: a lead starts with the job register free, no issue
       under way, at most two blocks out or in the block FIFO and no tag job
       held, in place of an empty pipeline
     - same goal: at digit 32 the lead's wait for an empty pipeline was 1,855
       of the 1,871 idle cycles over seeds 1 to 10; 10.064 to 9.985 at seed 1
       (10.068 to 9.997 over ten seeds, worst 10.028); TX latency 24 and 25
       (F = 89) unchanged
     - ``signoff run --only lock,design,bench,mutants``, ``--only
       coverage``; twelve bench runs at seeds 1 to 5, ``workload`` at 1 to
       10, ``backpressure`` at 1 to 25 (Verilator); TX unit bench with
       GHASH at 8 and 4 cycles a multiply; review rows in the design review
   * - ``b01b320``
     - ``tx_ingress``: a lead also waits while a tag that is due inside its
       own first fragment is formed but not written
     - review of ``a2c54ec`` (design review, row 29): another group's lead
       could start in that window, its units kept the drain gate shut and
       the tag's line ran dry; found by a scratch test, now the unit test
       ``tagshare`` (fails on ``a2c54ec`` at cycle 139, F = 89)
     - TX unit bench, all tests at 4 cycles a multiply; twelve bench runs at
       seeds 1 to 5, ``workload`` at 1 to 10, ``backpressure`` at 1 to 25
       (Verilator, figures as ``a2c54ec``); ``signoff run --only
       lock,design,bench,mutants`` and ``--only coverage``

Open items that would need such a change, each listed where it is judged:

- The sustained rate reaches the goal at the sign-off seed (9.985 cycles a
  block), but seeds 2, 4 and 10 read 10.012, 10.009 and 10.028 (run record
  "Engine idle cycles of the sustained phase").
- Four frames of 1,626 bytes in assembly at once at F = 64 on two lines need
  up to 124 pages of the 116 in the RX buffer (found by reasoning, no test
  reaches it).
- The RX backpressure run passed at seeds 1 to 10 at the freeze; the stall it
  tests depends on timing, and intermediate RTL stalled at some seeds. The
  frozen RTL stalls at seeds 13 and 14, the RTL of ``b6f0c17`` at seed 8 (of 1
  to 25), each in the loopback phase (the pool limit above).
- With F >= 75 and back-to-back short frames the TX early-tag GHASH priority
  (``tx_gh_urgent``) is high most of the time, so RX gets few GHASH
  multiplies.
