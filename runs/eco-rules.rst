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
