Timing closed after routing
===========================

Route-7 (commit ``f78ebd2``) missed setup by 1.087 ns at sign-off on the
``scan_en`` paths and by 0.335 ns on functional paths of ``clk_core``, and
its ``clk_core`` registers were 0.882 ns apart at the slow corner. These
runs took the RTL of commit ``0bfc63f`` (the frozen RTL) through ``make all
LEAST_SLACK=-100`` in scratch work trees, each with the flow changes listed,
and judged each layout with ``signoff run --only slack,electrical,clocks``
(run A also with ``sdc,constrained,exceptions``) and the own clock check
(``make check-clocks``; in run H all of ``make checks``). Synthesis was the
same in every run: 96,458 cells,
17,280 flops. Each layout run took 5 to 25 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow, after the last stage
     - Sign-off
     - Own clock check, ``clk_core`` registers off their mean
   * - A
     - ``scan_en`` held at 0 in func; layout constraints that free it; eco
       stage with plain repair
     - setup +0.162 ns, hold +0.087 ns
     - slack 36 of 36 (setup +0.121, hold +0.082); electrical 13 pins over
       the slew limit (3.199 ns against 2.507); clocks: BIST registers
       0.566 ns off the mean (0.5 allowed); sdc, constrained, exceptions
       pass
     - 0.430 ns slow, 0.242 ns fast
   * - B
     - A, with every slew held to 1 ns in the layout constraints, and the
       routed trees evened out and repaired by the tool layer
     - setup +0.105 ns (recovery)
     - recovery -0.153 ns through 40 slew buffers strung on the reset tree;
       1 pin over the slew limit
     - 0.526 ns slow, 0.153 ns fast
   * - C
     - A, with nets cut at 800 um before routing, and the clock tree of
       ``sg13g2_buf_4`` to ``_16`` only
     - setup +0.179 ns
     - setup -0.214 ns (``rk1`` read data to ``round_key[37]``); 7 pins over
       the slew limit (3.201 ns); 1 pin over the load limit (308 fF)
     - 0.316 ns slow, 0.187 ns fast; ``rk1`` clock 9 ps after its capture
       flops at the fast corner
   * - D
     - C, with the kit's via resistance; eco margin 0.3 ns
     - setup +0.326 ns
     - setup -0.245 ns (BIST data into ``rk0``); 3 pins over the slew limit
     - 0.860 ns slow, 0.625 ns fast
   * - E
     - D, with each corner's wire capacitance as sign-off reads it, a last
       plain eco round on those wires, and no non-default rule below the
       clock root
     - setup +0.033 ns, hold +0.071 ns
     - slack 36 of 36 (setup +0.136, hold +0.071); electrical 19 of 19;
       clocks: 30 of 1,156 port registers (BIST) up to 0.714 ns off the mean
     - 0.869 ns slow, 0.481 ns fast
   * - F
     - E, with clock nets on Metal4 and Metal5 only
     - setup +0.062 ns, hold +0.057 ns
     - slack 36 of 36 (setup +0.188, hold +0.077); clocks 16 of 16;
       electrical 3 pins over the slew limit (2.879 ns)
     - 0.501 ns slow, 0.330 ns fast
   * - G
     - F, with plain eco rounds until nothing misses (three at most)
     - the same 3 or 4 slew misses after every round: resizing the driver
       does not mend a long wire
     -
     -
   * - H
     - F, with the tool layer's routed repair as each eco round, slews held
       to 2.0 ns in the eco stage, and a last plain round for timing
     - setup +0.104 ns, hold +0.057 ns; 5 pins from 2.02 to 2.21 ns over
       the eco stage's 2.0 ns
     - slack 36 of 36 (setup +0.185, hold +0.073); electrical 19 of 19;
       clocks 16 of 16
     - 0.497 ns slow, 0.332 ns fast

``scan_en``
-----------

The functional constraints bounded ``scan_en`` like a data input (4.25 ns of
the scan ports' budget, then one core period), and its tree of buffers could
not reach 17,000 scan enable pins within the rest. ``scan_en`` is low in
functional operation and changes in test only with the clocks stopped, so the
functional mode now holds it at 0 by case analysis, as the shift mode holds
it at 1. The layout reads its own constraints (``shendi_bef_flow.sdc``),
which free it again with one core period from the pin, so that repair still
sees the shift paths into the scan inputs, and hold on them above all. In
run A every slack item passed at sign-off, both modes and three corners.

Via resistance
--------------

Sign-off read the slew at the end of some long nets at twice the flow's
figure (3.199 ns against 1.60 ns on a net of 1.5 mm, run A). The platform's
wire values give each via 2 ohms, and the extraction took 0.002 ohms from the
database; the kit's technology LEF and sign-off take 20 ohms a cut (22 for a
contact, 4 and 2.2 for the top vias). Extracting the layout of run C with the
kit's values gave:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Flow, platform vias
     - Flow, kit vias
     - Sign-off
   * - slew at ``u_crypto.u_key_store.h_value[46]`` D
     - 1.498 ns
     - 2.809 ns
     - 3.201 ns
   * - worst setup slack
     - +0.179 ns
     - +0.041 ns
     - -0.214 ns

The rest of the difference is the capacitance: sign-off writes its slow
corner's parasitics with ``*C_UNIT 1.12 PF`` and its fast corner's with
``0.88``, on the same extraction. The layout now takes the kit's via
resistance (``flow/via_resistance.tcl``) and reads each corner's copy of
its extraction with the same scale (``read_wires`` in ``flow/corners.tcl``),
for the route and eco stages, the final reports, the views and the own
checks.

Clock tree
----------

Left to itself the tree builder strung ``sg13g2_buf_1`` and ``_2`` cells as
delays to balance branches, and their delay grows more from the fast to the
slow corner than the rest of the tree: in run B the key expansion's
registers sat behind four such cells and came out 0.4 ns late at the slow
corner alone. From run C the tree is built of ``sg13g2_buf_4`` to ``_16``.

On placement estimates the trees of runs D to F keep every ``clk_core``
register within 0.13 ns of the mean at the slow corner, at every stage from
the tree to the eco stage; the routed wires do not. In run F the registers in
the middle of the die, around the key island, arrive about 0.3 ns after
those at the east and west edges (slow corner, 400 um squares):

.. code-block:: text

   x from    0 um: mean 2.377 to 2.443 ns
   x from  800 um: mean 2.626 to 2.692 ns
   x from 1200 um: mean 2.608 to 2.735 ns
   x from 2400 um: mean 2.340 to 2.399 ns

Clock nets there were routed two to four times their half perimeter (run
E: 3,901 um for a net of 1,700 um, 1,523 um for one of 499 um). Moving the
clock nets to Metal4 and Metal5 (run F) brought the worst register from
0.869 to 0.501 ns off the mean and the BIST port registers within sign-off's
0.5 ns; the own check's 0.3 ns is still missed.

Evening out the routed trees (the tool layer's tree repair, limit 0.4 ns)
was tried on runs A, B and F. On A it kept one round: 0.430 to 0.292 ns off
the mean, but the mean insertion rose from 2.25 to 2.87 ns. On B it undid
its round (hold -0.05 ns). On F it added 0.73 ns of insertion for 0.04 ns
less skew, with setup and hold both below zero. It is not used.

Key channel
-----------

The slews that the eco rounds leave are on nets that start in the key
channel and leave it by its ends or the gap. The channel is under a soft
blockage, which keeps placement's logic out but not repair's cells: in run F
it held 1,749 cells, 747 of them on nets that reach no key bank (543
buffers, 169 inverters, 35 logic cells). One such net, from
``load_slew50386`` in the middle of the channel to
``u_tx.u_ingress.job_counter[0]`` 300 um south of it, carries 0.694 pF of
wire. Keeping repair's cells on other nets out of the channel is the next
item for the flow.

Run H has the settings of commit ``fdb57ea``. The eco stage's rounds went
from 17 misses on the routed wires to 8, 5 and 4 (the tool layer's repair put
buffers on the wires of 10 nets), and the last plain round took setup from
-0.075 ns to +0.104 ns. The own checks of run H passed except the clock skew:
scan shift through all nine chains with 0 wrong bits, the memory clocks
ahead of their capture flops at both corners, utilization 62.7%, no
TopMetal2, the four-state reset runs on the RTL and the final netlist, and the
feed points. The whole sign-off run of the frozen RTL is
recorded in "Whole sign-off run of the frozen RTL".
