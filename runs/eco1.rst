ECO 1: loss timers under a far end that holds fragments back
=============================================================

Release 1.1's RX buffer could stop for good under a far end that loops TX
back to RX (design review row 25). The fix changes when a wait for a page
stops a group's loss timer: only on the line that carries the group's next
fragment E (the plan, RX reorder and hold, gives the choice and the interface,
RX path, the rule and its bound). It is made as a metal-only ECO on release
1.1's routed database. Figures below come from ``make eco1`` on the build of commit
``4b7613b`` (the ECO flow; the RTL patch of ``3cc4f3e``) unless a run is
named. The bench patch does not enter the layout.

The patch
---------

``eco/rtl.patch`` changes one expression in ``rx_reseq``:

.. code-block:: text

   held_back[g] = (mask[g] & (page_waited | take_wait)) != 8'd0;               release 1.1
   held_back[g] = (mask[g] & ((page_waited & entitled) | take_wait)) != 8'd0;  release 1.2

Comparison of the syntheses
---------------------------

``make eco1-synth`` synthesizes the patched copy with the release's script.
``make eco1-compare`` compares it with release 1.1's synthesis register by
register: the enables of the eight loss-timer clock gates
(``u_rx.u_reseq.g_timer[g].u_timer_gate.u_cell``) differ and no other point
does, none left undecided. Behind these gates stand the 160 flops of the
eight 20-bit timers, whose next-state logic is unchanged. No register is
added or removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 synthesis
     - Patched synthesis
   * - cells in the eight enable cones (``make eco1-cones``)
     - 1,010
     - 911
   * - registers that the cones read
     - 442
     - 450 (the eight ``entitled`` flags added)
   * - standard cells, all
     - 101,685
     - 101,233
   * - flops
     - 17,532
     - 17,532

The whole-block counts differ by 452 cells although the function differs in
eight cones only: the mapping restructures logic elsewhere from one run to the
next. The cone counts are no measure of the change either, since each cone
holds the group's whole restart and hold-back logic. The change itself is
smaller: in release 1.1's netlist each ``page_waited[n]`` register feeds one
gate of the hold-back logic (a NOR2 with ``take_wait[n]``) and the scan data
input of the next flop of its chain. ``page_waited`` is read nowhere else in
the RTL, so replacing it at that one gate by ``page_waited[n] &
entitled[n]`` gives exactly the patched function. That is one NAND2 and one
inverter a line, 16 gates, no flop.

Metal only
----------

The 98 spare clusters of release 1.1 hold two NAND2, two NOR2, two inverters,
two buffers, a MUX2 and an XOR2 each, with their inputs tied low. All eight
lines' gates lie in the resequencer's corner of the die, where four clusters
stand within 225 um of them, so the change maps onto spares within reach and
needs no new cell. It is therefore made with metal alone, and every base layer
stays as it was: ``[frozen]`` of ``signoff/shendi_bef_eco1.toml`` keeps ports,
pins, pin order, outline, clock tree, placement and base layers, with no
exception.

``flow/eco1.tcl`` reads release 1.1's final database as ``make`` rebuilds it
and finds its objects by name and connection: the ``page_waited`` and
``entitled`` registers, the one load of each ``page_waited`` output that is
not a scan data input (or a hold buffer in front of one), and the free spare
gates nearest to that load. It takes the spares' inputs off their tie nets,
wires the gates, moves the load, deletes the wires of every touched net and
routes them again incrementally (global route, then detailed route), and
writes the database, DEF, netlist and parasitics under the final stage's names
in ``build/eco1``.

.. list-table::
   :header-rows: 1

   * - Line
     - Gate now reading the masked wait
     - Spare NAND2
     - Spare inverter
     - Distance from the gate (um)
   * - 0
     - ``_096094_/A``
     - ``spare_28_nand2_0``
     - ``spare_28_inv_4``
     - 102, 113
   * - 1
     - ``_096095_/A``
     - ``spare_28_nand2_1``
     - ``spare_28_inv_5``
     - 105, 117
   * - 2
     - ``_096044_/A``
     - ``spare_27_nand2_1``
     - ``spare_27_inv_5``
     - 116, 104
   * - 3
     - ``_096045_/A``
     - ``spare_43_nand2_0``
     - ``spare_43_inv_4``
     - 148, 159
   * - 4
     - ``_095730_/A``
     - ``spare_43_nand2_1``
     - ``spare_43_inv_5``
     - 54, 65
   * - 5
     - ``_092495_/A``
     - ``spare_42_nand2_1``
     - ``spare_42_inv_5``
     - 211, 199
   * - 6
     - ``_096096_/A``
     - ``spare_42_nand2_0``
     - ``spare_42_inv_4``
     - 185, 173
   * - 7
     - ``_095843_/A``
     - ``spare_44_nand2_0``
     - ``spare_44_inv_4``
     - 213, 224

The script touched 42 nets: 16 new ones, the eight ``page_waited`` and eight
``entitled`` outputs, and ten tie nets. The router ended with no violation and
no net over the antenna rules, in about a minute (``make eco1`` with the views
took 80 s). The start's DEF and netlist are those of release 1.1's release
run:

.. code-block:: text

   fc1019861ff5f8d6cfa3...  build/final/shendi_bef.def   (release run of a6819eb: fc1019861ff5f8d6...)
   2e967f4b4db4881597e4...  build/final/shendi_bef.v     (release run of a6819eb: 2e967f4b4db48815...)

Timing before and after
-----------------------

The stage's own reports, on extracted wires at the flow's corner scales:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 database
     - After ECO 1
   * - worst setup, slow (``clk_core``)
     - +0.093 ns
     - +0.093 ns
   * - worst hold, fast
     - +0.066 ns
     - +0.066 ns
   * - worst setup through the new gates, slow
     - \-
     - +2.003 ns (to ``g_timer[4]``'s clock gate)
   * - worst hold through the new gates, fast
     - \-
     - +0.963 ns

Sign-off of the changed layout
------------------------------

Runs of ``signoff run signoff/shendi_bef_eco1.toml`` on the build above. The
whole run (``-j 4``, no ``--only``, 8,400 s) ended **SIGNOFF FAIL** with 30
groups passed and two failed. It was started before the bench patch and the
committed views existed, so its ``rebuilt`` group failed on the missing
``views/eco1`` files and its function groups ran the frozen bench on the
patched RTL; ``record`` failed because ``runs/signoff.csv`` has no row for
``shendi_bef_eco1`` until a run with ``--record`` writes one. The groups that
the later commits touch were run again with ``--only``, as listed. The
release run of release 1.2 (``b9488d0``, run record "Release 1.2") then ran
the whole sign-off of this configuration with the bench patch, the views and
``--record``: SIGNOFF PASS with 31 groups passed.

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/eco1/*.lef
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shendi_bef_eco1: run once with --record, and commit it
   SIGNOFF FAIL shendi_bef_eco1 (not signed off): 30 passed; failed: rebuilt, record; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Run
   * - ``frozen``
     - pass, 7 of 7 (ports, pins, pin order, outline, clock tree, placement,
       base layers unchanged); cells added 0, removed 0, resized 0, moved 0,
       nets rerouted 46
     - ``--only frozen``
   * - ``equiv``, ``rtl``
     - pass, 6 of 6 against the patched synthesis, 7 of 7 against the
       patched RTL (1,557 of 55,779 points on random runs, 1,564 on release
       1.1)
     - ``--only equiv,rtl``
   * - ``slack``, ``clocks``, ``electrical``, ``corners``, ``parasitics``,
       ``sdc``, ``constrained``, ``exceptions``
     - pass (36, 16, 19, 12, 3, 21, 19 and 3 items)
     - ``--only timing``, and the whole run
   * - ``lock``, ``design``, ``size``, ``structure``, ``crossings``,
       ``power``, ``grid``, ``placement``, ``ir``, ``antenna``, ``routing``,
       ``macros``
     - pass
     - the whole run
   * - ``drc``, ``lvs``
     - pass, 3 of 3 with no marker, 13 of 13
     - the whole run
   * - ``gatesim``
     - pass, 24 of 24, with the frozen bench on the patched RTL's netlist
     - the whole run (the bench patch not yet in)
   * - ``rebuilt``
     - pass, 6 of 6 against ``views/eco1``
     - ``--only rebuilt`` after the views were committed
   * - ``bench``
     - pass, 16 of 16, with the bench patch: TX latency 24 and 25 cycles,
       9.985 cycles a block, loopback stall 910 cycles and no frame lost at
       the sign-off seed
     - ``make function-eco1`` on a clean clone of ``3703227``
   * - ``bench``, ``frozen``, ``gatesim``, ``goals``
     - pass 16 of 16, 7 of 7 and 24 of 24 with the bench patch; goals 9 of
       10, the one missing being the die area, which a run of the bench groups
       does not measure (loopback stall 910 cycles against 20,096, no frame
       lost, cells added 0, nets rerouted 46)
     - ``--only bench,gatesim,frozen,goals`` on the build of ``815dc71``
   * - ``coverage``, ``mutants``
     - pass, 3 of 3 (99.27% of lines, 98.27% of branches) and 2 of 2 (29 of
       30, 14 of 20 in control logic, at the bar; survivors 3, 90, 92, 97,
       98, 101, 103, the bench of ``3703227`` without the new mutant checks
       of the frozen design)
     - ``--only coverage,mutants`` on the same clone

Setup and hold of both configurations, worst per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (release run)
     - ECO 1
   * - func setup slow / typical / fast
     - +0.1888 / +1.7374 / +2.5049
     - +0.1887 / +1.7373 / +2.5049
   * - func hold slow / typical / fast
     - +0.3081 / +0.1594 / +0.0851
     - +0.3081 / +0.1594 / +0.0851
   * - shift setup slow / typical / fast
     - +6.4638 / +7.2815 / +7.7311
     - +6.4638 / +7.2815 / +7.7311
   * - shift hold slow / typical / fast
     - +0.3081 / +0.1594 / +0.0851
     - +0.3081 / +0.1594 / +0.0851

The changed layout's own checks (``make eco1-checks``) all pass: scan shift
through the nine chains, the four-state reset run on the patched RTL and the
changed netlist, clocks (``clk_core`` within 0.230 ns of its mean at the slow
corner and 0.147 ns at the fast one, as before), no TopMetal2, 333 feed points
a rail, the view checks, and the spare ties (1,642 spare inputs on their tie
nets, 16 spare gates in use). The views (``views/eco1``) equal release 1.1's
but for the timing models, whose tables differ by at most 38 ps
(``make eco1-lib-delta``).

What failed on the way
----------------------

- The first rule tried let every group's timer run through page waits while
  a reserve owner frame assembled. Its patch replaced ``page_waited`` by
  ``page_waited & ~owner_building``, which also mapped onto spares, but the
  top-level runs ``checked_stages`` and ``line_loss`` lost frames on it at
  seeds 1 to 3 where the far end held nothing back (the plan, RX reorder and
  hold).
- The sign-off command's layout reader refuses the router's database
  (``incompatible database schema revision 0.139 > 0.129``), so ``[frozen]``
  starts from release 1.1's final DEF, which the final stage writes from the
  same database.
