Whole sign-off run of the frozen RTL
====================================

``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit
``84e7bc0`` (RTL frozen at ``0bfc63f``, HOME unset) rebuilt every stage from
synthesis to the hand-off views, ran the sign-off command whole and then the
own checks. It took 94 minutes in all. The command ended SIGNOFF FAIL with 25
groups passed; its figures are in ``runs/signoff.csv`` (written by
``--record``). The layout is the one of run H in "Timing closed after
routing": the same flow figures came out at every stage.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - design, size, structure, equiv, placement, crossings, antenna, grid,
       bench, coverage, parasitics, electrical, slack, corners, power,
       macros, routing, ir, constrained, exceptions, clocks, sdc, gatesim,
       mutants, drc
     - passed
   * - slack
     - 36 of 36; setup +0.185 ns (func, slow), hold +0.073 ns (fast, both
       modes); func setup +0.685 ns typical and +0.794 ns fast; shift setup
       +6.55 ns and more
   * - electrical, clocks
     - 19 of 19, 16 of 16; port skew 0.444 ns (0.5 allowed), clock slew
       68 ps at typical
   * - drc, routing, antenna
     - 3 of 3 with no marker; 0 router violations; 0 antenna nets
   * - function
     - bench 15 of 15 (cycles per block 11.288, TX latency 24), coverage
       99.46% of lines and 98.31% of branches, mutants 29 of 30 and 14 of
       20, gatesim 22 of 22
   * - power, ir
     - 79.7 mW on the workload (clock 17.9 mW); static drop 0.21% (2.5 mV)
   * - size
     - 96,458 cells, 91,918 without buffers and ties (93,000 allowed),
       17,280 registers
   * - rtl
     - FAIL, registers: ``825 of 16912 registers' next states differ from
       the RTL``; ports, outputs, clocks, resets and macros pass
   * - lvs
     - ERROR, run: the extractor (magic) exited with signal 11 at the start
       of extraction; the other 7 items passed
   * - goals
     - ``bench_cycles_per_block`` 11.288 (at most 10); TX latency passes

Layout: die 2,800.64 x 1,875.98 um, core 2,780.64 x 1,855.98 um, 122,621
placed cells, utilization 62.65% (cells and macros over the core, fill left
out), 11.63 m of signal wire and 1,060,653 vias. The layout picture in the
documents (``doc/units/flow_layout.png``, ``make layout-picture``) and the
placement picture (``doc/units/flow_placement.jpg``, ``make picture``) were
drawn from this build.

The run's summary lines::

   PASS  slack        36 of 36 items passed, 1400 s
   PASS  clocks       16 of 16 items passed, 2700 s
   PASS  drc          3 of 3 items passed, 4768 s
   ERROR lvs          7 of 8 items passed, 830 s
           error run: magic exited with -11: Switching to BOX tool.; see build/signoff/shendi_bef/lvs/extract.log
   FAIL  rtl          5 of 6 items passed, 4473 s
           fail registers: 825 of 16912 registers' next states differ from the RTL: u_cfg.line_enable[0], u_cfg.line_enable[1], u_cfg.line_enable[2], u_cfg.line_enable[3], u_cfg.line_enable[4] and 820 more
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_cycles_per_block: 11.288 (at most 10)
   SIGNOFF FAIL shendi_bef (not signed off): 25 passed; failed: rtl, lvs, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

LVS
---

The extractor's log ends after its start-up lines, three minutes into the
check, with no message of its own. The same extraction script, run alone on
the same GDS, finished in 10 minutes 36 seconds with exit 0 and 3.0 GB at
most, and ``signoff run signoff/shendi_bef.toml --only lvs`` on the same
build then passed 13 of 13 in 1,162 s (the kit's memories as black boxes).
The whole run's item stays open in ``signoff/pending`` as a tool row until a
whole run passes it.

RTL check
---------

``points.txt`` lists 141 registers whose next state differs, 1,372
undecided, 746 registers of the RTL and 684 of the netlist without a
partner. The differing registers are in the TX splitter (``pair_value``,
``pair_valid``, ``group_usable``, ``g_charge.value``), the RX path's
``line_member`` and ``forced_set``, and the register file's ``line_enable``
and ``xfer_rdata[3]``. The same netlist's placed copy is proved equal to the
RTL by the equivalence tool (registers free, ``scan_en`` at 0), and
sign-off's equiv check of the final against the synthesized netlist passes.
The check ran for 75 minutes inside the whole run; no run of it alone was
made, so the cause is not known. Every register without a partner is a bit
of an unpacked array of vectors (``age``, ``age_group`` and ``group_slots``
in the TX ingress; ``promised``, ``fq_line``, ``cf_line``, ``first_line``,
``last_line``, ``nx_line`` and ``part_count`` in the splitter), named such as
``u_tx.u_ingress.age[0][0]`` in the netlist, and the differing registers
include the register file's unpacked ``line_enable [8]`` and the splitter's
``pair_value [4]`` and the registers that they feed (``line_member`` and
``forced_set`` in the RX path). How the check names and orders the elements
of unpacked arrays is the first thing to look at. The synthesis tool's notes say that the
check cannot follow registers that it joins and advise listing such modules
under ``[[retimed]]``; that is not applied, since the registers named above
include plain configuration registers, which points to something else first.

Own checks
----------

``make -k checks`` after the command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - passed: chains 0 to 7 of 2,149 flops (2,405 bits compared each),
       chain 8 of 88 flops, 0 bits wrong
   * - four-state run from reset, RTL and final netlist
     - passed: 0 samples with an unknown control output
   * - utilization, insertion delay
     - 62.7% of the core; ``clk_core`` mean insertion 2.522 ns slow, 1.135
       ns fast; ``clk_fabric`` 1.317 and 0.665 ns
   * - clock skew
     - FAIL: ``clk_core`` registers from 2.318 to 3.019 ns at the slow
       corner, 0.497 ns off the mean (0.3 ns allowed); 0.332 ns at the fast
       corner; ``clk_fabric`` 0.004 ns
   * - memory clocks
     - every memory port no later than its capture flops, both corners
   * - clock-pin slew
     - none to measure: the constraints set no slew limit on clock paths
   * - TopMetal2
     - no shape on TopMetal2 or TopVia2
   * - IR-drop feed points
     - 333 points on 9 straps for each of VDD and VSS, no gap over 200 um
