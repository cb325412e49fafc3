mmcs integration notes
======================

The simulator chip carries two ``mmcs`` blocks, one for each converter
station. Each instance is the same hard block of 192.240 x 120.150 um with its
own clocks, resets, register port and scan chains. Its south edge abuts the
station's valve-interface block with no routing channel, and its north edge
faces the network solver across the spine. The figures below come from
release 1.0 (commit 01e9a1c, tag ``v1.0``, run ``release``, record
*Release 1.0*), the signed-off routed
database that the hand-off views are built from.

Release 1.0 is signed off: ``signoff run`` gave SIGNOFF PASS in both modes.
The block on ``main``, with the repair of the short-step faults, is signed
off too, on run ``rel24`` (record *Short steps after an early strobe*), and
its hand-off views read back clean, but no release has been cut from it, so
the figures here stay those of release 1.0 unless a run is named. On run
``rel24`` the workload power estimate was 34.93 mW, the drop 0.72% on VDD
and 1.87% on VSS, the port-register skew 45.1 ps at SS, and the scan chains
15 of 597 flops, one of 588 (chain 15, which does not invert) and one of 53.
The chip-level points that are not yet specified are listed under Open
items at the end of this document.

Placement on the chip
---------------------

========================== ===================================================
Edge                       Contents
========================== ===================================================
south (M5)                 valve-interface bus, 303 pins in the order of the
                           mmcs interface specification, section Pin order
north (M5)                 network link west of the centre, clocks and resets
                           at the centre, register port east of the centre
west (M4)                  ``scan_in``, ``scan_out``, ``scan_en``,
                           ``test_mode``
========================== ===================================================

The pin order runs from west to east with the block in orientation R0, and the
valve-interface block's bus is written in the same order. An instance placed
mirrored about its vertical axis reverses that order, so the abutting bus must
be mirrored with it. The power analysis also assumes the bump positions given
under Power, and these move with the orientation. The position and orientation
of each instance on the chip are not yet specified.

Signals use M1 to M7 and the power grid uses M8 and M9. The abstract obstructs
every layer from M1 to M9 over the core, so the chip can route nothing across
the block.

Clocks and resets
-----------------

============= ========== ================= ================= =================
Clock         Frequency  Period, ``func``  Period, ``shift`` Uncertainty
                                                             setup / hold
============= ========== ================= ================= =================
``clk``       1.0 GHz    1.0 ns            10 ns             30 ps / 10 ps
``cfg_clk``   100 MHz    10 ns             10 ns             300 ps / 10 ps
============= ========== ================= ================= =================

Both clocks enter at the north centre and are asynchronous to each other. The
block builds its own tree from each pin. Registers on port paths are clocked
within 5% of the period (50 ps) of the tree's mean arrival, and release 1.0
gives 30.8 ps at SS, at ``u_arm/bus_arm[1]``.
Whether the two instances share their clocks, resets and register host is not
yet specified.

``rst_n`` resets the core domain and ``cfg_rst_n`` the ``cfg_clk`` side of the
register port. Both are active low and asynchronous at the pins. Each passes,
assertion as well as release, through a two-flop synchronizer in its own
domain and is synchronized into the other domain too, so a reset acts at the
third edge of each clock after the pin falls. The outputs are registered as
usual at the first two edges, and those that the reset clears take their reset
values at the third. The chip must obey the
following rules, which are taken from the mmcs block specification, section
Clocks and resets.

* Each reset is held low for at least 40 ns (40 ``clk`` cycles and four
  ``cfg_clk`` cycles) with both clocks running. The two resets may overlap in
  any way.
* After ``rst_n`` is released the core clears its six state banks. Counting
  from edge 0, the first ``clk`` edge after ``rst_n`` rises, at which the
  first synchronizer stage takes the high level, the block is ready at edge
  129 and takes its first event
  word or register access at edge 130. Status bit ``READY`` then reads one.
* Event words presented before that are ignored. A register request is held
  without an acknowledge until the clear ends.

Port budgets
------------

Every port delay in the constraints counts from the clock pin of the register
whose arrival is nearest the mean of its clock's tree at all three corners.
This is not the block's clock pin. That register for ``clk`` is
``u_summer.row_sum_13[18]``, named in the constraints. On flow8 it was
clocked 273 ps after ``clk`` at SS; release 1.0 keeps flow8's clock tree
cells, and the arrival at that register was not read again. The mean
arrival of the ``clk`` tree in release 1.0 is 299 ps at SS. Every
minimum delay is zero, and every input is driven by a ``BUFx2_ASAP7_75t_L``.

=================== ======================= =========== ========== ========== =======
Interface           Ports                   Clock       Input max  Output max Load
=================== ======================= =========== ========== ========== =======
valve interface     ``vi_event``,           ``clk``     450 ps     400 ps     4 fF
                    ``vi_event_valid``,
                    ``vi_step`` in,
                    ``vi_vcap``,
                    ``vi_vcap_valid`` out
network link        ``ns_vterm``,           ``clk``     550 ps     550 ps     10 fF
                    ``ns_vterm_arm``,
                    ``ns_vterm_valid`` in,
                    ``ns_arm_*`` out
register port       ``reg_*``               ``cfg_clk`` 4 ns       4 ns       10 fF
scan chains 0 to 15 ``scan_in[15:0]``,      ``clk``     period/4   period/4   10 fF
                    ``scan_out[15:0]``
scan chain 16       ``scan_in[16]``,        ``cfg_clk`` 2.5 ns     2.5 ns     10 fF
                    ``scan_out[16]``
test controls       ``scan_en``,            ``clk``     period/4
                    ``test_mode``,
                    ``rst_n``
register reset      ``cfg_rst_n``           ``cfg_clk`` 2.5 ns
=================== ======================= =========== ========== ========== =======

A quarter of the ``clk`` period is 250 ps in mode ``func`` and 2.5 ns in mode
``shift``. The wire from each reset pin to its synchronizers is also bounded,
to one period of its own clock and without a hold check.

The neighbours must meet each budget at the block's pins. An input must be
valid within its maximum delay after the reference edge and must not change
before that edge. An output is valid with the maximum delay still to run
before the next edge, which is what the neighbour has for its wire and setup.
The neighbour's own hold time and any skew between its clock and the block's
reference register are left to the chip. Because the budgets count from a
register's clock pin, they apply to the netlist and not to a timing model.
Hold at a neighbour's input must be timed flat on the netlist and SPEF,
because a model has only the latest clock-to-output arc.

Scan
----

The block has 17 mux-D scan chains. The 16 chains on ``clk`` hold at most 595
flops each, and the one on ``cfg_clk`` (bit 16) holds 53. Every flop is on a
chain except the eight flops of the four reset synchronizers. In shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. ``scan_en``
selects every scan input and opens every clock gate. ``test_mode`` bypasses
the reset synchronizers, so that the resets act straight from their pins.
Both must be low in functional operation.

The kit's scan flop (``SDFHx1_ASAP7_75t_L``) has an inverted output ``QN``
only, so every flop inverts the bit that it shifts. A chain inverts its
pattern when the count of inversions along it, flops and inverters together,
is odd. ``make scan-shift`` traces each chain from ``scan_out`` back to
``scan_in``, prints its length and inversion, and shifts a pattern through it.
On release 1.0 it passed on all 17 chains, in 659 shift cycles. Chains 0 to
14 hold 595 flops each, chain 15 holds 581 and chain 16 holds 53, and every
chain inverts: the bit read at ``scan_out`` is the complement of the bit
shifted in at ``scan_in``.

Power
-----

The block has one supply net of each polarity, ``VDD`` and ``VSS`` at 0.7 V.
Their pins are the M9 straps. These are 1.6 um wide and come every 50/9 um for
each net, and VDD and VSS alternate. A VDD strap lies under the centre of each
VDD bump and a VSS strap under each VSS bump, which puts VDD straps at
x = 25 + 50k um.

The block was analysed with the chip's bumps on a 50 um grid for each rail and
VSS offset by half a pitch in both directions. This puts VDD bumps at x = 25,
75, 125 and 175 um and y = 25 and 75 um, and VSS bumps at x = 50, 100 and
150 um and y = 50 and 100 um, in the block's coordinates. Each 16 um bump
covers three M9 straps of its net. The sign-off configuration feeds every
covered strap at three points 6 um apart (``power.sources``, 72 points on VDD
and 54 on VSS).

================== ================= ================= ===================
Rail               Static drop       Limit             Worst point
================== ================= ================= ===================
VDD                7.6 mV, 1.09%     21 mV, 3%         lane 2 SRAM supply
                                                       pin
VSS                18.2 mV, 2.60%    21 mV, 3%         rail beside the
                                                       clock root buffers
                                                       at lane 2's SRAM
================== ================= ================= ===================

The drop was computed by ``signoff run`` on release 1.0 at the TT workload
power estimate of 45.57 mW; flow8 gave the same drop on both rails (record
*Power grid and static IR drop*). The drop in the chip's own
grid, bumps and package comes on top of these figures, since the drops of the
levels add. The split of the 3% limit between the block and the chip is not
yet specified. If the 3% has to cover both levels together, the chip's part
is what release 1.0 leaves, 1.9 points (13.4 mV) on VDD and 0.4 points (2.8
mV) on VSS. Bumps placed anywhere other than the positions above are outside the
analysis.

SRAM model
----------

The six state banks are ``fakeram7_128x64`` macros of the kit, and the kit
provides only abstract views of them. Their timing is a typical-only model.
Sign-off reads it at every corner with twice the OCV derate (0.90 early, 1.10
late), so every path through a macro is an estimate. The kit's model has no
power data beyond a clock-pin energy of 1.345 pJ on every rising and falling
edge. Sign-off counts that energy (16.18 mW of release 1.0's 45.57 mW for the
six macros) and the specification's 1.5 mW a macro on top, about 4.2 mW a
macro in all. The block's workload power of each release, the saving of the
SRAM clock gates and the SRAM share of the drop are therefore estimates. The
kit ships no layout for the macro, so the SRAM cell in the GDS is empty. How
the chip fills it is not yet specified.

Hand-off views
--------------

``make handoff`` builds the GDS, abstract, Liberty timing models of mode
``func`` at SS, TT and FF, logic and physical netlists, SPEF and the SDC of
both modes from the final database into ``build/$(RUN)/handoff/``. ``make
handoff-check`` reads every view back as a new user would and writes one PASS
or FAIL line for each item to ``build/$(RUN)/handoff_work/check/summary.log``.
The views, their content and the checks are described in the README, section
Hand-off views. None of the views is committed.

The models carry no derate and no uncertainty, which the chip applies. They
are written without any driving cell, since ``write_timing_model`` counts a
port's driving cell into its arcs and the chip's own driver comes on top.
The three SPEF files are one extraction, since the kit has one set of
rules. Under ``mmcs_shift.sdc`` OpenSTA passes no clock edge through an
``ICGx1`` whose ``SE`` is held at 1, so a plain read leaves the registers
behind the clock gates without checks. Sign-off times them.

On release 1.0 every copy, GDS, abstract, netlist, SPEF, SDC and model item
passed the read-back. Against the netlist with its SPEF, under the same
port constraints and a ``BUFx2_ASAP7_75t_L`` on each input, the models
read input setup 1.1 to 4.5 ps better and input hold 0.8 to 4.6 ps worse,
output setup 0.2 to 0.7 ps better, and output hold 4.5 to 23.2 ps better
(the latest clock-to-output arc). Input setup at a model is therefore to be
taken with 5 ps of margin, and hold at a neighbour's input is to be timed
flat on the netlist and SPEF.

Open items
----------

The block meets every limit that ``signoff run`` checks, and
``signoff/pending`` is empty. What stays open for the chip:

* The chip-level points that are not yet specified: the position and
  orientation of each instance, the share of the IR-drop limit held by the
  chip grid, the clock skew between the block and its neighbours, whether
  the two instances share clocks, resets and a register host, and the
  layout of the SRAM cell.
* The SRAM figures rest on the kit's typical-only abstract views.
* The block has 84,298 placed cells against the requirements' figure of
  about 50,000.
