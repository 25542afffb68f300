// Two-port 128 x 64 register file wrapper around the fakeregfile_128x64 macro.
module gse_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Whole words are always written, so the bit mask is tied high.
  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
