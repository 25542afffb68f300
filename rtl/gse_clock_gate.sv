// Clock gate on the kit's integrated clock gating cell.
module gse_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Open during reset so that gated registers see their reset.
  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
