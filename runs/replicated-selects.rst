Replicated selects
==================

The first full pass of the current RTL: the halo and control rescheduled for
throughput, data messages counted as sent once their last beat has moved, and the
two select registers that the last passes missed on held in copies (commit
d103ba3: the conv's window fill select in five one-bit registers, one for each
window row, and the halo receiver's queue head in two, one for the data selects
and one for the pick). It ran in a clean clone of d103ba3 with the locked limits
copied in, as one ``make -k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8
ROUTE_THREADS=12``, with the Makefile's defaults: timing-driven global placement
with one net reweight at 30% overflow, and the branch-register step of the clock
tree that moves every register on a branch net to the nearest leaf buffer under it
(commit 0639c01, not routed before this pass).

Why the copies
--------------

Run timing-driven-place (RTL of a8d75fa) missed setup at SS by 22.6 ps on 41
endpoints from ``u_conv.fill`` to the window registers: the select enables all 640
window registers, and the electrical repair hung its loads on two chains of load
buffers in series, so the last loads saw about 780 ps of buffers. The setup stage
of the current RTL before this change (commit 3bbd78e, OpenROAD's own reweights)
ended at -69.3 ps on ``u_halo.u_rx.head_hot[0]`` to ``east_upd[256]``: 318 ps of
that path lay in the head register's buffer tree before its first gate (the head
selects the data of every queue entry, some 300 loads a bit), then came the bank
select, a bank compare, the second lane's pick and its fan-out to the request
register. The copies split those loads; the receiver also forms its bank matches
between queue slots from registers, ahead of the head's select. Behaviour is the
same cycle for cycle (bench figure 47,767 cycles before and after), and assertions
in the RTL hold the copies equal; a copy held wrong fails every bench run at them.
Synthesis merged the copies back into one register until the synthesis script kept
every one-bit register named ``*_rep``.

Stages
------

Cells are counted by ``scripts/vt_mix.py``, the spare cells included. Setup is the
stage report's WNS at SS on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, timing-driven-place
     - Cells, this pass
     - Setup, timing-driven-place (ps)
     - Setup, this pass (ps)
   * - synthesis
     - 121,687
     - 123,032
     -
     -
   * - floorplan
     - 123,285
     - 124,630
     -
     -
   * - placement
     - 117,095
     - 118,466
     -
     -
   * - electrical repair
     - 123,849
     - 125,547
     - -600.6
     - -670.8
   * - setup repair
     - 123,960
     - 125,663
     - -35.5
     - -33.4
   * - clock tree
     - 126,314
     - 128,246
     - -60.0
     - -11.2
   * - hold repair
     - 142,270
     - 144,267
     - -38.4
     - -58.1
   * - global route
     - 143,816
     - 145,981
     - -50.1
     - -77.2

Synthesis gives 1,345 more cells than the RTL of a8d75fa (the rescheduled halo and
control) and 164 fewer than the current RTL before the copies. Placement took 33
minutes, the setup stage 15. The setup stage's worst endpoint is ``east_upd[82]``
from ``u_halo.u_rx.g_head[0].data_rep`` (-33.4 ps, against -69.3 and -218.1 ps on the
receive path in the two earlier placements of the current RTL); the misses after it
are spread over the bank ports, the conv, the gather and the halo transmitter
(-26 to -33 ps). The clock-tree stage's branch-register step moved one register
(``u_halo.u_tx.land_bits[21]``, 14.5 um). The global route had no overflow; its
worst endpoints are the ``force_data`` registers (-77.2 ps), from ``force_ready``
through three hold buffers (about 110 ps at SS, with 64 to 74 ps of hold slack at FF
after them) to the 96-register load enable.

Routing and the route ECO
-------------------------

The detailed route took 53 minutes on 12 threads (28,155 violations after the first
iteration, none after the seventh; peak memory 47.7 GB). On its extraction setup at
SS read -62.1 ps. The route ECO as it stood at d103ba3 (one path per failing
endpoint, eight passes) ended at -11.1 ps with 1,387 swaps:

::

   route_eco: setup pass 1, 326 failing endpoints, 1240 cells one flavour faster
   route_eco: setup pass 2, 40 failing endpoints, 87 cells one flavour faster
   route_eco: setup pass 3, 16 failing endpoints, 19 cells one flavour faster
   route_eco: setup pass 4 to 8, 15 failing endpoints, 3 to 6 cells each
   route_eco: 0 hold endpoints left for buffers, 0 under 7 ps

First sign-off
--------------

On that database ``signoff run signoff/gse.toml`` gave SIGNOFF FAIL with 27 checks
passed and ``signoff/gse_leak.toml`` SIGNOFF FAIL with 28. Both failed only the clock
check's pending items: nothing failed under the four port-skew rows any more, so
sign-off asked for them to be removed. Setup at SS was open under its pending row:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.011139 ns (at least 0), u_halo.u_tx.next_rd[8]$_SDFF_PP0_/QN to
         east_upd[269]$_SDFF_PP0_/D; 11 of 37117 endpoints miss, by 0.06707 ns in all

That path runs from the transmitter's read pointer through the receiver's bank check
and second pick to the update request, with its capturing register clocked 86 ps
ahead of its launching one, and three RVT cells left on it. Every other check
passed, the goals among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run timing-driven-place
     - This pass, ``gse``
     - This pass, ``gse-leak``
   * - setup at SS (ps)
     - -22.6 (41 endpoints)
     - -11.1 (11 endpoints)
     - -10.9 (11 endpoints)
   * - hold at SS, TT and FF (ps)
     - +20.5, +16.3, +7.0
     - +20.4, +16.3, +11.9
     - +22.1, +22.8, +12.6
   * - port skew at SS, TT, FF (ps, limit 50)
     - 75.7 at SS (one register)
     - 28.2, 21.0, 23.0
     - 28.1, 20.8, 22.9
   * - placed cells
     - 143,816
     - 145,981
     - 145,981
   * - utilization
     - 58.6%
     - 59.1%
     - 59.1%
   * - power on the workload (mW)
     - 123.37
     - 126.28
     - 125.18
   * - IR drop, VDD
     - 2.4%
     - 2.34%
     - 2.32%

The router's check found no violation, and the kit's deck was clean on the 114 of
567 windows that sign-off samples (46,641 markers in 14 rules that stock blocks break
too, not judged); LVS, equivalence, gate-level simulation (22 items), bench (15),
faults (7 of 7), mutants, coverage and crossings passed. The hold goal of 6 ps beyond
the uncertainty is met in both (+11.9 and +12.6 ps at FF). The leakage ECO ended at
RVT 95.3% and SLVT 1.0%;
standard-cell leakage fell from 107.90 to 42.42 uW at TT and from 941.17 to 399.59 uW
at SS. The project's own scripts passed: the four-state check (and its bad input),
the scan shift of the final netlist, the floorplan check (1,598 spare cells in 94
clusters) and the clock report; the views were written and read back.

Route ECO: several paths per endpoint
-------------------------------------

The route ECO's passes 4 to 8 had swapped only 3 to 6 cells each while 15 endpoints
stayed at -11 ps: each pass took the worst path of an endpoint alone, and a parallel
path of nearly the same delay kept its RVT cells. Trials on this pass's routed
database, in a session of their own on three or four threads:

* up to 8 paths per endpoint, 8 passes: -7.3 ps;
* up to 16 paths per endpoint, 20 passes: -4.0 ps after pass 13, with nothing left to
  swap (every cell on the failing paths SLVT). The worst path is then
  ``u_conv.fill_above`` to ``u_conv.window[3][125]`` (-4.0 ps): ``fill_above``, like
  ``fill_next``, still enables the window registers from one register, through about
  850 ps of buffers;
* the capturing flip-flops of failing paths one flavour faster as well: the deciding
  session read -1,484.7 ps after the first pass (203 registers swapped), while the
  session that applies the same swaps to the routed database read -4.00 ps, so the
  swaps gained nothing and that session's timing after a register swap cannot be
  trusted. It was taken out again (commit 1b52627).

The flow's route ECO now takes up to 16 paths per endpoint in 20 passes. It also
takes hold buffers off the worst path of a failing setup endpoint where the hold
slack through them, less their delay and that of every buffer taken off before,
keeps the 7 ps target and a 10 ps guard. On the global route of this pass that step
picked two of the three ``force_ready`` hold buffers and two on the path to
``u_halo.u_tx.used[4]`` (64 to 74 ps of hold slack); on the routed database no hold
buffer stood on a failing path, so it took none.

Second sign-off
---------------

The route ECO and everything after it ran again in the same clone with the flow of
commit 1b52627 (``make -k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8
ROUTE_THREADS=12``; every earlier stage was up to date). The route ECO ended at
-4.03 ps with 1,641 swaps (pass 20 found nothing left to swap on 9 endpoints), and
no hold buffer stood on a failing path. ``signoff run signoff/gse.toml`` gave
SIGNOFF OPEN with 28 checks passed and ``signoff/gse_leak.toml`` SIGNOFF OPEN with
29; setup at SS is the only item open, under its pending row:

::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.004031 ns (at least 0), u_conv.fill_above$_SDFF_PP0_/QN to
         u_conv.window[3][125]$_DFFE_PP_/D; 5 of 37117 endpoints miss, by 0.01038 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gse``
     - ``gse-leak``
   * - setup at SS (ps)
     - -4.0 (5 endpoints, 10.4 in all)
     - -3.8 (5 endpoints, 9.6 in all)
   * - hold at SS, TT and FF (ps, goal 6)
     - +20.4, +16.3, +11.9
     - +22.1, +23.4, +14.3
   * - port skew at SS, TT, FF (ps, limit 50)
     - 28.2, 21.0, 23.0
     - 28.1, 20.8, 22.9
   * - placed cells, utilization
     - 145,981, 59.1%
     - 145,981, 59.1%
   * - power on the workload (mW)
     - 126.28
     - 125.18
   * - IR drop, VDD
     - 2.34%
     - 2.32%

The clock check now passes (no pending port-skew rows), and so do the goals
(throughput 47,767 cycles from the bench's workload run, die area, hold), DRC, LVS,
equivalence, gate-level simulation, the bench, faults, mutants and coverage. The
leakage ECO ended at RVT 95.2% and SLVT 1.0%; standard-cell leakage fell from 108.51
to 42.40 uW at TT and from 945.06 to 399.83 uW at SS. The views were written and
read back, and ``make signoff`` ended with exit status 0. ``--record`` wrote this
run's figures into the clone's ``runs/signoff.csv``; they are not committed, since
that file holds the figures that releases are compared with (release 1.1's).

``runs/replicated-selects.png`` is the final database of this sign-off (cells by
unit, macros dark). Part of the halo's logic (red) lies in the west column beside
the conv (purple), away from the halo's registers in the middle band.

What is left
------------

* Setup at SS misses by 4.0 ps on 5 endpoints, on the conv's ``fill_above`` select
  to the window registers: ``fill_above`` and ``fill_next`` still enable 640 window
  registers each from one register, through about 850 ps of buffers, as ``fill``
  did before its copies. Holding them in copies as well, as was done for ``fill``,
  is the next RTL change, with this report as its reason; it needs a new layout.
* The pass has not signed off, so there is no release 1.2.
