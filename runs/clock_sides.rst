Gated clock groups on one side of the key island
================================================

On the layout of release 1.0 the own clock check found ``clk_core`` registers
up to 0.438 ns (slow corner) and 0.318 ns (fast corner) off their mean
arrival, against 0.3 ns. The late registers stood behind clock gates whose
loads were placed both north and south of the key island. Such a gated net
has to pass the island, and the router took it round the island's ends at up
to 2.8 times its half perimeter, where the tree builder, which balances gated
against free branches only coarsely, left its registers late. The RTL of
release 1.1 (GHASH digit of 32, ``b01b320``) gave the same picture on the
release flow: 0.426 ns and 0.272 ns.

Fix
---

After the first global placement, each gated group (the gate and the
registers on its gated net) whose registers lie north and south of the island
within its span, or beyond both of its ends, is kept to one side
(``flow/clock_sides.tcl``, called from ``flow/place.tcl``). The side is the
one that holds most of the group's registers. The others are mirrored across
the island, and the gate with all its loads is held in place through the
incremental global placement that follows, which would otherwise pull the
moved registers back to their data. Legalization and repair can still move a
register round a corner, so the groups are checked again after each and
mirrored once more, at most three times. The stage fails if any gated net
still has loads north and south of the island. No cell is added or
connected differently, so the netlist and its equivalence are untouched::

   clock sides: 18 gated groups kept to one side of the key island, 278 registers moved, 1826 cells held
   clock sides: 4 gated groups kept to one side of the key island, 5 registers moved, 228 cells held
   clock sides: 1 gated groups kept to one side of the key island, 1 registers moved, 33 cells held
   place: 0 gated clock nets with loads north and south of the key island

The same layout also has three tie cells in each spare cluster, each driving
at most eight spare inputs on a net that repair leaves alone
(``flow/spare_cells.tcl``). ``make check-spare-ties`` fails on the release 1.0
netlist (968 of 1,496 spare inputs behind a buffer of placement's fanout
repair) and passes on this one::

   check spare_ties: ok, 1666 spare inputs on 294 tie nets, each driven by its tie cell, at most 8 inputs a net

Figures
-------

``make all`` and ``make check-clocks`` in the project's build, one layout per
column. Tree buffers are the tree builder's ``clkbuf`` cells and the 32
``memory_clock`` buffers of the clock stage. Slack is that of the final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``7bfc140``)
     - RTL of 1.1, release 1.0 flow (``b01b320``)
     - Groups on one side (``4d32098``)
   * - ``clk_core`` off the mean, slow / fast
     - 0.438 / 0.318 ns
     - 0.426 / 0.272 ns
     - 0.230 / 0.147 ns
   * - mean insertion, slow / fast
     - 2.424 / 1.050 ns
     - 2.437 / 1.065 ns
     - 2.595 / 1.225 ns
   * - tree buffers
     - 3,246 and 32
     - not counted
     - 3,164 and 32
   * - setup (slow) / hold (fast), all groups
     - +0.160 / +0.094 ns (sign-off)
     - +0.140 / +0.072 ns
     - +0.093 / +0.066 ns
   * - spare inputs behind a buffer
     - 968 of 1,496
     - not counted
     - 0 of 1,666

The skew now meets 0.3 ns at both corners, but the mean insertion is 0.17 ns
higher than that of release 1.0 at both corners, against the aim of no
increase. The global route of this layout is more crowded (10,968 gcell edges
over the adjusted capacity against 6,488 on ``b01b320``), with ten more spare
clusters (98 on a 186.5 um lattice, since the spare count follows the cell
count) and 278 registers moved away from their data. Why the tree came out
later was not traced.

Tried and not kept
------------------

- One copy of each crossing gate for the far side, made after the second
  global placement. It took the registers to 0.240 ns and 0.134 ns off their
  mean, with a mean insertion of 2.040 ns and 0.935 ns, on the RTL of release
  1.0. The equivalence check of the placed netlist then ended INCONCLUSIVE
  after about 15 minutes, and the same netlist with the copies merged back
  proved EQUIVALENT, so the copies were what the checker could not pair. With
  the three tie cells a cluster added, the same flow gave 0.374 ns at the
  slow corner and missed setup by 0.812 ns.
- A placement region for each side, with the groups as its members. The
  placer closes a region that holds cells to every other cell, whatever its
  type (GPL-9040), and stopped for want of rows (GPL-0303).
- Holding only the mirrored registers, or mirroring only once, left 16 and
  then 5 gated nets across the island after legalization.
