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

Workload cases
~~~~~~~~~~~~~~

The workload run plays ``workload_0`` to ``workload_16``, 512 records each,
with charges of 64 to 12,000 of either sign and positions drawn uniformly over
all 16 bits of each axis (seeds 100 to 116). About half of such particles reach
a shell region, so the gather waits for FINAL regions as it does on real data.
The 17 sets run back to back and give 16 intervals, each of which depends
mainly on its own set. One interval varies by about 110 cycles (standard
deviation) from set to set, so the average of 16 by about 28. The run fails
when that average comes within 100 cycles of the 48,000-cycle target, so that
the design's average over uniform sets in general, and not only over these 16,
stays under it.

Saturation cases
~~~~~~~~~~~~~~~~

The saturation run plays two cases, ``saturation`` toward the upper limit and
``saturation_negative`` toward the lower. A point needs 257 full-scale charges
of one sign to reach either limit, and a pass holds at most 512 records, so
one case cannot reach both. The cases share their tables and their
coefficients (1.25, 0.25 and 0.125 on every axis).

Each case fills the cube from (1, 11, 11) to (4, 14, 14). Its 64 points hold
every bank at every row position, and its x = 1 plane is shell, which the
shell sum folds into x = 17. The records are:

* 256 records of full-scale charge (32767, or -32768 for the lower limit) at
  phase 64 on every axis, whose four value weights are all 0xFFFF. They leave every point of
  the cube less than one charge short of the limit.
* One record of charge 32641 (or -32641) that takes every point over the limit.
* One more full-scale record, which adds onto the clamped value.
* One full-scale record at integer position 15 and phase 0 on x, which weighs
  offset 0 alone. It puts about 2^23 of the same sign at (17, 11..14, 11..14),
  so that the shell sum clamps there.

The two clamps of each point differ in the carry out of the lower 16 bits. At
the upper limit the crossing has no carry and the add onto 0x7FFF_FFFF has
one. At the lower limit the crossing has a carry, and the add onto
0x8000_0000, whose lower half is zero, has none. Over the two cases every bank
port thus clamps in both directions at each row position, with and without
the carry. The
generator counts these combinations from the model and reports them in
``tests/cases/README.rst``. It does not stop when one is missing.

The derivative weights of phase 64 are 0x0100, so the gather of a cube record
reads all 64 filtered values of the cube without reaching the limit, and a
single value left unclamped changes its force. The last record gathers with
the derivative weights of phase 0 (0x7FFF) and sets GATHER_SAT.

Rounding case
~~~~~~~~~~~~~

The ``rounding`` case is written by ``tests/cases/gen_rounding_case.py``
from the reference model, with the tables of the other cases and three
entries replaced. Its first 256 records carry charge 32720 at phases 10, 20
and 30 on x, y and z, whose entries hold 0x8000, 1 and 513 in all four
weights. Every spread product is then ``t1`` = RNE(32720 * 513, 8) = 65568,
``t2`` = 0x8010 and ``c`` = RNE(0x8010 * 1, 16) = 1, which rounds up by
16 / 2^16 only, so these records add 256 to each of the 64 points of their
stencil. Sixteen records of charge 32767 or -32767 with Gaussian weights, at
the same integer position, spread their own charge and gather these points. The generator is not part of ``make cases``, and the case is not
listed in ``tests/cases/README.rst``.

Testbench
---------

The testbench ``gse_tb`` holds the engine as ``dut`` and checks it at its
ports. A model of the network carries ``halo_tx`` back to ``halo_rx``, so the
engine is its own neighbor in all 26 directions, as in the reference model. A
run is selected with ``+test=NAME`` and ``+seed=N`` (default 1). The ``clk``
period comes from ``+period_ns`` (default 1.0 ns), and the fabric_reset run
sets 5 ns for its last part. ``hclk`` runs at 2.0 ns with a phase offset of
0.37 ns, so its edges never meet those of ``clk``.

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
  been delivered from there. The bench keeps its own token counts for this,
  counts the legal READY messages that a run injects, and loses a token that
  would pass 3, as the engine does.
* An x PLANE goes out only after all 26 SHELL_SUM messages of the evaluation
  have been delivered. A y or z PLANE or a FINAL goes out only after both
  planes of the axis before it have been delivered, and at least 4,096 cycles
  (one pass) later. It also goes out at least 4,096 cycles after the last beat
  of the engine's own later plane of that axis has moved on ``halo_tx``.
* When ``part_ready`` rises after the gather pass, the last beats of all 26
  FINAL messages have moved, the last of them at least 256 cycles (the clear)
  earlier.
* A clean evaluation sends READY and data of each type exactly once toward
  each of its 26, 6 and 26 directions.
* With the source always ready, no spread record waits more than 32 cycles
  after the one before it. The first longer gap of a pass is the fill of the
  engine's record buffer and may reach 64 cycles.
* From the third ``clk`` edge of a core reset until it ends, ``part_ready``,
  ``force_valid``, ``halo_tx_valid`` and ``halo_rx_ready`` are low, and
  ``part_ready`` stays low for 256 cycles after the reset.
* ``halo_rx_ready`` is not held low for 2,000 cycles against a waiting beat.
* An ERROR response takes two cycles, and a read with ERROR returns zero.
* A watchdog ends the run when a stream that is owed data moves nothing for
  30,000 cycles, when an AHB data phase lasts 2,000 ``hclk`` cycles, or when
  the run passes its cycle limit.

The last line is ``BENCH PASS``, or ``BENCH FAIL`` with the error count and
the first error of each module.

Assertions
~~~~~~~~~~

The RTL carries its own assertions, which Verilator checks in every run. A
failing one stops the run with an error.

==============  ===========================================================
module          assertion
==============  ===========================================================
gse_ctrl        the record buffer never takes a record while full
gse_spread      a particle whose record is in time follows the previous one
                without a gap, and one of the first three starts is free
gse_conv        a pass starts only while the unit is idle
gse_gather      a point is read only from a region that has arrived, and a
                result is never written into a full force buffer
gse_bank_port   one lane per bank and cycle, no lane during the clear, and no
                SRAM read in the cycle of a write
gse_halo        while ``final_done`` is high, and in the cycle before it, no
                row update is presented, and no transmit read is open
gse_ahb         the address, write flag and write data hold over every
                ``hclk`` edge taken in REQUEST and over every edge of a
                fabric reset after its first. Each edge is judged at the
                falling edge after it, with check flip-flops that synthesis
                removes
==============  ===========================================================

Network model
~~~~~~~~~~~~~

By default the network is a queue without delay that forwards a message as its
beats arrive. It keeps ``halo_tx_ready`` high, so the transmitter can run ahead
of a receiver that is backed up. The workload run, which gives the throughput
figure, wires ``halo_tx`` straight to ``halo_rx`` instead, with
``halo_tx_ready`` equal to ``halo_rx_ready``. The network then sees only the
beats that move and takes each one at once, so its checks and counts still
hold. In the stalls
and saturation runs it collects each message whole, releases it after a random
delay of up to 300 cycles, delivers the released messages in random order, and
prints the order of delivery. The queue has no bound, so the network holds
back the engine only by the random ``halo_tx_ready`` stalls of the stalls run.
It is reset with ``rst_n``, as are the source and the checker.

For the other runs the network can hold up to two messages, READY or data,
for a given time, insert junk or legal READY messages between whole messages,
send a copy of a real message with its parity flipped ahead of it or unchanged
after it, raise the count in a real header, and cut a real message short. Two
held messages can be paired, so that the first waits until the second has
been captured and the second is then the next message delivered after it.
The network can also drop the engine's own READY of a type toward every
direction once (the six faces for PLANE), for a run that injects those READY
messages early in their place or runs on kept tokens.

The network can also record the planes and FINAL messages of one evaluation.
When a held READY(PLANE) or READY(FINAL) is marked for it, the message that
this READY grants is delivered at once from the recording, so the engine holds
both planes of the axis, or all 26 incoming FINAL regions, while it has not
sent its own. The engine's own message is compared with the recording when it
comes, and dropped.

The network can keep ``halo_tx_ready`` low for a given time from the first
cycle in which the last beat of a chosen data message is presented.

While ``halo_rx_valid`` is low, ``halo_rx_data`` carries the last header
delivered, also through a core reset, so a receiver that acts on the data
lines without valid is caught.

Results
~~~~~~~

We ran the eleven runs with Verilator 5.046 on the RTL, seed 1, in the
sign-off bench check of ``signoff run signoff/gse.toml --only
lock,design,bench,faults -j 3`` on commit 3627759 (verdict PARTIAL with lock,
design, bench and faults passed). Its figure ``rtl_simulation_s`` is 14.6 s
for all runs together. The seconds below are the wall times in the run logs of
that check, on a machine shared with other jobs.

================  ==========  =======  ========================================
run               clk cycles  seconds  result
================  ==========  =======  ========================================
workload          822,360     7.4      pass, ``FIGURE eval_cycles 47767``
stalls            57,098      0.5      pass
holdready         162,586     1.4      pass
empty             64,422      0.6      pass
saturation        77,306      0.6      pass
halo_errors       205,146     1.7      pass
core_reset        35,456      0.3      pass
fabric_reset      37,084      0.3      pass
edges             115,580     1.0      pass
registers         89,630      0.7      pass
boundary          28,908      0.2      pass
================  ==========  =======  ========================================

In the workload run the 16 intervals lie between 47,602 and 47,888 cycles, and
their average is 47,767. Per evaluation, the phases measured at the ports take
16,271 cycles from the first to the last spread record, 1,040 cycles to the
last shell sum, 13,198 cycles of planes and passes, 17,010 cycles of gather and
248 cycles from the last force to the next spread record. That last figure is
below the 256 cycles of the clear, because the clear starts once the gather
has presented its last read. The gather's share above 16,384 cycles is mostly
its wait for FINAL regions, which varies with the positions of the first
particles of a set. EVAL_CYCLES reads 47,787 after the last evaluation.

Five more sets of 17 evaluations, made by the same generator with other
seeds, were run through the same bench by hand. Four with positions uniform
over the home cube average 47,789 to 47,883 cycles, and in each of them one
interval reaches 48,071, over the target, on a set whose gather waits long for
its FINAL regions. A set whose particles never reach the shell averages
47,163.

In holdready the last beat of the plane toward -y is held from cycle 42,626
and moves at cycle 44,627, and that of the plane toward +x from 64,661 to
67,162. The centre case gives its last force at cycle 117,182, and the held
FINAL toward 22 is released at cycle 121,007. The last beat of the FINAL
toward 9 is held from cycle 159,219 and moves at cycle 162,220, and that
evaluation completes at cycle 162,494. In halo_errors the 26 early
READY(SHELL_SUM) messages are all taken by cycle 68,728, when 4 of the 64
spread records have been accepted. In fabric_reset 26 of the 40 table writes
and 30 of the 40 COEF writes were performed before their reset, and every
other one left its target unchanged. The 40 pipelined reads with ``clk`` at
5 ns end by cycle 34,935, and 95 of the 120 reads of the sweep at that clock
were abandoned.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check added for the late FINAL, the early READY, the fabric reset during
a write and the early ``last`` was run once on a copy of the RTL with a fault
put in by hand, in a bench built by hand with the sign-off build options. The
checks for the held last beat were run in the bench check of ``signoff run
--only design,bench`` on a copy of the project with ``rtl/gse_halo_tx.sv`` of
commit 56cb764, where a message counts as sent when its last beat is loaded
into the output register. The patches are kept in ``tests/cases/faults/`` and
listed as ``[[fault]]`` entries in ``signoff/gse.toml``, so that every full
sign-off run plants each one in a copy of the project and expects the bench to
fail. The run of commit 3627759 (``--only lock,design,bench,faults``) caught
all seven.

===================================  ============  ==========================================
fault                                run           first failure
===================================  ============  ==========================================
``final_done`` without the arrived   holdready     the halo assertion in the first
regions                                            evaluation. With assertions off, STATUS
                                                   not in phase 9 before the held FINAL,
                                                   four wrong forces and PROTO_ERR in the
                                                   next evaluation
halo clock stopped during the        halo_errors   PROTO_ERR missing for the junk messages,
spread                                             and the watchdog in the evaluation with
                                                   early READY(SHELL_SUM)
write data cleared by the fabric     fabric_reset  the ``gse_ahb`` assertion at the first
reset                                              reset edge, taken in REQUEST. With
                                                   assertions off, a COEF write read back
                                                   as zero after a reset 5.1 ns into it
address, flag and data cleared by    fabric_reset  the ``gse_ahb`` assertion at the first
the fabric reset                                   reset edge
write data loaded from the bus       fabric_reset  the ``gse_ahb`` assertion at the second
from the second reset edge on                      reset edge
a SHELL_SUM beat with early          halo_errors   watchdog in the evaluation with the short
``last`` dropped to the next                       SHELL_SUM, the x pass never starts
``last``
a data message counted as sent       holdready     the z PLANE toward 12 sent 2,137 cycles
when its last beat is loaded into                  after the held y plane moved. Then the y
the output register                                planes 1,637 cycles after the held x
                                                   plane, and ``part_ready`` high with 25
                                                   of the 26 FINAL messages sent, STATUS
                                                   IDLE and EVAL_COUNT advanced while the
                                                   last FINAL beat was held
===================================  ============  ==========================================

The table writes of the fabric_reset sweep cannot show a cleared payload in a
zero-delay simulation, because the core side's reset ends the access before
its table cycle. The COEF writes, performed one cycle earlier, can, and the
last two faults in ``gse_ahb`` are seen only by its assertions.

The checks that keep the holds of the last beat meaningful were each seen to
fail once in a scratch copy of the bench with the holds changed: a hold that
never takes place, a FINAL toward 9 that is not the last one, a gather still
running 100 cycles before the release, and a FINAL not delivered from the
recording. With the last FINAL beat held only 100 cycles on the faulty RTL,
``part_ready`` rose 163 cycles after that beat moved, which the clear check
reports as well.

Mutant survivors
~~~~~~~~~~~~~~~~

Four mutants survived an earlier draw of the sign-off mutant check. We put
each into a copy of the RTL, together with related ones in the same logic,
and ran all eleven runs on it. The bench before these changes passed on every
one of them.

==================================  ============  ======================================
mutant                              failing run   first failure
==================================  ============  ======================================
``planes_sent`` of x, y or z        holdready     the engine's own plane differs from
ignored by the pass start                         the copy delivered in its place
token counter wraps past 3          halo_errors   the FINAL toward 19 waits for the held
                                                  READY(FINAL)
token overflow not flagged          halo_errors   no PROTO_ERR after four READY(FINAL)
``started`` not set for one region  halo_errors   watchdog in the evaluation with early
                                                  READY messages
``u_rx.accepted`` reset to 1        core_reset    watchdog, the region marked by the
                                                  stale header never arrives
``u_ahb.req_q`` raised in           none
``BUS_DATA`` with the acknowledge
still high
==================================  ============  ======================================

The last one is not visible with ``clk`` at 1 ns. After a fabric reset the
core side has cleared its acknowledge before the fabric side can start the
next access, so the early request meets no stale acknowledge. Between two
normal accesses the request is low for at least two ``hclk`` cycles, which
the core side always sees. The sweep in the fabric_reset run shows no
difference. We also repeated the sweep with a slower ``clk``. The mutant
still made no difference at 3.5 ns. From 3.8 ns on, the RTL itself fails,
because a minimum fabric reset no longer reaches the core side in time. The
first read after the release then returns the data or the ERROR of the
abandoned read. That sweep kept the reset at 4 ``hclk`` cycles, which from
3.8 ns on is shorter than the 3 ``clk`` cycles that the specification also
asks for, so those failures lie outside the specification. The tests below
find the mutant and keep the reset long enough.

After the bank port came to add in two halves, the draw also left the clamp of
bank 7 at row position 3 that follows a carry out of the lower half
(``c_clamp_max`` bit 7 stuck at 0 in ``max_pair[c_carry[v]]``). No case
saturated upward there with that carry. The two saturation cases above now
clamp every bank port in both directions, at every row position, with and
without the carry. In a copy of the RTL we disabled each of these 128 clamp
entries in turn and ran the saturation run, in a bench built by hand with
Verilator 5.046. It failed on every one, with wrong forces from the first
record of the case that reaches the entry, and passed with none disabled.

The sign-off mutant check on the RTL and bench of commit 395ab5f (``--only
mutants``, default draw) caught 27 of the 30 mutants over all modules, with 4
more proved equivalent, and 18 of the 20 in control logic. The clamp is caught
by the saturation run. Five survivors were left, and each now has a test
written from the specification. We put each mutant into a scratch copy of the
RTL, switched on by a plusarg, and ran the run that holds its test on that copy
and on the RTL, in a bench built by hand with Verilator 5.046. Every run
passed on the RTL and failed on its mutant.

================================  ============  ===========================================
mutant                            run           first failure
================================  ============  ===========================================
``u_halo.token_hot`` bit 17       halo_errors   PROTO_ERR with every token counter at 3
(SHELL_SUM, direction 18)
inverted in the token overflow
``u_halo.tokens`` bit 35 (bit 1   halo_errors   no PROTO_ERR after a fourth READY of type
of SHELL_SUM, direction 18)                     1 from 18
stuck at 0 where the counter
holds
``!tokens_full`` stuck at 0 for   halo_errors   no PROTO_ERR after a fourth READY of type
PLANE, direction 9                              2 from 9
``u_ahb.req_q`` raised in         fabric_reset  watchdog, an AHB data phase of 2,000
``BUS_DATA`` with the                           ``hclk`` cycles in the pipelined reads with
acknowledge still high                          ``clk`` at 5 ns
``u_spread`` bit 4 of             edges         272 wrong forces in the rounding case,
``x ^ y ^ z`` stuck at 0 in                     the first with fy 0x4DE (lane 0) or 0x4E4
``c_carry_save``                                (lane 1) for 0x4E0
================================  ============  ===========================================

The draw names the second mutant "in the decrement", but the bit is stuck on
the hold input of the decrement's multiplexer. In every cycle without an
increment or a decrement the SHELL_SUM counter of direction 18 loses bit 1,
so it can never keep 2 or 3 tokens. The third mutant belongs to the PLANE
counter of direction 9, an edge. A READY(PLANE) from an edge or a corner is not listed as
unexpected, so it is counted like any other, but no plane ever uses its token.
The bench had driven only the FINAL counter toward 19 past 3. The halo_errors
run now ends by filling every counter (26 SHELL_SUM, 26 PLANE and 26 FINAL) to
3 with legal READY messages while the engine is idle, which must not set
PROTO_ERR, and then gives each one a fourth READY alone, which must. The next
three evaluations run on the kept tokens, with every READY of the engine
dropped by the network, so each counter that is used steps down from 3 to 0.
A fourth evaluation then runs as usual. All four are exact and send every
message exactly once.

The request mutant needs a stale acknowledge at the start of an access and a
request low time that the core side misses. A pipelined AHB master drives the
next address phase in the data phase of the read before, so the next data
phase starts one ``hclk`` cycle after the request fell, while the core side
still holds the last acknowledge. ``BUS_DATA`` then sees it through the
synchronizer. The RTL keeps the request low in ``BUS_WAIT`` until the
acknowledge falls. The mutant raises it at once, after exactly two ``hclk``
cycles low. With ``clk`` at 1 ns the core side always samples that gap, so the
bench master, which leaves an idle cycle between accesses, never showed a
difference. With a ``clk`` period above two ``hclk`` periods the gap can fall
between two ``clk`` edges. The core side then keeps the acknowledge of the
last read, and the fabric side waits for it to fall, so the bus hangs. The
fabric_reset run now ends with ``clk`` at 5 ns (a ratio of 2.5) and ten groups
of four pipelined reads, each group started one ``hclk`` cycle later against
``clk``, so all five phases of the two clocks are met. A data phase longer than
2,000 ``hclk`` cycles ends the run. The read sweep is then repeated at this
clock with the minimum fabric reset of 8 ``hclk`` cycles (3 ``clk`` cycles
rounded up), over 120 positions.

A fabric reset alone does not show the mutant. The request stays low for the
whole reset, and the core side's reset clears its synchronizer and its
acknowledge before the first data phase after the release, so a request that
the mutant raises early is taken only when the core side leaves reset, as the
RTL takes it. In a scratch copy that counts them, 2 of the 120 resets of the
sweep at 5 ns left the first read after the release a stale acknowledge in
``BUS_DATA``, which the RTL waited out. With the mutant switched on for that
first read only, the whole fabric_reset run passed.

The carry-save mutant clears bit 4 of the sum row of the third compressor
level in one lane's ``c = RNE(t2 * wy, 16)``. A 3:2 compressor keeps the sum
of its rows, so the mutant lowers the product by 16 whenever that bit is set,
and ``c`` changes only when the low 16 bits of ``t2 * wy + 2^15`` are below
17. For ``wy`` = 1 the bit is bit 4 of ``t2``. Random cases meet this rarely,
and a grid value one LSB off is mostly rounded away in the gather. In the
rounding case every product of the first 256 records has ``t2`` = 0x8010 and
``wy`` = 1, so every point that the mutated lane writes is 256 lower.

The sign-off mutant check of the same ``make test`` run (default draw,
``-j 8``) then caught all 30 mutants over all modules, with 4 more proved
equivalent, and all 20 in control logic. The five former survivors were
caught by halo_errors (three), fabric_reset and edges. The check took 620 s,
against 894 s with the five survivors on the bench of commit 395ab5f. On
commit 3627759 (``--only lock,design,bench,mutants,coverage -j 3``) it again
caught 30 of 30 and 20 of 20, with 4 more proved equivalent, in 709 s, and
coverage reached 99.7% of lines and 99.2% of branches.


A weakness found by a sign-off run, not by a mutant: the RTL bench passed on
commit f49b2ce, where a gated output (``force_valid``) could stay high in the
third cycle of a core reset from a random start. The reset's direct path to
each clock gate's enable (commit 9ac57ef) is therefore checked only by the
gate-level runs from random starts, which found its absence.


Testbench runs
--------------

================  ============================================================
run               what it does
================  ============================================================
workload          workload_0 to workload_16 back to back, with no stall on
                  any port and ``halo_tx`` wired straight to ``halo_rx``.
                  Prints ``FIGURE eval_cycles N``, the average of the 16
                  intervals between first spread records, the shortest and
                  longest interval, and the cycles of each phase from port
                  activity and STATUS polling. Fails if the average is
                  within 100 cycles of 48,000
stalls            small_0 and small_1 with random stalls on the particle,
                  force and halo ports, and a network that delays and reorders
                  whole messages
holdready         small_0 three times, small_1, the centre case and small_0
                  twice. First the READY(PLANE) toward +x is held for 4,000
                  cycles, and the planes and FINAL messages are recorded.
                  Then the READY(PLANE) toward +y is held with its plane
                  delivered from the recording, the last beat of the
                  engine's own plane toward -y is held on the link for 2,000
                  cycles, and the PLANE toward +z is held. Then the same is
                  done for the READY(PLANE) toward -z and -x, with the last
                  beat of the plane toward +x held 2,500 cycles. The gather
                  may start only one pass per gated axis after each release.
                  small_1 holds the READY(FINAL) toward direction 26 for
                  3,000 cycles, which must delay the clear. Then the centre
                  case, whose gather ends some 30 cycles after the z pass,
                  with the FINAL toward 22 held 3,000 cycles. STATUS must
                  show phase 9 just before its release, and small_0 after it
                  must be exact. In the last small_0 the READY(FINAL) toward
                  17 is held 2,000 cycles with the FINAL toward 9 delivered
                  from the recording, so the engine's own FINAL toward 9 goes
                  out last. Its last beat is held on the link for 3,000
                  cycles, past the end of the gather. 100 cycles before the
                  release STATUS must show BUSY and phase 9, and EVAL_COUNT
                  must not have advanced
empty             small_0, the empty case (one zero force), small_1
saturation        the saturation and saturation_negative cases through the
                  reordering network, each with all four saturation flags
halo_errors       small_0 with twelve malformed messages, each of which must
                  set PROTO_ERR alone, and exact forces. Then small_0 with one
                  SHELL_SUM miscounted and one FINAL cut short, which must
                  complete with PROTO_ERR. Then small_1 with five legal READY
                  messages injected in the spread, exact and without
                  PROTO_ERR. Last, small_1 with four READY(FINAL) injected
                  from one direction, which must set PROTO_ERR, while the
                  engine's own READY(FINAL) from there is held past the end of
                  the evaluation. The FINAL toward it must use the kept tokens.
                  Between the second and third parts, small_0 with the
                  SHELL_SUM toward 25 (16 data beats) ended by ``last`` on the
                  tenth and held until the READY(PLANE) toward 4 can follow it
                  as the next message, which must set PROTO_ERR and complete.
                  Then small_0 with all 26 READY(SHELL_SUM) injected during the
                  spread and the engine's own dropped, which must be taken
                  without a stall during the spread and give exact forces.
                  At the end every token counter of every type and direction
                  is filled to 3 without PROTO_ERR, then overflowed alone with
                  PROTO_ERR, and the kept tokens carry three evaluations of the
                  single case with all of the engine's READY messages dropped,
                  before a fourth as usual
core_reset        core resets while idle, in the spread and inside a halo
                  message, AHB accesses inside the reset (ERROR) and after it,
                  tables kept and registers cleared, then an exact evaluation
                  with clean FLAGS
fabric_reset      three fabric resets during an evaluation, each with an access
                  open, and a write or read in the first address phase after
                  each. Then a sweep of 60 minimum fabric resets whose fall
                  steps by 0.5 ns across one read and the return of its
                  acknowledge, each followed at once by a read of ID. The
                  evaluation stays exact. Last, with RUN clear, 40 fabric
                  resets stepped by 0.5 ns across the high-word write of a
                  table entry and 40 across a COEF write, each with a new
                  value. The target must read back as before or as written.
                  Then ``clk`` runs at 5 ns for ten groups of four pipelined
                  reads, each started one ``hclk`` cycle later, and for a sweep
                  of 120 fabric resets of 8 ``hclk`` cycles across a read
edges             the single case, then stencils at every cube edge and corner,
                  then the rounding case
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
only if the check reports an unknown output. On the RTL of commit ba8c432 it
passes in about 4 s, with ID and STATUS read back as expected, and the patch
makes it fail (``part_ready`` unknown at ``clk`` cycle 265).

Scan shift simulation
---------------------

``scripts/scan_shift.sh NETLIST`` checks the scan chains of a netlist after
stitching. ``scripts/scan_chains.py`` first traces each chain from
``scan_in[n]`` through SI and QN to ``scan_out[n]`` and fails on a break, a
fork, a loop, an empty chain, a chain that ends on another port, a chain with
flops of both clocks, a net with two drivers, or an SDFH flop on no chain. It
prints each chain's length and whether its output is inverted, because SDFH
has only QN.

The simulation then holds ``scan_en`` and ``test_mode`` at 1, runs ``clk`` and
``hclk`` (at half the rate, so that a chain on the wrong clock shows), and
shifts a PRBS31 sequence, longer than the longest chain by 64 bits, into all
eight chains from random flop states. Each ``scan_out`` must show the sequence
after exactly its traced length, with its traced polarity. Only the shift cone
is simulated: with SE at 1 an SDFH ignores D, so the D inputs of every flop
whose SE comes from ``scan_en`` are tied low and the logic that no longer
reaches a ``scan_out`` is dropped (17,488 of 121,476 cells). ``--full``
simulates the whole netlist and gave the same result in 10.5 minutes against
2 minutes. The kit's functional models are rewritten per output by
``scripts/cell_models.py``, with L and SL cells mapped to the RVT models,
because on the kit's gate form Verilator let a flop behind a clock gate see the
new value of the flop before it.

On the placed netlist of the first full pass the check failed on a real fault:
synthesis shares one tie-low net, which kept the name ``scan_out[0]`` after the
port had moved to chain 0, so a netlist joins the tie cell, six D pins and the
chain's end. ``flow/scan.tcl`` now renames that net. With the net renamed in a
copy, the eight chains traced as 2,478 flops (chains 0 to 5), 2,479 (chain 6,
inverted) and 88 (chain 7, on ``hclk``), and all shifted correctly.

On the placed netlist of commit 5a42d9e, with the renamed net, the check
passes: 17,738 scan flops in chains of 2,521 or 2,522 flops on ``clk`` and 88
on ``hclk``, traced in 18 s, built in 62 s and shifted in under a second.

Two bad inputs show the check failing: ``tests/cases/scan_broken_link.py``
cuts one SI link (the trace fails, in ``make check-cases``), and
``tests/cases/scan_enable_cut.py`` ties one chain's SE low (only the simulation
can see it: 1,319 of 2,543 bits wrong on chain 4).
