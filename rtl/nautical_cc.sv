// Nautical-CC top level

module nautical_cc
  import cc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,
  input  logic         tile_last,
  input  logic [33:0]  tile_addr,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [127:0] line_data,
  output logic [33:0]  line_addr,
  output logic         line_last,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LMEMS = (LANES + 1) / 2;

  // Resets
  logic rst;
  logic rst_on_cfg;
  logic cfg_rst;

  cc_reset_sync u_rst_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  cc_reset_sync u_rst_cfg_sync (
    .clk        (cfg_clk),
    .reset_n_in (rst_n),
    .reset      (rst_on_cfg)
  );

  cc_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset      (cfg_rst)
  );

  // Register port
  logic        req_level;
  logic        req_sync;
  logic        req_write;
  logic [5:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        ack_sync;
  logic [31:0] rdata_hold;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic [4:0]  cfg_control;
  logic [9:0]  cfg_cluster_thr;
  logic [9:0]  cfg_part_t1;
  logic [9:0]  cfg_part_t2;
  logic        tile_accepted;
  logic        tile_dropped;
  logic        line_sent;

  cc_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .rst_on_cfg (rst_on_cfg),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (port_ack),
    .cfg_rdata  (port_rdata),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_sync),
    .rdata_hold (rdata_hold)
  );

  cc_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  cc_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  cc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .req             (req_sync),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack_level),
    .rdata_hold      (rdata_hold),
    .tile_accepted   (tile_accepted),
    .tile_dropped    (tile_dropped),
    .line_sent       (line_sent),
    .cfg_control     (cfg_control),
    .cfg_cluster_thr (cfg_cluster_thr),
    .cfg_part_t1     (cfg_part_t1),
    .cfg_part_t2     (cfg_part_t2)
  );

  // Ingest and raw buffer
  logic           ingest_ready;
  logic [1:0]     raw_we;
  logic [6:0]     raw_waddr;
  logic [127:0]   raw_wdata;
  logic [1:0]     raw_re;
  logic [6:0]     raw_raddr;
  logic [1:0][127:0] raw_rdata;
  logic           head_valid;
  logic [3:0]     head_slot;
  logic [4:0]     head_count;
  logic           head_cancel;
  logic           slot_release;
  logic           addr_valid;
  logic [33:0]    addr_head;
  logic           addr_pop;

  cc_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_ready    (ingest_ready),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .tile_addr     (tile_addr),
    .raw_we        (raw_we),
    .raw_waddr     (raw_waddr),
    .raw_wdata     (raw_wdata),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_count    (head_count),
    .head_cancel   (head_cancel),
    .slot_release  (slot_release),
    .addr_valid    (addr_valid),
    .addr_head     (addr_head),
    .addr_pop      (addr_pop),
    .tile_accepted (tile_accepted),
    .tile_dropped  (tile_dropped)
  );

  cc_sram #(.DEPTH(128)) u_raw0 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (raw_re[0]),
    .raddr   (raw_raddr),
    .rdata   (raw_rdata[0][63:0]),
    .we      (raw_we[0]),
    .waddr   (raw_waddr),
    .wdata   (raw_wdata[63:0])
  );

  cc_sram #(.DEPTH(128)) u_raw1 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (raw_re[0]),
    .raddr   (raw_raddr),
    .rdata   (raw_rdata[0][127:64]),
    .we      (raw_we[0]),
    .waddr   (raw_waddr),
    .wdata   (raw_wdata[127:64])
  );

  cc_sram #(.DEPTH(128)) u_raw2 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (raw_re[1]),
    .raddr   (raw_raddr),
    .rdata   (raw_rdata[1][63:0]),
    .we      (raw_we[1]),
    .waddr   (raw_waddr),
    .wdata   (raw_wdata[63:0])
  );

  cc_sram #(.DEPTH(128)) u_raw3 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (raw_re[1]),
    .raddr   (raw_raddr),
    .rdata   (raw_rdata[1][127:64]),
    .we      (raw_we[1]),
    .waddr   (raw_waddr),
    .wdata   (raw_wdata[127:64])
  );

  // Clustering
  logic        r1_we;
  logic [5:0]  r1_waddr;
  logic [63:0] r1_wdata;
  logic        px_valid;
  logic [3:0]  px_index;
  logic [31:0] px_c0;
  logic [31:0] px_c1;
  logic [3:0]  px_mask;
  logic        tile_start;
  logic        tile_abort;
  logic        tile_end;
  ctx_t        tile_ctx;

  cc_cluster u_cluster (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_count      (head_count),
    .head_cancel     (head_cancel),
    .slot_release    (slot_release),
    .line_sent       (line_sent),
    .cfg_control     (cfg_control),
    .cfg_cluster_thr (cfg_cluster_thr),
    .cfg_part_t1     (cfg_part_t1),
    .cfg_part_t2     (cfg_part_t2),
    .raw_re          (raw_re),
    .raw_raddr       (raw_raddr),
    .raw_rdata       (raw_rdata),
    .r1_we           (r1_we),
    .r1_waddr        (r1_waddr),
    .r1_wdata        (r1_wdata),
    .px_valid        (px_valid),
    .px_index        (px_index),
    .px_c0           (px_c0),
    .px_c1           (px_c1),
    .px_mask         (px_mask),
    .tile_start      (tile_start),
    .tile_abort      (tile_abort),
    .tile_end        (tile_end),
    .tile_ctx        (tile_ctx)
  );

  // Seeding
  logic       seed_valid;
  ctx_t       seed_ctx;
  logic [1:0] seed_part;
  masks_t     seed_masks;
  ep_t        seed_ep;

  cc_seed u_seed (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .px_valid   (px_valid),
    .px_index   (px_index),
    .px_c0      (px_c0),
    .px_c1      (px_c1),
    .px_mask    (px_mask),
    .tile_start (tile_start),
    .tile_abort (tile_abort),
    .tile_end   (tile_end),
    .tile_ctx   (tile_ctx),
    .seed_valid (seed_valid),
    .seed_ctx   (seed_ctx),
    .seed_part  (seed_part),
    .seed_masks (seed_masks),
    .seed_ep    (seed_ep)
  );

  // Refinement, pass 1 from R1 into R2
  logic        r1_re;
  logic [5:0]  r1_raddr;
  logic [63:0] r1_rdata;
  logic        r2_we;
  logic [5:0]  r2_waddr;
  logic [63:0] r2_wdata;
  logic        pass1_done;
  ctx_t        pass1_ctx;
  logic [1:0]  pass1_part;
  masks_t      pass1_masks;
  ep_t         pass1_ep;

  cc_sram #(.DEPTH(64)) u_r1 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (r1_re),
    .raddr   (r1_raddr),
    .rdata   (r1_rdata),
    .we      (r1_we),
    .waddr   (r1_waddr),
    .wdata   (r1_wdata)
  );

  cc_refine #(
    .FIRST (1'b1)
  ) u_refine1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (seed_valid),
    .in_ctx    (seed_ctx),
    .in_part   (seed_part),
    .in_masks  (seed_masks),
    .in_ep     (seed_ep),
    .rd_re     (r1_re),
    .rd_raddr  (r1_raddr),
    .rd_rdata  (r1_rdata),
    .wr_we     (r2_we),
    .wr_waddr  (r2_waddr),
    .wr_wdata  (r2_wdata),
    .done      (pass1_done),
    .out_ctx   (pass1_ctx),
    .out_part  (pass1_part),
    .out_masks (pass1_masks),
    .out_ep    (pass1_ep)
  );

  // Refinement, pass 2 from R2 into every L memory
  logic        r2_re;
  logic [5:0]  r2_raddr;
  logic [63:0] r2_rdata;
  logic        l_we;
  logic [5:0]  l_waddr;
  logic [63:0] l_wdata;
  logic        pass2_done;
  ctx_t        pass2_ctx;
  logic [1:0]  pass2_part;
  masks_t      pass2_masks;
  ep_t         pass2_ep;

  cc_sram #(.DEPTH(64)) u_r2 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (r2_re),
    .raddr   (r2_raddr),
    .rdata   (r2_rdata),
    .we      (r2_we),
    .waddr   (r2_waddr),
    .wdata   (r2_wdata)
  );

  cc_refine #(
    .FIRST (1'b0)
  ) u_refine2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (pass1_done),
    .in_ctx    (pass1_ctx),
    .in_part   (pass1_part),
    .in_masks  (pass1_masks),
    .in_ep     (pass1_ep),
    .rd_re     (r2_re),
    .rd_raddr  (r2_raddr),
    .rd_rdata  (r2_rdata),
    .wr_we     (l_we),
    .wr_waddr  (l_waddr),
    .wr_wdata  (l_wdata),
    .done      (pass2_done),
    .out_ctx   (pass2_ctx),
    .out_part  (pass2_part),
    .out_masks (pass2_masks),
    .out_ep    (pass2_ep)
  );

  // Lanes, each pair reading one L memory
  logic [LANES-1:0]       lane_re;
  logic [LANES-1:0][5:0]  lane_raddr;
  logic [LMEMS-1:0][63:0] l_rdata;
  logic [LANES-1:0]       tr_we;
  logic [LANES-1:0][5:0]  tr_waddr;
  logic [LANES-1:0][63:0] tr_wdata;
  logic [LANES-1:0]       err_valid;
  logic [LANES-1:0][23:0] err;
  ctx_t [LANES-1:0]       lane_ctx;
  logic [LANES-1:0][1:0]  lane_part;
  logic [LANES-1:0]       tr_re;
  logic [5:0]             tr_raddr;
  logic [LANES-1:0][63:0] tr_rdata;

  for (genvar i = 0; i < LMEMS; i++) begin : g_lmem
    cc_sram #(.DEPTH(64)) u_lmem (
      .clk     (clk),
      .scan_en (scan_en),
      .re      (lane_re[2 * i]),
      .raddr   (lane_raddr[2 * i]),
      .rdata   (l_rdata[i]),
      .we      (l_we),
      .waddr   (l_waddr),
      .wdata   (l_wdata)
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cc_lane #(
      .LANE (k)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .start     (pass2_done),
      .in_ctx    (pass2_ctx),
      .in_part   (pass2_part),
      .in_masks  (pass2_masks),
      .in_ep     (pass2_ep),
      .rd_re     (lane_re[k]),
      .rd_raddr  (lane_raddr[k]),
      .rd_rdata  (l_rdata[k / 2]),
      .tr_we     (tr_we[k]),
      .tr_waddr  (tr_waddr[k]),
      .tr_wdata  (tr_wdata[k]),
      .err_valid (err_valid[k]),
      .err       (err[k]),
      .out_ctx   (lane_ctx[k]),
      .out_part  (lane_part[k])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_trial
    cc_sram #(.DEPTH(64)) u_trial (
      .clk     (clk),
      .scan_en (scan_en),
      .re      (tr_re[k]),
      .raddr   (tr_raddr),
      .rdata   (tr_rdata[k]),
      .we      (tr_we[k]),
      .waddr   (tr_waddr[k]),
      .wdata   (tr_wdata[k])
    );
  end

  // Lanes run in lock step: lane 0 alone times the select, and each odd
  // lane issues the same reads as its even partner, which drives the memory
  logic unused_lanes;

  assign unused_lanes = &{1'b0, err_valid[LANES-1:1], lane_ctx[LANES-1:1], lane_part[LANES-1:1],
                          lane_re, lane_raddr};

  // Mode select and packing
  logic       sel_valid;
  logic [2:0] sel_lane;
  ctx_t       sel_ctx;
  logic [1:0] sel_part;
  logic [3:0] q_we;
  logic [5:0] q_waddr;
  logic [63:0] q_wdata;
  logic       line_done;

  cc_select #(
    .LANES (LANES)
  ) u_select (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .err_valid (err_valid[0]),
    .err       (err),
    .in_ctx    (lane_ctx[0]),
    .in_part   (lane_part[0]),
    .sel_valid (sel_valid),
    .sel_lane  (sel_lane),
    .sel_ctx   (sel_ctx),
    .sel_part  (sel_part)
  );

  cc_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .sel_valid (sel_valid),
    .sel_lane  (sel_lane),
    .sel_ctx   (sel_ctx),
    .sel_part  (sel_part),
    .tr_re     (tr_re),
    .tr_raddr  (tr_raddr),
    .tr_rdata  (tr_rdata),
    .q_we      (q_we),
    .q_waddr   (q_waddr),
    .q_wdata   (q_wdata),
    .line_done (line_done)
  );

  // Output queue and line port
  logic [1:0]        q_re;
  logic [5:0]        q_raddr;
  logic [1:0][127:0] q_rdata;
  logic              outq_valid;

  cc_sram #(.DEPTH(64)) u_queue0 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (q_re[0]),
    .raddr   (q_raddr),
    .rdata   (q_rdata[0][63:0]),
    .we      (q_we[0]),
    .waddr   (q_waddr),
    .wdata   (q_wdata)
  );

  cc_sram #(.DEPTH(64)) u_queue1 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (q_re[0]),
    .raddr   (q_raddr),
    .rdata   (q_rdata[0][127:64]),
    .we      (q_we[1]),
    .waddr   (q_waddr),
    .wdata   (q_wdata)
  );

  cc_sram #(.DEPTH(64)) u_queue2 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (q_re[1]),
    .raddr   (q_raddr),
    .rdata   (q_rdata[1][63:0]),
    .we      (q_we[2]),
    .waddr   (q_waddr),
    .wdata   (q_wdata)
  );

  cc_sram #(.DEPTH(64)) u_queue3 (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (q_re[1]),
    .raddr   (q_raddr),
    .rdata   (q_rdata[1][127:64]),
    .we      (q_we[3]),
    .waddr   (q_waddr),
    .wdata   (q_wdata)
  );

  cc_outq u_outq (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .line_done  (line_done),
    .addr_valid (addr_valid),
    .addr_head  (addr_head),
    .addr_pop   (addr_pop),
    .q_re       (q_re),
    .q_raddr    (q_raddr),
    .q_rdata    (q_rdata),
    .line_valid (outq_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_addr  (line_addr),
    .line_last  (line_last),
    .line_sent  (line_sent)
  );

  // Hold the handshake outputs low while their domain is in reset
  assign tile_ready = ingest_ready & ~rst;
  assign line_valid = outq_valid & ~rst;
  assign cfg_ack = port_ack & ~cfg_rst & ~rst_on_cfg;
  assign cfg_rdata = port_rdata & {32{~cfg_rst & ~rst_on_cfg}};

  // Scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_mode, scan_in};
  assign scan_out = '0;

endmodule
