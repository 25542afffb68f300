// Row-hit table, element merge, rank selector and gather tags in front of the request port.
module coalescer
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                          port_rst_n,
  input  logic                          test_mode,

  // ELEMENTS AND FRONTIER
  input  logic                          g_valid,
  output logic                          g_ready,
  input  logic [LANES-1:0]              g_lane_valid,
  input  logic [LANES-1:0][WADDR_W-1:0] g_waddr,
  input  logic [LANES-1:0][5:0]         g_slot,
  input  logic [LANES-1:0][2:0]         g_word,
  input  logic                          g_burst,
  input  logic [3:0]                    g_count,
  input  logic                          hold_valid,
  input  logic                          hold_down,
  input  logic [LADDR_W-1:0]            hold_line,

  // AUXILIARY REQUESTS
  input  logic [2:0]                    aux_valid,
  input  logic [2:0][LADDR_W-1:0]       aux_line,
  input  logic [2:0][7:0]               aux_tag,
  output logic [2:0]                    aux_grant,

  // READ PATH
  output logic                          rq_granted,
  output logic                          rq_write,
  output logic [7:0]                    rq_tag,
  input  logic                          md_ren,
  input  logic [6:0]                    md_raddr,
  output logic [127:0]                  md_rdata,
  input  logic                          tag_free,
  input  logic [6:0]                    tag_free_id,

  // REQUEST PORT
  input  logic [3:0]                    mc_rank_avail,
  output logic                          mc_req_valid,
  input  logic                          mc_req_grant,
  output logic                          mc_req_write,
  output logic [1:0]                    mc_req_rank,
  output logic                          mc_req_subch,
  output logic [4:0]                    mc_req_bank,
  output logic [15:0]                   mc_req_row,
  output logic [6:0]                    mc_req_col,
  output logic [7:0]                    mc_req_tag,

  output logic                          busy
);

  // GATE RESET
  // The clock gates open during reset through this unit's own copy of the domain reset. It registers the value
  // that the domain reset takes in the next cycle, so it equals rst_n in every cycle once the synchronizer has
  // filled, and the die-wide reset net ends on this flop's D pin instead of on the gates' enables (plan,
  // clock-gate enables). test_mode is static in function; in test the gates are open through test_enable.
  logic gate_rst_n;

  always_ff @(posedge clk) begin
    gate_rst_n <= rst_next_n;
  end


  localparam int ENTRIES = 32;
  localparam int RANKS = 4;

  // PIPELINE
  // Merge, two cycles: the head bundle is looked up against every entry's burst (lookup cycle) into the write
  // stage's registered match, and placed in the next cycle (write cycle) after a check against the matched entry as
  // it stands at the start of that cycle.
  // Selection, two cycles: each rank's best two candidates are found from the registered table and registered with
  // their request fields (candidate cycle); in the next cycle the pick passes over a candidate that the previous
  // pick made stale, chooses among the ranks set in the registered mc_rank_avail and loads the request register
  // (pick cycle).
  // The grant arrives late in the cycle and only chooses between two next states computed from registers.
  // A burst bundle passes the lookup cycle without a lookup and is placed whole in a new entry, which is closed as
  // it is allocated and so is offered at once.

  // INPUT REGISTERS
  logic                          go;        // the write stage's bundle is placed in this cycle
  logic                          advance;   // the head bundle moves to the write stage
  logic                          head_valid;
  logic [LANES-1:0]              head_lane_valid;
  logic [LANES-1:0][LADDR_W-1:0] head_burst;
  logic [LANES-1:0][2:0]         head_burst_word;
  logic [LANES-1:0][2:0]         head_line_word;
  logic                          head_run;
  logic [3:0]                    head_run_count;
  logic [LANES-1:0][5:0]         head_slot;
  logic [LANES-1:0][1:0]         head_bank;
  logic [LANES-1:0][LANES-1:0]   head_same;
  logic [LANES-1:0][LANES-1:0]   head_pair;
  logic [LANES-1:0][LANES-1:0]   head_group;
  logic [LANES-1:0]              head_group_used;

  coalescer_input #(.LANES(LANES)) u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .gate_rst_n      (gate_rst_n),
    .test_mode       (test_mode),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_lane_valid    (g_lane_valid),
    .g_waddr         (g_waddr),
    .g_slot          (g_slot),
    .g_word          (g_word),
    .g_burst         (g_burst),
    .g_count         (g_count),
    .pop             (advance),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_burst      (head_burst),
    .head_burst_word (head_burst_word),
    .head_line_word  (head_line_word),
    .head_run        (head_run),
    .head_run_count  (head_run_count),
    .head_slot       (head_slot),
    .head_bank       (head_bank),
    .head_same       (head_same),
    .head_pair       (head_pair),
    .head_group      (head_group),
    .head_group_used (head_group_used)
  );

  // TABLE SIGNALS
  logic [ENTRIES-1:0][LANES-1:0]   entry_match;
  logic [ENTRIES-1:0][LANES-1:0]   entry_place;
  logic [ENTRIES-1:0]              entry_allocate;
  logic [ENTRIES-1:0]              entry_complete;
  logic [ENTRIES-1:0]              entry_close;
  logic [ENTRIES-1:0]              entry_reserve;
  logic [ENTRIES-1:0][LADDR_W-1:0] entry_reserve_burst;
  logic [ENTRIES-1:0]              entry_reserve_row_hit_kept;
  logic [ENTRIES-1:0]              entry_reserve_row_hit_taken;
  logic [ENTRIES-1:0][7:0]         entry_element_valid;
  logic [ENTRIES-1:0][7:0][11:0]   entry_element;
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_open;
  logic [ENTRIES-1:0][3:0]         entry_first_taken;
  logic [ENTRIES-1:0][3:0]         entry_second_taken;
  logic [ENTRIES-1:0]              entry_offered;
  logic [ENTRIES-1:0]              entry_row_hit;
  logic [ENTRIES-1:0]              entry_ready_any;  // may be offered, the presented entry not left out
  logic [ENTRIES-1:0][LADDR_W-1:0] entry_burst;
  logic [ENTRIES-1:0][1:0]         entry_rank;
  logic [ENTRIES-1:0]              entry_retire;

  // PRESENTED REQUEST
  logic                      granted;
  logic                      present_entry;
  logic [4:0]                present_index;
  logic [ENTRIES-1:0]        present_onehot;
  logic [2:0]                present_aux;
  logic [3:0]                rank_avail;
  burst_t                    request_line;
  burst_t                    request_copy;     // core-side copy of request_line for the compares
  logic [7:0]                request_bank;
  logic [15:0]               request_row;

  assign granted = mc_req_valid & mc_req_grant;
  assign request_bank = {request_copy.rank, request_copy.subch, request_copy.bank};
  assign request_row = request_copy.row;

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index |= onehot[e] ? 5'(e) : 5'd0;
    end
    return index;
  endfunction

  // FREE ENTRIES
  // The first LANES free entries are found one cycle ahead, leaving out the ones offered to the bundle now,
  // so each burst of the bundle has its own free entry from a register.
  logic [LANES-1:0][ENTRIES-1:0] free_pick;
  logic [LANES-1:0][4:0]         free_index;
  logic [LANES-1:0]              free_pick_valid;
  logic [ENTRIES-1:0]            pool;
  logic [ENTRIES:0][LANES:0]     pool_before;  // [e][k]: at least k pool entries below e
  logic [LANES-1:0][ENTRIES-1:0] free_pick_next;

  function automatic logic [LANES:0] count_sum(input logic [LANES:0] a, input logic [LANES:0] b);
    logic [LANES:0] sum;
    sum = '0;
    for (int k = 0; k <= LANES; k++) begin
      for (int i = 0; i <= k; i++) begin
        sum[k] |= a[i] & b[k-i];
      end
    end
    return sum;
  endfunction

  // Parallel prefix count, saturating at LANES, kept as thermometer codes.
  localparam int SCAN_STEPS = $clog2(ENTRIES + 1);

  assign pool = ~entry_valid & ~entry_reserve;

  for (genvar step = 0; step <= SCAN_STEPS; step++) begin : g_scan
    logic [ENTRIES:0][LANES:0] count;

    for (genvar e = 0; e <= ENTRIES; e++) begin : g_cell
      if (step == 0 && e == 0) begin : g_zero
        assign count[e] = (LANES+1)'(1);
      end else if (step == 0) begin : g_start
        assign count[e] = (LANES+1)'({pool[e-1], 1'b1});
      end else if (e >= (1 << (step - 1))) begin : g_sum
        assign count[e] = count_sum(g_scan[step-1].count[e], g_scan[step-1].count[e-(1<<(step-1))]);
      end else begin : g_copy
        assign count[e] = g_scan[step-1].count[e];
      end
    end
  end

  assign pool_before = g_scan[SCAN_STEPS].count;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        free_pick_next[r][e] = pool[e] & pool_before[e][r] & ~pool_before[e][r+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick_valid <= '0;
    end else begin
      free_pick_valid <= pool_before[ENTRIES][LANES:1];
    end
  end

  always_ff @(posedge clk) begin
    free_pick <= free_pick_next;
    for (int r = 0; r < LANES; r++) begin
      free_index[r] <= encode(free_pick_next[r]);
    end
  end

  // RECENT BANKS
  logic                          evict;
  logic [7:0]                    evict_bank;
  logic [LANES-1:0][7:0]         lane_bank_id;
  logic [LANES-1:0][15:0]        lane_row;
  logic [LANES-1:0]              lane_lookup_hit;
  logic [LANES-1:0]              lane_row_hit;
  logic [LANES-1:0][LADDR_W-1:0] w_burst;
  logic [LANES-1:0]              w_row_hit;
  logic [LANES-1:0][7:0]         w_bank_id;
  logic [LANES-1:0][15:0]        w_row;
  logic [LANES-1:0]              w_row_hit_taken;

  // A row hit as it stands after this cycle's grant.
  function automatic logic grant_row_hit(input logic [7:0] bank_id, input logic [15:0] row, input logic hit);
    if (bank_id == request_bank) begin
      return row == request_row;
    end else begin
      return hit & ~(evict & (bank_id == evict_bank));
    end
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank_id[l] = {head_burst[l][30:29], head_burst[l][0], head_burst[l][5:1]};
      lane_row[l] = head_burst[l][28:13];
      w_bank_id[l] = {w_burst[l][30:29], w_burst[l][0], w_burst[l][5:1]};
      w_row[l] = w_burst[l][28:13];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_row_hit[l] = granted ? grant_row_hit(lane_bank_id[l], lane_row[l], lane_lookup_hit[l]) : lane_lookup_hit[l];
      w_row_hit_taken[l] = grant_row_hit(w_bank_id[l], w_row[l], w_row_hit[l]);
    end
  end

  coalescer_recent #(.LANES(LANES)) u_recent (
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_rst_n  (gate_rst_n),
    .test_mode   (test_mode),
    .presented   (mc_req_valid),
    .update      (granted),
    .update_bank (request_bank),
    .update_row  (request_row),
    .evict       (evict),
    .evict_bank  (evict_bank),
    .lookup_bank (lane_bank_id),
    .lookup_row  (lane_row),
    .lookup_hit  (lane_lookup_hit)
  );

  // WRITE STAGE REGISTERS
  // Besides the bundle, each lane carries the entry it matched and that entry's bank occupancy and open state as
  // they stood at the end of the lookup cycle. A lane whose burst equals a burst of the bundle placed during its
  // lookup takes that burst's entry instead (w_prev and the group results), because the lookup could not see what
  // that bundle placed or allocated.
  logic                          w_valid;
  logic [LANES-1:0]              w_lane_valid;
  logic [LANES-1:0][2:0]         w_burst_word;
  logic [LANES-1:0][2:0]         w_line_word;
  logic                          w_run;        // a burst bundle
  logic [3:0]                    w_run_count;
  logic [LANES-1:0][5:0]         w_slot;
  logic [LANES-1:0][1:0]         w_bank;
  logic [LANES-1:0][LANES-1:0]   w_same;
  logic [LANES-1:0][LANES-1:0]   w_pair;
  logic [LANES-1:0][LANES-1:0]   w_group;
  logic [LANES-1:0]              w_group_used;
  logic [LANES-1:0][ENTRIES-1:0] w_match;      // [l]: the matched entry, one-hot
  logic [LANES-1:0][4:0]         w_index;      // [l]: its index
  logic [LANES-1:0]              w_open;       // [l]: it was open (a match was found and nothing has closed it)
  logic [LANES-1:0][3:0]         w_first;      // [l]: its bank occupancy, first and second positions
  logic [LANES-1:0][3:0]         w_second;
  logic [LANES-1:0][LANES-1:0]   w_prev;       // [l][g]: lane l has the burst of group g of the bundle placed last

  // Group results of the bundle placed last: the open entry of each of its bursts and its bank occupancy
  logic [LANES-1:0][ENTRIES-1:0] res_onehot;
  logic [LANES-1:0][4:0]         res_index;
  logic [LANES-1:0][3:0]         res_first;
  logic [LANES-1:0][3:0]         res_second;

  // MERGE, LOOKUP CYCLE
  logic [LANES-1:0][LANES-1:0]   lookup_prev;
  logic [LANES-1:0][ENTRIES-1:0] lookup_match;
  logic [LANES-1:0][4:0]         lookup_index;
  logic [LANES-1:0]              lookup_found;
  logic [LANES-1:0][3:0]         lookup_first;
  logic [LANES-1:0][3:0]         lookup_second;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < LANES; g++) begin
        lookup_prev[l][g] = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          lookup_prev[l][g] |= w_lane_valid[k] & w_group[k][g] & (head_burst[l] == w_burst[k]);
        end
        lookup_prev[l][g] &= go & ~w_run & head_lane_valid[l];
      end
      lookup_first[l] = '0;
      lookup_second[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lookup_match[l][e] = entry_match[e][l];
        lookup_first[l] |= entry_match[e][l] ? entry_first_taken[e] : 4'd0;
        lookup_second[l] |= entry_match[e][l] ? entry_second_taken[e] : 4'd0;
      end
      lookup_index[l] = encode(lookup_match[l]);
      lookup_found[l] = |lookup_match[l];
    end
  end

  // MERGE, WRITE CYCLE
  // The match is resolved against the bundle placed last, then checked once more against the entry as it stands
  // now (R24): it must not be on the request port (an earlier presentation, and so any grant, retirement or new
  // allocation, closed it already), and the element's bank must have room, counting the elements merged in between.
  // An element that fails goes to a new entry. The checks below prove that this copy agrees with the entries'
  // own registers.
  logic [LANES-1:0][ENTRIES-1:0] lane_target;
  logic [LANES-1:0][4:0]         lane_target_index;
  logic [LANES-1:0]              lane_target_open;
  logic [LANES-1:0][3:0]         lane_target_first;
  logic [LANES-1:0][3:0]         lane_target_second;
  logic [LANES-1:0]              lane_hit;
  logic [LANES-1:0]              lane_fit;
  logic [LANES-1:0]              lane_bank_taken;
  logic [LANES-1:0]              lane_rejected;
  logic [LANES-1:0]              group_rejected;
  logic [LANES-1:0]              admit;
  logic [LANES-1:0]              fresh;
  logic [LANES-1:0]              second;
  logic [LANES-1:0]              w_pair_any;
  logic [LANES-1:0][ENTRIES-1:0] fresh_entry;
  logic [LANES-1:0][4:0]         fresh_index;
  logic [LANES-1:0][4:0]         lane_entry;
  logic [LANES-1:0][ENTRIES-1:0] res_onehot_next;
  logic [LANES-1:0][4:0]         res_index_next;
  logic [LANES-1:0][3:0]         res_first_next;
  logic [LANES-1:0][3:0]         res_second_next;

  // The bundle is placed when every burst of it has a free entry. The decision comes from registers, so it is
  // made a cycle ahead from their next values and registered, and the write stage's clock gates and the entries'
  // updates start from that register.
  logic go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
    end else begin
      go_q <= (advance ? head_valid : w_valid) &
              ~|((advance & head_valid ? head_group_used : w_group_used) & ~pool_before[ENTRIES][LANES:1]);
    end
  end

  assign go = go_q;
  assign advance = ~w_valid | go;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic is_presented;
      if (|w_prev[l]) begin
        lane_target[l] = '0;
        lane_target_index[l] = '0;
        lane_target_first[l] = '0;
        lane_target_second[l] = '0;
        for (int g = 0; g < LANES; g++) begin
          lane_target[l] |= w_prev[l][g] ? res_onehot[g] : '0;
          lane_target_index[l] |= w_prev[l][g] ? res_index[g] : '0;
          lane_target_first[l] |= w_prev[l][g] ? res_first[g] : '0;
          lane_target_second[l] |= w_prev[l][g] ? res_second[g] : '0;
        end
        lane_target_open[l] = 1'b1;
      end else begin
        lane_target[l] = w_match[l];
        lane_target_index[l] = w_index[l];
        lane_target_first[l] = w_first[l];
        lane_target_second[l] = w_second[l];
        lane_target_open[l] = w_open[l];
      end
      is_presented = present_entry & (lane_target_index[l] == present_index);
      lane_hit[l] = w_lane_valid[l] & lane_target_open[l] & ~is_presented & ~w_run;
      w_pair_any[l] = |w_pair[l];
      lane_bank_taken[l] = lane_target_first[l][w_bank[l]];
      lane_fit[l] = lane_hit[l] & ~lane_target_second[l][w_bank[l]] & ~(w_pair_any[l] & lane_target_first[l][w_bank[l]]);
    end

    // Once a lane of a burst is turned away, the later lanes of that burst follow it into a new entry and the
    // old entry closes, so a burst never has two open entries.
    lane_rejected = lane_hit & ~lane_fit;
    for (int l = 0; l < LANES; l++) begin
      group_rejected[l] = lane_rejected[l] | |(w_same[l] & lane_rejected);
    end
    admit = lane_fit & ~group_rejected;
    fresh = w_lane_valid & ~admit;

    for (int l = 0; l < LANES; l++) begin
      second[l] = admit[l] ? w_pair_any[l] | lane_bank_taken[l] : |(w_pair[l] & fresh);
      fresh_entry[l] = '0;
      fresh_index[l] = '0;
      for (int r = 0; r < LANES; r++) begin
        fresh_entry[l] |= w_group[l][r] ? free_pick[r] : '0;
        fresh_index[l] |= w_group[l][r] ? free_index[r] : '0;
      end
      lane_entry[l] = admit[l] ? lane_target_index[l] : fresh_index[l];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocate[e] = 1'b0;
      entry_complete[e] = w_run;
      entry_close[e] = 1'b0;
      entry_reserve[e] = 1'b0;
      entry_reserve_burst[e] = '0;
      entry_reserve_row_hit_kept[e] = 1'b0;
      entry_reserve_row_hit_taken[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        entry_place[e][l] = go & ((admit[l] & lane_target[l][e]) | (fresh[l] & fresh_entry[l][e]));
        entry_allocate[e] |= go & fresh[l] & fresh_entry[l][e];
        entry_close[e] |= go & lane_rejected[l] & lane_target[l][e];
        entry_reserve[e] |= go & w_lane_valid[l] & fresh_entry[l][e];
        entry_reserve_burst[e] |= w_lane_valid[l] & fresh_entry[l][e] ? w_burst[l] : '0;
        entry_reserve_row_hit_kept[e] |= w_lane_valid[l] & fresh_entry[l][e] & w_row_hit[l];
        entry_reserve_row_hit_taken[e] |= w_lane_valid[l] & fresh_entry[l][e] & w_row_hit_taken[l];
      end
    end

    // Group results: where each burst of this bundle is open after the write, and with what occupancy. A group
    // with a fresh lane ends in its new entry (the old one, if any, closes); otherwise all its lanes joined the
    // entry they matched.
    for (int g = 0; g < LANES; g++) begin
      logic group_fresh;
      group_fresh = 1'b0;
      res_onehot_next[g] = '0;
      res_index_next[g] = '0;
      res_first_next[g] = '0;
      res_second_next[g] = '0;
      for (int l = 0; l < LANES; l++) begin
        group_fresh |= w_group[l][g] & fresh[l];
      end
      if (group_fresh) begin
        res_onehot_next[g] = free_pick[g];
        res_index_next[g] = free_index[g];
      end else begin
        for (int l = 0; l < LANES; l++) begin
          res_onehot_next[g] |= w_lane_valid[l] & w_group[l][g] ? lane_target[l] : '0;
          res_index_next[g] |= w_lane_valid[l] & w_group[l][g] ? lane_target_index[l] : '0;
          res_first_next[g] |= w_lane_valid[l] & w_group[l][g] ? lane_target_first[l] : '0;
          res_second_next[g] |= w_lane_valid[l] & w_group[l][g] ? lane_target_second[l] : '0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (w_lane_valid[l] && w_group[l][g] && (group_fresh ? fresh[l] : admit[l])) begin
          res_first_next[g][w_bank[l]] = 1'b1;
          res_second_next[g][w_bank[l]] |= second[l];
        end
      end
    end
  end

  // STAGE REGISTERS
  // While the bundle waits for free entries, its lanes keep the resolved match and follow presentations.
  logic gclk_stage;
  logic stage_load;

  assign stage_load = advance ? head_valid : w_valid;

  gse_clock_gate u_cg_stage (.clk(clk), .rst_n(gate_rst_n), .enable(stage_load), .test_enable(test_mode), .gclk(gclk_stage));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (advance) begin
      w_valid <= head_valid;
    end
  end

  always_ff @(posedge gclk_stage) begin
    if (advance) begin
      w_lane_valid <= head_lane_valid;
      w_burst <= head_burst;
      w_burst_word <= head_burst_word;
      w_line_word <= head_line_word;
      w_run <= head_run;
      w_run_count <= head_run_count;
      w_slot <= head_slot;
      w_bank <= head_bank;
      w_same <= head_same;
      w_pair <= head_pair;
      w_group <= head_group;
      w_group_used <= head_group_used;
      w_match <= lookup_match;
      w_index <= lookup_index;
      w_open <= lookup_found;
      w_first <= lookup_first;
      w_second <= lookup_second;
      w_prev <= lookup_prev;
    end else begin
      w_match <= lane_target;
      w_index <= lane_target_index;
      w_open <= lane_hit;
      w_first <= lane_target_first;
      w_second <= lane_target_second;
      w_prev <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (advance) begin
        w_row_hit[l] <= lane_row_hit[l];
      end else if (granted) begin
        w_row_hit[l] <= w_row_hit_taken[l];
      end
    end
  end

  // ELEMENT WRITE STAGE
  // A bundle holds at most two lanes of one assembly bank, so the element writes travel on two ports per bank
  // and each element position chooses between two sources only.
  logic [3:0][1:0]              write_valid;
  logic [3:0][1:0][4:0]         write_entry;
  logic [3:0][1:0]              write_second;
  logic [3:0][1:0][11:0]        write_element;
  logic [3:0][1:0][LANES-1:0]   port_lane;
  logic [3:0][1:0][4:0]         port_entry;
  logic [3:0][1:0]              port_second;
  logic [3:0][1:0][11:0]        port_element;
  logic [3:0][1:0]              run_valid;
  logic [3:0]                   run_first;
  logic [3:0]                   run_second;
  logic                         gclk_write;

  always_comb begin
    port_lane = '0;
    for (int b = 0; b < 4; b++) begin
      logic [LANES-1:0] in_bank;
      for (int l = 0; l < LANES; l++) begin
        in_bank[l] = w_lane_valid[l] & (w_bank[l] == 2'(b));
      end
      port_lane[b][0] = in_bank & ~(in_bank - 1'b1);
      port_lane[b][1] = in_bank & ~port_lane[b][0];
    end

    port_entry = '0;
    port_second = '0;
    port_element = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          port_entry[b][k] |= port_lane[b][k][l] ? lane_entry[l] : 5'd0;
          port_second[b][k] |= port_lane[b][k][l] & second[l];
          port_element[b][k] |= port_lane[b][k][l] ? {w_slot[l], w_line_word[l], w_burst_word[l]} : 12'd0;
        end
      end
    end

    // A burst bundle's element e has line word w_line_word[0] + e, so bank b holds elements (b - w_line_word[0])
    // mod 4 and that plus 4. The run continues into the next slot past line word 7.
    run_valid = '0;
    run_first = '0;
    run_second = '0;
    if (w_run) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          logic [2:0] element;
          logic [3:0] line_word;
          element = {1'(k), 2'(2'(b) - w_line_word[0][1:0])};
          line_word = {1'b0, w_line_word[0]} + {1'b0, element};
          run_valid[b][k] = {1'b0, element} < w_run_count;
          port_entry[b][k] = fresh_index[0];
          port_second[b][k] = 1'(k);
          port_element[b][k] = {w_slot[0] + 6'(line_word[3]), line_word[2:0], w_burst_word[0] + element};
        end
        run_first[b] = run_valid[b][0];
        run_second[b] = run_valid[b][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          write_valid[b][k] <= go & (w_run ? run_valid[b][k] : |port_lane[b][k]);
        end
      end
    end
  end

  gse_clock_gate u_cg_write (.clk(clk), .rst_n(gate_rst_n), .enable(go), .test_enable(test_mode), .gclk(gclk_write));

  always_ff @(posedge gclk_write) begin
    write_entry <= port_entry;
    write_second <= port_second;
    write_element <= port_element;
    res_onehot <= res_onehot_next;
    res_index <= res_index_next;
    res_first <= res_first_next;
    res_second <= res_second_next;
  end

  // TABLE
  logic                 hold_release;
  logic                 frontier_valid;
  logic                 frontier_down;
  logic [LADDR_W-1:0]   frontier;

  // The oldest element not yet in the table bounds what the generator can still send. It is registered, and the
  // entries compare against it over two more register stages, so the hold follows it late and errs on the side of
  // holding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier_valid <= 1'b0;
    end else begin
      frontier_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    frontier_down <= hold_down;
    if (w_valid) begin
      frontier <= w_burst[0];
    end else if (head_valid) begin
      frontier <= head_burst[0];
    end else if (g_valid) begin
      frontier <= g_waddr[0][WADDR_W-1:3];
    end else begin
      frontier <= hold_line;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    coalescer_entry #(.LANES(LANES)) u_entry (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .gate_rst_n            (gate_rst_n),
      .test_mode             (test_mode),
      .index                 (5'(e)),
      .lookup_valid          (head_lane_valid),
      .lookup_burst          (head_burst),
      .match                 (entry_match[e]),
      .open                  (entry_open[e]),
      .first_taken           (entry_first_taken[e]),
      .second_taken          (entry_second_taken[e]),
      .lane_bank             (w_bank),
      .place                 (entry_place[e]),
      .lane_second           (second),
      .allocate              (entry_allocate[e]),
      .complete              (entry_complete[e]),
      .run_first             (run_first),
      .run_second            (run_second),
      .close                 (entry_close[e]),
      .reserve               (entry_reserve[e]),
      .reserve_burst         (entry_reserve_burst[e]),
      .reserve_row_hit_kept  (entry_reserve_row_hit_kept[e]),
      .reserve_row_hit_taken (entry_reserve_row_hit_taken[e]),
      .hold_valid            (hold_valid),
      .write_valid           (write_valid),
      .write_entry           (write_entry),
      .write_second          (write_second),
      .write_element         (write_element),
      .element_valid         (entry_element_valid[e]),
      .element               (entry_element[e]),
      .frontier_valid        (frontier_valid),
      .frontier_down         (frontier_down),
      .frontier              (frontier),
      .hold_release          (hold_release),
      .granted               (granted),
      .retire                (entry_retire[e]),
      .presented             (present_onehot[e]),
      .grant_bank            (request_bank),
      .grant_row             (request_row),
      .evict                 (evict),
      .evict_bank            (evict_bank),
      .valid                 (entry_valid[e]),
      .offered               (entry_offered[e]),
      .ready_any             (entry_ready_any[e]),
      .row_hit               (entry_row_hit[e]),
      .burst                 (entry_burst[e])
    );

    assign entry_rank[e] = entry_burst[e][30:29];
  end

  assign entry_retire = granted ? present_onehot : '0;

  // Hold is lifted for every entry while the bundle waits for free entries and none is offered, because
  // otherwise a table full of held entries would stop the generator that has to move the frontier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_release <= 1'b0;
    end else begin
      hold_release <= w_valid & ~go & ~|entry_offered;
    end
  end

  // GATHER TAGS
  logic       tag_first_valid;
  logic [6:0] tag_first;
  logic       tag_second_valid;
  logic [6:0] tag_second;
  logic       tags_in_use;

  coalescer_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (granted & present_entry),
    .release_valid (tag_free),
    .release_id    (tag_free_id),
    .first_valid   (tag_first_valid),
    .first         (tag_first),
    .second_valid  (tag_second_valid),
    .second        (tag_second),
    .in_use        (tags_in_use)
  );

  // RANK SELECTOR, CANDIDATE CYCLE
  // Each rank's best two entries, leaving out the entry presented now, with their request fields. Rank
  // availability and tags are left to the pick.
  // The selector ranks the entries with the presented one still in and gives each rank's best three. The presented
  // entry, where it is one of them, is dropped at the end of the cycle, which leaves the best two of the others,
  // since the order is total within a rank. The presented flags therefore reach only that last choice and not the
  // selector, whose depth they lengthened across the table (runs/gse-groute.rst, gse-groute-21).
  logic [ENTRIES-1:0]                 entry_first;
  logic [ENTRIES-1:0]                 entry_second;
  logic [ENTRIES-1:0]                 entry_third;
  logic [RANKS-1:0][2:0][ENTRIES-1:0] best_sel;         // the rank's best three, the presented entry not left out
  logic [RANKS-1:0][2:0]              best_valid;
  logic [RANKS-1:0][2:0]              best_hit;
  logic [RANKS-1:0][2:0]              best_presented;
  logic [RANKS-1:0][2:0][4:0]         best_index;
  logic [RANKS-1:0][2:0][LADDR_W-3:0] best_field;
  logic [RANKS-1:0]                   cand_first_hit;
  logic [RANKS-1:0][1:0][LADDR_W-3:0] cand_field_next;
  logic [RANKS-1:0][1:0]              cand_valid_next;
  logic [RANKS-1:0][1:0][4:0]         cand_index_next;
  logic [RANKS-1:0][1:0]              cand_valid;
  logic [RANKS-1:0][1:0][4:0]         cand_index;
  logic [RANKS-1:0][1:0][LADDR_W-3:0] cand_field;       // request fields below the rank
  logic [RANKS-1:0][RANKS-1:0]        rank_before;      // [s][r]: rank s goes before rank r
  logic [1:0]                         rank_turn;

  coalescer_select u_select (
    .clk      (clk),
    .rst_n    (rst_n),
    .youngest (entry_reserve),
    .eligible (entry_ready_any),
    .row_hit  (entry_row_hit),
    .rank     (entry_rank),
    .first    (entry_first),
    .second   (entry_second),
    .third    (entry_third)
  );

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      logic drop_first;
      logic drop_second;
      for (int e = 0; e < ENTRIES; e++) begin
        best_sel[r][0][e] = entry_first[e] & (entry_rank[e] == 2'(r));
        best_sel[r][1][e] = entry_second[e] & (entry_rank[e] == 2'(r));
        best_sel[r][2][e] = entry_third[e] & (entry_rank[e] == 2'(r));
      end
      for (int k = 0; k < 3; k++) begin
        best_valid[r][k] = |best_sel[r][k];
        best_hit[r][k] = |(best_sel[r][k] & entry_row_hit);
        best_presented[r][k] = |(best_sel[r][k] & present_onehot);
        best_index[r][k] = encode(best_sel[r][k]);
        best_field[r][k] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          best_field[r][k] |= best_sel[r][k][e] ? entry_burst[e][LADDR_W-3:0] : '0;
        end
      end
      drop_first = best_presented[r][0];
      drop_second = best_presented[r][0] | best_presented[r][1];
      cand_valid_next[r][0] = drop_first ? best_valid[r][1] : best_valid[r][0];
      cand_valid_next[r][1] = drop_second ? best_valid[r][2] : best_valid[r][1];
      cand_index_next[r][0] = drop_first ? best_index[r][1] : best_index[r][0];
      cand_index_next[r][1] = drop_second ? best_index[r][2] : best_index[r][1];
      cand_field_next[r][0] = drop_first ? best_field[r][1] : best_field[r][0];
      cand_field_next[r][1] = drop_second ? best_field[r][2] : best_field[r][1];
      cand_first_hit[r] = drop_first ? best_hit[r][1] : best_hit[r][0];
    end
  end

  // No candidate is the entry presented in the candidate cycle.
  for (genvar r = 0; r < RANKS; r++) begin : g_cand_check
    for (genvar k = 0; k < 2; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(cand_valid_next[r][k] & present_entry & (cand_index_next[r][k] == present_index)));
    end
  end

  // Ranks whose best candidate is a row hit go before the others, and within each group the order turns by one
  // rank every cycle.
  function automatic logic turn_before(input logic [1:0] s, input logic [1:0] r, input logic [1:0] turn);
    return (s - turn) < (r - turn);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      rank_turn <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        for (int k = 0; k < 2; k++) begin
          cand_valid[r][k] <= cand_valid_next[r][k];
        end
      end
      rank_turn <= rank_turn + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RANKS; r++) begin
      for (int k = 0; k < 2; k++) begin
        cand_index[r][k] <= cand_index_next[r][k];
      end
      for (int s = 0; s < RANKS; s++) begin
        rank_before[s][r] <= (s != r) & ((cand_first_hit[s] & ~cand_first_hit[r]) |
                             (~(cand_first_hit[s] ^ cand_first_hit[r]) & turn_before(2'(s), 2'(r), rank_turn)));
      end
    end
    cand_field <= cand_field_next;
  end

  // RANK SELECTOR, PICK CYCLE
  // Two picks from the registered candidates, one for a grant of the presented request and one without, and the
  // late grant chooses between them. With a grant, a candidate is passed over when it is the entry presented now
  // or when the presented request opened the candidate's bank to another row; the second candidate stands in only
  // when it passes the same tests, or the rank offers nothing. Without a grant nothing has changed since the
  // candidates were found, and each rank offers its first candidate. The pick is then a fixed choice among the
  // ranks set in the registered mc_rank_avail. Auxiliary requests go ahead of the table, in source order; they come
  // from other units, so they only choose at the end.
  // R22: the entry presented now is left out of the candidates found in this cycle and passed over in this pick,
  // so a granted entry is never presented again. R23: table entries are gather reads. Writes and read-merge-rewrite
  // reads come as auxiliary requests, one per source and held until granted, so no stand-in passes an older write
  // to its line here; the sources keep their own order (write staging, wcb's victim_pending), and descriptor order
  // keeps gathers and scatters of one line apart.
  logic [RANKS-1:0][1:0]              cand_ok_taken;
  logic [RANKS-1:0][1:0][ENTRIES-1:0] cand_onehot;
  logic [RANKS-1:0]                   offer_taken;
  logic [RANKS-1:0]                   offer_kept;
  logic [RANKS-1:0]                   chosen_taken;
  logic [RANKS-1:0]                   chosen_kept;
  logic [RANKS-1:0][LADDR_W-1:0]      rank_line_taken;
  logic [RANKS-1:0][4:0]              rank_index_taken;
  logic [RANKS-1:0][ENTRIES-1:0]      rank_onehot_taken;
  logic                               tag_ok_kept;
  logic                               tag_ok_taken;
  logic [4:0]                         index_taken;
  logic [4:0]                         index_kept;
  logic [ENTRIES-1:0]                 onehot_taken;
  logic [ENTRIES-1:0]                 onehot_kept;
  logic [LADDR_W-1:0]                 table_line_taken;
  logic [LADDR_W-1:0]                 table_line_kept;
  logic                               table_taken;      // the table offers a request
  logic                               table_kept;
  logic [2:0]                         aux_kept;
  logic [2:0]                         aux_taken;
  logic [2:0]                         aux_first_kept;
  logic [2:0]                         aux_first_taken;
  logic [LADDR_W-1:0]                 aux_line_taken;
  logic [LADDR_W-1:0]                 aux_line_kept;
  logic [7:0]                         aux_tag_taken;
  logic [7:0]                         aux_tag_kept;
  logic                               next_aux_taken;
  logic                               next_aux_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_avail <= '0;
    end else begin
      rank_avail <= mc_rank_avail;
    end
  end

  assign tag_ok_kept = tag_first_valid;
  assign tag_ok_taken = present_entry ? tag_second_valid : tag_first_valid;

  // Table picks, from registers only. Each rank's request is chosen between its two candidates while the ranks
  // are compared.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      for (int k = 0; k < 2; k++) begin
        logic is_present;
        logic opened;
        is_present = present_entry & (cand_index[r][k] == present_index);
        opened = mc_req_valid & ({2'(r), cand_field[r][k][0], cand_field[r][k][5:1]} == request_bank) &
                 (cand_field[r][k][28:13] != request_row);
        cand_ok_taken[r][k] = cand_valid[r][k] & ~is_present & ~opened;
        for (int e = 0; e < ENTRIES; e++) begin
          cand_onehot[r][k][e] = cand_index[r][k] == 5'(e);
        end
      end
      offer_taken[r] = (cand_ok_taken[r][0] | cand_ok_taken[r][1]) & rank_avail[r] & tag_ok_taken;
      offer_kept[r] = cand_valid[r][0] & rank_avail[r] & tag_ok_kept;
      rank_line_taken[r] = {2'(r), cand_ok_taken[r][0] ? cand_field[r][0] : cand_field[r][1]};
      rank_index_taken[r] = cand_ok_taken[r][0] ? cand_index[r][0] : cand_index[r][1];
      rank_onehot_taken[r] = cand_ok_taken[r][0] ? cand_onehot[r][0] : cand_onehot[r][1];
    end

    for (int r = 0; r < RANKS; r++) begin
      chosen_taken[r] = offer_taken[r];
      chosen_kept[r] = offer_kept[r];
      for (int s = 0; s < RANKS; s++) begin
        chosen_taken[r] &= ~(rank_before[s][r] & offer_taken[s]);
        chosen_kept[r] &= ~(rank_before[s][r] & offer_kept[s]);
      end
    end

    index_taken = '0;
    index_kept = '0;
    onehot_taken = '0;
    onehot_kept = '0;
    table_line_taken = '0;
    table_line_kept = '0;
    for (int r = 0; r < RANKS; r++) begin
      index_taken |= chosen_taken[r] ? rank_index_taken[r] : '0;
      onehot_taken |= chosen_taken[r] ? rank_onehot_taken[r] : '0;
      table_line_taken |= chosen_taken[r] ? rank_line_taken[r] : '0;
      index_kept |= chosen_kept[r] ? cand_index[r][0] : '0;
      onehot_kept |= chosen_kept[r] ? cand_onehot[r][0] : '0;
      table_line_kept |= chosen_kept[r] ? {2'(r), cand_field[r][0]} : '0;
    end
    table_taken = |offer_taken;
    table_kept = |offer_kept;
  end

  // Auxiliary picks.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      aux_kept[s] = aux_valid[s] & rank_avail[aux_line[s][30:29]];
    end
    aux_taken = aux_kept & ~present_aux;
    aux_first_kept = aux_kept & {~|aux_kept[1:0], ~aux_kept[0], 1'b1};
    aux_first_taken = aux_taken & {~|aux_taken[1:0], ~aux_taken[0], 1'b1};
    aux_line_taken = '0;
    aux_line_kept = '0;
    aux_tag_taken = '0;
    aux_tag_kept = '0;
    for (int s = 0; s < 3; s++) begin
      aux_line_taken |= aux_first_taken[s] ? aux_line[s] : '0;
      aux_line_kept |= aux_first_kept[s] ? aux_line[s] : '0;
      aux_tag_taken |= aux_first_taken[s] ? aux_tag[s] : '0;
      aux_tag_kept |= aux_first_kept[s] ? aux_tag[s] : '0;
    end
    next_aux_taken = |aux_taken;
    next_aux_kept = |aux_kept;
  end

  // REQUEST REGISTERS
  // Loaded every cycle: the grant and then the auxiliary sources choose.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mc_req_valid <= 1'b0;
    end else if (granted) begin
      mc_req_valid <= next_aux_taken | table_taken;
    end else begin
      mc_req_valid <= next_aux_kept | table_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_entry <= 1'b0;
      present_onehot <= '0;
      present_aux <= '0;
    end else if (granted) begin
      present_entry <= ~next_aux_taken & table_taken;
      present_onehot <= next_aux_taken ? '0 : onehot_taken;
      present_aux <= aux_first_taken;
    end else begin
      present_entry <= ~next_aux_kept & table_kept;
      present_onehot <= next_aux_kept ? '0 : onehot_kept;
      present_aux <= aux_first_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      present_index <= index_taken;
      request_line <= next_aux_taken ? aux_line_taken : table_line_taken;
      mc_req_tag <= next_aux_taken ? aux_tag_taken : {1'b0, present_entry ? tag_second : tag_first};
      mc_req_write <= aux_first_taken[0];
    end else begin
      present_index <= index_kept;
      request_line <= next_aux_kept ? aux_line_kept : table_line_kept;
      mc_req_tag <= next_aux_kept ? aux_tag_kept : {1'b0, tag_first};
      mc_req_write <= aux_first_kept[0];
    end
  end

  // The request registers drive the controller ports from the die edge. The bank and row compares in the table,
  // the entries and the recent-bank list read this copy instead, which sits with them. It loads whenever the next
  // request is valid, so it equals request_line whenever mc_req_valid is high, and every compare that reads it is
  // qualified by mc_req_valid or by the grant. Its own load condition keeps synthesis from merging it with
  // request_line.
  always_ff @(posedge clk) begin
    if (granted ? next_aux_taken | table_taken : next_aux_kept | table_kept) begin
      request_copy <= granted ? (next_aux_taken ? aux_line_taken : table_line_taken)
                              : (next_aux_kept ? aux_line_kept : table_line_kept);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !mc_req_valid || (request_copy == request_line));

  assign mc_req_rank = request_line.rank;
  assign mc_req_subch = request_line.subch;
  assign mc_req_bank = request_line.bank;
  assign mc_req_row = request_line.row;
  assign mc_req_col = request_line.col;

  // GRANT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_granted <= 1'b0;
      aux_grant <= '0;
    end else begin
      rq_granted <= granted;
      aux_grant <= granted ? present_aux : '0;
    end
  end

  always_ff @(posedge clk) begin
    rq_write <= mc_req_write;
    rq_tag <= mc_req_tag;
  end

  // METADATA
  // The granted entry's elements are written the cycle after the grant, at the address of its tag.
  logic               md_write;
  logic [6:0]         md_tag;
  logic [ENTRIES-1:0] md_entry;
  logic [63:0]        md_pos_data;
  logic [63:0]        md_slot_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_write <= 1'b0;
    end else begin
      md_write <= granted & present_entry;
    end
  end

  always_ff @(posedge clk) begin
    md_tag <= mc_req_tag[6:0];
    md_entry <= present_onehot;
  end

  always_comb begin
    md_pos_data = '0;
    md_slot_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 8; k++) begin
        md_pos_t  position;
        md_slot_t slot;
        position = '{spare: 1'b0, valid: entry_element_valid[e][k], line_word: entry_element[e][k][5:3], burst_word: entry_element[e][k][2:0]};
        slot = '{spare: 2'b00, slot: entry_element[e][k][11:6]};
        md_pos_data[8*k +: 8] |= md_entry[e] ? position : 8'd0;
        md_slot_data[8*k +: 8] |= md_entry[e] ? slot : 8'd0;
      end
    end
  end

  gse_rf_128x64 u_md_pos (
    .clk   (clk),
    .wen   (md_write),
    .waddr (md_tag),
    .wdata (md_pos_data),
    .ren   (md_ren),
    .raddr (md_raddr),
    .rdata (md_rdata[63:0])
  );

  gse_rf_128x64 u_md_slot (
    .clk   (clk),
    .wen   (md_write),
    .waddr (md_tag),
    .wdata (md_slot_data),
    .ren   (md_ren),
    .raddr (md_raddr),
    .rdata (md_rdata[127:64])
  );

  // CHECKS
  // The write cycle's check reads the lookup's copy of the matched entry, brought up to date with the bundle placed
  // in between and with the presented entry. It must agree with the entries' own registers: a lane finds an entry
  // exactly when its burst has an open entry now, and then that entry with its bank occupancy.
  function automatic logic write_check_agrees(input int l);
    logic found;
    logic agrees;
    found = 1'b0;
    agrees = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_open[e] && entry_burst[e] == w_burst[l]) begin
        found = 1'b1;
        agrees &= lane_target_index[l] == 5'(e) && lane_target[l] == ENTRIES'(1) << e &&
                  lane_target_first[l] == entry_first_taken[e] && lane_target_second[l] == entry_second_taken[e];
      end
    end
    return found == lane_hit[l] && (!found || agrees);
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_check
    // A burst has at most one open entry.
    assert property (@(posedge clk) disable iff (!rst_n) (lookup_match[l] & (lookup_match[l] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !(w_valid && w_lane_valid[l] && !w_run) || write_check_agrees(l));
    assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_pair[l] & (head_pair[l] - 1'b1)) == '0);
  end

  assert property (@(posedge clk) disable iff (!rst_n) go == (w_valid & ~|(w_group_used & ~free_pick_valid)));
  assert property (@(posedge clk) disable iff (!rst_n) ~|(entry_allocate & entry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(granted & present_entry) || tag_first_valid);
  // R22: a granted entry is never presented again, and only valid entries are presented.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(granted & present_entry & table_taken & ~next_aux_taken) || index_taken != present_index);
  assert property (@(posedge clk) disable iff (!rst_n) ~|(present_onehot & ~entry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) present_onehot == (present_entry ? ENTRIES'(1) << present_index : '0));

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |entry_valid | tags_in_use | head_valid | w_valid | mc_req_valid | md_write;
    end
  end

endmodule
