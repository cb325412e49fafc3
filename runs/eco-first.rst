First timing ECO
================

The ECO stages ran on the routed block of run flow8 (commit 461098d),
whose detailed route ended with no violations. Both stages ran at 4
threads. This first ECO is run flow10; its sign-off, and the change that
it called for, are at the end (run flow11).

Before the ECO
--------------

Extracted with the kit's rules and timed as sign-off times it, the routed
block met setup but missed hold, every worst path ending at a scan input:

============================ ======= ========
Figure                       Before  After
============================ ======= ========
setup, SS (func)             +7.9    +7.8
hold, SS (func)              -28.4   +10.2
hold, FF (func)              -18.6   +6.5
hold at scan inputs, SS      -28.4   +10.2
hold at scan inputs, FF      -18.6   +6.5
setup TNS, SS                0       0
max slew violations          2       0
router violations            0       0
============================ ======= ========

Slack is in ps. The global route stage's own report had given +8.0 ps of
hold on its estimated parasitics, so the worst hold fell by 36 ps between
that estimate and the extracted wires.

Repair
------

``eco_repair`` took 4.5 minutes. It inserted two BUFx6f for the slew misses
and 168 BUFx2 for hold, resized nothing and lost no cell, and the SLVT share
stayed at 98 of 84,254 cells. Legalization moved only the new cells (8.7 um
at most). Repair predicted +10.7 ps and +8.0 ps of hold at SS and FF with
the changed nets estimated from placement; the route took 0.5 and 1.5 ps of
that back, so the flow's 8 ps hold margin served without an ECO margin of
its own.

Route
-----

The first attempt ran ``detailed_route`` on the block with every net's
guides in place and only the changed nets' wires removed. The router then
routed every net again over its own wires::

    Completing 30% with 811609 violations.
    elapsed time = 00:12:22, memory = 31144.21 (MB).

and was stopped. With the guides of the unchanged nets removed, it still
swept the whole die each iteration (39 minutes and 24 GB for the first)
and left 875 violations after it for 40 rerouted nets.

The stage now holds every unchanged net as a special net, with its shapes
copied into special wires and its own wire set aside. The router then sees
343 nets to route among 83,788 held ones. Writing access points back stops
on pins of held nets (DRT-0300, or a crash at the end of the route), so the
pin access of the new cells is stored by the repair stage, and the route
runs with ``-no_pin_access``. The router reads the block once in a session,
so each round is a session of its own:

===== ====== ================================== =======
Round Nets   Violations by iteration            Minutes
===== ====== ================================== =======
1     343    132, 15, 10, 7, 7, then 3 to the   17
             end; 6 nets of the 3 freed
2     6      4, 0                               4
===== ====== ================================== =======

The route of round 1 peaked at 17.8 GB. Every held net got its own wire
back, no net with more than one pin is left without a wire, and the
antenna check found nothing. The final stage then ran on the ECO's
database in 1.3 minutes.

Not checked
-----------

When this section was written, the sign-off command had not run on the
database, so routing, DRC and LVS of the ECO rested on the router's own
count. The path that frees the nets named in a DRT-1231 stop was run with a
stand-in for the router, not met in a real route; it has still not been met
in one.

Sign-off of flow10
------------------

``make signoff`` on flow10 (14 minutes at ``-j 10``) passed timing: the
two rows of ``signoff/pending`` for hold and slew had nothing left under
them. It failed routing, DRC and LVS on wires that the ECO had not routed:

=============================== ====================================
Check                           flow10
=============================== ====================================
routing, M2 minimum area        21,615
routing, M3 minimum area        1,072
routing, corner spacing M2-M6   6,242
routing, end of line, spacing   21 (M3, M4)
drc, V1 enclosure by M2         18,431 (in the 52 windows drawn)
drc, M2 and M3 corner spacing   1,033
drc, M4 spacing, V1 corners     4
lvs, gds/wires                  5 M2 wire ends missing from the GDS
=============================== ====================================

The command's own note named the cause: no wire of the block had a patch,
and ``extract_parasitics`` drops them. Both ECO stages had extracted the
block inside the session that then saved it. The extraction also wrote
the wires of 17,790 nets that the ECO had not changed into new paths, the
same shapes by the database's count, in which an inner point keeps its own
segment's extension; the DEF's readers drop that extension, and that was
where the five M2 ends went missing.

A split of every wire into one path per segment, tried in the final stage,
cleared the five LVS ends but left every routing and DRC count as it was,
and it broke the command's own extraction (nets written to the SPEF
without connections), so it was dropped.

The ECO stages now extract in a session of their own (``flow/extract.tcl``)
that reads the saved database, writes the SPEF and saves nothing. The ECO
route saves its block before it extracts it for the slack report.


flow11: extraction in its own session
-------------------------------------

flow11 is flow10's ECO run again on flow8's routed block with the
extraction in a session of its own (commit 2e242f0), at 4 threads. Repair
and route gave the same figures as flow10 (table above), and the route
again took two rounds (343 nets, then the 6 of three new violations).
``make signoff`` (-j 10, with the release run's stages beside it) passed
every check but three:

=============================== ====================================
Check                           flow11
=============================== ====================================
routing                         24: corner spacing 5 on M2 and 12 on
                                M3, end of line 7 on M4
drc                             2 M3 corner spacing (M3.S.6), at two
                                of the routing check's places
slack                           passes; only the stale pending row
                                for hold fails
electrical                      passes; only the stale pending row
                                for slew fails
lvs                             7 of 7
=============================== ====================================

Setup slack is +7.8 ps at SS, hold +17.6 ps at SS, +12.7 ps at TT and
+7.5 ps at FF, clock slew 53.0 ps, IR drop 2.60%, power 45.57 mW, and
the project's own checks pass.

Every violation left is between a net that the ECO routed and a held one.
The router takes a held net's shapes, which are special wires during the
route, as fixed, and its own report was clean. The ECO route therefore
checks the block again after each round (``flow/eco_rules.tcl``): a session
of its own reads the saved block, where every net is an ordinary routed
net, and runs the router's rule check in 20 um windows around the wires of
the nets that the round routed. Both nets of each violation that names one
of them lose their wires, and the next round routes them with neither
held, up to four rounds; a violation left after the last round fails the
stage. On flow11's database this check found the 24 violations in 47
windows in 9.8 minutes at 4 threads (case ``tests/cases/eco_check``). A
first version checked one window over each net's bounding box; merged,
one of them covered most of the die, and the check took 48 GB and was
ended by the kernel, together with the release run's detailed route that
was running beside it.

In the release run (record *Release 1.0*), on the same repair, the route
took four rounds: the rule check found 28 violations after the first, 5
after the second, 1 after the third and none after the fourth, and
sign-off's routing check found none.
