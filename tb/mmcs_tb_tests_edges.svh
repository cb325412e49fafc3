  // edge values: full-scale and zero capacitor voltages, extreme currents and scales
  function automatic longint vc_minimum();
    longint lowest;
    lowest = 64'h7fff_ffff_ffff_ffff;
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < STEP_WORDS; n++)
        if (vc_state[l][n] < lowest)
          lowest = vc_state[l][n];
    return lowest;
  endfunction

  // steps pushed a few at a time, so that long runs keep a short queue
  task automatic push_steps_paced(profile_t p, int steps);
    for (int s = 0; s < steps; s++) begin
      while (drive_queue.size() > 2 * STEP_WORDS)
        sync_clk();
      plan_random_step(p);
      push_plan(1'b1);
    end
  endtask

  task automatic test_edges();
    profile_t blocked;
    profile_t mixed;
    profile_t late;
    int steps;
    power_on();

    // charge every capacitor to full scale: blocked and charging, largest scales
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = 0;
      scale_kl[k] = 262143;
      scale_kc[k] = 262143;
      vterm_plan[k] = 16777215;
    end
    write_scales();
    blocked = make_profile(0, 0, 0, 1, 0, 0, 0);
    mixed = make_profile(10, 30, 30, 30, 10, 30, 10);
    push_gap(40, 1'b1);
    steps = 0;
    while (vc_minimum() < 16777215 && steps < 500) begin
      push_steps_paced(blocked, 10);
      steps += 10;
    end
    push_steps_paced(mixed, 3);
    drain_outputs();
    require(vc_minimum() > 16000000, "capacitors charged to full scale");

    // terminal voltage to zero: the current runs to its negative limit
    for (int k = 0; k < ARMS; k++)
      vterm_plan[k] = (k == 5) ? 16777215 : 0;
    push_gap(40, 1'b1);
    push_steps_paced(mixed, 4);
    push_idle(40);
    check_status();
    clear_status();

    // after a core reset: zero capacitor voltages under a falling current
    assert_core_reset();
    #(RESET_MIN_NS + 3.3);
    release_core_reset();
    wait_ready();
    reg_read_checked(ADDR_STATUS);
    for (int k = 0; k < ARMS; k++) begin
      scale_r[k] = 262143;
      scale_kl[k] = 262143;
      scale_kc[k] = 262143;
    end
    scale_kc[2] = 1;
    scale_kc[4] = 131072;
    scale_kc[5] = 0;
    scale_r[3] = 1;
    write_scales();
    push_gap(40, 1'b0);
    plan_random_step(make_profile(1, 0, 0, 0, 0, 0, 0));
    push_plan(1'b1);
    vterm_plan = '{16777215, 16777215, 8000000, 16777215, 16777215, 0};
    push_gap(40, 1'b1);
    plan_random_step(make_profile(1, 0, 0, 0, 0, 0, 0));
    push_plan(1'b1);
    drain_outputs();
    vterm_plan = '{3908576, 16777215, 0, 8388576, 0, 0};
    push_gap(40, 1'b1);
    plan_random_step(make_profile(1, 0, 0, 0, 0, 0, 0));
    push_plan(1'b1);
    drain_outputs();

    // late intervals under a current that changes sign inside the step
    late = make_profile(0, 60, 20, 20, 0, 60, 5);
    vterm_plan = '{0, 16777215, 12000000, 0, 4000000, 16777215};
    push_gap(40, 1'b1);
    for (int s = 0; s < 4; s++) begin
      plan_random_step(late);
      push_plan(1'b1);
      push_idle(30);
    end
    check_status();
    report_coverage();
    require(cov_vc_high > 0 && cov_vc_low > 0 && cov_vc_top > 0, "Vc saturated at both ends and near full scale");
    require(cov_di_sat > 0 && cov_inext_sat > 0, "di and i_next saturated");
    require(cov_i0_max > 0 && cov_i0_min > 0, "i_next at both limits");
  endtask
