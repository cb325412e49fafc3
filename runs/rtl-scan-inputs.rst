The rtl check and the scan inputs
=================================

The ``rtl`` check of signoff 1.6d compares the final netlist with the RTL. It
failed on the routed database of flow3 and on its placement, and passed on
the placement of flow, fifth. To find the stage that changes its verdict, the
check was run alone (``--only rtl -D layout=STAGE``, one core) on each stage
database of run ``flow``, a rebuild of stages 01 to 11 from the committed
scripts.

=================== ======= ========================================== =========
Stage               Verdict Registers' next states                     Time
=================== ======= ========================================== =========
06_global_place     PASS    9,251 of 9,251 proved                      65 s
07_clone_broadcast  PASS    9,748 of 9,748 proved                      69 s
08_scan_stitch      OPEN    670 of 9,669 differ, and ``ns_arm_valid``  169 s
09_detail_place     OPEN    670 of 9,669 differ, and ``ns_arm_valid``  170 s
10_cts              OPEN    670 of 9,669 differ, and ``ns_arm_valid``  169 s
11_repair_timing    OPEN    687 of 9,669 differ, and ``ns_arm_valid``  145 s
=================== ======= ========================================== =========

On ``08_scan_stitch`` the check gives the figures of the pending row:

::

    note: 16 registers of the RTL have no partner: g_lane[5].u_lane.first_tag[5], g_lane[3].u_lane.first_tag[5], g_lane[4].u_lane.first_tag[5], ns_arm_valid, g_lane[5].u_lane.first_tag[4] and 11 more
    note: 598 registers of the final netlist have no partner: g_lane[0].u_lane.arm_kc[0]$_DFF_P__clone1, ...

and its ``points.txt`` lists the same register on both sides:

::

    only in the final netlist: g_lane[3].u_lane.first_tag[2]
    only in the RTL: g_lane[3].u_lane.first_tag[2]

Cause
-----

Scan stitching changes nothing that mode ``func`` can see. The netlists that
the check wrote from ``07_clone_broadcast`` and ``08_scan_stitch`` were compared
instance by instance. The second has 34 instances fewer, the 17 ``BUFx2`` and
``TIELOx1`` pairs that held ``scan_out`` low, and every other instance keeps
its cell and its connections except the SI pin, which 9,559 flops now have
on a chain. The kit's Liberty gives ``SDFHx1_ASAP7_75t_L`` the next state
``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!D`` with ``scan_en`` at 0,
as the configuration's ``[[inserted]]`` holds it. The broadcast copies, their
inverters, ``first_tag`` and the register that drives ``ns_arm_valid`` are
the same as in ``07_clone_broadcast``, on which the check passes.

The check's verdict still follows those pins:

========================================================= ======= ==================
Database                                                  Verdict Registers
========================================================= ======= ==================
08_scan_stitch                                            OPEN    670 of 9,669 differ
08_scan_stitch, every SI pin open                         PASS    9,748 proved
08_scan_stitch, SI pins of chains 8 to 16 only            OPEN    668 of 9,581 differ
08_scan_stitch, chains 8 to 16 less any one of 9, 10, 14  PASS
08_scan_stitch, ``--seed 2``                              OPEN    670 of 9,669 differ
08_scan_stitch, ``--seed 3``                              PASS    10,484 proved
========================================================= ======= ==================

Fifteen other sets of whole chains passed as well, and so did 24 copies that
kept a part of one chain. On ``08_scan_stitch`` the
check reads the RTL a second time with Yosys optimization (the folder
``rtl/read_slang-optimised``), which it does not do on ``07_clone_broadcast``
or on the copy with open SI pins. One SI pin is enough for that second
reading (``g_lane[3].u_lane/bank_address[2]``, whose SI is on the output of
``first_tag[7]``), but the check then passes.

A netlist that passes or fails with the draw of random points, and fails
only through pins that the hold makes inert, is a fault of the command. The
flow stays as it is, and the pending row stays a ``tool:`` row with the copy
script in ``tests/cases/scan_inputs`` as its case.

Not done
--------

No hand-written netlist reproduces the fault. Netlists of two to four
registers, with a merged register, a cloned register and stitched SI pins,
pass, and none of them brings the second reading of the RTL. The check was
not run on ``12_global_route`` or the routed database of this rebuild.
