// Age order of the row-hit table and the two table picks of the rank selector.
module coalescer_select (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0] youngest,        // entries that become younger than all others
  input  logic [31:0] candidate_kept,  // candidates if the presented request is not granted
  input  logic [31:0] candidate_taken, // candidates if it is granted
  input  logic [31:0] row_hit,
  output logic [31:0] pick_kept,
  output logic [31:0] pick_taken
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

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] set, input logic [PAIRS-1:0] older);
    logic [ENTRIES-1:0] beaten;
    beaten = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        beaten[j] |= set[i] & older[pair_index(i, j)];
        beaten[i] |= set[j] & ~older[pair_index(i, j)];
      end
    end
    return set & ~beaten;
  endfunction

  // PICKS
  // Row hits and all candidates are ranked in parallel and the row-hit flag chooses at the end.
  logic [ENTRIES-1:0] hits_kept;
  logic [ENTRIES-1:0] hits_taken;

  assign hits_kept = candidate_kept & row_hit;
  assign hits_taken = candidate_taken & row_hit;
  assign pick_kept = |hits_kept ? oldest(hits_kept, older_q) : oldest(candidate_kept, older_q);
  assign pick_taken = |hits_taken ? oldest(hits_taken, older_q) : oldest(candidate_taken, older_q);

endmodule
