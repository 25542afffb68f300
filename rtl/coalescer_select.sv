// Age order of the row-hit table and the first stage of the rank selector: the best three eligible entries of every
// rank, row hits first and then oldest, from registered state alone.
module coalescer_select (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      youngest,  // entries that become younger than all others
  input  logic [31:0]      eligible,  // entries that may be offered
  input  logic [31:0]      row_hit,
  input  logic [31:0][1:0] rank,
  output logic [31:0]      first,     // the best eligible entry of its rank
  output logic [31:0]      second,    // the second best eligible entry of its rank
  output logic [31:0]      third      // the third best eligible entry of its rank
);

  localparam int ENTRIES = 32;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit pair_index(i, j) for i < j is set when entry i is older than entry j.
  function automatic int pair_index(input int i, input int j);
    return i * (2 * ENTRIES - 1 - i) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] older_q;

  // AGE ORDER
  // Entries made youngest in one cycle are ordered by index among themselves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (youngest[j]) begin
            older_q[pair_index(i, j)] <= 1'b1;
          end else if (youngest[i]) begin
            older_q[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // At least one, two and three set bits, as a balanced tree.
  function automatic logic [2:0] count_three(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    logic [ENTRIES-1:0] three;
    one = bits;
    two = '0;
    three = '0;
    for (int width = ENTRIES / 2; width >= 1; width /= 2) begin
      for (int k = 0; k < width; k++) begin
        three[k] = three[2*k] | three[2*k+1] | (two[2*k] & one[2*k+1]) | (one[2*k] & two[2*k+1]);
        two[k] = two[2*k] | two[2*k+1] | (one[2*k] & one[2*k+1]);
        one[k] = one[2*k] | one[2*k+1];
      end
    end
    return {three[0], two[0], one[0]};
  endfunction

  // RANKING
  // Entry i beats entry j of the same rank when it is a row hit and j is not, or when both agree on the row hit
  // and i is older. The order is total within a rank, so the best entry is beaten by none, the second best by
  // exactly one and the third best by exactly two.
  logic [ENTRIES-1:0][ENTRIES-1:0] beaten_by;  // [j][i]

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic older;
        if (i == j) begin
          beaten_by[j][i] = 1'b0;
        end else begin
          older = (i < j) ? older_q[pair_index(i, j)] : ~older_q[pair_index(j, i)];
          beaten_by[j][i] = eligible[i] & (rank[i] == rank[j]) &
                            ((row_hit[i] & ~row_hit[j]) | (~(row_hit[i] ^ row_hit[j]) & older));
        end
      end
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_rank
    logic [2:0] beaten;

    assign beaten = count_three(beaten_by[j]);
    assign first[j] = eligible[j] & ~beaten[0];
    assign second[j] = eligible[j] & beaten[0] & ~beaten[1];
    assign third[j] = eligible[j] & beaten[1] & ~beaten[2];
  end

endmodule
