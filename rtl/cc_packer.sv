// Line packer

module cc_packer
  import cc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sel_valid,
  input  logic [2:0]             sel_lane,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctx_t                   sel_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             sel_part,
  output logic [LANES-1:0]       tr_re,
  output logic [5:0]             tr_raddr,
  input  logic [LANES-1:0][63:0] tr_rdata,
  output logic [3:0]             q_we,
  output logic [5:0]             q_waddr,
  output logic [63:0]            q_wdata,
  output logic                   line_done
);

  // Word sequence: read, capture, queue write
  logic [LANES-1:0] capture;
  logic [2:0]       capture_word;
  logic             queue;
  logic [2:0]       queue_word;
  logic             last_write;
  logic [2:0]       read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_re <= '0;
      capture <= '0;
      queue <= 1'b0;
      q_we <= 4'd0;
      last_write <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (sel_valid) begin
        for (int k = 0; k < LANES; k++) begin
          tr_re[k] <= sel_lane == 3'(k);
        end
      end else if (read_word == 3'd7) begin
        tr_re <= '0;
      end
      capture <= tr_re;
      queue <= |capture;
      for (int m = 0; m < 4; m++) begin
        q_we[m] <= queue & (queue_word[1:0] == 2'(m));
      end
      last_write <= queue & (queue_word == 3'd7);
      line_done <= last_write;
    end
  end

  // Clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | sel_valid | (|tr_re) | (|capture) | queue;

  cc_icg u_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Line header and word counters
  logic [4:0]             line_tag;
  logic [2:0]             line_lane;
  logic [1:0]             line_part;
  logic [LANES-1:0][63:0] captured;
  logic [LANES-1:0]       captured_lane;
  logic [63:0]            chosen;

  assign tr_raddr = {line_tag[2:0], read_word};

  always_ff @(posedge gated_clk) begin
    if (sel_valid) begin
      line_tag <= sel_ctx.tag;
      line_lane <= sel_lane;
      line_part <= sel_part;
      read_word <= 3'd0;
    end else if (|tr_re) begin
      read_word <= read_word + 3'd1;
    end
    capture_word <= read_word;
    queue_word <= capture_word;
    captured_lane <= capture;
    for (int k = 0; k < LANES; k++) begin
      if (capture[k]) begin
        captured[k] <= tr_rdata[k];
      end
    end
  end

  // Winner's word, header in bits 4..0 of word 0
  always_comb begin
    chosen = '0;
    for (int k = 0; k < LANES; k++) begin
      if (captured_lane[k]) begin
        chosen = captured[k];
      end
    end
    if (queue_word == 3'd0) begin
      chosen[4:0] = {line_part, line_lane};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue) begin
      q_wdata <= chosen;
      q_waddr <= {line_tag, queue_word[2]};
    end
  end

endmodule
