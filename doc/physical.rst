Physical design
===============

Arranmore-GSE is hardened as one flat macro (top module ``gse``) on ASAP7, with eight
fakeram_256x128 grid banks and two fakeram7_128x64 weight tables. The flow is our own
Tcl, run stage by stage by ``make``: Yosys for synthesis and OpenROAD for the rest.

Floorplan
---------

Outline
~~~~~~~

The outline was frozen with the RTL. The core is a rectangle, 1.3 tall to 1 wide, at
53% starting utilization of the frozen netlist, counting the standard cells after the
scan swap and the macros:

* banks: 8 x 16.72 x 84.0 um = 11,236 um2
* tables: 2 x 16.72 x 21.6 um = 722 um2
* standard cells of the frozen netlist: 16,720 um2 (run third-full-pass)
* core width ``W = sqrt((16,720 + 11,958) / 0.53 / 1.3) = 204.02`` um, rounded up to
  0.432 um, gives 204.336 um, and ``H = 1.3 W`` rounded up to 2.16 um gives 265.680 um
* die: 208.656 x 270.000 um (56,337 um2, within the specification's 56,400 um2)

flow/config.tcl holds these two figures and the floorplan no longer derives them from
the netlist, so a later RTL change moves the utilization and leaves the die where it is.
The early estimate of 52,000 cells gave about 160 x 210 um, but the netlist has 115,000
cells.

The grid of 0.432 um in x is a whole number of placement sites (0.054 um) and M5 tracks
(0.048 um). The grid of 2.16 um in y is a whole number of rows (0.27 um) and M4 tracks
(0.048 um), so a macro placed on it has its M4 pins on track and its edges on row
boundaries. The height must hold two bank rows and three bands of 14 um (210 um), and
the floorplan stops with an error if it does not.

The die is the core plus 2.16 um on every side. With the core flush to the die, pdngen
drops the vias of the outermost rails, which then float.

Regions
~~~~~~~

The banks form a field against the east strip. Its width is fixed by the macros and the
bank-port channels, and the west column takes whatever width is left.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - West column
     - core left to field left
     - full height
     - port registers, ``gse_ahb``, ``gse_ctrl``, spread, gather, convolution, both tables
   * - Macro field
     - ``W - 15 - 94.88`` to ``W - 15``
     - south band top to north band bottom
     - eight banks, their bank ports in the channels
   * - Middle band
     - macro field
     - between the bank rows
     - lane buses and bank-port fan-out
   * - East strip
     - last 15 um
     - full height
     - ``gse_halo``
   * - North band
     - macro field
     - above the north bank row
     - broadcast stage 1 (fenced)
   * - South band
     - macro field
     - below the south bank row
     - broadcast stage 2 (fenced)

The field is ``2 x (2 x 16.72 + 14) = 94.88`` um wide. In the first floorplan it runs
from x = 92.016 to 186.896 um, which leaves the west column 89.9 um wide and the east
strip 15.3 um.

The north and south bands keep the plan's 14 um, rounded up to 15.12 um on the 2.16 um
grid, so that a tap fits in every row beside a macro, and the middle band takes the rest
of the height left over by the two bank rows: 67.2 um in a core 265.68 um tall, with
15.36 um for the north band. The runs up to third-full-pass shared that height
equally among the three bands (30.2, 32.6 and 30.5 um). The outer bands hold only the two
broadcast stages, 95 um2 of cells each, and stood almost empty east of x = 100 um,
while the router's violations gathered in the middle band and the channels beside it
(``runs/third-full-pass.rst``). A global-route probe with tighter layer adjustments
(0.5 on M2 down to 0.2 on M7) on the hold-repaired placement of each floorplan found
412 overflows in 359 places, nearly all horizontal at the field's west end, with equal
bands, and 1 with the tall middle band.

Banks and tables
~~~~~~~~~~~~~~~~

Each bank row holds two facing pairs. The even bank of a pair is mirrored (MY, pins
east) and the odd bank stands at R0 (pins west), with a 14 um channel between them that
holds both banks' ports. The pairs stand back to back, so no standard cell sits between
them. Banks 0 to 3 form the south row and banks 4 to 7 the north row:

.. list-table::
   :header-rows: 1

   * - Pair
     - South row
     - North row
   * - West pair
     - 0 (MY), 1 (R0)
     - 4 (MY), 5 (R0)
   * - East pair
     - 2 (MY), 3 (R0)
     - 6 (MY), 7 (R0)

The macro script finds the banks by their master and takes the index from the instance
name (``g_bank[b].u_port.u_sram.u_macro``). The two tables stand against the west edge of
the field at R0, so their pins face the spread and gather logic in the west column. The
value table's top is level with the south bank row's top (less up to 2.16 um, to stay on
the row and M4 grids) and the derivative table's bottom with the north row's bottom, so that the middle band stays open at its west end.
In run first-full-pass both tables stood at mid-height and closed it: the lane buses
then crossed the first bank column on M6, and global routing found 22,705 overflows,
13,570 of them on M6 and most within 40 um of the field's west edge.

Standard-cell rows stop 1.08 um beside a macro and 0.54 um above or below it. Tap cells
are placed every 25 um, under the kit's 30 um limit. In the 14 um channels the rows keep
11.8 um after the halos, and every row segment starts and ends with a tap.

Spare cells
~~~~~~~~~~~

Spare gates let a logic fix after tape-out change only the metal and via masks. They
are placed at the floorplan stage in clusters of one mix, RVT, and fixed before any
other cell is placed. Each cluster holds the gates that the likely fixes of this
design need:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Typical use
   * - INVx2, BUFx2
     - 2 each
     - a lost or wrong polarity, a missing buffer or delay
   * - NAND2x1, NOR2x1
     - 2 each
     - a missing enable, qualifier or clear term
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - a missed condition in a handshake, stall or bank-select term
   * - XOR2x1
     - 1
     - a sum, carry or parity bit of the saturating adders
   * - AO22x1
     - 1
     - with one of the inverters, a two-input select, since the kit has no
       multiplexer cell

That is 14 gates with 32 inputs. Three TIELOx1 cells tie them, at most 12 inputs
each (12, 10 and 10), with each tie cell placed ahead of the gates that it feeds, so
that a tie net stays within about 2 um. The outputs are open. A cluster is one row
segment 5.83 um long. The cells and their tie nets are marked dont-touch once the
power grid has connected their supply pins (``global_connect`` skips a dont-touch
cell), so that no repair, tree or ECO moves, sizes or removes them, and the leakage
ECO leaves them as they are.

We leave flops out. A spare flop would need a clock pin on the tree and a place in a
scan chain, and the sign-off equivalence checks pair every register of the final
netlist with one of the synthesized netlist. A fix that needs a new state bit
therefore needs the base layers.

The count is about 1% of the cells, shared out by the cells that each region held in
run release-1.1's final database (136,733 cells), with at least one cluster a region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells in release 1.1
     - Clusters
     - Grid
     - Pitch (um)
   * - West column, 94.2 x 265.7 um
     - 79,503
     - 54
     - 4 x 14
     - 23.5 x 19.0
   * - Middle band, 94.9 x 67.2 um
     - 29,364
     - 20
     - 5 x 4
     - 19.0 x 16.8
   * - Channels, 14 x 84 um each
     - 18,058
     - 3 each, 12 in all
     - 1 x 3
     - 28.0 (vertical)
   * - East strip, 15.3 x 265.7 um
     - 9,232
     - 6
     - 1 x 6
     - 44.3 (vertical)
   * - North band
     - 288
     - 1
     - first point of 2 x 1
     - 
   * - South band
     - 288
     - 1
     - first point of 3 x 1
     - 

That gives 94 clusters, 1,316 gates and 282 tie cells, 1,598 cells in all (0.96% of
the cells as gates). The grid of a region has ``round(sqrt(n w / h))`` columns for n
clusters in a box w wide and h tall, so the pitch is close to square, and a cluster
goes to the free row segment nearest each grid point, clear of taps and end caps. A
fix anywhere in the west column and the middle band then has a cluster within about
15 um. The clusters of the north and south bands join the broadcast stages' fences.
The regions are found from the placed banks (``flow/regions.tcl``), and the floorplan
check counts the spare cells of each region and fails on a region without them.

Pins
~~~~

Pins are placed by script from the port names. West and east pins are on M4, north and
south pins on M5, all on routing tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order along the edge
   * - West, upper half
     - ``part_*``, then ``ahb_*`` with ``hclk`` among them
   * - West, middle
     - ``clk``
   * - West, lower half
     - ``rst_n``, ``force_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - East
     - ``halo_tx_*`` in the upper half, ``halo_rx_*`` in the lower half
   * - North
     - ``bcast_in[287:0]``
   * - South
     - ``bcast_out[287:0]``

Both broadcast buses span the macro field less 5 um at each end, in the same order, so
that bit n enters and leaves at the same x. At 288 pins over 84.9 um the pitch is
0.295 um, about six M5 tracks. Broadcast stage 1 is fenced into the north band and stage
2 into the south band, so the bus crosses the field once, straight down on M7.

Power grid
----------

The grid follows the rows and the macros:

* M1 and M2 rails on every row.
* Vertical M5 straps over the standard-cell regions, 0.12 um wide at a 5.4 um pitch for
  each net. They tie every rail, because M8 runs the same way as the rails and cannot
  reach them.
* An M8 (horizontal) and M9 (vertical) mesh, straps 1.6 um wide at a 5.4 um pitch for
  each net, with the block's supply pins on M9.
* Via stacks from M5 to M8 wherever the straps cross, two rows of cuts each.
* Over each SRAM, M5 straps 0.12 um wide at a 2.7 um pitch take its M4 supply stripes up
  to M8. The core straps keep 1.0 um from a macro's sides and 0.3 um from its top and
  bottom.

The bank field is the tightest part of the drop budget, so its M8 and M9 straps need
about half the resistance that a 10.8 um pitch would give. We build the whole mesh at
the 5.4 um pitch instead of a denser patch over the field, because a patch would need
its own joints to the mesh at the field's edge, and M8 and M9 carry no signals. The cost
is in the M5 to M8 stacks over the standard cells, whose landing pads take M6 and M7
tracks.

The cut pitches are set where pdngen's defaults break the rules: 0.078 um in the M5 to
M8 stacks (V6 spacing) and 0.114 um between M8 and M9.

A stack as tall as the M8 strap it lands on closes every M6 track under that strap, at
every M5 strap along the row, so 59% of the M6 tracks could not cross the die. Over the
banks, where the SRAMs block M1 to M4, M6 is the only horizontal layer, and global
routing found 7,132 overflows in the first bank column (placement of the RTL of commit
768a871, probe with M6 not derated). Each stack therefore has two rows of cuts, about
0.2 um tall, which leaves M6 almost free and brought the same probe to 247 overflows.
Each stack carries the current of about 30 um2 of logic, so the extra via resistance
is small against the straps'.

The halo above and below a macro must be smaller than the 0.54 um gap between the
macro and the nearest row, or the first rail beside it gets no via to the M5 straps
over the macro's width. Up to run third-full-pass the halo was 1.0 um all round. The
first rail above the south bank row and below the north one then ran 43 um between
vias over banks 1 and 2, and it carried the block's worst drop, about three times
that of the next rail in. Drop probes on the final database of that run, with the
sign-off's instance powers, layer resistances and feed points, found the loss in the
rails and little in the M5 to M8 stacks:

.. list-table::
   :header-rows: 1

   * - Grid of the final database
     - VDD
     - VSS
   * - Halo 1.0 um (as signed off)
     - 29.6 mV (4.22%)
     - 22.3 mV (3.19%)
   * - Halo 1.0 um, M1, V1 and M2 at 1% of their resistance
     - 12.6 mV
     - 11.6 mV
   * - Halo 1.0 um, V5 to V7, M6 and M7 at 1% of their resistance
     - 26.7 mV
     - 20.1 mV
   * - Halo 0.3 um above and below
     - 16.6 mV (2.38%)
     - 14.9 mV (2.13%)

On the fixed outline the same probe ran on the resized placement with a clock tree
built on it and that run's instance powers taken by name (124.4 of its 130.9 mW). It
gives VDD 2.44% and VSS 2.09% with the 1.0 um halo, and 2.10% and 2.09% with 0.3 um,
where the worst cell is a clock buffer at the east end of a channel row beside bank 1
or 5. A global-route probe of the resized placement (layer adjustments 0.5 on M2, 0.45
on M3, 0.3 on M4 and 0.2 above) found 3 overflows with either halo.

A table abuts bank 0 or 4 with its east side. It takes no halo there, because a halo
would cut that bank's first SRAM strap along the table's height.

The drop analysis is fed from the chip's bumps: 16 um pads on a 40 um array over the
block, VDD and VSS alternating along each row and from row to row. Each pad feeds the M9
straps of its own net that run under it, at the pad's centre line.
``scripts/bump_sources.tcl`` writes these points into ``signoff/gse_power.toml`` from the
floorplan database.

Track budget
~~~~~~~~~~~~

The two-row stacks take about 3 of every 84 M6 tracks (4%). Over the standard cells the
M5 straps take about 8 of every 112 M5 tracks (7%). Over a
bank, the SRAM straps take about 8 of every 56 tracks (14%). The broadcast bus takes 288
of the M7 tracks over the field, about 20% of them.

Clocks, scan and threshold voltages
-----------------------------------

``clk`` enters at the middle of the west edge and ``hclk`` among the AHB pins. Until the
clock tree is built, timing uses ideal clocks. The constraints are read again after the
tree, with ``::clock_tree_built`` set, so that the port budgets count from the mean clock
arrival.

The clock tree is planned from the period and the port budgets:

* the specification holds every register on a port path within 50 ps (5% of the
  period) of the mean arrival at every corner. The tree is balanced to 40 ps at SS,
  which shrinks at FF, where the cells run about 0.6 times as fast
* with 5% OCV on both edges, a path whose clock branches split at the root pays about
  10% of the insertion delay, so the insertion delay is kept near 500 ps at SS (about
  50 ps of pessimism on the farthest pairs, less where the branches share a trunk)
* each SRAM runs at least 80 ps ahead of its port registers at SS and 30 ps at FF

``clk`` enters at the middle of the west edge. A BUFx12 takes the port's slow edge,
and the builder grows an H-tree from the centroid of the sinks with BUFx12 trunks and
BUFx8 leaves, sinks clustered by 16 within 30 um. The clock gates (one for each of
spread, gather and convolution, and one for each bank port) are placed by the placer
beside their registers, and each is the root of a sub-tree of its own, hung from a
top-level tree of the gates. The builder balances these sub-trees against the
free-running registers with its own delay model, which on the placement of run
third-full-pass left its leaves between 409 and 589 ps at SS and the port registers
up to 94 ps from their mean at sign-off.

The builder can also hang a register straight on a branch net beside the leaf buffers
of the level below. In runs pin-access-route and route-balance it left
``g_bank[2].u_port.a_addr[7]`` on a branch net of bank 2's gated tree, 55.8 um from the
net's BUFx12, and that wire gave its clock pin 73.85 ps of slew at TT against the
specification's 60 ps. A register near the driver of such a net misses the leaf
level instead: in run timing-driven-place ``u_halo.u_rx.in_data[113]`` stayed on a
branch net 21.0 um from its driver and was clocked 76 ps ahead of the mean of the port
registers at SS, against the 50 ps limit. After the builder, ``rehang_branch_registers``
in ``flow/clock.tcl`` moves every register on a branch net to the nearest leaf buffer
under that net, through clock buffers only, which keeps its clock gate and puts it at
its neighbours' level of the tree. On run timing-driven-place's placement it moves
three registers, that one to a leaf 39.9 um away, and after the clock-tree stage its
clock arrives at 536.7 ps at SS, where the other 127 receive registers of the halo lie
between 512.6 and 538.5 ps (449.3 ps before).

The flow therefore balances the built tree by measurement. ``balance_clock_tree`` in
``flow/clock.tcl`` times every leaf buffer's registers at SS on the parasitics of a
trial global route, which the delay buffers of each round join incrementally, sets a target at the 95th percentile of the leaves or 40 ps ahead of the
latest, whichever is later, and adds BUFx4 delay buffers until every leaf is within
15 ps of the target. A buffer goes as high in the tree as all the leaves below it lack
its delay, so a gated sub-tree that is early as a whole takes it once, at its gate's
clock input. Hold is repaired after the balance, on what remains.

The balance first used placement parasitics, with the clock wires estimated on M5. On
the tree of run pin-access-route the global route then moved single leaves by up to
44 ps against that estimate, and the worst setup path at global route ran between two
leaves 142 ps apart. Timed on the tree stage's databases with a global route of each:

.. list-table::
   :header-rows: 1

   * - Leaves of ``clk`` at SS, global-route parasitics
     - balanced on placement parasitics (run pin-access-route)
     - balanced on the trial global route (probe)
   * - standard deviation of the 1,142 leaf means
     - 15.6 ps
     - 9.9 ps
   * - leaves within 25 ps of the mean
     - 1,073
     - 1,110
   * - setup WNS and TNS at SS
     - -139.3 ps, -13.2 ns
     - -83.3 ps, -15.0 ns

The tree builder would put the ten SRAMs on a macro tree of their own, clocked well
ahead of their port registers. Their clock inputs are therefore taken off before the
tree is built and joined to the register tree afterwards. A table SRAM's input is its
own clock pin, and a bank SRAM's is the clock pin of its own gate. For each SRAM the
flow walks from one of its port registers (the flops that launch its inputs) up through
the clock buffers, and across any clock gate to the gate's input, and lists the nets
of the free-running tree above the last gate. The SRAM joins the lowest of them and
moves one net up, timed again with the wire to its pin, until it runs at least 80 ps
ahead of those registers' mean arrival at SS. ``scripts/clock_report.tcl`` reports
each clock's insertion delay and skew and each SRAM's offset, one corner a session,
from the rising edge's arrival, and fails on an offset under 30 ps at FF.

Synthesis maps every flop to DFFHQN, which has a scan twin. The floorplan stage rebuilds
each one as the SDFH of the same size and flavour, except the first stages of the
synchronizers (registers named ``meta_q`` in ``gse_sync`` and ``gse_reset_sync``).
After global placement the flops are stitched into eight chains by location: seven on
``clk`` and one on ``hclk``. Each clock's flops are cut into horizontal bands of equal
count, one a chain. A chain runs east through the lower half of its band and back west
through the upper half, in 5 um columns of alternating direction, so that it starts and
ends near the scan pins on the west edge. The chains invert, since SDFH has only QN.

Stitching also puts a BUFx2 of its own on every scan port, placed by the pin.
``buffer_ports`` runs before the chains exist, when ``scan_in`` has no load and
``scan_out`` is tied low, so it skips all sixteen scan ports. In run third-full-pass
``scan_in[3]``, ``scan_in[4]``, ``scan_in[7]`` and ``scan_out[0]`` therefore met a flop
directly, and the other scan ports had only the wire and hold buffers that repair
happened to add.

While the flow places and repairs, ``scan_en`` is left free so that shift paths get hold
repair as well, and ``test_mode`` is held at 0. The scan enable's paths are then timed
over ten core periods, as in shift, because ``repair_design`` otherwise drives the 15,000
scan enables through a chain of buffers and the whole design fails setup on them. The
sign-off modes hold both inputs by case analysis.

In shift, ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` reaches every
flop directly. The tester drives it like a scan input, with the scan ports' budget of
2 ns. Its minimum of 0 from the mean clock arrival is a hold check on the first stage
of ``u_core_reset_sync``, whose clock arrives after that mean. The functional
constraints leave this hold unchecked, because ``rst_n`` is asynchronous there, so
hold repair lifts that one exception and buffers the input for the shift budget.

Flops are LVT, logic is mapped to LVT and RVT, and repair may add SLVT. SLVT must stay at
or below 28% of the cells after every stage, which ``scripts/vt_mix.py`` checks.

Timing budget
-------------

A core cycle of 1,000 ps less 30 ps of setup uncertainty leaves 970 ps, which the 5%
late derate turns into 924 ps of library delay. After a flop's clock-to-output and setup
time, about 880 ps of logic and wire remain per stage at SS. The SRAMs have only a typical view and
take 10% derates, so a bank read of 218 ps counts as about 240 ps late.

Hold margin
~~~~~~~~~~~

Flat timing of the block inside the chip reads hold inside it 4 to 6 ps worse than
the block alone, so the block keeps 6 ps of hold slack beyond the 8 ps uncertainty in
both modes at SS, TT and FF. The constraints keep the 8 ps, and the margin belongs to
the flow.

Run release-1.1 ended at +0.8 ps at FF, with every stage before routing repaired to
10 ps. We followed each hold endpoint under 40 ps at FF from a fresh global route of
its ``5_1_grt`` database to the final extraction (``scripts/hold_trace.tcl``). The
loss falls on the clock. The estimate put the clock about 27 ps late at FF at both
ends of a path (the median drop of both arrivals on the paths between branches), and
where the two registers hang on different clock gates the two branches did not err
alike. The loss was:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median (ps)
     - 99th percentile (ps)
     - 99.9th percentile (ps)
     - Worst (ps)
   * - scan links within one gate's branch
     - 14,588
     - 0.6
     - 6.1
     - 11.9
     - 14.6
   * - scan links between two branches
     - 2,499
     - -0.3
     - 13.2
     - 17.8
     - 18.7
   * - functional paths within one branch
     - 3,469
     - 1.2
     - 5.2
     - 8.3
     - 13.7
   * - functional paths between two branches
     - 202
     - 3.8
     - 13.0
     - 14.9
     - 14.9

Of the 92 endpoints that ended under 8 ps, 66 were scan links between two branches.
A likely cause is the layer resistance of the estimate, which carries the signal
wires' extra vias on M2 to M5 (*Flow settings*, Parasitics) while the clock runs on
M4 and M5 with few vias. That has not been measured net by net.

The hold stage and the global-route repair therefore aim 16 ps above the
uncertainty, 6 ps plus 10 ps that covers the 99.9th percentile of the functional
paths and nearly that of the scan links within a branch. Scan links between two
branches get 10 ps more, 26 ps in all, which covers their worst loss with 1 ps to
spare. They carry scan data, which has most of a cycle of setup to spare. The few
endpoints that still fall short after routing are left to the route ECO, whose hold
passes aim 7 ps above the uncertainty, and the leakage ECO takes back any swap that
brings an endpoint under 6 ps.

Flow settings
-------------

Each stage writes its database, netlist and report to ``build/gse`` (``1_synth.v``,
``2_floorplan.odb``, ``3_place.odb``, ``3_resize.odb``, ``3_setup.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb`` and ``6_final.gds``) and runs
again only when the content of its inputs changes. The stage scripts hash their
inputs and command into a stamp. CI builds every stage afresh in its clean checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Synthesis
     - Liberty at SS, LVT and RVT
     - mapping at the corner that sets the clock, SLVT left to repair
   * - Synthesis
     - no full-adder map, Booth multipliers, Kogge-Stone carry chains
     - the kit's FAx1 and HAxp5 are slow at 1 GHz
   * - Synthesis
     - DFFHQx4 and the fractional sizes kept out
     - DFFHQx4 has no scan twin, the fractional sizes crowd the pins
   * - Synthesis and repair
     - AO221x1, AO221x2 and AO32x1 kept out
     - their five or six input pins are short M1 bars on neighbouring tracks. In run
       tall-band-route they held 2,580 of the 2,883 M2 end-of-line keep-outs left
       after three router iterations, with 0.25 to 0.71 M2 violations a cell against
       at most 0.05 for any other cell
   * - Synthesis
     - ABC's delay-oriented ``map``, BUFx2 driver and 3.9 fF load, flat
     - ABC relaxes every path to its longest one (about 810 ps without wires), and
       repair takes the rest. Mapping each unit alone (``read_slang
       --keep-hierarchy``) gave 163,082 cells in place of 119,470 and paths across
       the units of up to 1,190 ps, so the design is mapped flat
   * - Synthesis
     - register arrays and case tables mapped to flops and logic before any
       optimisation, and no register folded into a table's read port (``-nordff``)
     - each flop keeps the name and bit of its RTL register, which the sign-off
       ``rtl`` check pairs by name: left as memories, ``u_spread.c_digits`` and
       ``c_carry_save`` lost constant bit lanes and the rest were renumbered, and
       four table registers became anonymous, so 112 registers were paired with the
       wrong flops. With the change the check proves every register of the
       synthesized netlist (commit b6d1d81)
   * - Floorplan
     - core 204.336 x 265.680 um, 2.16 um margin
     - the outline frozen with the RTL
   * - Placement
     - SS and FF loaded together
     - setup repaired at SS without losing sight of hold at FF
   * - Placement
     - density 0.62, timing-driven, with one net reweight at 30% overflow and
       trial repairs not kept (``make test`` places with ``PLACE_TIMING_DRIVEN=0``)
     - with the spare cells in, the placement by wire length alone left setup
       132.8 ps short after its repair stage (run spare-margin), and the
       timing-driven one 35.5 ps (run timing-driven-place). Its trial repair
       took 20 minutes there
   * - Placement
     - legalization may move a cell 200 um across and 40 um up or down
     - with the default reach, four port buffers found no free site (DPL-0036)
   * - Placement
     - synthesis buffers removed, a buffer on every port
     - placement starts from the bare logic, and every port has its own driver or load
   * - Repair
     - the scan enable's tree built by location (8 um tiles, a leaf buffer per tile
       and a branch per 4 x 4 tiles), then ``repair_design``, in a stage of its own
       (``3_resize``)
     - ``repair_design`` buffers the 17,000-load scan enable one buffer at a time and
       updates its parasitics after each, which did not finish in 45 minutes; with the
       tree it takes about 10. CI stops at global placement
   * - Setup repair
     - ``repair_timing -setup`` on the worst path and the worst 5% of the violating
       endpoints, with SS loaded alone, in a stage of its own (``3_setup``)
     - with SS and FF loaded together it spent over 20 minutes on its first
       endpoints; with SS alone it runs about 100 moves a minute
   * - Clock tree
     - SRAM clock pins taken off, trees from ``clk`` and ``hclk`` with BUFx4, BUFx8
       and BUFx12 (LVT, BUFx12 at the root), sinks clustered by 16 within 30 um
     - the tree builder would put the SRAMs on a macro tree of their own
   * - Clock tree
     - every leaf of ``clk`` delayed with BUFx4 to within 15 ps of a target at most
       40 ps ahead of the latest leaf, each buffer as high in the tree as all leaves
       below it are early, timed on a trial global route that each round's buffers
       join incrementally
     - the port registers must lie within 50 ps of their mean, and the builder's
       own balance left its leaves 180 ps apart. Balanced on the placement
       estimate, two leaves of run pin-access-route were 142 ps apart at global
       route (commit e4984e9)
   * - Clock tree
     - a register on a branch net more than 30 um from the net's driver joins the
       nearest leaf buffer on that net
     - the builder left one register 55.8 um from a BUFx12 in runs pin-access-route
       and route-balance, with 73.85 ps of clock slew at TT (limit 60 ps)
   * - Clock tree
     - a BUFx12 beside each bank SRAM's clock gate drives the wire to the SRAM's
       clock pin
     - the gate sits by its enable logic, up to 80 um from the pin, and an ICGx1
       over that wire had 0.39 to 0.41 ns of slew at SS in run pin-access-route
   * - Clock tree
     - each SRAM's clock input joined to the lowest net of the free-running tree
       above its port registers that puts it 80 ps ahead of them at SS
     - covers the SRAM's 50 ps input hold at FF with at least 30 ps of offset
   * - Clock tree
     - constraints read again, then ``repair_timing`` for setup on the worst path and
       the worst 5% of the violating endpoints, SS loaded alone (``4_cts``)
     - the port budgets follow the built tree, and the gated branches shift the
       clock gates' enable paths
   * - Hold repair
     - ``repair_timing -hold`` with a 16 ps margin and at most 40% more buffers, SS
       and FF loaded together, in a stage of its own (``4_hold``), on the
       parasitics of a trial global route read back from SPEF, with the hold of
       ``rst_n`` checked at the shift budget
     - hold is judged at FF while setup stays visible at SS. On the placement
       estimate the bank ports' gated clocks arrived about 34 ps early at FF, and
       their scan inputs missed hold once routed. The margin is derived in
       *Hold margin* below
   * - Hold repair
     - ``repair_design`` first, on the same trial route, aiming 20% under the slew
       limit, with the case analysis of ``test_mode`` lifted
     - a wire that placement took as short can be long once routed round the
       macros. In run tall-band-route one net of the reset's spread had 0.91 ns of
       slew at SS behind 304 ps of wire, and 970 pins broke the slew limit. In run
       pin-access-route sign-off still read up to 16% over the limit after
       extraction, and ``test_mode``, held at 0, had no buffer at all (0.40 ns)
   * - Hold repair
     - scan inputs fed from a register behind another clock gate repaired to 10 ps
       more margin (a minimum delay during repair)
     - such links drift most once routed. In run pin-access-route the 17 hold
       misses after routing were all of this kind, into bank 7's port. In run
       release-1.1 they lost up to 18.7 ps from the global route to the final
       extraction at FF, whatever their skew. Scan data has most of a cycle of
       setup to spare
   * - Hold repair
     - the minimum input delay of the ``clk`` inputs 50 ps early during repair
     - the port registers lie later than the reference register of the budgets.
       In run tall-band-route the inputs' hold fell 38 ps from this stage to the
       final extraction, and sign-off read up to 57 ps less than this stage
   * - Global route
     - layer adjustments 0.5 on M2, 0.45 on M3, 0.3 on M4 and M5, 0.2 on M6 and M7,
       at most 20 extra iterations, hold repaired again on the route with the hold
       stage's margins (16 ps, scan links between clock branches 10 ps more) and
       its buffers routed incrementally, no setup or electrical repair
     - calibrated against the detailed route of run third-full-pass: with 0.25 down
       to 0.1 the global route showed no overflow where the router could not finish,
       and with these values its overflows fell where the router's violations were
       (runs/parasitics-correlation.rst has the wire figures of the same run). The
       hold stage's trial route comes before its own buffers, and in run
       route-balance the global route then moved a leaf of bank 1's port to 82 ps
       at FF, with 26.9 ps of hold lost on its scan links (343 buffers mended it)
   * - Detailed route
     - starts only from a global route without overflow (``scripts/check_overflow.py``)
     - a route over overflowed cells does not converge in the time budget
   * - Detailed route
     - up to 64 iterations, signals on M2 to M7
     - the specification's layers
   * - Antennas
     - ``check_antennas`` only
     - the kit's technology LEF has no antenna rules, so there is nothing to repair
   * - Route ECO
     - on extracted parasitics, the drivers of pins within 20 ps of the slew limit
       one flavour faster (clock cells excepted), then the logic cells of setup
       paths under 5 ps one flavour faster, up to 16 paths per endpoint in up to
       20 passes (SLVT kept under 27% of cells), and those
       of hold paths under 7 ps one flavour slower where setup keeps 40 ps, the
       launching register included. Dont-touch cells (the spares) keep their
       flavour
     - the three flavours share footprint and pins, so every route stays.
       ``repair_timing`` crashed in ``replaceCell`` on the routed database.
       Sign-off read 2.6 ps less setup than the flow on run pin-access-route. A
       scan link may hold only RVT hold buffers, as did the three that missed hold
       by 1.48 ps in run route-balance
   * - Route ECO
     - a hold buffer on a path of a failing setup endpoint comes out where the
       hold slack through it, less its early delay and that of every buffer taken
       out before, keeps 7 ps and a 10 ps guard; its loads join its input net,
       which is routed again
     - hold repair buffers a stem where one endpoint needed it at its stage; on
       run replicated-selects' global route three hold buffers (about 110 ps at
       SS) stood on the stem from ``force_ready`` to 96 registers with 64 to
       74 ps of hold slack at FF after them. On that run's routed database no
       hold buffer stood on a failing path
   * - Route ECO
     - the swaps are written as a list and applied in a second session to the
       routed database as the router wrote it (``route_eco_apply.tcl``)
     - extraction rewrites the wires of its session. On run pin-access-route the
       router's own check found 22 markers in a 34 x 40 um box of the routed
       database and 35,811 once it had been extracted (shorts, rect-only and
       min-area errors), which the final database and its GDS carried
   * - Route ECO
     - with ``ROUTE_ECO_HOLD_BUFFERS=1`` only, in the second session, a BUFx2 ahead
       of each endpoint that still misses hold by the 5 ps margin, where its setup
       keeps 60 ps, up to four passes, placed from odb and legalized with every
       other cell locked, then a global route and the detailed router
     - in run tall-band-route 420 hold endpoints at FF had no logic cell to slow
       (scan links and short paths). ``repair_timing`` and ``insert_buffer`` stop
       with EST-0104 once a cell has been swapped. The router worked through the
       whole block again in run pin-access-route, on wires that extraction had
       rewritten, so the buffers are off by default
   * - Finish
     - decap and filler cells in every gap, database and DEF written before
       extraction, parasitics from the platform's OpenRCX rules
     - extraction drops the router's patches
   * - GDS
     - the flow's DEF-to-GDS script, with the fakeram cells left empty
       (``GDS_ALLOW_EMPTY``)
     - the kit ships the fakeram LEFs without layouts
   * - Routing
     - signals M2 to M7, clocks M4 to M7, supply M8 and M9
     - the specification's layers
   * - Parasitics
     - M2 to M7 take the resistance and capacitance per um that extraction found on
       the routed database of run third-full-pass, with the detailed router's extra
       vias counted in M2 to M5; signal wires are estimated by direction (54.6 and
       38.8 ohm, 0.190 and 0.169 fF per um), clock wires on M5
     - the platform's values left placement about 210 ps optimistic on the worst
       paths (runs/parasitics-correlation.rst)
   * - Parasitics
     - a built tree's wires are estimated before the constraints are read
     - the port budgets take as reference the register nearest the mean clock
       arrival, which without the tree's wires is the wrong one
