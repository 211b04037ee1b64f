Microarchitecture
=================

This note fixes the internal buses, the timing contract between the units and
the bank ports, and the module boundaries. Every unit is written against it.

Modules
-------

==================  =================================================================
module              contents
==================  =================================================================
``gse``             top. Instances, the west lane mux and the read-return OR
``gse_pkg``         ``LANES``, the request types, phase codes, ``RNE`` and ``SAT`` helpers
``gse_ctrl``        phase sequencer, registers, the core side of the AHB handshake,
                    the particle input port, table pin mux, clock enables, flags
``gse_ahb``         AHB-Lite slave on ``hclk``, the fabric side of the handshake
``gse_spread``      spread unit, two lanes
``gse_gather``      gather unit, two lanes, force output port
``gse_conv``        convolution unit
``gse_halo``        halo links, messages, tokens, east bank traffic
``gse_bank_port``   read-modify-write pipeline of one bank (eight instances)
``gse_bcast_pipe``  two 288-bit stages of the chip's broadcast bus
``gse_bank_sram``   wrapper of ``fakeram_256x128`` (instance ``u_macro``)
``gse_table_sram``  wrapper of ``fakeram7_128x64`` (instance ``u_macro``)
``gse_clock_gate``  wrapper of ``ICGx1_ASAP7_75t_R``
``gse_sync``        two-stage synchronizer, first stage ``meta_q``, second ``sync_q``
``gse_reset_sync``  two-stage reset synchronizer with a test-mode bypass
==================  =================================================================

A unit may add helper modules named ``gse_UNIT_*``, one module per file.

Instance names that the floorplan scripts query: ``g_bank[b].u_port`` (with
``u_sram.u_macro`` inside), ``u_value_table`` and ``u_deriv_table`` (with
``u_macro`` inside), ``u_spread``, ``u_gather``, ``u_conv``, ``u_halo``, ``u_ctrl``,
``u_ahb``, ``u_bcast``.

Clocks and resets inside
------------------------

Every ``clk`` unit receives the free-running ``clk``, the synchronous reset
``rst`` (active high, from ``gse_reset_sync`` on ``rst_n``), its clock enable
``clk_en`` from ``gse_ctrl`` and ``test_en`` (``scan_en | test_mode``). A gated
unit instantiates one ``gse_clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gated_clk``) and clocks all its flip-flops from ``gated_clk``. ``gse_ctrl``
forms every ``clk_en`` as its phase enable OR ``rst``, so that the gates are open
during reset. A unit's enable rises at least two cycles before its start pulse
and falls no earlier than two cycles after its done pulse, and a unit is
quiescent (every valid low) whenever its clock stops.

The gate registers its enable in a flip-flop of its own beside the ICG, so a
unit's clock starts and stops one cycle after its ``clk_en``. The reset opens
the gate at once, bypassing that flip-flop, so that gated outputs are low
within three cycles of ``rst_n`` falling from any start. The tree builder
places the gates near the top of the tree, about 300 ps ahead of the registers
in ``gse_ctrl``, and the enables cross the die, which cost up to 360 ps of setup
in run first-full-pass. The flip-flops are kept apart in synthesis, which would
otherwise merge the ones on one enable.

Each bank port has a second gate, on the same enable, that clocks only its
SRAM. The flow joins that gate's clock input higher up the tree than the port's
gate, so that the SRAM is clocked ahead of its port registers.

=================  ==============================================================
unit               clock enable
=================  ==============================================================
``gse_spread``     RUN set and phase IDLE, or phase SPREAD
``gse_bank_port``  phase not IDLE, or RUN set (one enable for all eight)
``gse_conv``       phases XWAIT to ZPASS
``gse_gather``     phases ZPASS to DRAIN
``gse_halo``       not gated, because READY messages may arrive in any phase
``gse_ctrl``       not gated
=================  ==============================================================

``rst_fabric`` is ``ahb_hresetn`` synchronized into ``clk`` by a second
``gse_reset_sync``. It resets only the core side of the AHB handshake in
``gse_ctrl``, which therefore keeps answering during a core reset.

Every flip-flop that holds control state (valid bits, counters, state
machines, flags) has a synchronous reset. Datapath registers behind a valid
bit need none.

Phases
------

``gse_pkg`` defines the phase codes that STATUS shows.

======  ========  =============================================================
code    phase     left when
======  ========  =============================================================
0       IDLE      a spread record is accepted (RUN set)
1       SPREAD    ``spread_done``
2       XWAIT     ``shell_done`` and ``planes_ready[0]``, then ``pass_start`` x
3       XPASS     ``pass_done``
4       YWAIT     ``planes_ready[1]``, then ``pass_start`` y
5       YPASS     ``pass_done``
6       ZWAIT     ``planes_ready[2]``, then ``pass_start`` z
7       ZPASS     ``pass_done``, then ``gather_start``
8       GATHER    ``gather_done``, straight to CLEAR when the clear has started
9       DRAIN     ``final_done``, then ``clear_start`` and CLEAR
10      CLEAR     all eight ``clear_done``, then ``eval_end`` and IDLE
11      RCLEAR    the clear after a core reset, then IDLE without ``eval_end``
======  ========  =============================================================

Bank requests
-------------

``gse_pkg`` defines::

    typedef struct packed {
      logic         valid;
      logic [2:0]   bank;
      logic [7:0]   addr;
      logic [1:0]   op;      // OP_READ 0, OP_ADD 1, OP_WRITE 2
      logic [3:0]   mask;    // value positions the op changes
      logic [127:0] data;    // values at their row positions
    } bank_req_t;

    typedef struct packed {
      logic         valid;
      logic [2:0]   bank;
      logic [7:0]   addr;
    } bank_read_t;

An ADD adds ``data`` into the masked positions with ``SAT``. A WRITE replaces the
masked positions. A READ returns the row. An ADD or a partial WRITE reads the
row first. A WRITE with mask ``1111`` needs no read.

Six request lanes reach every port. The port takes the one lane whose ``bank``
equals its own index, and at most one lane may address a port in a cycle.

=================  ===============  ==========================================
lanes              driven by        ops
=================  ===============  ==========================================
``west_req[1:0]``  spread, conv,    spread ADD (one position), gather READ,
                   gather (muxed    conv READ on lane 0 and WRITE 1111 on
                   by phase)        lane 1
``east_upd[1:0]``  halo             ADD (shell sums), WRITE (planes, final)
``east_rd[1:0]``   halo             READ (transmit)
=================  ===============  ==========================================

The halo receiver picks the ``east_upd`` fragments from the two oldest entries of
its six-entry queue. Its head is held twice, in one-bit registers: one copy selects
the entries' data, addresses, masks and shifts (some 300 loads a bit), the other
the fields that the pick decides on (bank, readiness, end, type), so that the pick
starts from a register with few loads. Bank matches are formed between queue slots
from registers, ahead of the head's select.

The west mux is steered by ``west_conv`` (XWAIT to ZPASS) and ``west_gather``
(GATHER and DRAIN), flip-flops in ``gse_ctrl`` loaded from the next phase, so
they change in the same cycle as the phase.

Port pipeline
~~~~~~~~~~~~~

A requester presents a request from its own flip-flops in cycle P. The port
registers it and the op runs through three stages:

* A (P+1). A read, if needed, is issued to the SRAM.
* B (P+2). The old row is taken from the SRAM output, or forwarded. Each new
  value is added in two 16-bit halves, the upper half once for each carry in,
  and registered with its carry and clamp conditions. A read returns its row.
* C (P+3). The upper half is chosen by the carry and the value is clamped. A
  writing op writes its new row.

An op in A skips the SRAM read when the op one cycle ahead of it (now in B) or
two cycles ahead (now in C) writes the same row. In B it then takes that op's
new row, from the C stage after its clamp or from a copy of the last written
row. This is the forwarding that lets the spread update a row two cycles in a
row.

The SRAM is single-port, so an op that needs a read in A must never meet a
write in C of another row. The port asserts this (an immediate assertion in
the RTL) and requesters guarantee it by construction:

* spread: the lane schedule and the start rule;
* conv: its own schedule;
* halo against west: the busy vector below;
* halo against itself: its own slot table.

Read data is registered in the port at the end of B, driven on the return bus
in P+3 and captured by the requester at the end of P+3, so a READ presented in
P is in the requester's flip-flops in P+4. The port drives its row on
``rdata`` together with a one-hot ``west_rvalid[1:0]`` or ``east_rvalid[1:0]``
(the lane the READ came on) and zero otherwise. The top ORs the eight ports
into ``west_rdata[1:0]`` and ``east_rdata[1:0]``.

Saturation of an ADD pulses ``sat_west`` or ``sat_east`` from a flip-flop in P+4.

Clear
~~~~~

``clear_start`` makes every port write zeros to all 256 rows, one a cycle
through the same pipeline, and pulse ``clear_done`` when the last row is in
stage B. Any later request enters A behind it, so it need not wait for the
write. No other request arrives during a clear.

Busy vector
~~~~~~~~~~~

The gather and the conv share phases with halo traffic. Each drives
``west_busy[7:0]`` from a flip-flop. A bit set in cycle P means that the bank's
port has a west op in A in cycle P+5 or a west write in C in cycle P+5. So a
READ presented in P+4 is published in P, and a WRITE presented in P+4 is
published twice, in P for its A stage and in P+2 for its write. The
top ORs the two vectors (a unit drives zero while inactive) and the halo
registers the result.

A published op is never delayed: a READ is presented exactly four cycles after
it is published and a WRITE exactly two cycles after its write is published.
The gather therefore commits a particle only after its region flags and its
force buffer have been checked.

The halo decides in cycle T, presents in T+1, has its op in A at T+2 and its
write at T+4. It issues an op to bank ``b`` only if the busy vectors for T+2
and, for a writing op, T+4 are clear for ``b`` (the latter arrived in T, the
former two cycles earlier), and if its own earlier ops leave the slots free.
The spread runs alone, because no halo traffic exists before ``spread_done``.

Convolution pipeline
--------------------

The conv filters the grid in place, one line at a time and one output a
cycle. Two copies of ``gse_conv_walk`` step through the same sequence of
lines. The front walk runs ten cycles ahead and plans the row reads, and the
window walk follows it and drives the outputs. A row read at a front step is
presented on lane 0 six cycles later and is in the five-row window when the
window walk reaches the same step.

Each output then moves through seven register stages. Stage ``n`` is loaded
at the end of cycle ``W + n - 1``, where ``W`` is the cycle of the window
step.

=====  ===============================  ======================================
stage  registers                        logic in front of them
=====  ===============================  ======================================
1      five samples, aux value, bank,   column mux on one-hot selects
       address, column and flags
2      ``center``, ``near_sum``,        pre-adds ``s1`` and ``s2``
       ``far_sum``
3      carry-save product halves        Booth rows and compressor tree
4      rounded-up product, tie          48-bit add
5      three terms                      round half to even, clamp
6      ``partial_sum``, ``last_term``   ``SAT(p0 + p1)``
7      ``result``                       ``SAT(partial_sum + p2)``
row    ``out_row``, WRITE request       column write of ``result``
=====  ===============================  ======================================

The column selects drive some 650 window outputs. We decode them from the
window walk's next step into one-hot registers a cycle ahead, as the window
fill selects are decoded from the read pipe, so that cycle ``W`` holds only
their buffer trees and the mux.
The fill select, which enables all 640 window registers, is held in five
equal one-bit registers, one for each window row.

A row's WRITE 1111 is presented on lane 1 in ``W + 8`` after its last
output, with its A stage in ``W + 9`` and its write in ``W + 11``. The busy
vector publishes it from stage 3 for A and from stage 5 for C. ``pass_done``
follows the last WRITE by four cycles, once that row has been written, so a
pass ends twelve cycles after the window's last step.

The length of the pipeline is tied to the read schedule:

* A read is presented four cycles before the window step that needs its row,
  so the read slots cannot move. A WRITE presented eight cycles after its step
  meets no read of its bank in any pass, neither on the other lane in the
  same cycle nor as a read in A against its write in C.
* Seven cycles would put writes on read slots of the same bank in every
  pass, on the x lines, on the edge lines (``k`` = 0 and 4) of y and z and on
  the inner lines of z. Of the lengths from five to twelve cycles only six
  and eight are clear, which is why stage 7 registers the last add. Any
  change of length must be checked again against the ports' slot assertion
  in every pass.
* Every row is read by one line of a pass only, before that line writes it,
  so a longer pipeline only moves the writes further behind the reads.
* The halo sends the planes of the next axis only after ``pass_done``, and
  the next pass starts later still, so both see only filtered rows.

Unit interfaces
---------------

Pulses are one ``clk`` cycle. Levels from the halo hold until ``eval_end``.

``gse_ctrl`` to the units:

==================  =====  ===================================================
signal              width  meaning
==================  =====  ===================================================
``phase``           4      current phase code
``rec_valid``       1      a particle record is offered (SPREAD and GATHER)
``rec_data``        64     ``{q, z, y, x}`` as on ``part_data``
``rec_last``        1      last record of the pass
``pass_start``      1      pulse, with ``pass_axis`` (0 x, 1 y, 2 z)
``gather_start``    1      pulse
``clear_start``     1      pulse to all eight ports
``eval_end``        1      pulse at the end of an evaluation's clear
``parity``          1      evaluation parity
``coef``            9x16   ``coef[3*axis + tap]``
``*_clk_en``        1      clock enables (already ORed with ``rst``)
==================  =====  ===================================================

Ready back to ``gse_ctrl``: ``spread_rec_ready`` and ``gather_rec_ready``. The
record buffer in ``gse_ctrl`` holds two records and registers ``part_ready``.

Events to ``gse_ctrl`` and ``gse_halo``:

=================  ===========  ==================================================
signal             from         meaning
=================  ===========  ==================================================
``spread_done``    spread       pulse, every update of the pass has been written
``spread_ending``  spread       pulse to the halo, twelve cycles before the last
                                update is presented
``pass_done``      conv         pulse, every write of the pass has been written
``pass_ending``    conv         pulse to the halo, four cycles before the last
                                write is presented
``gather_done``    gather       pulse, the last force has left the force port
``reads_done``     gather       pulse to ``gse_ctrl`` (``gather_reads_done``), the
                                last read of the pass was presented
``clear_done``     ports        pulse from each port
``shell_done``     halo         level, all 26 SHELL_SUM received and their
                                last updates issued to the ports
``planes_ready``   halo         3 levels, own planes of the axis sent (both
                                read) and both received with their last
                                updates issued
``final_arrived``  halo         26 levels (to the gather), region written,
                                indexed by the region's origin ``e``
``final_done``     halo         level, all FINAL sent and received
``proto_err``      halo         pulse
``spread_sat``     ports        OR of ``sat_west`` during SPREAD
``shell_sat``      ports        OR of ``sat_east``
``conv_sat``       conv         pulse
``gather_sat``     gather       pulse
=================  ===========  ==================================================

Tables
~~~~~~

Both tables are instantiated in ``gse``. ``gse_ctrl`` drives their pins and
selects by phase between its own AHB access (IDLE only), the spread's value
table reads (SPREAD) and the gather's reads of both tables (GATHER). A unit
presents ``*_tab_re`` and ``*_tab_addr`` from flip-flops in cycle P. The SRAM
captures them at the end of P, and the word is on ``*_tab_rd`` in P+1, to be
registered by the unit at the end of P+1.

AHB handshake
~~~~~~~~~~~~~

==================  =======  ========  =========================================
signal              width    from      meaning
==================  =======  ========  =========================================
``ahb_req``         1        hclk      level, request open
``ahb_req_write``   1        hclk      held while ``ahb_req``
``ahb_req_addr``    12       hclk      held
``ahb_req_wdata``   32       hclk      held
``ahb_ack``         1        clk       level, follows a synchronized ``ahb_req``
``ahb_ack_error``   1        clk       held while ``ahb_ack``
``ahb_ack_rdata``   32       clk       held while ``ahb_ack``
==================  =======  ========  =========================================

The core side raises ``ahb_ack`` once it has performed or refused the request,
and lowers it when the synchronized request falls. The fabric side raises a
new request only when its synchronized ``ahb_ack`` is low.

Module ports
------------

Port lists of the units, as ``gse`` wires them. Lanes are packed arrays of the
``gse_pkg`` types, and row buses are ``logic [1:0][127:0]``.

``gse_spread``: ``clk, rst, clk_en, test_en, rec_valid, rec_data[63:0],
rec_last, rec_ready, vtab_re, vtab_addr[6:0], vtab_rd[63:0],
west_req[1:0], ending, done``.

``gse_gather``: ``clk, rst, clk_en, test_en, start, rec_valid,
rec_data[63:0], rec_last, rec_ready, vtab_re, vtab_addr[6:0], vtab_rd[63:0],
dtab_re, dtab_addr[6:0], dtab_rd[63:0], west_req[1:0], west_rdata[1:0],
west_busy[7:0], final_arrived[25:0], force_valid, force_ready,
force_data[95:0], force_last, sat, reads_done, done``.

``gse_conv``: ``clk, rst, clk_en, test_en, start, axis[1:0], coef[8:0][15:0],
west_req[1:0], west_rdata[1:0], west_busy[7:0], sat, ending, done``.

``gse_halo``: ``clk, rst, halo_tx_valid, halo_tx_ready, halo_tx_data[127:0],
halo_tx_last, halo_rx_valid, halo_rx_ready, halo_rx_data[127:0],
halo_rx_last, spread_ending, pass_ending, pass_axis[1:0], eval_end, parity,
shell_done, planes_ready[2:0], final_arrived[25:0], final_done, proto_err,
east_upd[1:0], east_rd[1:0], east_rdata[1:0], west_busy[7:0]``.

``gse_bank_port #(BANK)``: ``clk, rst, clk_en, test_en, west_req[1:0],
east_upd[1:0], east_rd[1:0], rdata[127:0], west_rvalid[1:0],
east_rvalid[1:0], clear_start, clear_done, sat_west, sat_east``.

``gse_ctrl``: ``clk, rst, rst_fabric, part_valid, part_data[63:0], part_last,
part_ready, rec_valid, rec_data[63:0], rec_last, spread_rec_ready,
gather_rec_ready, west_conv, west_gather, pass_start, pass_axis[1:0], gather_start,
clear_start, eval_end, parity, coef[8:0][15:0], spread_clk_en,
port_clk_en, conv_clk_en, gather_clk_en, spread_done, pass_done,
gather_reads_done, gather_done, clear_done[7:0], shell_done, planes_ready[2:0], final_done,
spread_sat, shell_sat, conv_sat, gather_sat, proto_err,
spread_vtab_re, spread_vtab_addr[6:0], gather_vtab_re,
gather_vtab_addr[6:0], gather_dtab_re, gather_dtab_addr[6:0],
vtab_ce, vtab_we, vtab_addr[6:0], vtab_wdata[63:0], vtab_rd[63:0],
dtab_ce, dtab_we, dtab_addr[6:0], dtab_wdata[63:0], dtab_rd[63:0],
ahb_req, ahb_req_write, ahb_req_addr[11:0], ahb_req_wdata[31:0], ahb_ack,
ahb_ack_error, ahb_ack_rdata[31:0]``. ``spread_sat`` is the OR of the ports'
``sat_west`` and ``shell_sat`` the OR of their ``sat_east``.

``gse_ahb``: ``hclk, ahb_hresetn, ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0],
ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hrdata[31:0],
ahb_hreadyout, ahb_hresp, ahb_req, ahb_req_write, ahb_req_addr[11:0],
ahb_req_wdata[31:0], ahb_ack, ahb_ack_error, ahb_ack_rdata[31:0]``. It
synchronizes ``ahb_ack`` itself, and ``gse_ctrl`` synchronizes ``ahb_req``.

``gse_bcast_pipe``: ``clk, bcast_in[287:0], bcast_out[287:0]``.

West lane mux in ``gse``: ``west_req`` comes from the spread in SPREAD, from the
conv in the phases XWAIT to ZPASS, and from the gather in GATHER and DRAIN.
``west_busy`` into the halo is the OR of the conv's and the gather's.
``scan_out`` is tied low until scan insertion.
