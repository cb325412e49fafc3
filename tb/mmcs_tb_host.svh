  // register port host and reset bookkeeping
  longint transfers_done = 0;
  real transfer_ns_max = 0.0;
  real transfer_busy_ns_max = 0.0;
  logic [31:0] last_rdata = '0;
  bit rdata_known = 1'b0;
  bit reg_ack_last = 1'b0;
  bit host_checks_on = 1'b0;
  bit core_window_active = 1'b0;
  bit release_known = 1'b0;
  longint core_fall_cfg_edge = 0;
  bit cfg_window_active = 1'b0;
  longint cfg_fall_cfg_edge = 0;
  longint cfg_release_cfg_edge = 0;
  logic [31:0] saved_values [ARMS * 4 + 1];
  logic [31:0] last_expected = '0;
  int reset_events = 0;
  bit trace_host = 1'b0;

  initial
    trace_host = $test$plusargs("trace_host");
  longint last_ack_edge = 0;
  int transfers_before_reset = 0;
  int transfers_after_clear = 0;

  // the other domain sees a reset through its own synchronizer, so an acknowledge
  // already in flight may still rise up to three cfg_clk edges after the reset falls
  localparam int ACK_SETTLE_EDGES = 3;

  // reg_req as the block saw it at the last cfg_clk edge
  logic req_at_edge = 1'b0;
  logic [31:0] rdata_at_edge = '0;
  bit rdata_tracked = 1'b0;

  always @(posedge cfg_clk)
    req_at_edge <= reg_req;

  always @(negedge cfg_clk)
    monitor_reg_ack();

  function automatic bit core_blocked_now();
    return core_window_active && (!rst_n || !release_known || edge_count < release_edge + CLEAR_CYCLES);
  endfunction

  function automatic void monitor_reg_ack();
    bit rising;
    if (!host_checks_on) begin
      reg_ack_last = reg_ack === 1'b1;
      return;
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack unknown");
    rising = reg_ack === 1'b1 && !reg_ack_last;
    if (rising && core_blocked_now() && cfg_edge_count > core_fall_cfg_edge + ACK_SETTLE_EDGES)
      fail($sformatf("reg_ack rose while the core was in reset or clearing (release edge %0d)", release_edge));
    if (rising && cfg_window_active && !cfg_rst_n && cfg_edge_count > cfg_fall_cfg_edge + ACK_SETTLE_EDGES)
      fail("reg_ack rose during cfg_rst_n");
    if (rising && !req_at_edge && !core_window_active && !cfg_window_active)
      fail("reg_ack rose without reg_req");
    if (reg_ack === 1'b1 && !rst_n && cfg_edge_count > core_fall_cfg_edge + ACK_SETTLE_EDGES)
      fail("reg_ack not cleared by rst_n");
    if (reg_ack === 1'b1 && !cfg_rst_n && cfg_edge_count > cfg_fall_cfg_edge + ACK_SETTLE_EDGES)
      fail("reg_ack not cleared by cfg_rst_n");

    // reg_rdata moves only with a rising acknowledge or, under cfg_rst_n, to zero. A core reset
    // that cancels an acknowledge leaves it unchanged.
    if (rdata_tracked && reg_rdata !== rdata_at_edge && !rising && !(cfg_window_active && reg_rdata === 32'd0))
      fail($sformatf("reg_rdata changed to %h without an acknowledge, held %h", reg_rdata, rdata_at_edge));
    if (!cfg_rst_n && cfg_edge_count > cfg_fall_cfg_edge + ACK_SETTLE_EDGES)
      rdata_tracked = 1'b1;
    rdata_at_edge = reg_rdata;
    reg_ack_last = reg_ack === 1'b1;
    if (core_window_active && release_known && edge_count >= ready_edge + 100)
      core_window_active = 1'b0;
    if (cfg_window_active && cfg_rst_n && cfg_edge_count > cfg_release_cfg_edge + 8)
      cfg_window_active = 1'b0;
  endfunction

  function automatic int value_index(logic [11:0] addr);
    if (addr == ADDR_STATUS)
      return ARMS * 4;
    if (is_scale(addr))
      return int'(addr);
    return -1;
  endfunction

  function automatic logic [31:0] saved_value(logic [11:0] addr);
    if (value_index(addr) < 0)
      return '0;
    return saved_values[value_index(addr)];
  endfunction

  // what an access that got out ahead of the reset returns
  function automatic logic [31:0] value_before_reset(bit write, logic [11:0] addr, logic [31:0] data);
    if (!write)
      return saved_value(addr);
    if (is_scale(addr))
      return {14'd0, data[17:0]};
    if (addr == ADDR_STATUS)
      return saved_value(addr) & ~{27'd0, data[4:0]};
    return '0;
  endfunction

  // one process carries out every transfer, so the handshake exists once in the compiled bench
  int host_requests = 0;
  int host_served = 0;
  bit op_write = 1'b0;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_rdata = '0;
  bit op_before_reset = 1'b0;

  initial begin
    forever begin
      wait (host_requests != host_served);
      serve_transfer();
      host_served++;
    end
  end

  task automatic reg_transfer_checked(bit write, logic [11:0] addr, logic [31:0] data);
    wait (host_requests == host_served);
    op_write = write;
    op_addr = addr;
    op_data = data;
    host_requests++;
    wait (host_requests == host_served);
  endtask

  task automatic reg_write_checked(logic [11:0] addr, logic [31:0] data);
    reg_transfer_checked(1'b1, addr, data);
  endtask

  task automatic reg_read_checked(logic [11:0] addr);
    reg_transfer_checked(1'b0, addr, 32'h0);
  endtask

  // one four-phase transfer; an acknowledge that got out just ahead of a core reset returns pre-reset values
  task automatic serve_transfer();
    int cycles;
    real start_ns;
    bit reset_seen;
    int request_resets;
    @(negedge cfg_clk);
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 1000) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (rdata_known && reg_rdata !== last_rdata)
      fail($sformatf("reg_rdata changed between transfers: %h, held %h", reg_rdata, last_rdata));
    reg_write = op_write;
    reg_addr = op_addr;
    reg_wdata = op_data;
    reg_req = 1'b1;
    start_ns = $realtime;
    request_resets = reset_events;
    if (op_write && is_scale(op_addr))
      writes_in_flight[int'(op_addr) / 4]++;
    reset_seen = core_window_active || cfg_window_active;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
      reset_seen = reset_seen || core_window_active || cfg_window_active;
    end while (reg_ack !== 1'b1 && cycles < 3000);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h within %0d cfg_clk cycles", op_write ? "write" : "read", op_addr,
                     cycles));
    op_rdata = reg_rdata;
    last_ack_edge = edge_count;
    op_before_reset = core_blocked_now();
    if (op_write && is_scale(op_addr))
      writes_in_flight[int'(op_addr) / 4]--;
    if (op_write && !op_before_reset)
      reg_apply_write(op_addr, reg_wdata);
    last_expected = op_before_reset ? value_before_reset(op_write, op_addr, reg_wdata) : reg_value(op_addr);
    if (trace_host)
      $display("transfer %s %h data %h: request %0.1f ns, acknowledge %0.1f ns, reg_rdata %h%0s", op_write ? "write" : "read",
               op_addr, reg_wdata, start_ns, $realtime, op_rdata, op_before_reset ? ", ahead of the reset" : "");
    if (op_rdata !== last_expected)
      fail($sformatf("%s of register %h: reg_rdata %h, expected %h%s", op_write ? "write" : "read", op_addr,
                     op_rdata, last_expected, op_before_reset ? " (acknowledged ahead of the reset)" : ""));
    if (op_before_reset)
      transfers_before_reset++;
    else
      transfers_after_clear++;
    if (!reset_seen && $realtime - start_ns > transfer_ns_max)
      transfer_ns_max = $realtime - start_ns;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 1000) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stayed high after reg_req fell");
    if (!reset_seen && $realtime - start_ns > transfer_busy_ns_max)
      transfer_busy_ns_max = $realtime - start_ns;
    last_rdata = op_rdata;
    // a reset that falls just before the acknowledge may clear reg_rdata after it
    rdata_known = reset_events == request_resets;
    transfers_done++;
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_events++;
    core_fall_cfg_edge = cfg_edge_count;
    core_window_active = 1'b1;
    release_known = 1'b0;
    grace_until_edge = edge_count + 3;
    for (int i = 0; i < ARMS * 4; i++)
      saved_values[i] = reg_value(12'(i));
    saved_values[ARMS * 4] = reg_value(ADDR_STATUS);
    model_core_reset();
    clear_from_edge = 64'h7fff_ffff_ffff_ffff;
    ambiguous_from_edge = 64'h7fff_ffff_ffff_ffff;
    rdata_known = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    release_known = 1'b1;
    clear_from_edge = release_edge;
    ambiguous_from_edge = release_edge + CLEAR_CYCLES;
    ready_edge = release_edge + READY_CYCLES + 1;
  endtask

  task automatic assert_cfg_reset();
    if (trace_host)
      $display("cfg_rst_n low at %0.1f ns", $realtime);
    cfg_rst_n = 1'b0;
    reset_events++;
    cfg_fall_cfg_edge = cfg_edge_count;
    cfg_window_active = 1'b1;
    rdata_known = 1'b0;
  endtask

  task automatic release_cfg_reset();
    if (trace_host)
      $display("cfg_rst_n high at %0.1f ns", $realtime);
    cfg_rst_n = 1'b1;
    cfg_release_cfg_edge = cfg_edge_count;
  endtask
