module lane #(
  parameter bit TAGS = 1'b1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [25:0]        event_word,
  input  logic               event_valid,
  input  logic               take,
  input  logic [7:0]         word,
  input  logic [2:0]         arm,
  input  logic               first,
  input  logic               last,
  input  logic               phase,
  input  logic               clear,
  input  logic [6:0]         clear_addr,
  input  logic signed [17:0] bus_i0,
  input  logic signed [17:0] bus_s,
  input  logic [17:0]        bus_kc,
  input  logic signed [17:0] bus_q_full,
  input  logic               bus_charging,
  output logic [23:0]        v_ins,
  output logic               ins_valid,
  output logic               ins_first,
  output logic               ins_last,
  output logic [2:0]         ins_arm,
  output logic [23:0]        vcap,
  output logic               vcap_valid,
  output logic               order_event,
  output logic               vc_sat_event
);

  localparam logic [12:0] FULL_STEP = 13'd4096;
  localparam int STAGES = 12;

  // valid and first tag by stage, index n is the word registered at the end of cycle n
  logic [STAGES:1] valid;
  logic [STAGES:1] first_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], take};
    end
  end

  always_ff @(posedge clk) begin
    first_tag <= {first_tag[STAGES-1:1], first};
  end

  // stage clocks
  logic clock_intake;
  logic clock_decode;
  logic clock_slope;
  logic clock_start;
  logic clock_case;
  logic [STAGES:2] clock_stage;
  logic clock_pair;
  logic clock_write;
  logic clock_vcap;

  clock_gate u_gate_intake (
    .clk        (clk),
    .enable     (event_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_intake)
  );

  clock_gate u_gate_decode (
    .clk        (clk),
    .enable     (take | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_decode)
  );

  for (genvar n = 2; n <= STAGES; n++) begin : g_stage_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[n-1] | rst),
      .test_enable(scan_en),
      .gated_clk  (clock_stage[n])
    );
  end

  // arm values, each loaded as the arm's first word enters the stage that uses it
  clock_gate u_gate_slope (
    .clk        (clk),
    .enable     ((take & first) | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_slope)
  );

  clock_gate u_gate_start (
    .clk        (clk),
    .enable     ((valid[2] & first_tag[2]) | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_start)
  );

  clock_gate u_gate_case (
    .clk        (clk),
    .enable     ((valid[5] & first_tag[5]) | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_case)
  );

  logic signed [17:0] arm_s;
  logic [17:0] arm_kc;
  logic signed [17:0] arm_i0;
  logic signed [17:0] arm_q_full;
  logic arm_charging;

  always_ff @(posedge clock_slope) begin
    arm_s <= bus_s;
    arm_kc <= bus_kc;
  end

  always_ff @(posedge clock_start) begin
    arm_i0 <= bus_i0;
  end

  always_ff @(posedge clock_case) begin
    arm_q_full <= bus_q_full;
    arm_charging <= bus_charging;
  end

  // intake
  logic [25:0] slice;

  always_ff @(posedge clock_intake) begin
    slice <= event_word;
  end

  // decode
  logic [1:0] code_in;
  logic [11:0] t_a;
  logic [11:0] t_b;
  logic [12:0] end_point;
  logic signed [13:0] forward;
  logic signed [13:0] backward;
  logic swap;
  logic [12:0] width_in;
  logic [12:0] midpoint_in;

  assign code_in = slice[25:24];
  assign t_b = slice[23:12];
  assign t_a = slice[11:0];
  assign end_point = (t_b == 12'hfff) ? FULL_STEP : {1'b0, t_b};
  assign forward = 14'(end_point) - 14'(t_a);
  assign backward = 14'(t_a) - 14'(end_point);
  assign swap = forward < 0;
  assign width_in = swap ? backward[12:0] : forward[12:0];
  assign midpoint_in = 13'(t_a) + end_point;

  logic [12:0] midpoint_1;
  logic [12:0] width_1;
  logic [1:0] code_1;
  logic [6:0] address_1;
  logic even_1;

  always_ff @(posedge clock_decode) begin
    midpoint_1 <= midpoint_in;
    width_1 <= width_in;
    code_1 <= code_in;
    address_1 <= word[7:1];
    even_1 <= !word[0];
  end

  // codes 00 and 11 ignore their timestamps
  always_ff @(posedge clk) begin
    if (rst) begin
      order_event <= 1'b0;
    end else begin
      order_event <= take & swap & (code_in == 2'b01 | code_in == 2'b10);
    end
  end

  // i_mid and wk trees
  logic [30:0] slope_sum;
  logic [30:0] slope_carry;
  logic [29:0] charge_sum;
  logic [29:0] charge_carry;
  logic [12:0] duty_in;

  booth_multiplier #(
    .A_WIDTH    (18),
    .B_WIDTH    (13),
    .B_SIGNED   (1'b0),
    .P_WIDTH    (31),
    .ROUND_SHIFT(13)
  ) u_slope_multiplier (
    .a    (arm_s),
    .b    (midpoint_1),
    .sum  (slope_sum),
    .carry(slope_carry)
  );

  booth_multiplier #(
    .A_WIDTH    (19),
    .B_WIDTH    (13),
    .B_SIGNED   (1'b0),
    .P_WIDTH    (30),
    .ROUND_SHIFT(12)
  ) u_width_multiplier (
    .a    ({1'b0, arm_kc}),
    .b    (width_1),
    .sum  (charge_sum),
    .carry(charge_carry)
  );

  always_comb begin
    case (code_1)
      2'b01: duty_in = width_1;
      2'b10: duty_in = FULL_STEP - width_1;
      2'b11: duty_in = FULL_STEP;
      default: duty_in = 13'd0;
    endcase
  end

  logic [30:0] slope_sum_2;
  logic [30:0] slope_carry_2;
  logic [29:0] charge_sum_2;
  logic [29:0] charge_carry_2;
  logic [12:0] duty_2;
  logic [1:0] code_2;
  logic [6:0] address_2;
  logic even_2;

  always_ff @(posedge clock_stage[2]) begin
    slope_sum_2 <= slope_sum;
    slope_carry_2 <= slope_carry;
    charge_sum_2 <= charge_sum;
    charge_carry_2 <= charge_carry;
    duty_2 <= duty_in;
    code_2 <= code_1;
    address_2 <= address_1;
    even_2 <= even_1;
  end

  // final adders with rounding
  logic [17:0] slope_product;
  logic [17:0] wk;

  rounding_adder #(
    .P_WIDTH  (31),
    .SHIFT    (13),
    .OUT_WIDTH(18)
  ) u_slope_round (
    .sum   (slope_sum_2),
    .carry (slope_carry_2),
    .result(slope_product)
  );

  rounding_adder #(
    .P_WIDTH  (30),
    .SHIFT    (12),
    .OUT_WIDTH(18)
  ) u_width_round (
    .sum   (charge_sum_2),
    .carry (charge_carry_2),
    .result(wk)
  );

  logic signed [17:0] slope_product_3;
  logic [17:0] wk_3;
  logic [12:0] duty_3;
  logic [1:0] code_3;
  logic [6:0] address_3;
  logic even_3;

  always_ff @(posedge clock_stage[3]) begin
    slope_product_3 <= slope_product;
    wk_3 <= wk;
    duty_3 <= duty_2;
    code_3 <= code_2;
    address_3 <= address_2;
    even_3 <= even_2;
  end

  // i_mid, with i0 added after rounding so that a tie follows the product alone
  logic signed [18:0] i_mid_sum;
  logic signed [17:0] i_mid;

  assign i_mid_sum = 19'(arm_i0) + 19'(slope_product_3);
  assign i_mid = (i_mid_sum[18] == i_mid_sum[17]) ? i_mid_sum[17:0] : {i_mid_sum[18], {17{!i_mid_sum[18]}}};

  logic signed [17:0] i_mid_4;
  logic [17:0] wk_4;
  logic [12:0] duty_4;
  logic [1:0] code_4;
  logic [6:0] address_4;
  logic even_4;

  always_ff @(posedge clock_stage[4]) begin
    i_mid_4 <= i_mid;
    wk_4 <= wk_3;
    duty_4 <= duty_3;
    code_4 <= code_3;
    address_4 <= address_3;
    even_4 <= even_3;
  end

  // P tree, i_mid recoded
  logic [36:0] charge_product_sum;
  logic [36:0] charge_product_carry;

  booth_multiplier #(
    .A_WIDTH    (19),
    .B_WIDTH    (18),
    .B_SIGNED   (1'b1),
    .P_WIDTH    (37),
    .ROUND_SHIFT(20)
  ) u_charge_multiplier (
    .a    ({1'b0, wk_4}),
    .b    (i_mid_4),
    .sum  (charge_product_sum),
    .carry(charge_product_carry)
  );

  logic [36:0] charge_product_sum_5;
  logic [36:0] charge_product_carry_5;
  logic [12:0] duty_5;
  logic [1:0] code_5;
  logic [6:0] address_5;
  logic even_5;

  always_ff @(posedge clock_stage[5]) begin
    charge_product_sum_5 <= charge_product_sum;
    charge_product_carry_5 <= charge_product_carry;
    duty_5 <= duty_4;
    code_5 <= code_4;
    address_5 <= address_4;
    even_5 <= even_4;
  end

  // P fits 17 bits, so its saturation to 18 bits never acts
  logic [16:0] charge;

  rounding_adder #(
    .P_WIDTH  (37),
    .SHIFT    (20),
    .OUT_WIDTH(17)
  ) u_charge_round (
    .sum   (charge_product_sum_5),
    .carry (charge_product_carry_5),
    .result(charge)
  );

  logic signed [16:0] charge_6;
  logic [12:0] duty_6;
  logic [1:0] code_6;
  logic [6:0] address_6;
  logic even_6;

  always_ff @(posedge clock_stage[6]) begin
    charge_6 <= charge;
    duty_6 <= duty_5;
    code_6 <= code_5;
    address_6 <= address_5;
    even_6 <= even_5;
  end

  // case select
  logic signed [18:0] complement;
  logic signed [17:0] complement_saturated;
  logic signed [17:0] dv;
  logic [12:0] duty;

  assign complement = 19'(arm_q_full) - 19'(charge_6);
  assign complement_saturated = (complement[18] == complement[17]) ? complement[17:0] : {complement[18], {17{!complement[18]}}};

  always_comb begin
    case (code_6)
      2'b01: dv = 18'(charge_6);
      2'b10: dv = complement_saturated;
      2'b11: dv = arm_charging ? arm_q_full : 18'sd0;
      default: dv = 18'sd0;
    endcase
  end

  assign duty = (code_6 == 2'b11 && !arm_charging) ? 13'd0 : duty_6;

  // state bank port
  logic [63:0] read_data;
  logic bank_enable;
  logic bank_write;
  logic [6:0] bank_address;
  logic [55:0] write_data;

  // The SRAM's clock pin draws the same energy on every edge, enabled or not, so its clock runs only in the cycles
  // that the registered chip enable opens. In those cycles the bank acts as before, and in the others it does
  // nothing either way. The enable leaves out the reset, since the bank holds no reset state.
  logic clock_bank;

  clock_gate u_gate_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (clock_bank)
  );

  // bits 31:28 of each half are reserved, written as zero and never read
  state_bank u_bank (
    .clk         (clock_bank),
    .chip_enable (bank_enable),
    .write_enable(bank_write),
    .address     (bank_address),
    .write_data  ({4'b0000, write_data[55:28], 4'b0000, write_data[27:0]}),
    .read_data   (read_data)
  );

  logic signed [17:0] dv_7;
  logic [12:0] duty_7;
  logic [1:0] code_7;
  logic [6:0] address_7;
  logic even_7;
  logic register_7;
  logic forward_7;
  logic hit_7;
  logic [23:0] held_7;
  logic [27:0] pair_high_7;
  logic forward_next;
  logic hit_next;
  logic [23:0] held_next;

  always_ff @(posedge clock_stage[7]) begin
    dv_7 <= dv;
    duty_7 <= duty;
    code_7 <= code_6;
    address_7 <= address_6;
    even_7 <= even_6;
    register_7 <= address_6[6:1] == 6'd0;
    forward_7 <= even_6 & forward_next;
    hit_7 <= hit_next;
    held_7 <= held_next;
    pair_high_7 <= read_data[59:32];
  end

  // write-back state, declared ahead of the update that reads it
  logic even_waiting;
  logic [27:0] low_hold;
  logic [6:0] low_address;
  logic [27:0] high_read;
  logic lone_valid;
  logic [6:0] lone_address;
  logic [55:0] lone_data;
  logic lone_hit;
  logic [1:0][47:0] word_register;
  logic [47:0] register_word_6;
  logic [47:0] register_word_7;

  // capacitor update
  logic [23:0] vc;
  logic signed [25:0] vc_new_sum;
  logic vc_mid_round;
  logic [26:0] vc_mid_total;
  logic signed [25:0] vc_mid_sum;
  logic full_scale;
  logic at_zero;
  logic [23:0] vc_new;
  logic [23:0] vc_mid;
  logic [3:0] state;

  // every source but a one-word step's own result was chosen and registered in the cycle before
  assign vc = forward_7 ? low_hold[23:0] : held_7;

  assign vc_new_sum = 26'(vc) + 26'(dv_7);

  // RNE(dV/2) is dV>>1 plus one when the two low bits are both set, entered as the carry in
  assign vc_mid_round = dv_7[0] & dv_7[1];
  assign vc_mid_total = {2'b00, vc, vc_mid_round} + {{9{dv_7[17]}}, dv_7[17:1], vc_mid_round};
  assign vc_mid_sum = vc_mid_total[26:1];
  assign full_scale = !vc_new_sum[25] & vc_new_sum[24];
  assign at_zero = vc_new_sum[25];
  assign vc_new = at_zero ? 24'd0 : (full_scale ? 24'hffffff : vc_new_sum[23:0]);
  assign vc_mid = vc_mid_sum[25] ? 24'd0 : (vc_mid_sum[24] ? 24'hffffff : vc_mid_sum[23:0]);
  assign state = {at_zero, full_scale, code_7};

  logic [23:0] vc_new_8;
  logic [23:0] vc_mid_8;
  logic [12:0] duty_8;

  always_ff @(posedge clock_stage[8]) begin
    vc_new_8 <= vc_new;
    vc_mid_8 <= vc_mid;
    duty_8 <= duty_7;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vc_sat_event <= 1'b0;
    end else begin
      vc_sat_event <= valid[7] & (full_scale | at_zero);
    end
  end

  // even result and the odd half as read, held for write-back
  logic even_at_update;
  logic odd_at_update;

  assign even_at_update = valid[7] & even_7;
  assign odd_at_update = valid[7] & !even_7;

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (even_at_update | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_pair)
  );

  always_ff @(posedge clock_pair) begin
    low_hold <= {state, vc_new};
    low_address <= address_7;
    high_read <= register_7 ? {4'b0000, register_word_7[47:24]} : pair_high_7;
  end

  // pair complete, or an even word left alone by a cut step
  logic pair_write;
  logic lone_capture;

  assign pair_write = odd_at_update;
  assign lone_capture = even_at_update & even_waiting;

  logic even_waiting_next;
  logic [6:0] low_address_next;

  assign even_waiting_next = even_at_update | (even_waiting & !odd_at_update);
  assign low_address_next = even_at_update ? address_7 : low_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_waiting <= 1'b0;
    end else begin
      even_waiting <= even_waiting_next;
    end
  end

  // The port has no free slot while a step streams at full rate, so a lone word waits here for a free write
  // phase. An even word of the next step that reads the same bank word meanwhile takes its voltage from here.
  // Words 0 and 1 are held in registers, so an entry is made for words from 2 up only. Their pair writes leave
  // the port free, so the entry is written or taken by a hit before the next cut can make another.
  logic lone_create;
  logic lone_blocked;
  logic lone_issue;
  logic clock_lone;

  assign lone_create = lone_capture & low_address[6:1] != 6'd0;

  clock_gate u_gate_lone (
    .clk        (clk),
    .enable     (lone_create | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_lone)
  );

  always_ff @(posedge clock_lone) begin
    lone_data <= {high_read, low_hold};
    lone_address <= low_address;
  end

  assign lone_hit = even_at_update & hit_7;

  // no lone write between the read of a matching even word and its update
  assign lone_blocked = (valid[3] & even_3 & address_3 == lone_address)
                      | (valid[4] & even_4 & address_4 == lone_address)
                      | (valid[5] & even_5 & address_5 == lone_address)
                      | (valid[6] & even_6 & address_6 == lone_address)
                      | (valid[7] & even_7 & address_7 == lone_address);

  logic lone_valid_next;
  logic [6:0] lone_address_next;

  assign lone_valid_next = lone_create | (lone_valid & !lone_issue & !lone_hit);
  assign lone_address_next = lone_create ? low_address : lone_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      lone_valid <= 1'b0;
    end else begin
      lone_valid <= lone_valid_next;
    end
  end

  // voltage source of the word entering its update, chosen a cycle early and registered with the bank output
  assign forward_next = even_waiting_next & (address_6 == low_address_next);
  assign hit_next = lone_valid_next & (address_6 == lone_address_next);

  logic register_update;
  logic [23:0] lone_low_next;
  logic [23:0] register_low_next;
  logic [23:0] high_next;

  assign register_word_6 = address_6[0] ? word_register[1] : word_register[0];
  assign register_word_7 = address_7[0] ? word_register[1] : word_register[0];
  assign register_update = (pair_write | lone_capture) & low_address[6:1] == 6'd0;
  assign lone_low_next = lone_create ? low_hold[23:0] : lone_data[23:0];
  assign register_low_next = (register_update & low_address[0] == address_6[0]) ? low_hold[23:0]
                           : register_word_6[23:0];
  assign high_next = even_at_update ? (register_7 ? register_word_7[47:24] : pair_high_7[23:0])
                                    : high_read[23:0];

  always_comb begin
    if (!even_6) begin
      held_next = high_next;
    end else if (hit_next) begin
      held_next = lone_low_next;
    end else if (address_6[6:1] == 6'd0) begin
      held_next = register_low_next;
    end else begin
      held_next = read_data[23:0];
    end
  end

  // port control, a read waits at most one cycle for the read phase and a pair write one for the write phase
  logic next_read;
  logic read_request;
  logic [6:0] read_address;
  logic write_waiting;
  logic write_request;
  logic [6:0] write_address;

  assign next_read = phase;
  logic bank_pair;

  assign bank_pair = pair_write & low_address[6:1] != 6'd0;
  assign read_request = (valid[3] & even_3 & address_3[6:1] != 6'd0) | (valid[4] & even_4 & address_4[6:1] != 6'd0);
  assign read_address = (valid[4] & even_4) ? address_4 : address_3;
  assign write_request = bank_pair | write_waiting;
  assign lone_issue = lone_valid & !next_read & !write_request & !lone_blocked & !clear;

  clock_gate u_gate_write (
    .clk        (clk),
    .enable     (bank_pair | lone_issue | clear | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_write)
  );

  always_ff @(posedge clock_write) begin
    if (clear) begin
      write_data <= 56'd0;
    end else if (bank_pair) begin
      write_data <= {state, vc_new, low_hold};
    end else begin
      write_data <= lone_data;
    end
    write_address <= low_address;
  end

  // Bank words 0 and 1 are kept here and never go to the SRAM. A step's first word can follow a lone even word
  // directly, and a word of bank word 1 can be read before the pair write of the step before reaches the SRAM.
  for (genvar index = 0; index < 2; index++) begin : g_register
    logic clock_register;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((register_update & low_address[0] == 1'(index)) | clear),
      .test_enable(scan_en),
      .gated_clk  (clock_register)
    );

    always_ff @(posedge clock_register) begin
      if (clear) begin
        word_register[index] <= 48'd0;
      end else begin
        word_register[index][23:0] <= low_hold[23:0];
        if (pair_write) begin
          word_register[index][47:24] <= vc_new;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= bank_pair & next_read & !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else if (clear) begin
      bank_enable <= 1'b1;
      bank_write <= 1'b1;
    end else if (next_read) begin
      bank_enable <= read_request;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= write_request | lone_issue;
      bank_write <= write_request | lone_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_address <= clear_addr;
    end else if (next_read) begin
      bank_address <= read_address;
    end else if (bank_pair) begin
      bank_address <= low_address;
    end else if (write_waiting) begin
      bank_address <= write_address;
    end else begin
      bank_address <= lone_address;
    end
  end

  // capacitor voltages out
  clock_gate u_gate_vcap (
    .clk        (clk),
    .enable     (valid[8] | rst),
    .test_enable(scan_en),
    .gated_clk  (clock_vcap)
  );

  always_ff @(posedge clock_vcap) begin
    if (rst) begin
      vcap <= 24'd0;
    end else begin
      vcap <= vc_new_8;
    end
  end

  assign vcap_valid = valid[9];

  // v_ins tree, duty recoded
  logic [35:0] insert_sum;
  logic [35:0] insert_carry;

  booth_multiplier #(
    .A_WIDTH    (25),
    .B_WIDTH    (13),
    .B_SIGNED   (1'b0),
    .P_WIDTH    (36),
    .ROUND_SHIFT(12)
  ) u_insert_multiplier (
    .a    ({1'b0, vc_mid_8}),
    .b    (duty_8),
    .sum  (insert_sum),
    .carry(insert_carry)
  );

  logic [35:0] insert_sum_9;
  logic [35:0] insert_carry_9;

  always_ff @(posedge clock_stage[9]) begin
    insert_sum_9 <= insert_sum;
    insert_carry_9 <= insert_carry;
  end

  logic [23:0] inserted;

  rounding_adder #(
    .P_WIDTH  (36),
    .SHIFT    (12),
    .OUT_WIDTH(24)
  ) u_insert_round (
    .sum   (insert_sum_9),
    .carry (insert_carry_9),
    .result(inserted)
  );

  logic [23:0] inserted_10;
  logic [23:0] inserted_11;

  always_ff @(posedge clock_stage[10]) begin
    inserted_10 <= inserted;
  end

  always_ff @(posedge clock_stage[11]) begin
    inserted_11 <= inserted_10;
  end

  // output register toward the summer
  always_ff @(posedge clock_stage[12]) begin
    v_ins <= inserted_11;
  end

  // Only the lane whose tags reach the summer carries them to the end of the chain. The other lanes drive
  // zero, so that synthesis drops their tag flops although it keeps every lane as a module.
  if (TAGS) begin : g_tags
    logic [STAGES:1] last_tag;
    logic [STAGES:1][2:0] arm_tag;

    always_ff @(posedge clk) begin
      last_tag <= {last_tag[STAGES-1:1], last};
      arm_tag <= {arm_tag[STAGES-1:1], arm};
    end

    assign ins_valid = valid[STAGES];
    assign ins_first = first_tag[STAGES];
    assign ins_last = last_tag[STAGES];
    assign ins_arm = arm_tag[STAGES];
  end else begin : g_no_tags
    assign ins_valid = 1'b0;
    assign ins_first = 1'b0;
    assign ins_last = 1'b0;
    assign ins_arm = 3'd0;
  end

endmodule
