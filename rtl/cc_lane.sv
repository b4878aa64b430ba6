// Error lane

module cc_lane
  import cc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  ctx_t        in_ctx,
  input  logic [1:0]  in_part,
  input  masks_t      in_masks,
  input  ep_t         in_ep,
  output logic        rd_re,
  output logic [5:0]  rd_raddr,
  input  logic [63:0] rd_rdata,
  output logic        tr_we,
  output logic [5:0]  tr_waddr,
  output logic [63:0] tr_wdata,
  output logic        err_valid,
  output logic [23:0] err,
  output ctx_t        out_ctx,
  output logic [1:0]  out_part
);

  // Lane precision (coverage kind 0 exact, 1 two-bit code, 2 one-bit code)
  localparam int KIND = LANE < 2 ? 0 : (LANE < 4 ? 1 : 2);
  localparam int COVW = KIND == 0 ? 64 : (KIND == 1 ? 32 : 16);
  localparam int EB = (LANE == 1 || LANE == 3) ? 7 : 8;
  localparam int IB = LANE == 0 ? 5 : (LANE < 3 ? 6 : 7);
  localparam int HEAD = 5 + COVW + 32 * EB;
  localparam int TOTAL = HEAD + 32 * IB;
  localparam int HEAD_WORDS = HEAD / 64;
  localparam int TAIL = HEAD - 64 * HEAD_WORDS;
  localparam int UPPER = 512 - 64 * HEAD_WORDS;

  // Events are timed from start: age[k] is high k cycles after it.
  // Starts are at least 16 cycles apart, so two tiles never share an event.
  localparam int AGE = 30;
  localparam int FIRST_INDEX = 8;
  localparam int COPY = FIRST_INDEX + 15;
  localparam int COMBINE = COPY + 2;
  localparam int LAST_WRITE = COPY + 7 - HEAD_WORDS;
  localparam int HEAD_WRITE = 12;

  function automatic logic [3:0] pixel_of(input logic [1:0] choice, input logic [3:0] j);
    case (choice)
      2'd1: return {j[2:1], j[3], j[0]};
      2'd3: return {j[3], j[1], j[2], j[0]};
      default: return j;
    endcase
  endfunction

  function automatic logic [1:0] part_of(input logic [1:0] choice, input logic [1:0] quarter);
    case (choice)
      2'd0: return 2'd0;
      2'd3: return quarter;
      default: return {1'b0, quarter[1]};
    endcase
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  // Nearest coded mask, lowest code on a tie
  function automatic logic [1:0] mask_code(input logic [3:0] mask);
    logic [3:0][3:0] table_masks;
    logic [1:0] best;
    table_masks = {4'h6, 4'hC, 4'hA, 4'h0};
    best = 2'd0;
    for (int code = 1; code < (KIND == 1 ? 4 : 2); code++) begin
      if (ones(mask ^ table_masks[code]) < ones(mask ^ table_masks[best])) begin
        best = 2'(code);
      end
    end
    return best;
  endfunction

  function automatic logic [3:0] lane_mask(input logic [3:0] mask);
    logic [3:0][3:0] table_masks;
    table_masks = {4'h6, 4'hC, 4'hA, 4'h0};
    if (KIND == 0) begin
      return mask;
    end
    return table_masks[mask_code(mask)];
  endfunction

  function automatic logic [COVW-1:0] coverage(input masks_t masks);
    logic [COVW-1:0] field;
    field = '0;
    for (int p = 0; p < 16; p++) begin
      if (KIND == 0) begin
        field[4*p +: 4] = masks[p];
      end else if (KIND == 1) begin
        field[2*p +: 2] = mask_code(masks[p]);
      end else begin
        field[p] = mask_code(masks[p])[0];
      end
    end
    return field[COVW-1:0];
  endfunction

  function automatic logic [EB-1:0] quantize(input logic [7:0] value);
    logic [7:0] halved;
    halved = 8'((9'(value) + 9'd1) >> 1);
    if (EB == 8) begin
      return EB'(value);
    end
    if (halved[7]) begin
      return '1;
    end
    return EB'(halved[6:0]);
  endfunction

  function automatic logic [7:0] expand(input logic [EB-1:0] value);
    logic [7:0] wide;
    wide = 8'(value);
    if (EB == 8) begin
      return wide;
    end
    return {wide[6:0], wide[6]};
  endfunction

  // Tile timeline and read sequence
  logic [AGE:1] age;
  logic         reading;
  logic [3:0]   read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
      reading <= 1'b0;
      read_count <= 4'd0;
      tr_we <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      age <= {age[AGE-1:1], start};
      if (start) begin
        reading <= 1'b1;
        read_count <= 4'd0;
      end else if (reading) begin
        reading <= read_count != 4'd15;
        read_count <= read_count + 4'd1;
      end
      tr_we <= (|age[HEAD_WRITE+HEAD_WORDS-1:HEAD_WRITE]) | (|age[LAST_WRITE:COPY]);
      err_valid <= age[COMBINE+3];
    end
  end

  // Clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | start | (|age);

  cc_icg u_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Tile capture and quantized endpoints
  ctx_t                         tile_ctx;
  logic [1:0]                   tile_part;
  masks_t                       tile_masks;
  logic [3:0][1:0][3:0][EB-1:0] quant;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tile_ctx <= in_ctx;
      tile_part <= in_part;
      tile_masks <= in_masks;
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 2; e++) begin
          for (int ch = 0; ch < 4; ch++) begin
            if (p == 0 || (p == 1 && in_part != 2'd0) || in_part == 2'd3) begin
              quant[p][e][ch] <= quantize(in_ep[p][e][8*ch +: 8]);
            end else begin
              quant[p][e][ch] <= '0;
            end
          end
        end
      end
    end
  end

  assign rd_re = reading;
  assign rd_raddr = {tile_ctx.tag[1:0], read_count};

  // Partition lengths, one partition a cycle
  logic [1:0]       length_part;
  logic [3:0][8:0]  length_span;
  logic [3:0][15:0] length_square;
  logic [17:0]      length_sum;
  logic [3:0][17:0] length;
  logic [3:0]       length_zero;

  always_comb begin
    length_part = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (age[1 + p]) begin
        length_part = 2'(p);
      end
    end
    length_sum = 18'(length_square[0]) + 18'(length_square[1])
               + 18'(length_square[2]) + 18'(length_square[3]);
  end

  always_ff @(posedge gated_clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      length_span[ch] <= {1'b0, expand(quant[length_part][1][ch])} - {1'b0, expand(quant[length_part][0][ch])};
      length_square[ch] <= 16'($signed(length_span[ch]) * $signed(length_span[ch]));
    end
    for (int p = 0; p < 4; p++) begin
      if (age[3 + p]) begin
        length[p] <= length_sum;
        length_zero[p] <= length_sum == 18'd0;
      end
    end
  end

  // Endpoints for the projection stage
  // Load them 2 cycles after start, so the next tile's copy lands just after
  // this tile's last word has passed the projection stage.
  logic [3:0][3:0][7:0] param_low;
  logic [3:0][3:0][8:0] param_span;

  always_ff @(posedge gated_clk) begin
    if (age[2]) begin
      for (int p = 0; p < 4; p++) begin
        for (int ch = 0; ch < 4; ch++) begin
          param_low[p][ch] <= expand(quant[p][0][ch]);
          param_span[p][ch] <= {1'b0, expand(quant[p][1][ch])} - {1'b0, expand(quant[p][0][ch])};
        end
      end
    end
  end

  // Word tags in step with the read data
  logic [7:1][1:0] tag_part;
  logic [7:1][3:0] tag_pixel;
  logic [7:1][3:0] tag_mask;
  logic [63:0]     word;

  always_ff @(posedge gated_clk) begin
    tag_part[1] <= part_of(tile_part, read_count[3:2]);
    tag_pixel[1] <= pixel_of(tile_part, read_count);
    tag_mask[1] <= tile_masks[pixel_of(tile_part, read_count)];
    for (int k = 2; k <= 7; k++) begin
      tag_part[k] <= tag_part[k-1];
      tag_pixel[k] <= tag_pixel[k-1];
      tag_mask[k] <= tag_mask[k-1];
    end
    word <= rd_rdata;
  end

  // Per-color index and rebuild
  logic [1:0][IB-1:0]     index;
  logic [1:0][3:0][8:0]   offset;
  logic [1:0][3:0][8:0]   delta;

  for (genvar k = 0; k < 2; k++) begin : g_color
    cc_lane_color #(
      .IB (IB)
    ) u_color (
      .clk         (gated_clk),
      .color       (word[32*k +: 32]),
      .low_end     (param_low[tag_part[2]]),
      .span        (param_span[tag_part[2]]),
      .length      (length[tag_part[3]]),
      .length_zero (length_zero[tag_part[3]]),
      .index       (index[k]),
      .offset      (offset[k]),
      .delta       (delta[k])
    );
  end

  // Squared differences of rebuilt color k against clustered color l
  logic [1:0][1:0][3:0][15:0] square;
  logic [1:0][1:0][2:0]       count;
  logic [3:0]                 rebuilt_mask;

  assign rebuilt_mask = lane_mask(tag_mask[7]);

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < 2; l++) begin
        for (int ch = 0; ch < 4; ch++) begin
          logic signed [9:0] difference;
          difference = 10'($signed(offset[k][ch])) - 10'($signed(delta[l][ch]));
          square[k][l][ch] <= 16'(difference * difference);
        end
        count[k][l] <= ones((k == 1 ? rebuilt_mask : ~rebuilt_mask) & (l == 1 ? tag_mask[7] : ~tag_mask[7]));
      end
    end
  end

  // Channel sums
  // Snapshot the finished sums, because the next tile may start summing on the
  // following cycle while the combine still runs.
  logic [3:0][17:0] pixel_error;
  logic [3:0][21:0] channel_sum;
  logic [3:0][21:0] final_sum;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      pixel_error[ch] = '0;
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < 2; l++) begin
          pixel_error[ch] = pixel_error[ch] + 18'(count[k][l]) * 18'(square[k][l][ch]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (|age[FIRST_INDEX+16:FIRST_INDEX+1]) begin
        channel_sum[ch] <= (age[FIRST_INDEX+1] ? 22'd0 : channel_sum[ch]) + 22'(pixel_error[ch]);
      end
      if (age[FIRST_INDEX+16]) begin
        final_sum[ch] <= channel_sum[ch] + 22'(pixel_error[ch]);
      end
    end
  end

  // Encoding assembly
  // Words that hold only header fields are written 13 cycles after start. That
  // window stays clear of the index words of the tile before and after it for
  // any start interval of 16 or more. The index words follow from a write
  // buffer loaded with the last index, so the next tile can start assembling.
  logic [HEAD-1:0]             header;
  logic [HEAD_WORDS-1:0][63:0] header_words;
  logic [2:0]                  header_word;
  logic [TAIL-1:0]             enc_tail;
  logic [15:0][1:0][IB-1:0]    enc_index;
  logic [15:0][1:0][IB-1:0]    index_merged;
  logic [UPPER-1:0]            upper;
  logic [UPPER-65:0]           write_buffer;
  ctx_t                        late_ctx;
  logic [1:0]                  late_part;
  ctx_t                        end_ctx;
  logic [1:0]                  end_part;

  always_comb begin
    header = {quant, coverage(tile_masks), 5'b0};
    header_words = header[64*HEAD_WORDS-1:0];
    header_word = age[HEAD_WRITE] ? 3'd0 : tr_waddr[2:0] + 3'd1;
    index_merged = enc_index;
    index_merged[tag_pixel[7]] = index;
    upper = '0;
    upper[TOTAL-64*HEAD_WORDS-1:0] = {index_merged, enc_tail};
  end

  always_ff @(posedge gated_clk) begin
    if (age[FIRST_INDEX]) begin
      enc_tail <= header[HEAD-1:64*HEAD_WORDS];
      late_ctx <= tile_ctx;
      late_part <= tile_part;
    end
    if (|age[COPY:FIRST_INDEX]) begin
      enc_index <= index_merged;
    end
    if (|age[HEAD_WRITE+HEAD_WORDS-1:HEAD_WRITE]) begin
      tr_wdata <= header_words[header_word];
      tr_waddr <= {tile_ctx.tag[2:0], header_word};
    end
    if (age[COPY]) begin
      tr_wdata <= upper[63:0];
      write_buffer <= upper[UPPER-1:64];
      tr_waddr <= {late_ctx.tag[2:0], 3'(HEAD_WORDS)};
      end_ctx <= late_ctx;
      end_part <= late_part;
    end else if (|age[LAST_WRITE:COPY+1]) begin
      tr_wdata <= write_buffer[63:0];
      write_buffer <= write_buffer >> 64;
      tr_waddr[2:0] <= tr_waddr[2:0] + 3'd1;
    end
  end

  // Channel combine, one channel a cycle in R, G, B, A order
  logic [1:0]  combine_channel;
  logic [23:0] combined;
  logic [23:0] total;

  always_comb begin
    combine_channel = 2'd0;
    for (int ch = 1; ch < 4; ch++) begin
      if (age[COMBINE + ch]) begin
        combine_channel = 2'(ch);
      end
    end
    combined = (age[COMBINE] ? 24'd0 : total) + 24'(final_sum[combine_channel]);
  end

  always_ff @(posedge gated_clk) begin
    if (|age[COMBINE+3:COMBINE]) begin
      total <= combined;
    end
    if (age[COMBINE+3]) begin
      err <= combined;
      out_ctx <= end_ctx;
      out_part <= end_part;
    end
  end

endmodule
