Shendi-BEF integration
======================

Shendi-BEF is delivered to the chip as one hard block, ``shendi_bef``, on IHP
SG13G2. Release 1.3.4 mends one fault of release 1.3.3 in the RTL and is laid
out again from synthesis, with the ``clk_core`` tree built in two halves round
the key island. It keeps the outline, pin order, power grid and macro places
of the earlier releases. The die is 2,800.64 x 1,875.98 um with its lower left
corner at (0, 0). It holds the ten SRAM macros of the design and the 134,120
standard cells of its final netlist, fill left out (release run of
``02daa08``). Synthesis gave 105,961 standard cells (101,075 without buffers),
of which 17,925 are flops (project build of ``3cf0187``). Signal pins are on
Metal2 to Metal5 at the four edges, the supply is on TopMetal1 straps, and
TopMetal2 is left to the chip. The ports, registers and protocols are given in
the interface specification. This document gives what the chip needs to
place, connect, clock, supply and test the block.

Release 1.3.4 is commit ``02daa08``, and its views were committed at
``3cf0187`` just before it. The two commits differ only in the text of the
pending rows, so they build the same layout. Each figure names the run or
build it comes from:

- the release run of ``02daa08``, which makes every stage from synthesis on a
  clean clone, runs the sign-off command whole and then the own checks
  (``make signoff``), recorded in the run record "Release 1.3.4";
- the project build of the RTL and flow of ``3cf0187``, from which the views
  were committed, with its own checks (``make checks``);
- the hand-off views committed at ``3cf0187``, which the release run's rebuilt
  check compares with the views of its own build.

The release run's final DEF is the project build's (sha256 ``6d880df0...``
for both), so the figures of the project build are those of the released
layout. Figures that only the sign-off command gives (its clocks and
slack groups, static drop, power, DRC and the sign-off verdict) are those of
the release run of ``02daa08``.

Release 1.3.4 against release 1.3.3
-----------------------------------

Release 1.3.4 mends one fault of the RTL of release 1.3.3 (``79fcbe7``), in
``tx_ingress``, and it shows at the ports. While a first fragment that has
started on its lines still has urgent units left, no ordinary unit takes the
job register, even when the lead of the group's next frame has already
arrived. In release 1.3.3 that lead ended the hold, so an ordinary unit of
another group could get ahead of the fragment's last unit. Under a saturating
bonded load at ``FRAG_SIZE`` 64, 65 and 68, ``line_tx_valid`` of a TX line
then fell inside the first codeword, at octet 62. With release 1.3.4 a TX line
no longer runs dry inside a codeword under that load (bench part
``tx_cut_through_dry`` in ``ready_high``, run record "Release 1.3.4").

The constraints of both modes, the pin order, the floorplan, the power grid,
the macro places and the sign-off configuration are those of release 1.3.3,
and the constraint and pin order views are the same files byte for byte.
Synthesis gives 105,961 standard cells against 105,582 (release runs of
``02daa08`` and ``79fcbe7``), so the layout is new from synthesis on. The
routed ECO stage has one new step. After the repair rounds, each buffer that
still drives a net over a load or slew limit on the extracted wires is sized
up two steps (layout document, section Timing repair and routing). In this
layout it took ``load_slew56181`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8``,
because the router had taken its 375 um net round the key island over
3,457 um. The ``clk_core`` registers arrive
later than in release 1.3.3. The own clock check puts their mean insertion
delay at 2.378 ns slow and 1.062 ns fast, against 2.310 and 1.015 ns, and
their largest distance from the mean at 0.196 and 0.143 ns, against 0.241 and
0.089 ns. The ``clk_fabric`` registers arrive 0.124 ns (slow) and 0.049 ns
(fast) earlier, and at the slow corner within 0.004 ns of their mean, against
0.053 ns (own clock check, project builds of ``3cf0187`` and ``79fcbe7``).
The port registers' mean arrival in sign-off's clocks group is 2.385 ns slow
and 1.067 ns fast, against 2.315 and 1.019 ns, and they lie within 0.158 ns
of it, against 0.243 ns (release runs of ``02daa08`` and ``79fcbe7``).

Against release 1.3.3's views (committed at ``a90394c``), the LEF keeps its
outline, pins, obstructions and supply shapes and differs only in the antenna
figures of 450 of the 564 signal pins. The timing models keep their 1,124
arcs, pin for pin, with new values in every one of the 3,166 tables of each
model (``flow/lib_delta.py``). Only 18 tables of the slow model and 26 of the
fast one keep their slew and load indexes, so the figures below compare the
two models at the clock and data slews up to 0.33 ns that both tables hold
and at the port loads of the constraints. The ``clk_core`` clock tree path now
spans 1.42 to 2.53 ns slow and 0.69 to 1.20 ns fast at a clock slew of 0,
against 1.32 to 2.51 and 0.61 to 1.10 ns. Its minimum period is 8.292 ns slow
and 3.601 ns fast, against 8.429 and 3.518 ns, and that of ``clk_fabric`` is
3.834 and 1.700 ns, against 6.279 and 2.673 ns. With the new placement the
tables of every data port changed. At the slow corner the latest clock to
output of the host, line, AHB and BIST ports ranges from 1.19 ns earlier
(``host_rx_tdata[18]``) to 1.17 ns later (``host_rx_tkeep[0]``), and their
setup arcs from 1.12 ns smaller (``host_tx_tvalid``) to 0.82 ns larger
(``host_tx_tdest[2]``). At the fast corner none of their hold arcs or earliest
clocks to output moved by more than 0.47 ns (earliest output of
``mbist_dout[40]``). Among the scan ports, ``scan_out[3]`` leaves 1.42 ns
earlier and the setup arc of ``scan_in[8]`` is 1.83 ns larger at the slow
corner. There the setup arc of ``rst_core_n`` grew by 1.52 ns and that of
``rst_fabric_n`` by 2.87 ns, and ``ahb_irq`` leaves 0.41 ns later.

Software sees the behaviour of release 1.3, which changed four rules against
release 1.2 (interface specification). Each frame takes ``FRAG_SIZE`` at its
set-up, and a start fragment with SN = E ends the frame in assembly, which is
dropped and counted in ``RX_INVALID_DROPS``. A ``LINE_CFG`` write that keeps a
line in its group keeps it usable, and the page reserve owner's empty frame
counts for the loss timer. Release 1.3.4 adds no rule. Its mend makes the
block keep the rule that ``line_tx_valid`` falls only between codewords
(interface specification, section Codewords on the line), which release 1.3.3
could miss.

Release 1.2's ECO scripts and views (``eco/``, ``flow/eco1.tcl``,
``signoff/shendi_bef_eco1.toml`` and ``views/eco1/``) stay in the tree only to
rebuild release 1.2 from commit ``b9488d0``.

Views
-----

``make all`` writes the views from the final database of the layout. The LEF,
the two timing models, the constraints of each mode and the pin order are also
committed under ``views/`` (copied by ``make views-commit``), and the sign-off
command's rebuilt check holds each committed file equal to the one that a build
makes. The six files committed at ``3cf0187`` are those of the project build,
and in the release run of ``02daa08`` all six were equal to those of its own
build. The first line of each of these views names the views stage,
and the tools that made them are listed with their versions in the document
"Tools".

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
     - parasitics extracted by the final stage with the flow's extraction
       rules for the kit, at their nominal capacitance (typical corner)
   * - ``build/final/shendi_bef_slow.spef``, ``shendi_bef_fast.spef``
     - the same extraction with the capacitance unit scaled by 1.12 at the
       slow corner and 0.88 at the fast one (``flow/corner_spef.py``, factors
       from ``flow/corners.tcl``), as every timing session of the flow and
       the timing models read it; sign-off extracts each corner itself and
       reads the wires' capacitance about that much higher and lower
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

The LEF committed at ``3cf0187`` carries ``ANTENNAGATEAREA`` on the 333
inputs that reach a gate and ``ANTENNADIFFAREA`` on the 230 outputs and on the
3 inputs that have an antenna diode (``scan_in[1]``, ``scan_in[8]`` and
``test_mode``). It also gives the partial metal and cut areas of the block's
own wires at each pin and their cumulative ratios, to which the chip's check
adds its own wires. The gate and diffusion areas equal the sums over the cell
pins that each port's net reaches in the DEF, taken from the kit's cell and
memory LEFs. The chip's antenna check can use them as they are.

The LEF outline is the die. Its ``SIZE`` is 2,800.64 x 1,875.98 um from the
origin, the same as the GDS, and every signal pin lies on the outline's edge.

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
be read. In the own checks of the project build (``make check-views``) every
item passed, the outline among them:

.. code-block:: text

   check lef_outline: ok outline (0.000 0.000) (2800.640 1875.980), die (0.000 0.000) (2800.640 1875.980)
   check lef_pins: ok 564 pins equal in layer, edge and position (east 160, north 296, south 24, west 84)

Clocks
------

Both clocks enter on the south edge, west of ``pn``, on Metal2: ``clk_fabric``
at x = 129.60 um and ``clk_core`` at x = 139.20 um. They are asynchronous to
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
   * - mean arrival at the port registers
     - 2.385 ns
     - 1.151 ns
     - slow
     - release run, clocks group
   * -
     - 1.551 ns
     - 0.780 ns
     - typical
     - release run, clocks group
   * -
     - 1.067 ns
     - 0.561 ns
     - fast
     - release run, clocks group
   * - registers' arrival, earliest to latest
     - 2.225 to 2.574 ns
     - 1.142 to 1.149 ns
     - slow
     - project build, own clock check
   * -
     - 0.963 to 1.205 ns
     - 0.555 to 0.560 ns
     - fast
     - project build, own clock check
   * - largest distance from the mean
     - 0.196 ns
     - 0.004 ns
     - slow
     - project build, own clock check (0.3 ns allowed)
   * -
     - 0.143 ns
     - 0.003 ns
     - fast
     - project build, own clock check (0.3 ns allowed)
   * - port registers, largest distance from the mean
     - 0.158 ns (1,156 registers)
     - 0.006 ns (80 registers)
     - slow
     - release run, clocks group (0.5 ns allowed)
   * -
     - 0.129 ns
     - 0.003 ns
     - fast
     - release run, clocks group (0.5 ns allowed)
   * - minimum period in the timing model
     - 8.292 ns
     - 3.834 ns
     - slow
     - views committed at ``3cf0187``
   * -
     - 3.601 ns
     - 1.700 ns
     - fast
     - views committed at ``3cf0187``

The own clock check (``make check-clocks`` on the project build) counts the
17,837 ``clk_core`` and 88 ``clk_fabric`` registers and puts their mean
insertion delay at 2.378 and 1.145 ns at the slow corner and 1.062 and 0.558 ns
at the fast one. The clocks group of the release run reports a clock slew of
at most 75.3 ps at the typical corner (150 ps allowed). Both modes take a
clock uncertainty of 0.25 ns for setup and 0.05 ns for hold, and derates of 5%
early and 5% late on cells and nets. The memory clock pins are left out of the
insertion figures, and the own clock check holds each of them to be clocked no
later than the mean of its capture flops at both corners, which it did on the
project build. The timing models committed at ``3cf0187`` also give the clock
tree path from each clock pin (``clk_core`` 1.42 to 2.53 ns slow and 0.69 to
1.20 ns fast at a clock slew of 0).

The port budgets of the constraints count from the mean arrival at the block's
registers. The chip meets them when the registers that face the block's ports
are clocked at that mean arrival, so ``clk_core`` must reach the block's pin
about 2.38 ns (slow) and 1.06 ns (fast) ahead of the chip's registers at its
ports. The block's own port registers arrive on average 0.007 ns (slow) and
0.005 ns (fast) after that mean (release run's clocks group against the own
clock check), which the arcs of the models include. Timed
from the pin itself, the BIST read data leaves the block up to 5.65 ns after
the clock edge at the slow corner (slow model committed at ``3cf0187``, an
estimate, see Port budgets), which does not fit the 4.25 ns left by its
budget. The chip's timing with the models gives the same figures, and the
clock tree path arcs of the models give the chip's clock tree builder the lead
to keep.

The ``clk_core`` registers arrive within 0.196 ns of their mean at the slow
corner and 0.143 ns at the fast one, inside the own check's 0.3 ns. The tree is
built in two halves, north and south of the key island, so that no tree net
crosses it (layout document, section Clock trees). The routed ECO stage first
swaps each tree buffer whose registers arrive more than 0.2 ns after the mean
at the slow corner for the next size up, and then moves a subtree only when
it is still more than 0.25 ns late (layout document, section Timing repair
and routing). On the project build it sized up one buffer, whose 8
registers were 0.204 ns late, and moved no subtree. The port registers, which
set the port budgets, arrive within 0.158 ns of their mean, inside the 0.5 ns
of sign-off's clocks group (release run of ``02daa08``). Each clock gate and
its registers are kept to one side of the key island, so that no gated clock
net passes it (layout document, section Gated clock groups), and the
placement of the release run of ``02daa08`` found no gated clock net with
loads on both sides.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and enter on the south edge
next to their clocks (x = 144.48 um and 134.40 um, Metal4). Each asserts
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
     - 3.785 (5.250), -0.494 (-0.050)
     - 2.344 (5.250), 0.363 (0.050)
   * - ``line_*``
     - ``clk_core``
     - 4.25 ns
     - 3.367 (4.000), -0.297 (-0.050)
     - 1.469 (4.000), 0.193 (0.050)
   * - ``mbist_*``
     - ``clk_core``
     - 4.25 ns
     - 3.232 (4.000), -0.657 (-0.050)
     - 3.276 (4.000), 0.760 (0.050), estimates
   * - ``ahb_*`` but ``ahb_irq``
     - ``clk_fabric``
     - 7.5 ns
     - 2.210 (8.917), -0.214 (-0.050)
     - 0.851 (8.917), 0.182 (0.050)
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

The block's figures, in ns, are read from the timing models committed at ``3cf0187`` by
``check_views.py liberty`` in the own checks of the project build (``make
check-views``), setup and the latest output from the slow model and hold and
the earliest output from the fast one. An input's figure is its largest setup
or hold value with the clock and data slews from 0 to 0.33 ns, plus the clock's
mean insertion delay. An output's figure is its latest or earliest clock to
output delay at its load with the clock slew from 0 to 0.33 ns, less the mean
insertion delay. The insertion delays are those of the own clock check of the
same build, ``clk_core`` 2.378 ns slow and 1.062 ns fast and ``clk_fabric``
1.145 ns and 0.558 ns. The setup limits are the period less the budget and the
0.25 ns setup uncertainty, and the hold limits keep the 0.05 ns hold
uncertainty. For setup the line inputs are the tightest, with 0.633 ns to spare
(``line_tx_ready[0]``), and for hold the AHB outputs, with 0.132 ns
(``ahb_hrdata[6]``). The BIST read data figures are estimates, because they
rest on the kit's memory timing models, whose fast views are at -55 C.

``ahb_irq`` comes from a ``clk_core`` register and is a level that the receiver
must synchronize. It is not held to the bus budget. In the functional
constraints its path is a crossing into ``clk_fabric`` bounded by one core
period. The slow model committed at ``3cf0187`` gives it 3.29 ns from the
``clk_core`` pin (clock slew up to 0.33 ns, 10 fF), which is 0.914 ns after
the mean ``clk_core`` arrival at the registers. The scan ports keep
their budgets in the functional mode, where ``scan_en`` at 0 leaves them
unused, and the timing models do not cover them in shift. In shift every port
has 10 ns on the clock of its domain.

Pin order
---------

Signal pins are on Metal3 on the west and east edges, and alternately on
Metal2 and Metal4 on the north and south edges. An edge is closed to pins
wherever a macro with its halo stands within 100 um of it, and for 20 um at
each corner. The spans below are those of the pin order view committed at
``3cf0187``, which is the same file as that of releases 1.1 to 1.3.3.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Edge
     - Pins
     - Span (um)
     - Ports
   * - west
     - 84
     - y = 619.50 to 1,034.46
     - host stream, RX below TX
   * - east
     - 160
     - y = 471.24 to 1,266.30
     - line ports, RX lines 0 to 7 below TX lines 0 to 7
   * - north
     - 296
     - x = 1,395.84 to 2,076.48, between ``rb3`` and ``txf``
     - AHB slave, then the BIST bus
   * - south
     - 15
     - x = 129.60 to 199.20, west of ``pn``
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in[8:0]``
   * - south
     - 9
     - x = 2,616.00 to 2,656.32, east of ``rb1``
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
along the chip strap. The own feed-point check takes chip straps of each net
200 um apart, VDD first at 100 um above the die's south edge and VSS 100 um
above each VDD strap. On the project build (``make check-feed-points``) it
found 333 feed points on 9 straps for each net, none more than 200 um from the
next along its strap.

The static drop is limited to 2% of the supply on each rail. Sign-off measures
the block's own part of it, from ideal supplies on all 37 TopMetal1 pin shapes
of the net. The drop of the chip's grid down to the feed points comes on top of
it and must fit in the rest, about 1.85% on each rail by the figures below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop
     - Limit
     - Run
   * - VDD
     - 0.153% (1.83 mV)
     - 2%
     - release run of ``02daa08``, estimate
   * - VSS
     - 0.067% (0.80 mV)
     - 2%
     - release run of ``02daa08``, estimate

Both figures are estimates. They rest on the power of the workload at the
typical corner only (87.3 mW at 1.2 V, power group of the release run of
``02daa08``; the memories' share comes from their typical models) and on
supplies spread along the whole straps rather than at the feed points.

TopMetal2
---------

The block has no shape on TopMetal2 or TopVia2 (``make check-top-metal`` on the
GDS of the project build), and its LEF has no obstruction or pin there. The
chip may route over the whole block on TopMetal2. Straps over the block must
keep the spacing of rule TM2.bR of the SG13G2 layout rules (section 5.25,
TopMetal2): 5.0 um between TopMetal2 lines where at least one of them is wider
than 5.0 um and they run in parallel for more than 50 um. Every strap that
crosses the block runs more than 50 um beside its neighbours, so wide straps
over the block need 5.0 um, not the 2.0 um of TM2.b. The chip's TopVia2 on the
2.2 um straps must keep the 0.5 um TopMetal1 enclosure of TV2.c, which leaves
room for one 0.9 um via (TV2.a) across the strap.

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
   * - 0, 2, 3, 5, 7
     - ``clk_core``
     - 2,230 each
   * - 1, 4, 6
     - ``clk_core``
     - 2,229 each
   * - 8
     - ``clk_fabric``
     - 88

The lengths are those of the chains stitched by the placement of the release
run of ``02daa08``, 17,925 flops in all. The own scan check (``make
check-scan``), which traces every chain in the final netlist and shifts
patterns through it at 25 MHz with the kit's cell models, passed on the
project build and in the release run with 0 wrong bits in each of the nine
chains (2,486 to 2,487 bits compared in chains 0 to 7, 4,628 in chain 8).

In scan test ``test_mode`` is 1, so that each reset is taken from its pin and
the memories' functional and BIST enables are held low. ``scan_en`` is 1 for
shift and 0 for capture. It changes only with both clocks stopped, and must be
settled 8.5 ns before the next clock edge, whether that edge shifts or
captures. Shift runs at 25 MHz (40 ns on both clocks), with both resets held
high, and the shift constraints hold ``scan_en``, ``test_mode`` and both
resets at 1. Clock gates open in shift, because their test enable is on
``scan_en``. In functional operation ``scan_en`` and ``test_mode`` are held
low. The slack group of the release run of ``02daa08`` timed shift with
setup slack of 6.38 ns and more and hold slack of 0.093 ns at the fast corner.

Spare cells
-----------

The layout carries spare gates for metal-only repairs. The placement of the
release run of ``02daa08`` put 99 clusters of 13 cells, 1,287 cells in all, on
a square lattice of 188.3 um pitch, about 1% of the 105,961 synthesized
standard cells. None of them is in use. Each cluster is one row of ten gates
and three ``sg13g2_tielo`` cells that hold every input low, and no gate output
is connected. NAND and NOR gates with inverters build any small function, the
buffers mend a slew or a hold path, and the mux and XOR cover a changed select
or parity with one cell each.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs on
   * - ``spare_<n>_nand2_0``, ``spare_<n>_nand2_1``
     - ``sg13g2_nand2_2``
     - ``spare_<n>_tie_0``
   * - ``spare_<n>_nor2_2``, ``spare_<n>_nor2_3``
     - ``sg13g2_nor2_2``
     - ``spare_<n>_tie_0``
   * - ``spare_<n>_inv_4``, ``spare_<n>_inv_5``
     - ``sg13g2_inv_4``
     - ``spare_<n>_tie_1``
   * - ``spare_<n>_buf_6``, ``spare_<n>_buf_7``
     - ``sg13g2_buf_4``
     - ``spare_<n>_tie_1``
   * - ``spare_<n>_mux2_8``
     - ``sg13g2_mux2_2``
     - ``spare_<n>_tie_1``
   * - ``spare_<n>_xor2_9``
     - ``sg13g2_xor2_1``
     - ``spare_<n>_tie_2`` (A), ``spare_<n>_tie_1`` (B)
   * - ``spare_<n>_tie_10`` to ``spare_<n>_tie_12``
     - ``sg13g2_tielo``
     - drive ``spare_<n>_tie_0`` to ``spare_<n>_tie_2``

The cluster number n runs from 0 to 98 and the last number is the cell's place
in its row, west to east. Each tie net drives at most eight inputs, the cells'
fanout limit, and is kept from repair, so every spare input hangs straight on
its tie cell. The own spare-ties check (``make check-spare-ties``) found 1,683
spare inputs on 297 tie nets in the final netlist of the project build, each
net driven by its tie cell, and 0 spare gates in use. A gate taken into use is
cut from its tie net. A search for the instance pattern ``spare_*`` in the
final DEF or netlist finds every spare.

The clusters are fixed before placement, clear of the macros and their halos,
the key channel, its mouths and the 140 um gap between the key island's
columns. None is in a scan chain. There are no spare flops, because a flop
with its clock tied is an unclocked register, which the constraint checks
refuse.

Fill and density
----------------

The block's rows are filled with the kit's plain filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``). Decap cells are left out because they
break Metal1 spacing beside some cells. The GDS has no metal, active or poly
fill shapes. Sign-off's DRC runs the kit's main rules without its density
rules, which are an option for a filled layout, and says so (``note: density
was not checked``). In the release run of ``02daa08`` it ran 862 rules, the
extra rules among them, with no marker. The chip's fill step must therefore
cover the block's area on the merged GDS, keeping out of the block's cells and
wires, and the chip's density check covers the block. The LEF blocks Metal1 to
Metal5 over the whole die, so a fill step that follows the abstract alone
leaves the block empty.

Sign-off
--------

Release 1.3.4 (commit ``02daa08``) goes through the sign-off command in its
release run (``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean clone
with the locked specification beside it) and its release-bar run, whose
verdicts, groups and times are in the run record "Release 1.3.4". The release run ended SIGNOFF PASS with 30
groups passed and exit 0 after 8,394 s, its rebuilt group among them (6 of
6), and every own check passed, the clock skew check included (see Clocks).
Its release-bar run (``signoff run signoff/shendi_bef.toml --release`` on
the release run's build) ended SIGNOFF PASS with 31 groups, record 27 of 27
and nothing open, exit 0 after 4,217 s.

Release 1.3.3 was signed off at commit ``79fcbe7`` (run record "Release
1.3.3"). Its release run ended SIGNOFF PASS with 30 groups passed and exit 0
after 6,742 s, and its release-bar run SIGNOFF PASS with 31 groups, record 27
of 27 and nothing open, exit 0 after 4,527 s. Release 1.3.2 was signed off
at commit ``2013ee9`` (run record "Release 1.3.2"). Its release run ended
SIGNOFF PASS with 30 groups passed and exit 0 after 6,321 s, and no
release-bar run was made for it. Release 1.3.1 (tag
``v1.3.1``) was signed off at commit ``f5a3485`` (run record "Release
1.3.1"). Its release run ended SIGNOFF PASS with 30 groups passed and exit 0
after 7,623 s, and its release-bar run SIGNOFF PASS with 31 groups, record 27
of 27 and nothing open. Release 1.3 (tag ``v1.3``) was signed off at commit
``d8273d6`` (run record "Release 1.3"), release 1.2 (tag ``v1.2``) at
``b9488d0`` and release 1.1 (tag ``v1.1``) at ``a6819eb``. Release 1.0 (tag
``v1.0``, commit ``7bfc140``) was not signed off.

Items that stay open without being sign-off items:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - State
     - Run
   * - density
     - not checked in the block, and no fill shapes in its GDS (see Fill and
       density)
     - DRC notes of the release runs
   * - starting utilization
     - synthesized cells and macros take 55.2% of the core against the
       specification's 53%, because the die keeps its outline (pending row
       ``utilization-start``)
     - floorplan stage of the project build
   * - cycles per block
     - 10.064 at worst against the specification's 10.0, on the supplied
       load at seed 1 with ``FRAG_SIZE`` 83, the host never changing group
       inside a frame and fragments dealt at random. The grid of supplied
       loads reads 10.000 to 10.064, and the mixed and bonded loads 10.004
       at worst (pending row ``cycles-per-block``)
     - ``make throughput`` on the RTL of ``ef13aae``, which is that of
       ``02daa08``
   * - loss timer setting
     - software must set ``RX_LOSS_TIMER`` below the far end's ``TX_TIMEOUT``
       by the margin that the interface specification gives, because both
       reset to 65,535
     - interface specification, RX path
