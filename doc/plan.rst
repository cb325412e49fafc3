mmcs block specification
========================

The ``mmcs`` block is the switching-function solver for one converter station
of the HVDC valve-control test simulator. Every 250 ns solver step it takes
the gate state and switching times of all submodules, updates each capacitor
voltage, sums the inserted voltage of each arm and predicts each arm current
for the next step. The converter has six arms of ``32 * LANES`` submodules.
The block is one flat level, closed in ASAP7 at 1.0 GHz, with ``LANES = 6``
interpolation lanes, one 128x64 single-port SRAM per lane and a shared arm
stage.

The ports and registers are listed in the mmcs interface specification.
This document gives the function, the number formats,
the timing of the pipeline, resets, error handling, the floorplan and the
clocking.

Sizes
-----

============================== ================ ==================================
Quantity                       Value            Derivation
============================== ================ ==================================
Core clock                     1.0 GHz          250 times the 4 MHz step rate
Step                           250 cycles       nominal spacing of step strobes
Lanes ``L``                    6                parameter ``LANES``
Arms                           6
Submodules per arm             192              32 x ``L``
Words per step                 192              ``L`` submodules per word
Idle cycles per step           58               250 - 192, pipelines drain here
State bank words used          94 of 128        two submodules per 64-bit word,
                                                words 0 and 1 in registers
Arm latency                    22 cycles        limit 23, one cycle spare
Reset to ready                 129 cycles       1 (synchronizer) + 128 (clear)
============================== ================ ==================================

Normal operation
----------------

Event order
~~~~~~~~~~~

A step is a sequence of 192 valid words on ``vi_event``. The first word of a
step carries ``vi_step = 1``. Words may be separated by any number of bubble
cycles (``vi_event_valid = 0``). ``vi_step`` is ignored in a cycle without
``vi_event_valid``.

The n-th valid word of a step (n = 0 to 191) holds, in lane slice l, the event
of submodule ``l + L*(n mod 32)`` of arm ``n / 32`` (integer division). Arm k
therefore streams in words ``32k`` to ``32k + 31``. Word ``32k`` is the first
word of arm k and word ``32k + 31`` its last word.

Lane slice l occupies ``vi_event[26*l + 25 : 26*l]``:

============ =========== =========================================
Bits         Field       Meaning
============ =========== =========================================
25:24        ``code``    gate code
23:12        ``t_b``     second timestamp, unsigned, value/4096 of the step
11:0         ``t_a``     first timestamp, unsigned, value/4096 of the step
============ =========== =========================================

Lane l processes the submodules of its own sequence in word order, so that
its n-th event of the step is the n-th submodule of its sequence. It keeps
submodules ``2j`` and ``2j + 1`` of its sequence in word ``j`` of its state
bank (j = 0 to 95).

Gate codes and intervals
~~~~~~~~~~~~~~~~~~~~~~~~

Each event reduces to one interval ``[a, b]`` of the step, in units of 1/4096
of the step. The interval is formed from the timestamps as follows.

* The end point ``b`` is ``t_b``, except that ``t_b = 4095`` stands for the end
  of the step, ``b = 4096``.
* The start point ``a`` is ``t_a``.
* If ``t_a > b`` the two points are exchanged, so that ``a <= b`` always
  holds, and a word with code 01 or 10 sets status bit ``ORDER``. With
  ``t_b = 4095`` this can not happen.

The width is ``w = b - a`` (0 to 4096, value/4096) and the midpoint is
``m = (a + b) / 2``, held exactly as ``m2 = a + b`` (0 to 8192, value/8192).

============ ================================== =================== ==============
Code         Meaning                            Charge ``dV``       Duty ``D``
============ ================================== =================== ==============
00           bypassed all step                  0                   0
01           inserted from ``a`` to ``b``       ``P``               ``w``
10           bypassed from ``a`` to ``b``,      ``q_full - P``      ``4096 - w``
             inserted otherwise
11           blocked                            ``q_full`` if       4096 if
                                                ``charging``,       ``charging``,
                                                else 0              else 0
============ ================================== =================== ==============

``P`` is the charge over the interval (below). The timestamps are ignored for
codes 00 and 11. Switching once in a step is expressed with a step boundary as
one end: inserted from ``t_a`` to the end of the step is code 01 with
``t_b = 4095``, and inserted from the start of the step to ``t_b`` is code 01
with ``t_a = 0``. The same holds for code 10. Code 01 with ``a = b`` inserts
nothing and code 10 with ``a = b`` inserts for the whole step. No 2-bit code is
invalid.

Number formats
~~~~~~~~~~~~~~

``RNE(x / 2^k)`` is the integer nearest to ``x / 2^k``, with ties to the even
integer. ``SAT`` clamps to the range of the named format. ``U`` is unsigned and
``S`` two's complement, with the width in bits. Every quantity is an integer
in the unit of its format.

================ ======= ====================================================
Quantity         Format  Unit
================ ======= ====================================================
``t_a``, ``t_b`` U12     1/4096 of the step
``w``, ``D``     U13     1/4096 of the step (0 to 4096)
``m2``           U14     1/8192 of the step (0 to 8192)
``Vc``           U24     submodule voltage LSB, ``LSB_V``
``i0``, ``s``    S18     arm current LSB, ``LSB_I``; ``s`` is the current
                         change over one step
``kC``           U18     step/C, ``2^-20 LSB_V`` per ``LSB_I`` over one step
``wk``           U18     same unit as ``kC``
``P``, ``dV``    S18     ``LSB_V``
``q_full``       S18     ``LSB_V``
``v_ins``        U24     ``LSB_V``
``v_arm``        U24     ``256 LSB_V``
``v_term``       U24     ``256 LSB_V``
``R``            U18     ``2^-12 * 256 LSB_V`` per ``LSB_I``
``R*i0``         S24     ``256 LSB_V``
``e``            S26     ``256 LSB_V``
``kL``           U18     step/L, ``2^-24 LSB_I`` per ``256 LSB_V``
``di``           S18     ``LSB_I``
================ ======= ====================================================

Lane arithmetic
~~~~~~~~~~~~~~~

For each event the lane computes, in this order:

1. ``i_mid = SAT_S18(i0 + RNE(m2 * s / 2^13))``
2. ``wk = RNE(w * kC / 2^12)``, which never exceeds ``kC``
3. ``P = SAT_S18(RNE(i_mid * wk / 2^20))``
4. ``dV`` by the code, as in the table above, with
   ``SAT_S18(q_full - P)`` for code 10
5. ``Vc_new = SAT_U24(Vc + dV)`` and
   ``Vc_mid = SAT_U24(Vc + RNE(dV / 2))``
6. ``v_ins = RNE(Vc_mid * D / 2^12)``, which never exceeds ``Vc_mid``

``Vc`` is the submodule's voltage as held in the state bank. ``Vc_new`` is
written back and leaves on ``vi_vcap``. ``v_ins`` goes to the arm summer. The
multiplier of step 1 may add ``i0`` inside its tree, but it must round on the
product alone, so that the result equals ``i0 + RNE(m2 * s / 2^13)`` exactly.
A tie of the product is broken by the parity of the product's own bit 13,
never by the parity of the sum with ``i0``.

The arm values ``i0``, ``s``, ``kC``, ``q_full`` and ``charging`` are those of
the event's arm, from the arm table's snapshot for the step.

Arm voltage and current prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arm voltage is ``v_arm = SAT_U24(RNE(sum / 2^8))``, where ``sum`` is the
sum of the arm's 192 ``v_ins`` values (at most 32 bits). At the arm's close the
arm stage computes

* ``e = v_term - v_arm - Ri0``
* ``di = SAT_S18(RNE(kL * e / 2^24))``
* ``i_next = SAT_S18(i0 + di)``

with ``v_term`` the arm's terminal voltage for the step (see Terminal
voltages), and ``Ri0``, ``kL`` and ``i0`` from the arm table. The block sends
``v_arm`` on ``ns_arm_voltage`` and ``i_next`` on ``ns_arm_current``, one arm
per ``ns_arm_valid`` cycle, arms in order 0 to 5.

Arm table and snapshot rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arm table holds for each arm ``i0``, ``s``, ``kC``, ``R``, ``kL``,
``q_full``, ``charging`` and ``Ri0``. At the close of arm k the table takes

* ``i0 = i_next`` and ``s = di``
* ``R``, ``kL`` and ``kC`` copied from the register bank (the snapshot)
* ``q_full = SAT_S18(RNE(kC * (2*i0 + s) / 2^21))``, with the new values
* ``charging = (2*i0 + s > 0)``, with the new values
* ``Ri0 = SAT_S24(RNE(R * i0 / 2^12))``, with the new values

Every value an arm uses in one step therefore comes from one snapshot. The
snapshot is taken from the register bank as it stands after the clock edge
that registers the arm's ``ns_arm_valid`` (cycle 22 of the latency table). A
register write that reaches the core register bank at or before that edge is
in the snapshot. A write therefore takes effect from the step after its arm's
next close. After core reset every table entry is zero.

Terminal voltages
~~~~~~~~~~~~~~~~~

The network solver sends each arm's terminal voltage as one word on
``ns_vterm`` with the arm number on ``ns_vterm_arm`` and ``ns_vterm_valid``.
Words go into a pending set of six registers. When the first word of a step
(the one with ``vi_step``) is registered at intake, the whole pending set is
copied into the active set, and all arms of that step use the active set. A
terminal-voltage word registered at the port in an earlier cycle than the step
strobe word belongs to that step. One registered in the same cycle as the
strobe or later belongs to the following step. Arm numbers 6 and 7 are
ignored. The pending and active sets reset to zero on core reset, and the
pending set takes every word registered from edge 2 after the release
(section Clocks and resets), during the bank clear too.

With no bubbles, arm 5's outputs leave at cycle 213 of a step, so the solver
has the rest of that step (37 cycles) plus any idle time before the next
strobe to answer. A set completed after the next strobe applies to the step
after that.

Pipeline and latency
--------------------

Cycle 0 is the cycle that ends at the edge at which the intake register takes
the arm's last event word. The latency table gives the cycle at whose end each stage's result is
registered.

======================================================== ====== ============
Stage                                                    Cycles Ends at
======================================================== ====== ============
intake register, lane slice                              1      0
decode ``a``, ``b``, ``w``, ``m2``, ``D``, case          1      1
``i_mid`` and ``wk``: trees, rounded adds, ``+ i0``      3      4
``P = i_mid * wk``: tree, rounded add, case select       3      7
``Vc_new``, ``Vc_mid``                                   1      8
``Vc_mid * D`` tree, final add with rounding, spare      3      11
lane output register toward the summer                   1      12
summer across lanes (compress, add)                      2      14
arm accumulate, scale, round, saturate                   2      16
``e = v_term - v_arm - Ri0``                             1      17
``kL * e``, round, saturate                              3      20
``i0 + di``, saturate                                    1      21
output register ``ns_arm_*``                             1      22
======================================================== ====== ============

The arm latency is 22 cycles: ``ns_arm_valid`` for arm k is registered at the
end of cycle 22, counted from cycle 0 above. In terms of clock edges, if the
block registers the arm's last word at edge ``E`` then it registers the arm's
outputs at edge ``E + 22``, and a downstream register captures them at edge
``E + 23``. The testbench prints ``FIGURE arm_latency_cycles N`` with
``N = E_out - E`` measured this way, and the specification's limit is 23.

``Vc_new`` of an event is registered on ``vi_vcap`` at the end of cycle 9
after its intake cycle, in event order, one lane slice per lane:
``vi_vcap[24*l + 23 : 24*l]`` carries lane l's submodule and ``vi_vcap_valid``
marks the cycle.

The stream of one step, 192 words, takes 192 cycles without bubbles. The
testbench prints ``FIGURE stream_cycles N`` with ``N`` the number of clock
edges from the edge that registers a step's first word to the edge that
registers its last word, plus one, in the sustained workload without bubbles.
The specification's limit is 192.

Next-arm bus
~~~~~~~~~~~~

Each lane keeps its own copy of the values of the arm it is processing and
loads it when the first word of an arm reaches the stage that uses the value.
``s`` and ``kC`` are loaded at the end of cycle 1 for the multipliers of
cycle 2, ``i0`` at the end of cycle 3 for its addition in cycle 4, and
``q_full`` and ``charging`` at the end of cycle 6 for case select in cycle 7.

The next-arm bus carries the table entry of the next arm to be loaded, and
the lanes take ``s`` and ``kC`` from it. At the same edge the arm stage copies
the entry's ``i0``, ``q_full`` and ``charging`` into registers that move one
place a cycle along with the first word, and the lanes take the later values
from there. An arm's words therefore use one entry even when a strobe reloads
the bus before their later loads. The bus and these registers have enables of
their own and are clocked whenever they load.

The bus moves from arm k+1 to arm k+2 at the end of cycle 8 of the first word
of arm k+1, and after arm 5 it holds arm 0 of the next step through the idle
gap. A strobe word makes the bus load arm 0 at the edge that registers it, and
cancels the moves still due for the first words of the cut step. A table write
to the arm that the bus shows reloads the bus at the next edge, unless that
arm's first word has been taken by then. At one edge a strobe comes before a
move, and a move before a reload.

The arm table entry of a closing arm is written at the end of cycle 24, from
the snapshot taken after the edge that registers ``ns_arm_valid``. The terminal
voltage of an arm is taken from the active set when its last word is
registered, which gives the same result as the rule in Terminal voltages.

State banks
~~~~~~~~~~~

Each lane's bank is one ``fakeram7_128x64``. Word ``j`` holds submodule
``2j`` in bits 31:0 and submodule ``2j + 1`` in bits 63:32. Each half holds
``Vc`` in bits 23:0 and state bits in 31:24:

====== ==============================================
Bits   State
====== ==============================================
25:24  gate code of the last update
26     ``Vc_new`` clamped at full scale
27     ``Vc_new`` clamped at zero
31:28  zero
====== ==============================================

Bank words 0 and 1 are held in registers in each lane instead, with the
voltages only, and the SRAM's words 0 and 1 keep the zeros of the bank clear.

The port alternates on a free-running phase, reads on even cycles and writes
on odd cycles. An even event word reads its bank word at the next read phase,
and both halves are written back together once the odd event's ``Vc_new`` is
known. A read waits at most one cycle for its phase and a write at most one,
so bubbles never make the two collide. Address, write enable and chip enable
are registered in each lane beside its SRAM.

An even word's read reaches the SRAM at the end of its cycle 5, or of cycle 6
when cycle 5 is a write phase. A pair's write reaches it at the end of cycle 9
or 10 of the odd word, whose update ends cycle 8. The next step's even word of
bank word ``j`` follows that odd word by at least ``2j + 1`` words, so from
``j = 2`` up its read comes after the write. Words 0 and 1 are nearer, and
their registers are written at the end of each update's cycle 8.

A step cut after an odd number of words leaves an even word without its
partner. The lane finds it when the next step's first word reaches its update,
moves it to an entry of its own, and writes its bank word back with the stored
odd half at the first free write phase. An even word of the same bank word
whose read comes before that write takes its voltage from the entry instead,
and its own update then replaces the entry. A lone word of bank word 0 or 1
goes to its register. The pair write of the next step's words 0 and 1 leaves
the port free, so the entry is written or replaced before a later cut leaves
another lone word.

Clocks and resets
-----------------

============ ============ =============================== =======================
Clock        Port         Period                          Uncertainty setup/hold
============ ============ =============================== =======================
``clk``      ``clk``      1.0 ns (func), 10 ns (shift)    30 ps / 10 ps
``cfg_clk``  ``cfg_clk``  10 ns                           300 ps / 10 ps
============ ============ =============================== =======================

The two clocks are asynchronous. The register bank sits in the core domain
and the register-port pins meet ``cfg_clk`` registers only. The request and
the acknowledge cross through two-flop synchronizers. The held address, write
data and read data cross as qualified data, stable while the synchronized
level that qualifies them is set.

Both resets are active low. Each reset, assertion as well as release, passes
through a two-flop synchronizer in its own domain before it reaches any
synchronous-reset flop or clock-gate enable, so no flop sees a reset edge that
a clock did not launch. Each reset is also synchronized into the other domain.
Every clock gate in front of flops is enabled while its domain is in reset, so
the flops behind it take their reset values.

================== ============================================================
Reset              Effect
================== ============================================================
``rst_n``          The whole core domain: lanes, sequencer, arm table, register
                   bank (scales to zero, status cleared), terminal voltages.
                   In the ``cfg_clk`` domain the acknowledge path and
                   ``reg_ack`` are cleared, so a transfer in flight is
                   cancelled and the request stays pending.
``cfg_rst_n``      The ``cfg_clk`` side of the register port. The core ignores
                   requests and clears its request synchronizer while it sees
                   this reset. Core state, scales and status are kept.
================== ============================================================

Each reset must be held low for at least 40 ns (40 ``clk`` cycles and four
``cfg_clk`` cycles), with both clocks running, so that both synchronizers of
either domain see it. The two may overlap in any way.

After ``rst_n`` is released the core clears all 128 words of every state bank,
writing on every cycle with the phase suspended, which takes 128 cycles.
Intake and the register acknowledge are held off until the clear ends. Edge 0
is the first ``clk`` edge after ``rst_n`` rises, at which the first
synchronizer stage takes the high level. The core leaves reset at edge 1, the
lanes register clear addresses 0 to 127 at edges 2 to 129, and the block is
ready from edge 129: the first event word or register access can be taken at
edge 130. Status bit ``READY`` then reads one. Event words presented before
that are ignored, counted nowhere and set no status bit.

Because the assertion of a reset is synchronized too, a reset acts at the
third edge of each clock after the pin falls. At the first two edges the block
registers as usual, the outputs (``vi_vcap``, ``ns_arm_*``, ``reg_ack``,
``reg_rdata``) included, and the outputs that the reset clears take their reset
values at the third. A register access that the core completed before that
can still raise ``reg_ack`` up to two ``cfg_clk``
cycles after ``rst_n`` or ``cfg_rst_n`` falls, with correct read data, and
``reg_ack`` then falls with the reset. A transfer whose acknowledge a reset
cancels is taken again, and carried out again, if the host still holds
``reg_req`` once the reset ends. This is harmless for the scale registers. A
repeated write-one-to-clear of ``STATUS`` also clears bits set in between, so a
host that clears status should not rely on a transfer that a reset
interrupted.

Error cases
-----------

========================================= ================================================
Case                                      Behaviour
========================================= ================================================
bubble                                    no effect, the word order is kept
step strobe early                         a word with ``vi_step`` when the previous step
                                          has fewer than 192 words restarts the step at
                                          word 0 and sets ``STEP_EARLY``. The cut arm
                                          never closes and its table entry is kept. Its
                                          words already taken are processed with their
                                          own arm's values and written back. The first
                                          strobe after a core reset is not early and
                                          sets no ``STEP_EARLY``.
step strobe missing or late               a valid word without ``vi_step`` after word 191,
                                          or before the first strobe after reset, is
                                          dropped and sets ``STEP_LATE`` and no other bit
more than 192 words                       as a missing strobe
fewer than 192 words                      as an early strobe, at the next strobe
a word of code 01 or 10 had ``t_a > t_b`` timestamps exchanged, sets ``ORDER``
``Vc_new`` saturated                      written saturated, sets ``VC_SAT``
``i_next`` or ``di`` saturated            sent saturated, sets ``ARM_SAT``
========================================= ================================================

The status bits are sticky and cleared by writing one (mmcs interface
specification, Registers).

One case is outside the exact behaviour of the block. An early strobe less
than 25 cycles after arm 0's last word registered starts the new step's arm 0
on the table entry from before that close.

Floorplan
---------

The block is one flat level. Sign-off's timing of ``mmcs`` is therefore its
flat timing, with nothing hardened inside it.

The outline is a rectangle of 1.6:1 with its long edges north and south,
sized so that the synthesized standard cells and the six SRAMs of the first
full-size synthesis fill 54% of the core. The core sits 1.62 um inside the die
on every side. That synthesis gives the figures below (run ``flow``, floorplan
log). The floorplan takes the die from the settings since RTL freeze, so a
smaller netlist leaves the outline as it is.

======================= ==========================
Quantity                Value
======================= ==========================
standard-cell area      9,763 um2
SRAM area               2,167 um2 (6 x 16.72 x 21.6 um)
core area               22,096 um2
core utilization        54.0%
die                     192.240 x 120.150 um
core                    189.000 x 116.910 um
======================= ==========================

Size by unit
~~~~~~~~~~~~

The requirements estimate about 50,000 cells: 40,000 in the lanes, 6,000 in
the summer and arm-current predictor, and 4,000 in intake, sequencing and the
register port. The synthesized block has 76,331 standard cells, and the
placement after timing repair 83,934. The RTL of release 1.1 (findings S1 and
S2 removed, SRAM bank gates added) synthesizes to 75,954 cells, 76,680 after
timing repair (release run rel11e). With the short-step repair (record
*Short steps after an early strobe*) the RTL on ``main`` synthesizes to 77,101
cells, and run ``rel24`` placed 78,500 in its final block. The table below stays that of release 1.0. The planned size of each unit is its
synthesized count below, with nothing added or taken out. ``LANES`` stays 6,
because the six state banks (one per lane, held by the locked limits on SRAM
area) fix it, and the count stays under the cell ceiling of 100,000.

The figures come from ``make unit-size`` on run ``flow`` (record *Cells by
unit*). The flow's synthesis keeps only the lanes and the arm stage as modules
and flattens the other units into its top level (2,531 cells). The unit run
repeats it with every unit kept apart, which gives 2,767 cells for those units
and 76,679 for the block. Of the 348 cells more, 112 are the mapper's variation
between runs in modules that are the same in both. Flops are the flow's own,
counted by register name.

.. list-table::
   :header-rows: 1
   :widths: 20 9 11 7 53

   * - Unit
     - Estimate
     - Synthesized
     - Flops
     - Reason for the difference
   * - Lanes (six)
     - 40,000
     - 61,348 (10,143 to 10,241 each)
     - 7,092
     - Each lane has four Booth multipliers: ``wk = w * kC`` runs beside
       ``m2 * s``, so the chain stays three deep. With their rounding adders they
       make up 65% of a lane (7,796 of 11,943 cells with the parts kept
       apart). The products cross their stage registers in carry-save form
       (474 flops), the bank port with its write-back of pairs, lone words and
       word 0 takes 323 flops, and duty, code and address ride along the chain
       in 189 more. About 1,460 cells of each lane are inverters behind flops,
       which map to ``DFFHQNx1`` with an inverted output only, and fanout
       buffers.
   * - Summer
     - (with the predictor)
     - 930
     - 88
     - One carry-save compression of the six ``v_ins`` and a final adder.
   * - Arm stage (predictor)
     - (with the summer)
     - 12,564
     - 1,634
     - Beside the ``kL * e`` multiplier of the forward Euler step it holds two
       more, for ``q_full`` and ``Ri0`` of each arm's new table entry. The
       three with their rounding adders make up 54% of the stage (7,370 of
       13,719 cells with the parts kept apart). The arm table takes 690
       flops, the pending and active terminal-voltage sets with their port and
       close registers 340. The per-arm accumulation, which the requirements
       give to the summer, sits here too.
   * - Summer and predictor
     - 6,000
     - 13,494
     - 1,722
     - Most of the excess is the two multipliers for the table entries, the
       arm table and the terminal-voltage sets.
   * - Sequencer
     -
     - 137
     - 24
     - Word count, strobes, bank clear and SRAM phase only.
   * - Register bank
     -
     - 1,303
     - 351
     - Eighteen 18-bit scale registers (324 flops) with their write decode
       and read multiplexer, the read holding register, the status register
       and the request synchronizer.
   * - Register port
     -
     - 351
     - 53
     - Request, address, write data and read data held on ``cfg_clk``, and the
       acknowledge synchronizer.
   * - Reset synchronizers and top level
     -
     - 46
     - 8
     - Four two-flop synchronizers, the reset inverters, the OR of the lane
       status events, and the tie and buffers that hold ``scan_out`` low until
       the chains are stitched.
   * - Intake, sequencing and port
     - 4,000
     - 1,837
     - 436
     - Intake is the 26-bit slice register at the head of each lane, counted
       with the lanes. Every word is taken in its own cycle, so intake needs
       no buffer of its own, and the register port holds one transfer at a
       time.
   * - Block
     - 50,000
     - 76,679 (flow: 76,331)
     - 9,250
     - Lanes +21,348, summer and predictor +7,494, intake, sequencing and
       port -2,163.

The table gives the RTL of release 1.0. For release 1.1 only lane 0 builds
the output tags that the summer takes, and no register holds the reserved
bits 31:28 of a bank word (findings S1 and S2 of the design review). Its
synthesis (run ``rtl``, record *Cells by unit*) has 75,942 cells and 8,874
flops, which is 389 cells and 376 flops fewer than the same synthesis of the
release 1.0 RTL. No layout of it has been run, so the figures below are those
of release 1.0.

Layout adds the cells below. They are counted in the database of run ``flow``
after timing repair, whose repair report gives the same figures as ``flow4``
of the first full pass (1,895 hold endpoints, 4,701 hold buffers, 83,934
cells). Mux-D scan flops replace flops one for one and add no cell.

==================================== =========
Cells                                Count
==================================== =========
synthesized                          76,331
synthesized, taken out               -809
broadcast flop copies                317
broadcast copy inverters             386
port buffers                         462
slew, wire and setup repair          432
clock tree buffers                   1,321
clock tree dummy loads               709
clock tree latency buffers           61
SRAM clock delay buffers             23
hold buffers on scan inputs          660
hold buffers behind input ports      587
other hold buffers                   3,454
after repair, without tie cells      83,934
==================================== =========

Most of the cells taken out are the 766 buffers and inverters of the
broadcast nets, which the cloning step replaces by its copies (stage
databases ``06_global_place`` and ``07_clone_broadcast`` of run ``flow``).
Global routing and its repair bring ``flow4`` to 84,207 cells (record *First
full pass*). The gap from the
estimate of about 50,000 to the placed count of about 84,000 is therefore
26,331 cells of synthesized logic, mostly the lanes and the arm stage
above, and 7,603 cells from layout, of which 4,701 are hold buffers and
2,114 belong to the clock tree.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first full layout pass on, and so is the outline
that 54% utilization gives it. The outline below is fixed. Sign-off holds the
die area to it as a goal.

============= ================ ================ ==============
Outline       Width            Height           Area
============= ================ ================ ==============
die           192.240 um       120.150 um       23,097.6 um2
core          189.000 um       116.910 um       22,096.0 um2
============= ================ ================ ==============

The die is 1.6:1. A later change to the RTL needs a reason from a report, a
review or a failing test, and its commit names that reason.

The lanes stand as six columns side by side, each in front of its own group
of valve-interface pins on the south edge, so that no lane's wires pass
another lane. A region holds each lane's cells in its column. Events enter at
the south, the chain runs north, and ``v_ins`` leaves each column at its north
end into a band along the north edge. The band holds the summer, the arm
stage, the register port and its synchronizers, and the network-link
registers under their pins. It was sized for its cells at the band density of
release 1.0's netlist and stays 21.33 um high. The sequencer stands at the centre of the south
edge beside the valid and step pins.

The six SRAMs stand in one row at one height, at mid-height of the columns
beside the capacitor-update stage. Each stands inside its own column with its
pin edge (M4) toward the column's logic, so the macros of lanes 0 and 1, 2
and 3, and 4 and 5 stand back to back, lanes 0, 2 and 4 in orientation R0 and
lanes 1, 3 and 5 mirrored (MY). Soft blockages keep the channel mouths beside
the macros clear for hold buffers.

Pins run on M5 along the north and south edges and on M4 along the west
edge. The south edge carries the valve-interface bus in the order written in
the interface specification (section Pin order). The north edge carries the
network link west of the centre, the clocks and resets at the centre, and the
register port east of it. The west edge carries the scan ports.

Signals use M1 to M7. The power grid has rails on M1 and M2 and straps on M5
to M9. Every via array stands where two straps of the grid cross, so none builds
a pad wider than its layers allow. The SRAM supply pins join the M5 straps over
each macro.

============ ============ ============ ========== ==============================
Layer        Width (um)   Pitch (um)   Direction  Joins
============ ============ ============ ========== ==============================
M1, M2       0.018        0.54         rails      M5 by stacked vias
M5           0.12         5.4          vertical   M6
M6           0.288        5.4          horizontal M7
M7           0.544        10.8         vertical   M8
M8           1.6          5.4          horizontal M9
M9           1.6          50/9         vertical   block pins, bumps
============ ============ ============ ========== ==============================

Pitches are for one net, with VDD and VSS straps spaced evenly. M8 and M9
carry no signals, so they are spaced at the deck's 1 um rule for long edges,
and M7 gives up about 10% of its tracks. The chip's bumps stand 50 um apart
for each rail, VSS offset by half a pitch, and each 16 um bump covers three M9
straps of its net. The static drop must stay within 3% of the 0.7 V supply
on the workload's power. Run flow8 and release 1.0 (commit 01e9a1c, tag ``v1.0``) both give 1.09% on VDD
and 2.60% on VSS, so VDD holds 1.9 points of margin and VSS 0.4 points. Its worst point is a rail segment beside the
clock root buffers at the top edge of lane 2's SRAM, 16 mV above the cells
within 3 um of it (record ir-grid).

Clocking and scan
-----------------

``clk`` enters at the north centre. The clock tree uses M5 and above. Clock
gates (``ICGx1`` behind the ``clock_gate`` wrapper, test enable on
``scan_en``) gate each lane's stage groups by the valid entering them, the arm
table and the arm stage outside arm closes, and each scale register of the
register bank by its write. Each gate in front of flops has the synchronized
reset of its domain in its enable. Each SRAM is clocked through a gate of its
own, the bank gate, which its registered chip enable opens: the kit's model of
the macro draws 1.345 pJ on every clock edge, enabled or not, and the bank acts
only on enabled edges, so the gate changes nothing but that energy. The bank
holds no reset state, so that gate's enable leaves the reset out. Registers on port paths must reach the mean clock arrival within
5% of the period.

Every flip-flop is a mux-D scan flop, swapped in after synthesis, except the
eight flops of the four reset synchronizers, which ``test_mode`` bypasses.
Sixteen chains run on ``clk`` and one on ``cfg_clk``, stitched by location
column by column, each under 700 flops (at most 595 on ``clk`` and 53 on ``cfg_clk``
at this size). Scan shift runs at 100 MHz. Once the clock tree is built, the
``clk`` chains are cut again by clock leaf: the flops of each leaf net are
stitched in a row, the leaves taken column by column in order of their
centre, so that a link joins two flops of one leaf wherever it can. Each
chain visits its leaves from the latest clock arrival at the fast corner to
the earliest, so that a link between two leaves never captures later than it
launches.

The tree is built without dummy loads, since its leaves are driven by
``BUFx12f`` and ``BUFx16f`` and padding them to equal load moved no gate's
arrival by a picosecond (record clock-hold). Each SRAM's bank gate stands
beside the macro's clock pin, on the nearest leaf of the tree that clocks other
gates, with one buffer between the gate and the pin for a sharp edge. The
macro holds its inputs for 55 ps with derate, while its read data leaves
218 ps after the clock, so the SRAM gains on hold wherever it is clocked ahead
of the flops beside it. A delay buffer more is added only while the SRAM
would still lead those flops by 55 ps at the fast corner. In the trial run of
the bank gates the SRAMs led the flops beside them by -5 to +23 ps at the fast
corner on placement parasitics. Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which
the platform bars elsewhere.
