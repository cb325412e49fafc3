  // output checking, one look per clk cycle at the values registered on the last edge
  longint grace_until_edge = 3;
  logic [VCAP_BITS-1:0] last_vcap = '0;
  logic [23:0] last_voltage = '0;
  logic [17:0] last_current = '0;
  longint vcap_checked = 0;
  int closes_checked = 0;
  int max_arm_latency = 0;

  // expected values read from a vector case
  bit vector_mode = 1'b0;
  logic [VCAP_BITS-1:0] vector_vcap [$];
  logic [41:0] vector_arms [$];

  // stimulus, one entry per clk cycle
  typedef struct {
    bit ev_valid;
    bit ev_step;
    logic [EVENT_BITS-1:0] ev;
    bit vt_valid;
    logic [2:0] vt_arm;
    logic [23:0] vt_value;
  } cycle_t;

  cycle_t drive_queue [$];
  bit idle_noise = 1'b1;
  longint unsigned noise_state = 64'h2545_f491_4f6c_dd1d;
  longint clear_from_edge = 64'h7fff_ffff_ffff_ffff;
  longint ambiguous_from_edge = 64'h7fff_ffff_ffff_ffff;

  always @(negedge clk) begin
    monitor_outputs();
    drive_cycle();
  end

  function automatic longint unsigned noise64();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  function automatic cycle_t idle_cycle();
    cycle_t c;
    c.ev_valid = 1'b0;
    c.ev_step = 1'b0;
    c.ev = '0;
    c.vt_valid = 1'b0;
    c.vt_arm = '0;
    c.vt_value = '0;
    return c;
  endfunction

  function automatic void drive_cycle();
    cycle_t c;
    longint intake_edge;
    intake_edge = edge_count + 1;
    if (drive_queue.size() > 0)
      c = drive_queue.pop_front();
    else
      c = idle_cycle();

    // bubbles carry random buses, a strobe without valid and terminal-voltage data without valid
    if (idle_noise && !c.ev_valid) begin
      c.ev = {noise64(), noise64(), noise64()};
      c.ev_step = noise64() % 4 == 0;
    end
    if (idle_noise && !c.vt_valid) begin
      c.vt_arm = 3'(noise64());
      c.vt_value = 24'(noise64());
    end
    vi_event_valid = c.ev_valid;
    vi_step = c.ev_step;
    vi_event = c.ev;
    ns_vterm_valid = c.vt_valid;
    ns_vterm_arm = c.vt_arm;
    ns_vterm = c.vt_value;
    if (c.ev_valid && intake_edge >= ambiguous_from_edge && intake_edge < ready_edge)
      fail("bench schedule: event word between the end of the clear and the ready limit");
    if (c.vt_valid && intake_edge >= clear_from_edge && intake_edge < ready_edge)
      fail("bench schedule: terminal-voltage word during the bank clear");
    model_intake(c.ev_valid, c.ev_step, c.ev, c.vt_valid, c.vt_arm, c.vt_value, intake_edge);
  endfunction

  function automatic void monitor_outputs();
    vcap_expect_t expect_vcap;
    close_expect_t expect_close;
    close_result_t res;
    int latency;
    logic [23:0] got;
    logic [23:0] expect_lane;
    if (edge_count <= grace_until_edge) begin
      last_vcap = '0;
      last_voltage = '0;
      last_current = '0;
      return;
    end

    // capacitor voltages
    if (vi_vcap_valid === 1'b1) begin
      if (vcap_queue.size() == 0) begin
        fail($sformatf("vi_vcap_valid without an event word, vi_vcap %h", vi_vcap));
      end else begin
        expect_vcap = vcap_queue.pop_front();
        vcap_checked++;
        latency = int'(edge_count - expect_vcap.at_edge);
        if (latency != VCAP_LATENCY)
          fail($sformatf("vi_vcap of step %0d word %0d registered %0d cycles after intake, expected %0d",
                         expect_vcap.step, expect_vcap.word, latency, VCAP_LATENCY));
        for (int l = 0; l < LANES; l++) begin
          got = vi_vcap[24*l +: 24];
          expect_lane = expect_vcap.value[24*l +: 24];
          if (got !== expect_lane)
            fail($sformatf("vi_vcap step %0d word %0d lane %0d: expected %0d (%h), got %0d (%h)",
                           expect_vcap.step, expect_vcap.word, l, expect_lane, expect_lane, got, got));
        end
        if (vector_mode)
          check_vector_vcap(expect_vcap);
      end
      last_vcap = vi_vcap;
    end else begin
      if (vi_vcap_valid !== 1'b0)
        fail("vi_vcap_valid unknown");
      if (vi_vcap !== last_vcap)
        fail($sformatf("vi_vcap changed without vi_vcap_valid: %h, held %h", vi_vcap, last_vcap));
      if (vcap_queue.size() > 0 && edge_count > vcap_queue[0].at_edge + VCAP_LATENCY) begin
        expect_vcap = vcap_queue.pop_front();
        fail($sformatf("vi_vcap of step %0d word %0d missing %0d cycles after intake",
                       expect_vcap.step, expect_vcap.word, int'(edge_count - expect_vcap.at_edge)));
      end
    end

    // arm outputs
    if (ns_arm_valid === 1'b1) begin
      if (close_queue.size() == 0) begin
        fail($sformatf("ns_arm_valid without a closed arm, voltage %0d current %0d",
                       ns_arm_voltage, $signed(ns_arm_current)));
      end else begin
        expect_close = close_queue.pop_front();
        closes_checked++;
        latency = int'(edge_count - expect_close.at_edge);
        if (latency > max_arm_latency)
          max_arm_latency = latency;
        if (latency > ARM_LATENCY_LIMIT)
          fail($sformatf("arm %0d of step %0d: latency %0d cycles, limit %0d",
                         expect_close.arm, expect_close.step, latency, ARM_LATENCY_LIMIT));
        else if (latency != ARM_LATENCY)
          fail($sformatf("arm %0d of step %0d: latency %0d cycles, specified %0d",
                         expect_close.arm, expect_close.step, latency, ARM_LATENCY));
        model_close(expect_close, res);
        if (ns_arm_voltage !== 24'(res.v_arm) || ns_arm_current !== 18'(res.i_next))
          fail($sformatf("arm %0d of step %0d: expected voltage %0d current %0d, got voltage %0d current %0d",
                         expect_close.arm, expect_close.step, res.v_arm, res.i_next,
                         ns_arm_voltage, $signed(ns_arm_current)));
        if (vector_mode)
          check_vector_arm(expect_close, res);
      end
      last_voltage = ns_arm_voltage;
      last_current = ns_arm_current;
    end else begin
      if (ns_arm_valid !== 1'b0)
        fail("ns_arm_valid unknown");
      if (ns_arm_voltage !== last_voltage || ns_arm_current !== last_current)
        fail($sformatf("ns_arm outputs changed without ns_arm_valid: %0d %0d, held %0d %0d",
                       ns_arm_voltage, $signed(ns_arm_current), last_voltage, $signed(last_current)));
      if (close_queue.size() > 0 && edge_count > close_queue[0].at_edge + ARM_LATENCY_LIMIT) begin
        expect_close = close_queue.pop_front();
        fail($sformatf("arm %0d of step %0d: no ns_arm_valid within %0d cycles of its last word",
                       expect_close.arm, expect_close.step, ARM_LATENCY_LIMIT));
        model_close(expect_close, res);
      end
    end
  endfunction

  function automatic void check_vector_vcap(vcap_expect_t expect_vcap);
    logic [VCAP_BITS-1:0] file_value;
    if (vector_vcap.size() == 0) begin
      fail("vector case has fewer vi_vcap lines than results");
      return;
    end
    file_value = vector_vcap.pop_front();
    if (vi_vcap !== file_value)
      fail($sformatf("vector vi_vcap step %0d word %0d: file %h, got %h",
                     expect_vcap.step, expect_vcap.word, file_value, vi_vcap));
    if (expect_vcap.value !== file_value)
      fail($sformatf("bench model disagrees with the vector file at step %0d word %0d: model %h, file %h",
                     expect_vcap.step, expect_vcap.word, expect_vcap.value, file_value));
  endfunction

  function automatic void check_vector_arm(close_expect_t expect_close, close_result_t res);
    logic [41:0] file_value;
    logic [41:0] model_value;
    if (vector_arms.size() == 0) begin
      fail("vector case has fewer arm lines than closes");
      return;
    end
    file_value = vector_arms.pop_front();
    model_value = {24'(res.v_arm), 18'(res.i_next)};
    if ({ns_arm_voltage, ns_arm_current} !== file_value)
      fail($sformatf("vector arm %0d step %0d: file %h, got %h", expect_close.arm, expect_close.step,
                     file_value, {ns_arm_voltage, ns_arm_current}));
    if (model_value !== file_value)
      fail($sformatf("bench model disagrees with the vector file at arm %0d step %0d: model %h, file %h",
                     expect_close.arm, expect_close.step, model_value, file_value));
  endfunction
