Pin-access cells kept out
=========================

The third route of the frozen outline, built by ``make -k signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` in a clean clone of commit
2056ae5 into an empty build folder. Against run tall-band-route it has the
estimated wire RC of commit 49f9b0e, hold repair on global-route parasitics
(commit ef9f3cc), the scan port buffers (commit 08cf537), the grid halo (commit
fbc5201), and three changes made for that run's misses:

* AO221x1, AO221x2 and AO32x1 are kept out of synthesis and repair (commit
  18d82ae). Their five or six M1 input pins lie on neighbouring tracks, and in
  run tall-band-route they held 2,580 of the 2,883 M2 end-of-line keep-outs left
  after three router iterations.
* The hold stage repairs slew and capacitance on its trial global route (commit
  cb90367), where the reset's spread had 0.91 ns of slew behind 304 ps of wire.
* Hold repair sees the ``clk`` inputs' minimum delay 50 ps early (same commit),
  since their hold fell by up to 57 ps from the hold stage to sign-off.

While the router ran, the clone was moved to commit 1b07664, whose only change
is the route ECO, and the route ECO script of commit c558164 was taken into it
before that stage ran (see *Route ECO*). Every earlier stage's inputs are those of
commit 2056ae5, which the stage script confirmed when it found them up to date.
The run started at 11:40 and the router at 13:44. Every figure below comes from the
run's logs and reports unless a probe is named.

Placement and clock tree
------------------------

::

   vt_mix synth: 121718 cells, LVT 19.4%, RVT 80.6%, SLVT 0.0%
   floorplan: cells 16825 um2, macros 11958 um2, core 204.336 x 265.680 um, utilization 53.0%
   clock: clk has 1142 leaves, arrivals 436.1 to 606.2 ps at SS, target 566.2 ps
   clock: 405 delay buffers added to clk

Keeping the three cells out added 2,527 cells (2.1%) to synthesis. The hold
stage's electrical repair on the trial route found 44 slew and one capacitance
violation and inserted 71 buffers, and hold repair then needed 9,033 buffers for
4,450 endpoints (7,640 in run tall-band-route, without the port margin and on
placement parasitics).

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
     - -962.8
     - -436.7
     - -12.9 at FF
     - 29,977
     - 122,449
     - 0.1%
   * - setup repair (``3_setup``)
     - -39.9
     - -8.35
     - 0.0 at SS
     - 30,016
     - 122,691
     - 2.3%
   * - clock tree (``4_cts``)
     - -45.4
     - -3.57
     - -92.0 at SS
     - 30,390
     - 125,103
     - 3.0%
   * - hold repair (``4_hold``, trial global route)
     - -81.9
     - -9.96
     - 0.0 at FF
     - 31,194
     - 136,053
     - 2.8%
   * - global route (``5_1_grt``)
     - -107.6
     - -19.41
     - -8.7 at FF
     - 31,194
     - 136,053
     - 2.8%

At global route the reset's spread is gone from the worst paths (its worst
endpoint, ``u_core_reset_sync.meta_q``, has 102 ps of slack). Setup is -107.6 ps
against -155.6 ps in run tall-band-route, and hold -8.7 ps at FF against
-21.7 ps.

The worst path runs from ``u_halo.cmd_region[4]`` to
``u_halo.u_tx.u_region.a_addr[0]``. Its logic takes 944 ps, and the clock
costs it 142 ps more: the launch leaf arrives at 598.4 ps and the capture leaf
at 456.6 ps. Both leaves were within 15 ps of the target when the tree was
balanced on placement parasitics. A probe timed the tree stage's database on
both estimates. The global route put the capture flop 44 ps earlier than the
placement estimate (516.7 against 560.8 ps) and the launch flop 28 ps later
(598.4 against 570.0 ps), while the launch branch holds four of the delay
buffers that the balance added. Commit e4984e9 therefore balances the tree on a
trial global route. Run from this run's setup database (probe, not routed), it
brings the leaves' spread at global route from 15.6 to 9.9 ps and setup at SS
from -139.3 to -83.3 ps (``doc/physical.rst``, section *Clocks, scan and
threshold voltages*).

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              743914        298720           40.16%             0 /  0 /  0
   M3             1046195        505717           48.34%             0 /  0 /  0
   M5             1125647        396772           35.25%             0 /  0 /  0
   Total          6338445       1830512           28.88%             0 /  0 /  0

Detailed route
--------------

The router ran on 12 threads and reached zero violations after eight
iterations, in 2 hours 21 minutes with pin access (10.5 minutes), within the
budget of about two and a half hours. Each of the first iterations left fewer
violations than the same iteration of the two earlier routes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - tall-band-route
     - third-full-pass
     - M2 end-of-line keep-outs
     - Time (min)
   * - 0
     - 27,501
     - 37,258
     - 51,653
     - 7,584 (15,492)
     - 41.8
   * - 1
     - 2,980
     - 7,229
     - 14,492
     - 663 (3,705)
     - 51.1
   * - 2
     - 1,842
     - 5,629
     - 12,556
     -
     - 21.8
   * - 3
     - 36
     - not run
     - not run
     -
     - 8.5
   * - 4 to 7
     - 2, 1, 1, 0
     - not run
     - not run
     -
     - 3.2

::

   [INFO DRT-0199]   Number of violations = 2980.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    147     21      0     46      0      2      0      2      0      0
   Metal Spacing       53     40    452      0     33      0      3      0     70      0      5
   Recheck              8    447    330      0     40      0      0      0      0      0      0
   Short                0     77     80      0     33      0      2      0      8      0      2
   eolKeepOut           0    663     97      0    175      0     15      0      2      0      1
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:10:10, elapsed time = 02:06:34, memory = 41047.66 (MB), peak = 46281.82 (MB)
   [INFO ANT-0001] Found 0 pin violations.

With the three cells kept out, the M2 end-of-line keep-outs fell by half in the
first iteration and by 82% in the second, and the route converged, where the
earlier routes were stopped at three iterations with 5,629 and 12,556
violations. The router's memory peaked at 46.3 GB, as before, and its cause is
still not found (run tall-band-route).

Route ECO
---------

The route ECO extracted the routed database and swapped flavours:

::

   wns max -83.04
   tns max -6733.78
   route_eco: setup pass 1, 334 failing endpoints, 1625 cells one flavour faster
   wns max 0.00
   route_eco: hold pass 1, 17 failing endpoints, 0 cells one flavour slower
   route_eco: 17 hold endpoints left for buffers, buffers off

One pass of swaps met setup at SS. The 17 hold endpoints at FF are scan inputs
of bank 7's port, the worst ``g_bank[7].u_port.c_east`` at -13.25 ps. None has
a logic cell that could be slowed.

The stage was first run with hold buffers (commit 9cbde89). ``repair_timing
-hold`` and ``insert_buffer`` both stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` once a cell had been swapped, so the buffers were placed from
odb instead: 78 BUFx2 with a 5 ps margin, legalized within 0.8 um with the other
136,053 cells locked, and 148 nets to route again. The detailed router's first
iteration then went through the whole block at the full route's pace (10% in
5 minutes, 30.6 GB), so it would have taken about as long as the route itself.
We stopped it, and commit c558164 places the buffers only on request
(``ROUTE_ECO_HOLD_BUFFERS=1``). The stage that the run kept is the one with
swaps alone.

After fill and the finish stage's own extraction:

::

   setup_SS wns 0.0 tns 0.0
   hold_SS wns 0.0 tns 0.0
   setup_FF wns 0.0 tns 0.0
   hold_FF wns -13.2 tns -94.7
   vt_mix final: 136053 cells, LVT 19.9%, RVT 77.2%, SLVT 2.9%

.. list-table::
   :header-rows: 1

   * - Final database, flow's extraction
     - tall-band-route
     - pin-access-route
   * - router violations
     - 5,629 (three iterations)
     - 0
   * - setup WNS at SS
     - -223.7 ps
     - 0.0 ps
   * - hold WNS at FF
     - -28.6 ps
     - -13.2 ps (17 endpoints)
   * - cells, SLVT
     - 128,705, 3.1%
     - 136,053, 2.9%

``runs/layout.png`` is drawn from this run's final database (``make
picture``).

Project scripts
---------------

``make -k -j 3 signoff`` ran the project's own scripts on the final database
and netlist, and every one passed:

::

   xcheck: PASS four-state reset check
   xcheck: PASS the check caught the fault of tests/cases/xcheck_unreset.patch
   scan_shift: PASS scan shift of build/gse/6_final.v
   check_floorplan: core 204.34 x 265.68 um, utilization 57.5%
   clock SS clk: 17678 registers, insertion 337.7 to 561.7 ps, skew 224.0 ps
   clock FF clk: 17678 registers, insertion 185.8 to 331.0 ps, skew 145.2 ps
   clock FF: PASS

The SRAMs run 65.2 to 156.6 ps ahead of their port registers at SS and 57.6 to
115.5 ps at FF, against the 30 ps that the clock report asks for at FF. Which
registers make the 224.0 ps spread over all registers at SS was not looked at.
The balance leaves out registers that hang straight on a gate or the port.

Sign-off of this route
----------------------

The sign-off command started at 17:37 on 8 jobs, beside the project's scripts.
It had not ended when this record was written (routing and the last checks were
still running), so nothing was recorded. These checks had ended, each against the pending list of commit 1b07664, whose rows
still carried run third-full-pass's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What fails
   * - size, design, structure, bench, equiv, coverage, crossings, placement,
       gatesim, power, rtl, grid, parasitics, corners, mutants, ir, macros,
       exceptions, constrained, sdc
     - pass
     - (ir: VDD 2.24%, VSS 2.20%)
   * - clocks
     - 13 of 16 items
     - port registers of ``clk`` up to 53.4 ps from their mean at SS (24 of 1,134
       over 50 ps, worst ``u_ctrl.pass_count_q[4]``), and 80.9 ps of clock slew
       at TT on ``g_bank[2].u_port.a_addr[7]`` (limit 60 ps), in both modes
   * - slack
     - 31 of 36 items
     - setup at SS -2.6 ps on 2 endpoints (``bcast_in[128]`` to
       ``u_bcast.stage1_q[128]``); hold -13.2 ps at FF on 17 endpoints and -3.5 ps
       at TT on 2, the worst from ``g_bank[4].u_port.c_read`` to
       ``g_bank[7].u_port.c_east`` (a scan link), the same in shift
   * - electrical
     - 7 of 13 items
     - slew over 0.32 ns on 379 pins at SS (worst the gated clock of bank 3's
       SRAM gate, 0.414 ns), on 3 at TT and 2 at FF
   * - lvs
     - 6 of 7 items
     - no short; 16 wires or vias of the database are missing from the GDS, all
       on M2
   * - drc
     - 2 of 7 items
     - corner-to-corner spacing (M3.S.6 2,101 markers, M2.S.6 268, V1.S.3 27) and
       V1 enclosure by M2 (V1.M2.EN.2, 34,858 markers), spread over the die (a
       median of 326 a window); the deck ran on 114 of 567 windows

Against run third-full-pass the setup miss fell from -259.9 ps on 1,771
endpoints to -2.6 ps on 2, the hold miss at FF from -29.1 ps on 266 endpoints
to -13.2 ps on 17, the slew misses at SS from 1,857 pins to 379, and the 428
shorts of the three-iteration route to none. The router ended with no violation,
while the kit's deck still finds the corner-to-corner and via-enclosure rules.

Later analysis of this run found the cause in the route ECO, which extracted
parasitics in the session that then wrote ``5_3_eco.odb``. Extraction rewrites
every wire and drops the router's patches: ``5_2_route.odb`` holds 236,299 of
them (163,396 on M2, mostly 23 x 18 nm), ``5_3_eco.odb`` and ``6_final.def`` none.
Each V1.M2.EN.2 marker lies on a VIA12 under a VIA23 whose 28 x 18 nm M2 pad had
been widened by such a patch to a 14 nm end cap, and the corner-to-corner
markers lie on wire ends that a patch had joined. The 16 missing M2 shapes are
6 x 18 nm ends of signal wires onto flop pins, which the rewritten wires carry
as chained paths that the GDS stream extends only at their two ends. With the
router's wiring put back into this run's final DEF, the kit's deck found none of
the four rules on the same 114 windows, and none of the 16 shapes was missing.
The router's own check of a 34 x 40 um box found 22 markers on ``5_2_route.odb``
and 35,811 on the same database once extracted in the session (shorts, rect-only
and min-area errors). Commit dc5588c applies the ECO's swaps to the router's
database in a session of its own.
