  // event words and their schedule
  typedef struct {
    int weight [4];
    int swap_percent;
    int bound_percent;
    int equal_percent;
  } profile_t;

  logic [EVENT_BITS-1:0] plan_words [STEP_WORDS];
  int plan_gaps [STEP_WORDS];
  int plan_length = STEP_WORDS;

  function automatic profile_t make_profile(int w00, int w01, int w10, int w11, int swap_percent,
                                            int bound_percent, int equal_percent);
    profile_t p;
    p.weight[0] = w00;
    p.weight[1] = w01;
    p.weight[2] = w10;
    p.weight[3] = w11;
    p.swap_percent = swap_percent;
    p.bound_percent = bound_percent;
    p.equal_percent = equal_percent;
    return p;
  endfunction

  function automatic int pick_code(profile_t p);
    int total;
    int pick;
    total = p.weight[0] + p.weight[1] + p.weight[2] + p.weight[3];
    pick = int'(rand_range(0, total - 1));
    for (int code = 0; code < 4; code++) begin
      if (pick < p.weight[code])
        return code;
      pick -= p.weight[code];
    end
    return 0;
  endfunction

  function automatic logic [25:0] random_slice(profile_t p);
    int code;
    int ta;
    int tb;
    int swap;
    code = pick_code(p);
    ta = int'(rand_range(0, 4095));
    tb = int'(rand_range(0, 4095));
    if (ta > tb) begin
      swap = ta;
      ta = tb;
      tb = swap;
    end
    if (chance(p.bound_percent)) begin
      if (chance(50))
        ta = 0;
      else
        tb = 4095;
    end
    if (chance(p.equal_percent))
      tb = ta;
    if (chance(p.swap_percent) && ta != tb && tb != 4095) begin
      swap = ta;
      ta = tb;
      tb = swap;
    end
    return pack_event(code, ta, tb);
  endfunction

  function automatic logic [EVENT_BITS-1:0] random_word(profile_t p);
    logic [EVENT_BITS-1:0] word;
    for (int l = 0; l < lane_count; l++)
      word[26*l +: 26] = random_slice(p);
    return word;
  endfunction

  function automatic void plan_random_step(profile_t p);
    plan_length = STEP_WORDS;
    for (int n = 0; n < STEP_WORDS; n++) begin
      plan_words[n] = random_word(p);
      plan_gaps[n] = 0;
    end
  endfunction

  // random bubbles, with extra weight on the cycles around arm boundaries
  function automatic void plan_random_gaps(int percent, int max_gap, int boundary_percent);
    int position;
    for (int n = 1; n < STEP_WORDS; n++) begin
      position = n % ARM_WORDS;
      plan_gaps[n] = 0;
      if (chance(percent))
        plan_gaps[n] = int'(rand_range(1, max_gap));
      if ((position <= 8 || position == ARM_WORDS - 1) && chance(boundary_percent))
        plan_gaps[n] = int'(rand_range(1, 12));
    end
  endfunction

  // queue
  function automatic void push_cycle(cycle_t c);
    drive_queue.push_back(c);
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      push_cycle(idle_cycle());
  endfunction

  function automatic void push_word(bit strobe, logic [EVENT_BITS-1:0] word);
    cycle_t c;
    c = idle_cycle();
    c.ev_valid = 1'b1;
    c.ev_step = strobe;
    c.ev = word;
    push_cycle(c);
  endfunction

  function automatic void push_vterm(int arm, longint value);
    cycle_t c;
    c = idle_cycle();
    c.vt_valid = 1'b1;
    c.vt_arm = 3'(arm);
    c.vt_value = 24'(value);
    push_cycle(c);
  endfunction

  function automatic void push_vterm_set(longint values [ARMS]);
    for (int k = 0; k < ARMS; k++)
      push_vterm(k, values[k]);
  endfunction

  function automatic void push_plan(bit strobe);
    for (int n = 0; n < plan_length; n++) begin
      push_idle(plan_gaps[n]);
      push_word(strobe && n == 0, plan_words[n]);
    end
  endfunction

  // timing helpers; after sync_clk the next queued cycle is registered at edge_count + 1
  task automatic sync_clk();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic longint tail_edge();
    return edge_count + 1 + longint'(drive_queue.size());
  endfunction

  function automatic real edge_time(longint at_edge);
    return (real'(at_edge) - 0.5) * period_ns;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_queue_empty();
    sync_clk();
    while (drive_queue.size() > 0)
      sync_clk();
  endtask

  task automatic drain_outputs();
    int cycles;
    wait_queue_empty();
    cycles = 0;
    while ((vcap_queue.size() > 0 || close_queue.size() > 0) && cycles < 100) begin
      sync_clk();
      cycles++;
    end
    wait_cycles(4);
  endtask

  task automatic wait_until_ns(real time_ns);
    while ($realtime < time_ns)
      #(period_ns / 2.0);
  endtask
