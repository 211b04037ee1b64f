Timing-driven placement with spare cells
========================================

The second full pass with the spare clusters and the 16 ps hold margin, on the RTL
of commit a8d75fa (release 1.1's RTL with a data message counted as sent once its
last beat has moved). It ran in a clean clone whose RTL, bench, flow, scripts and
limits equal those of commit c432b6e (the clone was taken before two documentation
commits were placed ahead of it), in three steps at 8 threads: ``make floorplan``,
``make global-route PLACE_TIMING_DRIVEN=1`` and ``make -k -j 3 signoff THREADS=8
ROUTE_THREADS=10 PLACE_TIMING_DRIVEN=1``. The Makefile's default of
``PLACE_TIMING_DRIVEN`` became 1 after it (commit 0c57278).

Run spare-margin placed by wire length alone, as every release had, and its setup
repair ended 132.8 ps short on a path from ``u_halo.busy_4[5]`` to
``east_upd[268]`` that ran from the west column to the east end of the middle band
and back, every cell on it already SLVT. With the spare clusters standing in every
region, the placer had spread such paths, and neither flavour swaps nor repair of
more endpoints can shorten a wire. This pass turns on the timing-driven global
placement: one net reweight at 30% overflow, with the trial repairs not kept.

Stages
------

Cells are counted by ``scripts/vt_mix.py``, the spare cells included. Setup is the
stage report's WNS at SS on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, spare-margin
     - Cells, this pass
     - Setup, spare-margin (ps)
     - Setup, this pass (ps)
   * - synthesis
     - 121,718
     - 121,687
     -
     -
   * - floorplan
     - 123,316
     - 123,285
     -
     -
   * - placement
     - 117,170
     - 117,095
     -
     -
   * - electrical repair
     - 124,120
     - 123,849
     - -1,146.0
     - -600.6
   * - setup repair
     - 124,322
     - 123,960
     - -132.8
     - -35.5
   * - clock tree
     - 126,566
     - 126,314
     - -142.7
     - -60.0
   * - hold repair
     - 142,925
     - 142,270
     - -164.3
     - -38.4
   * - global route
     - 144,442
     - 143,816
     - -182.2
     - -50.1

The 31 fewer cells at synthesis come from the changed transmit output of the halo.
The placement's trial repair took about 20 minutes, and the setup stage 9 minutes
instead of 39, the clock-tree stage 10 instead of 45. The setup stage's worst
endpoint is now ``u_halo.u_tx.slot_data[537]`` (-35.5 ps). The clock tree's
balance added 352 delay buffers (313 in spare-margin). Hold repair found 8,958
endpoints under its margin and added 11,548 buffers, the global-route stage 1,546
more (12,927 and 1,061 in spare-margin), and after it hold at FF read +16.01 ps on
the global route. The global route had no overflow (28.7% of the capacity used).
At the global route the worst setup endpoints are the value table's address pins
(-50.1 ps), the gather's sums and the bank ports' carry registers. No input port
path is among them.

Routing and the route ECO
-------------------------

The detailed route took 1 h 18 min on 10 threads (26,926 violations after the first
pass, none after the seventh; peak memory 46.8 GB). On its extraction setup at SS
read -65.4 ps, and the route ECO's flavour swaps brought it to -22.6 ps with 1,662
swaps, after which no cell on the failing paths had a faster flavour:

::

   route_eco: setup pass 1, 400 failing endpoints, 1458 cells one flavour faster
   route_eco: setup pass 2, 73 failing endpoints, 181 cells one flavour faster
   route_eco: setup pass 3, 52 failing endpoints, 3 cells one flavour faster
   route_eco: setup pass 4, 51 failing endpoints, 0 cells one flavour faster
   route_eco: 0 hold endpoints left for buffers, 0 under 7 ps

Sign-off
--------

``signoff run signoff/gse.toml`` gave SIGNOFF FAIL with 27 checks passed:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.022564 ns (at least 0), u_conv.fill$_SDFF_PP0_/QN to
         u_conv.window[2][80]$_DFFE_PP_/D; 41 of 36785 endpoints miss, by 0.4122 ns in all
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/clk: 0.075722 ns (at most 0.05),
         u_halo.u_rx.in_data[113]$_DFF_P_/CLK at 0.3965, mean 0.4722; 2 of 1141 port registers over
         fail port_skew/func/TT/clk: 0.0521 ns (at most 0.05), same register
   FAIL  record       14 of 16 items passed

The record check compares with release 1.1's figures and was expected to differ
(setup and cell area). Every other check passed, the goals among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run spare-margin
     - This pass
   * - hold at SS, TT and FF (ps)
     - +4.5, +2.4, +0.8
     - +24.4, +16.9, +7.9
     - +20.5, +16.3, +7.0
   * - setup at SS (ps)
     - +6.9
     - -100.1 (9 endpoints)
     - -22.6 (41 endpoints)
   * - placed cells
     - 136,733
     - 144,442
     - 143,816
   * - port skew at SS (ps)
     - 23.2
     - within 50 (check passed)
     - 75.7 (one register)
   * - power on the workload (mW)
     - 123.82
     - not read back
     - 123.37

Utilization is 58.6% and the IR drop 2.4% in this pass.

The hold goal of 6 ps beyond the uncertainty is met (+7.0 ps at FF), and setup
misses by 22.6 ps, against 100.1 ps in run spare-margin. What is left of setup is
one net: the conv's ``fill`` register selects the input of every window register,
and its loads (about 470 pins) hang on two chains of BUFx16f load buffers in series
that the electrical repair built, ten and six deep, so the last loads see about
780 ps of buffers. Every cell on the
path is SLVT, so flavour swaps cannot reach it. The port-skew miss is one register
of the halo's receive input, clocked 76 ps ahead of the mean, where its neighbours
lie within 15 ps. It hangs straight on ``clknet_5_8__leaf_clk_regs``, 21.0 um from
the net's driver, beside eight clock buffers. The lone-sink step moves only
registers farther than 30 um from the driver, and the balance works on leaf buffers,
so neither reached it, and it misses the leaf level's delay. The project's own scripts passed: four-state check, scan shift of
the final netlist, the floorplan check and the clock report (SRAM clocks 107.6 to
183.4 ps ahead of their port registers at SS, 48.4 to 77.0 ps at FF, estimates on
the typical SRAM views).

Leakage ECO and views
---------------------

The leakage ECO swapped 16,069 cells one flavour slower and took 167 back, ending at
RVT 95.3% and SLVT 1.0%. Standard-cell leakage fell from 109.54 to 42.65 uW at TT
(-61.1%) and from 944.51 to 399.40 uW at SS (-57.7%), against 117.43 to 45.99 and
990.55 to 416.70 uW in release 1.1. ``signoff run signoff/gse_leak.toml`` gave SIGNOFF FAIL
with 27 checks passed. It keeps the closed database's setup miss (-22.6 ps at SS) and
port-skew miss (75.5 ps at SS, 51.9 ps at TT), and its hold is +11.1 ps at FF, so the
goal is met and sign-off asked for the pending row of the hold goal to be removed.
The views were built from the ECO's database and read back (SS setup -22.6 ps and
hold +35.8 ps, FF hold +11.1 ps, estimates on the typical SRAM views), and all ten
bad-input cases failed as expected.

The current RTL
---------------

A full pass of commit 3bbd78e (the current RTL, with the rescheduled halo and
control) was started beside this one and stopped after its setup stage, which ended
at -218.1 ps. Its worst path runs from the halo's receive queue
(``u_halo.u_rx.head_hot[0]``) to ``east_upd[285]``: its logic lies at x = 80 to
84 um, while its start and end lie near x = 180 um, so it crosses 100 um three
times through chains of wire buffers. The same endpoint had +132.7 ps in this pass,
where that logic lay at x = 164 to 192 um. The conv's far sums missed by 196 ps
there and met by 165 ps here, so that placement lost most of it. A second trial
of the same commit placed with OpenROAD's default timing-driven reweights (two
virtual repairs, 70 minutes of placement against 26) ended the setup stage at
-69.3 ps, on the same kind of endpoint (``east_upd[256]``). That path holds about
fifteen logic levels from the receive queue's head through the pick of a fragment
and the bank check to the update request, and about 590 ps of buffers, where the
RTL before the throughput change met it by 132.7 ps. So the current RTL's receive
path needs work as well before its layout can close, and no layout of it has been
routed.

Fix that followed
-----------------

The branch-register step now moves every register on a branch net to the nearest
leaf buffer under it (*Physical design*, section on the clock tree). On this pass's
setup-stage database the clock-tree stage then moved three registers, and the halo
receive register that missed port skew arrived at 536.7 ps at SS, inside the 512.6
to 538.5 ps of the other 127 (449.3 ps before), on placement parasitics. That stage's
setup read -3.4 ps against -60.0 ps here. It has not been routed or signed off.

A second trial ran from this pass's hold-stage database: the global-route stage
repaired setup once more on the global route's parasitics, with a 20 ps margin,
ahead of its hold repair (about 4 minutes, WNS on the global route -50.1 to
+14.4 ps). After the detailed route (0 violations) the extraction read -22.1 ps
before any swap, against -65.4 ps here, but the route ECO ended at -23.3 ps on the
same ``fill`` paths (26 failing endpoints, -192.7 ps in all, against 41 and
-412.2 ps). Those paths read better on the global route than extracted by as much
as the margin and more, so that repair does not reach them, and it is not in the
flow.

What was not run or failed
--------------------------

* The pass ran on the RTL of a8d75fa, before the halo and the control were
  rescheduled for throughput, so it is not a layout of the current RTL.
* Setup at SS (-22.6 ps) and one port register's skew fail in both sign-offs.
* The record check compared with release 1.1's figures (no ``--record``).
* A trial of gain-based buffering (``repair_design -buffer_gain``) for the
  ``fill`` net stopped at once with EST-0104 and the note that the option is
  deprecated.
