Short steps after an early strobe
=================================

After an early strobe the block must still process every word it took with
its own arm's values and write each back, bit-exact with the reference model.
Three faults broke this, and each left a wrong voltage in a state bank that
later steps integrated from. Three of the four cases that the block
specification listed as outside the exact behaviour were parts of them.

Causes
------

Bank read ahead of a waiting pair write
    A step of 4 words, a bubble and a full step. Word 3's update (bank word 1)
    fell in a read phase, so its pair write waited a cycle, and the full
    step's word 2 read bank word 1 in that same phase. The SRAM returned the
    old word, and nothing compared a read address with a pending write.

Lone entry replaced
    A step of 5 words, a bubble, a step of 1 word and a full step. The lone
    even word 4 moved to the lane's single entry when the 1-word step's word 0
    reached its update, before a free write phase came. The next step's
    word 0 then captured again, and since it matched its own waiting word 0
    it cleared the entry, which held word 4.

Cut arm on arm 0's values
    A step cut after 33 words, so that word 32 is arm 1's only word, and the
    next strobe at once. The lanes load ``i0`` and ``q_full`` two and five
    cycles after ``s`` and ``kC``, and the strobe had reloaded the next-arm bus
    with arm 0 in between.

Repair
------

- Each lane keeps bank words 0 and 1 in registers, voltages only, and never
  reads or writes them in the SRAM. A pair write reaches the SRAM at the end
  of cycle 9 or 10 of the odd word, and a read at the end of cycle 5 or 6 of
  the even word. The next step's even word of bank word ``j`` follows by at
  least ``2j + 1`` words, so from ``j = 2`` up the read comes after the write.
- A lone word of bank word 0 or 1 goes to its register. An entry is made only
  from bank word 2 up, and a capture that forwards word 0 to itself no longer
  touches it. The pair writes of words 0 and 1 leave the port free in the
  next step, so the entry is written, or replaced by the update of a word of
  its bank word, before another lone word is found.
- The arm stage copies ``i0``, ``q_full`` and ``charging`` of the bus entry
  at the edge at which the lanes take ``s`` and ``kC`` from it, and shifts the
  copies with the arm's first word to the lanes' later loads (131 flops). The
  bus itself, its moves and its reloads are unchanged.

The block specification lists one case outside the exact behaviour now, a
strobe less than 25 cycles after arm 0's last word. The reference model
(``model/mmcs_model.py``) gave the new entry from 22 cycles, and gives it from
25 now, with a unit test at 24 and 25 cycles that fails on the old model.

Tests
-----

The bench's model of the lanes read the arm table at every word, where the
lanes load an arm's values once, at its first word. It now loads them once
and keeps arm 0's entry from before its close for a strobe less than 25
cycles after arm 0's last word, and the new one from 25 cycles.

The new tests are sections of ``test=cuts``, the bench's twelfth run (the
sign-off takes at most twelve), and each can run alone:

- ``bank_hazard``: 4 words, a bubble and a full step; 4 or 5 words and the
  next strobe at once; 3 then 5 words; every cut of 1 to 12 words with 0 to 3
  bubbles after it; 40 random sequences.
- ``lone_writeback``: 5 words, a bubble, 1 word and a full step; pairs of odd
  cuts up to 15 words with the second shorter, 0 or 1 bubble between;
  35, 35 and 1 words; long odd first cuts; 40 random sequences.
- ``cut_arm``: 33 words and the next strobe at once; cuts of 1 to 5 words
  into each of arms 1 to 5 after three full steps that make every arm's
  entry distinct; 30 random sequences.
- ``close_window``: arm 0 started 18 to 26 cycles after its last word, at
  full rate and after 32- and 33-word steps with bubbles (54 sequences).
- ``bus_cases``: the cases of findings W1, W2 and W5 of the design review.

Every case runs in both alignments to the SRAM phase and is read back by a
full step, with every ``vi_vcap`` result and arm output checked against the
model. On the RTL before the repair each of the first three failed at its
first case::

    BENCH FAIL test bank_hazard edge 2420 time 2420000: vi_vcap step 5 word 2 lane 0: expected 297 (000129), got 169 (0000a9)
    BENCH FAIL test lone_writeback edge 2424 time 2424000: vi_vcap step 6 word 4 lane 0: expected 303 (00012f), got 187 (0000bb)
    BENCH FAIL test cut_arm edge 2443 time 2443000: vi_vcap step 4 word 32 lane 0: expected 250 (0000fa), got 195 (0000c3)

Two models made wrong on purpose, one giving the new entry from 23 cycles
and one the old entry up to 26, each failed ``close_window`` at its first
changed case. A random run of 40 rounds of 1 to 4 cuts on 8 seeds, kept
outside the repository, failed on every seed before the repair and passed on
every seed after it.

``signoff run --only bench,coverage,mutants`` with the final bench:

================================ ================= =================
Figure                           RTL of 9bc45d5    repaired RTL
================================ ================= =================
bench runs passed                11 of 12          12 of 12
coverage, lines / branches       --                100% / 99.45%
mutants, all / control           --                93.3% / 95%
``test=cuts`` run time           --                6.9 s
================================ ================= =================

The three surviving mutants are those of release 1.0, and none can change an
output. With lane 2's stage-2 gate always open, stage 2 reloads the same
stage-1 values, which stage 3 takes only with a valid word. The sequencer's
``last`` without reset is read only together with ``take``, which the reset
clears. An odd word at stage 6 that also blocks the lone write comes either
while its even word is at stage 7, which blocks already, or after that even
word has taken the entry by its hit.

Layout and sign-off
-------------------

Run ``rel22`` is one ``make`` of a clean clone of commit 52f30ce, the
repaired RTL with the flow of the release 1.1 work, started at 11:41.

==================================== ==================================================
Stage                                rel22
==================================== ==================================================
synthesis                            77,468 cells (synthesis report)
timing repair                        78,480 cells, 1,849 hold buffers
global route                         overflow 0, 557,353 um, setup -14.7 ps
detailed route, 10 threads           21,018 / 3,094 / 2,383 / 54 / 2 / 1 / 1 / 0
ECO repair                           98 cells, hold at FF -2.0 to +8.0 ps, worst slew
                                     430.0 to 303.7 ps
ECO route, first                     failed in round 6 of 6 (37, 8, 5, 4, 3, 2)
ECO route, twelve rounds             passed in round 7 (37, 8, 5, 4, 3, 2, 0), setup
                                     +9.8 ps, hold at FF +2.4 ps after it
==================================== ==================================================

The ECO route's first run failed with two corner-spacing markers left. One
routed net met another held line end in each round, in lane 4 on M2 and then
in the arm stage on M3, each time with a new partner, so neither the
obstructions nor the rule for pairs that come back freed the held side. With
twelve rounds allowed the stage repeated the first six rounds exactly and
passed in the seventh.

The sign-off ran from commit 59aa48a on that build (``signoff run`` with
``--record``, and the project's checks with ``FLOW_BUILT=yes``), since that
commit's RTL writes three reads of the word registers as multiplexers for
Icarus Verilog, and a ``make`` from it would synthesize again. Its ``equiv``
and ``rtl`` checks passed between that RTL and the run's netlists, and a
synthesis of it alone gave 77,101 cells::

    FAIL  clocks       14 of 16 items passed, 656 s
            fail slew/func/TT: 71.756 ps (at most 60), u_arm/bus_s[8]$_SDFF_PP0_/CLK; 8 of 9607 pins over
            fail slew/shift/TT: 71.756 ps (at most 60), u_arm/bus_s[8]$_SDFF_PP0_/CLK; 8 of 9607 pins over
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_stream_cycles=192 bench_arm_latency_cycles=22 synth_cells=77462 die_area_um2=23098 core_area_um2=22096 cell_area_um2=11301 wire_length_um=4.0952e+05 power_mw=34.858 period_ns=1 setup_slack_ns=0.009763 hold_slack_ns=0.002366 timed_endpoints=40002 exceptions=20 excepted_endpoints=1716 max_delays_ns=11
    SIGNOFF FAIL mmcs (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack (setup +9.8 ps at SS, hold +17.9, +15.4 and
+2.4 ps at SS, TT and FF), electrical (worst data slew 0.3037 ns at SS),
routing, DRC and LVS clean, IR drop 0.72% on VDD and 2.23% on VSS, power
34.86 mW (an estimate, see the integration notes, SRAM model), bench,
coverage (100% lines, 99.46% branches), mutants (93.3% and 95%), gatesim,
equiv and rtl. The project's checks all passed with their failing cases:
check-floorplan, check-layout (fanout 16, SLVT 1.21%, utilization 61.31%),
scan-shift (17 chains, 661 shift cycles), gate-latency (22 cycles) and
xstate.

The clock slew miss is on the gated clock of the next-arm bus register in
the arm stage. The tree stage buffers clock pins over the limit on placement
parasitics (it buffered two pins of that register at 75.1 ps at SS), and the
ECO repair after routing repairs data slew only. Not run: a repair of the
clock pins after routing, the hand-off views and the hand-off check.

Clock pin slew
~~~~~~~~~~~~~~

On run ``rel22``'s database, the tree stage's estimate of each clock pin's
slew at SS on placement parasitics was compared with the sign-off's SS
extraction of the final block (9,800 clock pins of registers, gates and
SRAMs): the two agree within 2% at the median, and the largest rise of any
pin is 9 ps. At the worst pin the sign-off's TT slew was 0.95 times its SS
slew (75.3 ps SS, 71.8 ps TT). The 8 pins that failed read 67.6 to 75.3 ps
at SS before routing, under the stage's threshold of 75 ps. Commit e247bcd
lowers the threshold to 50 ps: on ``rel22``'s figures no pin at 50 ps or
less before routing came above 50 ps at SS after it.

Run rel24
~~~~~~~~~

Run ``rel24`` is one ``make signoff RUN=release SIGNOFF_ARGS=--record`` of a
clean clone of ``main`` at commit e247bcd, started at 17:28.

==================================== ==================================================
Stage                                rel24
==================================== ==================================================
synthesis                            77,101 cells (synthesis report), 4 minutes
clock tree                           24 clock pins buffered, 50.2 to 111.5 ps at SS
timing repair                        1,721 hold buffers; setup 0, hold at FF +7.7 ps
global route                         overflow 0, 555,433 um, setup -4.6 ps, 99 hold
                                     buffers
detailed route, 10 threads           20,602 / 3,011 / 2,103 / 44 / 7 / 4 / 4 / 0
                                     (66 minutes)
ECO repair                           106 cells (83 HB4xp67), setup -4.7 to +7.9 ps
                                     (changed nets estimated), hold at FF +1.2 to
                                     +8.0 ps, worst slew 336.7 to 303.5 ps
ECO route                            passed in round 6 of 12 (28, 14, 7, 1, 1, 0),
                                     61 minutes; setup -5.9 ps, hold at FF +7.9 ps
threshold-voltage swap (798b26d)     17 cells to SLVT, 7 of them clock buffers; setup
                                     -5.9 to +5.4 ps, latest port register 56.6 to
                                     40.5 ps after the mean, hold at SS 22.9 to
                                     15.1 ps, at FF 7.9 ps
==================================== ==================================================

Its first sign-off (commit e247bcd) passed the clock slew, whose worst pin
read 43.3 ps at TT, and failed on two other items. Setup at SS was -5.9 ps
at ``u_arm/full_sum_23[19]``, the sum of the arm stage, after it had read
+7.9 ps with the changed nets estimated in the ECO repair: no cell of the
path had changed, and nets on it that the ECO route made again came out
slower than estimated. The port-register skew at SS was 58.7 ps at lane 2's
``order_event`` against 50 ps, with lane 1's the other one over: both hang
on one leaf that spans lanes 1 and 2, behind a clock pin buffer of their
own that adds about 44 ps at SS.

Commit 798b26d adds the stage ``13_eco_swap`` after the ECO route, which
changes cell masters only, to SLVT twins of the same outline and pins. Its
estimate of the port-register skew (arrivals at SS without the late derate)
read 56.6 ps where the sign-off read 58.7. It swapped both registers' pin
buffers and the leaf buffer above them (7 clock buffers in all, with those
of the other registers later than 42 ps), then 10 cells in two rounds on the
paths under the setup margin of 5 ps. Run by hand on ``rel24``'s database
with a target of 40 ps and a rule that no hold figure may fall, the stage
failed as it should: lane 2's ``order_event`` stayed at 40.5 ps, and hold at
SS fell from 22.9 to 15.1 ps. The stage now fails only when hold falls under
the hold margin of 8 ps, or under its value before where that was less.

The checkout moved to commit 798b26d and ``make signoff`` ran the swap, the
final stage, the GDS and the sign-off (SIGNOFF FAIL: every check passed,
but ``clocks`` asked for its pending row to be removed, as nothing failed
under it). It then moved to commit 471429f, which empties
``signoff/pending``; no stage input changed, and ``make signoff`` ran only
the sign-off and the project's checks::

    PASS  slack        36 of 36 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 750 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_stream_cycles=192 bench_arm_latency_cycles=22 synth_cells=77095 die_area_um2=23098 core_area_um2=22096 cell_area_um2=11286 wire_length_um=4.0879e+05 power_mw=34.929 period_ns=1 setup_slack_ns=0.005412 hold_slack_ns=0.007923 timed_endpoints=39990 exceptions=20 excepted_endpoints=1716 max_delays_ns=11
    SIGNOFF PASS mmcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures: setup +5.4 ps at SS; hold +15.1, +10.6 and +7.9 ps at SS, TT
and FF; clock slew 43.3 ps at TT; port-register skew 45.1 ps at SS (an
early register, ``u_arm/active[4][18]``) and 37.0 ps at TT; worst data slew
0.3035 ns at SS; routing, DRC (stock rules only) and LVS clean; IR drop
0.72% on VDD and 1.87% on VSS; power 34.93 mW (an estimate, see the
integration notes, SRAM model); 78,500 placed cells; bench 16 of 16, coverage
100% lines and 99.46% branches, mutants 93.3% and 95% (the same three
survivors). The project's checks all passed with their failing cases:
check-floorplan, check-layout (fanout 16, 0 of 843 broadcast flops over;
SLVT 0.39%; utilization 61.24%), scan-shift (15 chains of 597 flops, one of
588 and one of 53; 661 shift cycles), gate-latency (22 cycles) and xstate.

``make handoff handoff-check`` on that build (16 minutes) gave HANDOFF CHECK
PASS on every item, and ``make test-handoff-check`` failed on each broken
view as it must. Not done on ``rel24``: a rebuild from a second clean clone
to compare the databases byte for byte.
