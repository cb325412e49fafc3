Release 1.0
===========

Release 1.0 of ``mmcs`` is the routed block of run ``release``, signed off
by ``signoff run`` in both modes with the verdict SIGNOFF PASS. Commit
01e9a1c (tag ``v1.0``) holds this record.

How the run was made
--------------------

* A clean clone of commit 2e242f0 into an empty build folder ran ``make
  signoff`` (stage threads as pinned in the ``Makefile``). It built
  synthesis through global route; the detailed route was ended after 30
  minutes, when a trial rule check beside it ran out of memory and the
  kernel ended both.
* The checkout was moved to commit ef9acb9, which adds the ECO route's rule
  check and changes no input of synthesis through detailed route, and
  ``make signoff`` ran again in the same folder. Every stage key up to the
  global route matched, so only the detailed route and the stages after it
  ran: detailed route 64.7 minutes at 10 threads, ECO repair 4 minutes and
  ECO route 49 minutes at 4 threads, final stage and GDS 2 minutes.
* When that make reached the sign-off, it was stopped, the checkout moved
  to commit 6414d67 (the empty ``signoff/pending``, project check scripts
  sharing their result procedures, documents; no stage input changed), and
  ``make signoff SIGNOFF_ARGS=--record`` ran. Every stage was found up to
  date by content, and it ran ``signoff run`` with the project's checks
  beside it: 13.5 minutes at 8 jobs. ``runs/release-signoff.log`` is the
  command's log, ``runs/signoff.csv`` its record.
* ``make handoff handoff-check`` then ran on the same build folder and
  commit (section Hand-off views).

Every database from the floorplan to the detailed route equals flow8's
byte for byte (SHA-256 of the ``.odb`` files), and the router's iterations
repeated flow8's counts: 20,924 / 3,035 / 2,126 / 70 / 1 / 1 / 0.

ECO
---

``reports/13_eco.rpt`` of the run:

============================= ======= ========= =======
Slack, ps (flow's extraction) Before  Repaired  After
============================= ======= ========= =======
setup, SS (func)              +7.9    +7.9      +7.9
hold, SS (func)               -28.4   +10.7     +10.2
hold, FF (func)               -18.6   +8.0      +6.5
max slew violations           2       0         0
============================= ======= ========= =======

Repair added 168 ``BUFx2`` for hold and two ``BUFx6f`` for slew, resized
nothing and lost no cell; SLVT stayed at 98 cells. The route took four
rounds:

===== ===== ====================== ====================================
Round Nets  Router's own report     Rule check after the round
===== ===== ====================== ====================================
1     343   3 new violations       28 violations, 44 nets freed
2     44    0                      5 violations, 10 nets freed
3     10    0                      1 violation, 2 nets freed
4     2     0                      0
===== ===== ====================== ====================================

Four rounds is the stage's limit (``ECO_ROUTE_ROUNDS``): the route met it
with none to spare.

Verdict
-------

``SIGNOFF PASS mmcs: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The record check is not applicable because
``--record`` wrote ``runs/signoff.csv`` in that run.

=========================== ============================================
Check                       Release
=========================== ============================================
routing                     0 violations, 0 shorts, 0 of 84,228 nets open
drc                         0 (42,002 markers in rules that stock blocks
                            break too, in the 52 windows the deck drew)
lvs                         0 shorts, 0 of 84,230 nets open, every port
                            labelled, no GDS shape missing
setup, SS, func             +7.9 ps
hold, SS / TT / FF          +17.6 / +12.7 / +7.4 ps (both modes)
output hold, FF             +35.8 ps
clock slew, TT              53.0 ps (limit 60)
port-register skew, SS      30.8 ps (limit 50), ``u_arm/bus_arm[1]``
data slew, SS               0 pins over 0.32 ns, worst 0.3194 ns
IR drop VDD / VSS           1.09% / 2.60% (limit 3%)
power, TT, workload         45.57 mW (171.6 nJ over 3,766 ns)
cells placed                84,298 (76,331 synthesized)
wire length                 430,484 um, 844,850 vias
rtl, equiv, gatesim         6 of 6, 6 of 6, 22 of 22
bench, coverage, mutants    15 of 15; 100% lines, 99.4% branches;
                            93.3% and 95%
=========================== ============================================

The worst path of each group at each corner and mode is in
``runs/release-timing.txt`` (``scripts/timing_excerpt.py`` on the run's
timing reports). The worst hold at FF ends at the SRAM of lane 5
(``write_data[58]`` to ``wd_in[58]``), 7.4 ps; the worst at SS, 17.6 ps,
at a scan input.

The DRC deck ran on 52 of the die's 260 windows, as the command draws
them; the other windows were not checked. The kit has no LVS deck: the
command traced the GDS's metal and vias to the cells' pins, and no device
was extracted. The SRAMs are black boxes taken as their LEF pins.

Project checks
--------------

The same ``make signoff`` ran the project's checks, each with its failing
case, and all passed:

==================== ===================================================
Check                Release
==================== ===================================================
check-floorplan      75 items, valve-interface pin order included
check-layout         broadcast fanout 16 at most (0 of 828 flops over),
                     SLVT 0.12% (98 of 84,298 cells), core utilization
                     62.61%
scan-shift           17 chains (16 x 595 or 581 flops, 1 x 53), each
                     inverting, 659 shift cycles
gate-latency         22 cycles on the final netlist (limit 23)
xstate               reset check on the RTL
==================== ===================================================

Hand-off views
--------------

``make -j3 handoff handoff-check`` (6 minutes) built every view and read
it back: ``HANDOFF CHECK PASS``, 17 of 17 checks. The abstract has the
database's 495 pins on their layers and edges and both supplies on 34 M9
straps each; the netlists link with 84,304 cells (logic) and 212,086
(physical, 127,782 fill, tap and decap cells); each mode's SDC reads without
a warning at each corner; and each timing model times the 425 clocked data
ports within the check's tolerances (model less netlist):

====== ================= ================= ================= =================
Corner Input setup       Input hold        Output setup      Output hold
====== ================= ================= ================= =================
SS     +2.4 to +4.5 ps   -4.6 to -1.8 ps   +0.2 to +0.7 ps   +9.4 to +23.2 ps
TT     +1.6 to +3.3 ps   -2.7 to -1.3 ps   +0.2 to +0.6 ps   +6.3 to +15.2 ps
FF     +1.1 to +2.0 ps   -1.9 to -0.8 ps   +0.2 to +0.6 ps   +4.5 to +11.3 ps
====== ================= ================= ================= =================

``make test-handoff-check`` then failed on each of the three broken views
of ``tests/cases/handoff``, as it must.

Release bars
------------

After the record was written, ``signoff run signoff/mmcs.toml -D run=flow
--release -j 4`` ran on the same build folder and commit (23 minutes,
``runs/release-signoff-bars.log``): ``SIGNOFF PASS mmcs: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with the record check
passing 17 of 17 figures against ``runs/signoff.csv``.

Not run
-------

* The ECO route's rule check covers 20 um windows around the routed nets;
  the rest of the block was judged by the sign-off's routing check only.
* No DRC window beyond the command's draw of 52 was run.
