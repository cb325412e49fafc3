Runs
====

Every run is of the full-size block (``LANES = 6``) at a 1.0 ns ``clk``.
Slack is setup at the SS corner in mode ``func`` with 30 ps uncertainty and
5% derates, from placement parasitics and ideal clocks. A dash means the run
did not reach the stage that gives the figure.

================ ================ ========== ========== ====== ======== ===== ===============
Run              Stage reached    WNS ps     TNS ns     Hold   Overflow DRC   Area um2
================ ================ ========== ========== ====== ======== ===== ===============
synth-keep0      synthesis        148 (1)    0 (1)      --     --       --    14,534 (2)
synth-keep5000   synthesis        -40 (1,3)  -0.59 (1)  --     --       --    11,552 (2)
place-keep0      global placement --         --         --     --       --    14,637 (2)
flow, second     detail placement -459.0     -151.4     --     --       --    10,400 + 2,167
flow, third      detail placement -242.1     -51.2      --     --       --    10,610 + 2,167
flow, fourth     detail placement -12.3      -0.016     --     --       --    10,612 + 2,167
base             floorplan        237.7 (4)  0 (4)      --     --       --    11,827 (2)
pol              floorplan        216.6 (4)  0 (4)      --     --       --    11,595 (2)
================ ================ ========== ========== ====== ======== ===== ===============

(1) Synthesized netlist, no wires, no scan flops. (2) Cells and SRAMs from
the synthesis report. (3) The worst path is from ``test_mode``, held at 0 in
sign-off's mode ``func``; the worst path between registers had 15.8 ps.
(4) Floorplan database of release 1.0's synthesis (``base``) and of the same
with flop polarity chosen in synthesis (``pol``), no wires.

Runs of the first full pass have a propagated clock tree. Their slack is
from the stage named, mode ``func``, SS for setup and FF for hold, with
placement or global-route parasitics as the stage gives.

================ ================== ========= ========= ======== ========== ========== ===========
Run              Stage reached      WNS ps    TNS ps    Hold ps  Overflow   Hold buf.  Cells
================ ================== ========= ========= ======== ========== ========== ===========
flow, fifth      global route (3)   +5.1 (1)  0 (1)     -9.3 (1) stopped    14,894 (4) 94,184
flow2            global route       -11.4     -23.7     +7.6     0          7,633      86,847 (2)
flow3            GDS (5)            -13.7     -18.2     +6.3     0          8,971      88,201 (2)
flow4            global route (6)   0.0       0         +8.0     0          4,701      83,934 (2)
flow5            route, iter. 0 (7) 0.0       0         +8.0     0          4,701      83,934 (2)
flow6            global route (8)   -22.7     -25.3     +8.0     0          4,701      83,978 (2)
flow7            route, iter. 0 (9) 0.0       0         +8.0     0          4,746      83,970 (2)
flow8            GDS (11)           +7.9      0         -20.9    0          4,745      84,128 (4)
flow9            global route (10)  -5.3      -6.1      +7.8     0          4,535      83,872 (2)
flow10           GDS (12)           +7.8      0         +7.5     0          4,745+168  84,298 (4)
flow11           GDS (13)           +7.8      0         +7.5     0          4,745+168  84,298 (4)
release          GDS (14)           +7.9      0         +7.4     0          4,745+168  84,298 (4)
================ ================== ========= ========= ======== ========== ========== ===========

(1) After repair, placement parasitics. (2) After repair at placement.
(3) Stopped in global routing's overflow iterations. (4) Counted in the
database. The others are the repair stage's own report; repair on
global-route parasitics added 958 (flow2), 730 (flow3) and 197 (flow4).
(5) Slack from the global route. A detailed route with all 64 iterations
allowed was stopped with 1,309 violations after iteration 8; the route that
reached GDS stopped after iteration 3 with 4,390. On that GDS, sign-off's
extracted timing gives setup -35.3 ps and hold -16.3 ps at SS. (6) Scan
chains cut again by clock leaf after the tree, and more of M2 and M3 held
back in global routing; its detailed route was running when this table was
written.
(7) flow4 rebuilt on a new machine, to the cell; the router's first
iteration only, for the violation map. Its scan re-cut changed the function
(record routability). (8) The power grid of the record ir-grid alone. (9)
SRAMs in their lane groups and one site of padding at legalization, on
flow6's grid; the scan re-cut still changed the function. (10) flow8 with
``AO221x1`` barred from synthesis and repair; its first routing iteration
was stopped at 20%. (11) Slack from sign-off on the routed, extracted
database: setup at SS in mode func, hold the worst of SS, TT and FF; the
router left no violation.
(12) flow8's routed block through the first timing ECO (168 hold and 2
slew buffers; record eco-first). Its sign-off failed routing, DRC and LVS:
the ECO had extracted the block in the session that saved it, which drops
the router's patch wires. (13) The same ECO with extraction in a session of
its own: 24 routing violations between ECO-routed and held nets remained.
(14) Release 1.0, SIGNOFF PASS: flow8's stages rebuilt to the byte from a
clean checkout, and the ECO route with a rule check after each round
(record release-1.0).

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
prove).
