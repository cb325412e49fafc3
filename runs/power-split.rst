Power split of release 1.0
==========================

The sign-off's power check gives the workload power of the block and its
split into the timer's own groups, but not by unit. ``make power-split``
(``scripts/power_split.py``) reads the check's table of every instance and
its report and splits the same total by group and by unit.

Run
---

The database is a rebuild of release 1.0 from commit 5a1c64d, run
``release`` on this machine, from synthesis through the ECO route (four
rounds) and the final stage. Its GDS had not been written, and the power
check, which reads the final database and netlist, ran without it::

    nice -n 5 signoff run signoff/mmcs.toml --only power -D run=release -j 4 --out build/signoff/power10

    PASS  power        4 of 4 items passed, 263 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=45.569

Its workload ran 3,765.75 ns and drew 171.6 nJ at TT in mode ``func``, with
100% of 296,501 pins annotated. The total of 45.5687 mW equals release
1.0's recorded 45.57 mW (45.5687 mW in its sign-off record).

A first attempt of the same command stopped after 182 s with ``openroad
exited with -15: no output`` in the power session, when the machine ran
short of memory beside two layout runs. It was run again once memory was
free.

Groups
------

Each group is formed from the columns of ``power/instances.tsv`` (cell,
internal, switching and leakage power):

* clock tree: internal and switching power of the clock gates (``ICG``
  cells) and of the clock tree stage's buffers, dummy loads and delay
  buffers (names ``clkbuf_``, ``clkload``, ``delaybuf_`` and
  ``sram_clock_delay_``);
* registers: internal and switching power of the flops and latches
  (``DFF``, ``SDF``, ``DHL``, ``DLL`` cells);
* SRAM: internal and switching power of the six ``fakeram7_128x64``, plus
  the 1.5 mW that ``power.macro_mw`` adds to each, which the table leaves
  out;
* combinational: internal and switching power of every other instance;
* leakage: leakage of every instance.

============== ======= =====
Group          mW      Share
============== ======= =====
clock tree     5.992   13.2%
registers      5.124   11.2%
combinational  8.384   18.4%
SRAM           25.181  55.3%
leakage        0.887   1.9%
total          45.569
============== ======= =====

The SRAM group holds 16.181 mW of the macros' Liberty power and 9.0 mW
from ``power.macro_mw``, so more than half of the block's power rests on
the kit's typical-only abstract model and is an estimate. The check's own
groups, each with its leakage, are clock 6.004 mW, sequential 5.151 mW,
combinational 8.459 mW and macro 25.954 mW.

Units
-----

An instance belongs to a unit by its name: ``g_lane[N]`` for lane N, and
``u_arm``, ``u_summer``, ``u_seq``, ``u_regbank`` and ``u_regport``,
followed by ``/`` for a kept module or ``.`` for a flattened one. Every
other instance counts in the rest of the top.

=============== ========== ========= ============= ====== ======= ====== =====
Unit            Clock tree Registers Combinational SRAM   Leakage Total  Share
=============== ========== ========= ============= ====== ======= ====== =====
lane 0          0.083      0.800     1.240         4.197  0.142   6.460  14.2%
lane 1          0.051      0.791     1.256         4.197  0.142   6.437  14.1%
lane 2          0.058      0.792     1.274         4.197  0.142   6.463  14.2%
lane 3          0.074      0.794     1.264         4.197  0.142   6.470  14.2%
lane 4          0.101      0.793     1.265         4.197  0.142   6.496  14.3%
lane 5          0.077      0.791     1.245         4.197  0.141   6.451  14.2%
arm stage       0.031      0.211     0.121         --     0.017   0.379  0.8%
summer          0.003      0.067     --            --     0.000   0.070  0.2%
sequencer       --         0.034     --            --     0.000   0.034  0.1%
register bank   0.007      0.040     --            --     0.001   0.048  0.1%
register port   --         0.007     --            --     0.000   0.007  0.0%
rest of the top 5.509      0.005     0.720         --     0.020   6.255  13.7%
total           5.992      5.124     8.384         25.181 0.887   45.569
=============== ========== ========= ============= ====== ======= ====== =====

Figures are in mW. The split adds up to the report's ``power_mw`` to
better than 0.001%, and the column sums equal the report's internal,
switching and leakage figures.

Limits of the split
-------------------

The unit split follows names only. The clock tree stage names its buffers
after the net they drive (``clkbuf_3_1_0_g_lane[4].u_lane/...``), so every
tree buffer, those behind the lanes' clock gates included, counts in the
rest of the top (5.509 mW), not in its unit. Hold, port and repair buffers
at the top count there too. The flattened units keep only their registers'
names, so the logic of the summer, sequencer, register bank and register
port counts in the rest of the top as well, and their rows hold their
registers, clock gates and leakage only.

Not checked: the rebuild's sign-off beyond the power check, and its
database against release 1.0's byte for byte.

Release 1.1
-----------

No release run of 1.1 has reached the final stage. The split of the ECO-repaired
databases of release runs rel11b (before the SRAM clock gates) and rel11e
(with them), each taken through the final stage apart from its run, is in
record release-1.1: 43.626 and 34.600 mW, the SRAMs 25.180 and 16.139 mW.
