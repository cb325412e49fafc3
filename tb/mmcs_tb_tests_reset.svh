  // core reset: each bank word holds a nonzero voltage before it, every duty is zero after it
  // scales loaded and current set up by two steps, then every submodule blocked and charging
  task automatic charge_all_banks();
    random_vterms(1000000, 3000000);
    for (int s = 0; s < 2; s++) begin
      push_gap(STEP_CYCLES - STEP_WORDS, s == 0);
      plan_random_step(make_profile(30, 30, 30, 10, 0, 20, 3));
      push_plan(1'b1);
    end
    push_gap(STEP_CYCLES - STEP_WORDS, 1'b0);
    plan_random_step(make_profile(0, 0, 0, 1, 0, 0, 0));
    push_plan(1'b1);
    drain_outputs();
    require(vc_minimum() > 0, "every bank word charged before the reset");
  endtask

  // every duty zero on a cleared table: codes 00, 01 with t_a = t_b, and 11 not charging
  task automatic zero_duty_step();
    logic [EVENT_BITS-1:0] word;
    int ta;
    int code;
    random_vterms(500000, 2500000);
    push_gap(STEP_CYCLES - STEP_WORDS, 1'b1);
    for (int n = 0; n < STEP_WORDS; n++) begin
      for (int l = 0; l < LANES; l++) begin
        code = int'(rand_range(0, 2));
        ta = int'(rand_range(0, 4095));
        case (code)
          0: word[26*l +: 26] = pack_event(CODE_BYPASS, ta, int'(rand_range(0, 4095)));
          1: word[26*l +: 26] = pack_event(CODE_INSERT, ta, ta);
          default: word[26*l +: 26] = pack_event(CODE_BLOCK, ta, int'(rand_range(0, 4095)));
        endcase
      end
      push_word(n == 0, word);
    end
    drain_outputs();
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < STEP_WORDS; n++)
        if (vc_state[l][n] != 0)
          fail($sformatf("bench: zero-duty step left lane %0d submodule %0d at %0d", l, n, vc_state[l][n]));
  endtask

  // the word driven on the negedge before the release is registered at the first edge that sees rst_n high
  task automatic release_core_with_words();
    sync_clk();
    drive_queue.delete();
    plan_random_step(make_profile(25, 25, 25, 25, 0, 10, 0));
    for (int n = 0; n < 24; n++)
      push_word(n == 0 || n == 9, plan_words[n]);
    @(negedge clk);
    #(period_ns / 10.0);
    release_core_reset();
  endtask

  // a register access raised in the first cfg_clk cycle after the release
  task automatic first_access(bit write, logic [11:0] addr, logic [31:0] data);
    reg_transfer_checked(write, addr, data);
    if (op_before_reset || last_ack_edge - release_edge < longint'(CLEAR_CYCLES))
      fail($sformatf("first access after the reset acknowledged %0d cycles after the release",
                     int'(last_ack_edge - release_edge)));
  endtask

  // mid-traffic core reset of the given length, with words and a register access right after it
  task automatic core_reset_in_traffic(real length_ns, bit write);
    int cut;
    random_vterms(500000, 2500000);
    push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
    cut = int'(rand_range(STEP_CYCLES - STEP_WORDS + 5, STEP_CYCLES - 5));
    wait_cycles(cut);
    #(real'(rand_range(0, 900)) / 1000.0);
    assert_core_reset();
    #(length_ns);
    release_core_with_words();
    fork
      first_access(write, 12'(write ? 4 * int'(rand_range(0, 5)) + 2 : int'(ADDR_STATUS)),
                   32'(rand_range(1, 262143)));
      begin
        wait_ready();
        zero_duty_step();
      end
    join
    reg_read_checked(ADDR_STATUS);
    for (int i = 0; i < 24; i++)
      reg_read_checked(12'(i));
  endtask

  // R7: rst_n in each clk cycle of a register transfer
  task automatic core_reset_during_transfer(bit write, int offset);
    logic [31:0] data;
    logic [11:0] addr;
    addr = 12'(4 * int'(rand_range(0, 5)) + int'(rand_range(0, 2)));
    data = 32'(rand_range(1, 262143));
    // a read of another register first, so that a cancelled read would change reg_rdata
    if (!write) begin
      reg_write_checked(addr, data);
      reg_read_checked(ADDR_STATUS);
    end
    fork
      reg_transfer_checked(write, addr, data);
      begin
        @(posedge reg_req);
        #(real'(offset) * period_ns + 0.3);
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
      end
    join
    wait_ready();
    reg_read_checked(addr);
  endtask

  task automatic test_reset_core();
    int sweep;
    power_on();
    random_scales(20000, 150000, 20000, 120000, 40000, 220000);
    write_scales();
    for (int i = 0; i < 3; i++) begin
      charge_all_banks();
      core_reset_in_traffic(RESET_MIN_NS + real'(rand_range(0, 30000)) / 1000.0, i % 2 == 1);
      random_scales(20000, 150000, 20000, 120000, 40000, 220000);
      write_scales();
    end

    // sweep over the transfer, in clk cycles from the request
    sweep = int'(transfer_ns_max / period_ns) + 12;
    for (int offset = 0; offset < sweep; offset++) begin
      core_reset_during_transfer(1'b0, offset);
      core_reset_during_transfer(1'b1, offset);
    end
    $display("reset sweep over %0d cycles: %0d transfers acknowledged ahead of the reset, %0d after the clear",
             sweep, transfers_before_reset, transfers_after_clear);
    require(transfers_after_clear > 0, "transfers carried out after the clear");

    random_scales(20000, 150000, 20000, 120000, 40000, 220000);
    write_scales();
    charge_all_banks();
    core_reset_in_traffic(RESET_MIN_NS, 1'b0);
    push_workload_step(make_profile(25, 35, 25, 15, 0, 20, 3));
    check_status();
    require(words_ignored >= 4 * 24, "event words ignored after each core reset");
  endtask
