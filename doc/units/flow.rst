Layout flow and constraints
===========================

Shendi-BEF is laid out as one flat level on IHP SG13G2. The layout takes the
synthesized netlist through thirteen stages, each of which reads the database of
the stage before and writes its own database and DEF under
``build/<stage>/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - floorplan
     - ``flow/floorplan.tcl``
     - core sized from the synthesized area, rows, tracks, macros, halos
   * - pins
     - ``flow/pins.tcl``, ``flow/pin_order.tcl``
     - ports on their edges in the written order
   * - scan
     - ``flow/scan.tcl``
     - every flop replaced by its scan twin
   * - grid
     - ``flow/grid.tcl``
     - supply rails, straps and memory stripes
   * - place
     - ``flow/place.tcl``, ``flow/scan_chains.tcl``
     - timing-driven global placement, scan chains, legal placement, placed
       timing and one global route for the congestion map
   * - cts
     - ``flow/cts.tcl``, ``flow/buffer_tree.tcl``, ``flow/clock_checks.tcl``,
       ``flow/clock_halves.tcl``
     - scan enable and reset trees, port buffers, clock trees in two halves
       round the key island, memory clocks
   * - repair
     - ``flow/repair.tcl``
     - slew, load, fanout, setup and hold at both corners
   * - groute
     - ``flow/groute.tcl``
     - global route, repair on its wires, antenna diodes, the judgement
       before detailed routing
   * - route
     - ``flow/route.tcl``
     - detailed route, repair on extracted wires
   * - eco
     - ``flow/eco.tcl``, ``flow/clock_balance.tcl``
     - late clock subtrees moved, then setup, hold, slew and load repaired on
       the routed wires, changed nets routed again
   * - antenna
     - ``flow/antenna.tcl``
     - antenna check, diodes and rerouting where needed
   * - fill
     - ``flow/fill.tcl``
     - fill cells in every gap of the rows
   * - final
     - ``flow/final.tcl``
     - final database, DEF, netlist, parasitics and timing reports

The stages after placement read the cells and memories at two corners
(``flow/corners.tcl``): slow (1.08 V, 125 C) and fast (1.32 V, -40 C, the
memories' fast views at -55 C, the only ones the kit has). Every stage takes
the kit's via resistance (20 ohms a cut on Via1 to Via4, 4 and 2.2 ohms on
the top vias, ``flow/via_resistance.tcl``) in place of the platform's 2 ohms.
Extracted wires are read as sign-off reads them, with the capacitance 12%
higher at the slow corner and 12% lower at the fast one (``read_wires``).

``make`` runs every stage and writes the hand-off views. A stage runs again
only when the content of its inputs changes (scripts, constraints, the
database before it and the tool versions). The tools that run each step, and
their versions, are listed in the Tools document of the ``tools`` folder.
Every run uses 8 threads and the placer's fixed seed, so a run repeats
exactly.

Floorplan
---------

The outline is fixed. It was derived once, from the synthesis of the RTL at
its freeze: the area of the standard cells and of the ten macros taken at 53%
utilization, in a rectangle of 1.5:1 whose long side runs west to east,
rounded up to whole rows (3.78 um) and sites (0.48 um), with a margin of
10 um round the core. A later netlist keeps this outline, its pins, grid and
macro places, and the floorplan check prints its starting utilization beside
the 53% of the plan.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells at the freeze's synthesis
     - 1,609,168 um2 (96,458 cells)
   * - macros
     - 1,122,078 um2
   * - core
     - 2,780.64 x 1,855.98 um (491 rows of 5,793 sites), 52.9% at synthesis
   * - die
     - 2,800.64 x 1,875.98 um, 5,253,981 um2

The macro arrangement below is placed relative to the core edges and its
centre.

Macros are found by their master and, for the banked memories, by the bank
number in the instance name (``rk0`` to ``rk3``, ``rb0`` to ``rb3``). No macro
is turned. Every macro has its signal pins on one long edge on Metal2. That
edge faces standard-cell logic, except on the key banks, whose pin edges face
each other across the key channel.

.. list-table:: Macro placement
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Orientation
     - Pins face
   * - north row, against the top of the core
     - ``rb2``, ``rb3`` at the west end, ``txf`` at the east end
     - R0
     - south
   * - south row, against the bottom of the core, centred
     - ``pn``, ``rb0``, ``rb1``
     - MX
     - north
   * - key island, upper row, centred in the band
     - ``rk0``, 140 um gap, ``rk1``
     - R0
     - south, into the channel
   * - key island, lower row
     - ``rk2``, 140 um gap, ``rk3``, below ``rk0`` and ``rk1``
     - MX
     - north, into the channel

.. figure:: flow_placement.jpg
   :width: 100%

   Placed cells and macros, north at the top. Made by ``make picture``.

The span of the north row between ``rb3`` and ``txf`` carries the AHB and BIST
pins. The south row leaves its two ends free for the clock, reset and scan
pins.

The key island is centred between the rows, so its two ends have equal logic
(583 um each at the current size). The round-key, first-key, H and salt
buses, the key writes and the BIST bus, about 900 nets, leave the channel by
its two ends on the horizontal layers Metal3 and Metal5 (0.42 um pitch). With
half of the nets at each end and 60% of those tracks usable, the channel is

.. code-block:: text

   450 x 0.42 um / (2 x 0.6) = 157.5 um, rounded up to 42 rows = 158.76 um

The west column (``rk0`` over ``rk2``) and the east column (``rk1`` over
``rk3``) stand 140 um apart, so that the channel also opens to the logic above
and below at its middle. The gap was set by the global route of the first
placement:

.. list-table:: Global route after the first placement
   :header-rows: 1

   * - Island
     - Gcell edges over capacity
     - Tightest gcell
   * - columns abutting, channel 158.76 um
     - 2,523
     - 203%, east end of the channel
   * - columns abutting, channel 238.14 um
     - 223
     - 158%, east end of the channel
   * - columns 40 um apart, channel 158.76 um
     - 722
     - 191%, in the gap
   * - columns 80 um apart, channel 158.76 um
     - 22
     - 143%, in the gap

A gap of 40 um leaves 20 um between the halos and becomes a neck of its own.
Nearly every congested gcell lay in the island's band. The north row had none
in any run and the south row at most 9, none with the 80 um gap.

The gap was later widened to 140 um. With 80 um, the global route of the
frozen RTL's layout filled the gap's upright edges beside the banks to about
160% of their adjusted capacity (2,245 wires on 1,400 tracks in a 50 um band),
and nets that cross the island were routed round it: the worst path at global
route (``mbist_sel[0]`` to ``u_mbist.mb_men[5]``, -1.230 ns) had a buffer
north of the island driving 0.577 pF to loads south of it. With 140 um on the
same netlist the global route met setup (+0.076 ns), the eco stage had nothing
to mend, and the ``clk_core`` registers came 0.337 ns off their mean at the
slow corner against 0.497 ns (run record "Island gap widened, spare cells and
a fixed outline").

The channel holds no logic. The macros block Metal2 to Metal4 over their
whole area, so a wire can leave the channel only by its ends or the gap, while
the placer counts wire length straight across the macros. Left open, the
channel filled with logic that talks to the bands above and below the island,
and the global route ran those nets across the macros or crowded them into the
west end. Under a soft blockage the placer keeps out of it, and only the
buffers and tie cells that repair puts on the banks' own pin nets stand there.
The capture registers and key expansion are placed beyond the ends and the
gap. The run record "Key channel kept free of logic" has the figures of this
and of the placements that were tried.

.. list-table:: Keep-outs
   :header-rows: 1

   * - Keep-out
     - Extent
     - Reason
   * - every macro
     - 10 um round it, clipped to the core; rows cut at the same margin
     - pin escapes on Metal2 and the supply vias
   * - key channel (soft)
     - between the island's rows, over its full width
     - a dead end for wires, kept for the banks' pin nets and their buffers
   * - channel mouths
     - 40 um beyond each end of the island, the channel's height
     - the channel's wires turn north and south there
   * - island gap
     - between the columns, over the island's full height
     - the only way through the island to the north and south

The key channel is a soft placement blockage, which global placement keeps
out of and repair may still fill with buffers. The others are hard. Fencing
the channel for the banks' own cells at every legalization was tried and is
not used: the cells it moved out left buffered long wires unbalanced, and
the global route's worst setup slack fell from -1.287 to -3.189 ns (run
record "Island gap widened, spare cells and a fixed outline").

Spare cells
~~~~~~~~~~~

The layout carries spare gates for metal-only changes: clusters of two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_4``, two
``sg13g2_buf_4``, one ``sg13g2_mux2_2`` and one ``sg13g2_xor2_1``, with three
``sg13g2_tielo`` that hold every input low. NAND and NOR gates with inverters
build any small function, the buffers mend a slew or a hold path, and the mux
and XOR cover a changed select or parity with one cell each. The clusters
make about 1% of the synthesized cells (98 clusters for release 1.1's
101,239) and sit on a square lattice over the logic, fixed before placement,
clear of the macros and their halos, the key channel, its mouths and the gap.
Their outputs are unconnected and none is in a scan chain. Each tie cell
drives at most eight of the cluster's 17 inputs, the cells' fanout limit, and
the tie nets are kept from repair, so every spare input hangs straight on a
tie cell (``make check-spare-ties``). The integration notes list which inputs
hang on which tie net. Sign-off's structure check finds nothing to list on
them, and an allowance that matches no finding fails that check, so the
spares have no entry under the structure allowances. Spare flops are left
out: with its clock tied low a flop is an unclocked register, which the
constraints check refuses, and clocking it from the tree would add sinks to
``clk_core`` for no function.

Gated clock groups
~~~~~~~~~~~~~~~~~~

A clock gate whose registers stand north and south of the key island has a
gated net that must pass the island, and the router takes it round the
island's ends, where its registers come out late against the tree. After the
first global placement every such group (and one whose registers lie beyond
both ends of the island) is kept to the side that holds most of its
registers: the others are mirrored across the island, and the group is held
in place through the next global placement. After legalization and repair
the groups are checked again and mirrored once more where needed, and the
placement stage fails if a gated net still has registers north and south of
the island. The netlist is not changed. On release 1.1, 18 groups were kept
to one side and 284 registers moved, and the ``clk_core`` registers arrive
within 0.230 ns (slow) and 0.147 ns (fast) of their mean (run record "Gated
clock groups on one side of the key island").

Pins
----

Signal pins are on Metal2 to Metal5 only: Metal3 on the west and east edges,
alternately Metal2 and Metal4 on the north and south edges. An edge is closed
to pins wherever a macro, with its halo, stands within 100 um of it, and 20 um
at each corner. The pins of a span are centred in it at a pitch of 5 um, or
closer where the span is short. ``flow/pin_order.tcl`` holds the order.

.. list-table:: Pin order
   :header-rows: 1

   * - Edge
     - Span
     - Order
   * - west
     - widest free span
     - south to north: ``host_rx_tready``, ``tvalid``, ``tlast``, ``tdest``,
       ``tkeep``, ``tdata[31:0]``, then ``host_tx_tdata[0:31]``, ``tkeep``,
       ``tdest``, ``tlast``, ``tvalid``, ``tready``
   * - east
     - widest free span
     - south to north: RX lines 0 to 7, then TX lines 0 to 7, each line as
       ``valid``, ``ready``, ``data`` (8 bits)
   * - north
     - between ``rb3`` and ``txf``
     - west to east: AHB inputs, ``ahb_hreadyout``, ``hresp``, ``irq``,
       ``hrdata``, then ``mbist_en``, ``sel``, ``men``, ``wen``, ``ren``,
       ``addr``, ``din``, ``bm``, ``dout``
   * - south
     - west of ``pn``
     - ``clk_fabric``, ``rst_fabric_n``, ``clk_core``, ``rst_core_n``,
       ``test_mode``, ``scan_en``, ``scan_in[8:0]``
   * - south
     - east of ``rb1``
     - ``scan_out[8:0]``

Power grid
----------

The grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch
   * - cell rails along the rows
     - Metal1
     - 0.44 um
     - every row
   * - straps, the block's supply pins
     - TopMetal1, vertical
     - 2.2 um
     - 75.6 um, first at 13.6 um
   * - memory stripes over every macro
     - Metal5, horizontal
     - 2.0 um
     - 12 um, VDD and VSS 6 um apart

The rails join the TopMetal1 straps by via stacks where they cross. The memory
stripes join the upright Metal4 supply pins of each macro (``VDD!``,
``VDDARRAY!``, ``VSS!``) and the straps above. The shallowest pin band is
``VDDARRAY!`` of the 64x64 macro, 18.9 um deep, so a pitch of 12 um puts a
stripe of each net over every band. ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``. The grid stage fails if any supply pin is on no net, if any macro
supply pin has no via from Metal5, or if a supply net is not connected
throughout. Static IR drop (limit 2% per rail) has not been judged yet.

Scan
----

After the floorplan every flop is replaced by its scan twin of the kit
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and likewise for ``_2`` and the
``dfrbp`` cells), under its own name. SCE of each scan flop is on
``scan_en``. The clock gates come from the RTL wrapper, whose
``sg13g2_slgcp_1`` has SCE on ``scan_en``, so every gated flop shifts; they
are left as they are.

Nine chains are stitched after the first global placement: chains 0 to 7 hold
the flops of ``clk_core`` and chain 8 those of ``clk_fabric``, so no chain
crosses clocks. Each clock's flops are ordered in a serpentine through bands
of 40 um and cut into chains whose lengths differ by one flop at most. A flop
whose output feeds nothing but the D pin of one other flop, directly or
through buffers and inverters that placement may have put on the net, goes
straight ahead of that flop. So every synchronizer stage feeds its next stage alone, and no
chain ends on a first stage. ``scan_in[n]`` feeds the first flop of chain n and
the last flop drives ``scan_out[n]``.

Constraints
-----------

There are two modes, each with its own file.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Held by case analysis
   * - func
     - ``constraints/shendi_bef_func.sdc``
     - ``clk_core`` 8.5 ns, ``clk_fabric`` 16.667 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``constraints/shendi_bef_shift.sdc``
     - both 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, both resets = 1

The layout stages read ``constraints/shendi_bef_flow.sdc``, which reads the
functional file and then frees ``scan_en``, so that repair also times the
shift paths into the scan inputs (their hold above all). In that file
``scan_en`` has no input delay and a maximum delay of one core period, which
keeps its buffer tree short, and every net's slew is held to 1 ns: sign-off
reads the slew at the far end of a long wire up to twice the layout's
estimate (3.2 ns against 1.6 ns on one 1.5 mm net).

Both modes have a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold
and derates of 5% early and late on cells and nets. Every input is driven by
``sg13g2_buf_4``. Outputs carry 10 fF, the line and BIST outputs 20 fF. Port
delays count from the mean clock arrival at the registers, with a minimum of
0.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``host_*``
     - ``clk_core``
     - 3.0 ns
   * - ``line_*``
     - ``clk_core``
     - 4.25 ns
   * - ``mbist_*``
     - ``clk_core``
     - 4.25 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``clk_core``
     - 4.25 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - 7.5 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fabric``
     - 4.25 ns

In shift every port has 10 ns on the clock of its domain: the AHB ports,
``rst_fabric_n`` and chain 8 on ``clk_fabric``, all others on ``clk_core``.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0 test_mode``
     - func
     - ``test_mode`` is low in functional operation. Holding it removes the
       reset bypass, so each raw reset reaches its synchronizer only.
   * - ``set_case_analysis 0 scan_en``
     - func
     - ``scan_en`` is low in functional operation. In test it changes only
       with the clocks stopped (stuck-at scan, no at-speed capture), so it
       starts no path at speed. It keeps the scan ports' input budget, unused.
   * - ``set_max_delay 8.5 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_core_n``, ``rst_fabric_n``
     - func
     - The resets assert at any time and are released through their reset
       synchronizers. The bound keeps their buffer trees short.
   * - ``set_max_delay 8.5 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``clk_core`` and ``clk_fabric``, both ways
     - func, shift
     - The clocks are asynchronous. Request, acknowledge and the in-reset
       levels pass two-flop synchronizers (``sync2``, ``reset_level_sync``),
       and the AHB address, data and read data are held while the handshake is
       open. One core period bounds every crossing wire.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift
     - Every flop takes its chain input, every clock gate is open and each
       reset comes from its pin.

``ahb_irq`` comes from the core's register file, so in func its path is a
crossing into ``clk_fabric`` and is bounded by the crossing's maximum delay
alone. There is no multicycle path and no false path within one clock.

The layout stops when a constraint matches no object, when an endpoint is left
unconstrained, when an input or output has no delay, when a register has no
clock, or when the netlist has a combinational loop. ``make early`` runs the sign-off command's early check on
the placed DEF.

Clock trees
-----------

Before the clock trees, the nets with thousands of loads that are not clocks
are rebuilt as balanced buffer trees: ``scan_en`` and the output of every
reset synchronizer that reaches more than 64 reset pins. Placement repair
leaves them as strings of buffers, each taking eight loads and the next
buffer. The loads are cut in two across the longer side of their spread, each
part taking a whole number of groups of eight, until no group holds more than
eight. Each group gets a buffer at its centre, and the buffers are grouped in
the same way, level by level, up to the net's driver. The leaves are
``sg13g2_buf_4``, the next level ``sg13g2_buf_8`` and the levels above
``sg13g2_buf_16``, and repair resizes them later. Loads that took the inverted
signal get a tree of their own behind one inverter. Every input and output
port that switches then gets a buffer. ``test_mode`` gets none, because the
constraints hold it in every mode. The nets from ``rst_core_n`` and
``rst_fabric_n`` to their buffers are kept from repair, which once took the
buffer of ``rst_core_n`` out and hung the synchronizer's first stage on the
port net.

One tree is built for each clock, of ``sg13g2_buf_4``, ``_8`` and ``_16``,
and routed on Metal4 and Metal5. The sinks of ``clk_core`` are first split at
the key island's middle line, and each half is hung behind a buffer
(``sg13g2_buf_16``) of its own, placed west of the island: the north one 20
um above the island's top edge, the south one 40 um below its bottom edge. A
clock gate goes with the half that holds most of its registers, because the
tree builder moves a gate towards them. The builder balances the two halves
as it balances branches behind gates. Built as one tree, its branch points
over the island fell inside the memories or the walled channel and were
moved to the nearer edge, north or south, so that down one branch four nets
in a row crossed the island. No wire crosses the island upright, since
Metal4 is blocked over the memories, so each such net was routed through
the gap or round the island's ends, and the registers below came out 0.72
ns after the mean on the extracted wires (run record "Release 1.3.2"). The cells' fanout limit of 8 holds on clock
nets too, so a leaf cluster takes eight sinks at most. The tree builder is
held to a skew of 0.15 ns (set in the tool layer), so that it does not move
registers off the mean arrival on purpose. While the trees are built, the
key channel is walled off by a hard blockage and its own cells stand fixed,
so that no tree cell stands there: from the channel a tree net reaches its
loads only by the channel's ends or the gap, several times its estimated
length, and the registers round the island came out late. The wall is
removed after the memory clock rounds below. The constraints are then read
again with ``clock_tree_built`` set, and the port delays count from the mean
arrival at each clock's registers.

Each memory's clock pin gets the insertion delay of its capture flops or
less, so that the read path keeps its budget. The capture flops of a port are
the flops that its read data reaches. The tree balances a memory's clock pins
with the flops around them, so after the tree every memory port whose clock
leads the mean arrival at its capture flops by less than 0.15 ns, at either
corner, is hung from a buffer of its own (``sg13g2_buf_8``) on the first tree
net nearer the root that has fewer than eight loads. Up to five rounds are
made, one level further each round. The lead covers what routing and
extraction move the arrivals against the placement estimates: on one routed
layout of the full RTL the capture flops of ``rk0`` came out 137 ps earlier at
the fast corner than estimated, and its clock pin only 35 ps earlier.

Timing repair and routing
-------------------------

Every repair times both corners at once. Setup and hold are repaired after
the tree on placement estimates, again on the global routes, and hold once
more on the extracted wires of the detailed route. Repair keeps 0.03 ns of
hold slack in hand at every endpoint and 0.1 ns into the memories, whose hold
time at the fast corner is 0.32 to 0.37 ns. The memories' margin is given to
the repair as their clock pins' own hold uncertainty of 0.12 ns (0.05 ns of
the constraints, plus 0.1 ns, less the 0.03 ns that every endpoint gets). It
is set in the repairing sessions only, and the constraint files keep 0.05 ns.

The global route uses Metal2 to Metal5 and leaves part of each layer's
capacity to detailed routing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity left out of the global route
   * - Metal2
     - 65%, for the pin escapes of the cells and of the memories' pin edges
   * - Metal3
     - 50%
   * - Metal4, Metal5
     - 15%

The global route of the place stage, which gives the congestion map, leaves
out the same shares, so that a placement is judged as the global route stage
will find it.

After repair on the global routes, nets over the antenna ratios get an
``sg13g2_antennanp`` diode, with 20% of each ratio kept in hand. Detailed
routing starts only from a global route without overflow, that is without a
gcell edge that keeps more wires than free tracks, and whose worst setup slack
at the slow corner and hold slack at the fast corner reach ``LEAST_SLACK``
(a make variable, -1.5 ns unless given: on the layout of the frozen RTL the
global route read -1.287 ns on one BIST output path and the eco stage ended at
+0.104 ns). Edges over the adjusted capacity that
still have free tracks are counted in the log and left to detailed routing.
The stage writes its DEF and reports before it stops, and make then removes
its database.

Detailed routing uses Metal2 to Metal5, clock nets Metal4 and Metal5. Before
detailed routing, repair cuts every net longer than 800 um. A few long nets come out well over
their estimated load, so the route stage extracts the wires and repairs slew,
load and hold twice, routing again only the nets that changed. The repairs of
slew and load on the global routes and on the routed wires keep 20% of each
limit in hand. The wires that they add are routed after the repair, and
sign-off reads the slow corner with more resistance than the flow's
extraction. The stage fails on any violation that the router leaves, and
stops before the first extraction if the first route is not clean, because
extraction refuses a layout with shorts.

The eco stage works on the routed database. It first takes in late clock
branches. The tree builder does not see the key island: Metal4 is blocked
over the memories and Metal5 runs east to west, so a tree net from north of
the island to a buffer south of it is routed round the island and reaches
that buffer late, with a slow edge; and a buffer that drives a clock gate and
large buffers is slower than its estimate. A clock gate's subtree is three
buffer levels deeper than its neighbours' and can come late in the same way.
On the extracted wires, the tree buffers are taken from the root down, and
each one whose registers' mean arrival at the slow corner is more than 0.2 ns
after the clock's mean, and which is not of the largest size, is swapped for
the next size up; the buffers below it are then left alone. Then each tree buffer or clock gate whose registers are
still more than 0.25 ns late is hung on another tree net of its own gating
domain (below the same gate, or below no gate), so that no register changes
gating. That net is the one, among those with fewer than eight loads,
outside every subtree moved so far, that has taken no subtree yet and that
feeds no register later than the clock's mean, whose input pin of a buffer
or gate within 400 um is reached nearest the arrival that the buffer needs,
if nearer than half the lateness. The pin and wire that a move adds make the
net's own registers later, and a new net routes longer than its estimate,
so subtrees are moved only from 0.25 ns late, and where no net serves, the
buffers below are tried. The nets whose pins changed, and those of the cells
that the larger buffers displaced, are routed again. One pass is made,
because further passes on fresh extractions moved more subtrees each time
and did not converge (run records "Release 1.3.1" and "Release 1.3.3").

The stage then extracts the wires afresh, and while a setup or hold path misses or a pin is over a slew, load or fanout
limit, it repairs, routes the changed nets again and extracts afresh, three
rounds at most. A round is the tool layer's routed repair (``tools/``), which
keeps 0.4 ns of setup in hand because its own extraction takes no corner's
scale, or else plain repair with 0.05 ns in hand. Slews are held to 2.0 ns in
this stage, 80% of the cells' limit, because a long wire's slew is mended only
by a buffer on the wire, not by a larger driver.

The repair places its buffers by the estimated route, so a net that the
router takes on a long detour round the key island can still be over a load
or slew limit after the rounds. Each buffer that drives such a net on the
extracted wires is then sized up two steps (``sg13g2_buf_2`` to ``_8``, whose
load limit is 2.4 pF against 0.6 pF), ``sg13g2_buf_16`` at most, and only the
nets at its pins are routed again. A driver that is not a buffer, or is of
the largest size, is reported and left for sign-off to fail. In the layout of
release 1.3.4 this took one buffer, whose 375 um net had been routed over
3,457 um (run record "Release 1.3.4").

The antenna stage checks every net against the technology LEF's antenna
rules, gives the nets still over a ratio a diode and routes them again, twice
at most, and fails if any remains. The fill stage fills every gap
in the rows with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``. Decap cells are
not used, because the kit's decap cells break the Metal1 spacing rule M1.b
beside some cells.

The final stage writes the database and the DEF before extraction, which
drops the router's patches. The netlist leaves out the fill cells. The SPEF
comes from the flow's extraction rules for the kit, and the timing reports of
``build/final/`` are read on it.

Hand-off views
--------------

``make`` builds the views that chip integration takes:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/final/shendi_bef.gds``
     - the final DEF merged with the kit's cell and memory layouts by KLayout
       (``flow/gds.py``); a placed cell without a drawn layout stops the merge
   * - ``build/final/shendi_bef.v``
     - final netlist, fill cells left out
   * - ``build/final/shendi_bef.spef``
     - extracted parasitics
   * - ``build/views/shendi_bef.lef``
     - abstract: pins, and every layer in use blocked over the die
   * - ``build/views/shendi_bef_slow.lib``, ``shendi_bef_fast.lib``
     - timing models at the slow and fast corners, in the functional mode
   * - ``build/views/shendi_bef_func.sdc``, ``shendi_bef_shift.sdc``
     - the constraints of each mode, written out with the port delays counted
       from the clock ports
   * - ``build/views/pin_order.csv``
     - every port by edge, in order (west to east on the north and south
       edges, south to north on the west and east edges), with its layer and
       centre

.. figure:: flow_layout.png
   :width: 100%

   Routed layout of the full RTL (route-3 in the run table), north at the top.
   Made by ``make layout-picture``.

Each timing model is written in a session with its corner alone, because with
both corners loaded the fast model takes the slow clock-to-output and hides
hold misses at the chip. The models are made from the functional constraints
without their ``set_driving_cell`` lines, which would otherwise be counted
into every arc. ``make layout-picture`` draws the GDS.

``make signoff`` rebuilds every stage from synthesis on (``make clean``,
then ``make``), runs the sign-off command on ``signoff/shendi_bef.toml`` and
then the checks of the final layout below. It fails if either fails.

Checks
------

``make check-floorplan`` holds the placed design to the floorplan and scan
rules above: outline and aspect, utilization at synthesis (53%) and after
placement (under 70%), macro orientation and fixed status, the halo
blockages, no cell inside a hard keep-out, the pin edge of each macro
facing 50 um of logic or more, every port on its edge and clear of macros,
signal pins on Metal2 to Metal5, supply wires on Metal1, Metal5 and
TopMetal1, every flop a scan flop, and nine chains that run from ``scan_in``
to ``scan_out`` in one clock each, hold every scan flop and keep each
single-reader flop ahead of its reader.

The checks of the final layout are run by ``make checks``, one target each:

.. list-table::
   :header-rows: 1

   * - Target
     - What is checked
     - Fails when
   * - ``check-scan``
     - every chain of the final netlist shifted at 25 MHz for twice the
       longest chain plus 256 cycles, from an unknown start, in the
       simulator with the kit's cell models; chain lengths are traced in the
       netlist from ``scan_in[n]`` to ``scan_out[n]``
     - a bit leaves a chain other than as it went in, its length of cycles
       earlier, or unknown
   * - ``check-reset``
     - both resets held low for 8 ``clk_fabric`` cycles with both clocks
       running, in the functional mode from an unknown start, then 200
       ``clk_core`` cycles, on the RTL and on the final netlist
     - ``host_tx_tready``, ``host_rx_tvalid``, ``line_tx_valid``,
       ``line_rx_ready``, ``ahb_hreadyout``, ``ahb_hresp`` or ``ahb_irq`` is
       unknown at the end of the reset or in any cycle after it
   * - ``check-clocks``
     - utilization, and for each clock the insertion delay and skew at its
       flops and the memory clocks, at both corners in both modes
     - utilization over 75%, a mean insertion over 3.0 ns, a flop more than
       0.3 ns from its clock's mean arrival, or a memory port clocked after
       the mean arrival at its capture flops
   * - ``check-clocks``
     - clock-pin slew at every pin of the clock networks, where the mode's
       constraints set a limit on clock paths (they set none now)
     - a pin over that limit
   * - ``check-top-metal``
     - the GDS on TopMetal2 and TopVia2, which the chip keeps
     - any shape, in any cell
   * - ``check-feed-points``
     - the feed points of the static drop, where the chip's TopMetal2 straps
       cross the block's TopMetal1 straps
     - two feed points of a net more than 200 um apart along a chip strap,
       or a chip strap that crosses none

The utilization limit leaves room in the rows for an ECO: placement ends at
about 60%, and the trees, port buffers and repairs add about 3 points. The
5% derates on the part of a clock path that two registers do not share cost
up to a tenth of the insertion delay, so 3.0 ns keeps that under 0.3 ns. A
flop within 0.3 ns of the mean arrival is what sign-off allows a register on
a port path, and the check applies it to every flop. Memories are left out
of insertion and skew and judged by their capture flops instead.

The chip's TopMetal2 straps are taken to run west to east, each net's 200 um
apart, VDD first at 100 um above the die's south edge and VSS 100 um above
each VDD strap. ``check-feed-points`` writes the points as
``build/check/feed_points.toml``, in the form of the sign-off command's
``[power]`` sources.
