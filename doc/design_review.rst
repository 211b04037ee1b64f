Design review
=============

The plan was reviewed before design work by three independent readings, each
given only the requirements and the plan, and each working concrete cases
through it. Every finding below gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. The findings
after R16 come from the specification work that followed. R24 to R27 come
from a second reading of the plan and were then checked against the RTL,
which already handled all four.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Particle (2.0, 3.0, 7.0) ends by writing banks 0 and 2, and the next
       particle (3.0, 3.0, 7.0) reads banks 0 and 2 in the same cycle under a
       parity start rule, so the spread stalls (about 255 cycles a spread).
     - serious
     - The next particle picks its z end and x end so that its cycle ``c``
       misses the banks that the previous particle's cycle ``30 + c`` still
       writes. An enumeration of all 67 million cases found a start in every
       case.
     - bench run ``boundary``; the spread's stall assertion and the ports'
       slot assertion in every run
   * - R2
     - With the final shell exchanged after the z pass and before the gather,
       an evaluation takes about 47,900 cycles plus fill, over the 48,000
       target.
     - serious
     - Shell sums and the final shell leave out the g = 0 layers. The gather
       starts at the end of the z pass and waits per particle on 26 region
       flags.
     - ``FIGURE eval_cycles`` in the run ``workload``; the gather's region
       assertion
   * - R3
     - Engine B's READY(PLANE) is delayed, A finishes its x pass and then
       sends filtered planes, which B filters again.
     - serious
     - A pass starts only after the engine's own planes read from the rows it
       rewrites have gone out, and the clear only after every FINAL has gone
       out.
     - Murphi message model; bench run ``holdready``
   * - R4
     - A core reset of one engine loses its tokens, leaves stale tokens and
       cuts a message, so its neighbors hang.
     - serious
     - ``rst_n`` is chip-wide. A lone engine reset is outside the
       specification, and the link has framing (R8).
     - bench run ``core_reset``, resetting the network model and the source
       with the design
   * - R5
     - Gated flip-flops keep stale valid bits when their gate is closed
       during a synchronous reset.
     - serious
     - Every clock gate of a domain is forced open while its synchronized
       reset is asserted, through a path of its own beside the registered
       enable. The minimum reset length is 8 ``clk`` cycles.
     - four-state Icarus run (``scripts/xcheck.sh``, passes in ``make signoff`` on
       commit f49b2ce and in run third-full-pass's ``make signoff`` on commit
       4c73ede); bench run ``core_reset`` from idle with the gates closed
   * - R6
     - A synchronizer on ``hresetn`` loses the first AHB transfer after the
       fabric reset.
     - serious
     - ``ahb_hresetn`` resets ``gse_ahb`` directly, and only its copy into
       ``clk`` is synchronized.
     - bench run ``fabric_reset``, access in the first cycle after release
   * - R7
     - A pass of zero particles has no beat for ``part_last``, so the engine
       never finishes its spread and its neighbors wait.
     - serious
     - An empty pass is one record of zero charge.
     - bench run ``empty``
   * - R8
     - A header of undefined length cannot be dropped, so the following data
       beats are parsed as headers.
     - serious
     - ``halo_*_last``, a beat count in the header, and a receiver that drops
       to the next ``last`` and sets PROTO_ERR.
     - bench run ``halo_errors``
   * - R9
     - Stacks from M2 to M8 reach only the rails under an M8 strap, since
       both run horizontally.
     - serious
     - Vertical M5 straps over the standard cells tie every rail, with stacks
       from M5 to M8 where they cross.
     - sign-off grid check passes on runs second-full-pass and third-full-pass
       (7 of 7, both nets in one piece); the ir check of run third-full-pass
       reads 4.22% on VDD and 3.19% on VSS (see R14); the floorplan check
   * - R10
     - Received shell sums need about 1,250 row updates against 790 link
       beats, so one shared row bus gives about 49,400 cycles.
     - serious
     - Separate transmit-read and receive-update lanes, two of each, so a
       beat's two rows move in one cycle.
     - ``FIGURE eval_cycles`` and the per-phase counts of ``workload``
   * - R11
     - A rule of nearest 52,000 cells could pick one lane, which takes about
       80,000 cycles an evaluation.
     - serious
     - ``LANES`` is 2 or 4, never 1.
     - first-synthesis run record
   * - R12
     - An SRAM clock offset of 40 ps at SS is about 23 ps at FF, so the
       SRAM's input hold is not covered.
     - minor
     - At least 30 ps at FF (80 ps at SS), each bank SRAM on a clock gate of
       its own joined above its port's gate.
     - ``scripts/clock_report.tcl`` passes on the routed databases of runs
       second-full-pass and third-full-pass, at SS and FF (offsets 44.6 to
       97.4 ps at FF on the latter); sign-off hold at FF on run
       third-full-pass misses by 29.1 ps, the worst endpoints on scan inputs
       (signoff/pending)
   * - R13
     - The bank-port loop was budgeted at 550 ps, but the SRAM's typical-only
       view with both derates, a 32-bit add and the forwarding give about
       680 ps.
     - minor
     - Budget corrected, the loop stays one cycle.
     - placed timing at SS
   * - R14
     - A scaled estimate gives 3.3% of static drop over the bank field with
       ordinary straps.
     - minor
     - M8 and M9 straps over the banks sized for about half that resistance.
     - sign-off ir with the bump feed points: VDD 3.06% at the field's west
       edge on run second-full-pass; VDD 4.22% and VSS 3.19% in the middle
       band on run third-full-pass, both over the 3% limit (signoff/pending).
       The loss was in the first rail beside each macro, which the SRAM grid's
       halo kept from the M5 straps; with the halo at 0.3 um a drop probe with
       the same currents reads 2.38% and 2.13% on that run's database (the
       power grid section of doc/physical.rst). Not yet signed off on a route
   * - R15
     - With a reordering network a saturating shell sum depends on arrival
       order, so a fixed-order check fails.
     - minor
     - The saturation case uses addends of one sign, whose saturated sums are
       the same in any order. The bench cannot write its delivery log for the
       model, so it prints the order instead.
     - bench run ``saturation`` with the reordering network
   * - R16
     - An access just after ``rst_n`` falls can be toggled into a core in
       reset and performed after it.
     - minor
     - The core side of the handshake stays out of the core reset and
       answers ERROR during it. The window is given in ``hclk`` cycles.
     - bench run ``core_reset``
   * - R17
     - Halo row updates during the gather and the passes can meet a west
       access on the single-port SRAM, and a plain priority would need a
       combinational stall across the macro field.
     - serious
     - The gather and the conv publish their bank use five cycles ahead, a
       WRITE for both its A stage and its write, and the halo schedules its
       ops into free slots. West requesters never stall. The Murphi pipeline
       model found that a WRITE published only for its write lets a halo READ
       share its A stage.
     - the ports' slot assertion in every run
   * - R18
     - After a fabric reset in mid-handshake, a toggle handshake can see a
       stale toggle from the abandoned access and complete the next access
       with its data.
     - serious
     - Four-phase handshake. The fabric side raises a request only when the
       synchronized acknowledge is low.
     - bench run ``fabric_reset``
   * - R19
     - The convolution moves whole rows, which 32-bit lane buses would
       serialize in every port.
     - minor
     - The lanes carry 128-bit rows. About 550 signal wires cross the macro
       field from the west, within the M6 budget over the banks.
     - global route of the first full pass
   * - R20
     - Wired to itself, the engine's transmit reads and receive updates of a
       message hit the same banks (a shift of 16 keeps the bank). The
       SHELL_SUM from origin (0,+1,0) needs 120 slots of bank 2 for 66 beats.
       With the gather's wait for FINAL regions (mean 587 cycles for the
       first particles), an evaluation comes to about 48,020 cycles.
     - serious
     - Measure first. If the target is missed, walk the x pass with the lines
       at gy 2, 3, 16 and 17 first and the y pass with gz 2, 3, 16 and 17
       first, and send the next planes while the pass runs (about 530 cycles).
     - ``FIGURE eval_cycles`` and the per-phase counts of ``workload``
   * - R21
     - Each bank port costs about 4,300 cells and 580 flip-flops, so the
       design comes to about 78,000 cells or more, and two ports do not fit
       in a 14 um channel (about 1,090 um2 of cells in 991 um2 of rows).
     - serious
     - The planned size is corrected to the synthesized count, the outline
       is derived from it, and the channels are widened to hold two ports at
       the placement density.
     - first-synthesis record and the floorplan check
   * - R22
     - The 128-bit lanes put about 1,120 nets through the middle band and
       every channel, against about 509 horizontal tracks in the band.
     - minor
     - Judged at global route. The fallback is 32-bit west lanes with rows
       assembled in the port.
     - global route of the first full pass
   * - R23
     - The busy vector is safe only if a published op is never delayed. A
       gather that slips one cycle after publishing meets a halo write.
     - minor
     - The contract says so, and the gather commits a particle only after
       checking its region flags and force buffer.
     - the ports' slot assertion in every run
   * - R24
     - One zero-charge record at the centre of the cube ends its gather some
       30 cycles after the z pass, long before a FINAL that the network
       delays. A clear started at the end of the gather and of the engine's
       own FINALs would let the late FINAL write old filtered values into the
       cleared shell, where the next spread adds to them, and set an arrival
       flag for the next gather.
     - serious
     - None needed. The clear waits for ``final_done``, which needs all 26
       FINALs sent and all 26 incoming ones written, because a region counts
       as arrived only once its last row update is done. The specification
       now says so.
     - bench run ``holdready`` (the centre case with a FINAL held 3,000 cycles,
       phase 9 checked, then small_0 exact); the halo's assertion that no row
       update or transmit read is open while ``final_done`` is high
   * - R25
     - With the halo clock gated in the spread, a READY(SHELL_SUM) from a
       neighbor that finished its spread first would be lost or stall the
       link.
     - serious
     - None needed. Only the spread, conv, gather and bank ports are gated,
       and the halo runs on ``clk``. The specification now says that a READY
       is taken in every phase.
     - bench run ``halo_errors``, all 26 READY(SHELL_SUM) injected in the
       spread in place of the engine's own, exact and without a stall
   * - R26
     - A fabric reset that cleared the request's address, write flag and
       write data while the core side could still sample them would perform
       a write with a mix of old and cleared bits.
     - serious
     - None needed. The reset clears only the state and the request. The core
       side samples within 3 ns of the reset edge (1 ns crossing bound and
       two ``clk`` edges), and the payload holds for 4 ns and more. The
       crossings are held by ``set_max_delay 1000`` between ``clk`` and ``hclk``
       in the functional SDC. The bound is now in the specification. It
       relies on the AHB rule that a master drives IDLE during the reset,
       because ``gse_ahb`` does not gate its address phase with the reset.
     - bench run ``fabric_reset``, 40 fabric resets across a table write and
       40 across a COEF write, each read back whole; the payload assertion in
       ``gse_ahb``
   * - R27
     - A SHELL_SUM that announces 16 data beats ends with ``last`` on the
       tenth. A receiver that then dropped up to the next ``last`` would lose
       a following READY(PLANE), its token, and the x pass.
     - serious
     - None needed. The receiver returns to the header state on the beat with
       ``last`` and marks the region received with PROTO_ERR. The
       specification now says which beat comes next in each case.
     - bench run ``halo_errors``, the short SHELL_SUM toward 25 with the
       READY(PLANE) toward 4 right behind it, then an exact evaluation
