// Line output

module cc_outq (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                line_done,
  input  logic                addr_valid,
  input  logic [33:0]         addr_head,
  output logic                addr_pop,
  output logic [1:0]          q_re,
  output logic [5:0]          q_raddr,
  input  logic [1:0][127:0]   q_rdata,
  output logic                line_valid,
  input  logic                line_ready,
  output logic [127:0]        line_data,
  output logic [33:0]         line_addr,
  output logic                line_last,
  output logic                line_sent
);

  logic [5:0]            lines_waiting;
  logic [4:0]            read_line;
  logic [1:0]            read_beat;
  logic                  read_pair;
  logic                  issue;
  logic                  issue_last;
  logic [1:0]            issue_pair;
  logic [1:0][1:0]       in_flight;
  logic [1:0]            held;
  logic [1:0]            capture;
  logic [1:0]            entry_valid;
  logic [1:0][127:0]     entry_data;
  logic                  entry_clk;
  logic                  data_active;
  logic [1:0]            out_beat;
  logic                  out_pair;
  logic                  load;
  logic                  beat_allowed;
  logic                  take;
  logic [1:0]            take_pair;

  // Issue one beat read a cycle while its pair has room. A pair holds at
  // most two beats: one in the macro's output, which keeps its word until
  // the next read, and one in its entry register.
  assign read_pair = read_beat[0];
  assign issue = ((lines_waiting != '0) | line_done) & (in_flight[read_pair] <= 2'd1);
  assign issue_last = issue & (read_beat == 2'd3);
  assign issue_pair = issue ? (2'b01 << read_pair) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_waiting <= '0;
      read_line <= '0;
      read_beat <= '0;
      q_re <= '0;
    end else begin
      lines_waiting <= lines_waiting + 6'(line_done) - 6'(issue_last);
      q_re <= issue_pair;
      if (issue)
        read_beat <= read_beat + 2'd1;
      if (issue_last)
        read_line <= read_line + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      q_raddr <= {read_line, read_beat[1]};
  end

  // Capture each pair's word into its entry once the entry is free
  assign capture = held & ~entry_valid;
  assign data_active = (in_flight != '0);

  cc_icg u_data_gate (
    .clk         (clk),
    .enable      (data_active),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (capture[pair])
        entry_data[pair] <= q_rdata[pair];
    end
  end

  // Load the output registers. line_ready drives only this load and the
  // handful of flags that track it, because it arrives late in the cycle.
  // Beat 0 waits until the previous line's address has been popped.
  assign out_pair = out_beat[0];
  assign load = line_ready | ~line_valid;
  assign beat_allowed = (out_beat != 2'd0) | (addr_valid & ~(line_valid & line_last) & ~line_sent);
  assign take = load & entry_valid[out_pair] & beat_allowed;
  assign take_pair = take ? (2'b01 << out_pair) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      out_beat <= '0;
      line_sent <= 1'b0;
    end else begin
      if (load)
        line_valid <= take;
      if (take)
        out_beat <= out_beat + 2'd1;
      line_sent <= line_valid & line_last & line_ready;
    end
  end

  // Clear the port registers on reset, so no output is unknown before the first line
  always_ff @(posedge clk) begin
    if (rst) begin
      line_data <= '0;
      line_addr <= '0;
      line_last <= 1'b0;
    end else if (take) begin
      line_data <= entry_data[out_pair];
      line_addr <= addr_head;
      line_last <= (out_beat == 2'd3);
    end
  end

  assign addr_pop = line_sent;

  // Track each pair's beats from read to output
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      held <= '0;
      entry_valid <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        in_flight[pair] <= in_flight[pair] + 2'(issue_pair[pair]) - 2'(take_pair[pair]);
        held[pair] <= q_re[pair] | (held[pair] & ~capture[pair]);
        entry_valid[pair] <= capture[pair] | (entry_valid[pair] & ~take_pair[pair]);
      end
    end
  end

endmodule
