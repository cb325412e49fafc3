`timescale 1ns/1ps

module mmcs_tb;
  import mmcs_ref_pkg::*;

  localparam int LANES = 6;
  localparam int EVENT_BITS = 26 * LANES;
  localparam int VCAP_BITS = 24 * LANES;
  localparam int ARM_LATENCY = 22;
  localparam int ARM_LATENCY_LIMIT = 23;
  localparam int VCAP_LATENCY = 9;
  localparam int READY_CYCLES = 134;
  localparam int CLEAR_CYCLES = 128;
  localparam real RESET_MIN_NS = 40.0;

  // clocks
  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns = 3.137;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_phase_ns = 0.137 + real'((phase_seed * 7919) % 97) / 10.0;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_period_ns / 2.0);
    end
  end

  // device ports
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [EVENT_BITS-1:0] vi_event = '0;
  logic vi_event_valid = 1'b0;
  logic vi_step = 1'b0;
  logic [VCAP_BITS-1:0] vi_vcap;
  logic vi_vcap_valid;
  logic [23:0] ns_vterm = '0;
  logic [2:0] ns_vterm_arm = '0;
  logic ns_vterm_valid = 1'b0;
  logic [23:0] ns_arm_voltage;
  logic [17:0] ns_arm_current;
  logic ns_arm_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  mmcs dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .vi_event(vi_event),
    .vi_event_valid(vi_event_valid),
    .vi_step(vi_step),
    .vi_vcap(vi_vcap),
    .vi_vcap_valid(vi_vcap_valid),
    .ns_vterm(ns_vterm),
    .ns_vterm_arm(ns_vterm_arm),
    .ns_vterm_valid(ns_vterm_valid),
    .ns_arm_voltage(ns_arm_voltage),
    .ns_arm_current(ns_arm_current),
    .ns_arm_valid(ns_arm_valid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // edge counters and reset release edges
  longint edge_count = 0;
  longint cfg_edge_count = 0;
  bit rst_seen_high = 1'b0;
  longint release_edge = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n && !rst_seen_high)
      release_edge <= edge_count + 1;
    rst_seen_high <= rst_n;
  end

  always @(posedge cfg_clk)
    cfg_edge_count <= cfg_edge_count + 1;

  // failure reporting
  int error_count = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL test %s edge %0d time %0t: %s", test_name, edge_count, $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL test %s stopped after %0d mismatches", test_name, error_count);
      $finish;
    end
  endfunction

  // loop bounds held in variables, so that the compiler keeps loops with heavy bodies rolled
  int lane_count = LANES;
  int arm_words = ARM_WORDS;

  // pseudo-random numbers, independent of the simulator's generator
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic longint rand_range(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(rand64() % span);
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  `include "mmcs_tb_model.svh"
  `include "mmcs_tb_monitor.svh"
  `include "mmcs_tb_host.svh"
  `include "mmcs_tb_stimulus.svh"
  `include "mmcs_tb_flows.svh"
  `include "mmcs_tb_tests_stream.svh"
  `include "mmcs_tb_tests_edges.svh"
  `include "mmcs_tb_tests_control.svh"
  `include "mmcs_tb_tests_reset.svh"
  `include "mmcs_tb_tests_resets.svh"
  `include "mmcs_tb_tests_cuts.svh"

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    rng_state = rng_state ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand64());
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL test %s watchdog at %0t, edge %0d", test_name, $realtime, edge_count);
        $finish;
      end
    join_none
    run_test();
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "bubbles": test_bubbles();
      "edges": test_edges();
      "codes": test_codes();
      "arms": test_arms();
      "registers": test_registers();
      "errors": test_errors();
      "vectors": test_vectors();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "bank_hazard", "lone_writeback", "cut_arm", "close_window", "bus_cases", "cuts": test_cuts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    drain_outputs();
    if (max_arm_latency > ARM_LATENCY_LIMIT)
      fail($sformatf("arm latency %0d above the limit %0d", max_arm_latency, ARM_LATENCY_LIMIT));
    if (closes_checked == 0)
      fail("no arm close was checked");
    $display("test %s seed %0d: %0d words, %0d ignored, %0d vi_vcap results, %0d arm closes, %0d register transfers, arm latency %0d",
             test_name, seed, words_taken, words_ignored, vcap_checked, closes_checked, transfers_done, max_arm_latency);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d mismatches", test_name, error_count);
    $finish;
  endtask

endmodule
