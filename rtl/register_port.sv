module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_reset_seen,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_hold
);

  logic port_reset;
  logic ack_seen;
  logic take;
  logic finish;

  // either reset cancels a transfer in flight
  assign port_reset = cfg_rst | core_reset_seen;

  sync_bit u_ack_sync (
    .clk  (cfg_clk),
    .clear(port_reset),
    .d    (ack_level),
    .q    (ack_seen)
  );

  assign take = reg_req & !req_level & !reg_ack & !port_reset;
  assign finish = req_level & ack_seen & !port_reset;

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req & !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request held for the core
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_rdata <= read_hold;
    end
  end

endmodule
