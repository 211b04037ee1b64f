Runs
====

One row for each flow run that decided something, all with ``LANES`` = 2. Slack is
in ps, setup at SS and hold at FF, with placement parasitics; before the clock tree
the clocks are ideal. Each run has a record
of its own in this folder (``first-full-pass.rst`` and the others).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
   * - first-placement
     - placement repair
     - 116,796
     - 28,992
     - -185.0
     - -247,086
     - -9.7
     - not routed
     - not routed
   * - test-mode-held
     - placement repair
     - 116,805
     - 28,998
     - -52.3
     - -16,533
     - -10.1
     - not routed
     - not routed
   * - test-mode-held, banded chains
     - placement repair
     - 116,801
     - 28,998
     - -56.1
     - -22,294
     - -12.0
     - not routed
     - not routed
   * - legalization (plain placement, commit 2b2d09c)
     - global placement, not repaired
     - 113,319
     - 28,296
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
   * - first-full-pass, electrical repair (commit 1ad73d9)
     - placement repair, scan enable tree
     - 119,176
     - 29,675
     - -1,065.3
     - -1,142,333
     - -7.8
     - not routed
     - not routed
   * - first-full-pass, setup repair at SS alone
     - setup repair
     - 119,437
     - 29,717
     - -41.6
     - -5,451
     - not read (SS alone)
     - not routed
     - not routed
   * - first-full-pass, clock trees
     - clock trees, hold repair
     - 132,308
     - 31,002
     - -359.8
     - -105,426
     - 0.0
     - not routed
     - not routed
   * - first-full-pass, global route
     - global route, stopped in its overflow iterations
     - 132,308
     - 31,002
     - not read
     - not read
     - not read
     - overflow after the first pass, figure not read
     - not routed
   * - second-full-pass, setup repair at SS alone (commit f49b2ce)
     - setup repair
     - 119,035
     - 29,787
     - -38.8
     - -2,884
     - not read (SS alone)
     - not routed
     - not routed
   * - second-full-pass, clock trees and setup repair at SS
     - clock trees
     - 123,304
     - 30,444
     - -19.1
     - -141
     - not read (SS alone)
     - not routed
     - not routed
   * - second-full-pass, hold repair
     - hold repair
     - 132,290
     - 31,099
     - -18.6
     - -83
     - 0.0
     - not routed
     - not routed
   * - second-full-pass, global route (global-route parasitics)
     - global route
     - 132,290
     - 31,099
     - -100.5
     - -25,474
     - -19.8
     - 0
     - not routed
   * - second-full-pass, detailed route (two iterations), fill, extraction
     - GDS
     - 132,290
     - 31,099
     - -151.0
     - -104,003
     - -24.6
     - 0
     - 12,872 router violations
   * - third-full-pass, hold repair (one ``make -k signoff`` from a clean clone
       of commit 4c73ede)
     - hold repair
     - 134,286
     - 31,203
     - -87.9
     - -1,155
     - 0.0
     - not routed
     - not routed
   * - third-full-pass, global route (global-route parasitics)
     - global route
     - 134,286
     - 31,203
     - -218.8
     - -67,909
     - -29.9
     - 0
     - not routed
   * - third-full-pass, detailed route (three iterations), fill, extraction
     - GDS
     - 134,286
     - 31,203
     - -259.9
     - -154,909
     - -29.1
     - 0
     - 12,556 router violations
   * - parasitics-correlation, placement parasitics with the wire RC of commit
       49f9b0e on the routed database of third-full-pass (SS alone)
     - estimates only, no stage run
     - 134,286
     - 31,203
     - -164.7
     - -60,440
     - not read (SS alone)
     - not routed again
     - not routed again
   * - tall-band-route, hold repair (tall middle band, balanced clock tree,
       commit 53e8174 with 93ff7ee)
     - hold repair
     - 128,705
     - 30,603
     - -42.3
     - -646
     - 0.0
     - not routed
     - not routed
   * - tall-band-route, global route (global-route parasitics)
     - global route
     - 128,705
     - 30,603
     - -155.6
     - -48,359
     - -21.7
     - 0
     - not routed
   * - tall-band-route, detailed route (three iterations), route ECO, fill,
       extraction
     - GDS
     - 128,705
     - 30,603
     - -223.7
     - -18,667
     - -28.6
     - 0
     - 5,629 router violations
   * - pin-access-route, hold repair (AO221x1, AO221x2 and AO32x1 kept out,
       hold on the trial route with a port margin, commit 2056ae5)
     - hold repair
     - 136,053
     - 31,194
     - -81.9
     - -9,956
     - 0.0
     - not routed
     - not routed
   * - pin-access-route, global route (global-route parasitics)
     - global route
     - 136,053
     - 31,194
     - -107.6
     - -19,408
     - -8.7
     - 0
     - not routed
   * - pin-access-route, detailed route (eight iterations), route ECO, fill,
       extraction
     - GDS
     - 136,053
     - 31,194
     - 0.0
     - 0
     - -13.2
     - 0
     - 0 router violations
   * - route-balance, hold repair (balance on the trial route, SRAM gate
       buffers, slew margin, scan-link hold margin)
     - hold repair
     - 136,299
     - 31,243
     - -106.6
     - -10,649
     - 0.0
     - not routed
     - not routed
   * - route-balance, global route with hold repair (global-route parasitics)
     - global route
     - 136,642
     - 31,268
     - -157.2
     - -18,379
     - 0.0
     - 0
     - not routed
   * - route-balance, detailed route (six iterations), route ECO on the
       router's wiring, fill, extraction
     - GDS
     - 136,642
     - 31,268
     - -3.0
     - -5
     - -1.5
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - lone-sink-route, global route with hold repair (lone register moved to
       a leaf, commit 9e41613)
     - global route
     - 135,564
     - 31,193
     - -77.7
     - -12,736
     - 0.0
     - 0
     - not routed
   * - lone-sink-route, detailed route (eight iterations), route ECO, fill,
       extraction; release 1.0
     - GDS
     - 135,564
     - 31,193
     - 0.0
     - 0
     - 0.0
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - capacitance-margin, global route with hold repair (capacitance repaired
       20% under the limit in the hold stage, commit f8a9723)
     - global route
     - 136,557
     - 31,261
     - -99.0
     - -16,407
     - 0.0
     - 0
     - not routed
   * - capacitance-margin, detailed route (seven iterations), route ECO, fill,
       extraction
     - GDS
     - 136,557
     - 31,261
     - 0.0
     - 0
     - 0.5
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - tt-hold-route-eco, capacitance-margin's detailed route through the route
       ECO with TT loaded beside SS and FF (commit b9c9f21)
     - GDS
     - 136,557
     - 31,261
     - 0.0
     - 0
     - 0.7 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - release-1.1, global route with hold repair (full pass of commit 65ecaf7
       on a new machine, every stage afresh)
     - global route
     - 136,733
     - 31,275
     - -68.8
     - -12,793
     - 0.0
     - 0
     - not routed
   * - release-1.1, detailed route (seven iterations), route ECO with SS, TT
       and FF, fill, extraction
     - GDS
     - 136,733
     - 31,275
     - 0.0
     - 0
     - 0.8 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - spare-margin, global route with hold repair (full pass of commit 3c2103e,
       pulled to 646943d before the hold stage: spare cells, 16 ps hold margin)
     - global route
     - 144,442
     - 31,864
     - -182.2
     - -87,768
     - 0.0 (+15.4 on the route after repair)
     - 0
     - not routed
   * - spare-margin, detailed route, route ECO, fill, extraction
     - GDS and sign-off (SIGNOFF FAIL: setup)
     - 144,442
     - 31,864
     - -100.1
     - 
     - 7.9 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - timing-driven-place, global route (full pass of commit c432b6e's flow
       with timing-driven placement, RTL of a8d75fa)
     - global route
     - 143,816
     - 31,809
     - -50.1
     - -6,005
     - 0.0 (+16.0 on the route after repair)
     - 0
     - not routed
   * - timing-driven-place, detailed route, route ECO, fill, extraction
     - GDS and sign-off (SIGNOFF FAIL: setup, port skew)
     - 143,816
     - 31,809
     - -22.6
     - -412
     - 7.0 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - replicated-selects, global route (full pass of commit d103ba3, the current
       RTL with the fill select and the receive queue head replicated)
     - global route
     - 145,981
     - 32,109
     - -77.2
     - -7,551
     - 0.0 (after the stage's repair)
     - 0
     - not routed
   * - replicated-selects, detailed route, route ECO of d103ba3, fill, extraction
     - GDS and sign-off (SIGNOFF FAIL: setup open, stale port-skew rows)
     - 145,981
     - 32,109
     - -11.1
     - -67
     - 11.9 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
   * - replicated-selects, route ECO of 1b52627 (16 paths per endpoint), fill,
       extraction
     - GDS and sign-off (SIGNOFF OPEN: setup at SS pending)
     - 145,981
     - 32,109
     - -4.0
     - -10
     - 11.9 (worst of SS, TT and FF)
     - 0
     - 0 router violations; the kit's deck clean at sign-off
