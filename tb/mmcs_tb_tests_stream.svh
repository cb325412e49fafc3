  // sustained workload: back-to-back 250-cycle steps without bubbles
  task automatic test_workload();
    profile_t p;
    longint base [ARMS];
    int steps;
    steps = 8;
    void'($value$plusargs("steps=%d", steps));
    power_on();
    random_scales(20000, 120000, 20000, 90000, 60000, 220000);
    write_scales();
    p = make_profile(25, 35, 25, 15, 0, 20, 3);
    for (int k = 0; k < ARMS; k++)
      base[k] = rand_range(300000, 3000000);
    for (int s = 0; s < steps; s++) begin
      for (int k = 0; k < ARMS; k++)
        vterm_plan[k] = base[k] + rand_range(-60000, 60000);
      push_workload_step(p);
    end
    check_status();
    require(full_steps == steps, "every workload step complete");
    require(stream_cycles_max == STEP_WORDS, "192-cycle stream");
    $display("register transfer time at most %0.1f ns", transfer_ns_max);
    $display("FIGURE stream_cycles %0d", stream_cycles_max);
    $display("FIGURE arm_latency_cycles %0d", max_arm_latency);
  endtask

  // random bubbles, strobes without valid, and terminal voltages during the stream
  task automatic test_bubbles();
    profile_t p;
    int steps;
    int gap [16];
    int position;
    int length;
    steps = 6;
    power_on();
    random_scales(10000, 200000, 10000, 150000, 20000, 262143);
    write_scales();
    p = make_profile(20, 35, 30, 15, 5, 20, 5);
    for (int s = 0; s <= steps; s++)
      gap[s] = chance(40) ? int'(rand_range(0, 22)) : int'(rand_range(23, 90));
    gap[1] = 0;
    for (int s = 0; s < steps; s++) begin
      random_vterms(0, 4000000);
      push_gap(gap[s], s == 0 || gap[s] >= 24);
      plan_random_step(p);
      plan_random_gaps(15, 6, 40);
      plan_gaps[ARM_WORDS] = 0;
      plan_gaps[ARM_WORDS + 1] = 9;
      length = drive_queue.size();
      push_plan(1'b1);
      length = drive_queue.size() - length - plan_gaps[0];

      // words for the next step's pending set, only when its strobe comes late enough
      if (gap[s + 1] >= 24) begin
        for (int j = 0; j < 6; j++) begin
          position = drive_queue.size() - int'(rand_range(1, length - 1));
          drive_queue[position].vt_valid = 1'b1;
          drive_queue[position].vt_arm = 3'(rand_range(0, 7));
          drive_queue[position].vt_value = 24'(rand_range(0, 16777215));
        end
      end
    end
    push_idle(60);
    check_status();
    clear_status();
    reg_read_checked(ADDR_STATUS);
  endtask

  // different i0, s and kC in every arm, at full rate and with bubbles at arm boundaries
  task automatic test_arms();
    profile_t p;
    bit distinct;
    power_on();
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = 20000 + 37000 * k;
      scale_kl[k] = 30000 + 29000 * (ARMS - k);
      scale_kc[k] = 40000 + 41000 * k;
      vterm_plan[k] = 400000 + 450000 * ((k * 4) % ARMS);
    end
    write_scales();
    p = make_profile(15, 40, 30, 15, 0, 10, 5);
    for (int s = 0; s < 3; s++)
      push_workload_step(p);
    for (int s = 0; s < 3; s++) begin
      push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
      plan_random_step(p);
      for (int n = 0; n < STEP_WORDS; n++)
        plan_gaps[n] = 0;
      for (int k = 1; k < ARMS; k++) begin
        plan_gaps[ARM_WORDS * k] = int'(rand_range(1, 14));
        plan_gaps[ARM_WORDS * k + 1] = int'(rand_range(0, 10));
        plan_gaps[ARM_WORDS * k + int'(rand_range(2, 8))] = int'(rand_range(1, 10));
        plan_gaps[ARM_WORDS * k - 1] = int'(rand_range(0, 6));
      end
      push_plan(1'b1);
    end
    // back-to-back strobe, the pending set left unchanged
    plan_random_step(p);
    push_plan(1'b1);
    plan_random_step(p);
    push_plan(1'b1);
    push_idle(40);
    drain_outputs();
    distinct = 1'b1;
    for (int k = 0; k < ARMS; k++)
      for (int j = k + 1; j < ARMS; j++)
        if (arm_table[k].i0 == arm_table[j].i0 || arm_table[k].s == arm_table[j].s
            || arm_table[k].kc == arm_table[j].kc)
          distinct = 1'b0;
    require(distinct, "distinct i0, s and kC in every arm");
    check_status();
    resistive_steps();
    check_status();
  endtask

  // a width of 1 to 18 bits, then a value of that width
  function automatic longint wide_value(longint low);
    longint width;
    width = rand_range(1, 18);
    return rand_range(low, (longint'(1) <<< width) - 1);
  endfunction

  // the e whose di is d, taken at the low or the high end of d's range of e
  function automatic longint e_at_edge(longint kl, longint d, bit low);
    longint e;
    if (low) begin
      e = ((d <<< 24) - (longint'(1) <<< 23)) / kl - 2;
      while (rne(kl * e, 24) < d)
        e++;
    end else begin
      e = ((d <<< 24) + (longint'(1) <<< 23)) / kl + 2;
      while (rne(kl * e, 24) > d)
        e--;
    end
    return e;
  endfunction

  // an R for which R*i has the given low 12 bits and the given parity of bit 12, or 0 when none exists
  function automatic longint r_for_fraction(longint i, longint fraction, bit odd);
    longint low;
    longint modulus;
    longint inverse;
    longint r;
    longint steps;
    int shift;
    low = i & 4095;
    shift = 0;
    while (shift < 12 && low[shift] == 1'b0)
      shift++;
    if (shift == 12 || (fraction & ((longint'(1) <<< shift) - 1)) != 0)
      return 0;
    modulus = longint'(1) <<< (12 - shift);
    inverse = 1;
    while (((low >>> shift) * inverse) % modulus != 1)
      inverse += 2;
    r = ((fraction >>> shift) * inverse) % modulus;
    steps = (wide_value(1) - r) / modulus;
    r += modulus * (steps > 0 ? steps : 0);
    if ((((r * i) >>> 12) & 1) != longint'(odd))
      r = (r + modulus <= 262143) ? r + modulus : r - modulus;
    return r > 0 ? r : 0;
  endfunction

  // R*i0 with wide R and i0 in every arm. Each close takes an i_next and an R that put R*i0 on a tie of
  // Ri0 with either parity, or 2^8 above a tie. The close of the next step then gets a terminal voltage
  // that puts e at the end of its di range on the side where an Ri0 rounded the wrong way changes di.
  int resistive_edges = 0;
  longint i0_lowest = 131071;
  longint i0_highest = -131072;
  longint r_lowest = 262143;
  longint r_highest = 0;

  task automatic resistive_steps();
    profile_t p;
    arm_entry_t entry;
    longint v_arm;
    longint e;
    longint d;
    longint d_low;
    longint d_high;
    longint product;
    longint fraction;
    longint r_next [ARMS];
    int pick;
    bit low_side;
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = wide_value(1);
      scale_kl[k] = rand_range(150000, 262143);
      scale_kc[k] = rand_range(20000, 90000);
    end
    write_scales();
    p = make_profile(20, 35, 30, 15, 0, 20, 3);
    for (int s = 0; s < 10; s++) begin
      drain_outputs();
      plan_random_step(p);
      for (int k = 0; k < ARMS; k++) begin
        entry = arm_table[k];
        v_arm = plan_v_arm(k);

        // i_next toward a random target, within reach of a terminal voltage and without saturation
        d_low = rne(entry.kl * (-v_arm - entry.ri0), 24) + 2;
        d_high = rne(entry.kl * (16777215 - v_arm - entry.ri0), 24) - 2;
        d_low = d_low > -120000 - entry.i0 ? d_low : -120000 - entry.i0;
        d_high = d_high < 120000 - entry.i0 ? d_high : 120000 - entry.i0;
        d_low = d_low > -120000 ? d_low : -120000;
        d_high = d_high < 120000 ? d_high : 120000;
        r_next[k] = 0;
        for (int t = 0; t < 20 && r_next[k] == 0 && d_low <= d_high && entry.kl > 0; t++) begin
          d = rand_range(-120000, 120000) - entry.i0;
          d = d < d_low ? d_low + rand_range(0, 999) : d;
          d = d > d_high ? d_high - rand_range(0, 999) : d;
          d = d < d_low ? d_low : d;
          pick = (s + k + t) % 3;
          r_next[k] = r_for_fraction(entry.i0 + d, pick == 2 ? 2304 : 2048, pick == 1);
        end
        if (r_next[k] == 0) begin
          r_next[k] = wide_value(1);
          vterm_plan[k] = sat_u(v_arm + entry.ri0, 24);
          continue;
        end

        // e on the side of the di range that shows this close's Ri0 rounded the wrong way
        product = entry.r * entry.i0;
        fraction = product & 4095;
        i0_lowest = entry.i0 < i0_lowest ? entry.i0 : i0_lowest;
        i0_highest = entry.i0 > i0_highest ? entry.i0 : i0_highest;
        r_lowest = entry.r < r_lowest ? entry.r : r_lowest;
        r_highest = entry.r > r_highest ? entry.r : r_highest;
        low_side = chance(50);
        if (fraction == 2048 || fraction == 2304) begin
          low_side = fraction == 2048 && ((product >>> 12) & 1) == 0;
          resistive_edges++;
        end
        e = e_at_edge(entry.kl, d, low_side);
        vterm_plan[k] = v_arm + entry.ri0 + e;
        if (vterm_plan[k] < 0 || vterm_plan[k] > 16777215)
          fail($sformatf("bench: terminal voltage %0d of arm %0d out of range", vterm_plan[k], k));
      end
      for (int k = 0; k < ARMS; k++) begin
        scale_r[k] = r_next[k];
        reg_write_checked(12'(4 * k), 32'(r_next[k]));
      end
      push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
      push_plan(1'b1);
    end
    drain_outputs();
    $display("R*i0: %0d closes with Ri0 on or next to a tie and di sensitive to its rounding, i0 %0d to %0d, R %0d to %0d",
             resistive_edges, i0_lowest, i0_highest, r_lowest, r_highest);
    require(resistive_edges >= 30, "Ri0 on or next to a tie at many closes");
  endtask

  // An event of code 01 or 10 whose m2 * s lies within 2^6 of a rounding edge of i_mid, and whose i_mid * wk
  // lies where i_mid rounded the other way changes P.
  int near_ties = 0;

  function automatic logic [25:0] near_tie_slice(arm_entry_t arm);
    int code;
    longint ta;
    longint tb;
    longint swap;
    longint product;
    longint fraction;
    longint i_mid;
    longint wk;
    longint step;
    for (int t = 0; t < 3000; t++) begin
      code = chance(50) ? CODE_INSERT : CODE_NOTCH;
      ta = rand_range(0, 4095);
      tb = rand_range(0, 4095);
      if (ta > tb) begin
        swap = ta;
        ta = tb;
        tb = swap;
      end
      product = (ta + (tb == 4095 ? 4096 : tb)) * arm.s;
      fraction = product & 8191;
      if (fraction < 4032 || fraction > 4160)
        continue;
      step = fraction < 4096 || rne(product, 13) == (product >>> 13) ? 1 : -1;
      i_mid = i_mid_of(arm.i0, arm.s, ta + (tb == 4095 ? 4096 : tb));
      wk = rne(((tb == 4095 ? 4096 : tb) - ta) * arm.kc, 12);
      if (i_mid + step > 131071 || i_mid + step < -131072)
        continue;
      if (rne(i_mid * wk, 20) != rne((i_mid + step) * wk, 20)) begin
        near_ties++;
        break;
      end
    end
    return pack_event(code, int'(ta), int'(tb));
  endfunction

  // R1 and R3: code 10 intervals and exact ties of m2 * s
  task automatic test_codes();
    profile_t p;
    longint p_start [ARMS];
    longint q_step [ARMS];
    longint v_arm;
    int ta;
    int tb;
    int m2;
    int code;
    logic [EVENT_BITS-1:0] word;
    p_start = '{1000, 1001, 20000, 20001, 5000, 30001};
    q_step = '{3, 5, -7, -1, 6, -6};
    power_on();
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = 4096;
      scale_kl[k] = 65536;
      scale_kc[k] = (k % 2 == 0) ? 262143 : 180001 + 17 * k;
    end
    write_scales();

    // the first close of each arm loads the scales, step A then gives i0 = s = p
    for (int k = 0; k < ARMS; k++)
      vterm_plan[k] = 256 * p_start[k];
    for (int s = 0; s < 2; s++) begin
      push_gap(60, 1'b1);
      plan_random_step(make_profile(1, 0, 0, 0, 0, 0, 0));
      push_plan(1'b1);
      drain_outputs();
    end

    // step B, all blocked and charging: Vc rises, then i0 = p + q and s = q
    plan_random_step(make_profile(0, 0, 0, 1, 0, 0, 0));
    for (int k = 0; k < ARMS; k++) begin
      v_arm = plan_v_arm(k);
      vterm_plan[k] = v_arm + arm_table[k].ri0 + 256 * q_step[k];
    end
    push_gap(60, 1'b1);
    push_plan(1'b1);
    drain_outputs();
    for (int k = 0; k < ARMS; k++)
      require(arm_table[k].i0 == p_start[k] + q_step[k] && arm_table[k].s == q_step[k],
              $sformatf("arm %0d set up with i0 %0d s %0d", k, arm_table[k].i0, arm_table[k].s));

    // steps C and D: ties, the code 10 cases and random words
    for (int s = 0; s < 2; s++) begin
      push_gap(60, 1'b0);
      for (int n = 0; n < STEP_WORDS; n++) begin
        for (int l = 0; l < LANES; l++) begin
          code = int'(rand_range(0, 3));
          ta = int'(rand_range(0, 4095));
          tb = int'(rand_range(0, 4095));
          case ((n + l) % 6)
            0, 1: begin
              code = chance(50) ? CODE_INSERT : CODE_NOTCH;
              m2 = (arm_table[n / ARM_WORDS].s % 4 == 0 || arm_table[n / ARM_WORDS].s % 2 != 0)
                   ? 4096 : (chance(50) ? 2048 : 6144);
              ta = int'(rand_range(m2 > 4096 ? m2 - 4096 : 0, m2 / 2));
              tb = m2 - ta;
              if (tb == 4096)
                tb = 4095;
            end
            2: begin
              code = CODE_NOTCH;
              tb = ta;
            end
            3: begin
              code = CODE_NOTCH;
              ta = 0;
              tb = 4095;
            end
            default: ;
          endcase
          word[26*l +: 26] = pack_event(code, ta, tb);
        end
        push_word(n == 0, word);
      end
      drain_outputs();
    end

    // steps E and F: m2 * s next to a tie, with P sensitive to its rounding
    for (int s = 0; s < 2; s++) begin
      push_gap(60, 1'b0);
      for (int n = 0; n < STEP_WORDS; n++) begin
        for (int l = 0; l < LANES; l++)
          word[26*l +: 26] = near_tie_slice(arm_table[n / ARM_WORDS]);
        push_word(n == 0, word);
      end
      drain_outputs();
    end
    $display("codes: %0d events with m2 * s next to a tie and P sensitive to its rounding", near_ties);
    require(near_ties >= 1000, "m2 * s next to a tie");
    p = make_profile(10, 10, 70, 10, 10, 20, 10);
    push_workload_step(p);
    check_status();
    report_coverage();
    require(cov_tie_odd >= 50 && cov_tie_even >= 50, "exact ties with odd and even i0");
    require(cov_code10_equal >= 50 && cov_code10_full >= 50, "code 10 at t_a = t_b and over the whole step");
    require(cov_code[0] > 0 && cov_code[1] > 0 && cov_code[2] > 0 && cov_code[3] > 0, "every gate code");
  endtask
