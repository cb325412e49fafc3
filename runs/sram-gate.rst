SRAM clock gates
================

The split of release 1.0's workload power (record power-split) gives the six
SRAMs 25.18 of 45.57 mW. The kit's model of ``fakeram7_128x64`` gives its
clock pin a rise and a fall energy of 1.345 pJ each, with no ``when``
condition, so every SRAM draws 2.69 pJ a cycle whether its chip enable is set
or not: 16.1 mW for six SRAMs at 1 GHz. The sign-off adds the 1.5 mW of
``power.macro_mw`` for each SRAM on top, which no design change moves.

The bank acts only on edges at which its registered chip enable is set (the
project's model of the macro, ``rtl/sim/fakeram7_128x64.sv``, does nothing
on the others), so a clock gate that its chip enable opens changes nothing
but the clock pin's energy. A count of enabled edges in the workload test
(seed 1) of the bench, with a copy of the ``state_bank`` wrapper that counts
its clock edges and the edges with ``chip_enable`` set, gave for each of
the six banks::

    DUTY mmcs_tb.dut.g_lane[0].u_lane.u_bank edges 3766 active 1656

so each SRAM is enabled on 44% of the workload's cycles, and the gates
should take about 56% of 16.1 mW, 9 mW, off the SRAMs' power.

Change
------

- RTL: each lane clocks its ``state_bank`` through a ``clock_gate`` of its
  own (``u_gate_bank``), enabled by the registered chip enable
  ``bank_enable``, test enable on ``scan_en``. The enable leaves out the
  reset, since the bank holds no reset state.
- Clock tree (``flow/cts.tcl``): the bank gate takes the place that the SRAM's
  clock pin had. It is moved beside the pin before the tree is built, taken
  off the tree, and joined after it to the nearest leaf that clocks other
  gates. One buffer between the gate and the pin keeps the edge sharp, since
  an ``ICGx1`` gives 330 ps of transition into the pin's 25 fF at SS.

Function
--------

``signoff run signoff/mmcs.toml --only bench,coverage,mutants`` on the new
RTL (run ``rtl-gate``): bench 15 of 15, coverage passed, mutants 93.3% of
30 and 95% of 20 in control logic, the same as release 1.0, with the stream
of 192 cycles and the arm latency of 22 cycles unchanged.

Trials
------

The first trial joined each gate to the nearest leaf found by walking the
tree through ``clkbuf`` cells, as the SRAM pins were joined before. The
builder's latency balancing puts ``delaybuf`` cells at the top levels, so
that walk reached two leaves of the tree, and the gates of lanes 0 to 4 went
on one leaf whose driver stood up to 128 um away (slew 133 ps at SS). The
walk now passes every buffer. The second trial then put two gates on leaves
of the register tree, 40 to 48 ps after the flops beside their SRAMs, so a
gate now joins only a leaf that clocks other gates. The third trial ran to
global route (run ``trial``, commit a8af2d9's flow on the new RTL):

================================== ============== ==============
Figure                             rel11b         trial
================================== ============== ==============
SRAM lead over the flops beside    11.8 to 39.6   -5.2 to 23.1
it, FF, placement parasitics, ps
Hold buffers in repair             1,178          1,767
Cells after repair                 76,100         76,680
Setup at global route, SS, ps      -4.15          -8.86
Hold at global route, FF, ps       +8.01          +8.02
Global route overflow              0              0
Wire length at global route, um    544,455        544,826
================================== ============== ==============

The gate and its buffer put about 25 ps between the leaf and the SRAM, so
the SRAMs lead the flops beside them by less, and hold repair added 589
buffers more, most on SRAM inputs. The cells stay under the goal of 80,000.
Setup at global route is 4.7 ps worse; release run rel11b gained 15.6 ps
from global route to the ECO repair, on extracted wires.

Release run rel11e, from a clean clone of commit 0580952, repeated this
trial to the cell up to global route and failed later in its ECO route
(record release-1.1). Its ECO-repaired database, taken through the final
stage apart from the run, gave ``power_mw=34.6`` in the sign-off's power
check, against 43.626 mW for rel11b's, which had no gates. ``make
power-split`` puts the SRAMs at 16.139 mW against 25.180 mW (-9.04 mW, the
count above predicted 9.0 mW), the clock tree at 5.014 mW against 5.030 mW
with the six gates in it, and the other groups within 0.03 mW.
