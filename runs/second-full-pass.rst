Second full pass
================

The second run past placement, on the RTL of commit f49b2ce (clock gate enables
registered beside the gates, and a gate of its own for each bank SRAM) with the
flow of commit 0b32f2b. Its stages ran through ``make`` in order.

Routing probes
--------------

Before this run, global routing was tried without extra iterations on run
first-full-pass's clock-tree database. The first pass took 23 seconds and
overflowed:

::

   M2             1122982        364763           32.48%             9 /  1 / 2894
   M4             1177343        233296           19.82%             7 /  1 / 5860
   M6              962834        179912           18.69%             9 /  0 / 13570
   Total          7076785       1865712           26.36%            28 / 19 / 22705

Nearly all of it was horizontal and lay within 40 um of the macro field's west
edge, the worst at the middle band's mouth, where both tables stood. The
tables now flank the band (commit 768a871). A probe on the new placement
still overflowed on M6 (10,617 of 14,756), and with M6 not derated it kept
6,790. Many of the overflowing cells had no horizontal capacity at all: each
M5 to M8 stack was as tall as its 1.6 um M8 strap, so the stacks closed every
M6 track under the straps, 59% of them, and over the banks M6 is the only
horizontal layer. With two rows of cuts in each stack (commit 466479e) the
same probe read:

::

   M2             1119976        313967           28.03%             4 /  0 / 97
   M4             1313060        196701           14.98%             4 /  0 / 86
   M6             1522415        217828           14.31%             4 /  0 / 63
   Total          8423420       1761851           20.92%            13 /  0 / 247

.. list-table::
   :header-rows: 1

   * - Probe (global route, no extra iterations)
     - Overflow
     - On M6
   * - first-full-pass clock trees, tables at mid-height, 0.25 on every layer
     - 22,705
     - 13,570
   * - placement of commit 768a871, tables beside the band, 0.25 on every layer
     - 14,756
     - 10,617
   * - same, M6 and M7 not derated
     - 7,132
     - 6,790
   * - same, two rows of cuts in each M5 to M8 stack
     - 247
     - 63

Synthesis, floorplan and placement
----------------------------------

::

   vt_mix synth: 119237 cells, LVT 23.2%, RVT 76.8%, SLVT 0.0%
   floorplan: cells 16663 um2, macros 11958 um2, core 203.904 x 265.680 um
   scan: 17757 flops swapped, 4 synchronizer first stages kept
   scan: chain 0 clk 2524; ... chain 6 clk 2525; chain 7 hclk 88
   scan: scan enable of 17757 flops buffered by 614 leaves and 55 branches
   [INFO RSZ-0038] Inserted 5624 buffers in 2078 nets.

The enable flops that commit f49b2ce adds (one a gate, 19 in all) survive
synthesis as separate cells. Setup repair at SS alone took 21 minutes and
ended at -38.8 ps (TNS -2.9 ns), against -41.6 ps (TNS -5.5 ns) in run
first-full-pass.

Clock trees
-----------

The SRAM walk joined every bank SRAM's gate to a net of the free-running
tree, most of them one to three levels above the port gates' nets, and the
tables to the register tree:

::

   clock: g_bank\[0\].u_port.u_sram.u_macro joins clknet_1_0__leaf_clk, 117.0 ps ahead of 246 port registers
   clock: g_bank\[4\].u_port.u_sram.u_macro joins delaynet_7_clk, 80.3 ps ahead of 246 port registers
   clock: u_value_table.u_macro joins clknet_1_1_0_clk_regs, 166.8 ps ahead of 93 port registers

Setup repair after the tree, at SS alone, took about 8 minutes and ended at
-19.1 ps (TNS -0.14 ns). The clock gates' enables, which missed by 359.8 ps
in run first-full-pass, no longer appear among the worst endpoints. Hold
repair then added 6,380 buffers for 4,349 endpoints and met hold at FF with
setup at -18.6 ps. ``scripts/clock_report.tcl`` on the hold-repaired
database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - ``hclk`` insertion (ps)
     - SRAM offsets (ps)
   * - SS
     - 348.2 to 553.2
     - 205.0
     - 104.5 to 110.6
     - 53.1 to 166.3
   * - FF
     - 185.9 to 329.9
     - 144.0
     - 60.4 to 65.1
     - 43.3 to 88.8

Every SRAM is at least 30 ps ahead of its port registers at FF, so the
report passes. Hold repair and legalization moved the offsets from the values
that the walk read (bank 6 went from 88.1 to 53.1 ps at SS). The skew grew
from 134.5 ps (first-full-pass) to 205.0 ps at SS.

Global routing
--------------

Global routing took 5.6 minutes and left no overflow after its extra
iterations:

::

   M2             1120709        366431           32.70%             0 /  0 /  0
   M6             1349876        222405           16.48%             0 /  0 /  0
   Total          8114632       1888969           23.28%             0 /  0 /  0

With parasitics from the global routes, setup reads -100.5 ps (TNS -25.5 ns)
at SS and hold -19.8 ps at FF. The worst setup endpoints are the particle
record register (``rec_data[14]``), a conv window register and the halo
transmitter's slot data; the worst hold endpoints are scan inputs in the
bank ports, whose paths are timed only in shift. Detailed routing was
started from this database although setup was not nearly met, so that the
pass reaches GDS and a sign-off run; repair on routed parasitics is the next
work.

Detailed routing
----------------

The router's first attempt ran with its default of up to 64 iterations on 14
threads. Pin access and track assignment took about 13 minutes and the first
iteration 35 minutes, with a peak of 46.3 GB on a 47 GB machine:

::

   [INFO DRT-0199]   Number of violations = 49035.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   3258      0    678      0    239      0     23      0      9      0      0
   Metal Spacing      143   1233      0   2592      0    413      0    125      0    224      0     22
   Recheck             14   5695      0   3771      0   1012      0    215      0     10      0      6
   Short                0   4143    145   1269     42    502     53    328      0     67      0     13
   eolKeepOut           0  18351      0   2272      0   1184      0    127      0     26      0      5
   [INFO DRT-0267] cpu time = 07:35:19, elapsed time = 00:35:29, memory = 43617.85 (MB), peak = 46294.91 (MB)

The second iteration was on course for 40 minutes, so the router could not
converge within the pass, and we stopped it. Three quarters of the
violations are on M2 and M3, where the cells' pins are reached, and the
end-of-line keep-outs on M2 alone are 37% of them. The wires above M4 are
nearly clean, so the supply stacks and the macro field no longer decide the
routing; the density of pins in the standard-cell rows does.

The pass then routed again with ``make gds ROUTE_END_ITERATION=1``, so that
it reaches fill, GDS and a sign-off run with the remaining violations left in
place. The router counts its iterations from 0, so this short route runs two
of them. Its first iteration gave the same 49,035 violations on 12 threads as
on 14. Everything below comes from that short route.

The second iteration took about 40 minutes and brought the violations from
49,035 to 12,872, still mostly end-of-line keep-outs and shorts on M2 and
metal spacing on M3:

::

   [INFO DRT-0199]   Number of violations = 12872.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       70    286      0   1211      0    138      0     18      0    138      0      6
   Short                0    945     31    415      5    184      0     13      0     22      0      4
   eolKeepOut           0   5329      0    759      0    678      0     72      0      9      0      3

The stage took 99 minutes with 12 threads. A route to convergence needs more
iterations than a pass of this length allows; whether fewer pins per row
(padding or a lower density) or more time is the better fix is open.

Fill, extraction and GDS
------------------------

Fill took decaps and fillers of all three flavours, and the GDS streamed in
31 seconds with the fakerams' cells empty. With the OpenRCX parasitics of
the routed wires, the stage report reads (scan enable free, as in the flow):

::

   setup_SS wns -151.0 tns -104002.6
   hold_SS wns -19.6 tns -132.2
   hold_FF wns -24.6 tns -2133.9
   vt_mix final: 132290 cells, LVT 22.6%, RVT 74.8%, SLVT 2.6%

The worst setup endpoints are the halo transmitter's slot data and the
gather's term products, 147 to 151 ps short. The hold misses are on scan
inputs in the bank ports. These figures rest on a route with 12,872
violations, shorts among them, so they are a guide only.

Sign-off and the project's own scripts
--------------------------------------

``make -k signoff`` ran its parts on this database (``ROUTE_END_ITERATION=1``,
every stage up to date): the sign-off command in full with ``--record``, which
ended ``SIGNOFF FAIL`` with 15 checks passed in about 70 minutes, and
the clock report, scan shift simulation, four-state check and floorplan check.

The final netlist could not be read by any netlist tool:

::

   ERROR: Cannot add cell `\scan_en_branch_0' because a signal with the same name was already created

Each buffer of the scan enable tree had a net of its own name. Commit
436e345 names the nets apart; this database predates it. To see past the
fault, ``scripts/rename_scan_enable_nets.tcl`` renamed the 664 tree nets in a
copy of the database, and the netlist checks ran again on that copy (``signoff
run --only power,ir,rtl,structure,crossings,equiv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, placement, grid, macros,
       corners, sdc, constrained, exceptions
     - pass
   * - clocks
     - port skew 67.2 ps at SS (limit 50), 28 of 1,133 port registers
   * - antenna, frozen, rebuilt
     - not applicable
   * - goals, faults
     - pass
   * - levels, record
     - not applicable (a flat block; the run wrote ``runs/signoff.csv``)
   * - routing
     - 35 of 39 items fail, the router's violations found again (end-of-line
       keep-outs 5,329 on M2)
   * - slack
     - setup -151.0 ps at SS (1,848 endpoints), hold -24.6 ps at FF (279)
   * - electrical
     - slew over 0.32 ns on 1,141 pins at SS, four scan ports without a buffer
   * - parasitics
     - 663 scan enable tree nets without parasitics (the name fault)
   * - drc
     - 12 rules fail, up to 120 markers each, at the middle band's west end
   * - lvs
     - 552 shorts, from the unfinished route
   * - gatesim
     - the final netlist cannot be read; the synthesized netlist fails from a
       random start (``force_valid`` high in the third reset cycle)
   * - equiv, power (renamed copy)
     - pass, 129.5 mW on the workload
   * - ir (renamed copy)
     - VDD 3.06% (21.4 mV) at (97.2, 150.4), over the 3% limit; VSS passes
   * - rtl (renamed copy)
     - 112 registers of ``u_spread.c_carry_save`` differ from the RTL, with one
       RTL register and four netlist registers unpaired; cause not found
   * - structure (renamed copy)
     - 16 unread inputs not listed
   * - crossings (renamed copy)
     - the listed crossings name RTL registers that synthesis renamed; 84
       crossings unlisted

The gate-level failure is a fault of commit f49b2ce: with the gate's enable
registered, the reset opened the gather's clock a cycle late. Commit 9ac57ef
gives the reset a direct path to the gate's enable; on it the synthesized
netlist passes 11 of 11 gate-level runs, and bench, design and the fault
patches pass. The routed database still carries the earlier RTL.

The clock report passes on the routed database with extracted parasitics at
SS and FF. The four-state check passes and catches its fault. The scan shift
simulation traced all eight chains but Verilator could not build the netlist
(the same name fault); on the renamed copy's netlist every chain shifts its
pattern after exactly its length. The floorplan check failed every chain,
because it stepped from QN straight to SI and the port and hold buffers sit
between; after the fix to the check it passes on the routed database.

Next
----

* Rebuild from commit 9ac57ef, which carries the reset fix and the scan enable
  net names, and run the netlist checks on the real final netlist.
* Route to convergence: judge at a few router iterations whether placement
  padding or a lower density takes the M2 end-of-line violations down.
* Repair setup, slew and hold on routed parasitics, as an ECO stage on the
  routed database.
* Find the cause of the ``u_spread.c_carry_save`` mismatch, list the unread
  inputs under ``[[allow]]``, and name the crossings as the netlist does.
* Take the VDD drop at the field's west edge under 3%.
