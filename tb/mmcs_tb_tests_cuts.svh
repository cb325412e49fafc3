  // steps cut short by an early strobe, each sequence of cuts read back by a full step
  int cuts_pushed = 0;
  int cut_sequences = 0;
  int cut_strobes_before = 0;
  int cut_longest = 0;
  profile_t readback_profile;

  // loop bounds held in variables, as elsewhere in the bench
  int alignments = 2;
  int short_cut_words = 12;
  int gap_most = 3;
  int odd_pair_words = 15;
  int arm_cut_words = 5;
  int arm_count = ARMS;
  int warm_steps = 3;
  int section_count = 5;

  // planned sequences, their cut counts and the bubbles after each cut in one list
  int plan_counts [$];
  int plan_bubbles [$];
  int plan_cuts [$];
  int plan_parity [$];
  int plan_inner [$];

  // A slice whose code moves Vc on every arm with q_full above zero, so that a value lost or read too early
  // shows in the next result of its submodule.
  function automatic logic [25:0] moving_slice();
    int pick;
    int ta;
    pick = int'(rand_range(0, 99));
    ta = int'(rand_range(0, 3000));
    if (pick < 30)
      return pack_event(CODE_NOTCH, ta, ta);
    if (pick < 55)
      return pack_event(CODE_NOTCH, ta, ta + int'(rand_range(1, 600)));
    if (pick < 80)
      return pack_event(CODE_INSERT, int'(rand_range(0, 1000)), int'(rand_range(2500, 4095)));
    return pack_event(CODE_BLOCK, ta, int'(rand_range(0, 4095)));
  endfunction

  function automatic logic [EVENT_BITS-1:0] moving_word();
    logic [EVENT_BITS-1:0] word;
    for (int l = 0; l < lane_count; l++)
      word[26*l +: 26] = moving_slice();
    return word;
  endfunction

  // words of one step back to back from the tail of the queue
  function automatic void push_cut_step(int count, int inner_percent);
    for (int n = 0; n < count; n++) begin
      if (n > 0 && chance(inner_percent))
        push_idle(int'(rand_range(1, 3)));
      push_word(n == 0, count < STEP_WORDS ? moving_word() : random_word(readback_profile));
    end
    if (count < STEP_WORDS) begin
      cuts_pushed++;
      if (count > cut_longest)
        cut_longest = count;
    end
  endfunction

  // parity -1 runs the sequence in both alignments to the bank's read and write phases
  function automatic void add_sequence(int counts [$], int gaps [$], int parity, int inner_percent);
    foreach (counts[i]) begin
      plan_counts.push_back(counts[i]);
      plan_bubbles.push_back(gaps[i]);
    end
    plan_cuts.push_back(counts.size());
    plan_parity.push_back(parity);
    plan_inner.push_back(inner_percent);
  endfunction

  function automatic void add_case(int counts [$], int gaps [$]);
    add_sequence(counts, gaps, -1, 0);
  endfunction

  // a count of 1 to 40 words, sometimes a long one
  function automatic int random_count(int odd_percent);
    int count;
    if (chance(10))
      count = int'(rand_range(41, 191));
    else if (chance(60))
      count = int'(rand_range(1, 12));
    else
      count = int'(rand_range(1, 40));
    if (count % 2 == 0 && chance(odd_percent))
      count++;
    return count;
  endfunction

  // Sequences of 2 to 4 cuts with 0 to 3 bubbles between and after them. In arm_percent of them a cut 1 to 12
  // words into one of arms 1 to 5 comes last, alone or after one other cut.
  function automatic void add_random_sequences(int sequences, int odd_percent, int arm_percent);
    int counts [$];
    int gaps [$];
    int length;
    for (int s = 0; s < sequences; s++) begin
      counts.delete();
      gaps.delete();
      length = int'(rand_range(2, 4));
      for (int i = 0; i < length; i++) begin
        counts.push_back(random_count(odd_percent));
        gaps.push_back(chance(50) ? 0 : int'(rand_range(1, gap_most)));
      end
      if (chance(arm_percent)) begin
        length = int'(rand_range(1, 2));
        while (counts.size() > length) begin
          void'(counts.pop_front());
          void'(gaps.pop_front());
        end
        counts[length - 1] = ARM_WORDS * int'(rand_range(1, arm_count - 1)) + int'(rand_range(1, short_cut_words));
      end
      add_sequence(counts, gaps, int'(rand_range(0, 1)), 5);
    end
  endfunction

  function automatic void plan_section(int section);
    plan_counts.delete();
    plan_bubbles.delete();
    plan_cuts.delete();
    plan_parity.delete();
    plan_inner.delete();
    case (section)

      // a read of the next step overtaking a pair write that waits for its write phase
      0: begin
        add_case('{4}, '{1});
        add_case('{4}, '{0});
        add_case('{5}, '{0});
        add_case('{3, 5}, '{0, 0});
        for (int count = 1; count <= short_cut_words; count++)
          for (int gap = 0; gap <= gap_most; gap++)
            add_case('{count}, '{gap});
        add_random_sequences(40, 0, 0);
      end

      // a second lone word while the first still waits for its write
      1: begin
        add_case('{5, 1}, '{1, 0});
        add_case('{7, 5}, '{0, 0});
        add_case('{5, 3}, '{0, 0});
        add_case('{3, 1}, '{0, 0});
        add_case('{3, 1}, '{0, 1});
        add_case('{7, 1}, '{2, 0});
        add_case('{7, 1}, '{2, 2});
        add_case('{5, 3}, '{1, 0});
        add_case('{9, 7}, '{1, 0});
        add_case('{35, 35, 1}, '{1, 0, 0});
        add_case('{13, 1}, '{0, 0});
        add_case('{191, 1}, '{0, 0});
        add_case('{int'(rand_range(7, 95)) * 2 + 1, 3}, '{0, 0});
        for (int first = 3; first <= odd_pair_words; first += 2)
          for (int second = 1; second < first; second += 2)
            for (int gap = 0; gap <= 1; gap++)
              add_case('{first, second}, '{gap, 0});
        add_random_sequences(40, 70, 0);
      end

      // the words of a cut arm with the values of their own arm
      default: begin
        add_case('{33}, '{0});
        for (int arm = 1; arm < arm_count; arm++)
          for (int words = 1; words <= arm_cut_words; words++)
            add_case('{ARM_WORDS * arm + words}, '{0});
        add_random_sequences(30, 0, 100);
      end
    endcase
  endfunction

  task automatic run_planned();
    int first;
    int low;
    int high;
    int count;
    first = 0;
    foreach (plan_cuts[s]) begin
      low = plan_parity[s] < 0 ? 0 : plan_parity[s];
      high = plan_parity[s] < 0 ? alignments - 1 : plan_parity[s];
      for (int parity = low; parity <= high; parity++) begin
        while (drive_queue.size() > 600)
          sync_clk();
        push_idle(int'(rand_range(2, 5)));
        if (tail_edge() % 2 != longint'(parity))
          push_idle(1);
        for (int i = 0; i <= plan_cuts[s]; i++) begin
          count = i < plan_cuts[s] ? plan_counts[first + i] : STEP_WORDS;
          push_cut_step(count, i < plan_cuts[s] ? plan_inner[s] : 0);
          if (i < plan_cuts[s])
            push_idle(plan_bubbles[first + i]);
        end
        cut_sequences++;
      end
      first += plan_cuts[s];
    end
  endtask

  // distinct scales and terminal voltages in every arm, then three full steps, after which every arm table
  // entry must be nonzero and distinct, with q_full above zero
  task automatic cut_setup();
    bit distinct;
    power_on();
    for (int k = 0; k < arm_count; k++) begin
      scale_r[k] = 1000 + 700 * k;
      scale_kl[k] = 6000 + 1500 * k;
      scale_kc[k] = 60000 + 35000 * k;
      vterm_plan[k] = 2500000 + 600000 * k;
    end
    write_scales();
    readback_profile = make_profile(5, 35, 30, 30, 5, 20, 5);
    for (int s = 0; s < warm_steps; s++)
      push_workload_step(readback_profile);
    drain_outputs();
    distinct = 1'b1;
    for (int k = 0; k < arm_count; k++) begin
      if (arm_table[k].qfull <= 0 || !arm_table[k].charging || arm_table[k].i0 == 0 || arm_table[k].s == 0)
        distinct = 1'b0;
      for (int j = k + 1; j < arm_count; j++)
        if (arm_table[k].i0 == arm_table[j].i0 || arm_table[k].qfull == arm_table[j].qfull
            || arm_table[k].kc == arm_table[j].kc)
          distinct = 1'b0;
    end
    require(distinct, "distinct, nonzero arm entries with q_full above zero");
  endtask

  // a new kC, away from the arm's own and from the other arms'
  task automatic change_kc(int arm);
    longint value;
    bit near;
    do begin
      value = rand_range(40000, 250000);
      near = value > scale_kc[arm] - 20000 && value < scale_kc[arm] + 20000;
      for (int k = 0; k < arm_count; k++)
        if (k != arm && value > scale_kc[k] - 5000 && value < scale_kc[k] + 5000)
          near = 1'b1;
    end while (near);
    scale_kc[arm] = value;
    reg_write_checked(12'(4 * arm + 2), 32'(value));
  endtask

  // Arms 0 and 1 get the largest R and kL, so that a close sets i_next to about (v_term - v_arm) / 64. A terminal
  // voltage 64 times a chosen current above the arm's last v_arm then moves the arm's entry to that current, which
  // makes s differ from one close to the next and sometimes charging too.
  localparam longint STEER_SCALE = 262143;
  localparam longint STEER_CURRENT = 40000;

  task automatic steer_setup();
    for (int k = 0; k < 2; k++) begin
      scale_r[k] = STEER_SCALE;
      scale_kl[k] = STEER_SCALE;
      reg_write_checked(12'(4 * k), 32'(STEER_SCALE));
      reg_write_checked(12'(4 * k + 1), 32'(STEER_SCALE));
    end
    sync_clk();
    for (int s = 0; s < warm_steps; s++)
      push_workload_step(readback_profile);
    drain_outputs();
  endtask

  function automatic longint steer_vterm(int arm);
    longint value;
    value = last_v_arm[arm] + 64 * rand_range(-STEER_CURRENT, STEER_CURRENT);
    if (value < 0)
      value = 0;
    if (value > 16777215)
      value = 16777215;
    vterm_plan[arm] = value;
    return value;
  endfunction

  // New kC and terminal voltages for the listed arms, written while nothing is in flight, so that the entry of
  // each one's next close differs from the one before it. The sequence follows in both alignments, read back by
  // full steps.
  task automatic run_changed(int counts [$], int gaps [$], int changed [$], int readbacks);
    for (int parity = 0; parity < alignments; parity++) begin
      drain_outputs();
      foreach (changed[i])
        change_kc(changed[i]);
      sync_clk();
      push_idle(int'(rand_range(2, 5)));
      foreach (changed[i])
        push_vterm(changed[i], steer_vterm(changed[i]));
      if (tail_edge() % 2 != longint'(parity))
        push_idle(1);
      foreach (counts[i]) begin
        push_cut_step(counts[i], 0);
        push_idle(gaps[i]);
      end
      for (int i = 0; i < readbacks; i++)
        push_cut_step(STEP_WORDS, 0);
      cut_sequences++;
    end
    drain_outputs();
  endtask

  // arm 0 of the next step starting 18 to 26 cycles after arm 0's last word: at full rate, and with bubbles
  // after a 32-word and a 33-word step
  task automatic run_close_window();
    int counted [WINDOW_LAST - WINDOW_FIRST + 1][2];
    int charging_before;
    int least;
    counted = window_starts;
    charging_before = window_charging;
    for (int since = WINDOW_FIRST; since <= WINDOW_LAST; since++) begin
      run_changed('{ARM_WORDS - 1 + since}, '{0}, '{0}, 1);
      run_changed('{ARM_WORDS}, '{since - 1}, '{0}, 1);
      run_changed('{ARM_WORDS + 1}, '{since - 2}, '{0}, 1);
    end
    least = 1000;
    for (int since = WINDOW_FIRST; since <= WINDOW_LAST; since++)
      for (int parity = 0; parity < alignments; parity++) begin
        if (window_starts[since - WINDOW_FIRST][parity] - counted[since - WINDOW_FIRST][parity] < least)
          least = window_starts[since - WINDOW_FIRST][parity] - counted[since - WINDOW_FIRST][parity];
        require(window_starts[since - WINDOW_FIRST][parity] - counted[since - WINDOW_FIRST][parity] >= 3,
                $sformatf("three starts of arm 0 %0d cycles after its last word in alignment %0d, with a result that the other entry changes",
                          since, parity));
      end
    $display("%s: arm 0 started 18 to 26 cycles after its last word, at least %0d times for each cycle and alignment with a result that the other entry changes, %0d of them with charging changed",
             test_name, least, window_charging - charging_before);
  endtask

  function automatic void push_ones(ref int counts [$], ref int gaps [$], input int steps);
    counts.delete();
    gaps.delete();
    for (int i = 0; i < steps; i++) begin
      counts.push_back(1);
      gaps.push_back(0);
    end
  endfunction

  // strobes at the edges where the bus moves or a closing arm's entry is written, and short steps back to back
  task automatic run_bus_cases();
    int fresh_before;
    int stale_before;
    int counts [$];
    int gaps [$];

    fresh_before = fresh_starts[1];
    run_changed('{79}, '{0}, '{0, 1}, 2);
    require(fresh_starts[1] - fresh_before >= alignments, "arm 1 starting on its new entry after a 79-word step");
    $display("%s: 79 words and a strobe 16 cycles after word 63, two full steps: arm 1 on its new entry %0d times",
             test_name, fresh_starts[1] - fresh_before);

    stale_before = stale_starts[0];
    run_changed('{40}, '{0}, '{0}, 1);
    require(stale_starts[0] - stale_before >= alignments, "arm 0 starting on its old entry after a 40-word step");
    push_ones(counts, gaps, 12);
    run_changed(counts, gaps, '{0}, 1);
    push_ones(counts, gaps, 13);
    run_changed(counts, gaps, '{0}, 1);
    $display("%s: 40 words and a strobe as word 32 moves the bus, arm 0 on its old entry %0d times; 12 and 13 one-word steps back to back",
             test_name, stale_starts[0] - stale_before);

    stale_before = stale_starts[0];
    run_changed('{47}, '{0}, '{0, 1}, 1);
    require(stale_starts[0] - stale_before >= alignments, "arm 0 starting on its old entry after a 47-word step");
    $display("%s: 47 words and a strobe 16 cycles after word 31, arm 0 on its old entry %0d times and arm 1 on its own",
             test_name, stale_starts[0] - stale_before);

    fresh_before = fresh_starts[1];
    run_changed('{64, 23}, '{0, 0}, '{0, 1}, 1);
    require(fresh_starts[1] - fresh_before >= alignments, "arm 1 starting on its new entry after 64 and 23 words");
    $display("%s: 64 words, 23 words and a strobe 24 cycles after word 63: arm 1 on its new entry %0d times",
             test_name, fresh_starts[1] - fresh_before);

    run_changed('{5, 5}, '{0, 0}, '{0}, 1);
    run_changed('{7, 7}, '{0, 0}, '{0}, 1);
    run_changed('{5, 5, 5}, '{0, 0, 0}, '{0}, 1);
    $display("%s: 5 and 5, 7 and 7, 5, 5 and 5 words back to back", test_name);
  endtask

  // +test=cuts runs every section in one run, since sign-off takes at most twelve runs of the bench
  task automatic test_cuts();
    string sections [5] = '{"bank_hazard", "lone_writeback", "cut_arm", "close_window", "bus_cases"};
    string requested;
    int hits_before;
    requested = test_name;
    cut_setup();
    for (int section = 0; section < section_count; section++) begin
      if (requested != "cuts" && requested != sections[section])
        continue;
      test_name = sections[section];
      cut_strobes_before = early_strobes;
      cuts_pushed = 0;
      cut_sequences = 0;
      cut_longest = 0;
      hits_before = window_hits;
      sync_clk();
      if (section < 3) begin
        plan_section(section);
        run_planned();
      end else if (section == 3) begin
        steer_setup();
        run_close_window();
      end else begin
        steer_setup();
        run_bus_cases();
      end
      check_status();
      clear_status();
      $display("%s: %0d sequences, %0d cut steps up to %0d words, %0d early strobes, %0d starts of arm 0 18 to 26 cycles after its last word",
               test_name, cut_sequences, cuts_pushed, cut_longest, early_strobes - cut_strobes_before,
               window_hits - hits_before);
      require(early_strobes - cut_strobes_before == cuts_pushed, "every cut step ended by an early strobe");
    end
    test_name = requested;
  endtask
