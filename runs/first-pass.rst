First full pass
===============

These runs take the full block past placement: broadcast cloning, clock
tree, timing repair, routing, GDS and sign-off. Each names its build folder
(``RUN``). Slack figures are from the flow's own reports at the stage named,
mode ``func`` with ``scan_en`` and ``test_mode`` held at 0.

flow, fifth
-----------

The first pass through the new stages, on the lane copies cloned with
buffers counted but inverters taken as endpoints (216 flops over 16
endpoints, 224 copies).

* The first timing repair after the tree started from a setup WNS of
  -1,314 ps with 8,677 failing endpoints, the worst a scan enable pin fed
  from ``scan_en`` at the 1 ns clock. ``scan_en`` and ``test_mode`` switch only
  in mode ``shift``, whose clock has 10 ns, so the flow now drops their
  setup checks and keeps their hold checks. Sign-off's mode ``shift`` times
  them.
* The reset inputs' bound of half a period failed by up to 148 ps after
  the tree, since their input delay now follows the tree's mean arrival (about
  300 ps). The bound is now one period.
* With both fixed, repair met setup (+5.1 ps) and reported hold within its
  20 ps margin but for -9.3 ps at one scan input. The database then held
  14,894 hold buffers, 7,370 of them driving a scan input directly, and the
  block had grown to 94,184 cells.
* Global routing of that database was still removing overflow at extra
  iteration 54 of 100 after 40 minutes and was stopped.
* The layout check found 153 of 735 broadcast flops still over 16
  endpoints, up to 28: their endpoints sat behind inverters.

flow2
-----

Cloning now counts through inverters and gives each copy an inverter for
the endpoints that were behind one, and leaves one endpoint for the scan
successor: 230 flops over 15 endpoints, 317 copies, 386 inverters, largest
count 38. The hold margin is 8 ps.

=========================================== ==================
Figure                                      flow2
=========================================== ==================
detail placement, setup WNS (ideal clocks)  -80.9 ps (1)
cells after repair                          86,847
hold buffers from repair (rsz report)       7,633, +4.1% area
SLVT after repair                           58 cells
setup / hold after repair (placement RC)    0.0 ps / +6.7 ps
global route overflow                       0, after 47 extra iterations (12 min)
global route usage M2 / M3 / M4             46.2% / 48.5% / 23.7%
setup / hold after repair (global route RC) -11.4 ps (TNS -23.7 ps) / +7.6 ps
=========================================== ==================

(1) The next-arm bus flops are cloned too, and their copies stand beside
the lane copies they feed, so that the path from ``vi_event_valid`` through
the bus select to a copy's D pin crosses the die. Repair closed it.

flow3
-----

The same database up to detailed placement, with the SRAM clock pins
delayed by two to five BUFx4 each to the mean slow-corner arrival of the
flops beside them (within 15 ps). Repair then inserted 8,971 hold buffers
(rsz report), more than flow2, so the SRAM read paths were not what drove
hold repair. Most hold buffers in both runs sit on scan inputs.

Detailed routing
----------------

The router's first run (``flow2r``: the database of flow2 after global
routing, all 64 iterations allowed, 6 threads) took 62 minutes for its
first iteration and ended it with 45,194 violations and 23.7 GB of memory.
Run beside a second router it left 3 GB free, and it was stopped in its
second iteration. The passes below were given a limit on the router's iterations on make's
command line (``DETAIL_ROUTE_ITERATIONS``), so that the first pass could
reach GDS with its violations listed.

``flow2q`` routed the global route of flow2 with 8 threads and a limit of
4. Beside ``flow3`` it left 4 GB of memory free, and it was stopped at 80%
of its first iteration (28,231 violations so far).

``flow3`` routed the global route of flow3 with 7 threads and a limit of 1,
which the router takes as its last iteration number, so that it runs
iterations 0 and 1. Iteration 0 took about 60 minutes and ended with 45,522
violations. Iteration 1 stood at 50% after 38 minutes with 37,141 and 26.9 GB
of memory, and was stopped for lack of time. Neither pass reached GDS, so the
full sign-off run has not been made.

The router's first iteration alone takes an hour at this size and leaves
about 45,000 violations, so the next runs start with the causes: pin access
beside the SRAM pin edges and in the dense rings there, the hold buffers on
the scan inputs (7,600 to 9,000), which a scan order that follows the clock
leaves would mostly remove, and the global-route layer adjustment.

The global route of ``flow3`` was then routed alone at 12 threads, with the
router's 64 iterations allowed (``DETAIL_ROUTE_ITERATIONS`` at its default).
Each iteration's count and time, from the routing log:

========= ========== ======= =====================================
Iteration Violations Minutes Note
========= ========== ======= =====================================
0         45,522     34      23.7 GB after it, peak 29.7 GB later
1         16,702     55
2         14,916     45
3         4,390      42
4         2,708      21
5         2,012      17
6         1,677      13
7         1,432      14
8         1,309      13
========= ========== ======= =====================================

Of the first iteration's violations, 23,710 lie on M2 (12,246 end-of-line
keep-out, 4,017 shorts) and 12,074 on M3. From the fourth iteration on the
count fell by 9 to 25% an iteration, so the route would not have ended
within the session, and it was stopped in iteration 9 after four and a half
hours. A route of the same database limited to iterations 0 to 3
(``DETAIL_ROUTE_ITERATIONS=3``, 12 threads) was started in its place, so
that the first pass reaches GDS and the full sign-off run with the
violations that remain.

That route ran once to the end of a session and was lost with it, and was
run again from the start: 3 hours at 12 threads, with the same counts after
each iteration as the full-iteration route (45,522, 16,702, 14,916, 4,390),
so the router repeats exactly at a pinned thread count. The antenna check
after it found no violation (the kit states no antenna rules). The final
stage and GDS then took 2.5 minutes at 6 threads.

Sign-off of the routed first pass
---------------------------------

``signoff run signoff/mmcs.toml -D run=flow3 --record`` judged the GDS, the
final database and netlist of ``flow3`` in modes ``func`` and ``shift``
(``runs/signoff.csv``; the command's own lines in ``runs/flow3-signoff.log``;
5 jobs beside a detailed route of ``flow4``). Its verdict is SIGNOFF OPEN:
not signed off, with every failing item on the pending list. A run
before it, at 6 jobs, gave the same verdicts except that power and ir could
not run: the workload's name lacked the seed that the bench's run carries.

Lock, design, size, structure, placement, grid, macros, parasitics,
corners, sdc, constrained, exceptions, equiv, crossings, bench, coverage,
gatesim, mutants and goals pass; frozen, antenna, rebuilt, levels and faults
have nothing to judge. The rest:

=========== ======= ==============================================================
Check       Verdict Figure
=========== ======= ==============================================================
routing     FAIL    4,313 router violations in 33 rules (M2 1,459, M3 1,297,
                    M4 885), 959 shorts, 0 of 88,991 nets open
drc         FAIL    250 markers in 12 spacing rules of M4 to M7 and V3 to V6 (52
                    of 260 windows); 30,783 more in 16 rules not judged
lvs         FAIL    253 groups of shorted nets, VDD to VSS among them
slack       FAIL    setup -35.3 ps at SS (37 of 19,704 endpoints, -0.383 ns in
                    all), +167 ps at TT; hold -16.3 ps at SS, -8.2 ps at TT,
                    -4.7 ps at FF, at scan_in[8] to an SI pin
clocks      FAIL    clock slew 101.1 ps at TT against 60 ps at 14 of 9,567 pins
electrical  FAIL    slew over 0.32 ns at 4 pins at SS, 0.3375 ns the worst
power       PASS    46.49 mW at TT on the workload (25.95 mW in the SRAMs)
ir          FAIL    4.79% on VDD, 6.55% on VSS against 3%, at the bumps of
                    ``power.sources``
rtl         OPEN    the ``tool:`` row, as on the unrouted copy
=========== ======= ==============================================================

Every failing item stands in ``signoff/pending`` with its figure. Most
follow from the route that was stopped early: its shorts are the lvs shorts,
VDD to VSS among them, and timing and slew were read on its parasitics. The
IR drop has not been analyzed yet. The project's own checks on the routed
block (``make check-layout`` with the sign-off's extracted SS parasitics,
``scan-shift``, ``gate-latency``, ``xstate``, each with its failing case)
all pass: port-register skew -26.2 ps at SS and +18.8 ps at FF, 0 of 501
over 50 ps (``runs/flow3-check-layout.txt``); the other figures are those
of ``dry``, which has the same cells.

The layout check measured skew at the port registers when this run was made.
That part has since been taken out, because the sign-off command's ``clocks``
check holds the registers on port paths to 5% of the period or 30 ps of the
mean clock arrival as well. In ``flow3`` its only failures were the two clock
slew items. The layout check now covers broadcast fanout, SLVT share and
utilization.

The stages 02 to 12 of ``flow3`` were made before the procedure that writes
the stage timing reports was added to ``flow/setup.tcl``. A check target
run without make's ``-o`` then rebuilt 02 to 11 at one thread, which left
09 and 10 byte for byte as they were, and was stopped in stage 12; the
routed databases were not touched.

Final stage and GDS, tried ahead of routing
-------------------------------------------

While ``flow3`` was being routed, the stages after routing were run on a
copy of its global route in the build folder ``dry`` (fill, DEF, netlist, GDS
and parts of the sign-off run). Routing changes no cell, so the netlist of
``dry`` is the final netlist of ``flow3`` as well.

* Filler placement stopped at once (DPL-0050, no filler for the SLVT and RVT
  implants): repair's SLVT cells and the RVT clock gates need filler of their
  own flavour. The final stage now places filler and decap in all three.
* ``signoff run --only placement,macros,grid,drc`` on the filled copy:
  placement, macros and grid passed, and drc failed with 71 markers of rule
  M6.W.2 (M6 at most 0.64 um wide across its direction) in 52 of the die's
  260 windows. Each was the M6 pad of a power via stack from an M5 strap to
  an M8 strap, as tall as the 1.6 um M8 strap. The final stage now cuts the
  V5 and V6 arrays of these 315 stacks to 7 rows and their M6 pads to 522 nm.
  The same run then passed drc (984 s at 3 jobs; 15,893 markers in 10
  rules that stock blocks break too, not judged), and grid and placement
  passed again.
* Stages 01 to 11 were rebuilt in ``dry`` from the committed scripts, up to
  detailed placement at two threads and the tree and repair at one. Each
  netlist and database up to ``11_repair_timing`` is byte for byte the one
  that ``flow3`` made at 6 threads.

The project's checks on that netlist and database all passed: ``make
scan-shift`` (17 chains, 16 of at most 595 flops and one of 53, 659 shift
cycles), ``make gate-latency`` (arm latency 22 cycles, limit 23, in both the
workload and the vector runs), ``make xstate``, ``make check-layout`` and the
failing case of each. ``check-layout`` gave broadcast fanout 16 at worst (0
of 828 flops over), SLVT 0.11% (101 of 89,061 cells), core utilization
64.23%, and a port-register skew of -31.5 ps at SS and -18.0 ps at FF
(limit 50 ps) on placement parasitics: the SRAM clock delay of ``flow3``
removed the skew miss that ``flow2`` had.

``signoff run --only function,logic,project`` on ``dry`` passed lock,
design, bench (15 items), coverage, mutants, size, structure, crossings,
equiv (561 s, clones included) and gatesim (22 items). ``rtl`` failed: it
found no partner for 16 registers of the RTL (``first_tag[1]`` to
``[5]`` of lanes 3 to 5, and ``ns_arm_valid``) and 598 of the netlist
(the broadcast copies and the lanes' tag registers), so that 670 next
states and the output ``ns_arm_valid`` count as different. The netlist has
a register named ``g_lane[3].u_lane/first_tag[2]``, which the check lists as
only in the RTL. The placement ``09_detail_place`` of ``flow3`` fails the same
way, while that of ``flow, fifth``, from the same synthesized netlist,
proved all 10,391 registers, and still does in the same version of the
command (run again on its unchanged database, 284 s). ``equiv`` proves the final netlist equal to
the synthesized one. ``goals`` and ``record`` could not be judged in a
run of those groups alone.

Sign-off on the detailed placement
----------------------------------

Before routing, ``signoff run signoff/mmcs.toml -D layout=09_detail_place``
judged the detailed placement of flow, fifth, in three parts (``--only``):

============ ======= ==========================================================
Check        Verdict Note
============ ======= ==========================================================
structure    PASS    14 constant outputs and 14 unread inputs listed (upper
                     bits of ``reg_rdata`` and ``reg_wdata``); the first try
                     found 17 ``scan_out`` nets with two drivers, the old tie
                     buffers, now removed by scan stitching
crossings    PASS    8 items, mode ``shift`` not searched
equiv        PASS    6 items, 85 s, clones included, ``scan_en`` and
                     ``test_mode`` at 0
size         PASS    76,331 cells in the synthesized netlist
gatesim      PASS    22 items, 476 s
rtl          PASS    6 items, 570 s
============ ======= ==========================================================

flow4: scan chains by clock leaf, layer adjustment at global route
--------------------------------------------------------------------

Two causes of the router's first-iteration violations in ``flow3`` were read
from its database and logs.

* Hold buffers on the scan inputs. In ``flow3`` 3,224 SI pins had hold
  buffers in front of them (6,557 buffers, one to eight a pin, of the 7,863
  that the database held). Each of them links two flops on different leaf
  nets of the clock tree: of the 9,542 chain links, 5,998 crossed leaves,
  and none of the 3,544 inside one leaf took a hold buffer. The chains are
  stitched by location before the tree exists, in columns about 12 um wide,
  while a leaf gathers up to 20 flops within 40 um.
* Global routing with the platform's adjustment of 0.25 on every layer left
  M2 and M3 47% and 48% full and M6 and M7 10% and 7%, and the router's
  first iteration then found 23,710 violations on M2 and 12,074 on M3.

Timing repair now first cuts the ``clk`` chains again by clock leaf (the
leaves in columns by the x of their centre, each leaf's flops in a row), and
global routing holds back 0.6 of M2, 0.45 of M3, 0.25 of M4 and 0.15 above
(``GLOBAL_ROUTE_ADJUST``). ``flow4`` took the tree of ``flow3``
(``10_cts``) through repair and global routing with both changes, at 3
threads:

========================================== ================= =================
Figure                                     flow3             flow4
========================================== ================= =================
chain links between leaves                 5,998 of 9,542    1,027 of 9,542
hold endpoints found by repair (placement) 4,474             1,895
hold buffers from repair (rsz report)      8,971             4,701
cells after repair                         88,201            83,934
global route demand M2 / M3                242,146 / 347,729 150,630 / 273,711
global route demand M4 / M5 / M6 / M7      132k/115k/38k/32k 194k/162k/65k/49k
global route wire length                   682,463 um        674,370 um
extra iterations for overflow              45                64, then 12 (1)
hold buffers in repair at global route     730               197
setup / hold at global route               -13.7 / +6.3 ps   0.0 / +8.0 ps
cells after global route                   89,061            84,207
router iteration 0: violations             45,522            30,222
router iteration 0: on M2 / on M3          23,710 / 12,074   15,375 / 6,133
========================================== ================= =================

(1) After 64 iterations the global router took the non-default rule off one clock
root net (GRT-0273, ``clknet_0_u_regbank.g_arm[3].clock_kl``) and ended
with no overflow 12 iterations later.

``make scan-shift`` passes on a netlist written from the database after repair (17 chains, 16 of at
most 595 flops and one of 53, 659 shift cycles). The first iteration of
``flow4``'s detailed route took 52 minutes at 8 threads beside the sign-off
run of ``flow3``; the route with all iterations allowed was still running
when this record was written.

Sign-off of flow8
-----------------

``make signoff RUN=flow NUM_CORES=10 SIGNOFF_ARGS=--record`` (commit 461098d
plus the merge of the project checks) finished flow8's routed database, streamed
it (KLayout, 2 minutes) and ran ``signoff run`` in modes func and shift
(12 minutes at 10 jobs, ``runs/flow8-signoff.log``, ``runs/signoff.csv``). The
verdict was SIGNOFF FAIL, because seven rows of ``signoff/pending`` no longer
had anything under them: routing, drc, lvs, setup, clock slew, IR drop and
rtl now pass. The rows were removed. What still fails:

* hold: -20.9 ps at SS, -13.6 ps at TT and -11.4 ps at FF, from ``scan_in[7]``
  to the SI pin of ``g_lane[2].u_lane/vcap[3]``, the first flop of chain 7,
  in both modes. The port's input delay counts from
  ``u_summer.row_sum_13[18]``, clocked at 273 ps, while the chain's first flop
  is clocked at 336 ps, and the path holds only its port buffer.
* electrical: two pins over 0.32 ns of slew at SS, ``_3183_/A`` (0.3648 ns)
  and ``g_lane[5].u_lane/_11521_/Y`` (0.3483 ns).

==================== ========================= ===============================
Check                flow3                     flow8
==================== ========================= ===============================
routing              4,313 violations, 959     0
                     shorts
drc                  250 markers, 12 rules     0 (41,984 markers in 16 rules
                                               that stock blocks break too)
lvs                  253 shorted groups        0
setup, SS            -35.3 ps                  +7.9 ps
hold, SS / TT / FF   -16.3 / -8.2 / -4.7 ps    -20.9 / -13.6 / -11.4 ps
clock slew, TT       101.1 ps at 14 pins       53.0 ps (limit 60)
port-register skew   passed                    30.8 ps at SS (limit 50)
data slew, SS        4 pins over 0.32 ns       2 pins over 0.32 ns
IR drop VDD / VSS    4.79% / 6.55%             1.09% / 2.60%
power, TT, workload  46.49 mW                  45.56 mW
wire length          --                        430,108 um
rtl                  tool row                  passed (6 of 6)
==================== ========================= ===============================

The stock rule classes in the 52 windows the deck read, with their markers,
are V7.M8.AUX.2 (20,985), V4.M5.AUX.2 (6,155), V6.M7.AUX.2 (4,293),
V2.M3.AUX.2 (3,005), M1.S.2 (2,167), LIG.S.4-5 (2,035), V5.M6.AUX.2 (1,764),
M4.S.5 (896), V1.S.4 (425), LIG.LISD.S.7 (56), V0.S.1 (55), M1.S.6 (45),
GATE.ACTIVE.S.4 (43), M5.S.5 (38), M4.S.3 (12) and M4.S.4 (10). Most of the
V7.M8.AUX.2 markers are the V7 arrays inside the 1.6 um M8 straps of the new
grid.

The project's checks passed on the same database: check-layout (broadcast
fanout 16, 0 of 828 flops over; SLVT 0.12%; core utilization 62.55%),
scan-shift (17 chains, 659 shift cycles), gate-latency (22 cycles on the
workload and vector runs, limit 23), xstate, and each failing case failed as
it must. ``rtl`` passed without a change to its verdict's cause being known:
the record rtl-scan-inputs shows its verdict following the scan connections,
and flow8's chains are connected differently from flow3's.

``runs/flow8-timing.txt`` lists the worst path of each group in the sign-off
run's timing reports of flow8, setup and hold at SS, TT and FF in both
modes, written by ``scripts/timing_excerpt.py`` from
``build/signoff/flow/timing``.
