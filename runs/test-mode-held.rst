Test mode held in the flow
==========================

The first placement left both ``scan_en`` and ``test_mode`` free while the flow repaired
timing. With ``test_mode`` free, ``rst_n`` reaches every flop through the test-mode
bypass of ``gse_reset_sync``, under the 1.0 ns bound of an asynchronous input, and repair
spent its effort on those 15,000 paths:

::

   u_ctrl.access_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  970.89 1155.93 -185.03 (VIOLATED)
   u_ctrl.access_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  971.70 1147.32 -175.62 (VIOLATED)

That bound does not exist in either sign-off mode. In the functional mode ``test_mode``
is 0, and in shift the tester drives ``rst_n`` as a timed input. The flow now holds
``test_mode`` at 0 and leaves only ``scan_en`` free, and the shift constraints give
``rst_n`` the scan ports' budget of 2 ns instead of a bound. The same run also false-paths
the setup check from ``scan_en`` into the ``hclk`` chain, which only the flow's free scan
enable creates.

The run was repeated from the same netlist with these constraints.

.. list-table::
   :header-rows: 1

   * - Figure, after repair
     - ``test_mode`` free
     - ``test_mode`` held at 0
   * - Setup WNS / TNS at SS (ps)
     - -185.0 / -247,086
     - -52.3 / -16,533
   * - ``clk`` WNS at SS (ps)
     - -168.3
     - -50.2
   * - Setup WNS / TNS at FF (ps)
     - -105.5 / -853
     - -31.0 / -46
   * - Hold WNS / TNS at FF (ps)
     - -9.7 / -116
     - -10.1 / -147
   * - Violating endpoints at SS
     - 4,029
     - 919
   * - Cells
     - 116,796
     - 116,805
   * - SLVT share
     - 2.4%
     - 3.6%
   * - Placement and repair time (s)
     - 1,376 + 2,628
     - 1,209 + 3,084

The worst setup endpoint is now the ``ahb_hresetn`` bound (-52.3 ps), which the RTL must
fix. The ``clk`` violations that remain lie in ``u_halo.u_tx`` (253 endpoints),
``u_gather`` lanes (117), the bank ports (121), the top-level ``east_upd`` registers (96)
and ``u_halo.u_rx`` (146), all within 50 ps. The hold misses are SRAM write-data inputs
(50 ps of hold), which the clock tree's SRAM offset is meant to cover.

One chain ended on the east side of the die, far from ``scan_out``:

::

   scan_out[6] (output)                  570.00  616.07  -46.07 (VIOLATED)

Chains are now cut into horizontal bands and run east and back west, so that every chain
starts and ends by the west edge. A third run with these chains no longer shows
``scan_out`` among the violations:

::

   setup_SS wns -56.1 tns -22294.3
   setup_FF wns -30.3 tns -30.3
   hold_FF wns -12.0 tns -161.7
   vt_mix resize: 116801 cells, LVT 22.0%, RVT 74.8%, SLVT 3.3%

Its worst ``clk`` endpoints (bank-port row registers, ``u_halo.u_rx`` queue data and the
gather's sums, all near -55 ps) show that repair lands within a few ps of -50 ps from run
to run, so the remaining misses must be closed in the RTL. Placement took 1,413 s and
repair 3,503 s.
