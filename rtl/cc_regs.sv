// Register file, clk side of the register port

module cc_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata_hold,
  input  logic        tile_accepted,
  input  logic        tile_dropped,
  input  logic        line_sent,
  output logic [4:0]  cfg_control,
  output logic [9:0]  cfg_cluster_thr,
  output logic [9:0]  cfg_part_t1,
  output logic [9:0]  cfg_part_t2
);

  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [LANES-1:0] ALL_LANES = '1;

  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CONTROL = 6'd1;
  localparam logic [5:0] ADDR_CLUSTER = 6'd2;
  localparam logic [5:0] ADDR_PARTITION = 6'd3;
  localparam logic [5:0] ADDR_STATUS = 6'd4;

  logic             req_seen;
  logic             access;
  logic             write_access;
  logic [LANES-1:0] control;
  logic [9:0]       cluster_thr;
  logic [9:0]       part_t1;
  logic [9:0]       part_t2;
  logic [11:0]      accepted_count;
  logic [11:0]      sent_count;
  logic [7:0]       dropped_count;
  logic [31:0]      read_value;
  logic             unused_wdata;

  // Start one access on the rising edge of the synchronized request.
  // None starts in reset, so the read word stays still while the cfg_clk
  // side may still capture it. The cfg_clk side drops its request level
  // during rst_n, so the request is low when this side leaves reset.
  always_ff @(posedge clk) begin
    if (rst)
      req_seen <= 1'b0;
    else
      req_seen <= req;
  end

  assign access = req & ~req_seen & ~rst;
  assign write_access = access & req_write;
  assign ack = req_seen;

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= ALL_LANES;
      cluster_thr <= 10'd32;
      part_t1 <= 10'd160;
      part_t2 <= 10'd320;
    end else if (write_access) begin
      if (req_addr == ADDR_CONTROL)
        control <= req_wdata[LANES-1:0];
      if (req_addr == ADDR_CLUSTER)
        cluster_thr <= req_wdata[9:0];
      if (req_addr == ADDR_PARTITION) begin
        part_t1 <= req_wdata[9:0];
        part_t2 <= req_wdata[25:16];
      end
    end
  end

  // Bits without a field are dropped
  assign unused_wdata = &{1'b0, req_wdata[31:26], req_wdata[15:10]};

  assign cfg_control = 5'(control);
  assign cfg_cluster_thr = cluster_thr;
  assign cfg_part_t1 = part_t1;
  assign cfg_part_t2 = part_t2;

  // Register the status pulses beside the counters, because their sources are
  // placed far away. STATUS then trails the events by one cycle.
  logic accepted_pulse;
  logic dropped_pulse;
  logic sent_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      sent_pulse <= 1'b0;
    end else begin
      accepted_pulse <= tile_accepted;
      dropped_pulse <= tile_dropped;
      sent_pulse <= line_sent;
    end
  end

  // Count status events, wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      sent_count <= '0;
      dropped_count <= '0;
    end else begin
      accepted_count <= accepted_count + 12'(accepted_pulse);
      sent_count <= sent_count + 12'(sent_pulse);
      dropped_count <= dropped_count + 8'(dropped_pulse);
    end
  end

  // Select the read word
  always_comb begin
    case (req_addr)
      ADDR_ID:        read_value = {16'd0, REVISION, 8'(LANES)};
      ADDR_CONTROL:   read_value = 32'(control);
      ADDR_CLUSTER:   read_value = {22'd0, cluster_thr};
      ADDR_PARTITION: read_value = {6'd0, part_t2, 6'd0, part_t1};
      ADDR_STATUS:    read_value = {dropped_count, sent_count, accepted_count};
      default:        read_value = '0;
    endcase
  end

  // Hold the read word for the cfg_clk side. It has no reset, so that a
  // reset never changes it while the other side may be capturing it.
  always_ff @(posedge clk) begin
    if (access)
      rdata_hold <= req_write ? '0 : read_value;
  end

endmodule
