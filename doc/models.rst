Protocol models
===============

Two Murphi models check the parts of the engine whose correctness depends on
ordering rather than on arithmetic. The message model (``halo_protocol.m``)
covers the halo protocol between engines. The pipeline model
(``bank_port.m``) covers one bank port cycle by cycle with the requesters that
share it. Both run with rumur under ``make model``, which calls
``model/murphi/run.sh``. They are not part of CI.

Message model
-------------

Two engines sit in a ring along x, so each engine's +x and -x neighbor is the
other engine. Two directions are the smallest set in which requests collide,
because each engine then receives two messages of every type from one sender
and must tell them apart by direction alone. Each engine runs two
evaluations, so a fast engine's READY for its second evaluation reaches a
neighbor still in its first one.

An engine moves through the events that change what the protocol may do:
spread done, the shell-sum exchange, the x planes, the pass start and end,
the final shell, gather done, and the clear. READY goes out to both
directions when its trigger occurs. A data message goes out when its trigger
holds and a token is held, which reads the rows and queues the message in one
step. The network holds any number of whole messages and delivers them in any
order.

Checked properties:

* No deadlock, and from every state both engines can finish (a rumur
  liveness property).
* Every header that the specification lists as unexpected is an error:
  data before its READY, data received twice, data of the other evaluation,
  and a token counter that would pass 3.
* Data reaches a free destination. A shell sum must arrive before the home
  planes are read, a plane must arrive after the receiver has sent the shell
  region it overwrites and before the pass, and a final shell must arrive
  after the pass and before the clear.
* Data is read in the right order. A shell region is read before a plane or
  final shell overwrites it, a plane is read before the pass that rewrites it
  starts (R3 in :doc:`design_review`), and a final shell is read before the
  clear.
* Every message is consumed. When both engines have finished, the network
  is empty and every token counter is back at zero.
* No token counter ever holds more than one token. The 2-bit counters
  therefore have a margin of two.

Left out:

* The y and z planes and passes. They follow the x rules with the previous
  pass as trigger, and the destinations they write are untouched by the
  passes that can run when they arrive.
* The other 24 directions and the diagonal regions.
* Beats inside a message, the link's transmit order (READY first, then
  SHELL_SUM in a fixed order and the rest by ascending direction code), ``halo_rx_ready`` stalls and the recovery after
  a bad header. Delivery in any order covers the first two.
* Core reset, which restarts all engines and the network together.

Pipeline model
--------------

The model holds one port with its A, B and C stages, two rows and the
forwarding of the microarchitecture. An op in A skips the SRAM read when the
op in B or in C writes the same row, and in B it takes the C register or the
copy of the row written in the previous cycle. Each row carries a version
number modulo 4 that every writing op advances by one, and each op records
the version that was current when it was presented.

The requesters run in the combinations that the phases allow:

=====================  ==============================  ============================
mode                   west requester                  halo ops
=====================  ==============================  ============================
spread                 ADD                             none
exchange               none                            READ, ADD, partial WRITE
conv                   READ and WRITE 1111             partial WRITE (planes in)
gather                 READ                            READ, partial WRITE (final)
=====================  ==============================  ============================

The west requester plans its READs four cycles ahead and its WRITEs two
cycles ahead and drives ``west_busy`` from the plan, as the busy vector
defines. The halo registers the busy bits, decides an op in cycle T, presents
it in T+1 and checks the bit about T+2 and, for a writing op, the bit about
T+4. It also keeps its own read in A away from its own write in C of another
row.

Checked properties:

* Every ADD, READ and partial WRITE sees the latest version of its row.
* No read in A meets a write in C of another row.
* At most one request reaches the port in a cycle.

Left out:

* The second port lane pair and the other seven ports. A second port adds
  nothing to one port's order, and the halo's two lanes always address
  different banks.
* Data values and saturation, which the reference model covers.
* The clear and the read return timing on the buses.

Writer's decisions
------------------

* The pass start condition is taken from the phase table, with
  ``shell_done`` next to the sent and received planes. The halo section of
  the specification does not name the shell sums, but they are implied by
  the engine's own planes having been sent.
* The parity check is modeled as an equality of evaluation numbers. With two
  evaluations in flight the two are the same.
* The spread is abstracted to what one port sees. An ADD two cycles after
  another ADD to the port hits the same row, and ADDs one cycle apart may hit
  any rows. Inside a particle the lane schedule gives this for every
  position and start, and one cycle apart it never meets the same bank at
  all. At a particle boundary the start rule gives it when cycle c of the new
  particle is compared with cycle 30 + c of the previous one, which is how
  ``choose_start`` in ``model/gse_model.py`` reads the rule.
* The conv keeps its own read in A away from its own write in C of another
  row, as its schedule states. The model allows the same row, which the port
  forwards.
* Idle fields are undefined (stage records without a valid op, the copy
  after its cycle, a finished engine's evaluation), so that states differ only
  in what matters.

Results
-------

==================  ==========  ===========  ==========  ========
model               states      rules fired  time        result
==================  ==========  ===========  ==========  ========
``halo_protocol``   5,587       20,615       under 1 s   no error
``bank_port``       2,995,104   16,462,880   about 45 s  no error
==================  ==========  ===========  ==========  ========

Times are for four threads. A first version of the pipeline model used a
symmetric row type and one rule with every requester choice as a parameter,
and took 399 s. Splitting the rule by mode and naming the choices as row
picks brought it to 45 s.

Counterexamples
---------------

``run.sh`` rebuilds each counterexample from a variant of the model and
fails unless the variant reports it.

============================  ==========================================  ========================
variant                       what the trace shows                        bench coverage
============================  ==========================================  ========================
pass before own planes sent   B holds back its READY(PLANE) toward -x.    run ``holdready``
                              A receives both planes, starts the pass
                              and then sends filtered data
no forwarding from the copy   a spread ADD two cycles after an ADD to     run ``boundary`` and
                              the same row reads the SRAM in the cycle    every spread
                              the older op writes it, and sees the row
                              before that write
halo READ during a pass       a conv WRITE 1111 and a halo READ to the    the ports' slot assertion
                              same bank are presented in one cycle        in every run
============================  ==========================================  ========================

The third one is a gap in the busy vector (R17 in :doc:`design_review`).
A west WRITE is published only for its C stage, so a halo READ, which checks
only the bit about T+2, can be presented in the same cycle as the WRITE. It
cannot happen today, because the halo reads nothing while a pass runs. Every
plane of an axis is read before the pass of that axis starts, and the final
shell is read during the gather, which only reads. The model keeps halo
READs out of the conv mode for this reason. If a later change lets the halo
read during a pass, every halo op must also check the bit about T+4.
