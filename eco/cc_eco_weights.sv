// Error weights, logic joined to the frozen netlist

module cc_eco_weights #(
  parameter int LANES = 3
) (
  // Clock nets of frozen flops
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic [LANES-1:0]       lane_clk,

  // Reset synchronizer outputs
  input  logic                   rst,
  input  logic                   cfg_rst,

  // Register port
  input  logic                   req_level_n,
  input  logic                   req_sync_n,
  input  logic                   req_seen_n,
  input  logic                   req_write_n,
  input  logic [5:0]             req_addr_n,
  input  logic [9:0]             req_wdata_n,
  input  logic [15:10]           cfg_wdata,
  input  logic [LANES-1:0]       control_n,
  input  logic [9:0]             cluster_thr_n,
  input  logic [9:0]             part_t1_n,
  input  logic [11:0]            accepted_count_n,
  input  logic [3:0]             sent_count_n,
  input  logic [15:0]            rdata_hold_n,
  output logic [15:0]            rdata_hold_next,

  // Lane combine, age from COMBINE-1 to COMBINE+3
  input  logic [LANES-1:0][4:0]  age_n,
  input  logic [LANES-1:0][87:0] final_sum_n,
  input  logic [LANES-1:0][23:0] total_n,
  input  logic [LANES-1:0][23:0] err_n,
  output logic [LANES-1:0][23:0] total_next,
  output logic [LANES-1:0][23:0] err_next,

  // Mode select
  input  logic                   err_valid_n,
  input  logic [LANES-1:0]       lane_en_n,
  input  logic [1:0]             sel_lane_n,
  output logic [1:0]             sel_lane_next
);

  // Every frozen flop drives its net from QN, so each input named *_n carries
  // the inverse of its register. The reset synchronizers hold the inverse of the
  // pin, so their QN nets are the active-high resets themselves.

  // The generate blocks below are named after the frozen hierarchy, so that
  // every new register keeps the name it has in the changed RTL.

  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CONTROL = 6'd1;
  localparam logic [5:0] ADDR_CLUSTER = 6'd2;
  localparam logic [5:0] ADDR_PARTITION = 6'd3;
  localparam logic [5:0] ADDR_STATUS = 6'd4;
  localparam logic [5:0] ADDR_WEIGHTS = 6'd5;
  localparam logic [15:0] ID_LOW = {8'h01, 8'(LANES)};

  logic [15:0] cfg_weights;
  logic [15:0] wdata_low;

  // Write data bits that the frozen port dropped
  if (1) begin : u_cfg_port
    logic [15:10] req_wdata;

    always_ff @(posedge cfg_clk) begin
      if (cfg_rst) begin
        req_wdata <= '0;
      end else if (req_level_n) begin
        req_wdata <= cfg_wdata;
      end
    end

    assign wdata_low = {req_wdata, ~req_wdata_n};
  end

  // Weights register and its read
  if (1) begin : u_regs
    logic             access;
    logic             write_access;
    logic [5:0]       req_addr;
    logic [LANES-1:0] control;
    logic [15:0]      read_value;
    logic [15:0]      weights;

    assign access = ~req_sync_n & req_seen_n & ~rst;
    assign write_access = access & ~req_write_n;
    assign req_addr = ~req_addr_n;
    assign control = ~control_n;

    always_ff @(posedge clk) begin
      if (rst) begin
        weights <= 16'h1111;
      end else if (write_access && req_addr == ADDR_WEIGHTS) begin
        weights <= wdata_low;
      end
    end

    always_comb begin
      case (req_addr)
        ADDR_ID:        read_value = ID_LOW;
        ADDR_CONTROL:   read_value = 16'(control);
        ADDR_CLUSTER:   read_value = {6'd0, ~cluster_thr_n};
        ADDR_PARTITION: read_value = {6'd0, ~part_t1_n};
        ADDR_STATUS:    read_value = {~sent_count_n, ~accepted_count_n};
        ADDR_WEIGHTS:   read_value = weights;
        default:        read_value = '0;
      endcase
      rdata_hold_next = ~rdata_hold_n;
      if (access) begin
        rdata_hold_next = req_write_n ? read_value : '0;
      end
    end

    assign cfg_weights = weights;
  end

  // Weighted combine of each lane
  logic [LANES-1:0][27:0] lane_err_n;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (1) begin : u_lane
      logic [4:0]       age;
      logic [3:0][21:0] final_sum;
      logic [3:0][3:0]  tile_weights;
      logic [1:0]       combine_channel;
      logic [25:0]      weighted;
      logic [27:0]      combined;
      logic [27:24]     total;
      logic [27:24]     err;

      assign age = ~age_n[k];
      assign final_sum = ~final_sum_n[k];

      always_comb begin
        combine_channel = 2'd0;
        for (int ch = 1; ch < 4; ch++) begin
          if (age[1 + ch]) begin
            combine_channel = 2'(ch);
          end
        end
        weighted = 26'(final_sum[combine_channel]) * 26'(tile_weights[combine_channel]);
        combined = (age[1] ? 28'd0 : {total, ~total_n[k]}) + 28'(weighted);
      end

      always_ff @(posedge lane_clk[k]) begin
        if (age[0]) begin
          tile_weights <= cfg_weights;
        end
        if (|age[4:1]) begin
          total <= combined[27:24];
        end
        if (age[4]) begin
          err <= combined[27:24];
        end
      end

      assign total_next[k] = |age[4:1] ? combined[23:0] : ~total_n[k];
      assign err_next[k] = age[4] ? combined[23:0] : ~err_n[k];
      assign lane_err_n[k] = {~err, err_n[k]};
    end
  end

  // Mode select on the full error, lower lane first on a tie. The errors are
  // compared inverted, as the frozen flops give them, to save an inverter a bit.
  if (1) begin : u_select
    logic [LANES-1:0]            enabled;
    logic [LANES-1:0][LANES-1:0] beats;
    logic [LANES-1:0]            winner;
    logic [1:0]                  winner_lane;

    always_comb begin
      enabled = ~lane_en_n;
      if (enabled == '0) begin
        enabled[0] = 1'b1;
      end
      beats = '0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = i + 1; j < LANES; j++) begin
          beats[j][i] = lane_err_n[j] > lane_err_n[i];
          beats[i][j] = ~beats[j][i];
        end
      end
      winner_lane = 2'd0;
      for (int i = 0; i < LANES; i++) begin
        winner[i] = enabled[i];
        for (int j = 0; j < LANES; j++) begin
          if (j != i) begin
            winner[i] = winner[i] & (beats[i][j] | ~enabled[j]);
          end
        end
        if (winner[i]) begin
          winner_lane = 2'(i);
        end
      end
      sel_lane_next = ~sel_lane_n;
      if (rst) begin
        sel_lane_next = 2'd0;
      end else if (~err_valid_n) begin
        sel_lane_next = winner_lane;
      end
    end
  end

endmodule
