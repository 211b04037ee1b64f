Third full pass
===============

The first pass built by ``make`` from a clean checkout: a fresh clone of
commit 4c73ede (RTL of commit 9ac57ef, the flow with the scan enable net names
of commit 436e345) into an empty build folder, with

::

   make -k signoff THREADS=8 ROUTE_THREADS=12 ROUTE_END_ITERATION=2

so the detailed router ran three iterations (0 to 2). Once the GDS was
written the command was restarted with ``-j 5`` (see below). It began at
20:45 and ended at 02:21, 5.6 hours. Every figure below
comes from this run's logs and reports unless a probe is named.

Synthesis, floorplan and placement
----------------------------------

::

   vt_mix synth: 119847 cells, LVT 22.4%, RVT 77.6%, SLVT 0.0%
   floorplan: cells 16720 um2, macros 11958 um2, core 204.336 x 265.680 um
   scan: 17757 flops swapped, 4 synchronizer first stages kept
   scan: chain 0 clk 2524; ... chain 6 clk 2525; chain 7 hclk 88
   scan: scan enable of 17757 flops buffered by 610 leaves and 55 branches
   [INFO RSZ-0038] Inserted 5430 buffers in 1999 nets.

The reset path of commit 9ac57ef adds 57 um2 of cells, which widens the core
from the 203.904 um recorded at RTL freeze to 204.336 um (54,288 um2); the
die follows. Stage times on 8 threads: synthesis 4.8 minutes, floorplan 4.0,
placement 6.6, electrical repair 12.3, setup repair 29.2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Area (um2)
     - Cells
     - SLVT
   * - electrical repair (``3_resize``)
     - -823.5
     - -548.2
     - -8.2
     - 29,726
     - 119,133
     - 0.1%
   * - setup repair (``3_setup``)
     - -12.7
     - -0.37
     - not loaded
     - 29,757
     - 119,325
     - 2.3%
   * - clock trees (``4_cts``)
     - -21.4
     - -0.36
     - not loaded
     - 30,427
     - 123,646
     - 3.8%
   * - hold repair (``4_hold``)
     - -87.9
     - -1.15
     - 0.0
     - 31,203
     - 134,286
     - 3.5%
   * - global route (``5_1_grt``)
     - -218.8
     - -67.9
     - -29.9
     - 31,203
     - 134,286
     - 3.5%

Setup repair ended 26 ps better than in run second-full-pass (-38.8 ps), but
hold repair cost more: 10,640 buffers for 3,895 endpoints (second-full-pass
6,380 for 4,349), and setup fell from -21.4 to -87.9 ps. The worst path after
hold repair runs from ``bcast_in[205]`` to ``u_bcast.stage1_q[205]`` through
twelve hold buffers: the input's minimum delay is 0 from the mean clock
arrival, and the broadcast stage's clock arrives 53 ps after that mean at SS
(516.8 against 463.4 ps), so hold repair delays the input by a chain that
setup then pays for. The same lateness of port registers is what the
sign-off ``clocks`` check measures as port skew.

Clock trees
-----------

::

   clock: 10 SRAM clock inputs taken off before the tree
   clock: g_bank\[0\].u_port.u_sram.u_macro joins delaynet_6_clk, 91.2 ps ahead of 246 port registers
   clock: g_bank\[7\].u_port.u_sram.u_macro joins delaynet_8_clk, 80.0 ps ahead of 246 port registers
   clock: u_value_table.u_macro joins clknet_2_2_0_clk_regs, 137.3 ps ahead of 93 port registers

Every SRAM joined the tree between 80.0 and 137.3 ps ahead of its port
registers at SS, against the 80 ps target.

Global routing
--------------

Global routing took 7.4 minutes and left no overflow:

::

   M2             1122029        376679           33.57%             0 /  0 /  0
   M3             1570502        640115           40.76%             0 /  0 /  0
   Total          8127815       1899749           23.37%             0 /  0 /  0

With parasitics from the global routes, setup reads -218.8 ps (TNS -67.9 ns)
at SS, the worst endpoints the halo's east update registers
(``east_upd[163]`` and others), and hold -29.9 ps at FF on scan inputs of
the bank ports. Detailed routing started from here although setup was not
nearly met, so that the pass reaches GDS and a sign-off run.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 51653.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   3333      0    763      0    326      0     35      0     18      0      3
   Metal Spacing      181      0   1300      0   2773      0    437      0    102      0    243      0     28
   Short                0      2   4475    204   1515     24    595     39    304      0     81      4     41
   eolKeepOut           0      0  18327      0   2540      0   1611      0    159      0     45      0     22
   [INFO DRT-0267] cpu time = 08:05:58, elapsed time = 00:43:36, memory = 43201.04 (MB), peak = 44953.48 (MB)

The three iterations took 132.7 minutes on 12 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 51,653
     - 43.6
   * - 1
     - 14,492
     - 51.7
   * - 2
     - 12,556
     - 37.3

The router's memory peaked at 47.8 GB in iteration 1 (45.0 GB in iteration
0), more than the 47 GB machine holds: the swap file took the rest, and a
global-route probe started beside it had to be stopped. Nothing else of size
can run beside the router on this block. The last iteration left, among
others, 4,749 end-of-line keep-outs and 873 shorts on M2 and 1,118 spacing
violations on M3:

::

   [INFO DRT-0199]   Number of violations = 12556.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    249      0    146      0     10      0      8      0
   EOL                  0   1042      0    263      0    156      0     32      0      9      0      1
   Metal Spacing       62    311      0   1118      0    164      0     23      0    120      0     12
   Short                0    873     32    473      5    280      5     43      4     41      0      7
   eolKeepOut           0   4749      0    817      0    870      0    150      0     56      0      4

As in run second-full-pass, they gather in the middle band: 8,678 of the
12,556 (69%) lie between x 60 and 200 um and y 100 and 160 um, 2,579 of them
in the 20 um square at (100, 120).

Fill, extraction and GDS
------------------------

The finishing stage took 7.3 minutes and the GDS 32 seconds. Its report, with
parasitics extracted from the routed database:

::

   stage 6_final
   setup_SS wns -259.9 tns -154909.2
   hold_SS wns -26.6 tns -561.6
   hold_FF wns -29.1 tns -2291.0
   Design area 31203 um^2 57% utilization.
   vt_mix final: 134286 cells, LVT 21.4%, RVT 75.1%, SLVT 3.5%

When the GDS was written, the ``make`` was stopped while the first clock
report ran and started again as ``make -k -j 5 signoff`` with the same
variables, so that the project's scripts and the sign-off command ran side
by side. Every stage read as up to date and none was built again.

The project's own scripts
-------------------------

All ran on this run's final database and netlist and passed:

::

   xcheck: PASS four-state reset check
   xcheck: PASS the check caught the fault of tests/cases/xcheck_unreset.patch
   scan_chains: PASS 8 chains hold all 17757 SDFH flops
   SCAN PASS 8 chains shift their pattern after exactly their length
   scan_shift: PASS scan shift of build/gse/6_final.v
   check_floorplan: core 204.34 x 265.68 um, utilization 57.5%
   check_floorplan: PASS
   clock SS clk: 17682 registers, insertion 345.9 to 555.5 ps, skew 209.5 ps
   clock SS hclk: 89 registers, insertion 78.6 to 85.9 ps, skew 7.3 ps
   clock SS: PASS
   clock FF clk: 17682 registers, insertion 165.4 to 354.0 ps, skew 188.5 ps
   clock FF hclk: 89 registers, insertion 45.9 to 52.2 ps, skew 6.3 ps
   clock FF: PASS

The SRAM clock offsets with extracted parasitics are 47.0 to 138.1 ps at SS
and 44.6 to 97.4 ps at FF (bank 5 the smallest at both), all above the 30 ps
that the plan asks at FF. The Vt-mix script ran after every stage; SLVT
peaked at 3.8% of cells after the clock trees and ends at 3.5%.

The sign-off command
--------------------

``signoff run signoff/gse.toml -j 8``, as ``make signoff`` calls it, took
89 minutes beside the scripts above and ended::

   SIGNOFF FAIL gse (not signed off): 14 passed; failed: gatesim, equiv, power, parasitics, record; open: rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels

Its figures: core 54,288 um2, die 56,337 um2, 19,007 um2 of standard cells,
1.10 m of wire, 130.85 mW on the workload. The clone lies outside the
working copy, so the lock was not compared there (N/A); on the working copy
``signoff run --only lock`` passes. The clone's ``signoff/gse.toml`` and
``signoff/pending`` are those of commit 4c73ede, so the rows of run
second-full-pass were still listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on this run
   * - size, placement, grid, macros, corners, design, bench, coverage,
       mutants, sdc, constrained, exceptions, goals, faults
     - pass
   * - equiv, gatesim, power, parasitics
     - pass; each failed only on its stale pending row (the final netlist is
       now readable)
   * - structure, crossings
     - fail with commit 4c73ede's entries (16 unread inputs and 84 crossings
       unlisted); with commit 545e993's entries both pass on this netlist
       (``--only structure,crossings``, 99 s and 168 s)
   * - rtl
     - 112 of 17,953 registers differ, all in ``u_spread`` lane 0, with
       ``c_carry_save[0][79]`` and four anonymous netlist registers unpaired:
       the register naming fault of synthesis (see the probes below), mended
       by commit b6d1d81 for the next run
   * - slack
     - setup at SS -259.9 ps, 1,771 of 36,783 endpoints, worst
       ``g_bank[3].u_port.c_high[43]`` to ``u_halo.u_tx.slot_data[251]``; hold
       at FF -29.1 ps, 266 endpoints, on scan inputs of the bank ports (the
       worst from ``east_upd[234]``); the same holds in shift
   * - electrical
     - slew over 0.32 ns on 1,857 pins at SS (worst 0.840 ns); four scan ports
       meet logic without a buffer (``scan_in[3]``, ``[4]``, ``[7]``,
       ``scan_out[0]``)
   * - clocks
     - port skew 94.3 ps at SS (limit 50 ps), 292 of 1,134 port registers
       over, the latest ``u_ctrl.cycle_count_q[5]`` at 521.0 ps against a mean
       of 426.7 ps; clock pin slew 121.8 ps at TT on 2 pins of
       ``u_bcast.stage1_q`` (limit 60 ps)
   * - ir
     - VDD 4.22% (29.6 mV) at ``clkbuf_4_6_0_clk_regs`` (133.9, 119.6), VSS
       3.19% (22.3 mV) at (139.2, 150.7), both in the middle band
   * - drc
     - 18 of 21 rules fail on 114 of 567 windows (M4.S.2 119 markers, M4.S.1
       112, M4.AUX.3 76, M5.S.2 20, M6.AUX.3 18 and more), most between x 99
       and 127 um and y 120 and 135 um
   * - lvs
     - 428 shorts, VDD to VSS among them
   * - routing
     - 36 of 40 items fail: the route's own violations (end-of-line keep-outs
       4,749 on M2 and 817 on M3, cut spacing 249 on V3 and 146 on V4, cut
       shorts 32 on V2 and more)
   * - record
     - fails: ``runs/signoff.csv`` holds run second-full-pass's figures, and
       this run was not made with ``--record`` (setup slack -0.260 ns against
       -0.151 recorded; power not recorded before)
   * - frozen, rebuilt, antenna, levels
     - not applicable (nothing frozen, no rebuilt view, no antenna rules in
       the kit, one level)

Against run second-full-pass, the readable netlist turned equiv, gatesim,
power and parasitics into passes; setup, port skew and the VDD drop are
worse, and the LVS shorts fell from 552 to 428.

Probes beside the run
---------------------

Where the router's violations are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 12,872 violations that run second-full-pass's two-iteration route left
(``5_2_route_drc.rpt``) were counted in 10 um bins, beside the cell area of
each bin in its hold-repaired placement (``4_hold.odb``). They gather in the
middle band (y 120 to 150 um) from x 70 to 170 um and in the two bank-port
channels below and above it: 690 in the worst bin, against at most 47 in any
bin of the west column. The cell density there is 57 to 74%, about what the
west column carries (55 to 66%) with few violations, so density alone does not
explain them. The band carries the lane buses and every bank port's fan-out,
and its bins hold bank-port logic. The north and south bands, 30 um each, hold
only the two broadcast stages (95 um2 of cells each) and are almost empty
east of x 100 um (0 to 10% of each bin).

Routability-driven global placement was tried on this run's floorplan with
conservative route estimates (adjustments 0.5 on M2 down to 0.2 on M7). At
its first routability iteration the estimate read 3.27 weighted congestion
and asked for 127% more cell area; with only 3,975 um2 of filler space at
density 0.62 the target density would have been 1.15, so the placer reverted
to its uninflated placement. It was stopped there: the placement is the plain
one.

Register names after synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rtl check of run second-full-pass (on its renamed netlist) found 112
registers of ``u_spread`` lane 0 whose next states differed, with one RTL
register (``c_carry_save[0][79]``) and four netlist registers unpaired. The
Yosys log of a synthesis probe gave the cause::

   gse.u_spread.c_carry_save: removing const-0 lane 0
   gse.u_spread.c_digits: removing const-0 lane 24
   gse.u_spread.c_digits: removing const-0 lane 26

Yosys had taken both register arrays as memories, dropped their constant bit
lanes and mapped the rest to flops numbered over the narrower word, so that
the flop named ``c_digits[0][24]`` held RTL bit 25, and so on; the check
paired flops by name. The four anonymous flops were case tables of
``u_halo`` turned into ROMs, with their output registers folded into the read
ports. Commit b6d1d81 maps arrays and tables to flops and logic before any
optimisation and folds no register into a read port. Two probes, each a
synthesis of the current RTL and the sign-off ``rtl`` check alone on the
synthesized netlist (written into a database without placement):

* arrays mapped first, tables still folded: 10 registers differ, all in
  ``u_halo`` and all through the four anonymous flops (1,007 s);
* both (commit b6d1d81): every register proved, 19 of 55,286 compare points
  resting on 20,000 random cycles; the only failure left was the pending row
  that had become stale (934 s). Cell area 27,077 um2 against 27,121 um2.

A taller middle band
~~~~~~~~~~~~~~~~~~~~

From the first finding, the floorplan was changed so that the north and south
bands keep the plan's 14 um (15.12 um on the grid) and the middle band takes
the rest, 67.2 um in place of 32.6 um. A copy of the flow with only that
change ran from this run's synthesized netlist through hold repair (3 threads,
beside this run). Figures, the change against this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tall middle band
     - This run
   * - setup repair, WNS at SS
     - -32.7 ps (TNS -1.5 ns)
     - -12.7 ps (TNS -0.37 ns)
   * - clock trees, WNS at SS
     - -33.5 ps
     - -21.4 ps
   * - hold repair, setup WNS at SS
     - -36.7 ps
     - -87.9 ps
   * - hold repair, hold WNS at FF
     - -49.0 ps (the repair stopped: "Unable to repair all hold checks within
       margin")
     - 0.0 ps

Global routing of both hold-repaired placements with tighter layer
adjustments than the flow's (0.5 on M2, 0.45 on M3, 0.3 on M4 and M5, 0.2 on
M6 and M7; ``-congestion_iterations 5``) left 412 overflows in 359 places on
this run's placement, 355 of them horizontal and most between x 100 and 140 um
and y 80 and 180 um, the field's west end, and one overflow on the tall
middle band's, which finished in about a minute. Commit e6fffbb takes the
change into the flow. Its detailed route was not run: the router needs the
whole machine, which this run held.

Next
----

* Route the tall middle band (commit e6fffbb) with the register names kept
  (commit b6d1d81), and judge its router iterations against this run's
  51,653, 14,492 and 12,556.
* Balance the port registers' clock arrivals: the late ones (the broadcast
  stages, ``u_ctrl``) both miss the port skew and draw hold chains onto the
  input paths, which then cost setup.
* Repair setup, slew and hold on routed parasitics, as an ECO stage on the
  routed database.
* Strengthen the supply of the middle band, where both rails now drop most.
* Find why four scan ports meet logic without a buffer.
