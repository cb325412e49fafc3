`timescale 1ns/1ps

module xstate_tb;

  localparam integer LANES = 6;
  localparam integer STEP_WORDS = 192;
  localparam integer ARMS = 6;
  localparam real RESET_NS = 40.0;

  // clocks, the configuration clock on an unrelated phase
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #5.0;
    end
  end

  // ports
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [26*LANES-1:0] vi_event = 0;
  reg vi_event_valid = 1'b0;
  reg vi_step = 1'b0;
  reg [23:0] ns_vterm = 0;
  reg [2:0] ns_vterm_arm = 0;
  reg ns_vterm_valid = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 0;
  reg [31:0] reg_wdata = 0;
  wire [24*LANES-1:0] vi_vcap;
  wire vi_vcap_valid;
  wire [23:0] ns_arm_voltage;
  wire [17:0] ns_arm_current;
  wire ns_arm_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  mmcs dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .vi_event      (vi_event),
    .vi_event_valid(vi_event_valid),
    .vi_step       (vi_step),
    .vi_vcap       (vi_vcap),
    .vi_vcap_valid (vi_vcap_valid),
    .ns_vterm      (ns_vterm),
    .ns_vterm_arm  (ns_vterm_arm),
    .ns_vterm_valid(ns_vterm_valid),
    .ns_arm_voltage(ns_arm_voltage),
    .ns_arm_current(ns_arm_current),
    .ns_arm_valid  (ns_arm_valid),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // registers with a reset value, listed from the RTL by the script
  integer unknown_registers = 0;
  integer unknown_bits = 0;

  task automatic check_register(input string name, input integer width, input logic parity, input string phase);
    if (parity !== 1'b0 && parity !== 1'b1) begin
      unknown_registers = unknown_registers + 1;
      unknown_bits = unknown_bits + width;
      $display("unknown register %s (%0d bits) %s", name, width, phase);
    end
  endtask

  `include "reset_registers.vh"

  // outputs, every clk cycle from the end of the minimum reset
  integer unknown_outputs = 0;
  reg [7:0] reported = 0;
  reg watching = 1'b0;

  task automatic check_output(input integer index, input string name, input logic parity);
    if (parity !== 1'b0 && parity !== 1'b1) begin
      unknown_outputs = unknown_outputs + 1;
      if (!reported[index])
        $display("unknown output %s at %0.1f ns", name, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  always @(negedge clk)
    if (watching) begin
      check_output(0, "vi_vcap_valid", vi_vcap_valid);
      check_output(1, "ns_arm_valid", ns_arm_valid);
      check_output(2, "reg_ack", reg_ack);
      check_output(3, "vi_vcap", ^vi_vcap);
      check_output(4, "ns_arm_voltage", ^ns_arm_voltage);
      check_output(5, "ns_arm_current", ^ns_arm_current);
      check_output(6, "reg_rdata", ^reg_rdata);
      check_output(7, "scan_out", ^scan_out);
    end

  // results of the zero-duty step, which must all be zero after the bank clear
  integer vcap_words = 0;
  integer vcap_nonzero = 0;
  integer arm_closes = 0;
  integer arm_nonzero = 0;

  always @(negedge clk) begin
    if (vi_vcap_valid === 1'b1) begin
      vcap_words = vcap_words + 1;
      if (vi_vcap !== 0)
        vcap_nonzero = vcap_nonzero + 1;
    end
    if (ns_arm_valid === 1'b1) begin
      arm_closes = arm_closes + 1;
      if (ns_arm_voltage !== 0 || ns_arm_current !== 0)
        arm_nonzero = arm_nonzero + 1;
    end
  end

  // STATUS read once the block is ready
  reg [31:0] status = 32'hx;
  integer wait_cycles;

  task automatic read_status;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = 12'h100;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 40) begin
      @(negedge cfg_clk);
      wait_cycles = wait_cycles + 1;
    end
    status = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 40) begin
      @(negedge cfg_clk);
      wait_cycles = wait_cycles + 1;
    end
  endtask

  // one step in which every duty is zero: codes 00, 01 with t_a = t_b, and 11 with the table cleared
  task automatic zero_duty_step;
    integer n;
    integer l;
    reg [11:0] time_a;
    for (n = 0; n < ARMS; n = n + 1) begin
      @(negedge clk);
      ns_vterm_valid = 1'b1;
      ns_vterm_arm = n;
      ns_vterm = 24'd1000000 + 24'd77777 * n;
    end
    @(negedge clk);
    ns_vterm_valid = 1'b0;
    for (n = 0; n < STEP_WORDS; n = n + 1) begin
      for (l = 0; l < LANES; l = l + 1) begin
        time_a = 12'd21 * n + 12'd5 * l;
        case ((n + l) % 3)
          0: vi_event[26*l +: 26] = {2'b00, 12'd4095 - time_a, time_a};
          1: vi_event[26*l +: 26] = {2'b01, time_a, time_a};
          default: vi_event[26*l +: 26] = {2'b11, time_a, 12'd4095 - time_a};
        endcase
      end
      vi_event_valid = 1'b1;
      vi_step = n == 0;
      @(negedge clk);
    end
    vi_event_valid = 1'b0;
    vi_step = 1'b0;
    vi_event = 0;
  endtask

  initial begin
    #5000.0;
    $display("xstate watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    // both resets at the minimum length, then released together
    #(RESET_NS - 0.1);
    watching = 1'b1;
    check_registers("at the end of the reset");
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // bank clear, then traffic on both ports
    repeat (140) @(posedge clk);
    fork
      read_status;
      zero_duty_step;
    join
    repeat (60) @(negedge clk);
    check_registers("after the zero-duty step");

    $display("xstate registers %0d bits %0d", RESET_REGISTERS, RESET_BITS);
    $display("xstate unknown registers %0d bits %0d outputs %0d", unknown_registers, unknown_bits, unknown_outputs);
    $display("xstate vi_vcap words %0d nonzero %0d, arm closes %0d nonzero %0d, status %h",
             vcap_words, vcap_nonzero, arm_closes, arm_nonzero, status);
    $display("xstate done");
    $finish;
  end

endmodule
