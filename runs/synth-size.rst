First synthesis and cell count
==============================

The full-size RTL (``LANES = 6``) was synthesized with ORFS for ASAP7 at the
WC corner, LVT only, with an empty adder map and hierarchical synthesis.

The first run kept every module above zero gate equivalents
(``SYNTH_MINIMUM_KEEP_SIZE = 0``). Each Booth multiplier and its compressor
tree then stayed a module of its own, and the constant rows of the Booth
encoding could not propagate into the tree. The floorplan's tie repair showed
it: 9,577 tie cells, most of them driving full adders (1,987 ``XNOR2x2/A``,
1,391 ``MAJx2/B``, 1,342 ``MAJx2/C`` and 1,224 ``MAJx2/A`` pins).

With ``SYNTH_MINIMUM_KEEP_SIZE = 5000`` the multipliers, trees and small
modules are flattened into their lane, while the lanes and the arm stage stay
whole so that their cells keep the lane's name for the floorplan regions.

==================== ================ ================ =============
Unit                 cells, keep 0    cells, keep 5000 area um2
                                                       (keep 5000)
==================== ================ ================ =============
lane (each of six)   14,700 (approx.) 9,874            1,253
arm stage            15,100 (approx.) 12,576           1,640
rest of top          about 2,500      about 2,500
whole block          97,330           74,240           11,552
of which flip-flops  9,074            8,896
==================== ================ ================ =============

Areas include the six ``fakeram7_128x64`` (2,064 um2 in the synthesis
report). The figures come from ``synth_stat.txt`` of the runs
``synth-keep0`` (keep 0) and ``synth-keep5000`` (keep 5000).

The plan keeps ``LANES = 6`` unless the first count lies outside 35,000 to
65,000 cells. The count of 74,240 lies above that range, but the
specification's limits fix six state banks (``macro_area_um2`` at least
2,166 um2, one bank per lane) and a planned size of 100,000 cells, so
``LANES`` stays 6. About 12% of the cells are flip-flops, most of them the
carry-save registers of the multipliers, and every ``DFFHQN`` flop brings an
inverter on its output.
