First placements
================

place-keep0
-----------

The first flow run on the full netlist stopped in global placement::

    [INFO GPL-0019] Utilization:                   104.442 %
    [ERROR GPL-0301] Utilization 104.442 % exceeds 100%.

Its six lane regions took 13,039 cells each, and global placement counted
only the cells outside them against the rest of the core. The same run showed
9,577 tie cells after tie repair, which led to the synthesis change in the
record synth-size. The next runs used that smaller netlist and a revised
floorplan script, whose regions hold about 10,200 cells each.

flow, second and third
----------------------

Both runs reached detailed placement with legal placement, 17 scan chains
(sixteen of at most 575 flops on ``clk``, one of 53 on ``cfg_clk``) and both
supplies connected. Neither run has a timing repair after placement yet: the
flow so far runs timing-driven global placement and ``repair_design`` only.

=========================== ============= =============
Figure                      second        third
=========================== ============= =============
cells                       73,424        77,249
flip-flops                  9,420         9,420
cell area um2               10,400        10,610
utilization (core)          56.6%         57.6%
WNS ps                      -459.0        -242.1
TNS ns                      -151.4        -51.2
=========================== ============= =============

The third run's worst paths, by group, from ``08_detail_place.rpt``::

    lanes      g_lane[5].u_lane/forward_7 -> vc_new_8[1]       -242.12
    lanes      g_lane[3].u_lane/...       -> vc_mid_8[10]      -215.71
    arm_stage  u_arm/arm_22[2]            -> full_sum_23[14]     10.29
    outputs    u_arm/ns_arm_voltage[23]   -> ns_arm_voltage[23] 235.79
    regbank    u_regport.held_addr[0]     -> u_regbank.read_hold[2] 453.27

Every failing path ends in the capacitor update of cycle 8 of a lane. It
starts at ``forward_7``, the select that forwards a lone even word's voltage
after a step cut after an odd word count. That select fans out to the whole
24-bit voltage mux, and its net and the mux outputs run 10 to 24 fF through
the column, with slews of 140 to 240 ps at NOR2x1 and NOR3x1 gates. The adder
of ``Vc + dV`` and the saturation then follow in the same cycle.

The gap to the target of section 9 (WNS no worse than -50 ps) is therefore
about 190 ps, in one stage. The fixes, in order: choose the voltage source at
the end of cycle 7 so that cycle 8 starts from one register, and add timing
repair (``repair_timing``, LVT first, SLVT only from repair) after detailed
placement.

The early sign-off run on the second placement passed ``lock``,
``placement``, ``sdc``, ``constrained`` and ``exceptions``.

Clean checkout at 8 threads
---------------------------

The same scripts from a clean checkout with ``NUM_CORES = 8`` stopped in
detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 97 instances:
    [INFO DPL-0035]  wire816
    ...
    [INFO DPL-0035]  g_lane\[0\].u_lane/u_bank/u_ram_32
    [ERROR DPL-0036] Detailed placement failed.

The cells that fail are repair buffers, many of them on the nets of the
SRAM pins. Their cause is not yet found; the soft blockages beside each
macro's pin edge and the lane regions are the first suspects. The third run
at 6 threads had placed every cell. The thread count changes global placement,
so the result of this stage was not robust. The CI gate stops after scan
stitching (``07_scan_stitch.odb``), as the flow's gate requires no more, and
pins 6 threads.

flow, fourth
------------

Two changes to the flow closed most of the gap. Global placement no longer
runs timing-driven: its repair buffers joined no lane region and collected in
the north band, far from their loads, and the stage took 24 minutes. The lane
regions, which are made of several boxes, are released before legalization,
since the legalizer moved cells up to 70 um inside them and doubled the wire
length. The regions stay in the database as the record of the columns. A
clean ``make place`` at 6 threads took about 17 minutes, and a second clean
checkout (the CI run at the same commit, then ``make place``) gave the same
cells and the same WNS and TNS, and passed the floorplan and scan check on the
detailed placement too.

=========================== ============= =============
Figure                      third         fourth
=========================== ============= =============
die um                      192.672 x     192.240 x
                            120.420       120.150
core utilization, floorplan 53.7%         54.0%
cells                       77,249        77,252
utilization (core)          57.6%         57.8%
WNS ps                      -242.1        -12.3
TNS ps                      -51,172       -15.5
=========================== ============= =============

Worst slack by group in ``08_detail_place.rpt``::

    arm_stage  u_arm/arm_22[2]            -> full_sum_23[14]       -12.35
    lanes      g_lane[3].u_lane/forward_7 -> write_data[48]         57.17
    sequencer  vi_step                    -> u_seq.step_open       101.01
    outputs    u_arm/ns_arm_voltage[22]   -> ns_arm_voltage[22]    237.18
    summer     g_lane[5].u_lane/v_ins[22] -> u_summer.row_carry_13 408.62

The placed design is within the target of section 9 (WNS no worse than
-50 ps), with ideal clocks and before timing repair. The one failing group is
the arm stage's ``q_full`` multiplier tree (``full_sum_23``), fed from the
arm index register through a fanout of about 50. Still open from this run:
global placement stacks about 1,300 cells of each lane on its SRAM, and
legalization then pushes them out into dense rings at the macros' pin edges,
a routing risk that a lower overflow target, a higher density, hard blockages
and a cut region did not cure. Hold at FF reads -18 ps before parasitics and
the clock tree.
