  // R8: cfg_rst_n in each clk cycle of a transfer, the request held through it
  task automatic cfg_reset_during_transfer(bit write, int offset, bit change_data);
    logic [31:0] data;
    logic [11:0] addr;
    addr = 12'(4 * int'(rand_range(0, 5)) + int'(rand_range(0, 2)));
    data = 32'(rand_range(1, 262143));
    fork
      reg_transfer_checked(write, addr, data);
      begin
        @(posedge reg_req);
        #(real'(offset) * period_ns + 0.3);
        assert_cfg_reset();
        // past the settling edges, so that an acknowledge ahead of the reset has been seen
        #(RESET_MIN_NS - 4.0);
        if (change_data && reg_req)
          reg_wdata = 32'(rand_range(1, 262143));
        #(4.0);
        release_cfg_reset();
      end
    join
    reg_read_checked(addr);
  endtask

  task automatic test_reset_cfg();
    int sweep;
    power_on();
    random_scales(20000, 150000, 20000, 120000, 40000, 220000);
    write_scales();

    // alone in mid-traffic, a read held across it, then an access in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      random_vterms(500000, 2500000);
      push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
      push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
      wait_cycles(int'(rand_range(60, 200)));
      fork
        reg_transfer_checked(1'b0, 12'(4 * i + 2), 32'h0);
        begin
          @(posedge reg_req);
          #(real'(rand_range(0, 40000)) / 1000.0);
          assert_cfg_reset();
          #(RESET_MIN_NS + real'(rand_range(0, 20000)) / 1000.0);
          release_cfg_reset();
        end
      join
      // released in mid-stream, so that event words arrive in the first cycles after it
      push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
      assert_cfg_reset();
      #(RESET_MIN_NS + real'(rand_range(0, 20000)) / 1000.0);
      while (word_count < 10 || word_count > 150)
        sync_clk();
      release_cfg_reset();
      reg_transfer_checked(1'b1, 12'h003, 32'(rand_range(0, 1000)));
      reg_transfer_checked(1'b0, 12'(4 * i + 1), 32'h0);
      drain_outputs();
    end
    check_status();

    // sweep over the transfer, in clk cycles from the request
    sweep = int'(transfer_ns_max / period_ns) + 12;
    for (int offset = 0; offset < sweep; offset++) begin
      cfg_reset_during_transfer(1'b1, offset, 1'b0);
      cfg_reset_during_transfer(1'b0, offset, 1'b0);
      if (offset % 3 == 0)
        cfg_reset_during_transfer(1'b1, offset, 1'b1);
    end
    $display("cfg reset sweep over %0d cycles: %0d transfers acknowledged", sweep, transfers_after_clear);

    push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
    check_status();
    for (int i = 0; i < 24; i++)
      reg_read_checked(12'(i));
  endtask

  // both resets at their minimum length, alone and together, from a random state
  task automatic test_reset_both();
    int mode;
    real core_delay;
    real cfg_delay;
    bit core_used;
    power_on();
    for (int i = 0; i < 6; i++) begin
      random_scales(1, 262143, 1, 262143, 20000, 262143);
      write_scales();
      mode = i % 3;
      core_used = mode != 1;
      if (core_used)
        charge_all_banks();
      random_vterms(0, 16777215);
      push_workload_step(make_profile(25, 25, 25, 25, 10, 20, 5));
      wait_cycles(int'(rand_range(1, 240)));
      #(real'(rand_range(0, 999)) / 1000.0);
      core_delay = mode == 2 ? real'(rand_range(0, 30000)) / 1000.0 : 0.0;
      cfg_delay = mode == 2 ? real'(rand_range(0, 30000)) / 1000.0 : 0.0;
      fork
        reg_transfer_checked(1'(i % 2), i % 2 == 1 ? 12'h003 : 12'(4 * i + 1), 32'(rand_range(0, 262143)));
        if (core_used) begin
          #(core_delay + 0.2);
          assert_core_reset();
          #(RESET_MIN_NS);
          release_core_with_words();
        end
        if (mode != 0) begin
          #(cfg_delay + 0.2);
          assert_cfg_reset();
          #(RESET_MIN_NS);
          release_cfg_reset();
        end
      join
      if (core_used) begin
        wait_ready();
        zero_duty_step();
        reg_read_checked(ADDR_STATUS);
        for (int a = 0; a < 24; a++)
          reg_read_checked(12'(a));
      end else begin
        check_status();
        for (int a = 0; a < 24; a++)
          reg_read_checked(12'(a));
      end
    end
    push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
    check_status();
  endtask
