ECO route rules
===============

The timing ECO routes the nets that its repair changed and holds every other
net, copied into special wires, which the router takes as fixed. After each
round a session of its own runs the router's rule check around the routed
wires, and both nets of each violation are routed again in the next round.
In release 1.0 that check found 28, 5, 1 and 0 violations, so the route used
all four of its rounds (``ECO_ROUTE_ROUNDS``). This record finds the cause on
release 1.0's own routed block and gives the route and slew margin that
followed.

Runs
----

Release 1.0 was rebuilt at commit 5a1c64d, which changes no stage input,
in a build folder of its own (run ``release``, rebuilt). Its detailed route
gave the same 20,924 / 3,035 / 2,126 / 70 / 1 / 1 / 0 violations by
iteration as release 1.0, and its ECO repeated the release's repair (170
cells) and route line for line::

    detailed route round 1: 343 nets routed, left 3 new violations, and the rule check 28, 44 nets freed
    detailed route round 2: 44 nets routed, left 0 new violations, and the rule check 5, 10 nets freed
    detailed route round 3: 10 nets routed, left 0 new violations, and the rule check 1, 2 nets freed
    detailed route round 4: 2 nets routed, 84129 held, 0 violations, 0 new (0 after detailed route), 0 in the rule check

Its block after each round, as the rule check read it, was kept for the
analysis below. Run ``eco`` is the ECO of this record on a copy of the same
``13_detail_route.odb`` (SHA-256 ``8bf97dec``), at 4 threads.

Violations of the first round
-----------------------------

Every violation of the first round lies between a net that the round routed
and a held one. Sorted by the held net's shape nearest the marker:

=========================================== ======= ===================
Held shape at the marker                    Markers Rules
=========================================== ======= ===================
a patch of the held wire                    8       EOL spacing and EOL
                                                    keep-out (M4, at 2
                                                    places), corner
                                                    spacing (M2)
a via, next to the new net's via or patch   17      corner spacing (M2,
on the neighbouring track                           M3)
a wire, overlapped by the new net           3       short (M2)
=========================================== ======= ===================

The shorts are the router's own three new violations, which it reported. For
the other 25 its report was clean. Two of them in the check's report::

    violation type: Lef58SpacingEndOfLine
        srcs: net:net138 net:g_lane\[0\].u_lane/_01136_
        bbox = (4.4920, 27.2160) - (4.5250, 27.2400) on Layer M4
    violation type: Corner Spacing
        srcs: net:g_lane\[0\].u_lane/_00582_ net:g_lane\[0\].u_lane/_04574_
        bbox = (21.0060, 31.2890) - (21.0240, 31.2910) on Layer M3

In the first, the held net ``_01136_`` ends in a patch from x = 4.437 to
4.492 um, and the new via of ``net138`` stands 33 nm beyond it. In the
second, the two vias' M3 ends lie on neighbouring tracks, 18 nm apart, and
2 nm apart along the track. Of the 17 corner spacing markers, 14 are at the
patch that the router put on its own new via, and 3 at the via itself.

Cause
-----

``drt::check_drc`` was run on the block of the first round in windows of
1.2 um around six of the markers, three ways:

=================================== ======================================
Nets other than the ECO's           Markers found
=================================== ======================================
ordinary routed nets                at all six places
held as in release 1.0              none
held with their patches             at the three patch places only
=================================== ======================================

On all 28 places, with the patches held, the check found the 8 patch markers
and the 3 shorts, and none of the 17 corner spacing markers at a held via.

There are two causes. First, ``hold_net`` read each wire with the path
iterator, which skips the rectangles that the router adds to a wire. The
routed block holds 148,342 of them on 60,263 of its 83,961 routed nets (M2
105,733, M3 28,209, M4 12,182, M5 1,959, M6 252, M7 7), mostly minimum area
patches at line ends, and none of them was shown to the router. Second, the
router's check does not see corner spacing between a new shape and a line
end of a fixed shape on the next M2 or M3 track when the two ends are within
a few nm of each other along the track. The same pair is flagged once both
nets are ordinary routed nets, and adding the held via's metal as special
rectangles did not change that at the five corner spacing places tried.

The later rounds repeat the second cause. All five violations of round 2
are corner spacing on M2 or M3 between a rerouted net (four times at its
own patch) and a held via. The one violation of round 3 is the pair of
round 1 at (21.006, 31.291), ``_00582_`` and ``_04574_``: ``_04574_`` had
been freed again in round 2, and ``_00582_`` was then held.

Fix
---

``hold_net`` now copies each patch as a special rectangle. The decoder of
the wire gives each patch's layer and the point that it is drawn from, and
the wire's raw data its four offsets (opcode 14). The route prints the
count::

    ECO route: 346 nets to route, 83786 held with 148052 patches

No way was found to show the router the corner spacing at a held line end,
so the rule check after each round stays. Its report is now kept for each
round (``reports/13_eco_check_N.rpt``).

Slew margin
-----------

On the routed block the flow's extraction gives the same worst data slew as
sign-off, 319.4 ps at ``u_arm/_13919_/B`` against the Liberty limit of
320 ps, and repair without a margin left it there. The pins above each
fraction of the limit, before repair:

===================== ===== ===== ===== ===== =====
Slew above, ps        320   312   304   296   288
===================== ===== ===== ===== ===== =====
pins                  2     4     6     48    48
===================== ===== ===== ===== ===== =====

The 42 pins between 296 and 300 ps are the clones of the next-arm slope
register ``arm_s`` and their loads. ``ECO_SLEW_MARGIN`` is 5%, so repair
works to 304 ps: it fixed the two violations, resized one driver and added
one BUFx12 more than release 1.0.

Results
-------

Run ``eco`` held 83,786 nets with 148,052 patches and routed 346, three more
than release 1.0, since the slew margin added a BUFx12 and resized one
driver. Round by round (router's own new violations, then the rule check):

===== ====================== ======================
Round ``release``, rebuilt    ``eco``
===== ====================== ======================
1     343 nets: 3, then 28   346 nets: 10, then 31
2     44 nets: 0, then 5     47 nets: 0, then 6    
3     10 nets: 0, then 1     not finished          
4     2 nets: 0, then 0      not finished          
===== ====================== ======================

The held patches no longer cause violations at two of the three places of
release 1.0 (M4 at (4.492, 27.216) and M2 at (161.501, 72.756)). The router
now sees the patch at the third, and left 7 markers there on M2 between
``_00510_`` and ``_01045_`` that it could not clear with ``_01045_`` held,
beside the same 3 shorts. The rule check found 31:

============================================================ =======
Violations of round 1 of run ``eco``                         Markers
============================================================ =======
corner spacing, M2 and M3, at places of release 1.0          14
corner spacing at the new buffers' nets                      3
corner spacing elsewhere, one at the third patch place (M4)  3
at ``_00510_`` and ``_01045_`` (M2)                          5
end-of-line keep-out at ``net5804`` alone (M3)               3
shorts (M2)                                                  3
============================================================ =======

The first round therefore frees as many nets as before. Round 2 found
corner spacing at three places, two of them the pairs and places of release
1.0's round 2 (``_04574_`` with ``_05588_`` at (20.646, 28.013), ``_04291_``
with ``net773`` at (188.776, 90.774)), and again the three end-of-line
keep-out markers of ``net5804`` at (127.692, 92.621). Those name no second
net, so freeing nets cannot clear them, and the stage is likely to fail
after round 4. The fix does not shorten the route, and the spare round is
not shown.

The repair stage's report (``reports/13_eco_repair.rpt``) of run ``eco``::

    cells: 171 added, 1 resized, 0 moved by legalization, 0 lost
    slack, ps                              before   repaired
    func setup slow                           7.9        7.9
    func hold slow                          -28.4       10.7
    func hold fast                          -18.6        8.0
    max slew violations                         2          0
    worst slew, ps                          364.8      300.3

The repaired figure estimates the new nets from placement.

Release 1.1: freeing the routed net with a keepout
--------------------------------------------------

Release run rel11b failed in its ECO route (record release-1.1), and the
route of this record, with patches held, was run again on a copy of its
ECO-repaired block (run ``eco11``, at 2abffaa). Its rounds found 25, 21, 14
and 12 violations at the nets they routed (200, 46, 28 and 20 nets), and
the stage failed after round 4. Every violation of round 1 names two nets,
21 of them corner spacing on M2 and M3 and 4 the router's own shorts.
``signoff run --only routing`` on the block of that round (a copy taken
while its rule check ran; 664 s) failed with exactly these 25: 10 corner
spacing on M2, 11 on M3 and 4 shorts on M2, so the rule check is right on
them. In later rounds the held net freed with each violation was often a
long net, which met new held line ends along its whole way: ``_0835_``,
freed in round 1, stood in five violations of round 2.

Three other rules were tried on the same block, each with the route and
check of this record otherwise unchanged:

=============== =================================== ==========================
Run             Rule after a round                  Result
=============== =================================== ==========================
``eco-routed``  free only the nets that the round   25, then 24 at the 21
                routed                              nets: the router gave
                                                    them the same wires
``eco-open``    hold nets far from the nets to      stopped at 90% of the
                route, leave the 24,807 near their  first iteration: 28 min,
                guides as ordinary nets with their  25 GB and 2,598
                wires and no guides                 violations, since the
                                                    router routes those nets
                                                    again
``eco-keep``    free only the nets that the round   see below
                routed, and keep an obstruction on
                each marker in every later round
=============== =================================== ==========================

Run ``eco-open`` shows that the router does not keep an ordinary net's
wire when the net has no guides: it routes it again inside each of its
workers, so the neighbours cannot be shown to it as ordinary nets without
routing them all again.

The rule of run ``eco-keep`` is now the ECO route's (commit 60ea333). The
marker of a corner-spacing violation lies in the gap between the routed
net's corner and the held net's line end; an obstruction there, grown by
``ECO_KEEPOUT`` (2 nm), is a fixed shape, to which the router holds metal
spacing, so the routed net, freed alone, cannot put its corner there again.
The router's own violations (shorts) still free both nets, since there the
held net's wire crosses the new net's pin. The obstructions are removed
before the block is saved or checked.

The rule check's windows of 20 um also report markers that name one net
alone, mostly end-of-line keep-out and spacing at its own line ends: 753 of
the 778 markers in the windows of round 1 of ``eco11``. None of them named
a net that the round routed there, and sign-off's routing check did not
report them, but on release 1.0's block ``net5804`` kept three such markers
round after round (above). The same check in a window of 3 um centred on a
marker repeats the 25 markers that sign-off found and not the single-net
ones tried (``drt::check_drc`` in 3 um windows on a block that an earlier rule
check of rel11b's ECO had written: 14 of 104 markers repeated, all corner
spacing). Since commit 1051dd5 each marker at a
routed net is checked again so centred, and only a repeated one counts; the
others are written to ``reports/13_eco_check_N.rpt.unconfirmed``. On the
block of round 1 of ``eco11`` the new check found the 25 markers at the
routed nets and repeated all 25, in 10 windows (about 2 minutes, 2
threads). With rounds that route few nets, the stage allows six rounds
(``ECO_ROUTE_ROUNDS``).

Rounds of run ``eco-keep`` on rel11b's block, with the route of commit
60ea333 (every marker kept as an obstruction, no centred repeat):

===== ===== ============================ =========================
Round Nets  Router's new violations      Rule check at routed nets
===== ===== ============================ =========================
1     200   4 (shorts with held nets)    25, 25 nets freed
2     25    5                            10, 10 nets freed
3     10    2, against obstructions      not run, stopped
===== ===== ============================ =========================

Freeing only the routed nets with obstructions took round 2 from 21 to 10
violations. In round 3 the router reported a short of ``net5423`` and a
spacing violation of ``_0835_`` against the obstructions kept on round 1's
shorts, which it had reported itself: those obstructions stood at the two
nets' pins. Since commit 0580952 a marker that the router's own report also
has frees both nets and keeps no obstruction, and an obstruction that the
router's violations of a round touch is dropped. The run was stopped there;
the release run of 1.1 is the run of the final route on a 1.1 block.

Rounds of run ``eco-keep10`` on release 1.0's ECO-repaired block (the
rebuild's own ``13_eco_repair.odb``, 170 cells, 343 nets to route; its
detailed route has SHA-256 ``8bf97dec``), with the ECO route of commit
0580952, at 4 threads beside the release run of 1.1:

===== ===== ======================= ========================== ==========
Round Nets  Router's new violations Rule check at routed nets  Keepouts
                                    (markers, repeated)        after
===== ===== ======================= ========================== ==========
1     343   10                      26, 25                     17
2     25    0                       3, 3                       20
3     3     0                       1, 1                       21
4     1     0                       0                          --
===== ===== ======================= ========================== ==========

The stage passed in round 4 of 6, with two rounds to spare. Release 1.0's
own ECO had ended in round 4 of 4 (28, 5, 1, 0), so on this block the new
rule takes as many rounds; the spare rounds come from the limit of six,
which the shorter rounds allow. The marker that the centred check did not
repeat is a corner-spacing marker of 18 x 14 nm between
``u_summer.u_tree.rows[156]`` and ``g_lane[4].u_lane/_06445_``, whose
corners stand 22.8 nm apart against the rule's 20 nm. The marker of rounds
2 and 3 is one pair, ``net5806`` with the held ``_04096_`` on M3: the
obstruction of round 2 moved ``net5806`` one track, where it met the same
held net again, and the second obstruction cleared it. The stage's report::

    slack, ps                              before   repaired      after
    func setup slow                           7.9        7.9        7.8
    func hold slow                          -28.4       10.7       10.2
    func hold fast                          -18.6        8.0        6.5
    max slew violations                         2          0          0

``signoff run signoff/mmcs.toml --only routing`` on the stage's database
(``13_eco.odb``; the final stage was not run on it)::

    PASS  routing      6 of 6 items passed, 573 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=4.3048e+05

Pairs that come back
--------------------

Release run rel11e failed in the last of its six ECO rounds (record
release-1.1) on a pair whose held net the rule never freed, and on a short
against an obstruction that is removed before the block is saved. The
route now frees a pair of nets that stands in a violation of an earlier
round again whole, the held net too, without a new keepout, and a router violation against an
obstruction alone no longer counts as new, since the rule check after the
round judges that place with the obstruction gone. Run ``eco-pairs`` is
that route on a copy of rel11e's own ECO-repaired block (the release's
``13_eco_repair.odb``), at 4 threads:

===== ===== ======================= ====================== ==========
Round Nets  Router's new violations Rule check (pairs of   Keepouts
                                    an earlier round)      after
===== ===== ======================= ====================== ==========
1     282   2                       39 (0)                 37
2     31    6                       11 (3)                 42
3     16    0 (7 at obstructions)   3 (2)                  40
4     5     0                       1 (0)                  41
5     1     0                       0                      --
===== ===== ======================= ====================== ==========

The stage passed in round 5 of 6, one round to spare. Its report::

    slack, ps                              before   repaired      after
    func setup slow                           4.2        8.1        6.0
    func hold slow                           17.6       23.3       23.6
    func hold fast                            0.2        8.0        7.5
    max slew violations                         9          0          0
    worst slew, ps                          322.8      304.0      305.6

Not run on it: the final stage, sign-off's routing check and every other
check; nor this route on release 1.0's block. A release run with this
route has not been made.

Not checked
-----------

* The worst slew after the ECO's route, on the route's own extraction, and
  sign-off's figure on the ECO's database. The run was in its third round
  when this record was written, and neither the final stage nor the
  sign-off command ran on it.
* The case ``tests/cases/eco_check`` was not run again on a bad input. Its
  script is unchanged, and the only change to the rule check that it
  sources is the name of the report file. The same check, run by the ECO of
  the rebuilt release on its first round, found the 28 violations above.
* Why the router misses the corner spacing at a fixed line end was found by
  trial on the places above, not in the router's code. A rule that frees a
  net together with the nets of its earlier violations would have removed
  the one violation of round 3 of release 1.0. It was not written or run.
