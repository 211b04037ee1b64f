First placement of the RTL
==========================

This was the first run of the flow on the RTL (``LANES`` = 2), from synthesis through
placement and setup repair, with ideal clocks and placement parasitics. It decided the
core size and showed where timing and run time stand.

Size
----

Synthesis gave far more logic than the early estimate of 52,000 cells:

::

   vt_mix synth: 115295 cells, LVT 22.6%, RVT 77.4%, SLVT 0.0%
   Chip area for module '\gse': 26135.807020
     of which used for sequential elements: 4495.014000 (17.20%)
   scan: 15411 flops swapped, 4 synchronizer first stages kept

The flops alone (15,415) are twice the estimated 7,000 to 9,000. By the names of the
registers, the bank ports hold 4,648 of them (581 each), the halo unit 3,071, the
gather 2,389, the convolution 2,235 and the top level 1,479. The floorplan script sized
the core to 200.016 x 261.360 um at 52.6%, against about 160 x 210 um for the estimate,
and placed every region by the same rules.

We keep ``LANES`` at 2, because one lane misses the throughput target and four
would only grow the design, and correct the planned size instead. After the
halo unit was finished and the units were restructured for placed timing,
synthesis at commit 2b2d09c gave 119,664 cells, so the planned size is now
about 120,000 cells, with 15,000 to 17,000 flip-flops. The specification's
locked figure of 104,000 is left as it stands, and the size check allows 1.5
times that.

Timing
------

Right after global placement the design is dominated by unbuffered high-fanout nets (the
synchronized core reset and the scan enable), so the useful figures are those after
``repair_design`` and ``repair_timing``:

::

   [INFO RSZ-0094] Found 6753 endpoints with setup violations.
        0* | ... | -1133.971 |  -384395.2 | -1967410.5 |   6753 | east_upd\[256\]$_SDFF_PP0_/D
     final | ... |  -184.727 |   -53160.5 |  -242530.1 |   4029 | u_ctrl.access_q\[1\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3453 instances: 523 up, 0 up match, 0 down, 2930 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Before ``repair_timing`` the longest paths had 25 to 34 levels of logic:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Path
   * - -1106
     - 34
     - ``u_halo.u_rx.head_hot`` to ``east_upd``
   * - -1102
     - 34
     - ``u_conv.pass_axis`` to ``u_conv.far_sum``
   * - -984
     - 28
     - ``u_halo.u_rx.field_dir`` to ``u_halo.u_rx.queue_data``
   * - -951
     - 31
     - ``u_conv.pass_axis`` to ``u_conv.g_product[1].u_product.operand``
   * - -783
     - 28
     - ``u_conv.pass_axis`` to ``conv_west_busy``
   * - -737
     - 25
     - ``halo_tx_ready`` to ``u_halo.u_tx.used``

After repair the worst ``clk`` endpoints are in the gather's weight products and sums,
the spread's carry-save accumulator, the convolution's read address and the bank ports'
saturation flags and row registers, all between -150 and -170 ps.

The bound on ``ahb_hresetn`` into ``u_fabric_reset_sync`` cannot be met: the pin has the
AHB input budget of 1.0 ns and the crossing is bounded at 1.0 ns, so the path is late by
its own wire and buffer delay (-84 ps after placement). The RTL must synchronize a copy
of the reset registered on ``hclk`` instead of the pin.

Run time
--------

At 8 threads synthesis took 411 s (ABC alone 187 s), the floorplan 229 s and global
placement 1,376 s, against a CI budget of about 10 minutes for all three. Most of the placement
time is the trial repair inside timing-driven placement. Repair took 44 minutes more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
   * - Cells
     - 108,933
     - 116,796
   * - Cell area, macros included (um2)
     - 27,290
     - 28,992
   * - Utilization
     - 52.2%
     - 55%
   * - Setup WNS / TNS at SS (ps)
     - not meaningful before repair
     - -185.0 / -247,086
   * - Setup WNS / TNS at FF (ps)
     - not meaningful before repair
     - -105.5 / -853
   * - Hold WNS at FF (ps)
     - -7.1
     - -9.7
   * - SLVT share
     - 0%
     - 2.4%

The worst SS and FF figures after repair come from the ``path delay`` group: the
``ahb_hresetn`` bound above, and ``rst_n`` through the test-mode bypass of the reset
synchronizers, which this run still timed because ``test_mode`` was left free. The flow
now holds ``test_mode`` at 0 and leaves only ``scan_en`` free.

Not checked
-----------

No clock tree, routing or extraction exists yet, so every figure is an estimate, and the
SRAMs have only a typical view. The ``early`` sign-off run on ``3_place.odb`` passed
(``SIGNOFF PARTIAL``, with lock, placement, constrained, exceptions and sdc passing).
