Verification
============

The reference model (``model/gse_model.py``) computes one evaluation of an
engine wired to itself, bit for bit as the specification defines it. Wired to
itself, the engine is a periodic 16-cube, and every neighbor is the engine.
The model's generator (``model/gen_cases.py``) writes the stimulus and the
expected results of each case into ``tests/cases/``. The testbench reads them
and checks the design at its ports only.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, all read by
``$readmemh``:

===================  ========================================================
file                 contents
===================  ========================================================
``value_table.hex``  128 lines of 16 hex digits, the 64-bit entries by phase
``deriv_table.hex``  128 lines of 16 hex digits
``coef.hex``         9 lines of 4 hex digits, ``coef[3*axis + tap]``
``particles.hex``    one line of 16 hex digits per record (``part_data``)
``forces.hex``       one line of 24 hex digits per record (``force_data``)
``meta.hex``         line 0: the record count, line 1: the expected FLAGS
===================  ========================================================

The expected FLAGS hold the four saturation flags that the evaluation sets by
itself. PROTO_ERR and COUNT_ERR come only from what a test injects, and the
test adds them.

The same record list is used for the spread pass and the gather pass.

Testbench
---------

The testbench ``gse_tb`` holds the engine as ``dut`` and checks it at its
ports. A model of the network carries ``halo_tx`` back to ``halo_rx``, so the
engine is its own neighbor in all 26 directions, as in the reference model. A
run is selected with ``+test=NAME`` and ``+seed=N`` (default 1). The ``clk``
period comes from ``+period_ns`` (default 1.0 ns). ``hclk`` runs at 2.0 ns with
a phase offset of 0.37 ns, so its edges never meet those of ``clk``.

======================  ==========================================================
module                  role
======================  ==========================================================
gse_tb                  clocks, resets, cases, the runs, watchdog and verdict
gse_tb_ahb_master       AHB-Lite master, one transfer at a time, owns ``ahb_hresetn``
gse_tb_particle_source  plays the spread and gather passes on ``part_*``
gse_tb_force_checker    takes ``force_*`` and compares each record in order
gse_tb_halo_network     carries whole messages from ``halo_tx`` to ``halo_rx``
gse_tb_broadcast        drives ``bcast_in`` with random data, checks ``bcast_out``
======================  ==========================================================

Every input changes at the falling edge of its clock, and every output is
sampled there, so the bench never races the engine's rising edges.

An evaluation runs in four steps:

#. The tables are written over AHB (low word, then high word of each entry),
   then the coefficients, and CTRL.RUN is set.
#. The source plays the spread pass and holds the first gather record valid
   right after it. The engine takes the gather pass when it is ready for it.
#. Every force is compared bit for bit with ``forces.hex``, in order, and
   ``force_last`` must come with the last record and only there.
#. Once EVAL_COUNT has advanced, FLAGS is read, compared with line 1 of
   ``meta.hex`` plus the flags that the run provoked, and cleared with ones.

These checks are made in every run:

* ``bcast_out`` equals the ``bcast_in`` of exactly two cycles earlier, in
  every cycle.
* ``force_valid`` and ``halo_tx_valid`` stay high, with their data unchanged,
  until the beat is taken.
* Every header on ``halo_tx`` has zero reserved bits, a legal type, sub and
  direction, the parity of the evaluation under way, and the beat count of its
  region. The bench derives the counts from the packing rules (790, 772 and
  790 beats over all SHELL_SUM, PLANE and FINAL regions), and the data beats
  must match the count.
* A data message goes toward a direction only after a READY for its type has
  been delivered from there. The bench keeps its own token counts for this.
* A clean evaluation sends 26, 6 and 26 messages of each kind, READY and data.
* With the source always ready, no spread record waits more than 32 cycles
  after the one before it. The first longer gap of a pass is the fill of the
  engine's record buffer and may reach 64 cycles.
* From the third ``clk`` edge of a core reset until it ends, ``part_ready``,
  ``force_valid``, ``halo_tx_valid`` and ``halo_rx_ready`` are low, and
  ``part_ready`` stays low for 256 cycles after the reset.
* ``halo_rx_ready`` is not held low for 2,000 cycles against a waiting beat.
* An ERROR response takes two cycles, and a read with ERROR returns zero.
* A watchdog ends the run when a stream that is owed data moves nothing for
  30,000 cycles, or when the run passes its cycle limit.

The last line is ``BENCH PASS``, or ``BENCH FAIL`` with the error count and
the first error of each module.

Network model
~~~~~~~~~~~~~

By default the network is a queue without delay that forwards a message as its
beats arrive. The throughput figure is measured in this setting. In the stalls
and saturation runs it collects each message whole, releases it after a random
delay of up to 300 cycles, delivers the released messages in random order, and
prints the order of delivery. The queue has no bound, so the network holds
back the engine only by the random ``halo_tx_ready`` stalls of the stalls run.
It is reset with ``rst_n``, as are the source and the checker.

For the other runs the network can hold one READY for a given time, insert
junk between whole messages, send a copy of a real message with its parity
flipped ahead of it or unchanged after it, raise the count in a real header,
and cut a real message short.

Results
~~~~~~~

We ran the eleven runs with Verilator 5.046 on the RTL, seed 1, through the
sign-off bench check. Together they take about 9 s.

================  ==========  =======  ========================================
run               clk cycles  seconds  result
================  ==========  =======  ========================================
workload          200,760     2.2      pass, ``FIGURE eval_cycles 47878``
stalls            55,748      0.6      pass
holdready         52,452      0.7      pass
empty             63,986      0.8      pass
saturation        51,032      0.8      pass
halo_errors       67,956      0.6      fail, 27 of 64 forces differ
core_reset        33,926      0.7      pass
fabric_reset      29,080      0.3      pass
edges             73,148      1.0      pass
registers         87,836      0.9      pass
boundary          27,988      0.4      pass
================  ==========  =======  ========================================

In the workload run the phases measured at the ports take, per evaluation,
16,270 cycles from the first to the last spread record, 1,149 cycles to the
last shell sum, 13,267 cycles of planes and passes, 16,927 cycles of gather
and 265 cycles of clear. EVAL_CYCLES reads 47,878.

The halo_errors run fails on the design. A SHELL_SUM with the wrong parity
marks its region as received, so the real message that follows is dropped as
a repeat, and the first evaluation loses that region's shell sums. The
miscounted and cut-off messages of the second evaluation do complete it.

The bench also compiles under Icarus 13 (``-g2012``) against a stub of the
top, but the RTL uses ``inside`` expressions that Icarus does not support, so
the four-state run has not been made.

Testbench runs
--------------

================  ============================================================
run               what it does
================  ============================================================
workload          workload_0 to workload_3 back to back, with no stall on any
                  port. Prints ``FIGURE eval_cycles N``, the average of the
                  three intervals between first spread records, and the cycles
                  of each phase from port activity and STATUS polling
stalls            small_0 and small_1 with random stalls on the particle,
                  force and halo ports, and a network that delays and reorders
                  whole messages
holdready         small_0 with the READY(PLANE) toward +x held for 4,000
                  cycles, after which the gather may start only 3 x 4,096
                  cycles later. small_1 with the READY(FINAL) toward direction
                  26 held for 3,000 cycles, which must delay the clear
empty             small_0, the empty case (one zero force), small_1
saturation        the saturation case through the reordering network, with
                  all four saturation flags
halo_errors       small_0 with twelve malformed messages, each of which must
                  set PROTO_ERR alone, and exact forces. Then small_0 with one
                  SHELL_SUM miscounted and one FINAL cut short, which must
                  complete with PROTO_ERR. Then small_1, exact
core_reset        core resets while idle, in the spread and inside a halo
                  message, AHB accesses inside the reset (ERROR) and after it,
                  tables kept and registers cleared, then an exact evaluation
fabric_reset      three fabric resets during an evaluation, each with an access
                  open, and a write or read in the first address phase after
                  each. The evaluation stays exact
edges             the single case, then stencils at every cube edge and corner
registers         register map after reset, ERROR responses, the held low
                  word of a table entry, accesses while BUSY, FLAGS write one
                  to clear, a short gather pass and the over_513 case with
                  COUNT_ERR
boundary          particle pairs that would stall a naive start rule
================  ============================================================

Four-state reset check
----------------------

The main bench runs in Verilator, which has no X, so we also run a short
four-state simulation in Icarus Verilog (``tb/gse_xcheck_tb.sv``). The design
starts with every flip-flop and SRAM word unknown, both clocks run on
unrelated phases and every input is driven to a known value. ``rst_n`` and
``ahb_hresetn`` are held low for 16 ``clk`` cycles, with ``scan_en`` and
``test_mode`` at 0, so the clock gates open only when the engine opens them.
The clock gates use the ICG model of the PDK.

For 2,000 ``clk`` cycles after the release, the bench checks at every ``clk``
edge that ``part_ready``, ``force_valid``, ``force_last``, ``halo_tx_valid``,
``halo_tx_last``, ``halo_rx_ready``, ``ahb_hreadyout``, ``ahb_hresp`` and
``scan_out`` are 0 or 1. This covers the 256-cycle clear after the core
reset. After the clear it reads ID and STATUS over AHB and expects known read
data, the ID value and BUSY low. The data outputs are not checked, because
they may be unknown while their valid is low, and ``bcast_out`` has no reset.

``scripts/xcheck.sh`` builds and runs the check in ``build/xcheck/`` in a few
seconds and ends with a PASS or FAIL line. To see the check fail, run
``scripts/xcheck.sh --expect-fail tests/cases/xcheck_unreset.patch``. It
applies the patch (the reset of RUN removed) to a copy of the RTL and passes
only if the check reports an unknown output.
