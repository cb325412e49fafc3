module arm_stage #(
  parameter int LANES = 6,
  localparam int SUM_WIDTH = 24 + $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  vi_event_valid,
  input  logic                  vi_step,
  input  logic                  ready,
  input  logic                  take,
  input  logic                  first,
  input  logic                  last,
  input  logic                  strobe,
  input  logic [2:0]            arm,
  input  logic [SUM_WIDTH-1:0]  total,
  input  logic                  total_valid,
  input  logic                  total_first,
  input  logic                  total_last,
  input  logic [2:0]            total_arm,
  input  logic [23:0]           ns_vterm,
  input  logic [2:0]            ns_vterm_arm,
  input  logic                  ns_vterm_valid,
  output logic [23:0]           ns_arm_voltage,
  output logic [17:0]           ns_arm_current,
  output logic                  ns_arm_valid,
  input  logic [6*18-1:0]       scale_r,
  input  logic [6*18-1:0]       scale_kl,
  input  logic [6*18-1:0]       scale_kc,
  output logic signed [17:0]    bus_i0,
  output logic signed [17:0]    bus_s,
  output logic [17:0]           bus_kc,
  output logic signed [17:0]    bus_q_full,
  output logic                  bus_charging,
  output logic                  arm_sat_event
);

  localparam int ARMS = 6;

  // arm table; R itself is never read again, only Ri0, so the entry keeps Ri0 alone
  logic signed [17:0] entry_i0 [ARMS];
  logic signed [17:0] entry_s [ARMS];
  logic [17:0] entry_kc [ARMS];
  logic [17:0] entry_kl [ARMS];
  logic signed [17:0] entry_q_full [ARMS];
  logic entry_charging [ARMS];
  logic signed [23:0] entry_ri0 [ARMS];

  logic table_write;
  logic [2:0] table_arm;
  logic signed [17:0] new_i0;
  logic signed [17:0] new_s;
  logic [17:0] new_kc;
  logic [17:0] new_kl;
  logic signed [17:0] new_q_full;
  logic new_charging;
  logic signed [23:0] new_ri0;

  for (genvar k = 0; k < ARMS; k++) begin : g_entry
    logic clock_entry;
    logic signed [17:0] i0;
    logic signed [17:0] slope;
    logic [17:0] kc;
    logic [17:0] kl;
    logic signed [17:0] q_full;
    logic charging;
    logic signed [23:0] ri0;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((table_write & table_arm == 3'(k)) | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      if (rst) begin
        i0 <= '0;
        slope <= '0;
        kc <= '0;
        kl <= '0;
        q_full <= '0;
        charging <= 1'b0;
        ri0 <= '0;
      end else begin
        i0 <= new_i0;
        slope <= new_s;
        kc <= new_kc;
        kl <= new_kl;
        q_full <= new_q_full;
        charging <= new_charging;
        ri0 <= new_ri0;
      end
    end

    assign entry_i0[k] = i0;
    assign entry_s[k] = slope;
    assign entry_kc[k] = kc;
    assign entry_kl[k] = kl;
    assign entry_q_full[k] = q_full;
    assign entry_charging[k] = charging;
    assign entry_ri0[k] = ri0;
  end

  // first words of the step passing case select; a strobe drops those of the cut step
  logic [7:1] first_delay;
  logic move;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
    end else begin
      first_delay[1] <= take & first;
      first_delay[7:2] <= strobe ? '0 : first_delay[6:1];
    end
  end

  assign move = first_delay[7] & !strobe;

  // next-arm bus
  logic strobe_now;
  logic [2:0] bus_arm;
  logic [2:0] following_arm;
  logic [2:0] bus_select;
  logic bus_used;
  logic bus_claimed;
  logic table_written;
  logic [2:0] written_arm;
  logic refresh;
  logic bus_load;
  logic clock_bus;

  // an early strobe must show arm 0 on the bus while its word is decoded, so it is taken from the ports
  assign strobe_now = vi_event_valid & vi_step & ready;
  assign following_arm = (bus_arm == 3'd5) ? 3'd0 : bus_arm + 3'd1;
  assign bus_select = move ? following_arm : bus_arm;
  assign bus_claimed = take & first & (arm == bus_arm);

  // a close that lands before the arm's first word is registered still reaches the bus
  assign refresh = table_written & (written_arm == bus_arm) & !bus_used & !bus_claimed;
  assign bus_load = strobe_now | move | refresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_arm <= 3'd0;
      bus_used <= 1'b0;
    end else if (strobe_now) begin
      bus_arm <= 3'd0;
      bus_used <= 1'b0;
    end else if (move) begin
      bus_arm <= following_arm;
      bus_used <= 1'b0;
    end else if (bus_claimed) begin
      bus_used <= 1'b1;
    end
  end

  clock_gate u_gate_bus (
    .clk        (clk),
    .enable     (bus_load | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_bus)
  );

  logic signed [17:0] next_i0;
  logic signed [17:0] next_q_full;
  logic next_charging;

  always_ff @(posedge clock_bus) begin
    if (rst) begin
      next_i0 <= '0;
      bus_s <= '0;
      bus_kc <= '0;
      next_q_full <= '0;
      next_charging <= 1'b0;
    end else if (strobe_now) begin
      next_i0 <= entry_i0[0];
      bus_s <= entry_s[0];
      bus_kc <= entry_kc[0];
      next_q_full <= entry_q_full[0];
      next_charging <= entry_charging[0];
    end else begin
      next_i0 <= entry_i0[bus_select];
      bus_s <= entry_s[bus_select];
      bus_kc <= entry_kc[bus_select];
      next_q_full <= entry_q_full[bus_select];
      next_charging <= entry_charging[bus_select];
    end
  end

  // late arm values
  // The lanes load i0 and the case-select values a few cycles after s and kC, and a strobe can reload the bus
  // in between. So the entry that an arm's first word finds on the bus is carried along with that word.
  logic [4:1] first_pass;
  logic [1:0][17:0] late_i0;
  logic [4:0][17:0] late_q_full;
  logic [4:0] late_charging;
  logic clock_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pass <= '0;
    end else begin
      first_pass <= {first_pass[3:1], take & first};
    end
  end

  clock_gate u_gate_taken (
    .clk        (clk),
    .enable     ((take & first) | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_taken)
  );

  always_ff @(posedge clock_taken) begin
    if (rst) begin
      late_i0[0] <= '0;
      late_q_full[0] <= '0;
      late_charging[0] <= 1'b0;
    end else begin
      late_i0[0] <= next_i0;
      late_q_full[0] <= next_q_full;
      late_charging[0] <= next_charging;
    end
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_late
    logic clock_late;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (first_pass[stage] | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_late)
    );

    always_ff @(posedge clock_late) begin
      if (rst) begin
        late_q_full[stage] <= '0;
        late_charging[stage] <= 1'b0;
      end else begin
        late_q_full[stage] <= late_q_full[stage-1];
        late_charging[stage] <= late_charging[stage-1];
      end
    end

    if (stage == 1) begin : g_i0
      always_ff @(posedge clock_late) begin
        if (rst) begin
          late_i0[1] <= '0;
        end else begin
          late_i0[1] <= late_i0[0];
        end
      end
    end
  end

  assign bus_i0 = late_i0[1];
  assign bus_q_full = late_q_full[4];
  assign bus_charging = late_charging[4];

  // terminal voltages at the port
  logic [23:0] port_vterm;
  logic [2:0] port_arm;
  logic port_valid;

  always_ff @(posedge clk) begin
    port_vterm <= ns_vterm;
    port_arm <= ns_vterm_arm;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ns_vterm_valid;
    end
  end

  // pending set, arms 6 and 7 match no register
  logic [23:0] pending [ARMS];
  logic [23:0] active [ARMS];
  logic clock_active;

  for (genvar k = 0; k < ARMS; k++) begin : g_pending
    logic clock_pending;
    logic [23:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((port_valid & port_arm == 3'(k)) | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_pending)
    );

    always_ff @(posedge clock_pending) begin
      if (rst) begin
        value <= 24'd0;
      end else begin
        value <= port_vterm;
      end
    end

    assign pending[k] = value;
  end

  // active set, copied the cycle after the strobe word is registered so that a port word of the same cycle stays pending
  clock_gate u_gate_active (
    .clk        (clk),
    .enable     (strobe | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_active)
  );

  always_ff @(posedge clock_active) begin
    for (int k = 0; k < ARMS; k++) begin
      if (rst) begin
        active[k] <= 24'd0;
      end else begin
        active[k] <= pending[k];
      end
    end
  end

  // each arm keeps its terminal voltage from its last word, before a following strobe can replace the active set
  logic clock_term;
  logic [23:0] close_vterm;

  clock_gate u_gate_term (
    .clk        (clk),
    .enable     ((take & last) | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_term)
  );

  always_ff @(posedge clock_term) begin
    close_vterm <= active[arm];
  end

  // close tags; closes are at least 32 cycles apart, so every close register holds until the next close
  logic close_15;
  logic close_16;
  logic close_17;
  logic close_18;
  logic close_19;
  logic close_20;
  logic close_21;
  logic close_22;
  logic close_23;
  logic [2:0] arm_15;
  logic [2:0] arm_16;
  logic [2:0] arm_22;
  logic [2:0] arm_23;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_15 <= 1'b0;
      close_16 <= 1'b0;
      close_17 <= 1'b0;
      close_18 <= 1'b0;
      close_19 <= 1'b0;
      close_20 <= 1'b0;
      close_21 <= 1'b0;
      close_22 <= 1'b0;
      close_23 <= 1'b0;
    end else begin
      close_15 <= total_valid & total_last;
      close_16 <= close_15;
      close_17 <= close_16;
      close_18 <= close_17;
      close_19 <= close_18;
      close_20 <= close_19;
      close_21 <= close_20;
      close_22 <= close_21;
      close_23 <= close_22;
    end
  end

  always_ff @(posedge clk) begin
    arm_15 <= total_arm;
  end

  logic clock_accumulate;
  logic [6:0] clock_close;

  clock_gate u_gate_accumulate (
    .clk        (clk),
    .enable     (total_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_accumulate)
  );

  logic [6:0] close_enable;

  assign close_enable = {close_22, close_20, close_19, close_18, close_17, close_16, close_15};

  for (genvar n = 0; n < 7; n++) begin : g_close_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (close_enable[n] | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_close[n])
    );
  end

  // arm accumulate
  logic [31:0] accumulator;

  always_ff @(posedge clock_accumulate) begin
    accumulator <= (total_first ? 32'd0 : accumulator) + 32'(total);
  end

  // v_arm
  logic arm_round;
  logic [24:0] arm_rounded;
  logic [23:0] v_arm_16;

  assign arm_round = accumulator[7] & (accumulator[8] | (accumulator[6:0] != 7'd0));
  assign arm_rounded = {1'b0, accumulator[31:8]} + 25'(arm_round);

  always_ff @(posedge clock_close[0]) begin
    v_arm_16 <= arm_rounded[24] ? 24'hffffff : arm_rounded[23:0];
    arm_16 <= arm_15;
  end

  // e, with the arm's scale and start current picked for the stages after
  logic signed [25:0] error;
  logic signed [25:0] error_17;
  logic [17:0] kl_17;
  logic signed [17:0] i0_17;

  assign error = 26'(close_vterm) - 26'(v_arm_16) - 26'(entry_ri0[arm_16]);

  always_ff @(posedge clock_close[1]) begin
    error_17 <= error;
    kl_17 <= entry_kl[arm_16];
    i0_17 <= entry_i0[arm_16];
  end

  // kL*e tree, kL recoded
  logic [43:0] step_sum;
  logic [43:0] step_carry;
  logic [43:0] step_sum_18;
  logic [43:0] step_carry_18;

  booth_multiplier #(
    .A_WIDTH    (26),
    .B_WIDTH    (18),
    .B_SIGNED   (1'b0),
    .P_WIDTH    (44),
    .ROUND_SHIFT(24)
  ) u_step_multiplier (
    .a    (error_17),
    .b    (kl_17),
    .sum  (step_sum),
    .carry(step_carry)
  );

  always_ff @(posedge clock_close[2]) begin
    step_sum_18 <= step_sum;
    step_carry_18 <= step_carry;
  end

  logic [19:0] step_rounded;
  logic signed [19:0] step_19;

  rounding_adder #(
    .P_WIDTH  (44),
    .SHIFT    (24),
    .OUT_WIDTH(20)
  ) u_step_round (
    .sum   (step_sum_18),
    .carry (step_carry_18),
    .result(step_rounded)
  );

  always_ff @(posedge clock_close[3]) begin
    step_19 <= step_rounded;
  end

  // di saturated
  logic step_overflow;
  logic signed [17:0] di_20;
  logic di_saturated_20;

  assign step_overflow = (step_19[19:17] != 3'b000) & (step_19[19:17] != 3'b111);

  always_ff @(posedge clock_close[4]) begin
    di_20 <= step_overflow ? {step_19[19], {17{!step_19[19]}}} : step_19[17:0];
    di_saturated_20 <= step_overflow;
  end

  // i_next
  logic signed [18:0] next_sum;
  logic signed [17:0] i_next_21;
  logic next_saturated_21;

  assign next_sum = 19'(i0_17) + 19'(di_20);

  always_ff @(posedge clock_close[5]) begin
    i_next_21 <= (next_sum[18] == next_sum[17]) ? next_sum[17:0] : {next_sum[18], {17{!next_sum[18]}}};
    next_saturated_21 <= next_sum[18] != next_sum[17];
  end

  // network link outputs
  logic clock_output;
  logic signed [19:0] slope_sum_22;

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (close_21 | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_output)
  );

  always_ff @(posedge clock_output) begin
    if (rst) begin
      ns_arm_voltage <= 24'd0;
      ns_arm_current <= 18'd0;
    end else begin
      ns_arm_voltage <= v_arm_16;
      ns_arm_current <= i_next_21;
    end
    slope_sum_22 <= 20'(i_next_21) + 20'(i_next_21) + 20'(di_20);
    arm_22 <= arm_16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ns_arm_valid <= 1'b0;
      arm_sat_event <= 1'b0;
    end else begin
      ns_arm_valid <= close_21;
      arm_sat_event <= close_21 & (di_saturated_20 | next_saturated_21);
    end
  end

  // snapshot of the scales as they stand after the edge that registers ns_arm_valid
  logic [17:0] snap_kc;
  logic [17:0] snap_r;
  logic [17:0] snap_kl;
  logic [38:0] full_sum;
  logic [38:0] full_carry;
  logic [35:0] resistive_sum;
  logic [35:0] resistive_carry;

  assign snap_kc = scale_kc[18*arm_22 +: 18];
  assign snap_r = scale_r[18*arm_22 +: 18];
  assign snap_kl = scale_kl[18*arm_22 +: 18];

  booth_multiplier #(
    .A_WIDTH    (19),
    .B_WIDTH    (20),
    .B_SIGNED   (1'b1),
    .P_WIDTH    (39),
    .ROUND_SHIFT(21)
  ) u_full_multiplier (
    .a    ({1'b0, snap_kc}),
    .b    (slope_sum_22),
    .sum  (full_sum),
    .carry(full_carry)
  );

  booth_multiplier #(
    .A_WIDTH    (19),
    .B_WIDTH    (18),
    .B_SIGNED   (1'b1),
    .P_WIDTH    (36),
    .ROUND_SHIFT(12)
  ) u_resistive_multiplier (
    .a    ({1'b0, snap_r}),
    .b    (i_next_21),
    .sum  (resistive_sum),
    .carry(resistive_carry)
  );

  logic [38:0] full_sum_23;
  logic [38:0] full_carry_23;
  logic [35:0] resistive_sum_23;
  logic [35:0] resistive_carry_23;
  logic [17:0] kc_23;
  logic [17:0] kl_23;
  logic charging_23;

  always_ff @(posedge clock_close[6]) begin
    full_sum_23 <= full_sum;
    full_carry_23 <= full_carry;
    resistive_sum_23 <= resistive_sum;
    resistive_carry_23 <= resistive_carry;
    kc_23 <= snap_kc;
    kl_23 <= snap_kl;
    charging_23 <= (slope_sum_22 > 0);
    arm_23 <= arm_22;
  end

  // table write, q_full fits 17 bits and Ri0 24 bits, so neither saturation acts
  logic [17:0] q_full_rounded;
  logic [23:0] ri0_rounded;

  rounding_adder #(
    .P_WIDTH  (39),
    .SHIFT    (21),
    .OUT_WIDTH(18)
  ) u_full_round (
    .sum   (full_sum_23),
    .carry (full_carry_23),
    .result(q_full_rounded)
  );

  rounding_adder #(
    .P_WIDTH  (36),
    .SHIFT    (12),
    .OUT_WIDTH(24)
  ) u_resistive_round (
    .sum   (resistive_sum_23),
    .carry (resistive_carry_23),
    .result(ri0_rounded)
  );

  assign table_write = close_23;
  assign table_arm = arm_23;
  assign new_i0 = i_next_21;
  assign new_s = di_20;
  assign new_kc = kc_23;
  assign new_kl = kl_23;
  assign new_q_full = q_full_rounded;
  assign new_charging = charging_23;
  assign new_ri0 = ri0_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_written <= 1'b0;
    end else begin
      table_written <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    written_arm <= table_arm;
  end

endmodule
