Runs
====

One row for each flow run that decided something, all on the same netlist of the RTL
with ``LANES`` = 2. Slack is in ps, setup at SS and hold at FF, after placement repair,
with ideal clocks and placement parasitics. No run has been routed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold WNS
   * - first-placement
     - placement repair
     - 116,796
     - 28,992
     - -185.0
     - -247,086
     - -9.7
   * - test-mode-held
     - placement repair
     - 116,805
     - 28,998
     - -52.3
     - -16,533
     - -10.1
   * - test-mode-held, banded chains
     - placement repair
     - 116,801
     - 28,998
     - -56.1
     - -22,294
     - -12.0
   * - legalization (plain placement, commit 2b2d09c)
     - global placement, not repaired
     - 113,319
     - 28,296
     - not judged
     - not judged
     - not judged
