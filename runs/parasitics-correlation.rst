Parasitics correlation
======================

On the routed database of run third-full-pass, setup at SS read -259.9 ps with
extracted parasitics, against -87.9 ps with placement parasitics after hold
repair and -218.8 ps after global route. Every repair before routing therefore
worked on numbers about 170 ps too good. We compared the three estimates on that
run's databases, found where the estimated wires differ from the routed ones, and
set the wire R and C that the flow uses until extraction from what the router
built (commits 811f52f and 49f9b0e). The flow itself was not run again.

How the estimates were compared
-------------------------------

Each estimate was made in one OpenROAD session on 4 threads, with the flow's
``flow/load.tcl`` and ``load_constraints``, SS loaded alone and the clocks
propagated:

* placement: ``6_final.odb`` and ``estimate_parasitics -placement``, which reads
  -78.5 ps there (the flow's -87.9 ps was read on ``4_hold.odb`` with both corners
  loaded);
* global route: ``5_1_grt.odb`` and ``estimate_parasitics -global_routing`` on the
  routes stored in it, which gives the flow's -218.8 ps again. It holds the same
  netlist and placement as ``6_final.odb``, and a new ``global_route`` on
  ``6_final.odb`` with the adjustments of ``flow/grt.tcl`` read within 0.3 ps of
  it (-218.5 ps, and -212.7 ps against -212.8 with the new values);
* extraction: ``6_final.odb`` and ``read_spef 6_final.spef``, which gives the
  flow's -259.9 ps again.

The endpoints are the 200 worst under extraction. For each estimate we took the
worst path into each of them (its slack, its data arrival from the launch edge,
and the capture clock's arrival), and the clock arrival at all 17,771 register
clock pins. Lengths and vias of every net came from ``6_final.def``, and its
resistance and capacitance from ``6_final.spef``. A least-squares fit of each
net's summed resistance and its total capacitance against its routed length on
each layer (and its vias, for the resistance) gave the values per um below. The
scripts that parsed and fitted them were run beside the repository and are not
part of it.

What the router built
---------------------

The router's summary of the run::

   Total wire length = 1103454 um.
   Total wire length on LAYER M2 = 183027 um.
   Total wire length on LAYER M3 = 377508 um.
   Up-via summary (total 1445833):
        M1     409216
        M2     791418
        M3     167132

Signal nets carry 1.06 m of that wire and clock nets 45 mm. There are 1.30 vias
to every um of signal wire: 4.1 on nets shorter than 5 um, 0.6 to 0.8 on nets
longer than 20 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (um)
     - Clock wire (um)
     - Extracted R (ohm/um)
     - Platform R (ohm/um)
     - Extracted C (fF/um)
     - Platform C (fF/um)
   * - M2
     - 172,889 (16%)
     - 10,139 (23%)
     - 29.7
     - 46.2
     - 0.181
     - 0.185
   * - M3
     - 362,355 (34%)
     - 15,153 (34%)
     - 31.3
     - 36.3
     - 0.159
     - 0.154
   * - M4
     - 146,130 (14%)
     - 7,621 (17%)
     - 18.0
     - 20.3
     - 0.195
     - 0.189
   * - M5
     - 178,494 (17%)
     - 9,402 (21%)
     - 19.0
     - 19.3
     - 0.171
     - 0.172
   * - M6
     - 122,916 (12%)
     - 2,140 (5%)
     - 11.9
     - 11.9
     - 0.198
     - 0.176
   * - M7
     - 76,031 (7%)
     - 185 (0.4%)
     - 12.5
     - 12.5
     - 0.212
     - 0.147

The extracted wire resistance of each layer is, within 0.1%, the value that the
platform's OpenRCX rules give a minimum-width wire. The vias come out at 17.5 to
17.8 ohm (V1 to V3), 12.2 ohm (V4 and V5) and 8.6 ohm (V6), close to the
platform's 17.2, 11.8 and 8.2. Half of the series resistance of the signal wire
lies in its vias: 46.0 ohm per um of routed signal wire in all, where the
placement estimate takes 32.3.
The capacitance, coupling included (59% of it), averages 0.180 fF/um on signal
wire against the estimate's 0.173, and 0.164 fF/um on clock wire.

Cause
-----

The placement estimate has no vias and uses Steiner lengths. On the worst
paths it was short on both counts. The worst path, from
``g_bank[3].u_port.c_high[43]`` to ``u_halo.u_tx.slot_data[251]``, extracted::

     Cap    Slew   Delay    Time   Description
   36.33  407.13  186.14  691.84 ^ g_bank[3].u_port.c_high[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   13.92  322.94  150.43 1197.72 ^ _123418_/Y (AOI221x1_ASAP7_75t_R)
                         1583.41   data arrival time

and with placement parasitics and the platform's wire RC::

   22.48  248.75  140.37  642.57 ^ g_bank[3].u_port.c_high[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    5.68  139.37   73.38 1008.58 ^ _123418_/Y (AOI221x1_ASAP7_75t_R)
                         1340.33   data arrival time

The net of ``_123418_/Y`` was routed over 73.9 um on all six layers with 44 vias,
for a Steiner length of 26.7 um. On another of the worst paths, ``net5212`` (58
loads) runs 298 um, mostly on M2 and M3, with 432 vias that add 7.6 kohm to its
8.7 kohm of wire. Its wire delay to ``load_slew5214/A`` is 268 ps extracted, 100
ps with placement parasitics and 236 ps after global route. Over the nets of the
200 worst paths, the routed wire is 7% longer than the Steiner estimate.

Global route came within 1% of the extracted data arrival on these paths, but
its clock arrived 40 ps late at the registers (8.4% of the insertion delay). It
overestimates the capacitance of short nets, at the grain of its routing cells:
nets under 5 um by 57%, clock leaf nets by 23%, clock trunks by 17% and the
trunks with double spacing by 45%. Its signal nets longer than 5 um are within
6% of extraction.

Fix
---

``flow/config.tcl`` now gives the wire RC in kohm and fF per um, and
``load_constraints`` sets it after the platform's ``setRC.tcl``, which still
provides M1 and the vias:

* Each layer from M2 to M7 takes its extracted capacitance. Its resistance is the
  rules' wire resistance plus the vias that the detailed router placed beyond
  the global route's, split between the two layers each one joins: 123,000 more
  on V2 and 96,000 more on V3, counted against the global route's guides. That
  gives 35.5 ohm/um on M2, 36.3 on M3, 23.6 on M4 and 19.2 on M5. The global-route
  estimate counts its own vias, so it needs only those extra ones.
* Signal wires estimated at placement take, for each direction, the series
  resistance per um of routed signal wire with all its vias, and the mean
  capacitance of its layers by length. Horizontal wire (M2, M4 and M6, 42% of the
  length) holds most of the vias, since the pin-access vias land on M2:
  54.6 ohm/um and 0.190 fF/um. Vertical wire (M3, M5 and M7): 38.8 ohm/um and
  0.169 fF/um.
* Clock wires stay on M5, now 19.2 ohm/um and 0.171 fF/um. The trunks run on M4
  and M5 (over 80% of their length), and the clock arrivals with this value are
  within 4% of the extracted insertion delay, the closest of those tried.

Result
------

Slack in ps at SS on the same database, the mean over the worst 50 and 200
endpoints under extraction, with the difference from extraction. Arrival is the
mean difference in data arrival over the 200 paths, with the largest in
brackets, and clock is the mean difference in clock arrival over every register.

.. list-table::
   :header-rows: 1

   * - Estimate
     - WNS
     - Worst 50
     - Worst 200
     - Arrival
     - Clock
   * - extraction
     - -259.9
     - -233.5
     - -184.7
     - reference
     - reference
   * - placement, platform RC
     - -78.5
     - 9.4 (+242.8)
     - 24.9 (+209.6)
     - -12.2% (17.2%)
     - +17.7 ps (3.8%)
   * - placement, new RC
     - -164.7
     - -85.5 (+148.0)
     - -75.4 (+109.4)
     - -5.6% (11.4%)
     - +19.1 ps (4.0%)
   * - global route, platform RC
     - -218.8
     - -174.3 (+59.1)
     - -137.4 (+47.4)
     - -0.3% (4.3%)
     - +39.6 ps (8.4%)
   * - global route, new RC
     - -212.8
     - -181.1 (+52.4)
     - -132.9 (+51.8)
     - -0.1% (3.3%)
     - +46.1 ps (9.7%)

Setup TNS with SS alone reads -153.6 ns extracted, -0.85 ns (now -60.4 ns) with
placement parasitics and -67.1 ns (now -81.5 ns) after global route.

Global route now agrees with extraction within 5% on the data arrival of every
one of the 200 paths, but its clock arrives 9.7% late. Placement has come from
12% to 6% short on average, and its worst 50 paths are still 7.9% short. The
slack under both estimates stays 50 to 150 ps too good. Two probes beside the
chosen values:

* The block's mean signal RC without the split by direction (46.0 ohm/um and
  0.180 fF/um, commit 811f52f) left placement 6.6% short on average.
* A signal RC of 55 ohm/um and 0.188 fF/um brings placement within 2.1% on
  average (4.4% on the worst 50, 8.7% at most), but both lie above any measured
  average, even on the nets of the worst paths themselves (37 ohm/um and
  0.184 fF/um, because they use M6 for 39% of their length). We did not take
  it, since it would act as a margin.

Hold at FF was read the same way on ``6_final.odb``, with FF loaded alone. The
new values show misses of the extracted size, which the platform's values hid:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ns)
   * - extraction
     - -29.1
     - -2.38
   * - placement, platform RC
     - 4.0
     - 0.00
   * - placement, new RC
     - -30.5
     - -2.84

The worst endpoints differ, though: the bank ports' scan inputs under
extraction, the broadcast stages' inputs and the coefficient scan inputs with
the new values. Hold was not compared path by path.

Electrical repair
-----------------

To see what the new values cost repair, ``flow/resize.tcl`` was run alone on run
third-full-pass's ``3_place.odb`` (4 threads, both corners, 15.8 minutes)::

   [INFO RSZ-0034] Found 2146 slew violations.
   [INFO RSZ-0038] Inserted 5978 buffers in 2146 nets.
   setup_SS wns -1053.6 tns -684377.5
   Design area 29832 um^2 55% utilization.

Run third-full-pass's own electrical repair found 1,999 slew violations and
inserted 5,430 buffers, for 29,726 um2 and a WNS of -823.5 ps. The 548 further
buffers add 106 um2 (0.4%), and setup repair now starts from -1,053.6 ps,
because it sees the resistance of the routed wire.

Open points
-----------

* The flow was not run past electrical repair with the new values. Their effect
  on setup and hold repair, area and run time is unknown until the next pass.
  Hold repair will meet more misses than before.
* The input budgets come from the mean clock arrival when the constraints are
  read, which the flow does before any parasitics are estimated. Each estimate
  here was read in that order too. No port path is among the 200 worst setup
  paths, but the broadcast inputs lead the hold list above.
* What placement still misses lies in how the route spreads its R and C over
  long nets with many loads (daisy chains and detours through the middle band),
  which no value per um can carry. It was not broken down further.
* The global route's late clock comes from its estimate of short wires, and no
  layer value corrects it without moving the signal nets.
* The global route's vias were counted from overlapping guides on adjacent
  layers (1.26 million in all, where the router reported 1.18 million), so the
  extra vias per layer are approximate.
* Setup was compared path by path at SS alone, and hold at FF only in totals.
  The kit has one set of extraction rules, so FF uses the same wire RC.
* The reference is an unfinished route (three iterations, 12,556 violations).
  Its detours and vias may shrink once a route converges, and these figures
  should then be measured again.
* The clock leaf nets are routed 79% on M2 and M3, although the global route is
  given M4 to M7 for clocks. Only the trunks keep to those layers.
