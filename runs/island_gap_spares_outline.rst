Island gap widened, spare cells and a fixed outline
===================================================

These runs took the frozen RTL (synthesis of ``84e7bc0``: 96,458 cells,
17,280 flops) through the layout in scratch work trees, each with the flow
changes listed, and continue the lettering of "Timing closed after routing"
(run H is the layout of the whole sign-off run of the frozen RTL). Each was
judged at global route first, and taken further only when that looked
sound. The own clock check is ``make check-clocks``; the sign-off figures
are from ``signoff run --only slack,electrical,clocks -j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, worst setup
     - After the last stage
     - ``clk_core`` registers off their mean, slow and fast corner
   * - H
     - layout of the whole sign-off run of the frozen RTL
     - -1.287 ns
     - setup +0.104 ns, hold +0.057 ns; sign-off 36 of 36
     - 0.497 and 0.332 ns (mean 2.522 and 1.135 ns)
   * - I
     - outline fixed, 89 spare clusters, key channel fenced at every
       legalization
     - -3.189 ns, stopped at the gate
     -
     -
   * - J
     - I without the fence
     - -1.230 ns
     - stopped during detailed routing
     -
   * - K
     - J with the island gap at 140 um and the die at 0,0
     - +0.076 ns
     - setup +0.136 ns, hold +0.077 ns, the eco stage found nothing to
       mend; sign-off slack 36 of 36 (setup +0.362, hold +0.095),
       electrical 19 of 19, clocks 16 of 16
     - 0.337 and 0.175 ns (mean 2.347 and 1.046 ns)
   * - L
     - K with the clock trees built while the key channel is walled off
     - -0.001 ns
     - setup +0.081 ns, hold +0.070 ns after one eco round
     - 0.265 and 0.156 ns (mean 1.998 and 0.920 ns), 3,267 tree buffers
       against 3,091 in run H

Fixed outline
-------------

The floorplan sized the core from each synthesis, so every RTL change moved
the die, the pins and the grid. The outline is now the frozen RTL's (die
2,800.64 x 1,875.98 um, core 2,780.64 x 1,855.98 um, 52.9% at synthesis),
and the floorplan check holds it and prints the starting utilization against
53%. The die first kept the old origin of (0.08, 1.34) um, which the
abstract view does not carry: its size came out 0.08 x 1.34 um larger than
the die, and the view check failed on it. The die now starts at 0,0 and the
core on the first site and row past 10 um, at the same place as before.

Spare cells
-----------

89 clusters of 11 cells (two each of ``nand2_2``, ``nor2_2``, ``inv_4`` and
``buf_4``, one ``mux2_2``, one ``xor2_1`` and a ``tielo``) are fixed on a
197.7 um lattice before placement, clear of the macros, halos, channel,
mouths and gap: 979 cells, about 1% of the synthesized cells. Sign-off's
structure check passed 7 of 7 on a placed netlist with them; an allowance
for them would match nothing and fail that check, so none is listed. Spare
flops with the clock tied low were tried first: the placement stage stopped
on ``152 unclocked register/latch pins`` in its constraint check, which
sign-off's ``constrained`` check shares, so the spares have no flops.

Key channel fence
-----------------

Run H's channel held 376 cells at the eco stage whose nets reach no key bank
(by the rule below, which counts more than the 747 of the earlier record's
rule): rebuffer strings, repair's long-wire buffers and a few logic cells.
Run I put a fence region over the channel at every legalization, with the
bank cells as its only members: cells that drive only bank pins or such
cells, and the repeaters after the banks' outputs. The first try kept the
fence standing, and repair, which places new cells legally at once, pushed
the banks' own new repeaters out of it: placement fell from +0.526 to
-1.871 ns on ``rk1`` read data zigzagging round the island. With the fence
only during legalization, placement came back to +0.19 ns, but the global
route fell to -3.189 ns::

   load_slew43941/X (sg13g2_buf_8)   0.469 pF   0.207 ns
   load_slew43942/X (sg13g2_buf_8)              0.996 ns

Cells moved out of the channel left buffered long wires unbalanced, and
repair after that legalization put new ones back. The fence is withdrawn.

Island gap
----------

Run J's global route missed by 1.230 ns on ``mbist_sel[0]`` to
``u_mbist.mb_men[5]``: a buffer north of the island at (1424.6, 1217.2) um
drove 0.577 pF to loads south of it at about (1605, 695) um. The congestion
report of the global route put nearly all its upright overflow in the gap,
beside the banks::

   y band (um)   capacity   usage   (upright edges at x 1353 to 1433 um)
   750           1400       2245
   1050          1400       2228

The nets that cross the island north to south have only the gap, and it
held 160% of its adjusted capacity. At 140 um (run K) the same placement
flow met setup at global route, routed with no eco round, and the
registers round the island came 0.16 ns closer to the mean.

Clock trees round the island
----------------------------

In run K the top of the ``clk_core`` tree still stood in the key channel,
at the die's middle: the latest register (``u_rx.u_check.mask_arrives``,
ten buffers deep) hung below ``clkbuf_8_7__f_clk_core`` at (942.7, 873.2)
um in the channel, whose one load lay south of the island at (981.6, 661.5)
um, 1,635.8 um of wire for a half perimeter of 249.7 um. A tree cell in the
channel reaches anything outside only by the ends or the gap. Run L walls
the channel off with a hard blockage while the trees are built, with the
channel's own cells fixed meanwhile, and removes the wall after the memory
clock rounds. The tree then stands north and south of the island: the own
check passes at both corners, and the mean insertion fell by 0.35 ns at the
slow corner. One memory clock net (``memory_clock_3_net``) now enters the
channel from outside, 1,604.7 um of wire for a half perimeter of 132.5 um,
and its memory still clocks ahead of its capture flops at both corners.

Not checked on these runs: the whole sign-off, the RTL check (the naming of
array bits changed after them), LVS and DRC. Run L's sign-off slack run is
recorded with the next layout in the runs table.
