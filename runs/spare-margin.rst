Spare cells and the 6 ps hold margin
====================================

The first full pass with the spare clusters and the new hold margins, started by
``make -k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` in a
clean clone of commit 3c2103e at 08:14 (UTC). The clone was pulled to commit
646943d before its hold stage began, which raised the hold stage's buffer cap from
20% to 40%. No stage before it has other inputs in the two commits.

The specification now keeps 6 ps of hold slack beyond the 8 ps uncertainty
(``hold_slack_ns``, for the chip's flat timing). Release 1.1 ended at +0.8 ps at FF.

Where release 1.1 lost its hold margin
--------------------------------------

``scripts/hold_trace.tcl`` lists every hold endpoint under 40 ps at one corner,
with its launching register, whether the two registers hang on different clock
gates, and both clock arrivals. It was run at FF on run release-1.1's databases:
``5_1_grt.odb`` on a fresh global route, ``5_2_route.odb`` with the extraction that
the route ECO made before its swaps, and ``6_final.odb`` with the final extraction.

::

   hold_trace: FF func, 20869 endpoints under 40 ps, setup 167.54 ps, hold -0.48 ps, 136733 cells
   hold_trace: FF func, 1262 endpoints under 12 ps, setup 185.82 ps, hold -0.34 ps, 136733 cells
   hold_trace: FF func, 22145 endpoints under 40 ps, setup 191.23 ps, hold 0.78 ps, 136733 cells

The final figure matches sign-off's (+0.8 ps at FF on the same scan link,
``u_conv.stage_aux[203]`` to ``g_bank[2].u_port.clear_row[2]/SI``). Most of the loss
comes between the global route and the extraction, not from the route ECO (-0.34
to +0.78 ps) or the leakage ECO. The estimate put the clock about 27 ps late at FF
at both ends (median drop of both arrivals after routing), and where the two
registers hang on different clock gates, the two branches erred by up to 28 ps
apart. Of the 92 endpoints under 8 ps at the end, 66 were scan links between two
branches, and only 6 were functional (``D``) pins. *Physical design*, section *Hold
margin*, has the loss by kind of endpoint and the margins drawn from it: 16 ps
before routing, scan links between two branches 10 ps more, 7 ps in the route ECO
and 6 ps kept by the leakage ECO. The old extra margin for scan links had applied
only above 35 ps of skew at FF, and in run release-1.1 no link reached that
(``hold: 0 scan links with more than 35 ps of skew``).

Trial of the margins on release 1.1's tree
------------------------------------------

Before the pass reached its hold stage, the new hold and global-route stages ran on
run release-1.1's clock-tree database (``4_cts.odb``, no spare cells), 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - endpoints under the margin at the hold stage
     - 4,411
     - 8,992
   * - hold buffers, hold stage
     - 6,967
     - 11,939
   * - hold at FF after the global-route repair
     - +9.77 ps
     - +16.00 ps
   * - setup at SS after the global-route repair
     - -68.8 ps
     - -61.8 ps
   * - cell area after the global-route repair
     - 31,275 um2
     - 31,735 um2

The margin costs about 5,000 buffers (460 um2, 0.8% of the core) and no setup on
that tree (-61.8 against -68.8 ps). The hold stage ended short of its margin in both the trial and the pass
(``RSZ-0064``, unable to repair all hold checks within margin), worst on the halo
receiver's input registers (``u_halo.u_rx.in_data``). The global-route stage then
met the margin everywhere. The trial ran on 4 threads, so its figures are not a
repeat of release 1.1's stages.

The pass, stage by stage
------------------------

Cells are counted by ``scripts/vt_mix.py`` (the spare cells included from the
floorplan on). Setup is the stage report's WNS at SS on the stage's own
parasitics, which reports no positive slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, release 1.1
     - Cells, this pass
     - Setup, release 1.1 (ps)
     - Setup, this pass (ps)
   * - synthesis
     - 121,718
     - 121,718 (the same netlist, byte for byte)
     -
     -
   * - floorplan
     - 121,718
     - 123,316 (1,598 spare cells)
     -
     -
   * - placement
     - 115,572
     - 117,170
     -
     -
   * - electrical repair
     - 122,449
     - 124,120
     - -962.8
     - -1,146.0
   * - setup repair
     - 122,691
     - 124,322
     - -39.4
     - -132.8
   * - clock tree
     - 125,118
     - 126,566
     - -44.2
     - -142.7
   * - hold repair
     - 136,370
     - 142,925
     - -45.0
     - -164.3
   * - global route
     - 136,733
     - 144,442
     - -68.8
     - -182.2

The clock tree's balance added 313 delay buffers (410 in release 1.1). Hold repair
found 9,049 endpoints under its margin and added 12,927 buffers, the global-route
stage 1,061 more (6,967 and 363 in release 1.1), and after it hold at FF was
+15.36 ps on the global route (``worst slack min 15.36``). The global route had no
overflow (28.8% of the capacity used). The detailed router's first pass left
27,033 violations (27,185 in release 1.1).

Setup
-----

Setup repair ended at -132.8 ps, where release 1.1 reached -39.4 ps, so this pass
was already far behind before any hold buffer. The hold stage cost 21.6 ps more and
the global route 17.9 ps. The worst path of the setup stage runs from
``u_halo.busy_4[5]`` to ``east_upd[268]``, every cell on it already SLVT, through
two long chains of wire buffers. Its inverter ``_133942_`` stood at x = 170.7 um in
this placement and at 120.6 um in release 1.1's, so the path runs from the west
column out to the east end of the middle band and back. With every cell at SLVT, the route ECO's flavour swaps cannot mend it. The
trial above shows that the margin alone costs no setup on release 1.1's placement,
so the loss comes from the placement, which the spare cells changed. That is the
next work: setup repair that reaches such paths (the timing-driven placement that
``PLACE_TIMING_DRIVEN=1`` turns on, or setup repair of more than the worst 5% of
endpoints), judged at the global route before another detailed route.

Where machines part
-------------------

The stages of run release-1.1 (commit 65ecaf7) were run again on this session's
machine from its own sources, 8 threads as before. Synthesis, the floorplan and
placement gave netlists equal byte for byte to release 1.1's. The electrical
repair stage (``3_resize``) is the first that parts: ``repair_design`` inserted
6,179 buffers against 6,180, and the setup TNS moved from -436,597 to -436,587 ps.
Every later stage starts from that difference. Whether two runs on one machine
part in the same place was not tried, and it is not known whether this machine is
the one that built run release-1.1. The rebuild of commit 4041bb7 on another
machine differed in the same stages and later (hold buffers 6,250 and 303, delay
buffers 442, setup +5.4 ps and hold +0.19 ps at sign-off), and its stage netlists
were not compared.

Spare cells
-----------

The floorplan placed 94 clusters, 1,598 cells, and the floorplan check counted them
at the floorplan and at placement:

::

   check_floorplan: spare cells in west: 918 in 54 clusters
   check_floorplan: spare cells in middle: 340 in 20 clusters
   check_floorplan: spare cells in channel_0: 51 in 3 clusters
   check_floorplan: spare cells in east: 102 in 6 clusters
   check_floorplan: spare cells in north: 17 in 1 clusters
   check_floorplan: spare cells in south: 17 in 1 clusters

With the east strip's clusters removed, the check fails with ``region east holds
no spare cells`` (``tests/cases/spare_faults.tcl``, in CI). A first floorplan marked
the spare cells dont-touch before the power grid, and ``global_connect`` then skipped
them (``ODB-0383``), so they are now marked after it and the check fails a spare
cell with an open supply pin. ``signoff run --only structure`` on a placed database
with the clusters passed with no ``[[allow]]`` for them (``0 unlisted constant
outputs``), since their outputs drive no net.

After routing
-------------

The detailed route took 1 h 45 min (27,033 violations after the first pass, none
after the seventh). On its extraction, before any swap, the worst hold over SS, TT
and FF was already +7.94 ps and the route ECO found no endpoint under its 7 ps aim:

::

   wns max -174.20
   worst slack min 7.94
   route_eco: setup pass 1, 1000 failing endpoints, 3743 cells one flavour faster
   wns max -103.55
   route_eco: setup pass 8, 10 failing endpoints, 0 cells one flavour faster
   wns max -95.01
   route_eco: 0 hold endpoints left for buffers, 0 under 7 ps

Sign-off of the closed database (``signoff run signoff/gse.toml --record`` in the
make) gave SIGNOFF FAIL, 27 checks passed, ``slack`` and ``goals`` failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This pass
   * - hold at SS, TT, FF (both modes)
     - +4.5, +2.4, +0.8 ps
     - +24.4, +16.9, +7.9 ps
   * - ``hold_slack_ns``
     - 0.0008
     - 0.007943 (goal at least 0.006, met)
   * - setup at SS
     - +6.9 ps
     - -100.1 ps, 9 of 36,775 endpoints
   * - cells, cell area
     - 136,733, 31,275 um2
     - 144,442 (1,598 spares), 31,864 um2 at global route
   * - hold buffers, hold stage and global route
     - 6,967 and 363
     - 12,927 and 1,061
   * - leakage TT, SS before and after the leakage ECO
     - 117.43 to 45.99, 990.55 to 416.70 uW
     - 118.34 to 84.10, 1,004.49 to 757.40 uW

The hold goal is met on the closed database, and sign-off asks for its pending row
to be removed for ``gse``. The rows in ``signoff/pending`` name only what a finished
sign-off showed to fail: ``gse:slack:setup/func/SS`` with the setup figure of this
run, and ``gse-leak:goals:hold_slack_ns`` with 5.2 ps, read by the last finished
sign-off of the leakage ECO (run release-1.1). The worst setup path runs from the input
``halo_tx_ready`` (500 ps budget) to ``u_halo.u_tx.used[4]``. It holds two hold
buffers (``hold9709``, ``hold11058``, SLVT after the route ECO) ahead of a fan-out
chain of eight slew buffers, so it is a path where the hold margin and setup meet:
the hold stage repairs input ports with its 16 ps margin on top of the 50 ps port
margin. Equivalence, ``rtl``, structure, grid, LVS, DRC and routing passed with the
spare cells in. The leakage ECO recovered much less than in release 1.1 (RVT 83.3%,
SLVT 1.4%), since it keeps every endpoint's setup and hold guards and this database
starts with failing setup.

What was not run
----------------

The sign-off of the leakage ECO's database was still running when the session
ended, so its figures are not in this record, nor were the views read back. The next pass
must keep the input ports' hold repair off their setup paths (the port margin and
the hold margin together, 66 ps, are more than such a path can carry) and recover
the setup repair described above.
