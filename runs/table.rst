Runs
====

One row for each run of the layout. WNS and TNS are setup at the slow corner
over all path groups, hold is the worst at the fast corner. Flow figures are
on the flow's own estimates or extraction, sign-off figures are from
``signoff run --only slack,electrical``. Overflow counts gcell edges with more
wires than free tracks in the first global route. Utilization counts cells
and macros over the core, fill left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - first synthesis, 107,132 cells
     - First synthesis of the full RTL
     - synthesis
     - -7.44, estimated
     -
     -
     -
     -
     - 1,675,802 um2 of cells
   * - key island abutting, 153,139 cells
     - Key island split into two columns
     - global route after placement
     -
     -
     -
     - 2,523 edges over capacity
     -
     -
   * - key island abutting, channel 238.14 um
     - Key island split into two columns
     - global route after placement
     -
     -
     -
     - 223 edges over capacity
     -
     -
   * - key island columns 40 um apart
     - Key island split into two columns
     - global route after placement
     -
     -
     -
     - 722 edges over capacity
     -
     -
   * - key island columns 80 um apart
     - Key island split into two columns
     - global route after placement
     - -5.73, ideal clocks
     -
     -
     - 22 edges over capacity
     -
     -
   * - first placement, 107,093 cells
     - First placement of the full RTL
     - place
     - -9.943, ideal clocks
     - -6,023
     - -0.425, ideal clocks
     - 0
     -
     - 60.2%
   * - route-1, 107,368 cells
     - First routed layouts of the full RTL
     - final, GDS and views
     - flow -8.293, sign-off -9.699 (-7.780 in func)
     - flow -4,808
     - flow +0.034, sign-off -0.019
     - 22
     - 0
     - 63.6%
   * - route-2
     - First routed layouts of the full RTL
     - final, GDS and views
     - flow -8.171
     - flow -4,311
     - flow +0.083
     - 0
     - 0
     - 63.1%
   * - route-3
     - First routed layouts of the full RTL
     - final, GDS and views; stopped by overflow at global route, taken on
       by hand
     - flow -8.397, sign-off -9.740 (-7.862 in func)
     - flow -4,122
     - flow +0.094, sign-off +0.012
     - 17
     - 0
     - 62.6%
   * - route-4, 109,532 cells
     - The RTL of the evening through make
     - detailed route, 594 violations; make stopped at global route
       (GRT-0116), taken on by hand
     - flow -7.780 on global routes
     - flow -4,474 on global routes
     - flow +0.050 on global routes
     - 1,616
     - 594
     -
   * - placement of the night, 109,580 cells
     - Key channel kept free of logic
     - global route after placement
     - -1.615, ideal clocks
     - -540.7
     -
     - 341 edges short of free tracks (462 without the stage's shares)
     -
     - 60.0%
   * - channel density held to 35%
     - Key channel kept free of logic
     - global route after placement
     - -6.782, ideal clocks
     -
     -
     - 0
     -
     -
   * - key path held in the channel
     - Key channel kept free of logic
     - global route after placement
     - -2.928, ideal clocks
     -
     -
     - 7,544
     -
     -
   * - capture registers alone in the channel
     - Key channel kept free of logic
     - global route after placement
     - -2.952, ideal clocks
     -
     -
     - 3,291
     -
     -
   * - route-5, channel under a hard blockage
     - Key channel kept free of logic
     - final, GDS and views; sign-off stopped after the netlist checks
     - flow -3.402
     - flow -676.8
     - flow +0.083
     - 0
     - 0
     - 62.9%
   * - route-6, channel under a soft blockage
     - Key channel kept free of logic
     - final, GDS and views; sign-off run whole
     - flow -0.747, sign-off -10.177 (-0.502 in func)
     - flow -135.2, sign-off -672.8 in func
     - flow +0.081, sign-off +0.085
     - 0
     - router 0; sign-off 25 well markers between abutting macros
     - 62.9%
   * - route-7, 96,482 cells, banks 3.36 um apart
     - Route of the reduced TX path
     - final, GDS and views; sign-off run whole (see the record)
     - flow -0.541 on ``clk_core``, -0.653 over all groups (``scan_en``)
     - flow -2,110.4
     - flow +0.023
     - 0
     - router 0
     -
   * - run A, ``scan_en`` held in func
     - Timing closed after routing
     - final, GDS and views
     - flow +0.162 on ``clk_core``; sign-off +0.121
     - flow 0
     - flow +0.087, sign-off +0.082
     - 0
     - router 0; sign-off 13 pins over the slew limit
     - 61.9%
   * - run B, slews held to 1 ns in the layout
     - Timing closed after routing
     - final, GDS and views
     - flow +0.105 (recovery); sign-off recovery -0.153
     - flow 0
     - flow +0.081
     - 0
     - router 0; sign-off 1 pin over the slew limit
     - 63.1%
   * - run C, nets cut at 800 um, tree of buf_4 to buf_16
     - Timing closed after routing
     - final, GDS and views
     - flow +0.179; sign-off -0.214
     - flow 0
     - flow +0.080
     - 0
     - router 0; sign-off 7 pins over the slew limit, 1 over the load limit
     - 63.1%
   * - run D, kit via resistance
     - Timing closed after routing
     - final, GDS and views
     - flow +0.326; sign-off -0.245
     - flow 0
     - flow +0.073
     - 0
     - router 0; sign-off 3 pins over the slew limit
     - 62.7%
   * - run E, corner-scaled wires
     - Timing closed after routing
     - final, GDS and views
     - flow +0.033; sign-off +0.136
     - flow 0
     - flow +0.071, sign-off +0.071
     - 0
     - router 0; sign-off electrical clean; 30 BIST port registers over
       the port skew
     - 62.5%
   * - run F, clock nets on Metal4 and Metal5
     - Timing closed after routing
     - final, GDS and views
     - flow +0.062; sign-off +0.188
     - flow 0
     - flow +0.057, sign-off +0.077
     - 0
     - router 0; sign-off 3 pins over the slew limit, clocks clean
     - 62.6%
   * - sign-off run of the frozen RTL, 96,458 cells
     - Whole sign-off run of the frozen RTL
     - final, GDS and views; sign-off run whole
     - flow +0.104; sign-off +0.185 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.057; sign-off +0.073
     - 0
     - router 0; sign-off DRC 3 of 3, no marker
     - 62.65%
   * - synthesis naming array bits as the RTL check, 95,791 cells
     - Sign-off RTL check: names of the bits of unpacked arrays
     - synthesis; floorplan for the RTL check
     - -1.79, ideal clocks; +0.19 estimated
     - -509.7, ideal clocks
     -
     -
     -
     - 1,602,433 um2 of cells
   * - run I, outline fixed, spare cells, key channel fenced
     - Island gap widened, spare cells and a fixed outline
     - global route, stopped at the gate
     - global route -3.189
     -
     -
     - 0 edges
     -
     -
   * - run J, outline fixed, spare cells
     - Island gap widened, spare cells and a fixed outline
     - detailed route, stopped
     - global route -1.230
     -
     -
     - 0 edges
     -
     -
   * - run K, island gap 140 um
     - Island gap widened, spare cells and a fixed outline
     - final, GDS and views
     - flow +0.136; sign-off +0.362
     - flow 0
     - flow +0.077, sign-off +0.095
     - 0
     - router 0; sign-off electrical and clocks clean
     - 62.7%
   * - run L, clock trees built with the channel walled off
     - Island gap widened, spare cells and a fixed outline
     - final, GDS and views
     - flow +0.081; sign-off +0.274
     - flow 0
     - flow +0.070, sign-off +0.065
     - 0
     - router 0; sign-off electrical and clocks clean
     -
   * - run M, RTL with the RX checked stages, arrays named by bit (``1f66b08``)
     - Whole sign-off run of the final RTL
     - final, GDS and views
     - flow +0.025; sign-off +0.160
     - flow 0
     - flow +0.075, sign-off +0.094
     - 0
     - router 0; sign-off electrical and clocks clean
     - 63.1%
   * - run N, run M with clock nets routed first
     - Whole sign-off run of the final RTL
     - final, GDS and views
     - flow +0.148
     - flow 0
     - flow +0.075
     - 0
     - router 0
     -
   * - whole sign-off run of the final RTL (``41ecde0``), 95,938 cells
     - Whole sign-off run of the final RTL
     - final, GDS and views; sign-off run whole
     - flow +0.025; sign-off +0.160 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.075; sign-off +0.094
     - 0
     - router 0; sign-off DRC 3 of 3, LVS 13 of 13
     - 63.1%
   * - release run of release 1.0 (``7bfc140``), the same layout as the run above
     - Release 1.0
     - final, GDS and views; sign-off run whole
     - flow +0.025; sign-off +0.160 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.075; sign-off +0.094
     - 0
     - router 0; sign-off DRC 3 of 3; LVS not run (extractor stopped, HOME unset), LVS 13 of 13 in the release-bar run
     - 63.1%
   * - GHASH digit of 32 and lead rule (``a2c54ec``), 101,239 cells
     - Engine idle cycles of the sustained phase
     - global route (stopped below -0.5 ns)
     - flow -1.129 (an RX bank address detoured round the key island)
     - flow -1.915
     - flow +0.043
     - 0
     -
     - 61.8% placed
   * - the same with a second repair round at global route (``dec34de``)
     - Engine idle cycles of the sustained phase
     - final, GDS and views
     - flow +0.357 (global route +0.190)
     - flow 0
     - flow +0.058
     - 0
     - router 0
     -
   * - tag hold in the lead rule (``b01b320``), the second round always
     - Engine idle cycles of the sustained phase
     - global route (stopped below -0.5 ns)
     - flow -1.055 (-0.355 after the first round)
     - flow -2.106
     - flow +0.058
     - 0
     -
     -
   * - the same with the second round only below -0.5 ns (``b01b320``, ``76a10f8``)
     - Gated clock groups on one side of the key island
     - final, GDS and views
     - flow +0.140 (global route -0.355)
     - flow 0
     - flow +0.072
     - 0
     - router 0
     -
   * - gated clock groups on one side, three tie cells a spare cluster (``4d32098``)
     - Gated clock groups on one side of the key island
     - final, GDS and views
     - flow +0.093 (global route -0.428)
     - flow 0
     - flow +0.066
     - 0
     - router 0
     - 61.8% placed
   * - release run of release 1.1 (``a6819eb``), the same layout as the run above, 101,685 cells
     - Release 1.1
     - final, GDS and views; sign-off run whole, SIGNOFF PASS
     - flow +0.093; sign-off +0.189 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.066; sign-off +0.085
     - 0
     - router 0; sign-off DRC 3 of 3, LVS 13 of 13
     - 65.0%
   * - ECO 1 on the release 1.1 layout, 16 spare gates wired in, metal only (``4b7613b``)
     - ECO 1: loss timers under a far end that holds fragments back
     - ECO database, GDS and views; sign-off groups run one by one
     - flow +0.093; sign-off +0.189 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.066; sign-off +0.085
     - incremental, 46 nets rerouted
     - router 0; sign-off LVS 13 of 13
     - 65.0%
   * - release run of release 1.2 (``b9488d0``): release 1.1 rebuilt and ECO 1 on it, both configurations signed off
     - Release 1.2
     - final, ECO, GDS and views of both; sign-off runs whole, SIGNOFF PASS for ``shendi_bef`` and ``shendi_bef_eco1``
     - sign-off +0.189 before and after (36 of 36 each)
     - sign-off 0
     - sign-off +0.085 before and after
     - incremental, 46 nets rerouted
     - sign-off DRC 3 of 3, LVS 13 of 13 on both
     - 65.0%
   * - layout of the repaired RTL of ``cf5bec7``, 105,669 cells at synthesis
     - Release 1.3
     - final, GDS and views; sign-off ``--only slack``
     - flow +0.059 (global route +0.113); sign-off +0.122 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.073; sign-off +0.091
     - 0
     - router 0
     - 55.1% at synthesis, 63.0% placed
   * - layout of ``ee16b3a`` (the lead's tag wait on the frames' own sizes)
     - Release 1.3: repairs at the ports
     - global route, stopped below -0.5 ns
     - flow -1.546 at global route (first repair round -0.738)
     - flow -118.97
     - flow +0.029
     - 0
     -
     -
   * - release run of release 1.3 (``d8273d6``), the same layout as the first run above, 134,826 cells placed
     - Release 1.3
     - final, GDS and views; sign-off run whole, SIGNOFF PASS, and release-bar run SIGNOFF PASS; own clock skew check failed (0.401 ns at the slow corner)
     - flow +0.059; sign-off +0.122 (36 of 36)
     - flow 0; sign-off 0
     - flow +0.073; sign-off +0.091
     - 0
     - router 0; sign-off DRC 3 of 3, LVS 13 of 13
     - 65.5%
   * - layout of release 1.3's RTL with the clock balance of the eco stage (``f5a3485``'s flow, project build)
     - Release 1.3.1
     - final, GDS and views; sign-off ``--only slack,clocks``
     - flow +0.027; sign-off +0.087 (slack 36 of 36, clocks 16 of 16)
     - flow 0; sign-off 0
     - flow +0.071; sign-off +0.091
     - 0
     - router 0
     - 55.1% at synthesis, 65.5% repaired
   * - layout of ``ee16b3a`` with the same flow and a third global-route round (own build)
     - Release 1.3.1
     - final, GDS and views; no sign-off run
     - flow -0.250 at global route (rounds -0.738, -1.546, -0.250), -0.591 routed, +0.095 after the eco stage
     - flow 0
     - flow +0.029
     - 0
     - router 0
     - own clock check 0.722 ns off the mean at the slow corner
   * - layout of the per-frame tag wait with ``clk_core`` split in two halves, clock gates placed by their own position (project build)
     - Release 1.3.2
     - eco stage; no sign-off run
     - flow +0.038 at global route, +0.062 after the eco stage
     - flow 0
     - flow +0.072
     - 0
     - router 0
     - own clock 1.297 ns off the mean at the slow corner (a gate moved to its registers across the island)
   * - the same with each clock gate in the half of most of its registers (project build)
     - Release 1.3.2
     - final; sign-off ``--only slack,clocks,electrical``: electrical 18 of 19 (``rst_core_n`` without a port buffer)
     - flow -0.047 at global route, +0.053 after the eco stage
     - flow 0
     - flow +0.077
     - 0
     - router 0
     - own clock 0.164 ns off the mean at the slow corner
   * - release 1.3.2 (``6e8d961``'s flow: the same with the reset port nets kept from repair), project build
     - Release 1.3.2
     - final, GDS and views; sign-off ``--only slack,clocks,electrical``: 36 of 36, 16 of 16, 19 of 19
     - flow +0.076 at global route, +0.091 final; sign-off +0.339
     - flow 0; sign-off 0
     - flow +0.077; sign-off +0.097
     - 0
     - router 0
     - 65.4% of the core; own clock 0.150 ns off the mean at the slow corner
   * - release 1.3.3's RTL with the subtree moves of ``c4abe23`` (the net list mended), project build
     - Release 1.3.3
     - final, GDS and views; own checks
     - flow +0.034 at global route, +0.055 final
     - flow 0
     - flow +0.083
     - 0
     - router 0
     - own clock check failed: 0.386 ns off the mean at the slow corner
   * - release 1.3.3 (``3e60c36``'s flow: late tree buffers sized up first), project build
     - Release 1.3.3
     - final, GDS and views; own checks passed
     - flow +0.034 at global route, +0.071 final
     - flow 0
     - flow +0.056
     - 0
     - router 0
     - 55.1% at synthesis; own clock 0.241 ns off the mean at the slow corner
   * - release 1.3.4's RTL (``ef13aae``) with release 1.3.3's flow, project build
     - Release 1.3.4
     - final, GDS and views; sign-off ``--only slack,electrical``: 36 of 36, 13 of 19
     - flow -0.039 at global route, +0.208 final; sign-off +0.192
     - flow 0; sign-off 0
     - flow +0.086; sign-off +0.093
     - 0
     - router 0
     - 55.2% at synthesis; one net over its load and slew limits (736.9 fF, 3.216 ns)
   * - release 1.3.4 (``0731968``'s flow: drivers of nets over a limit sized up), project build
     - Release 1.3.4
     - final, GDS and views; sign-off ``--only slack,electrical``: 36 of 36, 19 of 19; own checks passed
     - flow -0.039 at global route, +0.208 final; sign-off +0.192
     - flow 0; sign-off 0
     - flow +0.086; sign-off +0.093
     - 0
     - router 0
     - 55.2% at synthesis, 63.0% placed; own clock 0.196 ns off the mean at the slow corner
