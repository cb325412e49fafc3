module compressor_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[r];
  end

  // full adders on whole rows, leftover rows pass to the next level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = stage[l][3*g];
      assign b = stage[l][3*g+1];
      assign c = stage[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stage[l+1][2*g] = a ^ b ^ c;
      assign stage[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign stage[l+1][r-GROUPS] = stage[l][r];
    end
  end

  assign sum = stage[LEVELS][0];

  if (rows_at(LEVELS) > 1) begin : g_carry
    assign carry = stage[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
