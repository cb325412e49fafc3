module sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       vi_event_valid,
  input  logic       vi_step,
  output logic       take,
  output logic [7:0] word,
  output logic [2:0] arm,
  output logic       first,
  output logic       last,
  output logic       strobe,
  output logic       early,
  output logic       phase,
  output logic       clear,
  output logic [6:0] clear_addr,
  output logic       ready,
  output logic       step_early_event,
  output logic       step_late_event
);

  localparam logic [7:0] LAST_WORD = 8'd191;

  logic step_open;
  logic offered;
  logic accept;
  logic [7:0] next_word;

  // intake decision
  assign offered = vi_event_valid & ready;
  assign accept = offered & (vi_step | step_open);
  assign next_word = vi_step ? 8'd0 : word + 8'd1;

  // word count of the open step
  always_ff @(posedge clk) begin
    if (rst) begin
      step_open <= 1'b0;
      word <= 8'd0;
    end else if (accept) begin
      step_open <= next_word != LAST_WORD;
      word <= next_word;
    end
  end

  assign arm = word[7:5];

  // strobes of the word at intake
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      strobe <= 1'b0;
      early <= 1'b0;
      step_late_event <= 1'b0;
    end else begin
      take <= accept;
      first <= accept & (next_word[4:0] == 5'd0);
      last <= accept & (next_word[4:0] == 5'd31);
      strobe <= offered & vi_step;
      early <= offered & vi_step & step_open;
      step_late_event <= offered & !vi_step & !step_open;
    end
  end

  assign step_early_event = early;

  // bank clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b1;
      clear_addr <= 7'd0;
    end else if (clear) begin
      clear <= clear_addr != 7'd127;
      clear_addr <= clear_addr + 7'd1;
    end
  end

  assign ready = !clear;

  // sram phase, held at read during reset and clear
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else if (!clear) begin
      phase <= !phase;
    end
  end

endmodule
