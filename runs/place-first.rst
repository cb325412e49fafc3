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
so the result of this stage is not yet robust. Until it is, the CI gate stops
after scan stitching (``07_scan_stitch.odb``), which passed the floorplan and
scan check there.
