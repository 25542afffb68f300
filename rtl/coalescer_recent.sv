// List of the 16 banks used most recently, with the last row issued to each.
module coalescer_recent #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_rst_n,   // the unit's gate reset
  input  logic                   test_mode,

  // PRESENTED AND GRANTED REQUEST
  input  logic                   presented,     // a request is presented: the list may change at this edge
  input  logic                   update,        // it is granted (late in the cycle)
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
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Bit pair_index(i, j) for i < j is set when position i was updated before position j.
  function automatic int pair_index(input int i, input int j);
    return i * (2 * DEPTH - 1 - i) / 2 + j - i - 1;
  endfunction

  logic [DEPTH-1:0]       position_valid;
  logic [DEPTH-1:0][7:0]  position_bank;
  logic [DEPTH-1:0][15:0] position_row;
  logic [PAIRS-1:0]       older_q;
  logic [DEPTH-1:0]       oldest_q;        // the least recently used position
  logic                   evict_valid_q;   // it holds a bank
  logic [7:0]             evict_bank_q;    // and this one
  logic [DEPTH-1:0]       update_match;
  logic [DEPTH-1:0]       target;
  logic                   oldest_moves;    // the update goes to the least recently used position
  logic [DEPTH-1:0]       second_oldest;
  logic [7:0]             second_bank;

  // Exactly one bit set: at least one and not two, as a balanced tree.
  function automatic logic one_of(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] one;
    logic [DEPTH-1:0] two;
    one = bits;
    two = '0;
    for (int width = DEPTH / 2; width >= 1; width /= 2) begin
      for (int k = 0; k < width; k++) begin
        two[k] = two[2*k] | two[2*k+1] | (one[2*k] & one[2*k+1]);
        one[k] = one[2*k] | one[2*k+1];
      end
    end
    return one[0] & ~two[0];
  endfunction

  // LEAST RECENTLY USED
  // An update writes the position that holds its bank, or else the least recently used one, which becomes the
  // most recent. Positions start unused, oldest first by index, so they fill in that order before any is evicted.
  // The least recently used position and its bank are registers. An update to any other position leaves them,
  // and one to that position hands over to the second oldest, which comes from the age registers alone, so the
  // bank compare and the late grant only choose.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] older_than_i;
      update_match[i] = position_valid[i] & (position_bank[i] == update_bank);
      older_than_i = '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older_than_i[j] = older_q[pair_index(j, i)];
        end else if (j > i) begin
          older_than_i[j] = ~older_q[pair_index(i, j)];
        end
      end
      second_oldest[i] = one_of(older_than_i);
    end
    oldest_moves = ~|update_match | |(update_match & oldest_q);
    target = |update_match ? update_match : oldest_q;
    second_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_bank |= second_oldest[i] ? position_bank[i] : 8'd0;
    end
  end

  assign evict = ~|update_match & evict_valid_q;
  assign evict_bank = evict_bank_q;

  // The list's one clock gate opens for a presented request, a register.
  logic gclk_list;

  gse_clock_gate u_cg_list (.clk(clk), .rst_n(gate_rst_n), .enable(presented), .test_enable(test_mode), .gclk(gclk_list));

  always_ff @(posedge gclk_list) begin
    if (!rst_n) begin
      position_valid <= '0;
      oldest_q <= DEPTH'(1);
      evict_valid_q <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          older_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end else if (update) begin
      position_valid <= position_valid | target;
      if (oldest_moves) begin
        oldest_q <= second_oldest;
        evict_valid_q <= |(second_oldest & position_valid);
      end
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (target[j]) begin
            older_q[pair_index(i, j)] <= 1'b1;
          end else if (target[i]) begin
            older_q[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk_list) begin
    if (update) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (target[i]) begin
          position_bank[i] <= update_bank;
          position_row[i] <= update_row;
        end
      end
      if (oldest_moves) begin
        evict_bank_q <= second_bank;
      end
    end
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

  // CHECKS
  // The registered victim is the oldest position by the age registers, with its bank.
  function automatic logic victim_agrees();
    logic [DEPTH-1:0] oldest;
    logic [7:0]       bank;
    bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) oldest[i] &= ~older_q[pair_index(j, i)];
        if (j > i) oldest[i] &= older_q[pair_index(i, j)];
      end
      if (oldest[i]) bank = position_bank[i];
    end
    return oldest == oldest_q && evict_valid_q == |(oldest & position_valid) && (!evict_valid_q || bank == evict_bank_q);
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) victim_agrees());

endmodule
