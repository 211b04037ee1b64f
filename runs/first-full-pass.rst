First full pass
===============

The first run past placement, on the RTL of commit 1ad73d9 (the bank port's
split add, before the registered west selects and the conv's extra stage).
It used the flow of commit ae4ab1c, and it took the design through placement
repair, setup repair and the clock trees to global routing. Detailed routing,
fill, GDS and a full sign-off run were not reached in this pass.

Synthesis and floorplan
-----------------------

::

   vt_mix synth: 119470 cells, LVT 22.2%, RVT 77.8%, SLVT 0.0%
   scan: 17435 flops swapped, 4 synchronizer first stages kept
   floorplan: cells 16612 um2, macros 11958 um2, core 203.904 x 265.680 um

Placement
---------

The timing-driven global placement stopped making progress in its first trial
repair. After 45 minutes its table still read

::

   0 |     +0.0% |       0 |       0 |             0 |    114857

so we stopped it and placed without the trial repair, as CI does (113,153
cells, about 7 minutes).

Electrical repair then stalled the same way. A stack sample showed
``repair_design`` inside ``repairNet``, updating parasitics and delays, and a
second run with the scan enable held (``set_dont_touch``) repaired 112,000
nets in 10 minutes. The scan enable drives 17,435 scan flops, and
``repair_design`` buffers such a net one buffer at a time, updating its
parasitics after each. We now build its tree by location before the repair
(``buffer_scan_enable`` in ``flow/scan.tcl``):

::

   scan: scan enable of 17435 flops buffered by 603 leaves and 55 branches
   [INFO RSZ-0034] Found 2003 slew violations.
   [INFO RSZ-0036] Found 92 capacitance violations.
   [INFO RSZ-0038] Inserted 5365 buffers in 2003 nets.

After electrical repair the worst path was -1,065 ps, from the conv's column
select (``u_conv.out_column``, 419 loads, then 230 more behind one inverter)
through the 4:1 sample mux into the saturating pre-add (``u_conv.far_sum``).
Commit 42d4a88 gives the select and the mux a stage of their own.

Setup repair
------------

With SS and FF loaded together, ``repair_timing -setup`` printed no row for 20
minutes, twice, once over all 4,730 violating endpoints and once over the
worst 5%. With SS loaded alone, the same repair of the worst 5% ran about 100
moves a minute:

::

   final |  50 |  3700 |  266 |  45 |  109 | +0.1% | -41.538 | -8434.3 | -5389.6 | 458 | g_bank\[2\].u_port.c_low\[63\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3700 instances: 604 up, 0 up match, 0 down, 3096 VT

This is now the stage ``3_setup`` (``flow/setup.tcl``). In this run the repair
and the legalization after it ran in two sessions with the stage's commands.

.. list-table::
   :header-rows: 1

   * - After
     - Cells
     - Area (um2)
     - clk WNS (ps)
     - TNS (ns)
     - SLVT
   * - placement
     - 113,153
     - not read
     - not judged (scan enable unbuffered)
     - not judged
     - 0.0%
   * - electrical repair
     - 119,176
     - 29,675
     - -1,065.3
     - -1,142.3
     - 0.1%
   * - setup repair, legalized
     - 119,437
     - 29,717
     - -41.6
     - -5.5
     - 2.4%

Setup is read at SS with ideal clocks, placement parasitics, scan flops, clock
gates, 5% derates and 30 ps of uncertainty. The worst endpoints after repair
are the bank ports' low-half adds, the gather's force products and the halo
transmitter's slot data, all within 42 ps. ``hclk`` has over 600 ps to spare.

Scan chains
-----------

The scan shift simulation traced the placed chains as 2,478 flops (chains 0 to
5), 2,479 (chain 6) and 88 (chain 7, on ``hclk``). It failed on this netlist,
rightly: the shared tie-low net kept the name ``scan_out[0]`` after the port
had moved to chain 0, and a netlist joins a net and a port of one name. The
stitching script now renames that net (commit ba8c432). This run's database
still has the old name.

Clock trees
-----------

The tree builder ran from the setup-repaired database with the SRAM clock pins
taken off. Each SRAM was then joined to a net of the register tree, and hold
was repaired at FF:

::

   clock: g_bank\[0\].u_port.u_sram.u_macro/clk joins clknet_2_2_0_g_bank\[0\].u_port.gated_clk (was g_bank\[0\].u_port.gated_clk)
   clock: u_value_table.u_macro/clk joins clknet_4_8_0_clk_regs (was clk)
   [INFO RSZ-0046] Found 4384 endpoints with hold violations.
   final |  0 |  8631 |  0 | +2.1% | 10.000 | 0.000 | u_gather.slot_index[39]$_SDFF_PP0_/SI
   vt_mix cts: 132308 cells, LVT 22.1%, RVT 75.5%, SLVT 2.4%

Most hold misses were on the chains' SI pins, where each flop's QN drives the
next flop directly. ``scripts/clock_report.tcl`` read the tree one corner a
session. Its first version took the later of the rising and the falling edge's
arrival, so it reported the falling edge (888.7 to 1,037.0 ps of ``clk``
insertion at SS). The figures below were read again from the same database with
the corrected script, which takes the rising edge (commit 0be83c7):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
     - ``hclk`` insertion (ps)
     - SRAM offsets (ps)
   * - SS
     - 382.3 to 516.9
     - 134.5
     - 133.8 to 142.8
     - -9.5 to 49.8
   * - FF
     - 216.3 to 317.1
     - 100.8
     - 74.1 to 80.4
     - -38.9 to 21.9

Every SRAM misses the 30 ps offset at FF, so the report fails, as it should.
The bank SRAMs sit behind their port's clock gate, and the gate's output is
only two buffer levels above the port registers, so no net of that branch runs
55 ps ahead of them. The walk also judges a net by its driver's arrival and
leaves out the wire to the SRAM's pin. A clock gate of its own for each bank
SRAM, joined higher up the tree than the port's gate, would give the offset
room. The skew is 134.5 ps at SS.

Setup after the tree, still without repair, is -359.8 ps. The worst paths end
at the clock gates' enables (``g_bank[3].u_port.u_gate.u_cell/ENA``, then the
other ports, the conv and the gather). Each gate sits near the top of its
branch, so its clock arrives well before the registers that launch
its enable (about 300 ps by the rising edge), and the enable crosses the die from ``gse_ctrl``. The first data
path follows at -138.9 ps (``u_halo.u_tx.slot_data[534]``).

Global routing
--------------

Global routing started from the clock-tree database with the platform's 0.25
adjustment on M2 to M7. Pin access took about 20 minutes. The supply grid and
the macros' blockages take a quarter to a third of every layer:

::

   M2         Horizontal    1561890       1122982          28.10%
   M5         Vertical      1702838       1249905          26.60%
   M6         Horizontal    1427814        962834          32.57%
   M7         Vertical      1523053       1034006          32.11%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The first routing pass overflowed, and the router was still in its extra
iterations (11 of 50, about two minutes each) when this pass had to stop, so
no overflow figure, congestion map or routed timing was read. Detailed
routing, fill, the GDS and the sign-off run were not reached.

Next
----

* Place the RTL of commit 42d4a88, which removes the conv's select path and the
  west lanes' phase decode.
* Give each bank SRAM a clock gate of its own, joined higher up the tree than
  its port's gate, and let the SRAM walk count the wire to the SRAM's pin.
* Move the clock gates' enables to flip-flops beside the gates, and tune the
  tree (insertion and skew).
* Repair setup after the tree, at SS alone, as at placement.
* Read the overflow and congestion map at global route before any detailed
  routing.
