Clock balance on the trial route
================================

The fourth route of the frozen outline, built by ``make -k -j 3 signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` in a clean clone of the
project. The stages up to setup repair (``3_setup``) were taken from run
pin-access-route's build folder, whose inputs have the same content, as the
stage script confirmed when it found them up to date. Against run
pin-access-route it has these changes:

* The clock balance is timed on a trial global route (commit e4984e9), where run
  pin-access-route's worst global-route path had 142 ps of clock between two
  leaves that the placement estimate had equalized.
* A BUFx12 beside each bank SRAM's clock gate drives the wire to the SRAM
  (commit fbfe7ba). An ICGx1 over up to 80 um had 0.39 to 0.41 ns of slew at SS.
* The hold stage's electrical repair aims 20% under the slew limit and covers
  ``test_mode``, whose case analysis had kept it out of every repair (0.40 ns on
  its five loads). Scan links between two clock branches with more than 35 ps
  of skew get 15 ps more hold margin.
* The route ECO speeds up the drivers of pins near the slew limit, aims setup
  5 ps above zero, and applies its flavour swaps to the routed database as the
  router wrote it (commit dc5588c, see *Route ECO*).
* Hold is repaired again on the global route (commit 6c6284d), which this run
  showed to be needed (see *Global route*).

The run started at 19:35 on commit fbfe7ba, and was restarted from the tree
stage after each of the last three commits, which touch later stages only. Every
figure below comes from the run's logs and reports unless a probe is named.

Clock tree and hold repair
--------------------------

::

   clock: 8 SRAM gates buffered with BUFx12_ASAP7_75t_L
   clock: clk has 1142 leaves, arrivals 441.5 to 576.3 ps at SS, target 550.6 ps
   clock: 378 delay buffers added to clk
   hold: 6 scan links with more than 35 ps of skew

The balance took six rounds on the trial route (961, 792, 329, 56, 18 and 5
leaves more than 15 ps early) and 378 delay buffers, against 405 in run
pin-access-route. The SRAMs joined the tree 87.8 to 140.8 ps ahead of their
port registers at SS. With the slew margin the hold stage's electrical repair
found 525 slew violations and inserted 683 buffers (71 in run
pin-access-route), and hold repair then needed 8,193 buffers for 4,412
endpoints (9,033 for 4,450). On the trial route only six scan links between
clock branches had more than 35 ps of skew, against 168 on run
pin-access-route's tree with placement parasitics, so the extra margin hardly
acted.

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
     - -53.4
     - -7.27
     - -135.2 at SS
     - 30,394
     - 125,110
     - 3.2%
   * - hold repair (``4_hold``, trial global route)
     - -106.6
     - -10.65
     - 0.0 at FF
     - 31,243
     - 136,299
     - 3.0%
   * - global route, first
     - -157.2
     - -18.36
     - -26.9 at FF
     - 31,243
     - 136,299
     - 3.0%
   * - global route with hold repair (``5_1_grt``)
     - -157.2
     - -18.38
     - 0.0 at FF
     - 31,268
     - 136,642
     - 3.0%

Global route
------------

The first global route met the overflow gate, and the router had started when
its report showed hold at FF missing by 26.9 ps (-880.9 ps in all), every one of
the worst endpoints a scan or data input of bank 1's port. The hold stage had
met hold on its trial route, which is taken before that stage's 8,876 buffers
and sees them only by the placement estimate. A probe of the routed block's
timing at FF gave the cause:

::

   clkbuf_2_0_0_g_bank[1].u_port.gated_clk/Y (BUFx12_ASAP7_75t_L)   9 loads  41.31 fF  18.03 ps
   clkbuf_leaf_24_g_bank[1].u_port.gated_clk/Y (BUFx8_ASAP7_75t_L)  17 loads 14.07 fF  82.37 ps

The branch buffer of bank 1's gated tree sits at (79.6, 58.0) um and drives
seven leaf buffers 40 um east of it, spread over 60 um of height, so its net
carries 41 fF, and on the global route the leaf at (116.6, 77.5) took 82 ps of
wire and buffer at FF. Its registers' scan inputs, fed from bank 0's port, lost
hold. The router was stopped four minutes in, and the global-route stage now
repairs hold on its own route with the hold stage's 10 ps margin and routes the
new buffers incrementally (commit 6c6284d): 261 endpoints took 343 buffers, and
the worst hold slack at FF went from -26.94 to 8.88 ps. Setup at SS stayed at
-157.2 ps, against -107.6 ps in run pin-access-route, on a path that is long by
logic (22 cells from ``u_halo.cmd_region[4]`` to ``u_halo.u_tx.land_bits[17]``,
1,093 ps of data, 15.7 ps of clock skew after reconvergence), with two weak
drivers of 16.5 and 19.2 fF (171 and 303 ps of slew).

The overflow gate reads the first global route's report; the incremental route
of the repair writes none, so it is not gated.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 27037.
   [INFO DRT-0199]   Number of violations = 3065.
   [INFO DRT-0199]   Number of violations = 1877.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:42:58, elapsed time = 01:52:38, memory = 42380.40 (MB), peak = 47705.04 (MB)

The router converged in six iterations, against eight in run pin-access-route
(27,501 / 2,980 / 1,842 / 36 / 2 / 1 / 1 / 0), in 1 h 53 min after pin access,
and the stage took 2 h 5 min (7,516 s). Its peak of 47.7 GB used about 2 GB of
swap. Iteration 0 grew from 6 GB after track assignment to 41 GB by its end in
both runs, with a violation count that is small by comparison, so the memory
goes with the routed area rather than with the violations. Its cause was not
found.

Route ECO
---------

::

   wns max -141.93
   route_eco: slew pass 1, 47 pins within 20 ps of the limit, 16 drivers one flavour faster
   wns max -113.23
   route_eco: setup pass 1, 447 failing endpoints, 2099 cells one flavour faster
   route_eco: setup pass 2, 34 failing endpoints, 90 cells one flavour faster
   route_eco: setup pass 3, 6 failing endpoints, 0 cells one flavour faster
   wns max -3.03
   route_eco: hold pass 1, 3 failing endpoints, 0 cells one flavour slower
   route_eco: 2205 flavour swaps written
   route_eco: 2205 flavour swaps applied to the routed database

The routed database missed setup at SS by 141.9 ps on extracted parasitics
(-157.2 ps at global route). The slew pass found 47 pins within 20 ps of the
limit (1,097 on run pin-access-route's route), so the hold stage's margin had
done most of that work, and its 16 swaps alone gained 28.7 ps. Two setup passes
left -3.03 ps on six endpoints whose paths hold no cell that is not already
SLVT. The worst is an input path, ``halo_tx_ready`` to
``u_halo.u_tx.slot_filled[1]``, with two hold buffers of the 50 ps port hold
margin and a 39-load buffer tree on the way (367 ps from the port to the
register). Its capture clock arrives at 426.9 ps, early-derated, against the
500.6 ps mean arrival that the input budget counts from, although its leaf
(``clkbuf_leaf_169_clk_regs``) lies at 487.4 ps, near the mean of all leaves
(493.0 ps), once routed (probe with SS alone on the final SPEF). The 5% early
derate of the clock path and the input's 500 ps budget leave that path about
370 ps. Hold at FF misses by 1.48 ps on three scan
inputs (``g_bank[1].u_port.c_clear_last``, ``g_bank[1].u_port.b_addr[2]``,
``g_bank[3].u_port.b_clear_last``), which have no cell to slow.

The swaps were applied to the router's database in a second session, as commit
dc5588c intends. The same stage on run pin-access-route's routed database had
given 22 markers of the router's own check in a 34 x 40 um box before and after
the ECO, against 35,811 with the old single session.

Final database and project scripts
----------------------------------

::

   stage 6_final
   setup_SS wns -3.0 tns -5.3
   hold_SS wns 0.0 tns 0.0
   setup_FF wns 0.0 tns 0.0
   hold_FF wns -1.5 tns -2.2
   Design area 31268 um^2 58% utilization.
   vt_mix final: 136642 cells, LVT 20.3%, RVT 76.5%, SLVT 3.2%
   clock SS clk: 17678 registers, insertion 316.3 to 546.5 ps, skew 230.1 ps
   clock FF clk: 17678 registers, insertion 175.1 to 325.5 ps, skew 150.4 ps

Every project script passed on the final database: the four-state reset check
and its fault case, the scan shift of all 17,753 scan flops in eight chains,
the floorplan check (utilization 57.6%), and the clock report, with the SRAMs
95.4 to 184.9 ps ahead of their port registers at SS and 49.9 to 114.7 ps at FF
(at least 30 ps required at FF). Bank 4's SRAM is the closest, at 49.9 ps.

Sign-off
--------

::

   SIGNOFF FAIL gse (not signed off): 22 passed; failed: routing, drc, lvs, electrical, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels
   fail hold/func/FF: -0.001481 ns (at least 0), u_conv.stage_aux[46]$_DFF_P_/QN to g_bank[1].u_port.c_clear_last$_SDFF_PP0_/SI; 3 of 36771 endpoints miss
   fail slew/func/TT: 73.85 ps (at most 60), g_bank[2].u_port.a_addr[7]$_DFF_P_/CLK; 1 of 17757 pins over
   fail pending/*: nothing fails under the pending row gse:drc: remove the row

``signoff run signoff/gse.toml -j 8 --record`` ran in 61 minutes beside the
leakage ECO. Routing, drc, lvs, electrical and record failed on their pending
rows alone, which the findings of this run made stale: the router's own check
of the routed strips, the kit's deck on 114 windows and the trace of the GDS
found nothing, and no pin breaks the slew or capacitance limits at any corner
(379 pins at SS on run pin-access-route). Those rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run pin-access-route (not recorded)
     - Run route-balance
   * - setup at SS
     - -2.6 ps on 2 endpoints
     - +5.4 ps
   * - hold at FF
     - -13.2 ps on 17 endpoints
     - -1.48 ps on 3 endpoints
   * - hold at TT
     - -3.5 ps on 2 endpoints
     - met
   * - port skew at SS
     - 53.4 ps (24 of 1,134 over 50 ps)
     - met
   * - clock slew at TT
     - 80.9 ps on one pin
     - 73.85 ps on the same pin
   * - slew over 0.32 ns at SS
     - 379 pins
     - none
   * - kit deck, rules stock blocks keep clear
     - 4 rules, 37,254 markers
     - none
   * - GDS against the database
     - 16 M2 shapes missing
     - none missing, no short
   * - router's own check
     - not finished
     - passes
   * - static IR drop, VDD and VSS
     - 2.24% and 2.20%
     - 2.30% and 2.15%

The three hold misses are scan links whose only cells are two RVT hold buffers,
from ``u_conv`` into bank 1's port and like it. The route ECO slows logic cells
only, so it found nothing to slow. A pass that also slows the launching register,
where every path into and out of it keeps 40 ps of setup, is the next attempt.
The clock pin with 73.85 ps of slew belongs to a register that the tree builder
hung straight on a branch net of bank 2's gated tree, 55 um from its BUFx12,
with ten other loads spread over 90 um. Neither a flavour swap nor the hold and
slew margins of this run reach it.

What was not checked: the leakage ECO's own sign-off is in
``runs/leakage.rst``. The memory of the detailed router (47.7 GB at its peak) was
not explained.

Route ECO with the launching register
-------------------------------------

After the recorded sign-off, commit 1f49764 let the route ECO's hold pass slow
the register that launches a failing path, where every path into and out of it
keeps 40 ps of setup at SS. A first version read the paths after a register's
swap and stopped on an assertion in the timing graph, since a swapped register's
timing arcs are built anew. The committed version collects every cell first.
``make -k final-signoff final-clock final-scan final-xcheck final-floorplan
SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with the stages to the
detailed route taken over from this run (same input content), ran the route
ECO, finish, GDS, the project's scripts and the sign-off command again:

::

   route_eco: hold pass 1, 3 failing endpoints, 3 cells one flavour slower
   route_eco: 0 hold endpoints left for buffers
   route_eco: 2208 flavour swaps written
   stage 6_final
   setup_SS wns -3.0 tns -5.3
   hold_FF wns 0.0 tns 0.0
   PASS  slack        36 of 37 items passed, 1691 s
           fail pending/*: nothing fails under the pending row gse:slack: remove the row

The three launching registers (``u_conv.stage_aux[46]``, ``[99]`` and ``[158]``)
went one flavour slower, and sign-off met setup and hold at every corner in both
modes.
The project's scripts passed again. Sign-off ended with 26 checks passed, setup
at +5.4 ps and hold at +0.9 ps:

::

   SIGNOFF FAIL gse (not signed off): 26 passed; failed: slack; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack failed only on its pending row, which was removed, and clocks stays open on
the one clock pin at 73.85 ps of slew at TT. The gse figures in
``runs/signoff.csv`` come from this sign-off.
