// One entry of the row-hit table: a burst and up to eight elements, two per assembly bank.
module coalescer_entry
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gate_rst_n,   // the unit's gate reset
  input  logic                          test_mode,
  input  logic [4:0]                    index,          // position of this entry in the table

  // MERGE LOOKUP (head bundle)
  input  logic [LANES-1:0]              lookup_valid,
  input  logic [LANES-1:0][LADDR_W-1:0] lookup_burst,
  output logic [LANES-1:0]              match,          // open entry of the lane's burst
  output logic                          open,           // valid, not closed and not on the request port
  output logic [3:0]                    first_taken,    // bank occupancy: first and second position of each bank
  output logic [3:0]                    second_taken,

  // MERGE UPDATE (write stage)
  input  logic [LANES-1:0][1:0]         lane_bank,
  input  logic [LANES-1:0]              place,          // lanes placed in this entry
  input  logic [LANES-1:0]              lane_second,    // the lane takes the second position of its bank
  input  logic                          allocate,
  input  logic                          complete,       // allocated by a burst bundle: closed at once
  input  logic [3:0]                    run_first,      // that bundle's bank occupancy
  input  logic [3:0]                    run_second,
  input  logic                          close,
  input  logic                          reserve,        // free entry offered to the bundle
  input  logic [LADDR_W-1:0]            reserve_burst,
  input  logic                          reserve_row_hit_kept,   // row hit of the reserved burst without a grant
  input  logic                          reserve_row_hit_taken,  // and with one
  input  logic                          hold_valid,

  // ELEMENT WRITE
  input  logic [3:0][1:0]               write_valid,    // two write ports per assembly bank
  input  logic [3:0][1:0][4:0]          write_entry,
  input  logic [3:0][1:0]               write_second,
  input  logic [3:0][1:0][11:0]         write_element,  // slot, line word, burst word
  output logic [7:0]                    element_valid,
  output logic [7:0][11:0]              element,

  // SELECTION
  input  logic                          frontier_valid, // registered hold and frontier
  input  logic                          frontier_down,
  input  logic [LADDR_W-1:0]            frontier,
  input  logic                          hold_release,
  input  logic                          granted,
  input  logic                          retire,
  input  logic                          presented,      // the entry is on the request port now
  input  logic [7:0]                    grant_bank,
  input  logic [15:0]                   grant_row,
  input  logic                          evict,
  input  logic [7:0]                    evict_bank,
  output logic                          valid,
  output logic                          offered,        // may be offered while the hold stands
  output logic                          ready_any,      // may be offered (from registers, a cycle late), or presented
  output logic                          row_hit,
  output logic [LADDR_W-1:0]            burst
);

  logic [15:0] row;
  logic [7:0]  bank_id;
  logic        closed;
  logic        held;
  logic        full;
  logic        gclk_burst;

  assign row = burst[28:13];
  assign bank_id = {burst[30:29], burst[0], burst[5:1]};
  assign full = &second_taken;
  assign open = valid & ~closed & ~presented;

  // MERGE LOOKUP
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    assign match[l] = open & lookup_valid[l] & (burst == lookup_burst[l]);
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
  // An entry is closed to merges from its first cycle on the request port (through presented), and stays closed
  // until it is allocated again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      closed <= 1'b0;
      first_taken <= '0;
      second_taken <= '0;
    end else begin
      valid <= (valid & ~retire) | allocate;
      if (allocate) begin
        closed <= complete;
        first_taken <= first_set | (complete ? run_first : 4'd0);
        second_taken <= second_set | (complete ? run_second : 4'd0);
      end else begin
        closed <= closed | close | presented;
        first_taken <= first_taken | first_set;
        second_taken <= second_taken | second_set;
      end
    end
  end

  // BURST ADDRESS
  // Every free entry offered to the bundle loads its group's burst, whether or not the group ends up needing it,
  // which keeps the placement decision off the clock gate enable.
  gse_clock_gate u_cg_burst (.clk(clk), .rst_n(gate_rst_n), .enable(reserve), .test_enable(test_mode), .gclk(gclk_burst));

  always_ff @(posedge gclk_burst) begin
    burst <= reserve_burst;
  end

  // HOLD
  // The registered frontier is compared in two halves, registered, and combined in the next cycle. An entry keeps
  // the hold it got at its reservation until its halves have been compared with its own burst.
  localparam int HIGH = LADDR_W / 2;
  logic reserved_last;
  logic hold_last;
  logic high_beyond;   // the high half is past the frontier's in the direction of travel
  logic high_equal;
  logic low_reach;     // the low half has not been passed

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_last <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      reserved_last <= reserve;
      hold_last <= frontier_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_beyond <= frontier_down ? burst[LADDR_W-1:LADDR_W-HIGH] < frontier[LADDR_W-1:LADDR_W-HIGH]
                                 : burst[LADDR_W-1:LADDR_W-HIGH] > frontier[LADDR_W-1:LADDR_W-HIGH];
    high_equal <= burst[LADDR_W-1:LADDR_W-HIGH] == frontier[LADDR_W-1:LADDR_W-HIGH];
    low_reach <= frontier_down ? burst[LADDR_W-HIGH-1:0] <= frontier[LADDR_W-HIGH-1:0]
                               : burst[LADDR_W-HIGH-1:0] >= frontier[LADDR_W-HIGH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (reserve) begin
      held <= hold_valid;
    end else if (!reserved_last) begin
      held <= hold_last & (high_beyond | (high_equal & low_reach));
    end
  end

  // The readiness for the rank selector is registered: an entry becomes a candidate a cycle after it could be
  // offered, and stops being one at once when it is presented or retired.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= valid & (closed | presented | full | ~held | hold_release);
    end
  end

  // R25: a full entry, or one that turned an element away (closed), is offered whatever the hold.
  assign offered = valid & (closed | presented | full | ~held);
  // The selector leaves the presented entry out at the end of its cycle, so this flag does not.
  assign ready_any = ready_q & valid;

  // ROW HIT
  // Both next values come from registers, and the grant only chooses between them.
  logic row_hit_granted;
  logic row_hit_next_taken;
  logic row_hit_next_kept;

  assign row_hit_granted = (bank_id == grant_bank) ? (row == grant_row) : row_hit & ~(evict & (bank_id == evict_bank));
  assign row_hit_next_taken = reserve ? reserve_row_hit_taken : row_hit_granted;
  assign row_hit_next_kept = reserve ? reserve_row_hit_kept : row_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_hit <= 1'b0;
    end else begin
      row_hit <= granted ? row_hit_next_taken : row_hit_next_kept;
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
