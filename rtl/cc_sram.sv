// Register file wrapper

module cc_sram #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata
);

  logic read_clk;
  logic write_clk;

  // Gate each macro clock with its enable, because every clock edge
  // costs the macro a full access of energy
  cc_icg u_rclk_gate (
    .clk         (clk),
    .enable      (re),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cc_icg u_wclk_gate (
    .clk         (clk),
    .enable      (we),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (write_clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (write_clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
