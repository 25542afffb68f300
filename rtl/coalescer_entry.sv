// One entry of the row-hit table: a burst and up to eight elements, two per assembly bank.
module coalescer_entry
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [4:0]                    index,          // position of this entry in the table

  // MERGE LOOKUP
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][LADDR_W-1:0] lane_burst,
  input  logic [LANES-1:0][1:0]         lane_bank,
  input  logic [LANES-1:0]              lane_pair,      // an earlier lane of the bundle takes the same bank
  output logic [LANES-1:0]              match,
  output logic [LANES-1:0]              fit,
  output logic [LANES-1:0]              bank_taken,     // one element of the lane's bank is already held

  // MERGE UPDATE
  input  logic [LANES-1:0]              place,          // lanes placed in this entry
  input  logic [LANES-1:0]              lane_second,    // the lane takes the second position of its bank
  input  logic                          allocate,
  input  logic                          close,
  input  logic                          reserve,        // free entry offered to the bundle
  input  logic [LADDR_W-1:0]            reserve_burst,
  input  logic                          reserve_row_hit,
  input  logic                          hold_valid,

  // ELEMENT WRITE
  input  logic [3:0][1:0]               write_valid,    // two write ports per assembly bank
  input  logic [3:0][1:0][4:0]          write_entry,
  input  logic [3:0][1:0]               write_second,
  input  logic [3:0][1:0][11:0]         write_element,  // slot, line word, burst word
  output logic [7:0]                    element_valid,
  output logic [7:0][11:0]              element,

  // SELECTION
  input  logic                          hold_down,
  input  logic [LADDR_W-1:0]            frontier,
  input  logic                          hold_release,
  input  logic [3:0]                    rank_avail,
  input  logic                          granted,
  input  logic                          retire,
  input  logic                          present,
  input  logic [7:0]                    grant_bank,
  input  logic [15:0]                   grant_row,
  input  logic                          evict,
  input  logic [7:0]                    evict_bank,
  output logic                          valid,
  output logic                          offered,
  output logic                          candidate,
  output logic                          row_hit,
  output logic                          row_hit_granted,
  output logic [LADDR_W-1:0]            burst
);

  logic [1:0]  rank;
  logic [15:0] row;
  logic [7:0]  bank_id;
  logic        closed;
  logic        held;
  logic [3:0]  first_taken;
  logic [3:0]  second_taken;
  logic        full;
  logic        gclk_burst;

  assign rank = burst[30:29];
  assign row = burst[28:13];
  assign bank_id = {burst[30:29], burst[0], burst[5:1]};
  assign full = &second_taken;

  // MERGE LOOKUP
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign match[l] = valid & ~closed & lane_valid[l] & (burst == lane_burst[l]);
    assign bank_taken[l] = first_taken[lane_bank[l]];
    assign fit[l] = match[l] & ~second_taken[lane_bank[l]] & ~(lane_pair[l] & first_taken[lane_bank[l]]);
  end

  // BANK OCCUPANCY
  logic [3:0] first_set;
  logic [3:0] second_set;

  always_comb begin
    first_set = '0;
    second_set = '0;
    for (int l = 0; l < LANES; l++) begin
      first_set[lane_bank[l]] |= place[l];
      second_set[lane_bank[l]] |= place[l] & lane_second[l];
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      closed <= 1'b0;
      first_taken <= '0;
      second_taken <= '0;
    end else begin
      valid <= (valid & ~retire) | allocate;
      if (allocate) begin
        closed <= 1'b0;
        first_taken <= first_set;
        second_taken <= second_set;
      end else begin
        closed <= closed | close | present;
        first_taken <= first_taken | first_set;
        second_taken <= second_taken | second_set;
      end
    end
  end

  // BURST ADDRESS
  // Every free entry offered to the head bundle loads its group's burst, whether or not the group ends up
  // needing it, which keeps the late placement decision off the clock gate enable.
  gse_clock_gate u_cg_burst (.clk(clk), .rst_n(rst_n), .enable(reserve), .test_enable(test_mode), .gclk(gclk_burst));

  always_ff @(posedge gclk_burst) begin
    burst <= reserve_burst;
  end

  // HOLD
  logic reach;

  assign reach = hold_down ? (burst <= frontier) : (burst >= frontier);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= reserve ? hold_valid : hold_valid & reach;
    end
  end

  assign offered = valid & (closed | full | ~held);
  assign candidate = valid & (closed | full | ~held | hold_release) & rank_avail[rank];

  // ROW HIT
  logic grant_same_bank;
  logic grant_same_row;

  assign grant_same_bank = bank_id == grant_bank;
  assign grant_same_row = row == grant_row;
  assign row_hit_granted = grant_same_bank ? grant_same_row : row_hit & ~(evict & (bank_id == evict_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_hit <= 1'b0;
    end else if (reserve) begin
      row_hit <= reserve_row_hit;
    end else if (granted) begin
      row_hit <= row_hit_granted;
    end
  end

  // ELEMENTS
  // The elements of bank b sit in positions 2b and 2b+1.
  logic             fresh;
  logic [7:0]       write_hit;
  logic [7:0][11:0] write_data;

  always_comb begin
    write_hit = '0;
    write_data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (write_valid[b][k] && write_entry[b][k] == index) begin
          write_hit[{2'(b), write_second[b][k]}] = 1'b1;
          write_data[{2'(b), write_second[b][k]}] = write_element[b][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      element_valid <= '0;
    end else begin
      fresh <= allocate;
      element_valid <= fresh ? write_hit : element_valid | write_hit;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_element
    always_ff @(posedge clk) begin
      if (write_hit[n]) begin
        element[n] <= write_data[n];
      end
    end
  end

endmodule
