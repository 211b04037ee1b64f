Release notes
=============

Release 1.1
-----------

Release 1.1 is tag ``v1.1`` on commit 2558296. Its databases come from run
release-1.1 (``runs/release-1.1.rst``): ``make -k -j 3 signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` in a clean clone of commit
65ecaf7 on a new machine, every stage built afresh. The tagged commit adds to
65ecaf7 only the recorded figures and the documents, so its stage inputs are
the same.

It contains the RTL frozen at commit f49b2ce with one later fix, the reference
model, the benches, the flow (``flow/``) that builds the block to GDS, the
leakage ECO (``eco/``), the hand-off views target (``make views``) and the
integration notes (``doc/integration.rst``).

Sign-off:

* ``gse``, recorded run from the make: SIGNOFF PASS, 29 checks passed.
* ``gse-leak``, recorded run from the make: SIGNOFF PASS, 30 checks passed (frozen among them).
* ``gse`` with ``--release``: run in the same clone after the recorded figures were committed (commit
  1313b5b): SIGNOFF PASS, 30 checks passed (record and lock among them).
* ``gse-leak`` with ``--release``: run in the same clone at commit ae8f9dd: SIGNOFF PASS, 31 checks passed
  (record, lock and frozen among them).

What is closed: setup at SS (+6.9 ps, estimate) and hold at SS, TT and FF
(+0.8 ps at worst, estimate) in both modes, electrical (no pin over its slew or
capacitance limit), clock slew (34.7 ps at TT) and port-register skew (23.2 ps
at SS), static IR drop (2.30% and 2.12%), the kit's deck on the windows that
sign-off samples, LVS by tracing, the router's check, the function, bench,
gate-level, coverage and mutant checks, the project's own scripts (scan shift,
four-state check, floorplan check, clock report, Vt mix), the leakage ECO's
targets (RVT 94.6%, leakage 117.43 to 45.99 uW at TT and 990.55 to 416.70 uW at
SS) and the views' read-backs. The setup and hold figures are estimates,
because the SRAMs have only a typical Liberty view (0.7 V, 25 C). The flow reads
it at every corner and widens the SRAMs' derate to 0.90 early and 1.10 late.

What is open:

* The planned size: the requirements estimated about 52,000 cells, and the
  design has 136,733 (``signoff/pending``).
* The items of *Integration notes*, section *What is open*.

Release 1.0
-----------

Release 1.0 is tag ``v1.0`` on commit 0c268a4. Its databases come from run
lone-sink-route (``runs/lone-sink-route.rst``): ``make -k signoff`` in a clean
clone of commit 9e41613, whose stage inputs equal 0c268a4's (that commit only
removes two pending rows, and was pulled into the clone before sign-off). The
stages to setup repair were taken over from run route-balance's build by the
stage script's content stamps.

What it contains: the RTL frozen at commit f49b2ce with one later fix, the
reference model, the benches, the flow (``flow/``) that builds the block to GDS,
the leakage ECO (``eco/``), the hand-off views target (``make views``) and the
integration notes (``doc/integration.rst``).

Sign-off:

* ``gse``, recorded run: SIGNOFF FAIL, 27 checks passed, electrical failed.
* ``gse``, ``--release`` run in the same clone (checkout of commit a2454c1, which
  adds the recorded figures, the pending rows and a flow change that this build
  did not use): SIGNOFF FAIL, 29 checks passed (lock and record among them),
  electrical failed.
* ``gse-leak``, recorded run: SIGNOFF FAIL, 29 checks passed (frozen among them),
  electrical failed.
* ``gse-leak`` with ``--release``: not run, for lack of time in the session.

What is closed:

Setup at SS (+5.5 ps, estimate) and hold at FF (+1.6 ps, estimate) in both
modes at every corner, clock slew (34.5 ps at TT) and port-register skew (29.3
ps), static IR drop (2.25% and 2.11%), DRC of the kit's deck, LVS by tracing,
the router's check, the function, bench, coverage and mutant checks, the
project's own scripts (scan shift, four-state check, floorplan check, clock
report, Vt mix), the leakage ECO's targets (RVT 94.5%, leakage 118.97 to 47.21
uW at TT and 998.79 to 423.91 uW at SS) and the views' read-backs.

What is open:

* One pin over its capacitance limit: ``_169158_/Y`` (AOI21x1), 24.06 fF at FF
  and 23.18 fF at SS against 23.04 fF, on both databases. Its net reaches two
  loads 67 um from the driver; it met the limit on the trial route before
  routing. Commit f8a9723 repairs capacitance 20% under the limit in the hold
  stage; no full pass has run it.
* The planned size: the requirements estimated about 52,000 cells, the design
  has 135,564 (``signoff/pending``).
* The items of *Integration notes*, section *What is open*.
