Interface
=========

Every data port is registered inside the engine, and no input reaches an
output without a register between them. On every valid/ready stream a beat
moves in a cycle where both valid and ready are high, and valid and data never
depend on ready. Once valid is high, it stays high and the data stays
unchanged until the beat moves. No port accepts a transfer while the logic behind it is in
reset.

Ports
-----

=====================  =====  =====  ======  =========================================
port                   dir    width  edge    clock, budget
=====================  =====  =====  ======  =========================================
``clk``                in     1      west    core clock, 1.0 GHz
``hclk``               in     1      west    fabric clock, 500 MHz, asynchronous
``rst_n``              in     1      west    core reset, asynchronous, active low
``part_valid``         in     1      west    clk, 400 ps
``part_ready``         out    1      west    clk, 400 ps
``part_data``          in     64     west    ``{q[15:0], z[15:0], y[15:0], x[15:0]}``
``part_last``          in     1      west    last record of a pass
``force_valid``        out    1      west    clk, 400 ps
``force_ready``        in     1      west    clk, 400 ps
``force_data``         out    96     west    ``{fz, fy, fx}``, 32 bits each
``force_last``         out    1      west    force of the last record
``halo_tx_valid``      out    1      east    clk, 500 ps
``halo_tx_ready``      in     1      east
``halo_tx_data``       out    128    east    header or data beat
``halo_tx_last``       out    1      east    last beat of a message
``halo_rx_valid``      in     1      east    clk, 500 ps
``halo_rx_ready``      out    1      east
``halo_rx_data``       in     128    east
``halo_rx_last``       in     1      east
``bcast_in``           in     288    north   clk, 450 ps
``bcast_out``          out    288    south   ``bcast_in`` two ``clk`` cycles later
``ahb_hresetn``        in     1      west    fabric reset, released with ``hclk``
``ahb_hsel``           in     1      west    hclk, 1.0 ns
``ahb_haddr``          in     12     west
``ahb_htrans``         in     2      west
``ahb_hwrite``         in     1      west
``ahb_hsize``          in     3      west
``ahb_hwdata``         in     32     west
``ahb_hready``         in     1      west
``ahb_hrdata``         out    32     west
``ahb_hreadyout``      out    1      west
``ahb_hresp``          out    1      west
``test_mode``          in     1      west    0 in the functional mode
``scan_en``            in     1      west    0 in the functional mode
``scan_in``            in     8      west    chain inputs, shift mode
``scan_out``           out    8      west    chain outputs, shift mode
=====================  =====  =====  ======  =========================================

Particle and force streams
--------------------------

``part_ready`` is high only in the spread phase (and in IDLE with RUN set) and
in the gather phase. The spread pass ends with the record that has
``part_last``, and the engine then raises ``part_ready`` again only when the
gather starts. Every gather record returns one force, in order, and the force
of the record with ``part_last`` has ``force_last``.

Registers
---------

AHB-Lite transfers must be 32 bits wide (``ahb_hsize`` = 2) and word aligned.
Any other transfer, an access to an address not listed and a write to a
read-only register complete with the two-cycle ERROR response and change
nothing. Read data is zero on ERROR.

============  ============  ======  =================================================
address       name          access  contents
============  ============  ======  =================================================
0x000         ID            RO      0x47534531
0x004         CTRL          RW      bit 0 RUN
0x008         STATUS        RO      bit 0 BUSY, bits 7:4 phase code, bit 8 parity
0x00C         FLAGS         RW1C    bit 0 SPREAD_SAT, 1 SHELL_SAT, 2 CONV_SAT,
                                    3 GATHER_SAT, 4 PROTO_ERR, 5 COUNT_ERR
0x010         EVAL_COUNT    RO      evaluations completed since the core reset
0x014         EVAL_CYCLES   RO      ``clk`` cycles from the one that accepts the
                                    first spread record of the last completed
                                    evaluation to the last cycle of its clear, both
                                    counted
0x040..0x060  COEF          RW      ``coef[n]`` in bits 15:0 at 0x040 + 4n, with
                                    ``n = 3 * axis + tap`` (axis x 0, y 1, z 2)
0x400..0x7FC  VALUE_TABLE   RW      entry ``p`` at 0x400 + 8p: low word, then high
                                    word at + 4
0x800..0xBFC  DERIV_TABLE   RW      entry ``p`` at 0x800 + 8p, likewise
============  ============  ======  =================================================

Unused register bits read as zero. EVAL_COUNT and EVAL_CYCLES read zero after
a core reset. The phase code in STATUS is one of these:

======  ==========================================================
code    phase
======  ==========================================================
0       IDLE
1       SPREAD
2       shell sums and x planes
3       x pass
4       y planes
5       y pass
6       z planes
7       z pass
8       gather
9       final shell still arriving after the last force
10      clear
11      clear after a core reset
======  ==========================================================

BUSY is set in every phase but IDLE, including the clear after a core reset.
A table entry is written by writing its low word, which is held, and then its
high word, which writes the whole entry. One held low word serves both tables.
Table reads return the addressed word from the SRAM.

Requests that meet
------------------

==========================================  ===================================================
case                                        outcome
==========================================  ===================================================
a table or COEF write while BUSY            ERROR, nothing changes
a table read while BUSY                     ERROR
a table or COEF write in IDLE with RUN set  performed if it reaches the core before a spread
                                            record is accepted, then ``part_ready`` stays low
                                            for that cycle; ERROR if a record was accepted
                                            first
a COEF read, any phase                      performed
CTRL write while BUSY                       performed. RUN only gates the start of the next
                                            evaluation
FLAGS write in the cycle a flag is set      the flag stays set (setting wins)
an AHB access during a core reset           ERROR, see the specification for the window
a write whose handshake a fabric reset      performed whole or not at all, never with part of
abandons                                    its address or data cleared
two updates of one grid row by the spread   both applied in order. The second adds into the
in consecutive or alternate cycles          forwarded sum
halo row updates and the passes or the      the halo waits for a free slot. The pass and the
gather on one bank                          gather are never delayed
halo arrivals from several neighbors at     applied in arrival order. The sum depends on the
one home point                              order only if it saturates
a data message before its READY was sent    PROTO_ERR, message dropped
READY for the next evaluation               counted, used in the next evaluation
READY(SHELL_SUM) during the engine's own    counted, the SHELL_SUM goes out once the spread
spread                                      is done
a FINAL that arrives after the last force   the engine stays in phase 9 until its rows are
                                            written, and only then clears
a data beat with ``last`` before the count  PROTO_ERR, the message ends there and counts as
                                            received, the next beat is a header
table reads by spread or gather and an AHB  cannot meet, because AHB table access is allowed
table access                                only in IDLE
==========================================  ===================================================
