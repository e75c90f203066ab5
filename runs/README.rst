====
Runs
====

This table lists every layout run of both levels that decided something. Timing is at SS with 5% OCV and 28 ps
setup uncertainty. Placed figures use ideal clocks and estimated parasitics, routed figures extracted parasitics.
The records beside this file give the failing paths or report lines, the diagnosis and the fix of each group of
runs. runs/signoff.csv holds the figures of the whole sign-off runs, written by their ``--record`` option, which
later runs and releases compare with: B9 (``kvs_bank``), T31 with P4 (``kvs``, T27 until release 1.4), the ECO run E7
(``kvs_eco``), the partition ECO run P4 and E7 with it (``kvs_bank_spares``, ``kvs_eco_spares``) and the grade's.
flat_timing.rst is the flat timing summary per instance of the released layouts P4 and T31, and release.rst
records the release runs S2 to S8. eco_register_map.rst records the
ECO runs E1 to E7, bank_spares.rst the partition ECO runs P1 to P4, and metal_rev3.rst the metal-only runs M1 to
M13 of revision 3, whose sign-off run M13 wrote the rows of ``kvs_rev3``. grade_1150.rst records the runs G1 to
G26 of the 1.15 GHz grade, whose partition sign-off G9 wrote the rows of ``kvs_bank_1150``, and top_relayout.rst
the runs T28 to T32 of the top laid out again with the port mends.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - B1
     - kvs_bank, depth 4
     - placement
     - +48.0
     - 0
     - +13.2
     - not routed
     - not run
     - 139.968 x 93.69 um, 53.0%
     - partition_outline.rst
   * - B2
     - kvs_bank, depth 6
     - placement
     - +96.3
     - 0
     - +20.6
     - not routed
     - not run
     - 139.968 x 98.28 um, 53.1%
     - partition_outline.rst
   * - B3
     - kvs_bank
     - detailed route (failed)
     - 
     - 
     - 
     - 0
     - no route
     - 
     - partition_routing.rst
   * - B4
     - kvs_bank
     - sign-off 1
     - +41.4
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 1,650.7 um2 cells, 54.2%
     - partition_routing.rst
   * - B5
     - kvs_bank
     - routed, slack only
     - +37.7
     - 0
     - +13.7 (FF)
     - 0
     - not run
     - 1,710.9 um2 cells
     - partition_routing.rst
   * - B6
     - kvs_bank
     - sign-off 2 (OPEN)
     - +37.7
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 1,710.9 um2 cells, 54.7%
     - partition_routing.rst
   * - R1
     - kvs
     - placement
     - +56.9
     - 0
     - +30.0
     - 0 (trial global route)
     - not run
     - 601.3 x 257.3 um
     - top_placement.rst
   * - R2
     - kvs
     - placement
     - +53.7
     - 0
     - +34.3
     - 0 (trial global route)
     - not run
     - 601.3 x 245.4 um
     - top_placement.rst
   * - R4
     - kvs
     - placement (trial)
     - +7.4
     - 0
     - +26.9
     - 0 (trial global route)
     - not run
     - 601.3 x 245.4 um
     - top_placement.rst
   * - R6
     - kvs
     - placement
     - +58.3
     - 0
     - +26.8
     - 0 (trial global route)
     - not run
     - 601.3 x 245.4 um
     - top_placement.rst
   * - R7
     - kvs
     - placement
     - +64.6
     - 0
     - +28.6
     - 0 (trial global route)
     - not run
     - 601.344 x 254.610 um
     - top_placement.rst
   * - T1
     - kvs
     - sign-off without DRC (FAIL)
     - -490 (reset input); clocked paths met
     - 
     - +44.3 (SS)
     - 0
     - not run
     - 601.344 x 254.610 um
     - top_routing.rst
   * - T9
     - kvs
     - whole sign-off (FAIL)
     - -497 (reset input); +5.8 clocked
     - 
     - +11.7 (FF)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um, 4,002.7 um2 spine cells
     - top_routing.rst
   * - B7
     - kvs_bank, revised budgets
     - routed (flow)
     - +4.8
     - 0
     - +2.8 (FF)
     - 0
     - 0 router markers
     - 139.968 x 98.28 um
     - budget_revision.rst
   * - B8
     - kvs_bank, revised budgets
     - whole sign-off (PASS)
     - +46.2
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 1,692.1 um2 cells, 54.5%
     - budget_revision.rst
   * - T10
     - kvs on B8
     - detailed route (stopped)
     - -31.3 after the tree
     - -182.6
     - +10.0 (FF)
     - 0
     - 14 router markers
     - 601.344 x 254.610 um
     - top_trunk.rst
   * - T11
     - kvs on B8 (trial)
     - routed (flow)
     - +15.8
     - 0
     - +6.3 (FF)
     - 0
     - 0 router markers
     - 601.344 x 254.610 um
     - top_trunk.rst
   * - T12
     - kvs on B8
     - whole sign-off (every check but two stale pending rows)
     - +16.2
     - 0
     - +22.9 (FF)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um, 4,206.5 um2 spine cells
     - top_trunk.rst
   * - S1
     - both levels, make signoff from a clean checkout of 5a27907
     - whole sign-off of both levels (PASS) and the own scripts (PASS)
     - +46.2 partition, +16.2 top
     - 0
     - +12.6 partition, +22.9 top (FF)
     - 0
     - 0 beyond stock markers
     - as B8 and T12
     - flat_timing.rst
   * - T13
     - kvs on B8, budget view, write registers moved with their repeaters
     - detailed route (stopped)
     - -42.3 placed, -90.5 after the tree (budget view)
     - -1330.9
     - +10.0 (FF)
     - 0
     - not run
     - 601.344 x 254.610 um
     - spine_budgets.rst
   * - T14
     - kvs on B8, write registers moved with one inverter
     - routed (flow)
     - +5.9
     - 0
     - +10.6 (FF)
     - 0
     - 0 router markers
     - 601.344 x 254.610 um
     - spine_budgets.rst, reset_crossing.rst
   * - T15
     - kvs on B8, partition slack from the flat timer, scan ports by partition
     - routed (flow), sign-off slack check (FAIL)
     - +17.6 flow, -21.6 sign-off
     - 
     - +28.1 (FF)
     - 0
     - 0 router markers
     - 601.344 x 254.610 um
     - spine_budgets.rst
   * - T16
     - kvs on B8, wires read before the constraints
     - routed (flow)
     - -10.6
     - -43.5
     - +15.3 (FF)
     - 0
     - 0 router markers
     - 601.344 x 254.610 um
     - spine_budgets.rst
   * - T17
     - kvs on B8, clock columns balanced
     - routed (flow), flat timing (PASS)
     - +7.4
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers
     - 601.344 x 254.610 um
     - spine_budgets.rst
   * - S2
     - both levels, make signoff from a clean checkout of a0eed2f
     - whole sign-off of both levels (PASS), own scripts (level checks FAIL on 16 scan port sides)
     - +46.2 partition, +52.0 top
     - 0
     - +12.6 partition, +9.7 top (FF)
     - 0
     - 0 beyond stock markers
     - as B8 and T17
     - release.rst
   * - S3
     - both levels, make signoff of 092597a on the build folder of S2
     - whole sign-off of both levels and own scripts (PASS), make handoff, --release at both levels (PASS)
     - +46.2 partition, +52.0 top
     - 0
     - +12.6 partition, +9.7 top (FF)
     - 0
     - 0 beyond stock markers
     - as B8 and T17
     - release.rst
   * - S4
     - both levels, release 1.0: make signoff from a clean checkout of 092597a and an empty build folder
     - whole sign-off of both levels and own scripts (PASS), make handoff, --release at both levels (PASS)
     - +46.2 partition, +52.0 top
     - 0
     - +12.6 partition, +9.7 top (FF)
     - 0
     - 0 beyond stock markers
     - as B8 and T17
     - release.rst
   * - T18
     - kvs on B8, placement of T17: trunk nets routed first
     - routed (flow, trial)
     - +23.2
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers
     - as T17
     - clock_columns.rst
   * - T19
     - kvs on B8, placement of T17: trunk on a rule of twice the width
     - routed (flow, trial)
     - -30.2
     - not read
     - +12.4 (FF)
     - 0
     - 0 router markers
     - as T17
     - clock_columns.rst
   * - T20
     - kvs on B8, placement of T17: trunk in the middle of the row
     - routed (flow, trial)
     - +31.5
     - 0
     - +28.5 (FF)
     - 0
     - 0 router markers
     - as T17
     - clock_columns.rst
   * - T21
     - T20 with the hold budget views and the column balance on the global routes
     - routed (flow, trial, budget views)
     - +23.4
     - 0
     - +28.1 (FF)
     - 0
     - 0 router markers
     - as T17
     - clock_columns.rst
   * - T22
     - T21 with the balance buffers sized
     - routed (flow, trial, budget views)
     - -24.2
     - not read
     - +28.3 (FF)
     - 0
     - 0 router markers
     - as T17
     - clock_columns.rst
   * - T23
     - T22 with repair on the global routes
     - global route (trial, stopped)
     - -31.2
     - -123.8
     - +10.1 (FF)
     - 0
     - not routed
     - as T17
     - clock_columns.rst
   * - B9
     - kvs_bank, wires read before the constraints behind the tree
     - whole sign-off (PASS, --record)
     - +29.4
     - 0
     - +14.5 (FF)
     - 0
     - 0 beyond stock markers
     - 139.968 x 98.28 um, 1,660.4 um2 cells
     - clock_columns.rst
   * - T24
     - kvs on B9, rebuilt from synthesis: trunk in the middle of the row, columns balanced on the global routes,
       hold budget views
     - routed (flow), flat timing (PASS), sign-off stopped after electrical FAIL
     - +17.6
     - 0
     - +27.8 (FF)
     - 0
     - not run
     - 601.344 x 254.610 um
     - clock_columns.rst
   * - T25
     - T24 with a buffer at the ``test_mode`` pin
     - routed (flow), final timing at SS -3.0 ps on one port path
     - -3.0
     - -3.0
     - +23.4 (FF)
     - 0
     - not run
     - 601.344 x 254.610 um
     - clock_columns.rst
   * - T26
     - T25 with the constraints read again on the extracted wires before the routed repair
     - routed (flow), flat timing (PASS), sign-off stopped
     - +16.3
     - 0
     - +28.3 (FF)
     - 0
     - not run
     - 601.344 x 254.610 um
     - clock_columns.rst
   * - T27
     - kvs on B9: T26 with the ``test_mode`` buffer inserted in the route stage, on the placement of T24
     - whole sign-off (PASS, --record), flat timing (PASS)
     - +24.9
     - 0
     - +23.4 (FF)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um
     - clock_columns.rst
   * - S5
     - both levels, release 1.1: make signoff from a clean checkout of 068104f and an empty build folder
     - whole sign-off of both levels and own scripts (PASS), make handoff, --release at both levels (PASS)
     - +29.4 partition, +24.9 top
     - 0
     - +14.5 partition, +23.4 top (FF)
     - 0
     - 0 beyond stock markers
     - as B9 and T27
     - release.rst
   * - E1
     - kvs_eco on T27: first edit and route of revision 2
     - route of the changed nets (failed, DRT-0073)
     - 
     - 
     - 
     - 0
     - no route
     - 601.344 x 254.610 um
     - eco_register_map.rst
   * - E2
     - kvs_eco: new cells kept off the start's M1 and M2 wires
     - final timing (from DEF, without the platform's layer values)
     - -169.7
     - -169.7
     - +63.4 (SS)
     - 0
     - 0
     - as E1
     - eco_register_map.rst
   * - E3
     - kvs_eco: gates at the centre of their loads, layer values set again
     - final timing
     - -52.8
     - -52.8
     - +27.5 (FF)
     - 0
     - 0
     - as E1
     - eco_register_map.rst
   * - E4, E5
     - kvs_eco: wide repair margin; strong buffers without hold, long wires on M5-M7
     - edit (E4, stopped); final timing (E5)
     - -140.3
     - -140.3
     - +27.5 (FF)
     - 0
     - 0
     - as E1
     - eco_register_map.rst
   * - E6
     - kvs_eco: BUFx6f held on the long wires, routed on M4-M7
     - whole sign-off (PASS), spacing check (failed, 9 nets)
     - +23.9
     - 0
     - +22.9 (FF)
     - 0
     - 0 beyond stock markers
     - as E1
     - eco_register_map.rst
   * - E7
     - kvs_eco: changed nets too close to a clock net routed again with a spacing rule
     - whole sign-off (PASS, --record), own scripts and flat timing (PASS)
     - +23.6
     - 0
     - +23.2 (FF)
     - 0
     - 0 beyond stock markers
     - as E1
     - eco_register_map.rst
   * - P1
     - kvs_bank: spare ECO on B9, four clusters of 36 cells
     - ECO stage and comparison with B9 (PASS); whole sign-off stopped when the layout was rebuilt
     - +20.0
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - as B9
     - bank_spares.rst
   * - P2
     - kvs_bank: four clusters of 60 cells, sized from four patches
     - ECO stage and comparison with B9 (PASS)
     - +20.0
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - as B9
     - bank_spares.rst
   * - P3
     - kvs_bank: five clusters of 50 cells, one in the middle of the band
     - edit (stopped, a spare within 4 um of an SRAM)
     - 
     - 
     - 
     - 
     - 
     - as B9
     - bank_spares.rst
   * - P4
     - kvs_bank: clearances of the SRAMs and port buffers blocked during placement
     - ECO stage and comparison with B9 (PASS once input arcs replaced port slacks), whole sign-off of
       kvs_bank_spares and kvs_eco_spares (PASS, --record), own scripts and flat timing (PASS)
     - +29.9
     - 0
     - +14.5 (FF)
     - 0
     - 0 beyond stock markers
     - as B9, 1,687.7 um2 cells
     - bank_spares.rst
   * - M1
     - kvs_rev3: revision 3 in metal only on E7, nearest spare of the gate's own type, five gates in cluster 2
     - connections, route of the changed nets: six nets too close to a clock net after four rounds
     - not timed
     - not timed
     - not timed
     - 0
     - not checked
     - as E7, no cell added or moved
     - metal_rev3.rst
   * - M2
     - kvs_rev3: stand-ins of other types, the change in clusters 0 and 1
     - edit, route, flow timing
     - -136.0
     - -588.5
     - +19.0 (FF)
     - 0
     - not checked
     - as E7
     - metal_rev3.rst
   * - M5
     - kvs_rev3: complements of E7 nets as inverters, taps on nets of little slack (make)
     - stage, whole sign-off (FAIL: slew at 29 pins, pwdata[6] unbuffered)
     - +25.1
     - 0
     - +19.0 (FF)
     - 0
     - 0 beyond stock markers
     - as E7
     - metal_rev3.rst
   * - M12
     - kvs_rev3: routed trials tapping the nets over the slew limit
     - stage, sign-off stopped on equiv (a scan link buffer moved)
     - +9.5 flow
     - 0
     - +18.0 flow (FF)
     - 0
     - not checked
     - as E7
     - metal_rev3.rst
   * - M13
     - kvs_rev3: new flops chained only at direct scan links
     - stage, whole sign-off of kvs_rev3 (PASS, --record), scan shift (PASS)
     - +21.9
     - 0
     - +23.0 (FF)
     - 0
     - 0 beyond stock markers
     - as E7, no cell added, removed, resized or moved
     - metal_rev3.rst
   * - S6
     - release 1.2: make signoff from a clean checkout of 5769b1e and an empty build folder
     - whole sign-off of kvs_bank, kvs and kvs_eco and own scripts on both tops (PASS), make handoff, --release
       on all three (PASS)
     - +29.4 partition, +24.9 top, +23.6 ECO
     - 0
     - +14.5 partition, +23.4 top, +23.2 ECO (FF)
     - 0
     - 0 beyond stock markers
     - as B9, T27 and E7
     - release.rst
   * - S7
     - release 1.3: make signoff from a clean checkout of e0119cc and an empty build folder
     - whole sign-off of the five configurations and own scripts on the three pairs (PASS), make handoff,
       --release on all five (PASS)
     - +29.4 partition, +24.9 top, +23.6 ECO, +29.9 spared partition, +23.6 E7 with it
     - 0
     - +14.5 partitions, +23.4 top, +23.2 ECO and E7 with P4 (FF)
     - 0
     - 0 beyond stock markers
     - as B9, T27, E7 and P4
     - release.rst
   * - S8
     - release 1.4: make signoff from a clean checkout of f39ccca and an empty build folder
     - whole sign-off of the six configurations and own scripts on the four pairs (PASS), make handoff,
       --release on all six (PASS)
     - +29.4 partition, +24.9 top, +23.6 ECO, +29.9 spared partition, +23.6 E7 with it, +21.9 M13
     - 0
     - +14.5 partitions, +23.4 top, +23.2 ECO and E7 with P4, +23.0 M13 (FF)
     - 0
     - 0 beyond stock markers
     - as B9, T27, E7, P4 and M13
     - release.rst
   * - G1
     - kvs_bank_1150, starting budgets
     - whole sign-off (PASS but record)
     - +14.7 (sign-off)
     - 0
     - +12.5 (FF, sign-off)
     - 0
     - 0
     - 139.968 x 98.28 um
     - grade_1150.rst
   * - G7
     - kvs_bank_1150, named reference register
     - whole sign-off (FAIL: sdc)
     - +15.8
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 139.968 x 98.28 um
     - grade_1150.rst
   * - G9
     - kvs_bank_1150, revised budgets
     - whole sign-off (PASS)
     - +18.3 (sign-off)
     - 0
     - +15.6 (FF, sign-off)
     - 0
     - 0 beyond stock markers
     - 139.968 x 98.28 um, 54.9%
     - grade_1150.rst
   * - G3
     - kvs_1150, trunk capacity cut to global route
     - global route
     - -199.0
     - 
     - 
     - 0
     - not routed
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G8
     - kvs_1150 with G8's partition
     - whole sign-off (FAIL: electrical)
     - +33.3 (sign-off)
     - 0
     - +23.0 (FF, sign-off)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G9
     - kvs_1150 with G9's partition
     - whole sign-off (FAIL: slack, electrical)
     - -4.9 (sign-off)
     - -19.3
     - +18.1 (FF)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G21
     - kvs_1150, hold trim and driver sizing
     - whole sign-off (PASS), own checks (FAIL: level checks, pins 1 nm off)
     - +15.1 (sign-off)
     - 0
     - +18.1 (FF, sign-off)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G22
     - kvs_1150, T27's pin shapes exactly
     - final timing
     - -47.7
     - -6,324
     - +10.8 (FF)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - T28
     - kvs on B9: revision 3 folded into the RTL, no mends, no spine spares
     - final timing
     - +18.5
     - 0
     - +28.6 (FF)
     - 0
     - 0
     - 601.344 x 254.610 um
     - top_relayout.rst
   * - T29
     - kvs on B9: mends (first version of the APB flop), spine spares placed with the layout
     - final timing
     - +31.7
     - 0
     - +29.5 (FF)
     - 0
     - 0
     - 601.344 x 254.610 um
     - top_relayout.rst
   * - T30
     - kvs with P4: the mends as committed
     - whole sign-off (FAIL: electrical, 36 scan enable pins at up to 408 ps; record)
     - +21.5 (sign-off)
     - 0
     - +25.9 (FF, sign-off)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um
     - top_relayout.rst
   * - T31
     - kvs with P4: scan enable nets split on the global routes
     - whole sign-off (PASS), own scripts (PASS); 891 of 922 pins away from T27's
     - +24.1 (sign-off)
     - 0
     - +25.4 (FF, sign-off)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um
     - top_relayout.rst
   * - T32
     - kvs with P4: T27's pins from the released pin table
     - whole sign-off (PASS, --record)
     - +22.7 (sign-off)
     - 0
     - +27.8 (FF, sign-off)
     - 0
     - 0 beyond stock markers
     - 601.344 x 254.610 um
     - top_relayout.rst
   * - G25
     - kvs_1150 with G9: the mends, scan enable nets split on the global routes
     - whole sign-off (FAIL: electrical, 79 pins over the slew limit at SS)
     - +28.7 (flow)
     - 0
     - +14.2 (FF, flow)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G27
     - kvs_1150: long nets split and slow drivers buffered on the routed wires
     - final timing
     - -80.1 (flow, routed stage)
     - 
     - +18.0 (FF)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
   * - G28
     - kvs_1150: long nets split on the routed wires (the flow as committed)
     - final timing; sign-off in the release run
     - +28.6 (flow)
     - 0
     - +14.4 (FF, flow)
     - 0
     - 0
     - 601.344 x 254.61 um
     - grade_1150.rst
