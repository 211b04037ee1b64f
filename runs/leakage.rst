Leakage recovery
================

The leakage ECO takes cells of the closed database one flavour slower (SLVT to
LVT, LVT to RVT) where their slack allows, and keeps setup and hold at SS and FF
where they were. It is a script on the closed database (``eco/leakage.tcl``) with
make targets of its own (``eco/eco.mk``) and its own sign-off configuration
(``signoff/gse_leak.toml``). It writes into ``build/gse-leak``, so ``make`` still
rebuilds the frozen design's database as it is.

No closed database exists yet. This record is of two trials on databases of run
pin-access-route, the full flow of commit 2056ae5: the first on its hold-repaired
database (``4_hold.odb``) with placement-estimated parasitics, while the run was
still going, and the second on its routed final database with the finish stage's
extraction. That database misses setup and hold at sign-off (``signoff/pending``),
so it is not closed either. Nothing here has been signed off.

The ECO
-------

* Every cell may move one flavour slower, registers included, since they hold
  about half of the leakage (53.9 of the 110.0 uW at TT in the first trial).
  The clock network's cells (drivers of the nets that the tree marks as clock
  nets), the synchronizers' flops (``meta_q`` and ``sync_q``), macros, physical
  cells and dont-touch cells keep their flavour.
* Five passes take every candidate whose worst setup slack at SS is at least
  300, 150, 80, 40 and 20 ps. After each pass an endpoint must keep 10 ps of
  setup slack and 0 ps of hold slack. An endpoint that started below that may
  lose at most 1 ps, and one that met its check at the start must still meet it.
* On a failing path the pass's cells go back, and stay at their flavour from
  then on. If the path has none of them, its neighbours go back: the cells that
  load its nets, those that drive its cells' other inputs, and the registers on
  its registers' clock nets. If that is not enough, the pass's cells in the whole
  fan-in of its endpoint go back. A slower flavour has about 3.5% less input
  capacitance, and the timer carries the worst input slew on to a cell's output,
  so a path can lose slack to a swap beside it.
* From the sixth of ten rounds a failing endpoint takes back its whole fan-in at
  once. Whatever still fails after the tenth round takes back the rest of the
  pass, which leaves the timing of the pass before.
* Timing is that of the flow: the functional constraints with ``scan_en`` free,
  SS and FF in one session, and the hold of ``rst_n`` checked as in shift.
* The script stops with ``leakage: FAIL`` when a path cannot be mended, when a
  net has lost its parasitics, or when SLVT is over 28% or RVT under 32% of the
  cells.

The kit's three flavours of a cell have the same size and pin shapes and differ
only in their implant layers (``LVTN``, ``RVTN`` and the others), so a swap moves
no pin and no route. The script still compares the LEF shapes of each pair that
it uses, and lists the nets of any cell whose pins differ. ``eco/route.tcl``
routes nothing and passes the database on. On a routed database it stops if the
list is not empty, because a new route would break the frozen layers of the ECO's
sign-off, and the detailed router would work through the whole block again (2.4
hours in run pin-access-route). ``make eco-finish`` then runs the flow's own
``flow/finish.tcl`` in the ECO's folder (fill, DEF, netlist, extraction), ``make
eco-gds`` streams the GDS as ``make gds`` does, and ``make leakage-report`` and
``make eco-timing`` compare the closed database with the ECO's.

The resizer drops its estimated parasitics on the nets of a swapped cell and
leaves them bare. In our first trial, on the placement-repaired database, the
nets of a flop and an inverter lost their wire, and hold at an SRAM input read
2.6 ps worse for it. A trial therefore writes its estimate to SPEF and reads it
back, as the closed database's extraction is read. Parasitics read from SPEF
stayed on every net in a probe of 3,001 swaps on that database, and the script
fails if any net is bare at the end.

Leakage report
--------------

``scripts/leakage_report.tcl`` sums the Liberty leakage of the standard cells of
a database or netlist at one corner per session, from the kit's files that
``flow/config.tcl`` names for that corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty files
     - Conditions
   * - TT
     - ``asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*``
     - 0.7 V, 25 C
   * - SS
     - ``asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*``
     - 0.63 V, 100 C

The script reads each file's ``nom_voltage`` and ``nom_temperature`` and stops if
they are not those of the corner. With both corners in one session, OpenSTA 26Q2
gave zero power at the second one, so each corner has a session of its own. The
kit gives leakage by input state, and every pin is set to a probability of 0.5,
so the figure depends on the cells and not on the logic around them. Left to
propagate, the SRAM outputs have no function and no activity, and the 1,056 cells
that they drive read as zero.

The ten SRAMs are left out. The fakeram views have one corner (0.7 V, 25 C) with
a fixed leakage from the memory generator (128.9 uW each), which no corner moves
and no Vt swap touches.

The report fails on a corner without Liberty, on a Liberty file at other
conditions, on a cell without Liberty or without leakage, and on a netlist
without cells. ``make leakage-cases`` checks the first and the last
(``tests/cases/leakage_no_cells.v``), and both were caught.

Trial on the hold-repaired database
-----------------------------------

This trial ran the scripts of commit dda8d25. Their setup guard reached the
timer in seconds where it takes ps, so it held endpoints at 0 ps of setup slack
instead of 10 ps (see *Trial on the routed database*). We ran the commands of
``eco/eco.mk`` by hand on 4 threads, with the trial's database in place of the
closed one and its estimate in place of the extraction:

::

   BUILD_DIR=build/trial/hold ECO_START=build/trial/4_hold.odb ECO_SPEF= \
     openroad -exit -no_init -threads 4 eco/leakage.tcl
   BUILD_DIR=build/trial/hold openroad -exit -no_init -threads 4 eco/route.tcl
   LEAKAGE_DESIGN=... LEAKAGE_CORNER=TT|SS openroad ... scripts/leakage_report.tcl
   TIMING_ODB=... TIMING_MODE=func|shift openroad ... eco/timing.tcl

The swap took 16 minutes. Its log, pass by pass:

::

   leakage: 27838 candidate cells, 1789 clock-network cells kept
   leakage: pass at 300 ps, 15421 cells one flavour slower, 1428 taken back
   leakage: pass at 150 ps, 5460 cells one flavour slower, 202 taken back
   leakage: pass at 80 ps, 3251 cells one flavour slower, 830 taken back
   leakage: pass at 40 ps, 1872 cells one flavour slower, 472 taken back
   leakage: pass at 20 ps, 1012 cells one flavour slower, 579 taken back
   leakage: 22620 cells swapped, 3511 taken back, 0 nets to route again
   route: 0 nets to route again

Standard-cell leakage, from ``scripts/leakage_report.tcl`` on ``4_hold.odb`` and
on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (uW)
     - After (uW)
     - Change
     - Registers before (uW)
     - Registers after (uW)
   * - TT, 25 C
     - 109.95
     - 51.86
     - -52.8%
     - 53.89
     - 16.20
   * - SS, 100 C
     - 940.35
     - 460.37
     - -51.0%
     - 493.90
     - 151.37

Of the 51.86 uW left at TT, the 1,929 SLVT cells that repair added carry 26.90
uW, which is more than all 128,080 RVT cells (13.15 uW).

Vt mix of the 136,053 cells, from ``scripts/vt_mix.py`` on each netlist:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Before
     - After
   * - LVT
     - 25,821 (19.0%)
     - 6,044 (4.4%)
   * - RVT
     - 106,439 (78.2%)
     - 128,080 (94.1%)
   * - SLVT
     - 3,793 (2.8%)
     - 1,929 (1.4%)

Setup and hold in ps, worst slack and failing endpoints, from ``eco/timing.tcl``
with each mode's sign-off constraints (``scan_en`` held at 0 in the functional
mode) and the placement estimate:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Before
     - After
   * - func, SS, setup
     - -106.5 (451)
     - -106.6 (451)
   * - func, SS, hold
     - -31.4 (81)
     - -16.9 (22)
   * - func, FF, setup
     - +138.4
     - +138.4
   * - func, FF, hold
     - -59.9 (288)
     - -59.9 (266)
   * - shift, SS, setup
     - +669.1
     - +630.1
   * - shift, SS, hold
     - -31.4 (8)
     - -10.5 (7)
   * - shift, FF, setup
     - +830.8
     - +818.3
   * - shift, FF, hold
     - -59.4 (21)
     - -52.2 (21)

The misses are the trial database's own. Hold repair in the flow worked on the
parasitics of a trial global route, on which this database meets hold at both
corners (``4_hold.rpt``), and the placement estimate used here differs. In the
flow's constraints the script's guard found no endpoint that lost more than the
1 ps tolerance, and in the sign-off constraints the worst functional setup path
lost 0.1 ps. The slower registers took 39 ps of the shift mode's 669 ps of setup
slack at SS.

The sign-off ``frozen`` check of ``signoff/gse_leak.toml`` ran with the trial's
database as the start and the ECO's as the final one (``-D
closed=build/trial/closed -D eco=build/trial/eco_final``, links to ``4_hold.odb``
and ``5_3_eco.odb``). All 24 items pass: ports, pins, pin order, outline,
placement, clock tree, logic and M1 to M9 with V1 to V8, each with 0 changes::

   figures: cells_added=0 cells_removed=0 cells_resized=22620 cells_moved=0 nets_rerouted=0

The trial database has no routes, so the layer items compared no wires.

Trial on the routed database
----------------------------

This trial ran on the routed final database of run pin-access-route
(``6_final.odb``, with the finish stage's ``6_final.spef``, ``6_final.def``,
``6_final.v``, ``6_final.gds`` and the run's ``1_synth.v`` copied into
``build/gse``), with the scripts of commit 42c1ba4. The make targets ran as they
stand, on 4 threads. ``make -o finish`` kept make from rebuilding the flow behind
the ECO, so ``ECO_START`` and ``ECO_SPEF`` kept their defaults:

::

   make -o finish THREADS=4 eco-swap
   make -o finish THREADS=4 eco-gds
   make -o finish THREADS=4 leakage-report eco-timing

Three faults of the swap script showed on this database, and are fixed (commit
e7acf16):

* The guard's limit went to ``find_timing_paths`` in seconds, while the command
  takes the user's time unit (ps). The setup guard was therefore 1e-11 ps, not
  10 ps. With the limit in ps, 42 endpoints start under it, where the script had
  found none.
* In the pass at 80 ps the script stopped with ``invalid command name "NULL"``.
  The fan-in of a path from an input port holds the top instance, which has no
  database instance, and it is now skipped.
* With the guard at 10 ps, the pass at 20 ps still had 31 failing endpoints after
  ten rounds that took back a few cells each, and the script stopped. The
  fan-in rule and the fallback of *The ECO* were added for it. In the run below
  the fan-in rule was enough.

The swap took 822 s, with a peak of 4.75 GB. Its log, pass by pass:

::

   leakage: start, SS setup 0.2 ps (TNS 0.0 ps), hold 8.2 ps (TNS 0.0 ps)
   leakage: start, FF setup 207.1 ps (TNS 0.0 ps), hold -13.2 ps (TNS -94.7 ps)
   leakage: 29295 candidate cells, 1789 clock-network cells kept
   leakage: 42 endpoints start under the 10 ps setup guard, 17 under 0 ps of hold
   leakage: pass at 300 ps, 15718 cells one flavour slower, 233 taken back
   leakage: pass at 150 ps, 5832 cells one flavour slower, 191 taken back
   leakage: pass at 80 ps, 4358 cells one flavour slower, 1321 taken back
   leakage: pass at 40 ps, 2722 cells one flavour slower, 1523 taken back
   leakage: pass at 20 ps, 1638 cells one flavour slower, 1491 taken back
   leakage: 24638 cells swapped, 4759 taken back, 0 nets of changed pins
   leakage: end, SS setup 0.1 ps (TNS 0.0 ps), hold 11.5 ps (TNS 0.0 ps)
   leakage: end, FF setup 201.1 ps (TNS 0.0 ps), hold -10.7 ps (TNS -20.5 ps)
   route: 137117 of 137133 signal nets routed, 0 with changed pins

The finish stage found the rows full ("Placed 0 filler instances") and took 388
s. Its extraction has the routed database's 137,133 nets and 1,728,514 coupling
capacitances. The GDS was streamed in 27 s. A diff of the two DEFs finds 24,638
component lines that differ, each in the flavour of its master alone, and
``NETS`` and ``SPECIALNETS`` equal line for line.

Standard-cell leakage, from ``scripts/leakage_report.tcl`` on the routed database
and on the ECO's final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (uW)
     - After (uW)
     - Change
     - Registers before (uW)
     - Registers after (uW)
   * - TT, 25 C
     - 112.55
     - 49.50
     - -56.0%
     - 53.89
     - 12.77
   * - SS, 100 C
     - 958.83
     - 438.78
     - -54.2%
     - 493.90
     - 121.68

Vt mix of the 136,053 cells, from ``scripts/vt_mix.py`` on each final netlist
(``--min-rvt 32`` passes on the ECO's):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Before
     - After
   * - LVT
     - 27,110 (19.9%)
     - 5,737 (4.2%)
   * - RVT
     - 104,982 (77.2%)
     - 128,423 (94.4%)
   * - SLVT
     - 3,961 (2.9%)
     - 1,893 (1.4%)

Setup and hold in ps, worst slack and failing endpoints, from ``eco/timing.tcl``
with each mode's sign-off constraints and the finish stage's extraction:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Before
     - After
   * - func, SS, setup
     - -3.3 (2)
     - -3.6 (2)
   * - func, SS, hold
     - +8.2
     - +11.5
   * - func, FF, setup
     - +204.5
     - +198.5
   * - func, FF, hold
     - -13.2 (17)
     - -10.7 (7)
   * - shift, SS, setup
     - +700.5
     - +660.7
   * - shift, SS, hold
     - +22.5
     - +23.8
   * - shift, FF, setup
     - +853.8
     - +840.2
   * - shift, FF, hold
     - -0.3 (2)
     - +5.3

Every check that was met is still met. The hold misses at FF are the 17 scan
inputs of bank 7's port that the route ECO left, and the swaps cut them to 7.
The two functional setup misses at SS lost 0.3 ps. The guard did not see them,
because the script reads the constraints before the extraction, as the flow's
stages do, so the port budgets are resolved against the mean clock arrival on
estimated wires. The database before the ECO then meets setup at SS by 0.2 ps.
A probe on that database with the flow's constraints read after the SPEF, SS
alone, found the sign-off command's figure::

   u_bcast.stage1_q[128]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1412.78 1415.41   -2.63 (VIOLATED)
   u_bcast.stage1_q[130]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1424.19 1424.99   -0.81 (VIOLATED)

``make leakage-cases`` then caught all three of its bad inputs in 33 s: the two
of the leakage report and a new one for the route stage, the swap database with
a list that names ``force_valid`` (``tests/cases/eco_changed_pins.txt``). The
``--min-rvt`` case of ``scripts/vt_mix.py`` was caught again.

The sign-off command was not run on the ECO's database (``signoff run
signoff/gse_leak.toml`` takes about 75 minutes and much of the memory, which a
detailed route on this machine needed at the time).

On run route-balance's final database
-------------------------------------

``make -k signoff`` of run route-balance (``runs/route-balance.rst``) ran the
ECO, its reports, its sign-off and the views on that run's final database, the
best routed database so far. It is not closed either: hold misses by 1.48 ps on
three scan links at FF and one clock pin has 73.85 ps of slew at TT.

::

   leakage: 26453 cells swapped, 4742 taken back, 0 nets of changed pins
   vt_mix leakage-final: 136642 cells, LVT 4.1%, RVT 94.7%, SLVT 1.3%
   leakage TT: 117.41 uW closed, 46.86 uW after the ECO (-60.1%)
   leakage SS: 990.27 uW closed, 420.95 uW after the ECO (-57.5%)

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Closed database (ps)
     - After the ECO (ps)
   * - func SS setup
     - +3.4
     - +5.2
   * - func FF hold
     - -1.5 (3 endpoints)
     - +4.3
   * - func SS hold
     - +3.5
     - +23.6
   * - shift SS setup
     - +694.7
     - +653.6
   * - shift FF hold
     - +5.2
     - +6.1

The table comes from ``eco/timing.tcl`` (``reports/timing_*.txt``). The ECO's
hold rounds gave the three failing scan links their margin by taking back
faster cells around them. Sign-off of ``gse-leak`` ended SIGNOFF FAIL with 24
checks passed, frozen among them, setup at +3.6 ps and hold at +4.3 ps. Its
routing, drc, slack and record items failed on pending rows that the result had
made stale. Clocks failed on the closed design's clock pin (73.72 ps at TT), which
a swap cannot change, and electrical stayed open on 222 pins over the 0.32 ns
slew limit at SS (worst ``_148477_/A``, 0.386 ns), where the closed database has
none. The ECO guarded setup and hold but not slew.

Commit 5752800 adds a slew step to each pass: a driver of the pass whose load
comes within 20 ps of the limit goes back before the timing rounds. Run alone on
the same database it took back 8, 25, 49, 17 and 7 drivers in the five passes,
swapped 26,425 cells and left no pin over the limit in its own check.

``make -k eco-signoff eco-timing leakage-report leakage-cases final-views
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3305fa3, with run
route-balance's closed database taken over, ran the ECO with that step and its
sign-off again. RVT ended at 94.6% (LVT 4.1%, SLVT 1.3%), leakage at 46.88 uW at
TT and 421.46 uW at SS, every timing check of ``eco/timing.tcl`` met as before,
and sign-off ended with 27 checks passed:

::

   SIGNOFF FAIL gse-leak (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: lock, antenna, rebuilt, levels, record
           fail pending/*: nothing fails under the pending row gse-leak:electrical: remove the row

Electrical failed only on its pending row, which was removed, and clocks stays
open on the closed design's one clock pin (73.72 ps at TT). The gse-leak figures
in ``runs/signoff.csv`` come from this sign-off (setup +3.6 ps, hold +4.3 ps).

What was not run
----------------

* The ECO on a closed database: none exists yet.
* The sign-off command on either trial's ECO database, apart from ``frozen`` on
  the first. The clock report and the scan shift have not run on the ECO's
  netlist either.
* The kit's DRC deck on the implant layers. The ECO keeps the fillers and decaps
  that the finish stage placed beside the cells as they were, so a swapped cell
  can stand in another flavour than its fill. The finish stage fills by flavour
  because the filler must match the implant of the cells beside it.
* The swap with the extraction read before the constraints. Until it reads them
  in that order, the guard works on port budgets that differ from sign-off's
  (by 2.8 ps at the worst endpoint of the routed database), and a miss that only
  sign-off's budgets show can grow, as the two at SS did by 0.3 ps.
* The cause of the gap between ``eco/timing.tcl``, which loads SS and FF in one
  session and reads -3.3 ps of setup at SS on the routed database, and the probe
  with SS alone and the sign-off command, which read -2.6 ps.
