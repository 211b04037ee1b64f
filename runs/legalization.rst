Legalization after the timing restructuring
===========================================

The first placement of the restructured RTL (commit 2b2d09c, 119,664 cells
synthesized) stopped in legalization, after about 45 minutes of
timing-driven global placement:

::

   [INFO DPL-0035]  input94
   [INFO DPL-0035]  input90
   [INFO DPL-0035]  output594
   [INFO DPL-0035]  input173
   [ERROR DPL-0036] Detailed placement failed.

All four are port buffers that ``buffer_ports`` adds. The run stopped before
it wrote a database, so we did not find out which ports they serve. The
placement of the older netlist had legalized with at most 42.7 um of
displacement. We gave the legalizer a wider reach (200 um across, 40 um up
or down) in placement and in repair, and placed the same floorplan again.

The second run placed without the timing-driven trial repair, the way CI now
places, and legalized every cell:

::

   total displacement      39430.5 u
   max displacement           46.8 u
   delta HPWL                    5 %
   stage place: done in 430 s

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Legalization
     - Time
   * - timing-driven, default reach
     - done
     - DPL-0036 on 4 cells
     - about 45 min to the failure
   * - plain, reach 200 by 40 um
     - done
     - 113,319 cells legal, 52% utilization
     - 430 s

The floorplan and report checks and their bad inputs behave as before on
this placement. Setup is not judged here, because the netlist is not yet
repaired: placement repair of the restructured RTL has not been run, and the
timing-driven placement with the wider reach has not been tried either.
