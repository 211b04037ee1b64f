Tall middle band and balanced clock tree
========================================

The first route of the tall middle band (commit e6fffbb) with the register names
of commit b6d1d81, built in a fresh clone of commit 53e8174 with commit 93ff7ee
picked on top (the SRAM taps before the balance), into an empty build folder:

::

   make setup THREADS=8
   make global-route THREADS=8
   make route THREADS=8 ROUTE_THREADS=12 ROUTE_END_ITERATION=2

The outline is the frozen 204.336 x 265.680 um core. The wire RC, the hold stage
on global-route parasitics, the scan port buffers and the grid halo that landed
later in the same session are not in this run. It ran from 03:05 to 08:18, the router from 05:59;
every figure below comes from its logs and reports unless a probe is named.

Placement
---------

::

   vt_mix synth: 119191 cells, LVT 22.1%, RVT 77.9%, SLVT 0.0%
   floorplan: cells 16675 um2, macros 11958 um2, core 204.336 x 265.680 um, utilization 52.7%

The netlist of commit b6d1d81 keeps every register's name and has 656 fewer
cells than run third-full-pass's. Setup repair ended at -43.5 ps (third pass
-12.7 ps), from -741.1 ps after electrical repair (-823.5 ps).

Clock tree
----------

The tree stage was built twice. The first build put the SRAM taps after the
balance. For banks 4 to 6 they climbed to the ``clk`` port's own net, and the
three long wires on it slowed the whole tree:

::

   clock: clk has 1136 leaves, arrivals 436.9 to 530.8 ps at SS, target 498.6 ps
   clock: 204 delay buffers added to clk
   clock: g_bank\[4\].u_port.u_sram.u_macro joins clk, 136.5 ps ahead of 246 port registers
   clock: g_bank\[6\].u_port.u_sram.u_macro joins clk, 154.1 ps ahead of 246 port registers

Timed afterwards at SS with placement parasitics, the registers lay between
264 and 749 ps and 506 port registers were more than 50 ps from their mean.
We stopped that build at hold repair. Commit 93ff7ee puts the taps first, so
that the balance sees their load, and keeps them off the port's net:

::

   clock: g_bank\[0\].u_port.u_sram.u_macro joins delaynet_3_clk, 85.9 ps ahead of 246 port registers
   clock: g_bank\[2\].u_port.u_sram.u_macro joins clknet_0_clk, 130.9 ps ahead of 246 port registers
   clock: clk has 1136 leaves, arrivals 441.0 to 568.9 ps at SS, target 549.6 ps
   clock: round 6, 2 leaves more than 15 ps early
   clock: 323 delay buffers added to clk

A probe timed every register's clock pin at SS on the tree stage's database
with placement parasitics. Each gated sub-tree's mean now lies between 543.5
and 555.7 ps, and the free-running tree's at 545.8 ps. Of the 2,702 registers on
port paths (found from the ports through logic), the arrivals span 491.6 to
565.1 ps around a mean of 547.6 ps, and one lies more than 50 ps from it.

.. list-table::
   :header-rows: 1

   * - Tree at SS, placement parasitics
     - third-full-pass (probe on its ``4_cts``)
     - this run
   * - leaf arrivals before the balance
     - 409 to 589 ps (probe with the same clustering)
     - 441 to 569 ps
   * - registers on port paths
     - 409 to 599 ps, 532 over 50 ps from the mean
     - 492 to 565 ps, 1 over
   * - delay buffers added
     - 12 (the builder's)
     - 323, and the builder's 12
   * - hold buffers
     - 10,640
     - 7,640
   * - setup after hold repair
     - -87.9 ps
     - -42.3 ps

Hold repair met hold at SS and FF on placement parasitics with 7,640 buffers
for 4,058 endpoints, 29% fewer than run third-full-pass, and setup after it is
-42.3 ps instead of -87.9 ps.

Global route
------------

With the calibrated layer adjustments (0.5 on M2 down to 0.2 on M7) the global
route has no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              743835        292621           39.34%             0 /  0 /  0
   M3             1046369        497868           47.58%             0 /  0 /  0
   M5             1126226        393267           34.92%             0 /  0 /  0
   Total          6339400       1813028           28.60%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Area (um2)
     - Cells
     - SLVT
   * - electrical repair (``3_resize``)
     - -741.1
     - -439.0
     - -13.6 at FF
     - 29,668
     - 118,619
     - 0.1%
   * - setup repair (``3_setup``)
     - -43.5
     - -4.13
     - -3.1 at SS
     - 29,680
     - 118,727
     - 1.9%
   * - clock tree (``4_cts``)
     - -39.8
     - -0.55
     - -79.1 at SS
     - 30,046
     - 121,065
     - 2.6%
   * - hold repair (``4_hold``)
     - -42.3
     - -0.65
     - 0.0 at FF
     - 30,603
     - 128,705
     - 2.4%
   * - global route (``5_1_grt``)
     - -155.6
     - -48.4
     - -21.7 at FF
     - 30,603
     - 128,705
     - 2.4%

Detailed route
--------------

The router ran three iterations on 12 threads. Every iteration ended with
fewer than half of run third-full-pass's violations after the first:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - third-full-pass
     - M2 end-of-line keep-outs
     - Time (min)
     - Peak memory (GB)
   * - 0
     - 37,258
     - 51,653
     - 15,492 (18,327)
     - 43.5
     - 44.9
   * - 1
     - 7,229
     - 14,492
     - 3,705 (5,376)
     - 53.4
     - 47.5
   * - 2
     - 5,629
     - 12,556
     - 2,883
     - 27.4
     - 47.5

::

   [INFO DRT-0199]   Number of violations = 5629.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   eolKeepOut           0   2883      0    157      0    241      0     12      0      3      0      0
   Short                0    321      3     88      0     53      0      2      0     10      0      2
   Metal Spacing       36    119      0    441      0     53      0      5      0     59      0      0
   [INFO ANT-0002] Found 0 net violations.

The stage took 2.3 hours with pin access (10 minutes). Of the 5,629 violations
left, 4,365 (78%) lie in the middle band between x 80 and 200 um and y 100 and
170 um, where the bank ports' logic and the lane buses meet, and 2,265 of
those are M2 end-of-line keep-outs at cell pins. The band is still where the
route fails, now with fewer violations, and the next change belongs there
(the placement density of the band's logic).

The router's memory is not its threads'. Timed from its own log, it rises
from 5.3 GB after track assignment to 19.7 GB within the first 10% of the
first iteration (2.5 minutes, before any violation was counted) and to 30.0 GB
at 20%. A look at the process at 20% (``/proc/PID/smaps``) found 27.8 of its
33.9 GB in 664 anonymous mappings, the per-thread arenas of the C library's
allocator, and 5.2 GB in the main heap. The memory is therefore taken by the
router's workers, not by the stored routes, which are 1.05 m of wire and 1.35
million vias. A probe routed the same global route with jemalloc preloaded in
place of the C library's allocator (10 threads, first iteration only): it
reached 16.9 GB at 10% and 26.8 GB at 20%, 11 to 14% under the run's 19.7 and
30.0 GB. Fragmentation is therefore a small part, and most of the memory is
live data of the workers. We have not found which of their structures it is,
and it is not fixed.


Route ECO
---------

The route ECO stage of commit 1c17971 (picked onto the run's clone after the
route) extracted the routed database and swapped flavours:

::

   wns max -252.56
   tns max -61928.23
   route_eco: setup pass 1, 1000 failing endpoints, 2926 cells one flavour faster
   wns max -229.40
   route_eco: setup pass 3, 237 failing endpoints, 52 cells one flavour faster
   wns max -223.71
   route_eco: setup pass 8, 211 failing endpoints, 6 cells one flavour faster
   route_eco: hold pass 1, 420 failing endpoints, 0 cells one flavour slower
   route_eco: SLVT 2.9% of 136849 cells

On extracted parasitics the route starts at -252.6 ps and -61.9 ns at SS
(run third-full-pass -259.9 ps and -154.9 ns, both after three iterations).
The swaps stop at -223.7 ps with 211 endpoints failing, where the failing paths
hold no cell left to speed up. None of the 420 hold endpoints at FF has a
logic cell that could be slowed with setup to spare; they are scan links and
short paths that need buffers, which the stage cannot place without the router.
After fill and the finish stage's own extraction the database reads:

::

   setup_SS wns -223.7 tns -18666.8
   hold_SS wns -33.1 tns -895.6
   setup_FF wns -24.1 tns -44.6
   hold_FF wns -28.6 tns -3371.7
   vt_mix final: 128705 cells, LVT 23.5%, RVT 73.5%, SLVT 3.1%

``runs/layout.png`` is drawn from this run's final database (``make
picture``): its cells by unit around the macro field, with the bank ports
(orange) and the halo unit (red) filling the middle band.

Sign-off of this route
----------------------

After the route ECO the run went on as ``make -k -j 5 signoff`` in the same
clone (fill, extraction, GDS, the project's own scripts and the sign-off
command, from 08:37). This is no recorded sign-off: the clone is not a clean
checkout of one commit, and its ``signoff/pending`` is the older one, so a
check whose miss is gone fails on its stale row.

The project's own scripts pass: the four-state reset check and its fault
case, the scan shift on all 8 chains of the final netlist, check_floorplan
(56.4% utilization) and the clock report at SS and FF on the extracted
database (SRAM offsets 72.8 to 119.8 ps at FF; clk insertion 356.9 to
559.6 ps at SS over all 17,678 registers, of which the port registers are a
part; which registers form the early end was not looked at).

The sign-off command passed size, design, placement, structure, grid, bench,
coverage, equiv, macros, parasitics, corners, crossings, gatesim, power,
mutants, exceptions, constrained and sdc. Electrical (6 of 13 items), slack
(27 of 36), lvs (5 of 7) and drc (2 of 17) fail as listed. Ir and rtl fail
on one item each, and the drop check's own voltage files give the reason: the
worst VDD node is at 0.680 V (19.97 mV, 2.85%) and the worst VSS node at
15.3 mV (2.18%), both under 3% even with the old 1.0 um halo, so the item
that fails is the stale pending row. The command says the same of rtl and
clocks, whose only failing item is their stale row:

::

   FAIL  ir           2 of 3 items passed, 2508 s
           fail pending/*: nothing fails under the pending row gse:ir: remove the row
   FAIL  rtl          7 of 8 items passed, 2711 s
           fail pending/*: nothing fails under the pending row gse:rtl: remove the row
   FAIL  clocks       16 of 17 items passed, 3928 s
           fail pending/*: nothing fails under the pending row gse:clocks: remove the row

So on this route the port registers lie within the specification's 50 ps of
their mean at every corner and the clock pins' slew is within its limit, every
register of the RTL is proved in the netlist, and the drop meets 3% on both
rails; the three rows are removed. Slack fails at SS on the reset's spread
across the field (-223.7 ps, ``u_core_reset_sync.sync_q`` to
``g_bank[7].u_port.b_valid``) and at FF on the halo inputs' hold (-47.4 ps,
``halo_rx_data[98]`` to ``u_halo.u_rx.in_data[98]``, 758 endpoints). The
routing check fails 38 of 42 items (corner spacing 8,021 on M3), lvs finds
244 shorts, and electrical 969 slew pins at SS.

What was not run
----------------

- The route stopped after three iterations (``ROUTE_END_ITERATION=2``), for
  comparison with run third-full-pass and within the session's time.
- The wire RC of commit 49f9b0e, hold repair on global-route parasitics
  (commit ef9f3cc), the scan port buffers (commit 08cf537) and the grid halo
  (commit fbc5201) came after this run's stages and are not in it.
- The SRAM taps of banks 2, 4, 6 and 7 joined ``clknet_0_clk``, the net of the
  tree's root buffer, 93 to 131 ps ahead of their port registers. Their long
  wires load the top of the tree, which the balance then makes up for with
  delay. A tap buffer of each SRAM's own would keep that load off the trunk.

Next
----

- A full ``make -k signoff SIGNOFF_FLAGS=--record`` of a clean clone of the
  current commit, with the wire RC, the hold stage on global-route
  parasitics, the scan port buffers and the grid halo that this run lacks.
- The middle band's logic: 78% of the violations and most of the M2
  end-of-line keep-outs lie there. Its cell density is the next thing to
  change, judged at global route and by the router's first iteration.
- SRAM taps through a buffer of each SRAM's own, off the root buffer's net.
- Hold after routing needs buffers and an incremental route, which the route
  ECO does not yet do.
