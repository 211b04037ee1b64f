Release 1.1 from a clean clone
==============================

A full pass of commit 65ecaf7 on a new machine, every stage built afresh, started
by ``make -k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` in a
clean clone at 20:56 (UTC). The flow is that of run tt-hold-route-eco: the hold
stage repairs capacitance 20% under the limit, and the route ECO loads SS, TT and
FF. It is the run that release 1.1 names.

Stage times on 8 threads (12 in the detailed route): synthesis 5 min, floorplan 3,
placement 6, electrical repair 11, setup repair 24, clock tree 18, hold 19, global
route 11, detailed route 2 h 4 min, route ECO 15, fill and extraction 8, GDS 3.
Every figure below comes from the run's logs and reports unless named otherwise.

Repeatability
-------------

Synthesis gave the same 121,718 cells as run capacitance-margin
(``scripts/vt_mix.py``), but the run did not repeat that run's later figures on
this machine: setup repair ended at -39.4 ps against -39.9 ps, the clock tree's
balance added 410 delay buffers against 357, and hold repair 6,967 buffers against
7,096. Where the two runs part was not traced. The figures of the sign-off
below are this run's own, and ``runs/signoff.csv`` is recorded from it.

Clock tree and hold repair
--------------------------

::

   clock: clk has 1141 leaves, arrivals 441.7 to 567.4 ps at SS, target 551.4 ps
   clock: 410 delay buffers added to clk
   [INFO RSZ-0034] Found 542 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 705 buffers in 373 nets.
   [INFO RSZ-0046] Found 4411 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6967 hold buffers.

The global-route stage repaired the 342 endpoints that the route revealed with
363 more hold buffers, 7,330 in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Area (um2)
     - Cells
     - SLVT
   * - setup repair (``3_setup``)
     - -39.4
     - -10.04
     - 0.0 at SS
     - 30,016
     - 122,691
     - 2.5%
   * - clock tree (``4_cts``)
     - -44.2
     - -4.83
     - -134.2 at SS
     - 30,394
     - 125,118
     - 3.4%
   * - hold repair (``4_hold``, placement parasitics)
     - -45.0
     - -5.42
     - 0.0 at FF
     - 31,249
     - 136,370
     - 3.2%
   * - global route with hold repair (``5_1_grt``)
     - -68.8
     - -12.79
     - 0.0 at FF
     - 31,275
     - 136,733
     - 3.2%

Global route had no overflow on any layer (1,304,002 um of wire).

Detailed route and route ECO
----------------------------

::

   [INFO DRT-0199]   Number of violations = 27185.
   [INFO DRT-0199]   Number of violations = 3214.
   [INFO DRT-0199]   Number of violations = 1789.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:26:16, elapsed time = 01:51:02, memory = 42444.83 (MB), peak = 47749.04 (MB)

   wns max -69.95
   worst slack min -0.34
   route_eco: 0 pins over their capacitance limit, listed in build/gse/reports/5_3_eco_capacitance.txt
   route_eco: setup pass 1, 360 failing endpoints, 1824 cells one flavour faster
   route_eco: hold pass 1, 3 failing endpoints, 3 cells one flavour slower
   route_eco: 1834 flavour swaps applied to the routed database
   wns max 0.00
   worst slack min 0.78

The router converged in seven iterations, as in the two runs before. On extracted
parasitics setup stood at -70.0 ps and hold at -0.34 ps over SS, TT and FF; one
pass of flavour swaps met setup, and the hold pass slowed three launching
registers by one flavour, to +0.78 ps.

Sign-off
--------

``signoff run signoff/gse.toml -j 8 --record`` and the same for
``signoff/gse_leak.toml``, both from the make, overlapping:

::

   SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gse-leak: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - gse
     - gse-leak
   * - setup at SS, worst over both modes
     - +6.9 ps
     - +7.8 ps
   * - hold at SS, TT and FF
     - +4.5, +2.4, +0.8 ps
     - +22.0, +12.6, +5.2 ps
   * - clock slew at TT, worst register pin (limit 60 ps)
     - 34.7 ps (``u_bcast.stage1_q[143]``)
     - 34.3 ps
   * - port registers from their mean arrival, func (limit 50 ps)
     - 23.2 ps at SS, 19.1 at TT, 18.1 at FF
     - 23.1, 19.1, 18.0 ps
   * - worst slew and load (limits 0.32 ns and 23.04 fF)
     - 0.300 ns at SS, 18.27 fF at FF
     - passed
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.30%, 2.12%
     - 2.27%, 2.09%
   * - router violations, kit deck markers judged
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 136,733, 57.6%
     - 136,733, 57.6%

Lock passed in both, since the locked limits were copied into the clone beside
the project. ``gse-leak``'s ``[frozen]`` comparison with the closed database
found no change to ports, pins, outline, placement, clock tree or logic, and its
goals no cell added, removed or moved and no net rerouted.

Checks that sign-off runs in part, as its own notes say: the kit's deck ran on
114 of the die's 567 windows of 10 um (45,262 markers in 13 rules that stock
blocks break too were not judged), the SRAMs are black boxes taken as their LEF
pins, and paths through the SRAMs are timed on their typical views only.

The project's scripts in the same make all passed: the four-state check and its
fault case, the scan shift of the routed netlist (8 chains, 17,753 flops), the
floorplan check (57.6%) and the clock report, which puts each SRAM 46.6 to 111.2
ps ahead of its port registers at FF and 91.7 to 180.6 ps at SS.

Leakage ECO
-----------

::

   leakage: 26441 cells swapped, 4841 taken back, 0 nets of changed pins
   leakage: end, SS setup 7.8 ps (TNS 0.0 ps), hold 22.0 ps (TNS 0.0 ps)
   leakage: end, FF setup 183.5 ps (TNS 0.0 ps), hold 5.2 ps (TNS 0.0 ps)
   leakage TT: 117.43 uW closed, 45.99 uW after the ECO (-60.8%)
   leakage SS: 990.55 uW closed, 416.70 uW after the ECO (-57.9%)

.. list-table::
   :header-rows: 1

   * - Figure
     - closed
     - after the ECO
   * - LVT, RVT, SLVT share of cells (``scripts/vt_mix.py``)
     - 20.2%, 76.5%, 3.3%
     - 4.2%, 94.6%, 1.2%
   * - standard-cell leakage at TT, 25 C
     - 117.43 uW
     - 45.99 uW
   * - standard-cell leakage at SS, 100 C
     - 990.55 uW
     - 416.70 uW
   * - ``eco/timing.tcl``, func: SS setup, SS hold, FF hold
     - 6.9, 4.5, 0.8 ps
     - 7.8, 22.0, 5.2 ps
   * - ``eco/timing.tcl``, shift: SS hold, FF hold
     - 15.7, 4.1 ps
     - 23.6, 7.0 ps

The SRAM macros are left out of the leakage table: their one view (0.7 V, 25 C)
gives a fixed leakage that no corner moves and no Vt swap touches. ``make views`` built every view from the ECO's
database and read each back, and ``make views-cases`` saw each read-back fail on
its bad input. The make ended at 02:46, 5 h 50 min after it started.

Release runs
------------

The recorded figures were committed (1313b5b for ``gse``, ae8f9dd for
``gse-leak``) and pulled into the clone, and each configuration was then run
with ``--release`` in the same clone on the same databases:

::

   SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gse-leak: 31 passed; not applicable: antenna, rebuilt, levels

Every figure lay within the record's tolerance of ``runs/signoff.csv``, and both
slacks equalled the recorded ones. The ``gse`` run took 69 minutes and
``gse-leak`` 63, partly overlapping.
