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
followed by ``make handoff handoff-check``. Its stages up to global route
repeat the trial of record sram-gate to the cell (75,954 synthesized cells,
1,767 hold buffers, 76,680 cells after repair, 544,826 um of global route,
setup -8.86 ps at global route). Its detailed route ended at 01:20 with
21,031 / 2,899 / 2,314 / 67 / 7 / 7 / 0 violations. The ECO repair added
150 cells (77,078 in all), took setup at SS from +4.2 to +8.1 ps and hold at
FF from +0.2 to +8.0 ps, and cleared 9 slew violations (worst 322.8 ps, then
304.0 ps). The first round of the ECO route routed 282 nets; the router
left 2 new violations and the rule check 39 (all 39 repeated in the
centred window), so 31 nets were freed with 37 obstructions. The run was
still going when this was written.
