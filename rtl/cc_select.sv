// Mode select

module cc_select
  import cc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   err_valid,
  input  logic [LANES-1:0][23:0] err,
  input  ctx_t                   in_ctx,
  input  logic [1:0]             in_part,
  output logic                   sel_valid,
  output logic [2:0]             sel_lane,
  output ctx_t                   sel_ctx,
  output logic [1:0]             sel_part
);

  // Clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | err_valid;

  cc_icg u_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Enabled lanes, lane 0 alone when none is set
  logic [LANES-1:0] enabled;

  always_comb begin
    enabled = in_ctx.lane_en[LANES-1:0];
    if (enabled == '0) begin
      enabled[0] = 1'b1;
    end
  end

  // Pairwise compare: a lane wins when it beats every other enabled lane.
  // A lower lane beats a higher one on a tie.
  logic [LANES-1:0][LANES-1:0] beats;
  logic [LANES-1:0]            winner;
  logic [2:0]                  winner_lane;

  always_comb begin
    beats = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        beats[j][i] = err[j] < err[i];
        beats[i][j] = ~beats[j][i];
      end
    end
    winner_lane = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      winner[i] = enabled[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & (beats[i][j] | ~enabled[j]);
        end
      end
      if (winner[i]) begin
        winner_lane = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= err_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sel_lane <= 3'd0;
      sel_part <= 2'd0;
      sel_ctx <= '0;
    end else if (err_valid) begin
      sel_lane <= winner_lane;
      sel_part <= in_part;
      sel_ctx <= in_ctx;
    end
  end

endmodule
