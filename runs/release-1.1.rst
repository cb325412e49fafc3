Release 1.1 runs
================

Release 1.1 is to be the same block as release 1.0 (commit 01e9a1c), with
the function, ports, latency, outline, pin order, bump feed points and
testbench unchanged, and with fewer cells and less power. Two release runs
were started. Neither reached sign-off, so release 1.1 is not signed off and
release 1.0 remains the signed-off block.

How the runs were made
----------------------

Each run is a clean clone of one commit into an empty build folder, running
``make signoff RUN=release SIGNOFF_ARGS=--record NUM_CORES=8`` and then
``make handoff handoff-check RUN=release``, with the stage threads pinned in
the ``Makefile``. Other jobs of the project ran beside them (the ECO of a
rebuild of release 1.0 and a trial of the ECO route, 4 threads each).

Run ``rel11a``, commit 7fb0849
------------------------------

Started at 16:05 (UTC) and stopped by hand 55 minutes later, in its detailed
route. Placement parasitics on its global-route database, timed at TT with
the kit's typical Liberty, read clock-pin slews of up to 124.5 ps at the SRAM
clock pins and 108.4 ps at lane 0's ``order_event``. The same reading of
release 1.0's rebuild gives 75.9 ps at worst, and release 1.0 signed off at
53.0 ps against the limit of 60 ps, so the run would have failed the
``clocks`` check. Its SRAM clock pins had been moved up the tree for lead,
three of them onto one net of the top level 65 um across, and the tree
builder had hung single registers and the clock gate ``u_arm/u_gate_bus``
on upper nets up to 98 um across.

Commit 63d076e buffers each SRAM clock pin beside the pin, drops the move,
and gives a buffer of its own to every clock pin slower than 75 ps at SS.
On the same netlist the clock-tree database then read 67.6 ps at worst at TT
(trial t5, 14 pins buffered).

Run ``rel11b``, commit 63d076e
------------------------------

Started at 17:10:54 and ended with an error in the ECO route at 19:51.

============================ ========= =================================
Stage                        Minutes   Result
============================ ========= =================================
synthesis                    4         75,942 standard cells
floorplan to detailed place  6         die 192.240 x 120.150 um, 51.30%
clock tree                   7         14 clock pins buffered
timing repair                7         76,032 cells, 1,178 hold buffers
global route                 8         overflow 0, 544,455 um, setup
                                       -2.2 ps at SS on its parasitics
detailed route               65        20,307 / 2,829 / 2,132 / 54 / 0
ECO repair                   5         106 cells, 76,459 in all
ECO route                    59        failed after round 4
============================ ========= =================================

The ECO repair on the block's own extraction (``reports/13_eco_repair.rpt``):

=============================== ======= =========
Slack, ps                       Before  Repaired
=============================== ======= =========
setup, SS (func)                +11.4   +11.4
hold, SS (func)                 -0.0    +12.6
hold, FF (func)                 +0.7    +8.0
max slew violations             1       0
=============================== ======= =========

It added 76 ``HB4xp67`` for hold and 30 buffers for slew. Release 1.0's ECO
had added 168 ``BUFx2`` from hold slack of -28.4 ps and -18.6 ps.

The ECO route did not converge:

===== ===== ======== ==================================
Round Nets  Held     Rule check after the round
===== ===== ======== ==================================
1     200   76,875   28 violations, 51 nets freed
2     51    77,024   37 violations, 42 nets freed
3     42    77,033   21 violations, 30 nets freed
4     30    77,045   21 violations, the stage fails
===== ===== ======== ==================================

The stage's error names the first: ``Corner Spacing M3
g_lane[2].u_lane/_06458_ g_lane[2].u_lane/net5192``. Record eco-rules gives
the cause on release 1.0's block: the router does not hold corner spacing
against the line end of a held net on the next track, so freeing the two nets
of a violation moves it to another pair. Release 1.0's ECO happened to close
in its fourth round, this one did not. The hand-off views were not built, and
no sign-off check ran.

Figures reached
---------------

==================================== ================= =================
Figure                               Release 1.0       rel11b
==================================== ================= =================
synthesized standard cells           76,331            75,942
cells after timing repair            83,969 (rebuild)  76,032
cells after the ECO repair           84,298            76,459
hold buffers, repair and ECO         4,745 + 168       1,178 + 80 + 76
global route wire                    583,932 um        544,455 um
==================================== ================= =================

The goal of at most 80,000 placed cells is met on every database of
``rel11b``.

Power
-----

The run left no final database, since make deletes the output of a failed
stage. To measure the power goal, the ECO repair's database of ``rel11b``
(its repaired cells placed, the 196 nets it touched unrouted and estimated)
was taken through the final stage in a scratch folder and given to the
sign-off's power check alone (``signoff run --only power``, 228 s, PASS 4 of
4, ``power_mw=43.626``), then to ``make power-split``:

============== ============= ============= =======
Group          Release 1.0   rel11b        Change
============== ============= ============= =======
clock tree     5.992         5.030         -0.962
registers      5.124         5.000         -0.124
combinational  8.384         7.535         -0.849
SRAM           25.181        25.180        -0.001
leakage        0.887         0.881         -0.006
total          45.569        43.626        -1.943
============== ============= ============= =======

The figure is an estimate on a database that is not the release's. It lies
0.33 mW above the goal of 43.3 mW, so this is the first attempt at that goal
and it missed. The SRAMs take 25.18 mW of it, 9.0 mW from the
specification's 1.5 mW a macro and 16.18 mW from the kit's abstract model.
The block's own part fell from 20.39 to 18.45 mW (-9.5%), and the goal needs
18.12 mW or less.

Runs ``rel11c`` and ``rel11d``, commits 912d80c and 1051dd5
------------------------------------------------------------

Both were stopped by hand, so that the release run would carry the ECO
route's later changes (record eco-rules). Run ``rel11c`` (the SRAM bank
gates of record sram-gate, and the ECO route that frees only the routed
nets and keeps an obstruction on each marker) started at 23:00:56 and was
stopped 28 minutes later at the start of its detailed route, when the
ECO's rule check was given its centred repeat of each marker (commit
1051dd5). Run ``rel11d`` started at 23:36:01 and was stopped 6 minutes
later, in scan stitching, when run ``eco-keep`` showed that keepouts at
the router's own shorts stand where the freed nets must go (commit
0580952). Neither changes a stage before the ECO route, and neither left a
figure that another run does not give.

Run ``rel11e``, commit 0580952
------------------------------

Started at 23:42:46 as one uninterrupted ``make signoff`` of a clean clone,
and ended with an error in the ECO route at 02:39:28, so no sign-off check
ran. The ``make handoff handoff-check`` that followed it began to build the
failed ECO stage again, since the views depend on the final database, and
was stopped by hand a minute later; no hand-off view was built. Times from the stage logs:

============================ ========= =================================
Stage                        Minutes   Result
============================ ========= =================================
synthesis                    4         75,954 standard cells
floorplan to detailed place  6         die 192.240 x 120.150 um
clock tree                   6         bank gates on leaves 0.8 to
                                       14.4 um away, 1 clock pin buffered
timing repair                7         76,680 cells, 1,767 hold buffers
global route                 8         overflow 0, 544,826 um, setup
                                       -8.86 ps at SS on its parasitics
detailed route               63        21,031 / 2,899 / 2,314 / 67 / 7 /
                                       7 / 0
ECO repair                   5         150 cells, 77,078 in all
ECO route                    78        failed in round 6 of 6
============================ ========= =================================

Its stages up to global route repeat the trial of record sram-gate to the
cell. The ECO repair on the block's own extraction:

=============================== ======= =========
Slack, ps                       Before  Repaired
=============================== ======= =========
setup, SS (func)                +4.2    +8.1
hold, SS (func)                 +17.6   +23.3
hold, FF (func)                 +0.2    +8.0
max slew violations             9       0
worst slew                      322.8   304.0
=============================== ======= =========

It added 104 ``HB4xp67`` for hold and 46 buffers for slew and setup. The
ECO route:

===== ===== ======================= ================== ========== ==========
Round Nets  Router's new violations Rule check (found, Nets freed Keepouts
                                    repeated)                     after
===== ===== ======================= ================== ========== ==========
1     282   2                       39, 39             31         37
2     31    7                       12, 11             14         44
3     14    4                       3, 3               5          45
4     5     2                       2, 2               4          45
5     4     3                       1, 1               2          45
6     2     1                       1                  --         --
===== ===== ======================= ================== ========== ==========

The stage's error::

    the ECO route left 1 violations that the routed block did not have (first: Short M2
    net:net6011 obstruction: ...); the rule check found 1 violations at nets routed in the
    last round (first: {Corner Spacing} M2 net:net1365 net:net6010 ...)

Two faults of the route's rule are seen here. First, ``net6010`` has its
line end beside a line end of the held ``net1365`` at (146.98, 115.67) on M2.
The obstruction on that marker gave ``net6010`` an end-of-line violation
against the obstruction in rounds 3 and 5, which drops the obstruction, and
without it the corner-spacing violation came back in rounds 4 and 6: only
``net1365``, which the rule never frees, can move there. Second, the last
round still builds the obstructions, and the router's short of ``net6011``
against one of them counts as a new violation, though the obstruction is
removed before the block is saved. A rule that frees the held net of a pair
that comes back, and a last round that judges only the rule check after
the obstructions are removed, would answer both; neither was written or
run.

Power of the 1.1 netlist
------------------------

As for ``rel11b``, the ECO repair's database of ``rel11e`` (its repaired
cells placed, the 284 nets it touched unrouted and estimated) was taken
through the final stage in a scratch folder and given to the sign-off's
power check alone (``signoff run --only power``, 256 s, PASS 4 of 4,
``power_mw=34.6``), then to ``make power-split``:

============== ============= ============= ============= =======
Group          Release 1.0   rel11b        rel11e        Change
============== ============= ============= ============= =======
clock tree     5.992         5.030         5.014         -0.978
registers      5.124         5.000         5.001         -0.123
combinational  8.384         7.535         7.564         -0.820
SRAM           25.181        25.180        16.139        -9.042
leakage        0.887         0.881         0.882         -0.005
total          45.569        43.626        34.600        -10.969
============== ============= ============= ============= =======

Change is rel11e against release 1.0. The SRAM clock gates took 9.04 mW off
the SRAMs, as the count of enabled edges predicted (record sram-gate); each
lane's SRAM now draws 2.690 mW of which 1.5 mW is the specification's fixed
figure. The estimate is 8.7 mW under the goal of 43.3 mW, on a database that
is not a signed-off release.

Not done: a release run that reaches sign-off, the hand-off views of 1.1,
the sign-off's equivalence, ``rtl``, gate-level simulation, timing, IR and
goals checks on the 1.1 netlist, and every figure that needs them.
