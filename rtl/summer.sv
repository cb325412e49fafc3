module summer #(
  parameter int LANES = 6,
  localparam int SUM_WIDTH = 24 + $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [24*LANES-1:0]   v_ins,
  input  logic                  valid,
  input  logic                  first,
  input  logic                  last,
  input  logic [2:0]            arm,
  output logic [SUM_WIDTH-1:0]  total,
  output logic                  total_valid,
  output logic                  total_first,
  output logic                  total_last,
  output logic [2:0]            total_arm
);

  // tags
  logic valid_13;
  logic first_13;
  logic last_13;
  logic [2:0] arm_13;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_13 <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      valid_13 <= valid;
      total_valid <= valid_13;
    end
  end

  always_ff @(posedge clk) begin
    first_13 <= first;
    last_13 <= last;
    arm_13 <= arm;
    total_first <= first_13;
    total_last <= last_13;
    total_arm <= arm_13;
  end

  // compress the lanes
  logic [LANES-1:0][SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0] row_sum;
  logic [SUM_WIDTH-1:0] row_carry;

  for (genvar l = 0; l < LANES; l++) begin : g_row
    assign rows[l] = SUM_WIDTH'(v_ins[24*l +: 24]);
  end

  compressor_tree #(
    .ROWS (LANES),
    .WIDTH(SUM_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (row_sum),
    .carry(row_carry)
  );

  logic clock_compress;
  logic clock_add;
  logic [SUM_WIDTH-1:0] row_sum_13;
  logic [SUM_WIDTH-1:0] row_carry_13;

  clock_gate u_gate_compress (
    .clk        (clk),
    .enable     (valid | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_compress)
  );

  always_ff @(posedge clock_compress) begin
    row_sum_13 <= row_sum;
    row_carry_13 <= row_carry;
  end

  // add
  clock_gate u_gate_add (
    .clk        (clk),
    .enable     (valid_13 | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_add)
  );

  always_ff @(posedge clock_add) begin
    total <= row_sum_13 + row_carry_13;
  end

endmodule
