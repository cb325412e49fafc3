Runs
====

Every run is of the full-size block (``LANES = 6``) at a 1.0 ns ``clk``.
Slack is that of mode ``func``, setup (WNS and TNS) at the SS corner and
hold at FF, with 30 ps setup uncertainty and 5% derates. It is taken from
the flow's own report at the stage reached, on that stage's placement or
global-route parasitics, unless a note names another source. The runs up
to flow, fourth have ideal clocks, and the later ones a propagated clock
tree.

DRC gives the violations of the sign-off's routing check and the markers of
its drc check (routing / drc) where the routed run was signed off, and
otherwise the router's violations after the iteration that the note names.
Area is the standard-cell area plus that of the six SRAMs, in um2. Hold
buffers are those of the repair stage's own report unless a note says
otherwise. A dash means that the run gives no figure, mostly because it did
not reach the stage that gives it.

============== =================== ========== ======== ======== ======== ==================== =================== ========== ===========
Run            Stage reached       WNS ps     TNS ps   Hold ps  Overflow DRC                  Area um2            Hold buf.  Cells
============== =================== ========== ======== ======== ======== ==================== =================== ========== ===========
synth-keep0    synthesis           148 (1)    0 (1)    --       --       --                   14,534 (2)          --         97,330 (2)
synth-keep5000 synthesis           -40 (1,3)  -590 (1) --       --       --                   11,552 (2)          --         74,240 (2)
place-keep0    global placement    --         --       --       --       --                   14,637 (2)          --         --
flow, second   detail placement    -459.0     -151,400 --       --       --                   10,400 + 2,167 (4)  --         73,424 (4)
flow, third    detail placement    -242.1     -51,172  --       --       --                   10,610 + 2,167 (4)  --         77,249 (4)
flow, fourth   detail placement    -12.3      -15.5    --       --       --                   10,612 + 2,167 (4)  --         77,252 (4)
flow, fifth    global route (5)    +5.1 (6)   0 (6)    -9.3 (6) stopped  --                   --                  14,894 (7) 94,184
flow2          global route        -11.4      -23.7    +7.6     0        --                   --                  7,633      86,847 (8)
flow3          GDS (9)             -13.7      -18.2    +6.3     0        4,313 / 250 (10)     11,946 + 2,167 (10) 8,971      88,201 (8)
flow4          global route (11)   0.0        0        +8.0     0        30,222 (12)          --                  4,701      83,934 (8)
flow5          route, iter. 0 (13) 0.0        0        +8.0     0        30,222 (12)          --                  4,701      83,934 (8)
flow6          global route (14)   -22.7      -25.3    +8.0     0        --                   --                  4,701      83,978 (8)
flow7          route, iter. 0 (15) 0.0        0        +8.0     0        20,504 (12)          --                  4,746      83,970 (8)
flow8          GDS (16)            +7.9       0        -20.9    0        0 / 0 (10)           11,576 + 2,167 (10) 4,745      84,128 (7)
flow9          global route (17)   -5.3       -6.1     +7.8     0        --                   --                  4,535      83,872 (8)
flow10         GDS (18)            +7.8       0        +7.5     0        28,950 / 19,468 (18) --                  4,745+168  84,298 (7)
flow11         GDS (19)            +7.8       0        +7.5     0        24 / 2 (10)          --                  4,745+168  84,298 (7)
release        GDS (20)            +7.9       0        +7.4     0        0 / 0 (10)           11,589 + 2,167 (10) 4,745+168  84,298 (7)
base           floorplan           237.7 (21) 0 (21)   --       --       --                   11,827 (2)          --         76,337 (2)
pol            floorplan           216.6 (21) 0 (21)   --       --       --                   11,595 (2)          --         72,496 (2)
rel10          final (22)          --         --       --       0        --                   --                  4,745+168  83,969 (23)
t1             repair (24)         +5.0       0        +8.0     --       --                   --                  4,421      80,625 (23)
t2             repair (24)         -3.0       -3.0     +8.0     --       --                   --                  1,216      76,713 (23)
t3             global route (24)   +1.0       0        +8.0     0        --                   --                  1,173+47   76,697 (23)
rel11a         route (25)          -2.6       -5.8     +8.0     0        --                   --                  1,451+120  76,267 (23)
rel11b         ECO route (26)      +11.4      0        +8.0     0        21 (26)              --                  1,178+156  76,459 (26)
trial          global route (27)   -8.9       -72.2    +8.0     0        --                   --                  1,767+65   76,680 (23)
eco11          ECO route (28)      --         --       --       --       12 (28)              --                  --         --
eco-routed     ECO route (29)      --         --       --       --       24 (29)              --                  --         --
eco-open       ECO route (30)      --         --       --       --       2,598 (30)           --                  --         --
eco-keep       ECO route (31)      --         --       --       --       10 (31)              --                  --         --
eco-keep10     ECO route (32)      +7.8       0        +6.5     --       0 (32)               --                  4,745+168  84,298 (32)
rel11e         ECO route (33)      +8.1       0        +8.0     0        1 (33)               --                  1,936      77,078 (33)
eco-pairs      ECO route (34)      +6.0       0        +7.5     --       0 (34)               --                  --         77,078 (34)
rel22          GDS (35)            +9.8       0        +2.4     0        0 / 0 (10)           11,301 + 2,167 (10) 1,916+61   78,867 (35)
rel24          GDS (36)            +5.4       0        +7.9     0        0 / 0 (10)           11,286 + 2,167 (10) 1,820+83   78,500 (36)
============== =================== ========== ======== ======== ======== ==================== =================== ========== ===========

(1) Synthesized netlist, no wires, no scan flops. (2) From the synthesis
report. The areas include the six SRAMs, which that report gives as 2,064
um2. (3) The worst path is from ``test_mode``, held at 0 in sign-off's mode
``func``; the worst path between registers had 15.8 ps. (4) At detailed
placement, before any timing repair. The cell area is the stage's report,
and 2,167 um2 is the six SRAMs as placed, the same macros in every later
run.
(5) Stopped in global routing's overflow iterations. (6) After repair,
placement parasitics. (7) Counted in the database. (8) After repair at
placement. Repair on global-route parasitics added 958 hold buffers (flow2),
730 (flow3) and 197 (flow4).
(9) Slack from the global route. A detailed route with all 64 iterations
allowed was stopped with 1,309 violations after iteration 8; the route that
reached GDS stopped after iteration 3 with 4,390. On that GDS, sign-off's
extracted timing gives setup -35.3 ps and hold -16.3 ps at SS. (10) From
the run's sign-off: the violations of the routing check, the markers of the
drc check in the 52 of the die's 260 windows that its deck drew (rules that
stock blocks break too are not counted), and the standard-cell area of the
placement check, without fill, decap and taps.
(11) Scan chains cut again by clock leaf after the tree, and more of M2 and
M3 held back in global routing. Its detailed route was running when this
table was written. (12) After the router's first iteration (iteration 0).
(13) flow4 rebuilt on a new machine, to the cell; the router's first
iteration only, for the violation map. Its scan re-cut changed the function
(record routability). (14) The power grid of the record ir-grid alone. (15)
SRAMs in their lane groups and one site of padding at legalization, on
flow6's grid; the scan re-cut still changed the function. (16) Slack from
sign-off on the routed, extracted database, as in every later run: setup at
SS in mode func, hold the worst of SS, TT and FF. The router left no
violation. (17) flow8 with ``AO221x1`` barred from synthesis and repair; its
first routing iteration was stopped at 20%.
(18) flow8's routed block through the first timing ECO (168 hold and 2
slew buffers; record eco-first). Its sign-off failed routing, DRC and LVS:
the ECO had extracted the block in the session that saved it, which drops
the router's patch wires. The DRC figures are the sums of the sign-off's
counts by rule in that record. (19) The same ECO with extraction in a
session of its own. The violations left lie between ECO-routed and held
nets. (20) Release 1.0 (commit 01e9a1c, tag ``v1.0``), SIGNOFF PASS:
flow8's stages rebuilt to the byte from a clean checkout, and the ECO route
with a rule check after each round (record release-1.0). (21) Floorplan
database of release 1.0's synthesis (``base``) and of the same with flop
polarity chosen in synthesis (``pol``), no wires, SS, ideal clocks; record
flop-polarity. (22) Release 1.0 rebuilt from a clean checkout of 5a1c64d
through the ECO and the final stage, no GDS; its router and ECO rounds
repeated release 1.0's (records clock-hold, power-split). (23) Cells after
timing repair, counted by the repair stage. (24) Trials of release 1.0's
netlist with the changes of record clock-hold; slack is the stage's own
report on its parasitics. (25) First release run of 1.1 (commit 7fb0849),
stopped in detailed route for its clock-pin slew; slack from global route.
(26) Second release run of 1.1 (commit 63d076e): slack from the ECO repair
on extracted parasitics, cells after it, and the ECO route's rule check
after its fourth and last round, where the stage failed (record
release-1.1). (27) The netlist with the SRAM bank gates through global route,
flow of commit a8af2d9 (record sram-gate). (28) The ECO route of 2abffaa,
which frees both nets of each violation, on a copy of rel11b's
ECO-repaired block: rule check after round 4 of 4 (25, 21, 14, 12; record
eco-rules). (29) The same, freeing only the routed nets: rule check after
round 2, where it was stopped (25, 24). (30) The same with the 24,807 nets
near the nets to route left ordinary without guides: router violations at
90% of its first iteration, where it was stopped. (31) The ECO route of
commit 60ea333 (freeing the routed nets, with obstructions) on the same
block: rule check after round 2; stopped in round 3. (32) The ECO route of
commit 0580952 on release 1.0's ECO-repaired block: slack on the stage's
own extraction after the route, rule check after round 4 of 6, where the
stage passed, and the cells of release 1.0 (record eco-rules). (33) Fifth
release run of 1.1 (commit 0580952): slack from the ECO repair on extracted
parasitics, cells after it, and the rule check after round 6 of 6, where
the stage failed; hold buffers of repair (1,767), global route (65) and the
ECO (104) (record release-1.1). (34) The ECO route that also frees the held net of a
pair that comes back, on a copy of rel11e's ECO-repaired block: slack on
the stage's own extraction after the route, rule check after round 5 of 6,
where the stage passed; no sign-off check (record eco-rules). (35) The
repaired RTL of the short-step faults (commit 52f30ce), one ``make`` of a
clean clone to the ECO repair, the ECO route again with twelve rounds
(passed in round 7: 37, 8, 5, 4, 3, 2, 0), and the sign-off of commit
59aa48a on that build: SIGNOFF FAIL on ``clocks`` alone (clock slew 71.8 ps
at TT on 8 pins); hold buffers of repair and global route (1,849 and 67)
and of the ECO; cells placed, from
the sign-off's goals (record short-steps). (36) One ``make`` of a clean
clone of ``main`` from commit e247bcd (clock pins over 50 ps at SS buffered
in the tree stage) through the GDS, the swap stage of commit 798b26d on that
build, and the sign-off of commit 471429f: SIGNOFF PASS; slack from the
sign-off; hold buffers of repair and global route (1,721 and 99) and of the
ECO; cells placed, from the sign-off's goals (record short-steps).

Run ``dry`` is an unrouted copy of the global route of flow3, taken through
fill, GDS and parts of the sign-off run while flow3 was being routed.

Records: synth-size (cell count and ``LANES``), place-first (the first
placements and the remaining timing gap), first-pass (broadcast cloning, clock
tree, repair, routing and sign-off, flow3 and flow8), routability (violation
maps, the SRAM groups, padding and the scan re-cut), ir-grid (the power grid
and its drop), unit-size (cells by unit against the
estimate, and the cells that layout adds), rtl-scan-inputs (the ``rtl`` check
on each stage database, and the scan inputs that change its verdict),
eco-first (the timing ECO, flow10 and flow11), release-1.0 (the release
run, its verdict and its checks), flop-polarity (inverters on flop outputs,
and flop polarity chosen in synthesis, which the ``rtl`` check does not
prove), power-split (the workload power of a rebuild of release 1.0 by group
and by unit), clock-hold (hold buffers by cause, dummy loads, synthesis
buffers, trials t1 to t5), release-1.1 (the release runs of 1.1), eco-rules
(the ECO route's rule check and the rule that frees nets), sram-gate (the
SRAMs' clock gates), short-steps (the repair of the short-step faults, its
tests and run rel22).
