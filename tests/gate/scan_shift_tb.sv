`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [143:0] vi_vcap;
  wire vi_vcap_valid;
  wire [23:0] ns_arm_voltage;
  wire [17:0] ns_arm_current;
  wire ns_arm_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode, every functional input held at rest
  mmcs dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .vi_event(156'd0),
    .vi_event_valid(1'b0),
    .vi_step(1'b0),
    .vi_vcap(vi_vcap),
    .vi_vcap_valid(vi_vcap_valid),
    .ns_vterm(24'd0),
    .ns_vterm_arm(3'd0),
    .ns_vterm_valid(1'b0),
    .ns_arm_voltage(ns_arm_voltage),
    .ns_arm_current(ns_arm_current),
    .ns_arm_valid(ns_arm_valid),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int inversion [CHAINS];
  bit loaded [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [];

  // chain table from the netlist trace
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "chain %0d out of range in %s", chain, path);
      length[chain] = chain_length;
      inversion[chain] = chain_inversion;
      loaded[chain] = 1'b1;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (!loaded[c] || length[c] < 1)
        $fatal(1, "chain %0d has no length in %s", c, path);
  endtask

  // pseudo-random bits, one xorshift sequence per chain, chain-major
  task automatic make_patterns(int cycles);
    bit [31:0] state;
    pattern = new[CHAINS * cycles];
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545_f491 ^ (32'(c + 1) * 32'h9e37_79b9);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c * cycles + t] = state[0];
      end
    end
  endtask

  int cycles;
  int source;
  logic expected;
  bit failed;

  // Edge t captures pattern bit t at every chain's first flop. After it the chain's last
  // flop shows bit t - length + 1, inverted once per QN stage and inverter on the path.
  initial begin
    read_chains();
    cycles = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] > cycles)
        cycles = length[c];
    cycles += MARGIN;
    make_patterns(cycles);

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c * cycles + t];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        source = t - length[c] + 1;
        if (source < 0)
          continue;
        expected = pattern[c * cycles + source] ^ inversion[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          if (mismatches[c] == 0)
            first_mismatch[c] = t;
          mismatches[c]++;
        end
      end
    end

    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && checked[c] >= MARGIN) begin
        $display("scan chain %0d: length %0d, inversion %0d, %0d bits checked, PASS", c, length[c], inversion[c], checked[c]);
      end else begin
        failed = 1'b1;
        $display("scan chain %0d: length %0d, inversion %0d, %0d bits checked, %0d differ from cycle %0d on, FAIL",
                 c, length[c], inversion[c], checked[c], mismatches[c], first_mismatch[c]);
      end
    end
    $display("SCAN %s after %0d shift cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
