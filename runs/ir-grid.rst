Power grid and static IR drop
=============================

flow3's grid fed M5 and M6 straps from M8 straps 27 um apart through stacked
V5 to V7 arrays, and M9 carried one strap of each net under each column of
bumps, 50 um apart. Sign-off gave 4.79% on VDD and 6.55% on VSS against 3%
(run flow3). Its stacks had to be trimmed after the grid was built, since
their M6 pads broke the deck's 0.64 um width rule.

Cause
-----

Sign-off takes 0.40 ohm a square for M7 to M9 and 6.3 to 8.2 ohm a cut for
V6 to V8 (the tool's ``ir/VSS.tcl``). A 1.6 um M9 strap is then 0.25 ohm/um,
and each strap collected the current of a 50 um wide column. With the bumps
of a rail at two heights, the strap carried that current up to 44 um beyond
its last feed point (VSS below y = 44 um), for which a hand estimate gives
about 35 mV at the block's 46 mW. The M8 straps, 27 um apart for each net, cantilevered up to
50 um west of the first VSS column in the same way. The lower grid (M5 and
M6 at 5.4 um) adds only a few millivolts. The old grid's drop was not split by
measurement: its sign-off database is gone, and the rebuilt runs flow5 to
flow7 could not run the power check, whose workload failed on their netlists
(record routability).

New grid
--------

M8 and M9 carry no signals in this block, so both are now a dense mesh of
1.6 um straps at the widest spacing that the deck allows for long edges:
M8 every 2.7 um, alternating VDD and VSS, and M9 every 50/18 um, so that a
VDD strap lies under the centre of each VDD bump and a VSS strap under each
VSS bump. Each 16 um bump covers three straps of its net, and
``power.sources`` now feeds each of those at three points 6 um apart (72 points
on VDD, 54 on VSS, at the same eight and six bumps). M7 carries 0.544 um
straps every 10.8 um for each net, so that every via array stands between two
crossing straps (V6 4 x 7, V7 21 x 7, V8 14 x 14 cuts) and needs no trimming.
M7 gave up about 10% of its tracks and used 0.8% of its capacity in global
routing (flow8).

Result
------

``signoff run`` on flow8 (routed, workload power 45.56 mW at TT)::

    drop/VDD  1.0853 % (at most 3), 7.6 mV at g_lane[2].u_lane/u_bank/u_ram (86.606, 54)
    drop/VSS  2.5977 % (at most 3), 18.2 mV at clkbuf_3_3_0_g_lane[2].u_lane/
              g_stage_gate[4].u_gate.gated_clk (91.044, 65.88)

Split of the drop, from ``ir/NET.voltage.csv`` (cell and SRAM pins, mV):

======================================= ========= =========
Where                                   VDD       VSS
======================================= ========= =========
cells within 8 um of a bump, mean       1.07      0.58
all pins, median                        1.51      2.56
all pins, 99th percentile               3.07      5.38
all pins, 99.9th percentile             4.23      7.51
SRAM supply pins, worst                 7.6       8.5
worst pin                               7.6       18.2
lowest pin within 2.7 um of the worst   7.6       2.3
======================================= ========= =========

The mesh from the bumps to the rails accounts for up to about 7.5 mV on VSS
across the die. The worst VSS point is local: a row of pins on the rail at
y = 65.88 um, x = 90.2 to 92.5 um, at the top edge of lane 2's SRAM, where the
clock root buffers (``clkbuf_regs_0_clk``, ``clkbuf_3_3_0_...``) stand, lies
16 mV above the pins within 2.7 um of it. The rails end at the SRAM's halo
there, so this segment is fed from one side only. On VDD the worst points are
the SRAM supply pins, which reach the grid through the M5 straps over each
macro. Neither the split by via level nor the current density was computed:
the CSV gives voltages only at pins.

VSS holds 0.4 points of margin to its limit. The next step, if the power
grows, is the rail segment beside the clock root: a strap or a via stack at
the SRAM's top corner, or the root buffers moved off the rail's open end.
