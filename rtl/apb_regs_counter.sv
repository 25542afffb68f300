// Saturating 32-bit event counter that a register write clears.
module apb_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;
  logic        gclk_count;

  // Events of the clearing cycle are kept, so none is lost.
  assign sum = (clear ? 33'd0 : {1'b0, count}) + {29'd0, increment};

  gse_clock_gate u_cg_count (.clk(clk), .rst_n(rst_n), .enable(clear | (increment != 4'd0)), .test_enable(test_mode), .gclk(gclk_count));

  always_ff @(posedge gclk_count) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
