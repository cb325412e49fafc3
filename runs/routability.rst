Routability and the scan re-cut
===============================

The runs below start from the flow of run flow4 (scan chains cut again by
clock leaf, more of M2 and M3 held back in global routing), rebuilt from a
clean build folder. Each names its commit. Detailed routing ran at 10
threads. The violation maps come from ``scripts/route_map.tcl``, which reads
the router's report after its first iteration (``detailed_route
-droute_end_iter 0``) and the database, and counts the markers by rule and
layer, by place in the floorplan, by the cell masters under them and against
the placed cell density of 10 um bins.

flow5: the first iteration mapped
---------------------------------

flow5 is flow4 rebuilt (commit 2458618). It reproduced flow4 to the cell:
4,701 hold buffers, 84,207 cells and setup 0.0 / hold +8.0 ps at global
route, and 30,222 violations after the router's first iteration, which took
18 minutes. The map of that iteration (the router's report file holds 27,933 of
the markers; the counts by rule in the table further down are the router's
log)::

    Lef58EolKeepOut on M2      7060     lane logic       21195
    Recheck on M2              3852     SRAM pin edge     3715
    Recheck on M3              2687     north band        2981
    Lef58EolKeepOut on M4      1622     over SRAM           42
    Metal Spacing on M3        1440
    Short on M2                1367

    density   bins  violations  per bin
     40- 50%    51        4857     95.2
     50- 60%    71        6750     95.1
     60- 70%    34        4768    140.2
     70- 80%     8        1716    214.5
     80- 90%     6        3369    561.5
     90-100%     9        3661    406.8

The worst bins lay along the top and bottom edges of each SRAM pair, where
the placed cell density was 79 to 98% (bin 20, 30 um: 1,291 violations at 89%).
Their density rose at legalization, not in global placement: the same bins
held 45 to 52% after global placement and 79 to 89% after detailed
placement. After global placement 7,748 cells (1,087 um2) lay on the six
SRAMs. The placer's log shows why:

    [INFO GPL-0032] ---- Initialize Region: lane0
    [INFO GPL-0008] Fixed instances:                     0

The SRAM stands inside its lane's region, but a region counts only the fixed
cells of its own group, and the SRAMs were left out of the groups. With each
SRAM added to its lane's group (``Fixed instances: 1``) the same placement
left 41 cells on the SRAMs, the three worst bins held 57 to 62% after
legalization, and at most 53 cells of a lane fell outside its column. A
second global placement at the top level without regions also cleared the
SRAMs, but moved 12 to 35% of each lane's cells out of its column, and was
not taken.

The M2 end-of-line keep-out markers, the largest class in every bin, lie
between the pins of abutting cells. Every legalization now leaves one site
free on each side of a cell (``PLACE_PADDING``).

flow6: the new power grid alone
-------------------------------

flow6, run from the working tree before commit bf43be3, changed only the power
grid (see the record ir-grid). Global route needed 14 extra iterations
against 77 in flow5, at the same demand, and repair at global route left
-22.7 ps on one path in lane 5. It was not routed.

flow7: SRAMs in their groups and padding
----------------------------------------

flow7 (commit bf43be3) added the SRAMs to their lane groups and the padding
to the grid of flow6.

=============================== ============ ============
Figure                          flow5        flow7
=============================== ============ ============
global-route demand M2 / M3     150,630 /    150,359 /
                                273,711      272,865
global-route demand, all layers 894,243      754,077
extra overflow iterations       77           12
setup / hold at global route    0.0 / +8.0   0.0 / +8.0
violations after iteration 0    30,222       20,504
M2 end-of-line keep-out         8,463        7,200
shorts, all layers              3,252        1,488
worst 10 um bin                 1,291 (89%)  229 (71%)
bins over 70% cell density      23           11
=============================== ============ ============

The map of flow7 has no dense rings left. The count per bin now follows
density only weakly (82 to 122 violations a bin between 40 and 80%), so the
remaining markers are spread over the lane logic. By master, ``AO221x1``
stands out: 4,697 markers touch its 1,939 instances (2.4 each), against 0.2
for ``AO21x1`` and 0.46 for the scan flop ``SDFHx1``. Run flow9 tries the
netlist without it.

The scan re-cut changed the function
------------------------------------

The sign-off power check could not run on flow5: its workload failed on the
netlist of the global route, with capacitor voltages one or two codes off
from step 3 on::

    BENCH FAIL test workload edge 2233 time 2233000: vi_vcap step 3 word 33
    lane 5: expected 786 (000312), got 784 (000310)

``signoff --only gatesim`` passed on 10_cts and failed on 11_repair_timing
and on a copy saved right after the scan re-cut, before any repair, and
``--only equiv`` on 11_repair_timing named 29 registers whose next state
differs from the synthesized netlist (``slope_sum_2`` and ``slope_carry_2``
in lanes 3 and 5, ``ri0[9:8]`` in every arm table entry). Tracing each chain
back from ``scan_out`` showed the cause. In thirteen of the 17 chains the path from the
last flop to the port runs through buffers that placement's electrical
repair had put on the flop's QN net, and in chains 8, 10 and 14 those
buffers also drive logic (``load_slew694`` in chain 10 drives four gates of
lane 3). The re-cut took the input of the first such buffer as the chain's
tail and moved it, with the logic behind it, to the new last flop.

The trace now cuts the tail where the path to ``scan_out`` leaves the last
flop's functional fanout, so buffers that also drive logic stay with their
flop. On the same database ``equiv`` then passed (6 of 6 items). flow8 is
flow7 with that fix; ``equiv`` passes on its global route.

flow8: the full route
---------------------

flow8 (commit 461098d) routed its global route with all iterations allowed,
10 threads, in 62 minutes of detailed routing (peak 27.5 GB), beside the
global route of flow9::

    iteration        0       1      2     3    4    5    6
    violations  20,924   3,035  2,126    70    1    1    0

The route ended with no violation, and the antenna check found none. The
same database, finished and streamed, passes sign-off's routing, drc and lvs
checks (record first-pass, flow8 sign-off). Against flow3, whose route took 3
hours for iterations 0 to 3 at 12 threads and stopped with 4,390, the router
now starts with a third fewer violations and clears them in six iterations.

flow9: without AO221x1
----------------------

flow9 bars ``AO221x1`` from synthesis and repair on flow8's flow. Synthesis
maps those functions to ``AO221x2`` and smaller gates, and global routing
gives nearly the same demand (751,507 against 754,077) with setup -5.3 ps on
global-route parasitics. Its first routing iteration, run at 4 threads beside
flow8's sign-off, was stopped at 20% to free the machine, so the effect on
the router was not measured. flow8 routed clean with ``AO221x1``, and the flow
keeps it.
