module booth_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13,
  parameter bit B_SIGNED = 1'b0,
  parameter int P_WIDTH = 31,
  parameter int ROUND_SHIFT = 0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  // a is two's complement; an unsigned b gets a zero on top so its last digit is never negative
  localparam int B_EXTENDED = B_SIGNED ? B_WIDTH + B_WIDTH % 2 : B_WIDTH + 2 - B_WIDTH % 2;
  localparam int DIGITS = B_EXTENDED / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int WIDE = P_WIDTH + A_WIDTH + B_EXTENDED + 2;

  // sign extension of every row folded into one constant, plus half an LSB of the result
  function automatic logic [P_WIDTH-1:0] constant_row();
    logic [P_WIDTH-1:0] value;
    value = '0;
    if (ROUND_SHIFT > 0) begin
      value = P_WIDTH'(1) << (ROUND_SHIFT - 1);
    end
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + A_WIDTH < P_WIDTH) begin
        value = value - (P_WIDTH'(1) << (2 * i + A_WIDTH));
      end
    end
    return value;
  endfunction

  logic [B_EXTENDED:0] b_bits;
  logic [A_WIDTH:0] a_extended;
  logic [A_WIDTH:0] a_doubled;
  logic [DIGITS-1:0] negative;
  logic [ROWS-1:0][P_WIDTH-1:0] rows;
  logic [WIDE-1:0] last_negative;

  if (B_SIGNED) begin : g_signed
    assign b_bits = {{(B_EXTENDED - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  end else begin : g_unsigned
    assign b_bits = {{(B_EXTENDED - B_WIDTH){1'b0}}, b, 1'b0};
  end

  assign a_extended = {a[A_WIDTH-1], a};
  assign a_doubled = {a, 1'b0};

  // partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] triple;
    logic one;
    logic two;
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] partial;
    logic [WIDE-1:0] placed;
    logic [WIDE-1:0] previous_negative;

    assign triple = b_bits[2*i+2:2*i];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign negative[i] = triple[2];
    assign selected = ({(A_WIDTH + 1){one}} & a_extended) | ({(A_WIDTH + 1){two}} & a_doubled);
    assign partial = selected ^ {(A_WIDTH + 1){negative[i]}};
    assign placed = WIDE'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);

    // the +1 of the previous row's negation sits in the free low bits of this row
    if (i > 0) begin : g_carry_in
      assign previous_negative = WIDE'(negative[i-1]) << (2 * i - 2);
    end else begin : g_first
      assign previous_negative = '0;
    end

    assign rows[i] = P_WIDTH'(placed | previous_negative);
  end

  assign last_negative = WIDE'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows[DIGITS] = P_WIDTH'(last_negative);
  assign rows[DIGITS+1] = constant_row();

  compressor_tree #(
    .ROWS (ROWS),
    .WIDTH(P_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
