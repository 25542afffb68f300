// Reset synchronizer with an early port reset and a test-mode bypass.
module gse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_next_n,   // the value that rst_n takes in the next cycle
  output logic port_rst_n
);

  // Assertion is synchronous too, because the scan flops of the kit have no asynchronous pins.
  // The clock must therefore run while the raw reset is low.
  logic [STAGES-1:0] chain;
  logic              domain_q;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_in_n};
  end

  // DOMAIN RESET
  // One flop after the last synchronizer stage, so that the port reset can lead it without reading an earlier stage.
  always_ff @(posedge clk) begin
    domain_q <= chain[STAGES-1];
  end

  // PORT RESET
  // The port reset takes the last stage, one cycle ahead of the domain reset, and holds until the domain reset releases.
  assign port_rst_n = (chain[STAGES-1] & domain_q) | test_mode;

  assign rst_n = domain_q | test_mode;

  // NEXT DOMAIN RESET
  // The last stage is the domain reset one cycle early. Units register it beside their clock gates, so that each
  // gate's reset term comes from a flop of its own unit (plan, clock-gate enables).
  assign rst_next_n = chain[STAGES-1] | test_mode;

endmodule
