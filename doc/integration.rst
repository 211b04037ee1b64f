Integration notes
=================

Arranmore-GSE is delivered as one hard macro, cell ``gse``, with a die of
208.656 x 270.000 um. It holds its ten SRAMs, its own clock trees and its own
power mesh up to M9. The chip carries four copies. They share the core reset,
reach their neighbors through the chip's network interface and pass the
chip's broadcast bus through two register stages each.

Outline and pins
----------------

The outline and its derivation are in *Physical design*, section *Outline*.
The abstract blocks every layer that the block uses, M1 to M9, over the whole
outline, so the chip routes nothing across the block and meets it only at the
pins on its edges. All signal pins are 0.024 um wide and reach 0.2 um into the
die, on M4 at the west and east edges and on M5 at the north and south edges.
Their centres lie on the M4 and M5 tracks (0.048 um pitch, offset 0.012 um), so
a copy whose origin lies on a multiple of 0.048 um in x and y keeps them on
the chip's tracks. We have built and checked the block at R0 only. A copy
mirrored about the x axis would take ``bcast_in`` to the south edge.

The pins are placed at the floorplan stage and do not move after it. The
spans below were read from the floorplan database of the trial described
under *Trial of the views*. Along the west and east edges bit 0 of every bus
is at its upper end, and along the north and south edges at its west end.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports, from the lower (or west) end
     - Span (um)
   * - West, M4
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - 1.980 to 21.036
   * - West, M4
     - ``force_data[95:0]``, ``force_last``, ``force_ready``, ``force_valid``,
       ``rst_n``
     - 22.140 to 133.020
   * - West, M4
     - ``clk``
     - 134.988
   * - West, M4
     - ``part_valid``, ``part_ready``, ``part_last``, ``part_data[63:0]``
     - 137.004 to 193.164
   * - West, M4
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_haddr``, ``hclk`` (211.020), ``ahb_hwdata``,
       ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 193.980 to 267.996
   * - East, M4
     - ``halo_rx_data[127:0]``, ``halo_rx_last``, ``halo_rx_ready``,
       ``halo_rx_valid``
     - 1.980 to 133.980
   * - East, M4
     - ``halo_tx_data[127:0]``, ``halo_tx_last``, ``halo_tx_ready``,
       ``halo_tx_valid``
     - 135.996 to 267.996
   * - North, M5
     - ``bcast_in[0]`` to ``bcast_in[287]``
     - 101.340 to 186.492
   * - South, M5
     - ``bcast_out[0]`` to ``bcast_out[287]``
     - 101.340 to 186.492
   * - Over the die, M9
     - ``VDD`` and ``VSS``, see *Power*
     -

Clocks and resets
-----------------

``clk`` (1.0 GHz) enters at the middle of the west edge and ``hclk`` (500 MHz,
asynchronous to ``clk``) among the AHB pins. Each has a tree of its own inside
the block. In run tall-band-route the registers of ``clk`` were clocked 356.9
to 559.6 ps after the pin at SS, and in run third-full-pass those of ``hclk``
78.6 to 85.9 ps. The port budgets below count from the mean clock arrival at
the block's registers, not from the pin. The chip's registers that face the
block must therefore be clocked later than the block's ``clk`` pin by the
block's mean insertion delay, or lose the difference from the budget. The
timing models carry the insertion delay as their clock pins' clock tree
paths, so a chip timed with them sees it.

The chip must keep to this sequence, whose reasons are in *Arranmore-GSE
specification*, section *Resets*:

* Both clocks run before either reset is released and keep running through
  it.
* ``rst_n`` goes to all four engines, the network interface and the particle
  source together, and stays low for at least 8 ``clk`` cycles. It may fall at
  any time, since it is synchronized inside.
* ``ahb_hresetn`` is released on an ``hclk`` edge and stays low for at least 4
  ``hclk`` and 3 ``clk`` cycles.
* After ``rst_n`` rises the engine clears its grid for 256 cycles with BUSY
  set, and ``part_ready`` stays low until the clear is done.
* ``test_mode`` and ``scan_en`` are held at 0 in the functional mode. The
  timing models and the functional SDC assume it.

Port budgets
------------

A budget is the part of the clock period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. An input
must reach its pin at most that long after the clock edge. An output leaves
its pin at least that long before the next edge, which gives the chip that
long to carry and capture it. The minimum is 0 on both sides, so the chip's
hold is judged against the same mean arrival. Inputs are driven by a
BUFx2_ASAP7_75t_R and outputs see 10 fF. The functional figures are the locked
limits' and are also listed port by port in *Interface*, section *Ports*.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``part_*``, ``force_*``
     - ``clk``
     - 400
     - 400
   * - ``halo_*``
     - ``clk``
     - 500
     - 500
   * - ``bcast_in``, ``bcast_out``
     - ``clk``
     - 450
     - 450
   * - ``ahb_*``
     - ``hclk``
     - 1,000
     - 1,000
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk`` (chains 0 to 6), ``hclk`` (chain 7)
     - 400
     - 400
   * - ``scan_in``, ``scan_out``, ``rst_n``, shift mode (10 ns)
     - as above
     - 2,000
     - 2,000

In the functional mode ``rst_n`` is asynchronous. Its delay is bounded to
1,000 ps, with no hold check.

Budgets are what each side promises, so two blocks wired straight to each other
leave the wire and the skew between their clocks only what the two budgets
leave of the period: 100 ps on the broadcast bus and nothing on the halo
links. The halo links therefore end in the network interface's registers, and
a chained broadcast bus must be closed on the timing models' actual arcs (see
*Trial of the views*) or flat.

Broadcast stages
----------------

``bcast_out`` is ``bcast_in`` two ``clk`` cycles later, through two 288-bit
register stages with no reset and no enable (*Arranmore-GSE specification*,
section *Clock domains*). The stages belong to the chip and are placed inside
our outline: stage 1 in the north band beside ``bcast_in``, stage 2 in the
south band beside ``bcast_out``, with the bus crossing the bank field on M7
between them (*Physical design*, section *Pins*).

Bit n enters and leaves at the same x, so copies stacked in a column at the
same x join ``bcast_out`` of the upper copy to ``bcast_in`` of the lower one by
straight vertical wires, and each copy adds two cycles to the bus. Because the
stages have no reset, ``bcast_out`` is unknown for the first two cycles after
``clk`` starts, and the chip must not use it before.

Halo links
----------

Each engine has one 128-bit link each way on its east edge, ``halo_tx_*``
above the middle and ``halo_rx_*`` below it. A message is a header beat and
its data beats, the last one marked by ``halo_*_last``, on a valid and ready
handshake (*Interface* and *Arranmore-GSE specification*, section *Halo
exchange*).

The links of every engine go to a port of the chip's network interface of
their own, never straight to another engine. The header names the direction
that a message is sent toward, and the interface delivers it whole to the
engine in that direction, which takes it as coming from the opposite one. The
interface's side of each link must:

* capture ``halo_tx_*`` and launch ``halo_rx_*`` in registers of its own, on
  ``clk``, within the 500 ps budgets;
* keep the stream rules of *Interface* on ``halo_rx_*``: valid and data never
  depend on ``halo_rx_ready``, and once valid is high it stays high with the
  data unchanged until the beat moves;
* take the core reset with the engines.

The testbench's network carries ``halo_tx`` back to ``halo_rx`` of the same
engine, so that the engine is its own neighbor in all 26 directions
(*Verification*, section *Network model*). An interface that can loop a port
back the same way gives the chip the same test.

Power
-----

``VDD`` and ``VSS`` are pins of the abstract on M9 straps 1.6 um wide that run
the height of the core, alternating, with 5.4 um from one strap of a net to
the next: 38 straps of each net in the trial's abstract. The grid below them
is described in *Physical design*, section *Power grid*.

The locked limit is a static drop of 3% on each rail. Our drop analysis feeds
the M9 straps at the chip's bump pads, 16 um pads centred on a 40 um grid that
starts 20 um in from the die's lower left corner, ``VDD`` where the row and
column numbers add up to an even number and ``VSS`` where they add up to an
odd one (18 ``VDD`` and 17 ``VSS`` pads over the block). The chip's bumps must
stand there, or the drop must be analysed again with their real places. The
block then uses this share of the limit:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
     - Source
   * - run route-balance, final
     - 2.30% (16.1 mV)
     - 2.15% (15.0 mV)
     - sign-off, recorded
   * - run tall-band-route, final
     - 2.85% (19.97 mV)
     - 2.18% (15.3 mV)
     - sign-off, not recorded
   * - run third-full-pass, final, with the 0.3 um SRAM halo of the current grid
     - 2.38%
     - 2.13%
     - drop probe (*Physical design*, section *Power grid*)

The drop from the package to the bumps is not in these figures. If the
chip's 3% counts from the package, only 0.15% of ``VDD`` is left for the
package and the bumps. The block drew 130.85 mW on the workload in run
third-full-pass.

Scan and test
-------------

The test pins are ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``, at the lower end of the west edge. Every flip-flop but the
first stages of the synchronizers lies on one of eight chains, stitched by
location (*Physical design*, section *Clocks, scan and threshold voltages*).
The placement of the trial stitched these:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 2, 4
     - ``clk``
     - 2,523
   * - 1, 3, 5, 6
     - ``clk``
     - 2,524
   * - 7
     - ``hclk``
     - 88

In shift ``test_mode`` and ``scan_en`` are both 1, both clocks run at 100 MHz
and the tester has 2 ns on each side of the mean clock arrival. ``test_mode``
bypasses the reset synchronizers, so ``rst_n`` is then driven like a scan
input. Every flip-flop inverts, because the scan flip-flop has only an
inverted output, so a chain of odd length returns its pattern inverted. Every
scan port has a buffer of its own beside the pin. Chain 7 runs on ``hclk``,
so joining it to a chain on ``clk`` at the chip needs a lockup latch.

In OpenSTA the kit's clock gate, with its test enable held at 1, passes no
rising edge, so with the shift SDC and the kit's Liberty 24,261 endpoints
were left untimed on the trial's databases. The sign-off times them with a
mended view of the gate, and a chip-level timing of the shift mode needs the
same.

Spare cells
-----------

The block carries 94 clusters of spare gates for metal-only fixes, placed and
fixed at the floorplan stage (*Physical design*, section *Spare cells*). Each
cluster is one row segment of 14 RVT gates (two each of INVx2, BUFx2, NAND2x1
and NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 and
AO22x1) and three TIELOx1 cells that hold every input low. The outputs are
open.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Names
   * - West column
     - 54
     - ``spare_west_0_*`` to ``spare_west_53_*``
   * - Middle band
     - 20
     - ``spare_middle_0_*`` to ``spare_middle_19_*``
   * - Bank-port channels
     - 3 in each of 4
     - ``spare_channel_0_0_*`` to ``spare_channel_3_2_*``
   * - East strip
     - 6
     - ``spare_east_0_*`` to ``spare_east_5_*``
   * - North band
     - 1
     - ``spare_north_0_*``
   * - South band
     - 1
     - ``spare_south_0_*``

A cell is named ``spare_REGION_CLUSTER_CELL_COPY`` (``spare_west_12_nand2x1_1``,
say), a tie cell ``spare_REGION_CLUSTER_tie_N`` and its net
``spare_REGION_CLUSTER_low_N``, so a query such as ``get_cells spare_west_12_*``
lists a cluster. Every spare cell and tie net is dont-touch in the database.

A metal-only fix takes the nearest cluster's gates. Each input to be used is cut
from its tie net and wired to the logic, the output is wired to the load, and the
replaced logic is left in place with its output cut. The base layers (the cells and
their places, fill included) must not change. The fix is then signed off like the
leakage ECO, with a configuration of its own whose ``[frozen]`` table starts from
the released database and keeps the base layers, naming the spares that it uses as
the only changes:

.. code-block:: toml

   [frozen]
   start = "build/gse-leak/6_final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
   except = ["spare*"]
   reason = "metal-only fix through the spare cells"

The ``rtl`` and ``equiv`` checks then compare the mended netlist with the changed
RTL, as for any ECO. No such fix has been made yet. A configuration with this
table passes ``signoff validate``, but the frozen check has not been run on a
metal-only change.

Views
-----

``make views`` builds the views into ``build/views/`` from the final database
of the leakage ECO (``build/gse-leak/6_final.odb``) and reads each one back.
``VIEW_DB`` names another final database, with ``VIEW_GDS`` beside it by
default (``make views VIEW_DB=build/gse/6_final.odb``), and ``VIEWS`` another
folder. The views that openroad writes are rebuilt only when the content of
their inputs changes, and the GDS and the model are copied each time. The
target fails when a view is missing or empty or its read-back fails.
``make views-cases`` shows each read-back failing on its bad input in
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``gse.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: class
       BLOCK, every port, ``VDD`` and ``VSS`` on M9, each used layer blocked
       over the outline
     - openroad under a small top: every port with its direction and use,
       supply shapes on M9, size equal to the die
   * - ``gse_ss.lib``, ``gse_ff.lib``
     - timing models from ``write_timing_model`` in the functional mode, one
       corner a session, on that corner's SPEF, from the functional
       constraints without ``set_driving_cell``
     - openroad, linked with the abstract under the small top: every port,
       and a clock-to-output arc on every output
   * - ``gse.v``
     - netlist without supply pins and without the physical-only cells
       (taps, fillers, decaps)
     - sta, linked with the kit's Liberty
   * - ``gse_ss.spef``, ``gse_ff.spef``
     - parasitics extracted with the finish stage's rules and RC settings,
       one extraction a corner
     - sta, against the netlist: every driver with a load annotated
   * - ``gse_func.sdc``, ``gse_shift.sdc``
     - each mode's constraints from ``constraints/``, written by ``write_sdc``
       on the layout with its SS parasitics
     - sta, with the netlist and SS parasitics: two clocks, and the same
       slack and ``check_setup`` warnings as the constraints they came from
   * - ``gse.gds``
     - the final GDS, copied
     - KLayout: a GDS stream with ``gse`` as its only top cell, spanning the
       die
   * - ``model/gse_model.py``
     - the reference model
     - runs the test cases ``small_0`` and ``single``

Some properties of the views need care:

* The timing models hold the functional mode only. The shift mode is timed
  with the netlist, the SPEF and ``gse_shift.sdc``.
* The SRAMs have only a typical Liberty view (0.7 V, 25 C), which the flow
  and the views read at SS and FF alike, with the SRAMs' derate widened to
  0.90 early and 1.10 late. Every setup and hold slack at SS and FF in these
  notes is therefore an estimate.
* ``write_timing_model`` counts the clock port's driving cell into every arc
  (about 25 ps), which would make the chip's hold at the block look better
  than flat timing finds it, so the models are written without
  ``set_driving_cell``. With several corners loaded the fast model takes the
  slow clock-to-output, so each corner has a session of its own, and the
  script stops if more than one is loaded.
* The kit's extraction rules hold one RC model, so ``gse_ss.spef`` and
  ``gse_ff.spef`` carry the same parasitics.
* The SDC views contain the port budgets resolved against this layout's mean
  clock arrival: each budget names a register's clock pin of this netlist as
  its reference, and needs no helper script. They are views of this database
  and must be written again for another.
* The SRAM cells in the GDS are empty, because the kit ships the fakeram
  LEFs without layouts. The chip's GDS needs the SRAM layouts merged in.
* The kit's technology LEF has no antenna rules, so the abstract carries no
  antenna figures.

Trial of the views
------------------

No routed database existed yet when the views were written. The targets ran
on copies of the floorplan, placement and hold-stage databases of a full flow of
commit 2056ae5 that was still running, with ``VIEW_DB`` pointed at each copy.
None of them is routed, so for the trial the extraction was replaced by the
flow's placement estimate (``estimate_parasitics -placement`` with the flow's
RC settings, on the built tree), written under both SPEF names, and the GDS by
a stream of the hold stage's DEF through the flow's script. Every figure in
this section is a trial figure of that flow, not one of a final database.

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Result (trial)
   * - abstract and netlist
     - floorplan
     - 1,114 ports, 38 straps each of ``VDD`` and ``VSS`` on M9, 80 s
   * - extraction
     - floorplan
     - "Nothing is extracted out of 123422 nets", no SPEF written, the target
       stops
   * - SPEF read-back
     - placement
     - fails: the estimate before the tree leaves 21 clock drivers
       unannotated
   * - ``make views``
     - hold
     - the abstract and netlist in 64 s, then "Nothing is extracted out of
       137133 nets" and the target stops
   * - abstract and netlist
     - hold
     - 136,063 instances in the netlist, only TAPCELL_ASAP7_75t_L left out,
       67 s
   * - timing models, SS and FF
     - hold
     - 116 and 130 s; each has 532 setup and 531 hold checks and 560
       clock-to-output arcs
   * - ``clk`` insertion in the models
     - hold
     - 308.1 to 499.9 ps at SS, 160.8 to 335.7 ps at FF
   * - ``hclk`` insertion in the models
     - hold
     - 62.8 to 75.7 ps at SS, 38.4 to 47.6 ps at FF
   * - functional SDC view
     - hold
     - setup -104.2 ps, hold -31.4 ps at SS, the same in sta with the view
       (-63.0 ps setup without the driving cell, in the SS model's session)
   * - shift SDC view
     - hold
     - setup 669.1 ps, hold -31.4 ps at SS, 24,261 unconstrained endpoints
       with the view and with its source alike
   * - read-back of every view
     - hold
     - passes in 2 min 19 s. 18 inputs have no check in the models: the 16
       that the sign-off configuration lists as unread and the held
       ``scan_en`` and ``test_mode``
   * - ``make views-cases``
     - hold
     - each of the five bad inputs fails its read-back with the expected
       message
   * - two copies chained on the broadcast bus, no wire
     - hold
     - setup slack 480.1 ps at SS, hold slack 304.7 ps at FF, with ideal
       clocks at both ``clk`` pins

The chained copies were timed by a trial script of two instances under one
top, outside ``make views``. How OpenSTA applies the models' clock tree paths
at the launching copy has not been compared with flat timing, so those two
slacks only show that the models link and time in a top.

Views of the routed trial
-------------------------

``make views`` then ran in full, with its extraction, on the final database of
the leakage ECO's trial on the routed database of run pin-access-route
(*Leakage recovery*, section *Trial on the routed database*), with ``VIEW_DB``
at its default. In the sign-off constraints that database misses setup by 3.6
ps at SS and hold by 10.7 ps at FF (``eco/timing.tcl``), so these are trial
views. Every figure in this section comes from the
logs and views of that run, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (routed trial)
   * - abstract and netlist
     - 1,114 ports, 38 straps each of ``VDD`` and ``VSS`` on M9, pin spans as
       in *Outline and pins*; 136,063 instances in the netlist, with the taps,
       fillers and decaps (22 masters) left out; 61 s
   * - extraction, SS and FF
     - 137,133 nets, 148 and 162 s; every loaded driver annotated in the
       read-back
   * - timing models, SS and FF
     - 145 and 181 s; each has 532 setup and 531 hold checks and 560
       clock-to-output arcs
   * - ``clk`` insertion in the models (rise)
     - 260.3 to 479.0 ps at SS, 155.3 to 296.5 ps at FF
   * - ``hclk`` insertion in the models (rise)
     - 59.8 to 72.1 ps at SS, 36.7 to 45.8 ps at FF
   * - ``force_valid`` clock-to-output in the FF model, 1.44 fF
     - 366.0 ps rising, 364.1 ps falling. Two models written beside the view
       for comparison gave 384.6 ps with ``set_driving_cell`` kept (and the
       ``clk`` insertion 18.1 ps later) and 659.2 ps with SS loaded in the
       same session, while a third written as the view was identical to it
   * - functional SDC view
     - setup -3.5 ps, hold 11.5 ps at SS, the same in sta with the view
   * - shift SDC view
     - setup 660.7 ps, hold 23.8 ps at SS, 24,261 unconstrained endpoints
       with the view and with its source alike
   * - GDS
     - top cell ``gse`` alone, 208.656 x 270.000 um, 243 cells, 43 layers
   * - ``make views``
     - every read-back passes, 21 minutes in all; the same 18 inputs as in
       the first trial have no check in the models
   * - ``make views-cases``
     - each of the five bad inputs fails its read-back with the expected
       message, in 85 s, and with the timing model's session on both
       corners added, all six fail in 69 s

What is open
------------

* Release 1.1 (run release-1.1) signs off on the closed database and on the
  leakage ECO's, with the planned size as the only pending row. The main
  branch's RTL has changed since (the sent event of a data message, the
  halo's and control's schedule, and the copies of two select registers,
  *Specification*, section *RTL freeze*). Its first layout, run
  replicated-selects, meets hold with the 6 ps goal, port skew and every other
  check, and misses setup at SS by 4.0 ps on 5 endpoints (SIGNOFF OPEN), so it
  has not signed off; its pending rows name that miss.
* The views of release 1.1 were built from run release-1.1's ECO database by
  ``make signoff``, and their read-backs and bad-input cases passed. The
  figures in *Views of the routed trial* above are from the earlier trial, not
  from this run. In release 1.1 the functional view reads setup +7.8 ps and
  hold +22.0 ps at SS, and the FF timing hold +5.2 ps, all of them estimates
  (see *Views*).
* Hold inside release 1.1 is thin at FF (+0.8 ps on the closed database, +5.2 ps
  after the leakage ECO). Flat timing with the chip's other blocks can read
  hold a few ps worse than the block alone, so the chip's timing must be run
  flat at FF before tape-out. Run replicated-selects carries the 6 ps for it
  (+11.9 ps at FF, +14.3 ps after the leakage ECO), but is not signed off.
* The spare cells of section *Spare cells* are in the flow from commit d445d11
  on. Release 1.1 has none, and no signed-off database has them yet.
* The abstract has not been read by a chip-level router, so pin access
  through its full-layer obstructions is untested.
* The power-aware netlist is not shipped. It is written by ``write_verilog
  -include_pwr_gnd`` from the same database when the chip's LVS needs it.
* Only R0 has been built and checked.
* The slacks of two chained copies come from the models alone and have not
  been compared with flat timing of two netlists.
* The drop from the package to the bumps and the chip's bump places are the
  chip's to confirm against *Power*.
