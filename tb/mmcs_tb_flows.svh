  // common flows
  longint scale_r [ARMS];
  longint scale_kl [ARMS];
  longint scale_kc [ARMS];
  longint vterm_plan [ARMS];

  function automatic void require(bit condition, string what);
    if (!condition)
      fail($sformatf("coverage: %s", what));
  endfunction

  task automatic wait_ready();
    sync_clk();
    while (tail_edge() < ready_edge)
      sync_clk();
  endtask

  // both resets from time zero, released in random order
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_window_active = 1'b1;
    cfg_window_active = 1'b1;
    core_fall_cfg_edge = 0;
    cfg_fall_cfg_edge = 0;
    model_core_reset();
    host_checks_on = 1'b1;
    #(RESET_MIN_NS + real'(rand_range(0, 20000)) / 1000.0);
    if (chance(50)) begin
      release_cfg_reset();
      #(real'(rand_range(0, 9000)) / 1000.0);
      release_core_reset();
    end else begin
      release_core_reset();
      release_cfg_reset();
    end
    wait_ready();
  endtask

  task automatic write_scales();
    for (int k = 0; k < ARMS; k++) begin
      reg_write_checked(12'(4 * k), 32'(scale_r[k]));
      reg_write_checked(12'(4 * k + 1), 32'(scale_kl[k]));
      reg_write_checked(12'(4 * k + 2), 32'(scale_kc[k]));
    end
  endtask

  function automatic void random_scales(longint r_low, longint r_high, longint kl_low, longint kl_high,
                                        longint kc_low, longint kc_high);
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = rand_range(r_low, r_high);
      scale_kl[k] = rand_range(kl_low, kl_high);
      scale_kc[k] = rand_range(kc_low, kc_high);
    end
  endfunction

  function automatic void random_vterms(longint low, longint high);
    for (int k = 0; k < ARMS; k++)
      vterm_plan[k] = rand_range(low, high);
  endfunction

  // idle gap before a strobe, with the step's terminal voltages near its start
  function automatic void push_gap(int gap, bit send_vterms);
    if (send_vterms && gap >= 8) begin
      push_idle(1);
      push_vterm_set(vterm_plan);
      push_idle(gap - 7);
    end else begin
      push_idle(gap);
    end
  endfunction

  // one step of the sustained workload: 58 idle cycles and 192 words
  function automatic void push_workload_step(profile_t p);
    push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
    plan_random_step(p);
    push_plan(1'b1);
  endfunction

  task automatic check_status();
    drain_outputs();
    wait_cycles(30);
    reg_read_checked(ADDR_STATUS);
  endtask

  task automatic clear_status();
    reg_write_checked(ADDR_STATUS, 32'h1f);
  endtask

  // v_arm that the planned step would give each arm, from the model's current state
  function automatic longint plan_v_arm(int arm);
    longint sum;
    lane_result_t res;
    sum = 0;
    for (int n = arm_words * arm; n < arm_words * (arm + 1); n++)
      for (int l = 0; l < lane_count; l++) begin
        res = lane_event(plan_words[n][26*l +: 26], vc_state[l][n], arm_table[arm]);
        sum += res.v_ins;
      end
    return sat_u(rne(sum, 8), 24);
  endfunction

  function automatic void report_coverage();
    $display("coverage: codes %0d %0d %0d %0d, ties odd i0 %0d even i0 %0d, code 10 equal %0d full %0d, order %0d",
             cov_code[0], cov_code[1], cov_code[2], cov_code[3], cov_tie_odd, cov_tie_even,
             cov_code10_equal, cov_code10_full, cov_order);
    $display("coverage: Vc saturated high %0d low %0d, near full scale %0d, di saturated %0d, i_next saturated %0d, i_next at max %0d min %0d",
             cov_vc_high, cov_vc_low, cov_vc_top, cov_di_sat, cov_inext_sat, cov_i0_max, cov_i0_min);
  endfunction
