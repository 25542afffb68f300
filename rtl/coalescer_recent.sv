// List of the 16 banks used most recently, with the last row issued to each.
module coalescer_recent #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // GRANTED REQUEST
  input  logic                   update,
  input  logic [7:0]             update_bank,   // rank, sub-channel, bank
  input  logic [15:0]            update_row,
  output logic                   evict,         // an update now would drop the least recently used bank
  output logic [7:0]             evict_bank,

  // BANKS OF THE HEAD BUNDLE
  input  logic [LANES-1:0][7:0]  lookup_bank,
  input  logic [LANES-1:0][15:0] lookup_row,
  output logic [LANES-1:0]       lookup_hit
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0] position_valid;
  logic [7:0]       position_bank [DEPTH];
  logic [15:0]      position_row [DEPTH];
  logic [DEPTH-1:0] update_match;
  logic [DEPTH-1:0] shift;

  // MOVE TO FRONT
  // Position 0 is the most recent. The updated bank moves to the front and the ones before its old position
  // move back by one. A bank that was not listed pushes the last one out.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      update_match[i] = position_valid[i] & (position_bank[i] == update_bank);
    end
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = ~|(update_match & DEPTH'((1 << i) - 1));
    end
  end

  assign evict = ~|update_match & position_valid[DEPTH-1];
  assign evict_bank = position_bank[DEPTH-1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_position
    logic        gclk_position;
    logic        valid_q;
    logic [7:0]  bank_q;
    logic [15:0] row_q;

    gse_clock_gate u_cg_position (.clk(clk), .rst_n(rst_n), .enable(update & shift[i]), .test_enable(test_mode), .gclk(gclk_position));

    if (i == 0) begin : g_front
      always_ff @(posedge gclk_position) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= 1'b1;
        end
      end

      always_ff @(posedge gclk_position) begin
        bank_q <= update_bank;
        row_q <= update_row;
      end
    end else begin : g_back
      always_ff @(posedge gclk_position) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= position_valid[i-1];
        end
      end

      always_ff @(posedge gclk_position) begin
        bank_q <= position_bank[i-1];
        row_q <= position_row[i-1];
      end
    end

    assign position_valid[i] = valid_q;
    assign position_bank[i] = bank_q;
    assign position_row[i] = row_q;
  end

  // LOOKUP
  always_comb begin
    lookup_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        lookup_hit[l] |= position_valid[i] & (position_bank[i] == lookup_bank[l]) & (position_row[i] == lookup_row[l]);
      end
    end
  end

endmodule
