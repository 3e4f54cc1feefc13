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
   * - none
     -
     -
     -

Open items that would need such a change, each listed where it is judged:

- The sustained rate is 11.29 cycles a block against the goal of 10.0. The
  engine completes a block every 10 cycles when it has work, and idles about
  11% of the sustained phase, mostly while the RX release waits for its next
  frame (sign-off goal ``bench_cycles_per_block``, in ``signoff/pending``).
- Four frames of 1,626 bytes in assembly at once at F = 64 on two lines need
  up to 124 pages of the 116 in the RX buffer (found by reasoning, no test
  reaches it).
- The RX backpressure run passes at seeds 1 to 10; the stall it tests depends
  on timing, and intermediate RTL stalled at some seeds.
- With F >= 75 and back-to-back short frames the TX early-tag GHASH priority
  (``tx_gh_urgent``) is high most of the time, so RX gets few GHASH
  multiplies.
