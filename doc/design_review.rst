Design review
=============

The plan of the ``mmcs`` block was reviewed before design work by working
concrete cases through it, and only faults that a case shows were kept. Each
finding below gives the case
that fails, its severity, the change made to the plan and the test or run that
covers it. Bench runs are named by their test (``test=codes``), model tests by
their unittest names in ``model/test_mmcs_model.py``, and sign-off checks by
their names.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Code 10 with ``t_a = 0`` and ``t_b = 1024`` has ``w = 0.25`` and
       ``D = 0.75``. With ``i0 = 0``, ``s = 1`` and ``kC = 1`` the inserted
       time carries a charge of 0.46875, but the plan formed
       ``i_mid * D * kC`` and wrote 0.40625 into the bank, where the error
       stays. Code 10 with ``t_a = t_b`` gave no charge although the
       submodule is inserted for the whole step.
     - serious
     - The second multiply takes ``wk = RNE(w * kC)`` from the interval
       width. The duty is used only for ``v_ins``.
     - ``test=codes`` (code 10 at ``t_a = t_b``, at ``t_a = 0, t_b = 4095``
       and random code 10 words), ``test=vectors``,
       ``Codes.test_code10_quarter_interval_uses_width``,
       ``Codes.test_code10_equal_stamps_inserts_whole_step``,
       ``Codes.test_whole_step_stamps``
   * - R2
     - At full rate word 32, the first of arm 1, reaches the ``i_mid`` stage
       at cycle 34 and case select at about cycle 39. A next-arm bus that
       moved to arm 2 when arm 1 started gave arm 1 the values of arm 2. A
       bus that moved at the arm close gave arm 0 of the next step the values
       of arm 1.
     - serious
     - The bus moves to arm k+2 only after the first word of arm k+1 has left
       case select, holds arm 0 through the idle gap and has its own enable.
     - ``test=arms`` (different ``i0``, ``s`` and ``kC`` in every arm, at full
       rate and with bubbles at arm boundaries), ``test=bubbles``
   * - R3
     - With ``m = 0.5``, ``s = 1`` LSB and ``i0 = 1`` LSB the result is
       ``1 + RNE(0.5) = 1``. Adding ``i0`` inside the multiplier tree and
       rounding once gives ``RNE(1.5) = 2``. About 0.04% of random events
       meet such a tie.
     - serious
     - The order is ``i0 + RNE(m * s)``. A tree that adds ``i0`` breaks the
       tie on the parity of the product alone.
     - ``test=codes`` (exact ties with odd and even ``i0``),
       ``Ties.test_tie_with_odd_start_current``,
       ``Ties.test_tie_with_even_start_current``,
       ``Ties.test_tie_rounding_up_on_odd_product``
   * - R4
     - With writes only on the odd phase, 128 cycles clear 64 words. Words 64
       to 95 (arms 4 and 5) keep their power-up contents, which spread X
       through ``v_arm`` and the arm table in simulation and start the
       silicon from random voltages.
     - serious
     - The clear writes on every cycle with the phase suspended and takes 128
       cycles. Intake and the register acknowledge are held off until it
       ends.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` (after each core reset a step with every duty 0
       returns ``vi_vcap = 0`` for all 192 submodules of every lane, and both
       ports are used in the first cycle after the clear), ``make xstate``
       (the same zero-duty step in four-state simulation gives known zeros on
       every output)
   * - R5
     - ``kC`` of arm 0 is written at cycle 100 of step n, after arm 0 closed
       at about cycle 53. In step n+1 code 01 used the new ``kC`` while codes
       10 and 11 used ``q_full`` from the old one, so equal inserted times
       gave charges in the ratio of the two scales.
     - serious
     - The arm table copies ``R``, ``kL`` and ``kC`` at the arm's close and
       recomputes ``q_full``, ``charging`` and ``Ri0`` from that copy. A write
       takes effect from the step after its arm's next close.
     - ``test=registers`` (writes to each scale at several cycles in
       mid-stream),
       ``Snapshot.test_scale_write_after_close_waits_for_next_close``,
       ``Snapshot.test_write_at_close_edge_is_in_snapshot``
   * - R6
     - At power-up no arm closes and no register is written during reset, so
       the gated clocks of the arm table and the register bank never pulse.
       Those flops never take their synchronous reset, and ``i0 = X`` reaches
       every lane in the first step.
     - serious
     - Every clock gate's enable includes the synchronized reset of its
       domain.
     - ``make xstate`` (four-state Icarus simulation: 1,770 reset bits in 172
       registers known at the end of reset, no output unknown; it fails on a
       copy whose arm-table gate enable lacks the reset, ``make test-xstate``), ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` from a random start
       state, ``gatesim`` (passed on the detailed placement of run flow,
       fifth: 22 items, both netlists, random and all-ones starts)
   * - R7
     - The core acknowledges a read at 0 ns, the ``cfg_clk`` synchronizer
       captures it at 2 ns and ``rst_n`` falls at 3 ns. ``reg_ack`` still
       rises at 12 ns, with ``reg_rdata = 0``, while the core is in reset.
     - serious
     - The acknowledge path and ``reg_ack`` reset on either reset. Read data
       is captured in a ``cfg_clk`` register on the synchronized acknowledge,
       and the core's read holding register has no reset.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` (``rst_n`` asserted in each cycle of a read and of a
       write, no acknowledge while the core is in reset or clearing, and the
       request completed afterwards)
   * - R8
     - ``cfg_rst_n`` is held for five cycles while ``reg_req`` stays high
       with a write. The core carries out the write, and ``reg_ack`` rises
       two cycles after the release for a write made during the reset.
     - minor
     - ``cfg_rst_n`` is synchronized into the core, which ignores requests
       and clears its request synchronizer while it sees the reset.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both`` (``cfg_rst_n`` during a pending write and in each
       cycle of a transfer)
   * - R9
     - The plan sampled ``reg_addr`` and ``reg_wdata`` in the core domain.
       With 4.0 ns of input delay on the 10 ns ``cfg_clk``, the nearest core
       edge leaves about -3.15 ns of slack, and ``reg_rdata`` from core
       registers about -3.45 ns. Declaring the clocks asynchronous instead
       leaves 77 pins unbounded.
     - serious
     - Every register-port pin meets a ``cfg_clk`` register. Only the request
       and the acknowledge cross through synchronizers. The held buses cross
       as qualified data under a bounded maximum delay with a written reason.
     - ``slack`` in mode ``func`` on the ``reg_*`` budgets, ``constrained``,
       ``crossings``

Review of the revised plan
--------------------------

The plan was reviewed again after the fixes above changed its resets and its
network link.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The resets asserted asynchronously but fed flops with a synchronous
       reset. A reset that falls close to a clock edge is seen by some bits
       of a register and missed by others, so a counter, a state register or
       a write in flight is left partly reset.
     - serious
     - Both the assertion and the release of each reset pass through the
       two-flop synchronizer of its domain before any synchronous-reset flop
       or clock-gate enable. The minimum reset length of 40 ns lets both
       synchronizers of either domain see it.
     - ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both``, ``crossings`` (passed on the detailed
       placement of run flow, fifth, 8 items)
   * - 2
     - No rule said which step a terminal voltage belongs to. A word
       registered in the cycle of the step strobe could be used in either
       step, so the model and the RTL could differ by one step of ``v_term``
       on that arm.
     - serious
     - Words go into a pending set, which the step strobe copies into the
       active set used by every arm of that step. A word registered in the
       strobe's cycle or later belongs to the next step.
     - ``test=registers``,
       ``TerminalVoltage.test_word_before_strobe_belongs_to_step``,
       ``TerminalVoltage.test_word_in_strobe_cycle_belongs_to_next_step``,
       ``TerminalVoltage.test_word_during_step_waits``,
       ``TerminalVoltage.test_strobe_before_last_close_keeps_step_set``

Review of the size breakdown
----------------------------

The synthesized size by unit (``make unit-size``, record unit-size) showed
logic that no output or later stage uses. The logic of S1 and S2 is removed
for release 1.1, with the same testbench. S3 and S4 are kept for the reasons
given. Cell and flop counts below are from the flow's synthesis of three
runs. Run ``base`` has the release 1.0 RTL, run ``s1`` adds the fix of S1 and
run ``rtl`` has both fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lanes 1 to 5 each keep their output tags (``arm_tag``, ``ins_arm``,
       ``last_tag``, ``first_tag[12:6]`` and ``valid[12]``), 118 cells and
       56 flops a lane, but the top reads only lane 0's copy. Synthesis keeps
       them because each lane stays a module, and 240 of those flops are
       still in the database after timing repair.
     - minor
     - Done. The lane parameter ``TAGS`` builds ``last_tag``, ``arm_tag``
       and the tag outputs in lane 0 alone, and the summer takes its tags from
       that lane. Lanes 1 to 5 drive their tag outputs to zero, so synthesis
       also drops their ``valid[12]`` and ``first_tag[12:6]``. Run ``s1`` has
       280 flops (56 a lane) and 537 cells fewer than run ``base``.
     - Every bench run, ``make unit-size`` (lanes 1 to 5 keep no flop that
       drives nothing, only 7 cells each, which are the output buffers of
       the zero tags and the inverter of the unread ``vcap_valid``)
   * - S2
     - Bits 31:28 of the odd half of each bank word (``pair_high_7``,
       ``high_read``, ``lone_data[63:60]``, ``write_data[63:60]``) are
       written as zero on every bank write and read back unused, 16 flops a
       lane.
     - minor
     - Done. Bits 31:28 of both halves are tied to zero at the SRAM's data
       input, and no register carries them. Run ``rtl`` has 96 flops (16 a
       lane) fewer than run ``s1``. The even half's bits were constant, so
       synthesis had already removed their flops. The cell count rose by 148,
       within the mapper's variation (lane 0, whose logic S1 did not change,
       moved by 215 cells between runs ``base`` and ``s1``).
     - Every bench run, ``make unit-size``
   * - S3
     - State bits 27:24 (gate code and clamp flags) are stored and carried
       by about 34 flops a lane, but ``held_next`` uses only
       ``read_data[23:0]`` and no port reads the bank.
     - minor
     - Kept. The requirements give each submodule 8 state bits, so the bits
       stay.
     - ``make unit-size``
   * - S4
     - ``inserted_11`` is a 24-bit register a lane with no logic between
       ``inserted_10`` and ``v_ins`` (144 flops). It is the spare cycle of the
       latency table, which already holds one cycle of margin (22 against
       the limit of 23).
     - minor
     - Kept. The specification fixes the arm latency at 22 cycles, and the
       testbench checks every arm close at exactly that latency, so the
       register stays.
     - ``make unit-size``, ``make gate-latency``

Review of release 1.0
---------------------

Release 1.0 (commit 01e9a1c) was reviewed after sign-off from its records and
by rebuilding it from a clean checkout. The findings and what release 1.1
does about them:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The README and the release record named a tag ``v1.0`` that a clone
       of the repository does not carry.
     - minor
     - Each release is named by its commit hash as well as by any tag.
     - README, records release-1.0 and release-1.1
   * - V2
     - ``runs/runs.rst`` kept two tables, and the one of the layout runs had
       no DRC count and no area.
     - minor
     - One table with stage reached, WNS, TNS, hold, overflow, DRC count,
       area, hold buffers and cells, a dash where a run gives no figure.
     - ``runs/runs.rst``
   * - V3
     - The release run of 1.0 was pieced together from three commits, so no
       single clean-checkout ``make signoff`` produced the release.
     - major
     - Release 1.1 is one uninterrupted ``make signoff`` from a clean clone
       of the released commit, followed by ``make handoff handoff-check`` on
       its result, with the run time of each stage in the record.
     - Record release-1.1
   * - V4
     - The ECO route needed all four of its rounds (rule check 28, 5, 1, 0),
       so a route needing one more would fail the stage.
     - major
     - The router does not hold corner spacing to a held net's line end.
       A violation now frees only the nets that the round routed and keeps
       a routing obstruction on its marker in later rounds, markers are
       repeated in a centred window before they count, and the stage allows
       twelve rounds (six before run rel22). On release 1.0's block the route passed in round 4 of 6
       (25, 3, 1, 0), as many rounds as before; on rel11b's block, where
       freeing both nets failed, the rounds went from 25 to 10 before the
       last change (record eco-rules). Release run rel11e failed in round 6
       of 6 (39, 11, 3, 2, 1, 1) on a pair whose held net the rule never
       freed (record release-1.1); the route now frees such a pair whole,
       and on a copy of rel11e's block it passed in round 5 of 6 (run
       eco-pairs). Run rel22 failed in round 6 of 6 and passed in round 7
       once twelve rounds were allowed; run rel24 passed in round 6 of 12
       (28, 14, 7, 1, 1, 0; record short-steps).
     - Runs eco-keep10, eco-keep and rel24, records eco-rules, release-1.1
       and short-steps
   * - V5
     - A new user's ``make signoff`` of 5a1c64d took 5 h 45 min on another
       machine, far beyond the detailed route's 64.7 minutes in the record.
     - minor
     - The release record states the run time of each stage on this machine.
     - Record release-1.1
   * - V6
     - The worst data slew at SS was 319.4 ps at ``u_arm/_13919_/B`` against
       the limit of 320 ps, since the ECO's electrical repair stopped at the
       limit.
     - minor
     - The ECO's electrical repair holds 5% under the limit
       (``ECO_SLEW_MARGIN``).
     - ``signoff electrical``, record release-1.1

Review of the short-step repair
-------------------------------

The repair of the short-step faults changed the plan's state banks and
next-arm bus: bank words 0 and 1 moved into registers, the lone write-back
entry is made for words from 2 up, and the later arm values travel with the
arm's first word. These sections were reviewed again from the requirements
and the plan alone. Faults 1 and 2 are in the text only, since the block
already reloads the bus at the edge after a table write and gives a strobe
priority over a move and a move over a reload.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A step of 79 words, then a strobe 16 cycles after word 63. Arm 1's
       close writes its entry at the edge at which the new step's first word
       moves the bus to arm 1, so the bus takes the old entry, and the plan's
       reload rule only covered the arm that the bus showed before that edge.
     - serious (text)
     - A table write to the arm that the bus shows reloads the bus at the
       next edge, unless the arm's first word has been taken by then.
     - ``test=cuts``, section ``bus_cases`` (79 words, both
       alignments)
   * - W2
     - A strobe at the edge of a move (a 40-word step), a move at the edge of
       a reload (a strobe 16 cycles after word 31), and a strobe at the edge
       of a reload. The plan gave no order, and one built with the reload
       first would start arm 1 or arm 0 on another arm's entry.
     - serious (text)
     - At one edge a strobe comes before a move and a move before a reload,
       and a strobe cancels the moves still due for the cut step's first
       words.
     - ``test=cuts``, section ``bus_cases`` (40, 47, and 64 then 23
       words, 12 and 13 one-word steps)
   * - W3
     - The new copies of ``i0``, ``q_full`` and ``charging`` read as if they
       sat behind a clock gate of the arm stage that is closed between
       closes, so arm 0 after an idle gap would load stale values.
     - serious (text)
     - The bus and the copies have enables of their own and are clocked
       whenever they load.
     - ``test=workload`` and every bench run that starts a step after the
       idle gap
   * - W4
     - The plan gave no cycle for a bank read, and the claim that a read of
       bank word 2 or higher comes after the pair write of the step before
       holds only for a read at cycle 5 or later.
     - minor
     - The read reaches the SRAM at the end of cycle 5 or 6 and a pair write
       at the end of cycle 9 or 10 of the odd word.
     - ``test=cuts``, section ``bank_hazard`` (every cut of 1 to 12
       words with 0 to 3 bubbles after it)
   * - W5
     - Two 5-word steps back to back leave two lone words outstanding at
       once, against the plan's claim that one entry is always free.
     - minor
     - A lone word is found, and moved to the entry, when the next step's
       first word reaches its update. The claim is made for the entry.
     - ``test=cuts``, sections ``lone_writeback`` and ``bus_cases``
       (5 and 5, 7 and 7, 5, 5 and 5 words)
   * - W6
     - "Cycle 0 is the cycle in which the intake register holds the arm's
       last event word" puts the arm's outputs at edge ``E + 23``, against
       the table and the latency rule.
     - minor
     - Cycle 0 ends at the edge at which the intake register takes the word.
     - ``test=workload`` (``FIGURE arm_latency_cycles 22``)
