module mmcs #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                cfg_clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic [26*LANES-1:0] vi_event,
  input  logic                vi_event_valid,
  input  logic                vi_step,
  output logic [24*LANES-1:0] vi_vcap,
  output logic                vi_vcap_valid,
  input  logic [23:0]         ns_vterm,
  input  logic [2:0]          ns_vterm_arm,
  input  logic                ns_vterm_valid,
  output logic [23:0]         ns_arm_voltage,
  output logic [17:0]         ns_arm_current,
  output logic                ns_arm_valid,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  localparam int SUM_WIDTH = 24 + $clog2(LANES);

  // chains are stitched after synthesis
  assign scan_out = 17'd0;

  // resets
  logic core_rst_n;
  logic cfg_side_rst_n;
  logic core_rst_n_in_cfg;
  logic cfg_rst_n_in_core;
  logic rst;
  logic cfg_rst;
  logic core_reset_seen;
  logic cfg_reset_seen;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_side_rst_n)
  );

  reset_sync u_core_reset_to_cfg (
    .clk        (cfg_clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_in_cfg)
  );

  reset_sync u_cfg_reset_to_core (
    .clk        (clk),
    .rst_n_async(cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_in_core)
  );

  assign rst = !core_rst_n;
  assign cfg_rst = !cfg_side_rst_n;
  assign core_reset_seen = !core_rst_n_in_cfg;
  assign cfg_reset_seen = !cfg_rst_n_in_core;

  // sequencing
  logic take;
  logic [7:0] word;
  logic [2:0] arm;
  logic first;
  logic last;
  logic strobe;
  logic phase;
  logic clear;
  logic [6:0] clear_addr;
  logic ready;
  logic step_early_event;
  logic step_late_event;

  sequencer u_seq (
    .clk             (clk),
    .rst             (rst),
    .vi_event_valid  (vi_event_valid),
    .vi_step         (vi_step),
    .take            (take),
    .word            (word),
    .arm             (arm),
    .first           (first),
    .last            (last),
    .strobe          (strobe),
    .early           (),
    .phase           (phase),
    .clear           (clear),
    .clear_addr      (clear_addr),
    .ready           (ready),
    .step_early_event(step_early_event),
    .step_late_event (step_late_event)
  );

  // lanes
  logic signed [17:0] bus_i0;
  logic signed [17:0] bus_s;
  logic [17:0] bus_kc;
  logic signed [17:0] bus_q_full;
  logic bus_charging;
  logic [24*LANES-1:0] v_ins;
  logic [LANES-1:0] ins_valid;
  logic [LANES-1:0] ins_first;
  logic [LANES-1:0] ins_last;
  logic [2:0] ins_arm [LANES];
  logic [LANES-1:0] vcap_valid;
  logic [LANES-1:0] lane_order;
  logic [LANES-1:0] lane_vc_sat;

  // the summer takes its tags from lane 0, the other lanes build none
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .TAGS(l == 0)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .event_word  (vi_event[26*l +: 26]),
      .event_valid (vi_event_valid),
      .take        (take),
      .word        (word),
      .arm         (arm),
      .first       (first),
      .last        (last),
      .phase       (phase),
      .clear       (clear),
      .clear_addr  (clear_addr),
      .bus_i0      (bus_i0),
      .bus_s       (bus_s),
      .bus_kc      (bus_kc),
      .bus_q_full  (bus_q_full),
      .bus_charging(bus_charging),
      .v_ins       (v_ins[24*l +: 24]),
      .ins_valid   (ins_valid[l]),
      .ins_first   (ins_first[l]),
      .ins_last    (ins_last[l]),
      .ins_arm     (ins_arm[l]),
      .vcap        (vi_vcap[24*l +: 24]),
      .vcap_valid  (vcap_valid[l]),
      .order_event (lane_order[l]),
      .vc_sat_event(lane_vc_sat[l])
    );
  end

  // every lane has the same valid, lane 0's is used
  assign vi_vcap_valid = vcap_valid[0];

  // arm summer
  logic [SUM_WIDTH-1:0] total;
  logic total_valid;
  logic total_first;
  logic total_last;
  logic [2:0] total_arm;

  summer #(
    .LANES(LANES)
  ) u_summer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .v_ins      (v_ins),
    .valid      (ins_valid[0]),
    .first      (ins_first[0]),
    .last       (ins_last[0]),
    .arm        (ins_arm[0]),
    .total      (total),
    .total_valid(total_valid),
    .total_first(total_first),
    .total_last (total_last),
    .total_arm  (total_arm)
  );

  // arm stage
  logic [6*18-1:0] scale_r;
  logic [6*18-1:0] scale_kl;
  logic [6*18-1:0] scale_kc;
  logic arm_sat_event;

  arm_stage #(
    .LANES(LANES)
  ) u_arm (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .vi_event_valid(vi_event_valid),
    .vi_step       (vi_step),
    .ready         (ready),
    .take          (take),
    .first         (first),
    .last          (last),
    .strobe        (strobe),
    .arm           (arm),
    .total         (total),
    .total_valid   (total_valid),
    .total_first   (total_first),
    .total_last    (total_last),
    .total_arm     (total_arm),
    .ns_vterm      (ns_vterm),
    .ns_vterm_arm  (ns_vterm_arm),
    .ns_vterm_valid(ns_vterm_valid),
    .ns_arm_voltage(ns_arm_voltage),
    .ns_arm_current(ns_arm_current),
    .ns_arm_valid  (ns_arm_valid),
    .scale_r       (scale_r),
    .scale_kl      (scale_kl),
    .scale_kc      (scale_kc),
    .bus_i0        (bus_i0),
    .bus_s         (bus_s),
    .bus_kc        (bus_kc),
    .bus_q_full    (bus_q_full),
    .bus_charging  (bus_charging),
    .arm_sat_event (arm_sat_event)
  );

  // register bank and port
  logic req_level;
  logic held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic ack_level;
  logic [31:0] read_hold;

  register_bank u_regbank (
    .clk             (clk),
    .rst             (rst),
    .cfg_reset_seen  (cfg_reset_seen),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .ready           (ready),
    .step_early_event(step_early_event),
    .step_late_event (step_late_event),
    .order_event     (|lane_order),
    .vc_sat_event    (|lane_vc_sat),
    .arm_sat_event   (arm_sat_event),
    .ack_level       (ack_level),
    .read_hold       (read_hold),
    .scale_r         (scale_r),
    .scale_kl        (scale_kl),
    .scale_kc        (scale_kc)
  );

  register_port u_regport (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_reset_seen(core_reset_seen),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .read_hold      (read_hold)
  );

endmodule
