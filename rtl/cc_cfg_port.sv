// Register port, cfg_clk side

module cc_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        rst_on_cfg,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [5:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic req_in;
  logic ack_shown;
  logic ack_seen;
  logic ack_next;

  // Register the request
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      req_in <= 1'b0;
    else
      req_in <= cfg_req;
  end

  // Register the access and freeze it while the request level is high,
  // so the clk side reads stable bits after its synchronized request rises
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (!req_level) begin
      req_write <= cfg_write;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

  // Remember an acknowledge shown at the port until its request falls
  assign ack_shown = cfg_ack & ~cfg_rst & ~rst_on_cfg;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      ack_seen <= 1'b0;
    else
      ack_seen <= req_in & (ack_seen | ack_shown);
  end

  // Raise the request level only after the previous acknowledge has
  // fallen on the clk side. rst_n drops the level, so that the clk side
  // leaves its reset with no request, and after the release the level
  // rises again only for a request whose acknowledge was never shown.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || rst_on_cfg)
      req_level <= 1'b0;
    else
      req_level <= req_in & (req_level | ~ack_level & ~ack_seen);
  end

  // Acknowledge only a request of this port, so a stale acknowledge left
  // by a cfg_clk reset is never passed on
  assign ack_next = ack_level & (cfg_ack | req_level) & ~cfg_rst & ~rst_on_cfg;

  // Take the held read word when the acknowledge rises
  always_ff @(posedge cfg_clk) begin
    cfg_ack <= ack_next;
    if (!ack_next)
      cfg_rdata <= '0;
    else if (!cfg_ack)
      cfg_rdata <= rdata_hold;
  end

endmodule
