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

==================  ========================================================
file                contents
==================  ========================================================
``value_table.hex`` 128 lines of 16 hex digits, the 64-bit entries by phase
``deriv_table.hex`` 128 lines of 16 hex digits
``coef.hex``        9 lines of 4 hex digits, ``coef[3*axis + tap]``
``particles.hex``   one line of 16 hex digits per record (``part_data``)
``forces.hex``      one line of 24 hex digits per record (``force_data``)
``meta.hex``        line 0: the record count, line 1: the expected FLAGS
==================  ========================================================

The expected FLAGS hold the four saturation flags that the evaluation sets by
itself. PROTO_ERR and COUNT_ERR come only from what a test injects, and the
test adds them.

The same record list is used for the spread pass and the gather pass.

Testbench runs
--------------

================  ============================================================
run               what it does
================  ============================================================
workload          back-to-back evaluations of 512 particles, prints
                  ``FIGURE eval_cycles N`` and the cycles of every phase
stalls            random stalls on every port, a network that delays and
                  reorders whole messages
holdready         the network holds back one READY, so a pass must wait
empty             a full evaluation, an empty one, a full one
saturation        every unit saturates, with addends of one sign
halo_errors       malformed and miscounted messages, then a clean evaluation
core_reset        core resets in mid-traffic and mid-message, AHB accesses at
                  the reset's entry and exit, then an exact evaluation
fabric_reset      fabric resets in mid-handshake during an evaluation, an
                  access in the first cycle after the reset
edges             1 particle, then stencils at every cube edge and corner,
                  and the broadcast latency
registers         register map, ERROR responses, COUNT_ERR
boundary          particle pairs that would stall a naive start rule
================  ============================================================
