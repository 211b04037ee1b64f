Arranmore-GSE specification
===========================

Arranmore-GSE is the Gaussian-split Ewald mesh engine of the accelerator chip.
It spreads particle charges onto a 20-cube grid, trades halo data with its 26
neighboring engines, filters the home 16-cube with a separable five-tap kernel,
and gathers forces back at the particles. The chip carries four engines. Each
engine is hardened on ASAP7 as one flat macro with eight 256x128 grid banks and
two 128x64 weight tables, and runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

Ports, registers and the outcome of requests that meet on one resource are
given in :doc:`interface`. The internal buses and unit contracts are in
:doc:`microarchitecture`. Floorplan, power grid and clock trees are derived in
:doc:`physical`.

RTL freeze
----------

The RTL is frozen at commit f49b2ce. From there on, an RTL change needs a
reason from a run's report, a review finding or a failing test, and its
commit names that reason. These changes followed the freeze:

* The clock gates open at once on reset, because a gate-level run from a
  random start failed with ``force_valid`` still high in the third cycle of the
  core reset, the gates' enables being registered.
* A data message counts as sent when its last beat moves on the link, not when
  it is loaded into the output register (the ``holdready`` run, which holds
  that beat, and the fault ``sent_on_load``).
* The halo, the control and the ends of the spread and the passes were
  rescheduled for throughput, because the workload run's average of 47,919
  cycles lay within 100 cycles of the 48,000-cycle target (commits dda14d5 to
  3627759). The halo's SHELL_SUM order table is a flat vector, because the
  four-state check's simulator could not build it as an array parameter
  (commit 569916f).
* The conv's window fill select is held in five equal registers, one for each
  window row, and the halo receiver's queue head in two, one for the data
  selects and one for the pick, because run timing-driven-place missed setup
  at SS on the fill select's 640 loads and the current RTL's setup stage missed
  on the path from the head through the pick to ``east_upd``. Behaviour is
  unchanged cycle for cycle; assertions hold the copies equal.

At freeze the core is 204.336 x 265.680 um
(54,288 um2) inside a die of 208.656 x 270.000 um (56,337 um2). The cells and
macros fill 52.8% of the core after synthesis and 57% after hold repair (run
second-full-pass).

Parameters
----------

======================  ========  ==========================================
parameter               value     note
======================  ========  ==========================================
``LANES``               2         grid points per cycle in spread and gather
grid                    20^3      home points ``g`` = 2..17 on each axis
rows                    2,000     four values along x per row
banks                   8         256 rows each, 250 used
particles per pass      0..512    an empty pass is one record of zero charge
======================  ========  ==========================================

``LANES`` is fixed at 2. The bank mapping would serve 4 lanes, but the 4-lane
schedule has not been derived, and 1 lane misses the throughput target.

One evaluation
--------------

The host streams the particles twice, once for the spread and once, in the
same order and with the same count, for the gather. The engine keeps no
particle store. ``part_last`` marks the last record of each pass.

#. Spread. Every particle adds its charge into 64 grid points.
#. Shell sums. The engine sends the values it spread into its shell to the
   neighbors that own those points, and adds the sums it receives into its
   home points.
#. x planes. The engine sends its two outermost home planes on each x face and
   stores the neighbors' planes in its x shell.
#. x pass. The home grid is filtered along x in place.
#. y planes and y pass, then z planes and z pass, in the same way. The planes
   of an axis are read after the previous pass, so they carry filtered data.
#. Final shell and gather. After the z pass the engine sends the filtered
   values near its faces to all 26 neighbors and stores theirs in its shell.
   The gather starts at once and holds back a particle whose stencil reaches
   a shell region that has not fully arrived.
#. Clear. Every row of the eight banks is written with zeros.

The evaluation parity starts at 0 after a core reset and flips at the end of
every clear.

Throughput
~~~~~~~~~~

An evaluation is counted from the first accepted spread record to the first
accepted spread record of the next evaluation, with the particle source and
the force sink always ready and the engine wired to itself through a network
without delay. The target is an average of at most 48,000 cycles over several
back-to-back evaluations of 512 particles at positions uniform over the home
cube. The testbench prints the average as ``FIGURE eval_cycles N``.

=====================  ============  ==================================
phase                  cycles        bound
=====================  ============  ==================================
spread                 16,384        32 cycles a particle, no stall
shell sums             about 800     link beats, two row updates a cycle
x planes               about 300     256 beats
x, y, z passes         3 x 4,096     one output a cycle
y and z planes         about 600     258 beats each
gather                 16,384        plus stalls on missing shell regions
clear                  256           eight banks at once
=====================  ============  ==================================

Number formats
--------------

=====================  =========================================================
quantity               format
=====================  =========================================================
position               unsigned 4.12 per axis. Integer part ``i = p[15:12]``,
                       phase ``p[11:5]`` (128 phases), ``p[4:0]`` unused
charge ``q``           signed 16-bit integer
value weight           unsigned Q0.16
derivative weight      signed Q1.15
kernel coefficient     signed Q2.14
grid value             signed 32-bit, LSB = 2^-8 charge. A single full-scale
                       contribution needs 24 bits, the top 8 are guard bits
force                  signed 32-bit
=====================  =========================================================

Two operators define every result. ``RNE(x, n)`` divides the signed integer
``x`` by ``2^n`` and rounds to the nearest integer, ties to even. ``SAT(x)``
clamps ``x`` to the signed 32-bit range and sets the sticky flag of its unit
when it clamps. Products are formed at full width, rounded once by ``RNE``
where their width is reduced, and clamped by ``SAT`` where the result is 32
bits wide.

Weights
~~~~~~~

A table entry is 64 bits and holds the four weights of one phase,
``w[j] = entry[16j+15:16j]`` for ``j`` = 0..3, which belong to the offsets
-1, 0, +1 and +2 from the integer position. A particle at integer position
``i`` on an axis touches the stencil points ``g = i + 1 + j``. The value table
holds value weights, and the derivative table holds derivative weights, signed,
already negated so that the sums below give the force directly.

Spread
~~~~~~

For a particle with charge ``q`` and value weights ``wx``, ``wy``, ``wz`` at its
three phases, the contribution to point ``(jx, jy, jz)`` of its stencil is::

    t1 = RNE(q  * wz[jz], 8)      fits 24 bits signed
    t2 = RNE(t1 * wx[jx], 16)
    c  = RNE(t2 * wy[jy], 16)
    grid = SAT(grid + c)          SPREAD_SAT

Every point receives at most one contribution from each particle, and the
contributions are added in particle order, so the spread result does not
depend on the lane schedule.

Shell sums
~~~~~~~~~~

A received shell value ``s`` is added as ``grid = SAT(grid + s)`` (SHELL_SAT).
Sums from different neighbors are added in arrival order. The result depends
on that order only if an intermediate sum saturates, which cannot happen when
every addend of a point has the same sign.

Convolution
~~~~~~~~~~~

Each pass filters every home point along its axis with the coefficients
``c0``, ``c1``, ``c2`` of that axis, from the values of the line before the
pass::

    s1  = SAT(v[g-1] + v[g+1])
    s2  = SAT(v[g-2] + v[g+2])
    p0  = SAT(RNE(c0 * v[g], 14))
    p1  = SAT(RNE(c1 * s1, 14))
    p2  = SAT(RNE(c2 * s2, 14))
    out = SAT(SAT(p0 + p1) + p2)  CONV_SAT

A line is the 20 values along the axis at one pair of home coordinates on the
other two axes. Points outside the home range are read but not written, except
that the rows at ``k`` = 0 and 4 are written back whole with their shell values
unchanged.

Gather
~~~~~~

With value weights ``wx``, ``wy``, ``wz`` and derivative weights ``dx``, ``dy``,
``dz`` at the particle's phases, and ``v`` the filtered grid value at point
``(jx, jy, jz)``::

    a  = RNE(wx[jx] * wz[jz], 16)     unsigned 16 bits
    bx = RNE(dx[jx] * wz[jz], 16)     signed 16 bits
    bz = RNE(wx[jx] * dz[jz], 16)
    ex = RNE(bx * wy[jy], 16)
    ey = RNE(a  * dy[jy], 16)
    ez = RNE(bz * wy[jy], 16)
    Sx = SAT(Sx + SAT(RNE(v * ex, 15)))   GATHER_SAT, likewise Sy, Sz
    fx = SAT(RNE(q * Sx, 16))             likewise fy, fz

The sums start at zero for each particle and run over the 64 points in this
order: ``jz`` from 0 to 3, ``jx`` from 0 to 3 when ``jz`` is even and from 3 to 0
when it is odd, ``jy`` from 0 to 3. The force record is
``force_data = {fz, fy, fx}``.

Grid and bank mapping
---------------------

The grid coordinates are ``gx``, ``gy``, ``gz`` in 0..19, with the home points at
2..17. A row holds four values along x. Its index on x is ``k = gx / 4`` and the
value's position in the row is ``gx % 4``, at bits ``32*(gx%4) + 31 .. 32*(gx%4)``.

* bank ``b = 2 * gy[1:0] + f``, with ``f = (k + gz + gy / 4) mod 2``
* address ``a = 50 k + 10 (gy / 4) + gz / 2``, 0..249

Two properties follow:

* four consecutive ``gy`` fall in four different banks;
* rows that differ by one in ``k`` or by one in ``gz``, with the other
  coordinates equal, lie in different banks.

A shift of 16 on any axis keeps the bank, so a region of the shell and the
home region it maps to in a neighbor use the same banks.

Lane schedule
~~~~~~~~~~~~~

Spread and gather visit the 64 stencil points of a particle in 16 steps of
two cycles. Each step is one ``(jx, jz)``. In its first cycle the two lanes take
``jy`` = 0 and 1, in its second ``jy`` = 2 and 3. Steps walk ``jz`` in the outer
loop and ``jx`` in the inner loop, reversing the direction of ``jx`` at each new
``jz``. The start of each particle is chosen by two bits: ``zdir`` (``jz`` runs 3
to 0 when set) and ``xdir`` (the first ``jx`` row runs 3 to 0 when set).

In the spread, a bank port writes an update two cycles after it reads the row,
so a new read of another row of that bank in the same cycle would collide with
the write. Inside a particle this never happens. Two updates of one bank two
cycles apart always hit the same row, and the port then adds into the
forwarded sum instead of reading. At a particle boundary the spread chooses the
first of the starts ``(zdir, xdir)`` = (0,0), (0,1), (1,0), (1,1) for which neither
of its first two cycles meets a write of another row. The comparison is
pairwise: cycle ``c`` of the new particle (``c`` = 0, 1) is checked only against
cycle ``30 + c`` of the previous one, whose writes land in the same cycle, and a
conflict is an update of the same bank and another row. An enumeration over every previous position
and start against every new position (67 million cases) found such a start in
every case, and never needed (1,1), so the spread never stalls. The first
particle of a pass starts at (0,0).

The rule covers only a particle that follows the previous one without a gap.
A particle whose record arrives too late for that slot waits at least two idle
cycles, because after exactly one idle cycle its first cycle would meet the
write of the previous particle's last cycle. The gather reads only and always
starts at (0,0).

Halo exchange
-------------

The engine has one 128-bit link each way. A message is a header beat followed
by zero or more data beats, and ``halo_*_last`` is set on its final beat. The
chip's network interface routes a message sent toward direction ``d`` to the
neighbor there, which receives it as coming from ``-d``. It delivers every
message whole and eventually, in any order between messages.

Header
~~~~~~

==========  ==============  ===================================================
bits        field           values
==========  ==============  ===================================================
1:0         type            0 READY, 1 SHELL_SUM, 2 PLANE, 3 FINAL
3:2         sub             READY: the type it grants (1..3). PLANE: axis
                            (0 x, 1 y, 2 z). Otherwise 0, and ignored on
                            receipt
8:4         direction       ``9 (dx+1) + 3 (dy+1) + (dz+1)``, the direction the
                            message is sent toward. 13 is not a direction
9           parity          the sender's evaluation parity
21:10       count           number of data beats
127:22      reserved        sent as zero, ignored
==========  ==============  ===================================================

A direction code ``n`` other than 13 gives the region index ``r = n`` for ``n`` < 13
and ``r = n - 1`` above. Inside the engine a received region is indexed by its
origin ``e`` in this way, and the table of beat counts by the header's code.

Regions
~~~~~~~

A data message carries one region. Its points are given in the receiver's
frame, with ``e = -d`` the direction it came from. On each axis the range
depends on ``e`` on that axis:

============  ============  ============  ============
type          ``e = -1``    ``e = 0``     ``e = +1``
============  ============  ============  ============
SHELL_SUM     2..3          2..17         17
PLANE         0..1          2..17         18..19
FINAL         1             2..17         18..19
============  ============  ============  ============

A PLANE message comes only from a face, with ``e`` nonzero on its own axis. The
sender reads the same points in its own frame at ``g + 16 d`` on each axis. The
``g`` = 0 layers never receive charge and the gather never reads them, so shell
sums and the final shell leave them out. The x planes include them because the
filter at ``g`` = 2 reads ``g`` = 0.

Packing
~~~~~~~

The region is cut into fragments, each the run of its points inside one row.
Fragments are listed with ``gz`` ascending in the outer loop, then ``gy``
ascending, then ``k`` ascending. A beat takes the next fragment A, and also
the fragment B after it when the two hold at most four values together and lie
in different banks. A's values occupy lanes 0 upward in ascending ``gx``, B's
follow, and unused lanes are zero. Lane ``m`` is bits ``32m+31 .. 32m``. Both ends
derive the same beats, because the banks of a region agree in both frames.

The counts per region follow from these rules, are listed in
:doc:`halo_regions` (generated) and are the ones that the header must carry.

Tokens and order
~~~~~~~~~~~~~~~~

An engine sends a data message of a type toward ``d`` only after it has received
``READY`` for that type from ``d``. Each engine keeps a 2-bit token counter for
every type and direction that counts up on each ``READY`` and down when the data
message is sent. A fast neighbor's ``READY`` for the next evaluation is
therefore kept. The halo unit runs on the free-running ``clk`` and takes a
``READY`` in every phase. A ``READY(SHELL_SUM)`` from a neighbor that has
finished its spread first is counted while the engine is still spreading, and
the SHELL_SUM goes out once the spread is done.

=====================  =============  =========================================
message                toward         sent when
=====================  =============  =========================================
READY(SHELL_SUM)       26 directions  the spread is done
SHELL_SUM              26 directions  the spread is done and a token is held
READY(PLANE)           6 faces        every SHELL_SUM is queued ahead of it
PLANE, axis x          -x, +x         every SHELL_SUM has been received and
                                      applied, and a token is held
PLANE, axis y, z       faces          the previous pass is done and a token
                                      is held
READY(FINAL)           26 directions  the z pass is done
FINAL                  26 directions  the z pass is done and a token is held
=====================  =============  =========================================

A READY(PLANE) leaves the link after the last SHELL_SUM beat, so a
neighbor's x plane can only arrive once every shell row has been read.

The x pass starts when both x planes have been sent and both have been
received, and the y and z passes likewise after the pass before them. The
clear starts when the gather has presented its last row read, every FINAL has
been sent and the row updates of all 26 incoming FINAL messages have been
written. The last forces of the pass may still be leaving during the clear,
and the next evaluation waits for both. A neighbor's late ``READY`` therefore delays the pass that would overwrite the
rows the engine still has to send.

A data message counts as sent once its last beat has left, by which time all
its rows have been read. An incoming SHELL_SUM or PLANE counts as applied once
its last row update has been issued to the bank ports, because every later
access to those rows reaches the same port behind it. The halo starts the
exchange that follows the spread twelve cycles, and the one that follows each
pass four cycles, before the last row update of the spread or pass is
presented to the ports. Its own first read and the first update from a
neighbor come after that update, so both see its result. An incoming FINAL counts once its last row update
is done, not when its last beat is taken. A FINAL that the network delays past the
end of the gather holds the engine in phase 9, and neither its values nor its
arrival flag reach the next evaluation.

Each message is chosen when its header enters the transmit queue: among the
messages that may go then, ``READY`` messages first in ascending direction
code, then SHELL_SUM messages in the order below, then the other data messages
in ascending direction code. Receivers must not depend on this order.

SHELL_SUM messages go toward the direction codes 11, 3, 23, 2, 7, 19, 6, 20,
18, 17, 12, 21, 5, 4, 9, 8, 16, 1, 24, 14, 25, 26, 10, 15, 22 and 0, in this
order. The regions sent toward ``dy`` = -1 arrive at ``gy`` = 17, which lies in
banks 2 and 3 only, and the receiver's adds take two SRAM cycles each. The
order places those messages among messages that use the other banks. With the
engine wired to itself it shortens the exchange by about 40 cycles against
ascending order.

The receiver never holds ``halo_rx_ready`` low to wait for another message or a
phase. It stalls only while its own row updates are backed up. Every message
that can legally arrive has its destination free, because a neighbor sends
data only after the engine's own ``READY``, and the rows that the message writes
are not touched by the pass or the gather running at that time.

Errors
~~~~~~

A header that the receiver does not expect sets the sticky PROTO_ERR flag, and
the receiver then drops every beat up to and including the next ``last``. These
headers are unexpected:

* READY with ``sub`` = 0, PLANE with axis 3, or a PLANE whose origin is not a
  face on its axis;
* direction code 13 or above 26;
* a data message for which no READY was sent toward its origin in this
  evaluation, one that was already received, or one whose parity differs from
  the receiver's;
* a count that differs from the region's, or a READY with a nonzero count;
* ``last`` on a beat other than the one the count gives (the error is raised at
  that beat).

A data beat that carries ``last`` before the count is reached ends the message,
and the next beat is taken as a header. A beat that the count makes the last
one but that lacks ``last`` is dropped, with every beat up to and including the
next ``last``.

A token counter that would pass 3 also sets PROTO_ERR, and the token is lost.
A data message whose type, origin and parity were expected, but whose count
or ``last`` is wrong, is marked as received with PROTO_ERR set, so that the
evaluation completes.
A message with the wrong parity, an unknown origin or no READY behind it is
not expected, and it changes nothing but the flag. Its region is then incomplete and the forces of
that evaluation are not defined. The following evaluation is exact, because the
clear rewrites every row.

Sticky flags
------------

===============  ===========================================================
flag             set by
===============  ===========================================================
SPREAD_SAT       a spread addition that saturates
SHELL_SAT        a shell-sum addition that saturates
CONV_SAT         any saturation in the convolution
GATHER_SAT       any saturation in the gather
PROTO_ERR        an unexpected halo header or token overflow
COUNT_ERR        a gather pass whose count differs from the spread pass, or a
                 pass of more than 512 records
===============  ===========================================================

The flags are cleared by writing ones to FLAGS and by a core reset. A pass of
more than 512 records is still processed in full, and every record is consumed.

Resets
------

Both resets are active low and every flip-flop resets synchronously, because
the ASAP7 scan flip-flops have no asynchronous reset. The clocks must run
during reset.

Core reset
~~~~~~~~~~

``rst_n`` is chip-wide. The chip applies it to all four engines, the network
interface and the particle source together. A reset of one engine alone while
its neighbors run is outside this specification, because tokens and messages
in flight would be lost.

``rst_n`` may fall at any time and is synchronized into ``clk`` by two stages. It
must stay low for at least 8 ``clk`` cycles. While the synchronized reset is
asserted, every clock gate of the ``clk`` domain is forced open so that gated
flip-flops are reset too.

* Within 3 ``clk`` cycles of ``rst_n`` falling, ``part_ready``, ``force_valid``,
  ``halo_tx_valid`` and ``halo_rx_ready`` are low, and they stay low during the
  reset.
* The evaluation is dropped. Token counters, parity, flags, CTRL and the
  coefficients return to zero. The tables and the held low word keep their
  contents.
* After ``rst_n`` rises the engine clears the grid (256 cycles, BUSY set), and
  only then may ``part_ready`` rise again, once RUN is set.
* AHB accesses that reach the core while it is in reset complete with ERROR
  and are not performed. An access whose address phase is sampled (HREADY
  high) at least 4 ``hclk`` cycles after ``rst_n`` falls and at least 4
  ``hclk`` cycles before it rises gets ERROR. An access whose address phase is
  sampled (HREADY high) at least 4 ``hclk`` cycles after ``rst_n`` rises is
  handled as in normal operation. Either outcome is possible in between, and
  an access answered with ERROR is never performed.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` is the AHB reset. It may be asserted at any time and is released
synchronously to ``hclk``, so it resets ``gse_ahb`` directly. Its copy in the
``clk`` domain is synchronized by two stages and resets only the core side of
the access handshake. It must stay low for at least 4 ``hclk`` cycles and at
least 3 ``clk`` cycles, so that its copy reaches the core side.

* The evaluation runs on, and no core register, table or flag changes.
* An access whose handshake is open is abandoned on both sides. It may or may
  not have been performed, and no response is given for it. It is performed
  whole or not at all.
* The first access after ``ahb_hresetn`` rises is accepted in its first address
  phase. Its data phase is extended until the core side has left reset.

The reset clears the state and the request of ``gse_ahb`` but not the address,
write flag and write data of the request, which change only with the next
address phase. The core side takes them at most two ``clk`` edges after its
synchronizer last sees the request high. The request falls at the first
``hclk`` edge of the reset and reaches the synchronizer within the 1 ns bound
on the crossing, so the last sample is taken within 1 ns + 2 ``clk`` cycles =
3 ns of that edge. The address, write flag and write data must therefore hold
for that edge and the next one, until 4 ns after it. The minimum reset length
of 4 ``hclk`` cycles covers this, because an AHB master drives only IDLE
transfers while the reset is low.

Clock domains
-------------

``clk`` runs everything but ``gse_ahb``, which runs on ``hclk``. The two are
asynchronous. An AHB access crosses to ``clk`` by a four-phase request and
acknowledge handshake through two-stage synchronizers, with the address, write
data and write flag held while the request is high and the read data and
response held while the acknowledge is high. A four-phase handshake is used in
place of toggles because a fabric reset then leaves both sides at zero, so no
stale toggle can complete the next access.

``bcast_out`` is ``bcast_in`` delayed by exactly two ``clk`` cycles through two
288-bit register stages with no reset and no enable. They belong to the chip
and are placed inside our outline.

Test mode
---------

In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and both clocks run at
100 MHz. Every flip-flop but the synchronizers' first stages is on one of eight
chains, seven on ``clk`` and one on ``hclk``, stitched by location. The chains
invert, because the ASAP7 scan flip-flop has only an inverted output. The clock
gates are held open by their test enable, ``scan_en | test_mode``. In the
functional mode both are 0.
