Run table
=========

Placement figures are at SS with 5% OCV and ideal clocks. Overflow is the
global router's. DRC is not counted before routing.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - r04
     - gce_slot
     - c4ee6d6
     - global and detailed placement
     - -48.7
     - -1,288
     - -8.2
     - not run
     - not run
     - 126.144 x 103.68 um, 84.5% placed
   * - r05
     - gce_top
     - c4ee6d6
     - placement, global route
     - -229.5
     - -7,056
     - -8.1
     - 0
     - not run
     - 556.416 x 276.48 um
   * - r06
     - gce_slot
     - 0611cdf
     - global and detailed placement
     - +16.6
     - 0
     - -8.2
     - not run
     - not run
     - 146.88 x 129.6 um, 56.2% starting, 56.6% placed
   * - r07
     - gce_top
     - b6bf808
     - placement
     - -94.2
     - -1,032
     - -7.9
     - 821 gcells (flow scripts 3ad435f)
     - not run
     - 639.36 x 328.32 um, 76.3% with slots
   * - r08
     - gce_slot
     - 303edc9 (flow 67496a6)
     - clock tree, global route and repair
     - +8.2
     - 0
     - +2.0 (FF)
     - 0
     - not run
     - 146.88 x 129.6 um, 63.1% after repair
   * - r09
     - gce_slot
     - 303edc9 (flow 67496a6)
     - detailed route, GDS, sign-off
     - +1.6 (SS, extracted)
     - 0
     - -1.3 (FF)
     - 0
     - 0 (router and kit deck); 18 pin-to-strap shorts
     - 146.88 x 129.6 um, 63.1%
   * - r10
     - gce_top
     - 303edc9 (flow 639ccf4)
     - clock tree and repair; global route not finished
     - -164.2
     - -1,738
     - -37.0 (FF)
     - not finished
     - not run
     - 639.36 x 328.32 um, 77.3% with slots
   * - r11
     - gce_top
     - 303edc9 (flow 7a22a69)
     - probe on the r09 slot views: placement, clock tree, global route and repair; spine 60.48 um
     - -134.0
     - -4,623
     - +2.3 (FF)
     - 0
     - not run
     - 639.36 x 336.96 um, 75.2% with slots after the tree
   * - r12
     - gce_slot
     - 303edc9 (flow 6346819)
     - routed, GDS, whole sign-off run
     - -14.5
     - -20.1
     - +1.3 (FF)
     - 0
     - 0 (router and kit deck)
     - 146.88 x 129.6 um, 63.9%
   * - r13
     - gce_top
     - 303edc9 (flow 7a22a69, route 2fe28ed)
     - placement, clock tree, global route and repair; detailed route not finished
     - -141.8
     - -31,398
     - -11.1 (estimate)
     - 0
     - not finished
     - 639.36 x 336.96 um, 75.5% with slots
   * - r14
     - gce_slot
     - ce15c54 (flow 8f04354)
     - routed, GDS, whole sign-off run
     - +14.5
     - 0
     - +0.2 (FF)
     - 0
     - 0 (router and kit deck)
     - 146.88 x 129.6 um, 63.4% after the global route
   * - r16
     - gce_top
     - 92c12b5 scratch checkout on the r12 slot (top flow 7a22a69, route 2fe28ed)
     - routed, GDS, whole sign-off run, flat timing
     - -190.1
     - -50,390
     - -13.6 (FF); -35.5 flat
     - 0
     - 0 (router); kit deck see record r16
     - 639.36 x 336.96 um, 75.5% with slots
   * - r17
     - gce_slot
     - ce15c54 (flow 1eb8bfe)
     - routed from the tree, GDS, whole sign-off run
     - +15.8
     - 0
     - -5.3 (FF)
     - 0
     - 0 (router and kit deck)
     - 146.88 x 129.6 um
   * - r19
     - gce_top
     - a48ab4d (flow 3a70716), on the r17 slot
     - placement, clock tree, global route and repair
     - -101.8
     - -929.6
     - -3.7 (estimate)
     - 0
     - not routed
     - 639.36 x 336.96 um, 75.41% with slots
   * - r20
     - gce_slot
     - ce15c54 (flow 45c04e6)
     - hold ECO on r17, routed again, GDS, whole sign-off run: SIGNOFF PASS
     - +5.2
     - 0
     - +1.2 (SS), +5.2 (FF)
     - 0
     - 0 (router and kit deck)
     - 146.88 x 129.6 um, 63.4%
   * - r21
     - gce_top
     - a48ab4d (flow bac638f), on the r20 slot
     - placement, clock tree, global route and repair
     - -184.1
     - -7,433
     - -3.4 (estimate)
     - 0
     - not routed
     - 639.36 x 336.96 um, 75.44% with slots
   * - r22
     - gce_top
     - a48ab4d (flow 9ed8905), on the r20 slot
     - detailed route, threshold-voltage ECO, GDS, sign-off (22 checks pass)
     - -161.7
     - -1,159
     - -19.1 (FF)
     - 0
     - 0 (router and kit deck)
     - 639.36 x 336.96 um, 75.4% with slots
   * - r23 (run A)
     - gce_top
     - 42b33ee (flow a4fe5cd, tree 6e82e71), on the r20 slot with its views written again
     - global route, stopped unconverged after 85 min
     - -93.9 (tree)
     - -950 (tree)
     - +10.0 (tree, SS)
     - not converged
     - not routed
     - 639.36 x 336.96 um, 76.7% with slots after the tree
   * - r23 (run B)
     - gce_top
     - 6a04d09, as run A
     - tree; global route stopped
     - -47.7 (tree)
     - -284 (tree)
     - -15.0 (tree, SS)
     - not read
     - not routed
     - 639.36 x 336.96 um, 76.7% with slots after the tree
   * - r23 (run D)
     - gce_top
     - c78a7cc, as run A
     - tree; global route stopped after 56 min without a result
     - -53.1 (tree; placement -82.7)
     - -1,605 (tree)
     - -13.6 (tree, SS)
     - not read
     - not routed
     - 639.36 x 336.96 um
   * - r23 (run E)
     - gce_top
     - c78a7cc, port bands cccc827
     - tree; global route stopped after 94 min without a result (r29)
     - -24.7 (tree; placement -134.7)
     - -78 (tree)
     - +10.0 (tree)
     - trial route 166,793 gcells (r29)
     - not routed
     - 639.36 x 336.96 um, 76.9% with slots after the tree
   * - r29 (run F)
     - gce_top
     - as run E, top placement density 0.35 with routability mode (not adopted)
     - placement
     - -348.1 (placement)
     - -4,451 (placement)
     - +10.6 (placement)
     - trial route 109,719 gcells
     - not routed
     - 639.36 x 336.96 um
   * - r29 (run G)
     - gce_top
     - as run F, gather middle slices' band
     - tree; global route stopped after 45 min without a result
     - -64.2 (tree; placement -22.5)
     - -2,070 (tree)
     - +10.0 (tree)
     - trial route 79,681 gcells
     - not routed
     - 639.36 x 336.96 um, 76.9% with slots after the tree
   * - r29 (run H)
     - gce_top
     - c78a7cc, flow fdd7c22 (middle slices' band, common placement)
     - tree; global route stopped after 90 min without a result
     - -30.7 (tree; placement +21.4)
     - -256 (tree)
     - +7.7 (tree)
     - trial route 41,886 gcells
     - not routed
     - 639.36 x 336.96 um, 76.9% with slots after the tree
   * - r30 (run H)
     - gce_top
     - run H's tree database, clock nets' non-default rules cleared, the global route stage's first call alone (a probe)
     - global route, first call: 30 min 16 s
     - not timed
     - not timed
     - not timed
     - total 64,490 (M6 43,311)
     - not routed
     - 639.36 x 336.96 um
   * - r30 (run J)
     - gce_top
     - a second, inverted payload copy of the decoder heads for the west columns (not adopted)
     - placement
     - -61.3 (placement)
     - -200 (placement)
     - +10.6 (placement)
     - trial route total 69,173
     - not routed
     - 639.36 x 336.96 um
   * - r30 (run L)
     - gce_top
     - 8d09f86; scoreboard, requests and mapping in a band east of the centre (not adopted)
     - placement; tree stopped (ODB-0359)
     - -52.9 (placement)
     - -333 (placement)
     - +10.6 (placement)
     - trial route total 150,995
     - not routed
     - 639.36 x 336.96 um
   * - r30 (run M)
     - gce_top
     - a payload copy per west slot column (not adopted)
     - tree
     - -68.8 (tree; placement -3.7)
     - -2,864 (tree)
     - +6.7 (tree)
     - trial route total 87,298
     - not routed
     - 639.36 x 336.96 um, 87,831 cells after the tree
   * - r30 (run N)
     - gce_top
     - as run M, the heads 60 um east of the centre (not adopted)
     - tree
     - -65.7 (tree; placement -20.8)
     - -819 (tree)
     - +10.0 (tree)
     - trial route total 86,757
     - not routed
     - 639.36 x 336.96 um, 86,868 cells after the tree
   * - r30 (run K2)
     - gce_top
     - 8d09f86, flow 7dcb29a (port enables in the port bands, tree without non-default rules)
     - global route, first call (34 min 30 s); repair stopped
     - -18.8 (tree; placement -46.6)
     - -69 (tree)
     - -2.5 (tree)
     - trial route total 35,366; global route total 58,324, 10,087 markers
     - not routed
     - 639.36 x 336.96 um, 76.85% with slots after the tree
   * - r30 (run Q)
     - gce_top
     - 8d09f86, flow 1f2b740 (the scoreboard between the east columns, the middle slices in the fourth column)
     - global route, first call (48 min 55 s); repair stopped
     - -106.7 (tree; placement -80.2)
     - -7,311 (tree)
     - -3.9 (tree)
     - trial route total 14,177; global route total 27,261
     - not routed
     - 639.36 x 336.96 um, 76.92% with slots after the tree
   * - r30 (run R)
     - gce_top
     - 1a8508d (reverted in c752623), flow 1f2b740
     - placement
     - -152.3 (placement)
     - -8,176 (placement)
     - +10.6 (placement)
     - not run
     - not routed
     - 639.36 x 336.96 um
   * - r30 (run S)
     - gce_top
     - as run Q, the requests in the scoreboard's band (not committed)
     - tree; trial route stopped (GRT-0229)
     - -73.2 (tree; placement -83.3)
     - -1,961 (tree)
     - -99.7 (tree)
     - not measured
     - not routed
     - 639.36 x 336.96 um, 84,134 cells after the tree
   * - r31 (run T)
     - gce_top
     - 8d09f86, flow of this record (the decoder heads' payload beside the west registers, no scoreboard band)
     - global route, first call (32 min); repair stopped (its estimate's clock, see run X)
     - -48.7 (tree; placement -23.3; global-route estimate -256.4)
     - -1,209 (tree)
     - -7.1 (tree; global-route estimate -188.5)
     - trial route total 1,720; global route total 2,578
     - not routed
     - 639.36 x 336.96 um, 76.81% with slots after the tree
   * - r31 (run U)
     - gce_top
     - 8d09f86, run T with the scoreboard's band of run Q (not committed)
     - placement and trial route
     - -96.0 (placement)
     - -28,988 (placement)
     - +10.6 (placement)
     - trial route total 8,383
     - not routed
     - 639.36 x 336.96 um
   * - r31 (run V)
     - gce_top
     - run T with each landing buffer's registered copy of the select and the first beat a cycle later (not committed: release loop of five cycles)
     - placement; tree stopped
     - -88.1 (placement)
     - -824 (placement)
     - +10.6 (placement)
     - trial route total 3,294
     - not routed
     - 639.36 x 336.96 um
   * - r31 (run W)
     - gce_top
     - 1a8508d (not committed), flow of run T
     - tree; global-route probe
     - -37.2 (tree; global-route probe -512.9)
     - -640 (tree)
     - +1.5 (tree; global-route probe -193.1)
     - trial route total 5,496
     - not routed
     - 639.36 x 336.96 um, 76,186 cells after the tree
   * - r31 (run X)
     - gce_top
     - 8d09f86, flow 94cf54d (run T's placement, clock repeaters)
     - global route, first call; repair stopped
     - -17.2 (tree; global-route estimate -251.0)
     - -98 (tree; global-route estimate -98,917)
     - -14.0 (tree; global-route estimate -128.7)
     - global route total 2,544
     - not routed
     - 639.36 x 336.96 um, 80,596 cells after the tree
   * - r31 (run Y)
     - gce_top
     - run X with the requests and the mapping in the centre's band (not committed)
     - tree; global-route probe
     - -54.5 (tree; global-route probe -296.9)
     - -1,015 (tree; global-route probe -95,322)
     - +10.0 (tree; global-route probe -107.4)
     - trial route total 2,661
     - not routed
     - 639.36 x 336.96 um, 80,646 cells after the tree
   * - r32 (run A)
     - gce_top
     - 8d09f86, run X's tree, the top's global-route stage with the clock from M4 (not committed)
     - global route, first call; stopped in the balance
     - -251.0 (global-route estimate)
     - -98,917 (global-route estimate)
     - -128.7 (global-route estimate)
     - global route total 2,544
     - not routed
     - 639.36 x 336.96 um, 80,596 cells after the tree
   * - r32 (run B)
     - gce_top
     - 8d09f86, run X's tree, the top's global-route stage with the clock from M5 (commit of record r32)
     - global route, balance, setup repair, hold repair
     - -240.2 (first call), -258.8 (balanced), -143.8 (after the setup repair)
     - -105,750 (first call); end-point TNS -49,534 after the setup repair
     - -96.3 (first call), -92.9 (balanced), -81.8 (hold repair's start)
     - global route total 2,767
     - not routed
     - 639.36 x 336.96 um
   * - r32 (run C)
     - gce_top
     - run B's flow with a placement density target of 0.45 (not committed)
     - placement, tree
     - -99.9 (placement), -126.0 (tree)
     - -865 (placement), -1,205 (tree)
     - +10.6 (placement), -100.4 (tree)
     - not run
     - not routed
     - 639.36 x 336.96 um, 81,251 cells after the tree
   * - r33 (run D)
     - gce_top
     - 8d09f86, run X's tree, the flow of record r32
     - global route, balance, setup repair; hold repair stopped after 90 minutes without progress
     - -143.8 (after the setup repair, as run B)
     - end-point TNS -49,534 after the setup repair
     - -81.8 (hold repair's start)
     - global route total 2,767
     - not routed
     - 639.36 x 336.96 um
   * - r33 (run E)
     - gce_top
     - 8d09f86, run X's tree, the global-route stage with its hold repair in a session of its own (commit of record r33)
     - global route, balance, setup repair; hold repair, incremental route and fill in a second session (1 h 24 min for the stage)
     - -240.2 (first call), -258.8 (balanced), -143.8 (after the setup repair), -157.5 (end of the stage)
     - -36,692 (end of the stage)
     - -96.3 (first call), -17.6 (after the hold repair), -19.7 (end of the stage)
     - global route total 2,767 (first call, 1,738 markers); no marker after the incremental route
     - not routed
     - 639.36 x 336.96 um
   * - r34 (run G)
     - gce_top
     - 8d09f86, run X's tree, the global-route stage of record r33 with the tree's 5,255 hold cells removed first (not committed; the commit of record r34 drops the tree stage's hold repair instead)
     - global route, balance, setup repair; hold repair, incremental route and fill (2 h 3 min on 1 thread)
     - -272.5 (first call), -71.1 (after the setup repair), -84.0 (end of the stage)
     - -19,132 (end of the stage)
     - -172.7 (first call), -40.1 (after the hold repair), -40.0 (end of the stage)
     - global route total 2,554 (first call)
     - not routed
     - 639.36 x 336.96 um, 83,432 cells, 76.97%
   * - r35
     - gce_top
     - 8d09f86 with register stages along the spine (crossbar and gather, 7,257 flops more; not adopted, kept out of the main line), the flow of record r34
     - synthesis, placement, tree, first call of the global route
     - -121.9 (placement), -83.9 (tree), -315.8 (first global route)
     - -6,052 (placement), -1,116 (tree), -317,285 (first global route)
     - +10.6 (placement), -151.4 (tree, no hold repair), -380.8 (first global route)
     - global route total 40,505, 10,014 markers (first call)
     - not routed
     - 639.36 x 336.96 um, 76,897 cells at synthesis, 95,255 after the tree, 78.57%
   * - r36 (run V1)
     - gce_top
     - 8d09f86 (RTL), spine 69.12 um from the south margin with the south row placed through the database, off the tracks (fe310e7), the tree stage without hold repair (record r34)
     - synthesis to the end of the global-route stage (2 h 6 min; the stage 1 h 33 min on 8 threads); detailed route stopped at pin access (DRT-0073)
     - -85.1 (placement), -41.7 (tree), -295.4 (first global route), -81.4 (after the setup repair), -83.6 (end of the stage)
     - -3,486 (placement), -1,185 (tree), -4,274 (end of the stage)
     - -145.8 (tree, no hold repair), -288.2 (first global route), -62.1 (end of the stage)
     - trial route total 180 (M4 67.4%, M6 59.8% at the worst cuts); global route total 347, 130 markers (first call); no marker after the incremental route
     - not routed
     - 639.36 x 336.96 um, 83,858 cells, 76.99%
   * - r36 (run V2)
     - gce_top
     - 8d09f86 (RTL), the floorplan of daab7a0 (south row by place_macro, moved down one step)
     - floorplan to the end of the global-route stage; detailed route started
     - -46.8 (placement), -31.2 (tree), -290.8 (first global route), -141.0 (after the setup repair), -141.9 (end of the stage)
     - -186 (placement), -348 (tree), -61,444 (end of the stage)
     - -116.5 (tree), -213.9 (first global route), -12.3 (end of the stage)
     - global route total 287, 95 markers (first call); no marker after the incremental route
     - not routed
     - 639.36 x 336.96 um, 85,074 cells, 77.04%
   * - r37 (run V4)
     - gce_top
     - 8d09f86 (RTL), the floorplan of record r36's run V2, the pixel slices off clock gates and the clock gates grouped in pairs within 20 um (7ca6d33, not adopted)
     - synthesis to the end of the global-route stage
     - -99.5 (placement), -35.2 (tree), -262.1 (first global route), -171.9 (after the setup repair), -148.0 (end of the stage)
     - -5,154 (placement), -591 (tree), -138,658 (first global route), -55,313 (end of the stage)
     - -77.5 (tree), -122.0 (first global route), -17.0 (end of the stage)
     - global route total 473, 149 markers (first call); no marker after the incremental route
     - not routed
     - 639.36 x 336.96 um, 62,379 cells at synthesis, 83,652 at the end of the stage, 76.98%
   * - r38
     - gce_slot
     - ee90e97 (slot RTL and netlist of record r20), the flow of daab7a0, from an empty build folder
     - synthesis to GDS (3 h 0 min on 8 threads), hold ECO on 40 register inputs and its detailed route
     - +10.0 (end of the global-route stage)
     - 0 (end of the global-route stage)
     - -3.0 (end of the global-route stage)
     - not read
     - detailed route 14,544 to 0; ECO route 14,719 to 0
     - 146.88 x 129.6 um, 56.46% placed, 54,945 cells at the final stage
   * - r38
     - gce_top
     - cb76272 (4-bit image numbers and the held-number open rule), the flow of daab7a0, the slot of this record
     - synthesis to the global-route stage
     - -48.9 (placement), -125.4 (tree), -246.0 (first global route), -255.5 (balanced)
     - -118 (placement), -3,444 (tree), -78,034 (first global route)
     - +10.6 (placement), -245.6 (tree), -221.6 (first global route)
     - global route total 381 (first call)
     - not routed
     - 639.36 x 336.96 um, 60,578 cells at synthesis, 76,458 after the tree, 76.64%
   * - r39
     - gce_top
     - run S: 0361f44 (netlist of cb76272), the flow of daab7a0, the slot of record r38
     - detailed route (1 h 29 min on 6 threads), setup ECO by threshold voltage (5,547 cells to SLVT), final, GDS; sign-off
     - -240.4 (end of the global-route stage), -217.2 (routed, sign-off's parasitics), -201.0 (after the ECO; sign-off)
     - -14,663 (end of the global-route stage), -4,891 (after the ECO; sign-off)
     - -9.2 (end of the global-route stage), -10.5 at FF (sign-off)
     - no marker after the incremental route
     - detailed route 43,779 to 0; sign-off DRC 0 on 436 sampled windows, LVS passes
     - 639.36 x 336.96 um, 86,118 cells, 77.1%
   * - r39
     - gce_top
     - run G: f4d4f48 (clock gates' steps ahead of their clock pins), run S's netlist and placement
     - tree to GDS by make: tree, global route, detailed route (1 h 30 min on 6 threads), setup ECO by threshold voltage (5,602 cells to SLVT), final, GDS
     - -70.0 (tree), -290.8 (first global route), -254.1 (balanced, steps moved), -126.9 (end of the stage), -145.8 (routed, sign-off's parasitics), -111.9 (after the ECO)
     - -2,778 (tree), -104,442 (first global route), -23,694 (end of the stage), -2,732 (after the ECO)
     - -245.0 (tree), -227.9 (first global route), -20.5 (end of the stage), -4.3 at SS and -11.9 at FF (after the ECO)
     - no marker after the incremental route
     - detailed route 41,118 to 0; no sign-off DRC run
     - 639.36 x 336.96 um, 83,397 cells at the end of the global-route stage, 76.99%
   * - r40
     - gce_slot
     - 846536a (slot RTL and netlist of record r20), the flow of daab7a0, from an empty build folder on a new machine
     - synthesis to GDS (2 h 47 min on 8 threads), hold ECO on 40 register inputs and its detailed route; sign-off
     - +10.0 (end of the global-route stage), +5.2 (sign-off)
     - 0 (end of the global-route stage)
     - -3.0 (end of the global-route stage), +1.2 (sign-off)
     - not read
     - detailed route 14,544 to 0; ECO route 14,719 to 0; sign-off DRC passes
     - 146.88 x 129.6 um, 42,017 cells at synthesis
   * - r40
     - gce_top
     - 846536a, the flow of f4d4f48, the slot of this record, from an empty build folder
     - synthesis to the global-route stage (2 h 0 min on 6 threads after the slot); detailed route started, not finished
     - -48.9 (placement), -70.0 (tree), -290.8 (first global route), -254.1 (balanced, steps moved), -126.9 (end of the stage)
     - -118 (placement), -2,778 (tree), -23,694 (end of the stage)
     - +10.6 (placement), -245.0 (tree), -20.5 (end of the stage)
     - no marker after the incremental route
     - not routed
     - 639.36 x 336.96 um, 83,397 cells at the end of the global-route stage, 76.99%
   * - r42
     - gce_top
     - 846536a (RTL of 0361f44), the flow of f4d4f48, the global-route stage of record r40
     - detailed route (1 h 36 min on 6 threads), setup ECO by threshold voltage (5,602 cells to SLVT), final, GDS; sign-off (SIGNOFF OPEN, 25 passed)
     - -145.8 (routed, sign-off's parasitics), -111.9 (after the ECO), -111.9 (sign-off)
     - -56,047 (routed), -2,732 (after the ECO), -2,630 (sign-off)
     - -4.3 at SS and -11.9 at FF (after the ECO); -17.9 at FF (sign-off)
     - no marker after the incremental route (record r40)
     - detailed route 41,118 to 0; sign-off DRC passes
     - 639.36 x 336.96 um, 83,397 cells, 77.0%
   * - r43
     - gce_top
     - run H1: 846536a with the pixel slices off clock gates and gate pairs of 7ca6d33, on the flow of f4d4f48 (experiment branch; the routed gate-step move by hand)
     - synthesis to the end of the global-route stage (6 threads)
     - -35.1 (tree), -230.8 (first global route), -86.9 (after setup repair), -94.6 (end of the stage)
     - -612 (tree), -173,699 (first global route), -24,017 (end of the stage)
     - -112.4 (tree), -225.4 (first global route), -86.3 (end of the stage; hold repair stopped after 23 buffers)
     - 96 markers at the first global route; none after the incremental route
     - not routed
     - 639.36 x 336.96 um, 84,675 cells at the end of the global-route stage, 77.02%
   * - r44
     - gce_slot
     - 6c7abcf (slot RTL and netlist of record r20), the flow of daab7a0, from an empty build folder on a new machine
     - synthesis to GDS and views (3 h 14 min on 8 threads), hold ECO on 40 register inputs and its detailed route; sign-off (SIGNOFF PASS, 29 passed)
     - +5.2 (sign-off)
     - 0 (sign-off)
     - +1.2 (sign-off)
     - not read
     - detailed route 14,544 to 0; ECO route 14,719 to 0; sign-off DRC passes
     - 146.88 x 129.6 um, 42,017 cells at synthesis
   * - r44
     - gce_top
     - 6c7abcf (RTL of 846536a, the flow of f4d4f48 with the clock ECO stage after the detailed route), the slot of this record, from an empty build folder
     - synthesis to the end of the global-route stage (2 h 8 min on 6 threads after the slot's views); detailed route started on 14 threads, not finished
     - -48.9 (placement), -70.0 (tree), -290.8 (first global route), -254.1 (balanced, steps moved), -126.9 (end of the stage)
     - -118 (placement), -2,778 (tree), -104,442 (first global route), -23,694 (end of the stage)
     - +10.6 (placement), -245.0 (tree), -20.5 (end of the stage)
     - not read
     - not routed
     - 639.36 x 336.96 um, 83,397 cells at the end of the global-route stage, 76.99%
   * - r45
     - gce_slot
     - c0aa45d (slot RTL and netlist of record r20), the flow of daab7a0, from an empty build folder on a new machine
     - synthesis to GDS and views (4 h 41 min on 8 threads), hold ECO on 40 register inputs and its detailed route; sign-off (SIGNOFF PASS, 29 passed); the clock ECO's round 1 on a scratch copy of the routed slot (window 20 ps, hold margin 30 ps): route on the routed wires stopped with DRT-1231; route from the guides started, not finished
     - +5.2 (sign-off)
     - 0 (sign-off)
     - +1.2 (sign-off)
     - not read
     - detailed route 14,544 to 0; ECO route 14,719 to 0; sign-off DRC passes
     - 146.88 x 129.6 um, 42,017 cells at synthesis
   * - r46
     - gce_slot
     - bc580e6 (slot RTL and netlist of record r20), from an empty build folder on a new machine
     - synthesis to detailed route (2 h 19 min on 13 threads), views from the detailed route; the clock ECO's two rounds on a scratch copy of the routed slot with the stage's settings: nothing to move, both databases written; with window 20 ps and hold margin 30 ps: round 1's route from the guides stopped in its first optimization iteration to free threads
     - +10.0 (global route)
     - 0
     - -3.0 (global route)
     - not read
     - detailed route 14,544 to 0
     - 146.88 x 129.6 um, 42,017 cells at synthesis
   * - r46
     - gce_top
     - 0198deb (RTL of 846536a), on the slot's views from its detailed route
     - floorplan, placement and tree stage, with the port-leaf split and, on the same placement, with the tree stage of bc580e6; the global-route stage of both stopped with GRT-0267 after the gate steps were lifted; first global route WNS -291.2 ps with the split, -378.9 ps without
     - -111.2 (tree stage, both)
     - -23,018.6
     - -255.9
     - 176 markers (175 without the split)
     - not run
     - 639.36 x 336.96 um, 76.63% after the tree stage
