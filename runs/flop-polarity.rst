Flop polarity in synthesis
==========================

Synthesis maps every plain flop to ``DFFHQNx1_ASAP7_75t_L``, whose only
output is QN, so ``dfflibmap`` places an inverter after each flop. ABC
absorbs that inverter where the flop feeds logic. It cannot where the flop
drives another flop's D directly, a port of a kept module (lane, arm stage,
state bank) or an SRAM pin. Run ``base`` is release 1.0's synthesis and
floorplan rebuilt from the same checkout. On its floorplan database
``scripts/flop_inverters.tcl`` counts 4,431 inverters on the outputs of
9,250 flops, classed by what each inverter drives and by whether the flop's
QN has other loads.

A flop can keep its value inverted instead (D' = NOT D, so that QN carries
the true value). A direct link between two flops then needs no inverter when
their polarities differ, a flop that drives a port or an SRAM input needs
none when it is inverted, and one fed from a port or an SRAM output needs
none when it is not.

Change
------

The attempt (commit ``dd3943e``) gave the Makefile's synthesis its own
``SYNTH_SCRIPT``, which ran the ORFS script unchanged except for one step
before ``dfflibmap``. In each module the flop links, ports and macro pins
were read from a copy of the design without its logic. The flops were
two-coloured along the links, starting from those that a port or an SRAM
pin fixes, and single flips followed while one saved an inverter. Each
chosen flop was then marked with an initial value of 1, and ``zinit`` put a
NOT on its D and its Q and flipped its reset value. The step was a Tcl
procedure named ``dfflibmap``, defined before the ORFS script imports the
Yosys commands, which leaves an existing procedure in place. Flops keep
their names (the 9,250 instance names of runs ``base`` and ``pol`` are the
same). The Yosys log of run ``pol``:

::

    flop polarity: arm_stage$mmcs.u_arm, 124 of 1634 flops inverted, inverters on links 130 before, 0 after
    flop polarity: lane$mmcs.g_lane[0].u_lane, 332 of 1182 flops inverted, inverters on links 451 before, 0 after
    flop polarity: mmcs, 401 of 524 flops inverted, inverters on links 408 before, 1 after

Each of the six lanes gives the same line, so 2,517 flops are inverted. A
second synthesis from an export of that commit (run ``pol2``) gave the same
netlist as run ``pol`` apart from the source paths in its attributes.

Results
-------

Synthesis figures are from ``01_synth_stat.txt``, inverters on flop outputs
from ``scripts/flop_inverters.tcl`` on ``02_floorplan.odb``, and slack from
the floorplan database (SS corner, mode ``func``, ideal clocks and no wires).

============================== ============== ==============
Figure                         base           pol
============================== ============== ==============
Cells                          76,337         72,496
Flops                          9,250          9,250
Inverters                      7,294          4,443
Area, um2                      11,826.8       11,595.4
Die from the floorplan, um     192.240 x      190.512 x
                               120.150        119.070
Worst setup slack of clk, ps   237.7          216.6
Endpoints of clk below 300 ps  164            205
============================== ============== ==============

=================================== ========== ==========
Inverters on flop outputs           base       pol
=================================== ========== ==========
registers alone                     1,388      0
registers shared                    184        0
macro alone                         414        0
port alone                          186        0
port shared                         20         0
mixed alone                         186        1
mixed shared                        294        0
logic alone                         822        398
logic shared                        937        902
all                                 4,431      1,301
=================================== ========== ==========

The worst endpoint of run ``pol`` is ``u_arm/resistive_sum_23[11]`` (216.6 ps
against 269.6 ps in run ``base``), and the twelve after it are the arm
stage's entry registers (``g_entry[*].ri0[16]`` at 220.8 ps against 454.7 ps,
``q_full[17]`` at 219.3 ps against 351.4 ps). Neither these registers nor
the carry-save registers that start their paths are inverted, but ABC
mapped the adder between them differently, and the worst path to
``g_entry[0].ri0[16]`` passes 17 gates where run ``base`` has 12. The mean
of the 100 worst endpoint slacks of ``clk`` falls from 273.3 to 239.7 ps.
The change therefore costs setup slack at synthesis. Placement and repair
were not run to confirm or recover it.

The floorplan sizes the die from the synthesized area, so the smaller
netlist of run ``pol`` gives a die of 22,684 um2 against the fixed outline of
192.240 x 120.150 um (23,097 um2). Any area saved in synthesis needs the
floorplan to take the outline as fixed before it can land.

Equivalence
-----------

The ``rtl`` check (``signoff run signoff/mmcs.toml --only rtl -D run=pol -D
layout=02_floorplan``) fails on run ``pol``:

::

    FAIL  rtl          3 of 6 items passed, 271 s
            fail outputs: 207 of 221 outputs differ from the RTL: reg_ack, vi_vcap_valid, ns_arm_current[0], ns_arm_current[1], ns_arm_current[2] and 202 more
            fail registers: 8576 of 8888 registers' next states differ from the RTL: g_lane[0].u_lane.address_1[0], g_lane[0].u_lane.address_1[1], g_lane[0].u_lane.address_1[2], g_lane[0].u_lane.address_1[3], g_lane[0].u_lane.address_1[4] and 8571 more
            fail macros: 414 of 444 macro inputs differ from the RTL: g_lane[5].u_lane.u_bank.u_ram/addr_in[0], g_lane[5].u_lane.u_bank.u_ram/addr_in[1], g_lane[5].u_lane.u_bank.u_ram/addr_in[2], g_lane[5].u_lane.u_bank.u_ram/addr_in[3], g_lane[5].u_lane.u_bank.u_ram/addr_in[4] and 409 more
            note: 1 registers of the RTL have no partner: ns_arm_valid

Clocks, resets and ports pass. ``points.txt`` lists 8,576 registers, 206
outputs and 414 macro inputs as differing and ``ns_arm_valid`` as found only
in the RTL. No point is left undecided, and none rests on random runs. The
same check on run ``base`` passes in 70 s with 9,251 of 9,251 registers, 221
of 221 outputs and 444 of 444 macro inputs proved. The check compares the
netlist with the RTL register by register from matching start states, so a
register that stores the complement of its RTL partner differs, and so does
every register, output and SRAM pin that reads one of the 2,517 inverted
flops.

Gate-level simulation passes (``--only gatesim -D run=pol -D
layout=02_floorplan``, 22 of 22 items in 192 s). Every test of the bench
passes on the synthesized netlist and on the floorplan's netlist, from three
random starts and from all ones, so the inverted flops behave as the RTL in
every test that was run. A simulation is no proof, however, and the ``rtl``
check stays failed.

Outcome
-------

The measure saves 3,841 cells (5.0%) and 231 um2 of synthesized area, but
the sign-off's ``rtl`` check cannot prove it, so the synthesis of release
1.1 stays as in release 1.0. The change was reverted, and
``scripts/flop_inverters.tcl`` stays for the count. Declaring the
inverted flops as retimed registers, or renaming them, would leave their
function to random runs or hide it from the proof, and was not done. The
measure can return when the ``rtl`` check pairs registers of opposite
polarity, together with a fixed outline in the floorplan and a placed run
that shows the setup slack.

Not run: placement and later stages, power, the scan shift simulation, and
every sign-off check except ``rtl`` and ``gatesim``.
