Lone clock sink moved to a leaf
===============================

The fifth route of the frozen outline, built by ``make -k -j 3 signoff
"SIGNOFF_FLAGS=--record --release" THREADS=8 ROUTE_THREADS=12`` in a clean clone
of commit 9e41613. The stages up to setup repair (``3_setup``) were taken from
run route-balance's build folder, whose inputs have the same content, as the
stage script confirmed when it found them up to date. The only change against
run route-balance, with the route ECO of commit 1f49764, is in the tree stage:

* A register that the tree builder leaves on a branch net farther than the
  cluster diameter (30 um) from the net's driver joins the nearest leaf buffer
  on that net (commit 9e41613, ``rehang_branch_registers`` in
  ``flow/clock.tcl``). In runs pin-access-route and route-balance the builder
  left ``g_bank[2].u_port.a_addr[7]`` on a branch net of bank 2's gated tree,
  55.8 um from its BUFx12, and sign-off found 73.85 ps of clock slew at TT on
  that pin (limit 60 ps), the only item of route-balance still open.

A probe of route-balance's trees found five clock sinks on branch nets: the two
table SRAMs, which the flow joins to the tree on purpose, and three registers,
10.7, 14.7 and 55.8 um from their drivers. Only the last is past 30 um.

The run started at 02:59 (UTC). Every figure below comes from the run's logs
and reports unless a probe is named.

Clock tree and hold repair
--------------------------

::

   clock: g_bank\[2\].u_port.a_addr\[7\]$_DFF_P_ moved from clknet_2_2_0_g_bank\[2\].u_port.gated_clk
          (55.2 um from its driver) to leaf clkbuf_leaf_0_g_bank\[2\].u_port.gated_clk (10.4 um)
   clock: 1 registers moved from branch nets to leaf buffers
   clock: clk has 1141 leaves, arrivals 441.0 to 603.6 ps at SS, target 563.6 ps
   clock: 472 delay buffers added to clk
   hold: 10 scan links with more than 35 ps of skew

The builder made the same tree as in run route-balance, and the move touched
that one register. The latest leaf on the trial route came 27 ps later than in
route-balance (603.6 against 576.3 ps), so the balance aimed 13 ps later and
added 472 delay buffers in six rounds (1,032, 913, 425, 21, 5 and 2 leaves
early), against 378. The SRAMs joined the tree 86.0 to 140.8 ps ahead of their
port registers at SS.

The hold stage's electrical repair found 524 slew violations and inserted 691
buffers. Hold repair then started from 4,476 failing endpoints (-118.2 ps) and
stopped with ``RSZ-0064 Unable to repair all hold checks within margin`` at
-40.45 ps on the trial route. Its summary line counts 9 buffers, but the
netlist gained 9,054 cells named ``hold*`` (10,506 in route-balance, whose
summary counted 8,193), so that count is not the number of buffers. Its cause
was not found. The global-route stage's hold repair, which exists for misses
that the route reveals, took the rest: 526 endpoints at -24.28 ps, 617 buffers,
+9.67 ps at FF afterwards.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Area (um2)
     - Cells
     - SLVT
   * - setup repair (``3_setup``, taken over)
     - -39.9
     - -8.35
     - 0.0 at SS
     - 30,016
     - 122,691
     - 2.3%
   * - clock tree (``4_cts``)
     - -56.5
     - -7.92
     - -134.6 at SS
     - 30,404
     - 125,202
     - 3.4%
   * - hold repair (``4_hold``, report on placement parasitics)
     - -54.2
     - -5.05
     - -25.5 at FF
     - 31,148
     - 134,947
     - 3.2%
   * - global route with hold repair (``5_1_grt``)
     - -77.7
     - -12.74
     - 0.0 at FF
     - 31,193
     - 135,564
     - 3.2%

Setup at global route is 79.5 ps better than in route-balance (-157.2 ps),
with about 1,100 fewer cells.

Global route and detailed route
-------------------------------

The global route met the overflow gate (no overflow on any layer, 1,296,843 um
of wire). The router then converged in eight iterations:

::

   [INFO DRT-0199]   Number of violations = 27186.
   [INFO DRT-0199]   Number of violations = 3009.
   [INFO DRT-0199]   Number of violations = 1634.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:36:27, elapsed time = 01:49:22, memory = 40634.04 (MB), peak = 47779.84 (MB)

against 27,037 / 3,065 / 1,877 / 56 / 1 / 0 in run route-balance. The stage
took 2 h 0 min (7,229 s), the first iteration 33 min and the second 46 min, and
its peak of 47.8 GB again reached into swap.

Route ECO
---------

::

   wns max -66.42
   route_eco: slew pass 1, 26 pins within 20 ps of the limit, 9 drivers one flavour faster
   worst slack min 1.55
   route_eco: setup pass 1, 351 failing endpoints, 1616 cells one flavour faster
   wns max 0.00
   route_eco: 0 hold endpoints left for buffers
   route_eco: 1625 flavour swaps applied to the routed database

On extracted parasitics setup at SS stood at -66.4 ps (-141.9 ps in run
route-balance). One setup pass of 1,616 swaps brought every endpoint 5 ps or
more above zero, and hold at FF stayed at +1.55 ps, so the hold pass had
nothing to do. The stage took 856 s, and its database and extraction met setup
and hold at SS and FF in the flow's own report.

Sign-off
--------

The make ran ``signoff run`` with ``--record --release`` together, which the
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so both sign-offs were run by hand in
the same clone right after, on the make's databases: ``signoff run
signoff/gse.toml -j 7 --record`` and ``signoff run signoff/gse_leak.toml -j 6
--record``. Before them the pending rows ``gse:clocks`` and ``gse-leak:clocks``
were removed (commit 0c268a4), since the extracted route showed 34.5 ps at the
worst register clock pin at TT.

::

   SIGNOFF FAIL gse (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL gse-leak (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - gse
     - gse-leak
   * - setup at SS, worst over both modes
     - +5.5 ps
     - +5.6 ps
   * - hold, worst over corners and modes
     - +1.6 ps (FF)
     - +6.4 ps
   * - clock slew at TT, worst register pin (limit 60 ps)
     - 34.5 ps (``u_bcast.stage1_q[143]``)
     - not read here
   * - port registers from their mean arrival, func (limit 50 ps)
     - 29.3 ps at SS, 17.0 at TT, 18.6 at FF
     - not read here
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.25%, 2.11%
     - passed
   * - router violations, kit deck markers judged
     - 0, 0 (44,935 stock markers in 13 rules not judged)
     - passed
   * - placed cells, utilization
     - 135,564, 57.5%
     - 135,564

The lock check was not applicable in the first sign-off, because the clone had
no locked limits beside it. For the release runs a link to them was made next to
the clone, outside the project, and lock passed.

Clocks, the one item open after run route-balance, passes. Electrical fails on
one pin, ``_169158_/Y`` (AOI21x1, SLVT), with 23.18 fF at SS and 24.06 fF at FF
against the cell's 23.04 fF (23.12 and 23.94 fF on the ECO's database). Its net
has four loads beside the driver and two 67 um west; on the hold stage's trial
route it had 22.73 fF at FF, so repair left it, and a flavour swap keeps the
cell's limit, so the route ECO cannot mend it. Commit f8a9723 makes the hold
stage repair capacitance 20% under the limit, as it does slew; no full pass has
run it yet. The rows ``gse:electrical`` and ``gse-leak:electrical`` stand in
``signoff/pending``.

Project scripts in the same make, all passed: the four-state check and its fault
case, the scan shift of the routed netlist (8 chains), the floorplan check
(57.5%), and the clock report, with the SRAMs 56.1 to 120.9 ps ahead of their
port registers at FF and 105.5 to 193.0 ps at SS.

Leakage ECO on this run's final database: RVT 94.5%, LVT 4.2%, SLVT 1.3%;
standard-cell leakage 118.97 to 47.21 uW at TT and 998.79 to 423.91 uW at SS;
``eco/timing.tcl`` after the ECO: SS setup +5.6 ps, hold +23.8 ps, FF hold
+6.4 ps. The views were built from the ECO's database and read back, and their
bad-input cases were caught.

Release run
-----------

``signoff run signoff/gse.toml -j 7 --release`` in the same clone, after the
recorded run, at commit a2454c1 (recorded figures, pending rows, and commit
f8a9723's flow change, which this build did not use):

::

   SIGNOFF FAIL gse (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels

The release bars fail the open electrical row. The release run of ``gse-leak``
was not started before the session ended.
