Shendi-BEF integration
======================

Shendi-BEF is delivered to the chip as one hard block, ``shendi_bef``, on IHP
SG13G2. The die is 2,800.64 x 1,875.98 um with its lower left corner at (0.08,
1.34) um, and holds the ten SRAM macros of the design. Signal pins are on
Metal2 to Metal5 at the four edges, the supply is on TopMetal1 straps, and
TopMetal2 is left to the chip. The ports, registers and protocols are given in
the interface specification. This document gives what the chip needs to place,
connect, clock, supply and test the block.

Unless stated otherwise, every figure comes from the whole sign-off run of
commit ``84e7bc0`` (the frozen RTL), that is ``make signoff`` on a clean
clone, which rebuilt the layout and the views, ran the sign-off command and
then ``make checks``. Its record is the run record "Whole sign-off run of the
frozen RTL". The view checks of ``flow/check_views.py`` were run afterwards on
the views of that run (run record "Checks of the hand-off views").

Views
-----

``make all`` writes the views from the final database of the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and how it is made
   * - ``build/final/shendi_bef.gds``
     - the final DEF merged with the kit's cell and memory layouts by KLayout
       (``flow/gds.py``)
   * - ``build/final/shendi_bef.v``
     - final netlist without fill cells, written by the final stage
   * - ``build/final/shendi_bef.spef``
     - parasitics extracted by the final stage with the flow's rules for the
       kit
   * - ``build/views/shendi_bef.lef``
     - abstract written by the layout tool (``write_abstract_lef
       -bloat_occupied_layers``): signal pins, supply pins on TopMetal1,
       Metal1 to Metal5 and TopMetal1 blocked over the die, and the antenna
       data of every pin
   * - ``build/views/shendi_bef_slow.lib``, ``shendi_bef_fast.lib``
     - timing models (``write_timing_model``) at the slow (1.08 V, 125 C)
       and fast (1.32 V, -40 C) corners, in the functional mode, each from
       a session with its corner alone on the final database and SPEF with
       propagated clocks
   * - ``build/views/shendi_bef_func.sdc``, ``shendi_bef_shift.sdc``
     - the constraints of each mode as the layout tool writes them before
       the clock trees are taken into account, so that port delays count
       from the clock ports
   * - ``build/views/pin_order.csv``
     - every signal port by edge and order, with its layer and centre,
       written from the final database (``flow/views.tcl``)

The timing models are made from the functional constraints without
``set_driving_cell``, which would otherwise be counted into every arc. They
hold no arc for ``test_mode`` and ``scan_en``, which the functional mode holds
at 0, and none for ``ahb_htrans[0]``, which the logic does not read. The shift
mode has no timing model and is given by its constraints only.

The LEF carries ``ANTENNAGATEAREA`` on the 333 inputs that reach a gate and
``ANTENNADIFFAREA`` on the 230 outputs and on the 5 inputs that have an
antenna diode (``rst_core_n``, ``test_mode``, ``scan_in[3]``, ``scan_in[6]``
and ``scan_in[7]``). It also gives the partial metal and cut areas of the
block's own wires at each pin and their cumulative ratios, to which the chip's
check adds its own wires. The gate and diffusion areas equal the sums over the
cell pins that each port's net reaches in the DEF, taken from the kit's cell
and memory LEFs. The chip's antenna check can use them as they are.

Note that the LEF outline starts at (0, 0) and not at the die's corner. Its
``SIZE`` is 2,800.72 x 1,877.32 um, so it is 0.08 um wider and 1.34 um taller
than the die and the GDS. The west pins are 0.08 um and the south pins 1.34 um
inside the LEF outline, with no obstruction between them and the outline. The
GDS and the LEF share their coordinates, so the block is placed the same way
from either view, but a chip check that expects pins on the abstract's edge
will flag the west and south pins. The floorplan puts the die at that corner.
``check_views.py lef`` reports it as ``lef_outline``.

The views are checked by ``flow/check_views.py`` against the final DEF:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Checks
   * - ``lef``
     - the outline against the die; every signal pin against the DEF's port
       (name, layer, edge and position); obstructions covering the die on
       Metal1 to Metal5; nothing on TopMetal2; VDD and VSS on TopMetal1
       only and equal to the DEF; with ``--cell-lef``, the antenna areas
       against the cells on each port's net
   * - ``liberty``
     - an arc for every port in both models, except the three above; the
       slow model's setup and clock to output, and the fast model's hold
       and earliest clock to output, at the host, line, AHB and BIST ports
       against their budgets (see Port budgets)
   * - ``pin-order``
     - every port listed once, on its planned edge, in order along the
       edge, at the DEF's layer and centre, and the scan outputs east of the
       other south pins

Each prints ``check <name>: ok`` or ``check <name>: FAIL`` with a detail, and
exits with 1 when any item fails, when a file is missing or when a line cannot
be read.

Clocks
------

Both clocks enter on the south edge, west of ``pn``, on Metal2: ``clk_fabric``
at x = 129.20 um and ``clk_core`` at x = 139.28 um. They are asynchronous to
each other.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``clk_core``
     - ``clk_fabric``
     - Corner
     - Run
   * - period, func
     - 8.5 ns
     - 16.667 ns
     -
     - constraints
   * - period, shift
     - 40 ns
     - 40 ns
     -
     - constraints
   * - mean insertion delay at the registers
     - 2.526 ns
     - 1.328 ns
     - slow
     - sign-off run, clocks group
   * -
     - 1.648 ns
     - 0.918 ns
     - typical
     - sign-off run, clocks group
   * -
     - 1.139 ns
     - 0.673 ns
     - fast
     - sign-off run, clocks group
   * - registers' arrival, earliest to latest
     - 2.318 to 3.019 ns
     - 1.313 to 1.321 ns
     - slow
     - sign-off run, own clock check
   * -
     - 1.015 to 1.468 ns
     - 0.660 to 0.667 ns
     - fast
     - sign-off run, own clock check
   * - largest distance from the mean
     - 0.497 ns
     - 0.004 ns
     - slow
     - sign-off run, own clock check
   * -
     - 0.332 ns
     - 0.005 ns
     - fast
     - sign-off run, own clock check
   * - port registers, largest distance from the mean
     - 0.444 ns (1,156 registers)
     - 0.004 ns (80 registers)
     - slow
     - sign-off run, clocks group (0.5 ns allowed)
   * - minimum period in the timing model
     - 8.396 ns
     - 4.163 ns
     - slow
     - views of the sign-off run
   * -
     - 3.702 ns
     - 1.739 ns
     - fast
     - views of the sign-off run

Both modes take a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold,
and derates of 5% early and 5% late on cells and nets. The memory clock pins
are left out of the insertion figures and each is clocked no later than its
capture flops at both corners (own clock check). The timing models also give
the clock tree path from each clock pin (``clk_core`` 1.71 to 2.98 ns slow and
0.77 to 1.47 ns fast at a clock slew of 0).

The port budgets of the constraints count from the mean arrival at the block's
registers. The chip meets them when the registers that face the block's ports
are clocked at that mean arrival, so ``clk_core`` must reach the block's pin
about 2.5 ns (slow) and 1.1 ns (fast) ahead of the chip's registers at its
ports. Timed from the pin itself, the BIST read data leaves the block up to
5.87 ns after the clock edge at the slow corner, which does not fit the 4.25
ns left by its budget. The chip's timing with the models gives the same
figures, and the clock tree path arcs of the models give the chip's clock tree
builder the lead to keep.

``clk_core`` registers round the key island arrive up to 0.497 ns after the
mean at the slow corner, which is over the own check's 0.3 ns (see Not signed
off). Sign-off's limits on clock trees and port skew are met.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and enter on the south edge
next to their clocks (x = 144.56 um and 134.48 um, Metal4). Each asserts
asynchronously, is released through a two-flop synchronizer in its own clock
and clears only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - assertion
     - at any time, with no relation to either clock
   * - length
     - at least 8 ``clk_fabric`` cycles (133.4 ns) for either reset, with
       both clocks running
   * - end of the reset
     - the second rising edge of its own clock after the pin rises, or one
       edge later when the pin rises within the setup or hold window of an
       edge
   * - release order
     - either reset may be released first

While the core is in reset, ``host_tx_tready``, every ``line_rx_ready``,
``host_rx_tvalid`` and every ``line_tx_valid`` are low. Every register returns
to its reset value, so every association becomes invalid and every line leaves
its group. RAM contents are kept but are not used until written again. The AHB
slave ends a pending transfer and every new one with ERROR until the fabric
domain sees the core out of reset, three ``clk_fabric`` edges after the core
reset ends.

A fabric reset alone returns the AHB slave to idle (``ahb_hreadyout`` high,
OKAY). A write whose transfer is cut by the fabric reset takes effect whole or
not at all, and the core carries on. A transfer may begin in the first cycle
after the fabric reset ends, with its address phase sampled at the third
rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises. An address phase
sampled earlier has no effect.

The timing models give each reset pin a setup arc to its own clock. It comes
from the functional constraints' bound of one core period on the reset wires
(``set_max_delay 8.5``), which keeps their buffer trees short. The release is
synchronized inside the block, so the chip does not need to time the reset
pins against the clocks.

Port budgets
------------

Every data port is sampled or driven by a register of the clock in the table.
The budget is the time outside the block for setup, counted from the mean
clock arrival at the block's registers, and the minimum for hold is 0 ns from
the same arrival. Inputs are taken to be driven by ``sg13g2_buf_4``. Outputs
carry 10 fF, and the line and BIST outputs 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 27 27

   * - Ports
     - Clock
     - Budget
     - Inputs: setup, hold (limits)
     - Outputs: latest, earliest (limits)
   * - ``host_*``
     - ``clk_core``
     - 3.0 ns
     - 3.809 (5.250), -0.485 (-0.050)
     - 1.587 (5.250), 0.231 (0.050)
   * - ``line_*``
     - ``clk_core``
     - 4.25 ns
     - 3.998 (4.000), -0.287 (-0.050)
     - 1.418 (4.000), 0.105 (0.050)
   * - ``mbist_*``
     - ``clk_core``
     - 4.25 ns
     - 3.845 (4.000), -0.615 (-0.050)
     - 3.349 (4.000), 0.679 (0.050), estimates
   * - ``ahb_*`` but ``ahb_irq``
     - ``clk_fabric``
     - 7.5 ns
     - 2.334 (8.917), -0.220 (-0.050)
     - 0.813 (8.917), 0.165 (0.050)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``clk_core``
     - 4.25 ns
     -
     -
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fabric``
     - 4.25 ns
     -
     -

The block's figures, in ns, are read from the timing models of the sign-off
run by ``check_views.py liberty``, setup and the latest output from the slow
model and hold and the earliest output from the fast one. An input's figure is
its largest setup or hold value with the clock and data slews from 0 to 0.33
ns, plus the clock's mean insertion delay. An output's figure is its latest or
earliest clock to output delay at its load with the clock slew from 0 to 0.33
ns, less the mean insertion delay. The insertion delays are those of the own
clock check of the sign-off run: ``clk_core`` 2.522 ns slow and 1.135 ns fast,
``clk_fabric`` 1.317 ns and 0.665 ns. The setup limits are the period less the
budget and the 0.25 ns setup uncertainty, and the hold limits keep the 0.05 ns
hold uncertainty. The line inputs fit with 2 ps to spare at these slews, so
the chip should drive them with slews well under 0.33 ns. The BIST read data
figures are estimates, because they rest on the kit's memory timing models,
whose fast views are at -55 C.

``ahb_irq`` comes from a ``clk_core`` register and is a level that the
receiver must synchronize. It is not held to the bus budget. In the functional
constraints its path is a crossing into ``clk_fabric`` bounded by one core
period, and it reaches the port 0.508 ns after the clock edge at its register
at the slow corner (sign-off run). The scan ports keep their budgets in the
functional mode, where ``scan_en`` at 0 leaves them unused, and the timing
models do not cover them in shift. In shift every port has 10 ns on the clock
of its domain.

Pin order
---------

Signal pins are on Metal3 on the west and east edges, and alternately on
Metal2 and Metal4 on the north and south edges. An edge is closed to pins
wherever a macro with its halo stands within 100 um of it, and for 20 um at
each corner.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Edge
     - Pins
     - Span (um)
     - Ports
   * - west
     - 84
     - y = 620.42 to 1,035.38
     - host stream, RX below TX
   * - east
     - 160
     - y = 471.74 to 1,266.80
     - line ports, RX lines 0 to 7 below TX lines 0 to 7
   * - north
     - 296
     - x = 1,395.92 to 2,076.56, between ``rb3`` and ``txf``
     - AHB slave, then the BIST bus
   * - south
     - 15
     - x = 129.20 to 199.28, west of ``pn``
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in[8:0]``
   * - south
     - 9
     - x = 2,616.08 to 2,656.40, east of ``rb1``
     - ``scan_out[8:0]``

.. include:: integration_pins.rst

Supply
------

VDD and VSS are pins on TopMetal1, 37 vertical straps each, 2.2 um wide,
running from y = 10.71 um (VSS) and 11.12 um (VDD) to 1,867.54 um. The VDD
straps start at x = 22.58 um and the VSS straps at x = 60.38 um, each net at a
pitch of 75.6 um, so the straps alternate every 37.8 um. The LEF blocks
TopMetal1 over the whole die, so the chip connects only from TopMetal2 through
TopVia2 onto the straps. ``VDD!`` and ``VDDARRAY!`` of the memories both
connect to ``VDD``.

The chip's TopMetal2 straps are taken to run west to east. Every crossing of a
chip strap with a block strap of the same net is a feed point, 75.6 um apart
along the chip strap. The own feed-point check of the sign-off run took chip
straps of each net 200 um apart, VDD first at 100 um above the die's south
edge and VSS 100 um above each VDD strap, and found 333 feed points on 9
straps for each net, none more than 200 um from the next along its strap.

The static drop is limited to 2% of the supply on each rail. Sign-off measures
the block's own part of it, from ideal supplies on all 37 TopMetal1 pin shapes
of the net. The drop of the chip's grid down to the feed points comes on top
of it and must fit in the rest, about 1.8% on each rail by the figures below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop
     - Limit
     - Run
   * - VDD
     - 0.16% (1.96 mV)
     - 2%
     - sign-off run, estimate
   * - VSS
     - 0.21% (2.52 mV)
     - 2%
     - sign-off run, estimate

Both figures are estimates. They rest on the power of the workload at the
typical corner only (79.7 mW at 1.2 V, of which 6.5 mW in the memories from
their typical models) and on supplies spread along the whole straps rather
than at the feed points.

TopMetal2
---------

The block has no shape on TopMetal2 or TopVia2 (own top-metal check of the
GDS, sign-off run), and its LEF has no obstruction or pin there. The chip may
route over the whole block on TopMetal2. Straps over the block must keep the
spacing of rule TM2.bR of the SG13G2 layout rules (section 5.25, TopMetal2):
5.0 um between TopMetal2 lines where at least one of them is wider than 5.0 um
and they run in parallel for more than 50 um. Every strap that crosses the
block runs more than 50 um beside its neighbours, so wide straps over the
block need 5.0 um, not the 2.0 um of TM2.b. The chip's TopVia2 on the 2.2 um
straps must keep the 0.5 um TopMetal1 enclosure of TV2.c, which leaves room
for one 0.9 um via (TV2.a) across the strap.

Memory BIST
-----------

The BIST bus enters on the north edge, east of the AHB pins. Its inputs are
registered in ``clk_core`` in registers without reset, so BIST runs with
``rst_core_n`` low and ``clk_core`` running, and is meant to run that way.
With the core running, functional results are undefined while ``mbist_en`` is
high. ``test_mode`` must be low, because it holds the memories' enables low.

.. list-table::
   :header-rows: 1

   * - ``mbist_sel``
     - Port
     - Address bits
     - Data bits
   * - 0 to 3
     - round-key banks ``rk0`` to ``rk3``
     - 7:0
     - 63:0
   * - 4
     - packet-number RAM ``pn``
     - 5:0
     - 63:0
   * - 5 + 2b, 6 + 2b
     - reorder buffer ``rb<b>`` port A, port B (b = 0 to 3)
     - 8:0
     - 31:0
   * - 13, 14
     - TX FIFO ``txf`` port A, port B
     - 7:0
     - 31:0

``mbist_en`` switches every memory to its BIST inputs. The controller raises
it at least two cycles before the first access and drops it no earlier than
two cycles after the last, with ``mbist_men`` low in those cycles. An access
is presented in one cycle: ``mbist_men``, ``mbist_sel``, ``mbist_addr``, and
``mbist_wen`` with ``mbist_din`` and ``mbist_bm`` (1 writes the bit) for a
write, or ``mbist_ren`` for a read. The data of a read presented in cycle c is
on ``mbist_dout`` in cycle c + 4 and stays there until the next read's data
arrives. Unused high bits read as 0. The bus has the 4.25 ns budget of the
``clk_core`` ports.

Scan
----

Scan is full scan, stuck-at only, with nine chains of the kit's scan flops.
Chains 0 to 7 hold the ``clk_core`` flops and chain 8 the ``clk_fabric``
flops, so no chain crosses clocks. ``scan_in[n]`` feeds the first flop of
chain n and its last flop drives ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk_core``
     - 2,149 each
   * - 8
     - ``clk_fabric``
     - 88

The lengths are those traced in the final netlist by the own scan check of the
sign-off run, which shifted every chain at 25 MHz through the kit's cell
models with no wrong bit.

In scan test ``test_mode`` is 1, so that each reset is taken from its pin and
the memories' functional and BIST enables are held low. ``scan_en`` is 1 for
shift and 0 for capture. It changes only with both clocks stopped, and must be
settled 8.5 ns before the next clock edge, whether that edge shifts or
captures. Shift runs at 25 MHz (40 ns on both clocks), with both resets held
high, and the shift constraints hold ``scan_en``, ``test_mode`` and both
resets at 1. Clock gates open in shift, because their test enable is on
``scan_en``. In functional operation ``scan_en`` and ``test_mode`` are held
low. Sign-off timed shift with setup slack of 6.55 ns and more and hold slack
of 0.073 ns at the fast corner.

Spare cells
-----------

A scatter of spare gates and flops is being added to the layout, about 1% of
the standard cells, for metal-only repairs. The mix is NAND and NOR gates,
inverters, buffers, one mux type, one XOR type and spare flops. Their inputs
are tied, so that no input floats. They are kept out of the key channel and
the macros' halos, and the spare flops are on no scan chain. The cells, their
counts and their placement will be given here from the first layout with
spares.

Not signed off
--------------

The block is not signed off. The whole sign-off run of commit ``84e7bc0``
ended SIGNOFF FAIL with 25 groups passed. The open items are:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - State
     - Run
   * - RTL check
     - 825 of 16,912 registers' next states differ by the check's reading,
       while the equivalence check proves the placed netlist equal to the
       RTL
     - sign-off run; equivalence in the landing run of ``e96c242``
   * - LVS in the whole run
     - the layout extractor crashed (signal 11); the same check alone on
       the same layout passed 13 of 13
     - sign-off run; LVS alone on its build
   * - cycles per cipher block
     - 11.29 against at most 10.0
     - sign-off run
   * - own clock skew check
     - ``clk_core`` registers up to 0.497 ns from the mean at the slow
       corner against 0.3 ns
     - sign-off run
   * - LEF outline
     - the abstract's outline is 0.08 um wider and 1.34 um taller than the
       die (see Views)
     - view checks on the sign-off run's views
