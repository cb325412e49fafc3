module register_bank (
  input  logic           clk,
  input  logic           rst,
  input  logic           cfg_reset_seen,
  input  logic           scan_en,
  input  logic           req_level,
  input  logic           held_write,
  input  logic [11:0]    held_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    held_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           ready,
  input  logic           step_early_event,
  input  logic           step_late_event,
  input  logic           order_event,
  input  logic           vc_sat_event,
  input  logic           arm_sat_event,
  output logic           ack_level,
  output logic [31:0]    read_hold,
  output logic [6*18-1:0] scale_r,
  output logic [6*18-1:0] scale_kl,
  output logic [6*18-1:0] scale_kc
);

  localparam int ARMS = 6;
  localparam logic [11:0] STATUS_ADDR = 12'h100;

  logic req_seen;
  logic access;
  logic respond;
  logic write;
  logic [4:0] status;
  logic [4:0] status_set;
  logic [4:0] status_clear;
  logic [31:0] register_value;

  // request synchronizer, held clear while the port side is in reset
  sync_bit u_req_sync (
    .clk  (clk),
    .clear(cfg_reset_seen),
    .d    (req_level),
    .q    (req_seen)
  );

  // one access per request level, then acknowledge
  assign access = req_seen & !ack_level & !respond & ready & !cfg_reset_seen;
  assign write = access & held_write;

  always_ff @(posedge clk) begin
    if (rst | cfg_reset_seen) begin
      respond <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      respond <= access;
      if (respond) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // scale registers, one clock gate each
  for (genvar k = 0; k < ARMS; k++) begin : g_arm
    logic write_r;
    logic write_kl;
    logic write_kc;
    logic clock_r;
    logic clock_kl;
    logic clock_kc;
    logic [17:0] value_r;
    logic [17:0] value_kl;
    logic [17:0] value_kc;

    assign write_r = write & (held_addr == 12'(4 * k));
    assign write_kl = write & (held_addr == 12'(4 * k + 1));
    assign write_kc = write & (held_addr == 12'(4 * k + 2));

    clock_gate u_gate_r (
      .clk        (clk),
      .enable     (write_r | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_r)
    );

    clock_gate u_gate_kl (
      .clk        (clk),
      .enable     (write_kl | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_kl)
    );

    clock_gate u_gate_kc (
      .clk        (clk),
      .enable     (write_kc | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_kc)
    );

    always_ff @(posedge clock_r) begin
      if (rst) begin
        value_r <= 18'd0;
      end else begin
        value_r <= held_wdata[17:0];
      end
    end

    always_ff @(posedge clock_kl) begin
      if (rst) begin
        value_kl <= 18'd0;
      end else begin
        value_kl <= held_wdata[17:0];
      end
    end

    always_ff @(posedge clock_kc) begin
      if (rst) begin
        value_kc <= 18'd0;
      end else begin
        value_kc <= held_wdata[17:0];
      end
    end

    assign scale_r[18*k +: 18] = value_r;
    assign scale_kl[18*k +: 18] = value_kl;
    assign scale_kc[18*k +: 18] = value_kc;
  end

  // sticky status, a set wins over a clear in the same cycle
  assign status_set = {arm_sat_event, vc_sat_event, order_event, step_late_event, step_early_event};
  assign status_clear = (write & (held_addr == STATUS_ADDR)) ? held_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 5'd0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // read value after the access
  always_comb begin
    register_value = 32'd0;
    if (held_addr == STATUS_ADDR) begin
      register_value[4:0] = status;
      register_value[8] = ready;
    end
    for (int k = 0; k < ARMS; k++) begin
      if (held_addr == 12'(4 * k)) begin
        register_value[17:0] = scale_r[18*k +: 18];
      end
      if (held_addr == 12'(4 * k + 1)) begin
        register_value[17:0] = scale_kl[18*k +: 18];
      end
      if (held_addr == 12'(4 * k + 2)) begin
        register_value[17:0] = scale_kc[18*k +: 18];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      read_hold <= register_value;
    end
  end

endmodule
