Checks of the hand-off views
============================

``flow/check_views.py`` as of commit ``f73e168`` was run on the views and the
final DEF of the whole sign-off run of commit ``84e7bc0``, that is on the
``build/views/`` and ``build/final/`` of that clean clone, with the mean
insertion delays read from the same run's own clock check logs
(``build/check/clocks_func_slow.log`` and ``clocks_func_fast.log``)::

   python3 flow/check_views.py lef build/views/shendi_bef.lef build/final/shendi_bef.def \
       --cell-lef <kit cell LEF> <LEFs of the four memory shapes>
   python3 flow/check_views.py liberty build/views/shendi_bef_slow.lib build/views/shendi_bef_fast.lib \
       build/final/shendi_bef.def --clock-log build/check/clocks_func_slow.log \
       --clock-log build/check/clocks_func_fast.log
   python3 flow/check_views.py pin-order build/views/pin_order.csv build/final/shendi_bef.def

The Liberty and pin order checks passed every item. The LEF check failed
one item, the outline, and passed the other eleven.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Items
     - Result
   * - ``lef``
     - 11 of 12
     - FAIL ``lef_outline``: ``outline (0.000 0.000) (2800.720 1877.320), die
       (0.080 1.340) (2800.720 1877.320)``. 564 signal pins equal to the DEF
       in layer, edge and position (west 84, east 160, north 296, south 24);
       Metal1 to Metal5 blocked over the die; no obstruction or pin on
       TopMetal2; VDD and VSS 37 shapes each on TopMetal1, equal to the DEF;
       antenna areas equal to the cells on the nets
   * - ``liberty``
     - 21 of 21
     - 561 of 564 ports with an arc in each model; every budget item within
       its limit (table below)
   * - ``pin-order``
     - 6 of 6
     - 564 ports listed once, each on its planned edge, in order, at the
       DEF's layer and centre; scan outputs east of the other south pins

Outline of the abstract
-----------------------

The floorplan puts the die at (0.08, 1.34) um, and the abstract has no
``ORIGIN`` and a ``SIZE`` of 2,800.72 x 1,877.32 um, the die's upper right
corner. The abstract is therefore 0.08 um wider and 1.34 um taller than the
die, and its west and south pins are 0.08 um and 1.34 um inside its
outline. The GDS top cell spans the die exactly ((0.08, 1.34) to (2800.72,
1877.32) when read with KLayout), and the LEF and the GDS share their
coordinates. A copy of the LEF with ``ORIGIN -0.08 -1.34`` and the die's
size passed ``lef_outline``, but how the chip's tools place the GDS against
such an origin was not tried. Putting the die at (0, 0) in the floorplan
removes the offset at its source. Neither is done here, and the item stays
open in the integration notes.

Antenna data
------------

The abstract that the layout tool writes already carries antenna data:
``ANTENNAGATEAREA`` on 333 inputs, ``ANTENNADIFFAREA`` on 235 pins (the 230
outputs and 5 inputs with an antenna diode), with the partial metal areas
and the largest ratios. ``ahb_htrans[0]`` has none, because its net reaches
no gate. The ``lef_antenna`` item sums, for every pin, the gate and
diffusion areas of the cell and memory pins that the port's net reaches in
the DEF, from the kit's LEFs, and found them equal to the abstract's. No
post-processing of the LEF is needed.

Port budgets
------------

The budgets count from the mean clock arrival at the registers and the
models' arcs from the clock ports, so the check adds the mean insertion
delay to setup and hold and takes it off clock to output. The insertion
delays of the sign-off run's own clock check were used: ``clk_core`` 2.522
ns slow and 1.135 ns fast, ``clk_fabric`` 1.317 and 0.665 ns. Setup and
hold are the largest table values with both slews from 0 to 0.33 ns, and
clock to output is taken at the constraints' load of the port.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Ports
     - Input setup (limit)
     - Output, slow (limit)
     - Input hold, fast (limit)
     - Output hold, fast (limit)
   * - ``host_*``
     - 3.809 (5.250)
     - 1.587 (5.250)
     - -0.485 (-0.050)
     - 0.231 (0.050)
   * - ``line_*``
     - 3.998 (4.000)
     - 1.418 (4.000)
     - -0.287 (-0.050)
     - 0.105 (0.050)
   * - ``ahb_*``
     - 2.334 (8.917)
     - 0.813 (8.917)
     - -0.220 (-0.050)
     - 0.165 (0.050)
   * - ``mbist_*``
     - 3.845 (4.000)
     - 3.349 (4.000)
     - -0.615 (-0.050)
     - 0.679 (0.050)

Figures are in ns. The setup limits are the period less the budget and the
0.25 ns setup uncertainty, the hold limits the 0.05 ns hold uncertainty
about a minimum budget of 0. The line inputs fit with 2 ps to spare at the
0.33 ns slews (``line_tx_ready[3]``). Without the insertion delay, the BIST
read data leaves the block 5.871 ns after the edge at its clock pin,
more than the 4.0 ns that its budget leaves, so the chip must clock the
registers at the block's ports at the block's mean arrival. ``ahb_irq`` is
timed from ``clk_core`` and left out of the bus budget.

Bad inputs
----------

Each bad input was a copy of a view of the same run, edited in a scratch
folder outside the project.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Bad input
     - Result
   * - ``lef``
     - pin ``ahb_haddr[0]`` moved 5 um east, the Metal3 obstruction
       removed, a TopMetal2 obstruction added, the first VDD port put on
       Metal5, the gate area of ``ahb_haddr[10]`` halved
     - exit 1, six items failed: ``lef_pins: FAIL 1 differ: ahb_haddr[0]``,
       ``lef_obstruction Metal3: FAIL the die is not covered``, ``lef_free
       TopMetal2: FAIL 1 obstructions: 100.00 100.00 110.00 1500.00``,
       ``lef_supply VDD: FAIL 37 shapes on Metal5``, ``lef_antenna: FAIL 1
       differ: ahb_haddr[10] gate 0.0903, cells 0.1807`` and the outline
   * - ``lef``
     - the same LEF with one coordinate of a rectangle replaced by ``x``;
       a LEF path that does not exist
     - exit 1, ``lef_read: FAIL unparsed: line 36``; exit 1, ``lef_read:
       FAIL cannot read missing.lef``
   * - ``liberty``
     - slow model without the timing groups of ``host_tx_tvalid`` and with
       every clock to output value of ``mbist_dout[9]`` 1 ns later; fast
       model cut in half
     - exit 1: ``liberty_arcs slow: FAIL 1 ports without an arc:
       host_tx_tvalid``, ``liberty_read fast: FAIL cut_fast.lib: unbalanced
       braces``, ``budget host_in setup: FAIL 1 ports not timed against
       clk_core``, ``budget mbist_out setup: FAIL ... clock to output 6.871
       - insertion 2.522 = 4.349 ns, at most ... 4.000 ns``
   * - ``liberty``
     - fast model with every clock to output value of ``line_rx_ready[5]``
       0.1 ns earlier
     - exit 1, ``budget line_out hold: FAIL ... earliest clock to output
       1.140 - insertion 1.135 = 0.005 ns, at least 0 + 0.05 = 0.050 ns``
   * - ``liberty``
     - slow model with one value left out of a clock to output table of
       ``ahb_hreadyout``
     - exit 1, ``budget ahb_out setup: FAIL 1 ports not timed against
       clk_fabric: ahb_hreadyout table template_2 has 27 values for 7 x 4``
   * - ``liberty``
     - a clock log path that does not exist
     - exit 1, ``liberty_insertion: FAIL cannot read nowhere.log`` and every
       budget item ``FAIL no mean insertion delay``
   * - ``pin-order``
     - ``host_tx_tready`` listed on the east edge, ``mbist_en`` twice,
       ``scan_out[0]`` left out
     - exit 1, four items failed: ``pin_order_ports: FAIL 1 listed twice:
       mbist_en; 1 not listed: scan_out[0]``, ``pin_order_edges: FAIL 1 on
       another edge: host_tx_tready on east, planned west``,
       ``pin_order_sequence: FAIL out of order on east, north`` and
       ``pin_order_positions``
   * - ``pin-order``
     - a row with five fields; a DEF path that does not exist
     - exit 1, ``pin_order_read: FAIL unparsed: line 566``; exit 1,
       ``def_read: FAIL cannot read missing.def``

Not checked
-----------

The mode constraints in ``build/views/`` were not checked. The shift mode
has no timing model, so the scan ports and ``scan_en`` were held to no
budget here, and ``test_mode`` and ``scan_en`` have no arc in either model.
There is no typical model. The budgets rest on the clock slew and data slew
of 0 to 0.33 ns chosen above, not on the chip's own slews. The GDS was
compared with the LEF only by its outline, read once with KLayout.
