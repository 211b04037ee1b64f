Hold at TT in the route ECO
===========================

Run capacitance-margin's databases carried again through the route ECO with TT
loaded beside SS and FF (commit b9c9f21), in a clean clone of that commit. The
stages up to the detailed route were copied from capacitance-margin's build and
confirmed up to date by the stage script's content stamps; the route ECO, fill,
extraction, GDS, the leakage ECO and both sign-offs ran again, started by ``make
-k -j 3 signoff SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=12`` at 17:09 (UTC).

Route ECO
---------

::

   wns max -87.76
   worst slack min -0.65
   route_eco: setup pass 1, 425 failing endpoints, 1963 cells one flavour faster
   route_eco: setup pass 2, 9 failing endpoints, 40 cells one flavour faster
   route_eco: hold pass 1, 1 failing endpoints, 1 cells one flavour slower
   route_eco: 2012 flavour swaps applied to the routed database
   worst slack min 0.71

With TT loaded the ECO sees the scan link that sign-off failed (-0.65 ps, the
same figure), and its hold pass slows the launching register
``u_bcast.stage2_q[241]`` from LVT to RVT, which leaves hold at +0.71 ps over the
three corners. The setup passes made the same 2,003 swaps as in
capacitance-margin. The stage took 1,210 s, against 641 s with two corners.

Sign-off
--------

::

   SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/gse.toml -j 8 --record`` from the make passes every check
of ``gse`` with the locked limits, lock and slack among them, and the gse rows of
``runs/signoff.csv`` are recorded from it. The row ``gse:slack`` was removed from
``signoff/pending``. The sign-off of ``gse-leak`` on this run's ECO database had
not ended when this record was written, and the release runs were not started.
