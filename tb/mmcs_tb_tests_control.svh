  // scale writes against the snapshot rule, terminal-voltage collisions, register map
  function automatic int queue_index(longint at_edge);
    return int'(at_edge - edge_count - 1);
  endfunction

  // terminal voltages of the gap, except the arms in skip
  function automatic void push_gap_skip(int gap, bit [ARMS-1:0] skip);
    push_idle(1);
    for (int k = 0; k < ARMS; k++)
      if (skip[k])
        push_idle(1);
      else
        push_vterm(k, vterm_plan[k]);
    push_idle(gap - 7);
  endfunction

  longint planned_close [$];
  int planned_arm [$];
  int writes_before_close = 0;
  int writes_after_close = 0;

  // a write whose request-to-acknowledge window would hold its arm's snapshot edge starts after that edge
  task automatic scheduled_write(logic [11:0] addr, real start_ns, real lead_ns);
    real begin_ns;
    real close_ns;
    int k;
    k = int'(addr) / 4;
    begin_ns = start_ns > $realtime ? start_ns : $realtime;
    foreach (planned_close[i]) begin
      close_ns = edge_time(planned_close[i]);
      if (planned_arm[i] == k && close_ns >= begin_ns - 1.0 && close_ns <= begin_ns + lead_ns)
        begin_ns = close_ns + 1.0;
    end
    foreach (planned_close[i]) begin
      close_ns = edge_time(planned_close[i]);
      if (planned_arm[i] == k && close_ns > begin_ns + lead_ns && close_ns < begin_ns + lead_ns + 20.0)
        writes_before_close++;
      if (planned_arm[i] == k && close_ns < begin_ns && close_ns > begin_ns - 12.0)
        writes_after_close++;
    end
    wait_until_ns(begin_ns);
    reg_write_checked(addr, 32'(rand_range(1, 262143)));
  endtask

  task automatic test_registers();
    profile_t p;
    longint strobe_edge [12];
    longint close_edge [12][ARMS];
    real lead_ns;
    real busy_ns;
    int steps;
    int a;
    int b;
    int c;
    int index;
    bit [ARMS-1:0] skip;
    steps = 10;
    power_on();

    // register map
    reg_read_checked(ADDR_STATUS);
    reg_read_checked(12'h003);
    reg_read_checked(12'h017);
    reg_read_checked(12'h018);
    reg_read_checked(12'h0ff);
    reg_read_checked(12'h101);
    reg_read_checked(12'hfff);
    reg_write_checked(12'h003, 32'hdead_beef);
    reg_write_checked(12'h018, 32'h0003_ffff);
    reg_write_checked(12'h101, 32'hffff_ffff);
    reg_write_checked(12'hfff, 32'h1234_5678);
    reg_read_checked(12'h003);
    reg_read_checked(12'h018);
    reg_read_checked(12'h101);
    for (int k = 0; k < ARMS; k++) begin
      reg_write_checked(12'(4 * k + (k % 3)), 32'hffff_ffff);
      reg_read_checked(12'(4 * k + (k % 3)));
    end
    reg_write_checked(ADDR_STATUS, 32'hffff_ffff);
    random_scales(20000, 200000, 20000, 150000, 40000, 250000);
    write_scales();
    for (int i = 0; i < 24; i++)
      reg_read_checked(12'(i));
    lead_ns = transfer_ns_max + 2.0 * cfg_period_ns;
    busy_ns = transfer_busy_ns_max + cfg_period_ns;

    // steps with known edges
    p = make_profile(20, 35, 30, 15, 0, 20, 3);
    sync_clk();
    for (int s = 0; s < steps; s++) begin
      random_vterms(200000, 3000000);
      skip = '0;
      if (s == 3)
        skip[1] = 1'b1;
      if (s == 5)
        skip[3] = 1'b1;
      push_gap_skip(150, skip);
      strobe_edge[s] = tail_edge();
      plan_random_step(p);
      push_plan(1'b1);
      for (int k = 0; k < ARMS; k++) begin
        close_edge[s][k] = strobe_edge[s] + ARM_WORDS * k + ARM_WORDS - 1 + ARM_LATENCY;
        planned_close.push_back(close_edge[s][k]);
        planned_arm.push_back(k);
      end
    end
    push_idle(40);

    // the strobe word of step 2 carries arm 1 of step 3
    drive_queue[queue_index(strobe_edge[2])].vt_valid = 1'b1;
    drive_queue[queue_index(strobe_edge[2])].vt_arm = 3'd1;
    drive_queue[queue_index(strobe_edge[2])].vt_value = 24'd2_500_000;

    // step 4: two words for arm 2 and words for arms 6 and 7 in its gap
    index = queue_index(strobe_edge[4]) - 40;
    drive_queue[index].vt_valid = 1'b1;
    drive_queue[index].vt_arm = 3'd2;
    drive_queue[index].vt_value = 24'd111_111;
    drive_queue[index + 3].vt_valid = 1'b1;
    drive_queue[index + 3].vt_arm = 3'd6;
    drive_queue[index + 3].vt_value = 24'd777_777;
    drive_queue[index + 5].vt_valid = 1'b1;
    drive_queue[index + 5].vt_arm = 3'd7;
    drive_queue[index + 5].vt_value = 24'd888_888;
    drive_queue[index + 9].vt_valid = 1'b1;
    drive_queue[index + 9].vt_arm = 3'd2;
    drive_queue[index + 9].vt_value = 24'd2_222_222;

    // step 4: arm 3 of step 5 arrives as arm 3 of step 4 is read and sent
    index = queue_index(close_edge[4][3] - ARM_LATENCY + 17);
    drive_queue[index].vt_valid = 1'b1;
    drive_queue[index].vt_arm = 3'd3;
    drive_queue[index].vt_value = 24'd1_333_333;
    index = queue_index(close_edge[4][3]);
    drive_queue[index].vt_valid = 1'b1;
    drive_queue[index].vt_arm = 3'd3;
    drive_queue[index].vt_value = 24'd1_444_444;

    // scale writes just before and just after arm closes, and in the idle gap; the long gap
    // leaves room for a whole four-phase transfer between them
    for (int s = 1; s < steps - 1; s++) begin
      a = s % 4;
      b = a + 2;
      c = (s + 1) % ARMS;
      if (a == 3)
        scheduled_write(12'(4 * a + s % 3), edge_time(close_edge[s][a]) - lead_ns - busy_ns - 8.0, lead_ns);
      scheduled_write(12'(4 * a + s % 3), edge_time(close_edge[s][a]) - lead_ns - real'(rand_range(1, 5)), lead_ns);
      scheduled_write(12'(4 * b + (s + 1) % 3), edge_time(close_edge[s][b]) + 1.0 + real'(rand_range(0, 9)), lead_ns);
      scheduled_write(12'(4 * c + (s + 2) % 3), edge_time(close_edge[s][ARMS - 1]) + 2.0, lead_ns);
    end
    $display("scale writes: %0d just before their arm's snapshot, %0d just after", writes_before_close, writes_after_close);
    require(writes_before_close >= 4 && writes_after_close >= 4, "scale writes on both sides of a snapshot");
    check_status();
    for (int i = 0; i < 24; i++)
      reg_read_checked(12'(i));
    $display("register transfer time at most %0.1f ns", transfer_ns_max);
  endtask

  // error cases and the status bits they set
  task automatic test_errors();
    profile_t p;
    profile_t ordered;
    power_on();
    random_scales(20000, 150000, 20000, 120000, 40000, 200000);
    write_scales();
    p = make_profile(20, 35, 30, 15, 0, 20, 3);

    // words before the first strobe after reset are dropped
    push_idle(10);
    for (int n = 0; n < 5; n++)
      push_word(1'b0, random_word(p));
    push_idle(30);
    check_status();
    clear_status();
    reg_read_checked(ADDR_STATUS);

    // early strobe inside arm 2, the new step right behind it
    random_vterms(300000, 2000000);
    push_workload_step(p);
    push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
    plan_random_step(p);
    plan_length = ARM_WORDS * 2 + 26;
    push_plan(1'b1);
    plan_random_step(p);
    push_plan(1'b1);
    check_status();
    clear_status();

    // fewer than 192 words, then a strobe after a gap: cut inside arm 4 and at the arm 5 boundary
    push_gap(60, 1'b1);
    plan_random_step(p);
    plan_length = 150;
    push_plan(1'b1);
    push_gap(60, 1'b1);
    plan_random_step(p);
    plan_length = 160;
    push_plan(1'b1);
    push_workload_step(p);
    check_status();
    clear_status();

    // more than 192 words, then a missing strobe, then a late one
    push_workload_step(p);
    for (int n = 0; n < 5; n++)
      push_word(1'b0, random_word(p));
    check_status();
    clear_status();
    push_gap(60, 1'b1);
    plan_random_step(p);
    push_plan(1'b0);
    check_status();
    clear_status();
    push_idle(20);
    for (int n = 0; n < 7; n++)
      push_word(1'b0, random_word(p));
    plan_random_step(p);
    push_plan(1'b1);
    check_status();
    reg_write_checked(ADDR_STATUS, 32'h1);
    reg_read_checked(ADDR_STATUS);
    clear_status();

    // swapped timestamps on codes 00 and 11 only, then on codes 01 and 10
    ordered = make_profile(1, 0, 0, 1, 50, 0, 0);
    push_gap(60, 1'b1);
    plan_random_step(ordered);
    push_plan(1'b1);
    check_status();
    clear_status();
    push_gap(60, 1'b1);
    plan_random_step(make_profile(0, 50, 50, 0, 30, 10, 5));
    push_plan(1'b1);
    check_status();
    $display("errors: %0d early strobes, %0d words dropped, %0d swapped timestamps", early_strobes, words_dropped,
             cov_order);
    require(cov_order > 0 && early_strobes == 3 && words_dropped == 209, "order, early and dropped words");
    clear_status();
    reg_read_checked(ADDR_STATUS);
    cut_steps();
  endtask

  // A cut after an odd word count leaves a lone even word. The next step starts at once and runs at full
  // rate, so the lone word waits for a free write phase. A few bubbles ahead of the next step's word that
  // reads the same bank word free one write phase just then, with both gap lengths and both edge parities.
  task automatic push_cut(profile_t p, int count, int gap, int parity);
    int lead;
    lead = STEP_CYCLES - STEP_WORDS;
    if (parity >= 0 && (tail_edge() + lead + 2 * count - 1 + gap) % 2 != parity)
      lead++;
    random_vterms(300000, 2000000);
    push_gap(lead, 1'b1);
    plan_random_step(p);
    plan_length = count;
    push_plan(1'b1);
    plan_random_step(p);
    plan_gaps[count - 1] = gap;
    push_plan(1'b1);
  endtask

  // Cuts outside the listed exceptions, each followed by a full step. The one-word steps are cut inside
  // arm 0 and so use arm 0's values in any case. Counts 72 to 79 land arm 1's close while the next-arm
  // bus already shows arm 1 of the new step.
  task automatic cut_steps();
    profile_t p;
    int counts [12] = '{1, 1, 9, 27, 73, 75, 77, 79, 113, 141, 72, 78};
    int gaps [12] = '{0, 3, 4, 4, 5, 5, 4, 4, 5, 5, 0, 2};
    int parities [12] = '{-1, -1, 0, 1, 0, 1, 0, 1, 0, 1, -1, -1};
    int strobes;
    p = make_profile(5, 35, 30, 30, 0, 20, 3);
    strobes = early_strobes;
    sync_clk();
    for (int i = 0; i < 12; i++)
      push_cut(p, counts[i], gaps[i], parities[i]);
    push_workload_step(p);
    check_status();
    $display("cuts: %0d early strobes", early_strobes - strobes);
    require(early_strobes - strobes == 12, "every cut step ended by an early strobe");
    clear_status();
  endtask

  // replay of the reference model's vector cases
  logic [31:0] vector_meta [0:1];
  logic [17:0] vector_scales [0:17];
  logic [23:0] vector_vterm [0:95];
  logic [EVENT_BITS-1:0] vector_events [0:3071];
  logic [VCAP_BITS-1:0] vector_vcap_file [0:3071];
  logic [41:0] vector_arms_file [0:95];

  task automatic replay_case(string folder);
    int steps;
    $display("vector case %s", folder);
    $readmemh({folder, "/meta.memh"}, vector_meta);
    $readmemh({folder, "/scales.memh"}, vector_scales);
    $readmemh({folder, "/vterm.memh"}, vector_vterm);
    $readmemh({folder, "/events.memh"}, vector_events);
    $readmemh({folder, "/vcap.memh"}, vector_vcap_file);
    $readmemh({folder, "/arms.memh"}, vector_arms_file);
    steps = int'(vector_meta[0]);
    if (steps < 1 || steps > 16) begin
      fail($sformatf("vector case %s: %0d steps", folder, steps));
      return;
    end
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = longint'(vector_scales[3 * k]);
      scale_kl[k] = longint'(vector_scales[3 * k + 1]);
      scale_kc[k] = longint'(vector_scales[3 * k + 2]);
    end
    write_scales();
    vector_vcap.delete();
    vector_arms.delete();
    for (int i = 0; i < steps * STEP_WORDS; i++)
      vector_vcap.push_back(vector_vcap_file[i]);
    for (int i = 0; i < steps * ARMS; i++)
      vector_arms.push_back(vector_arms_file[i]);
    vector_mode = 1'b1;
    for (int s = 0; s < steps; s++) begin
      for (int k = 0; k < ARMS; k++)
        vterm_plan[k] = longint'(vector_vterm[ARMS * s + k]);
      push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
      for (int n = 0; n < STEP_WORDS; n++)
        push_word(n == 0, vector_events[STEP_WORDS * s + n]);
    end
    drain_outputs();
    vector_mode = 1'b0;
    if (vector_vcap.size() != 0 || vector_arms.size() != 0)
      fail($sformatf("vector case %s: %0d vi_vcap and %0d arm results not seen", folder,
                     vector_vcap.size(), vector_arms.size()));
  endtask

  task automatic test_vectors();
    string root;
    string cases;
    string name;
    int first;
    bit started;
    root = "tests/cases/vectors";
    cases = "nominal,saturation,arms_apart";
    void'($value$plusargs("vectors=%s", root));
    void'($value$plusargs("cases=%s", cases));
    power_on();
    started = 1'b0;
    first = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        name = cases.substr(first, i - 1);
        first = i + 1;
        if (started) begin
          assert_core_reset();
          #(RESET_MIN_NS + 1.7);
          release_core_reset();
          wait_ready();
        end
        started = 1'b1;
        replay_case({root, "/", name});
      end
    end
  endtask
