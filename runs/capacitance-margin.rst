Capacitance margin in the hold stage
====================================

The sixth route of the frozen outline, and the first full pass since run
lone-sink-route, built by ``make -k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8
ROUTE_THREADS=12`` in a clean clone of commit 6bb85cb on a new machine, with every
stage built afresh. Against run lone-sink-route the flow differs in the hold
stage only: its electrical repair aims 20% under the capacitance limit as well as
the slew limit (commit f8a9723). In lone-sink-route one net met its limit on the
trial route (22.73 fF at FF) and read 24.06 fF at sign-off (limit 23.04 fF).

The run started at 11:21 (UTC). Stage times on 8 threads (12 in the detailed
route): synthesis 5 min, floorplan 3, placement 6, electrical repair 10, setup
repair 29, clock tree 21, hold 23, global route 10, detailed route 2 h 3 min,
route ECO 11, fill and extraction 6, GDS 3. Every figure below comes from the
run's logs and reports unless a probe is named.

Clock tree and hold repair
--------------------------

::

   clock: clk has 1141 leaves, arrivals 441.2 to 569.1 ps at SS, target 549.8 ps
   clock: 357 delay buffers added to clk
   [INFO RSZ-0034] Found 532 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 691 buffers in 368 nets.
   [INFO RSZ-0046] Found 4404 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7096 hold buffers.

The tree's latest leaf on the trial route came at 569.1 ps, against 603.6 ps in
run lone-sink-route, so the balance added 357 delay buffers instead of 472. Hold
repair in the hold stage converged this time, at +10.0 ps on the trial route with
7,096 buffers, and did not stop with ``RSZ-0064`` as in lone-sink-route (9,054
``hold*`` cells there). The global-route stage repaired the 278 endpoints that the
route revealed (-6.0 ps) with 283 buffers, to +10.0 ps.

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
     - -39.9
     - -8.44
     - 0.0 at SS
     - 30,016
     - 122,690
     - 2.3%
   * - clock tree (``4_cts``)
     - -53.4
     - -7.90
     - -134.2 at SS
     - 30,389
     - 125,066
     - 3.2%
   * - hold repair (``4_hold``, placement parasitics)
     - -80.8
     - -8.05
     - 0.0 at FF
     - 31,240
     - 136,274
     - 3.0%
   * - global route with hold repair (``5_1_grt``)
     - -99.0
     - -16.41
     - 0.0 at FF
     - 31,261
     - 136,557
     - 3.0%

Setup at global route is 21.3 ps worse than in lone-sink-route (-77.7 ps), with
about 1,000 more cells. The global route had no overflow on any layer (1,302,146
um of wire).

Detailed route and route ECO
----------------------------

::

   [INFO DRT-0199]   Number of violations = 27265.
   [INFO DRT-0199]   Number of violations = 3003.
   [INFO DRT-0199]   Number of violations = 1719.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:40:52, elapsed time = 01:50:15, memory = 41983.10 (MB), peak = 47781.98 (MB)

   wns max -87.76
   route_eco: slew pass 1, 24 pins within 20 ps of the limit, 8 drivers one flavour faster
   route_eco: 0 pins over their capacitance limit, listed in build/gse/reports/5_3_eco_capacitance.txt
   route_eco: setup pass 1, 425 failing endpoints, 1963 cells one flavour faster
   route_eco: setup pass 2, 9 failing endpoints, 40 cells one flavour faster
   route_eco: 0 hold endpoints left for buffers
   route_eco: 2011 flavour swaps applied to the routed database

The router converged in seven iterations, as in lone-sink-route. On extracted
parasitics setup stood at -87.8 ps, and two passes of flavour swaps brought every
endpoint 5 ps or more above zero. No pin was over its capacitance limit, so the
pending rows for electrical were removed before sign-off (commit 70822a6, pulled
into the clone). Hold at FF stood at +0.51 ps, so the hold pass had nothing to do.

Sign-off
--------

``signoff run signoff/gse.toml -j 8 --record`` and the same for
``signoff/gse_leak.toml``, both from the make, in parallel:

::

   SIGNOFF FAIL gse (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gse-leak: 30 passed; not applicable: antenna, rebuilt, levels, record
   fail hold/func/TT: -0.000647 ns (at least 0), u_bcast.stage2_q[241]$_DFF_P_/QN to g_bank[3].u_port.b_last[14]$_DFF_P_/SI; 1 of 36771 endpoints miss, by 0.000647 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - gse
     - gse-leak
   * - setup at SS, worst over both modes
     - +5.2 ps
     - +4.8 ps
   * - hold at SS, TT and FF
     - +0.5, -0.65, +0.5 ps
     - +26.4, +13.4, +6.8 ps
   * - clock slew at TT, worst register pin (limit 60 ps)
     - 32.9 ps (``u_bcast.stage2_q[145]``)
     - 32.4 ps
   * - port registers from their mean arrival, func (limit 50 ps)
     - 21.3 ps at SS, 16.8 at TT, 15.3 at FF
     - passed
   * - static IR drop, worst rail (limit 3%)
     - 2.31%
     - 2.28%
   * - router violations, kit deck markers judged
     - 0, 0 (44,604 stock markers in 13 rules not judged)
     - 0, 0
   * - placed cells, utilization
     - 136,557, 57.6%
     - 136,557, 57.6%

Electrical passes: the capacitance margin closed the last item of run
lone-sink-route. Lock passed, since the locked limits were copied into the clone
beside the project.

Slack fails on one scan link at TT alone. The launching register
``u_bcast.stage2_q[241]`` (SDFHx1, LVT) drives the scan input of
``g_bank[3].u_port.b_last[14]`` through one RVT hold buffer, and at TT the
capture clock comes 0.65 ps too late for it. The flow repairs and checks hold at
SS and FF, and sign-off checks TT as well. A probe on the final database with SS,
TT and FF loaded (``report_checks`` through the register's output) read the same
-0.65 ps, and 411.7 ps of setup slack on the register's other load, the port
``bcast_out[241]``, so the route ECO's hold pass may slow the register by one
flavour. Commit b9c9f21 has the route ECO load TT beside SS and FF.

The leakage ECO's database signs off: ``gse-leak`` passes every check, the
``[frozen]`` comparison with this run's closed database among them, since its
flavour swaps toward RVT slowed the scan link that misses at TT. That pass
stands on a closed database that does not itself sign off.

Project scripts in the same make, all passed: the four-state check and its fault
case, the scan shift of the routed netlist (8 chains), the floorplan check
(57.6%), and the clock report. Leakage ECO: RVT 94.8%, LVT 4.0%, SLVT 1.2%
(``scripts/vt_mix.py``); standard-cell leakage 117.84 to 43.80 uW at TT and
992.31 to 402.89 uW at SS; ``eco/timing.tcl`` after the ECO: SS setup +4.8 ps and
hold +26.4 ps, FF hold +6.8 ps in both modes. The views were built from the ECO's
database and read back.
