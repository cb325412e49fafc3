Hold buffers, clock tree and synthesis buffers
===============================================

Release 1.0 carries 4,745 hold buffers from timing repair and 168 from the
ECO, 709 dummy loads in the clock tree and about 6,200 buffers that ABC put
into the synthesized netlist. This record gives their causes on a rebuild of
release 1.0 and the changes that followed, judged at the clock-tree, repair
and global-route stages before any detailed route.

Runs
----

``rel10`` is release 1.0 rebuilt from a clean checkout of 5a1c64d (run
``release`` of that checkout, pinned thread counts). Its router reported
20,924, 3,035 and 2,126 violations in its first three iterations, as in the
release 1.0 record, so its stage databases stand for release 1.0. The trials
start from its synthesized netlist with 4 threads in every stage (t5 with 8,
the pinned count):

=== ================================================================= ===================
Run Change                                                            From
=== ================================================================= ===================
t1  outline from settings, synthesis buffers removed at floorplan     synthesis
t4  t1, fanout trees of electrical repair from BUFx4f and smaller     t1 scan stitch
t2  t1, no dummy loads, SRAM clock lead (first form), HB hold cells,  t1 placement
    scan chains by clock arrival
t3  t4 with the changes of t2, SRAM pins moved up the tree for lead   t4 placement
t5  release 1.1 netlist, SRAM pins buffered, slow clock pins buffered placement of rel11a
=== ================================================================= ===================

Hold buffers by cause
---------------------

``make hold-causes`` (``scripts/hold_causes.tcl``) charges each hold buffer to
the endpoint with the least hold slack in its fanout and reads that
endpoint's worst hold path at each corner. The flow times one SDC with
``scan_en`` and ``test_mode`` free, so a buffer on a scan input served mode
shift and every other buffer mode func. Every buffer of ``rel10`` was needed
at the fast corner. Skew is the capture clock's arrival less the launch's at
the check, median over the buffers of a kind.

======================== ======== ========== ========== ======= =======
Kind                     rel10    Skew FF    Skew SS    t2      t3
                         BUFx2    ps         ps         HB4     HB4
======================== ======== ========== ========== ======= =======
SRAM input               1,743    4.5        5.7        13      0
input port               1,168    46.1       72.3       396     399
flop to flop, logic      429      17.7       25.3       260     211
flop to flop, no logic   604      6.0        11.1       353     398
scan shift               801      5.1        4.7        194     212
all                      4,745                          1,216   1,220
======================== ======== ========== ========== ======= =======

Of ``rel10``'s buffers, 1,580 lie between flops behind a lane's write-back
gate (``u_gate_write``) and the SRAM, 919 between the valve-interface ports
and the lanes' intake gates, 589 between two stage gates of a lane and 239
between ports and ungated flops. t3 counts its database after global
routing, the others after timing repair.

SRAM inputs. The macro holds its inputs 50 ps after its clock (55 ps with
the 10% derate of a typical-only view), and each SRAM was clocked within 15 ps
of the flops beside it. Its read data leaves 218 ps after the clock, and
``rel10`` had 152 ps of hold and 563 ps of setup to spare on it, and 622 ps
of setup on the inputs. The clock-tree stage now clocks each SRAM at least
55 ps ahead of those flops at the fast corner, moving its clock pin up the
tree where the leaf leads by less and adding delay buffers only while the
lead stays above 55 ps. t3's SRAMs lead by 55.4 to 69.7 ps, and no hold
buffer stands on an SRAM input.

Scan shift. Chains were cut by clock leaf after the tree, but visited their
leaves from south to north, so that a link between leaves captured later
than it launched about half the time. Each chain now visits its leaves from
the latest fast-corner arrival to the earliest. The remaining 212 sit where a
leaf's arrival at the fast corner does not order the slow corner's alike, or
where a chain's leaves are split.

Flop to flop. The 170 clock gates reach their registers 149 to 185 ps after
the root at the fast corner (median 174.7, within 3 ps behind each gate on
average), a spread of the tree builder's top level that no setting changed.
Data between two gates needs the clock-to-output time less the skew to cover
hold, 10 ps of uncertainty and the flow's 8 ps margin, so even links with
6 ps of skew took buffers. Delaying the early gates to the latest would move
about 150 gates by up to 35 ps and put those buffers on the clock, where they
switch every cycle. It was not done. The remaining misses take delay cells.

Input ports. Port budgets count from the mean arrival at the registers, with
a minimum input delay of 0, and the intake registers stand behind gates later
than the mean. They keep their buffers, now delay cells.

Delay cells. The platform bars all cells of fractional drive, ``HB1xp67`` to
``HB4xp67`` among them. Hold repair alone now may use those four
(``HOLD_BUFFERS``). At FF an ``HB4xp67`` gives about 30 ps where a ``BUFx2``
gives 11, at 1.4 times the area, and repair took it for every buffer: t1,
with ``BUFx2``, inserted 4,421 hold buffers, t2 1,216.

Dummy loads
-----------

All 709 dummy loads of ``rel10`` hang on leaf nets of the register tree
beside the flops: 498 on leaves driven by ``BUFx16f``, 204 by ``BUFx12f``
and 7 by ``BUFx8``. Each pads its leaf toward the load of the fullest cluster,
so that the leaf drivers see equal loads. They are ``INVx2`` to ``INVx6``
(348), ``BUFx4`` to ``BUFx12f`` (260) and ``CKINVDC`` cells (101), and all
switch at the clock rate. Without them (t2 against t1, same placement) the
gates' arrivals moved by under a picosecond (10th percentile 162.1 ps in both,
median 173.9 against 174.7, 90th percentile 183.4 in both) and the spread
within a gate from 3.0 to 3.2 ps on average. They balanced nothing that
timing needs, and the tree is now built with ``-dont_use_dummy_load``. The
clock group of ``report_power`` at FF with default activity (a proxy, not the
workload) fell from 18.2 to 15.9 mW.

Synthesis buffers
-----------------

ABC's script inserts fanout buffers for its own delay model, 6,226 ``BUFx2``
in ``rel10``'s placement, most in trees of 9 to 16 loads. t1 removes them at
the floorplan. Electrical repair then rebuilt trees for 920 nets with 3,279
buffers, mostly ``BUFx6f`` and ``BUFx16f``, and ``report_power`` (default
activity, FF, placement parasitics) rose from 292 to 297 mW, most of it in
the flops driving the larger inputs. With repair held to ``BUFx4f`` and
smaller (t4: 3,341 buffers in the same nets) it read 295 mW. Cells after timing
repair fell from 83,969 (``rel10``) to 80,625 (t1).

Results
-------

============================== ========= ========= ========= =========
Figure                         rel10     t1        t2        t3
============================== ========= ========= ========= =========
cells after timing repair      83,969    80,625    76,713    76,697
hold buffers after repair      4,745     4,421     1,216     1,173
setup after repair, ps         0.0       +5.0      -3.0      +4.9
global route overflow          0         --        --        0
global route wire, um          583,932   --        --        547,643
============================== ========= ========= ========= =========

Setup is the repair stage's own figure with its 5 ps margin. t2's miss was an
enable of the clock gate ``u_arm/u_gate_bus``, which t3 did not repeat.
The trials have release 1.0's RTL. The power proxies above rest on default
activity at FF and are not the sign-off's workload power, which needs a
routed and extracted block.

Not done: the gate balancing above, a tree with its own trunk, and a change of
the input budgets, which the specification fixes.
