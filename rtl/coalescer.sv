// Row-hit table, element merge, rank selector and gather tags in front of the request port.
module coalescer
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          test_mode,

  // ELEMENTS AND FRONTIER
  input  logic                          g_valid,
  output logic                          g_ready,
  input  logic [LANES-1:0]              g_lane_valid,
  input  logic [LANES-1:0][WADDR_W-1:0] g_waddr,
  input  logic [LANES-1:0][5:0]         g_slot,
  input  logic [LANES-1:0][2:0]         g_word,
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

  localparam int ENTRIES = 32;

  // INPUT REGISTERS
  logic                          go;
  logic                          head_valid;
  logic [LANES-1:0]              head_lane_valid;
  logic [LANES-1:0][LADDR_W-1:0] head_burst;
  logic [LANES-1:0][2:0]         head_burst_word;
  logic [LANES-1:0][2:0]         head_line_word;
  logic [LANES-1:0][5:0]         head_slot;
  logic [LANES-1:0][1:0]         head_bank;
  logic [LANES-1:0][LANES-1:0]   head_same;
  logic [LANES-1:0][LANES-1:0]   head_pair;
  logic [LANES-1:0][LANES-1:0]   head_group;
  logic [LANES-1:0]              head_group_used;

  coalescer_input #(.LANES(LANES)) u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_lane_valid    (g_lane_valid),
    .g_waddr         (g_waddr),
    .g_slot          (g_slot),
    .g_word          (g_word),
    .pop             (go),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_burst      (head_burst),
    .head_burst_word (head_burst_word),
    .head_line_word  (head_line_word),
    .head_slot       (head_slot),
    .head_bank       (head_bank),
    .head_same       (head_same),
    .head_pair       (head_pair),
    .head_group      (head_group),
    .head_group_used (head_group_used)
  );

  // TABLE SIGNALS
  logic [ENTRIES-1:0][LANES-1:0]   entry_match;
  logic [ENTRIES-1:0][LANES-1:0]   entry_fit;
  logic [ENTRIES-1:0][LANES-1:0]   entry_bank_taken;
  logic [ENTRIES-1:0][LANES-1:0]   entry_place;
  logic [ENTRIES-1:0]              entry_allocate;
  logic [ENTRIES-1:0]              entry_close;
  logic [ENTRIES-1:0]              entry_reserve;
  logic [ENTRIES-1:0][LADDR_W-1:0] entry_reserve_burst;
  logic [ENTRIES-1:0]              entry_reserve_row_hit;
  logic [ENTRIES-1:0][7:0]         entry_element_valid;
  logic [ENTRIES-1:0][7:0][11:0]   entry_element;
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_offered;
  logic [ENTRIES-1:0]              entry_candidate;
  logic [ENTRIES-1:0]              entry_row_hit;
  logic [ENTRIES-1:0]              entry_row_hit_granted;
  logic [ENTRIES-1:0][LADDR_W-1:0] entry_burst;
  logic [ENTRIES-1:0]              entry_retire;
  logic [ENTRIES-1:0]              entry_present;

  // FREE ENTRIES
  // The first LANES free entries are found one cycle ahead, leaving out the ones offered to the bundle now,
  // so each burst of the head bundle has its own free entry from a register.
  logic [LANES-1:0][ENTRIES-1:0] free_pick;
  logic [LANES-1:0]              free_pick_valid;
  logic [ENTRIES-1:0]            pool;
  logic [ENTRIES:0][LANES:0]     pool_before;  // [e][k]: at least k pool entries below e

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick_valid <= '0;
    end else begin
      free_pick_valid <= pool_before[ENTRIES][LANES:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        free_pick[r][e] <= pool[e] & pool_before[e][r] & ~pool_before[e][r+1];
      end
    end
  end

  // PRESENTED REQUEST
  logic                      granted;
  logic                      present_entry;
  logic [2:0]                present_aux;
  logic [ENTRIES-1:0]        present_onehot;
  logic [3:0]                rank_avail;
  burst_t                    request_line;
  logic [7:0]                request_bank;

  assign granted = mc_req_valid & mc_req_grant;
  assign request_bank = {mc_req_rank, mc_req_subch, mc_req_bank};

  // RECENT BANKS
  logic                          evict;
  logic [7:0]                    evict_bank;
  logic [LANES-1:0][7:0]         lane_bank_id;
  logic [LANES-1:0][15:0]        lane_row;
  logic [LANES-1:0]              lane_lookup_hit;
  logic [LANES-1:0]              lane_row_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank_id[l] = {head_burst[l][30:29], head_burst[l][0], head_burst[l][5:1]};
      lane_row[l] = head_burst[l][28:13];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (!granted) begin
        lane_row_hit[l] = lane_lookup_hit[l];
      end else if (lane_bank_id[l] == request_bank) begin
        lane_row_hit[l] = lane_row[l] == mc_req_row;
      end else begin
        lane_row_hit[l] = lane_lookup_hit[l] & ~(evict & (lane_bank_id[l] == evict_bank));
      end
    end
  end

  coalescer_recent #(.LANES(LANES)) u_recent (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .update      (granted),
    .update_bank (request_bank),
    .update_row  (mc_req_row),
    .evict       (evict),
    .evict_bank  (evict_bank),
    .lookup_bank (lane_bank_id),
    .lookup_row  (lane_row),
    .lookup_hit  (lane_lookup_hit)
  );

  // MERGE
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_fit;
  logic [LANES-1:0] lane_bank_taken;
  logic [LANES-1:0] lane_rejected;
  logic [LANES-1:0] group_rejected;
  logic [LANES-1:0] admit;
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] second;
  logic [LANES-1:0][ENTRIES-1:0] fresh_entry;
  logic [LANES-1:0][ENTRIES-1:0] fit_entry;
  logic [LANES-1:0]              head_pair_any;

  assign go = head_valid & ~|(head_group_used & ~free_pick_valid);

  always_comb begin
    lane_hit = '0;
    lane_fit = '0;
    lane_bank_taken = '0;
    for (int l = 0; l < LANES; l++) begin
      head_pair_any[l] = |head_pair[l];
      for (int e = 0; e < ENTRIES; e++) begin
        fit_entry[l][e] = entry_fit[e][l];
        lane_hit[l] |= entry_match[e][l];
        lane_fit[l] |= entry_fit[e][l];
        lane_bank_taken[l] |= entry_match[e][l] & entry_bank_taken[e][l];
      end
    end

    // Once a lane of a burst is turned away, the later lanes of that burst follow it into a new entry and the
    // old entry closes, so a burst never has two open entries.
    lane_rejected = lane_hit & ~lane_fit;
    for (int l = 0; l < LANES; l++) begin
      group_rejected[l] = lane_rejected[l] | |(head_same[l] & lane_rejected);
    end
    admit = lane_fit & ~group_rejected;
    fresh = head_lane_valid & ~admit;

    for (int l = 0; l < LANES; l++) begin
      second[l] = admit[l] ? |head_pair[l] | lane_bank_taken[l] : |(head_pair[l] & fresh);
      fresh_entry[l] = '0;
      for (int r = 0; r < LANES; r++) begin
        fresh_entry[l] |= head_group[l][r] ? free_pick[r] : '0;
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocate[e] = 1'b0;
      entry_close[e] = 1'b0;
      entry_reserve[e] = 1'b0;
      entry_reserve_burst[e] = '0;
      entry_reserve_row_hit[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        entry_place[e][l] = go & ((entry_fit[e][l] & ~group_rejected[l]) | (fresh[l] & fresh_entry[l][e]));
        entry_allocate[e] |= go & fresh[l] & fresh_entry[l][e];
        entry_close[e] |= go & entry_match[e][l] & lane_rejected[l];
        entry_reserve[e] |= go & head_lane_valid[l] & fresh_entry[l][e];
        entry_reserve_burst[e] |= head_lane_valid[l] & fresh_entry[l][e] ? head_burst[l] : '0;
        entry_reserve_row_hit[e] |= head_lane_valid[l] & fresh_entry[l][e] & lane_row_hit[l];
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
  logic [LANES-1:0][4:0]        lane_entry;
  logic [3:0][1:0][4:0]         port_entry;
  logic [3:0][1:0]              port_second;
  logic [3:0][1:0][11:0]        port_element;
  logic                         gclk_write;

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index |= onehot[e] ? 5'(e) : 5'd0;
    end
    return index;
  endfunction

  always_comb begin
    port_lane = '0;
    for (int b = 0; b < 4; b++) begin
      logic [LANES-1:0] in_bank;
      for (int l = 0; l < LANES; l++) begin
        in_bank[l] = head_lane_valid[l] & (head_bank[l] == 2'(b));
      end
      port_lane[b][0] = in_bank & ~(in_bank - 1'b1);
      port_lane[b][1] = in_bank & ~port_lane[b][0];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = admit[l] ? encode(fit_entry[l]) : encode(fresh_entry[l]);
    end

    port_entry = '0;
    port_second = '0;
    port_element = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          port_entry[b][k] |= port_lane[b][k][l] ? lane_entry[l] : 5'd0;
          port_second[b][k] |= port_lane[b][k][l] & second[l];
          port_element[b][k] |= port_lane[b][k][l] ? {head_slot[l], head_line_word[l], head_burst_word[l]} : 12'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          write_valid[b][k] <= go & |port_lane[b][k];
        end
      end
    end
  end

  gse_clock_gate u_cg_write (.clk(clk), .rst_n(rst_n), .enable(go), .test_enable(test_mode), .gclk(gclk_write));

  always_ff @(posedge gclk_write) begin
    write_entry <= port_entry;
    write_second <= port_second;
    write_element <= port_element;
  end

  // TABLE
  logic                 hold_release;
  logic [LADDR_W-1:0]   frontier;

  // The oldest element not yet in the table bounds what the generator can still send.
  always_comb begin
    if (head_valid) begin
      frontier = head_burst[0];
    end else if (g_valid) begin
      frontier = g_waddr[0][WADDR_W-1:3];
    end else begin
      frontier = hold_line;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    coalescer_entry #(.LANES(LANES)) u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .index           (5'(e)),
      .lane_valid      (head_lane_valid),
      .lane_burst      (head_burst),
      .lane_bank       (head_bank),
      .lane_pair       (head_pair_any),
      .match           (entry_match[e]),
      .fit             (entry_fit[e]),
      .bank_taken      (entry_bank_taken[e]),
      .place           (entry_place[e]),
      .lane_second     (second),
      .allocate        (entry_allocate[e]),
      .close           (entry_close[e]),
      .reserve         (entry_reserve[e]),
      .reserve_burst   (entry_reserve_burst[e]),
      .reserve_row_hit (entry_reserve_row_hit[e]),
      .hold_valid      (hold_valid),
      .write_valid     (write_valid),
      .write_entry     (write_entry),
      .write_second    (write_second),
      .write_element   (write_element),
      .element_valid   (entry_element_valid[e]),
      .element         (entry_element[e]),
      .hold_down       (hold_down),
      .frontier        (frontier),
      .hold_release    (hold_release),
      .rank_avail      (rank_avail),
      .granted         (granted),
      .retire          (entry_retire[e]),
      .present         (entry_present[e]),
      .grant_bank      (request_bank),
      .grant_row       (mc_req_row),
      .evict           (evict),
      .evict_bank      (evict_bank),
      .valid           (entry_valid[e]),
      .offered         (entry_offered[e]),
      .candidate       (entry_candidate[e]),
      .row_hit         (entry_row_hit[e]),
      .row_hit_granted (entry_row_hit_granted[e]),
      .burst           (entry_burst[e])
    );
  end

  assign entry_retire = granted ? present_onehot : '0;

  // Hold is lifted for every entry while the head bundle waits for free entries and none is offered,
  // because otherwise a table full of held entries would stop the generator that has to move the frontier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_release <= 1'b0;
    end else begin
      hold_release <= head_valid & ~go & ~|entry_offered;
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

  // RANK SELECTOR
  // Both next requests are formed from state, one for a grant of the presented request and one without,
  // and the late grant only chooses between them. Both rank row hits as they stand at the start of the cycle.
  // The row-hit update for a grant is written in the same cycle and counts from the next pick on, which keeps
  // the bank and row compare off the pick.
  logic [ENTRIES-1:0] candidate_kept;
  logic [ENTRIES-1:0] candidate_taken;
  logic [ENTRIES-1:0] pick_kept;
  logic [ENTRIES-1:0] pick_taken;
  logic [2:0]         aux_kept;
  logic [2:0]         aux_taken;
  logic [2:0]         aux_first_kept;
  logic [2:0]         aux_first_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_avail <= '0;
    end else begin
      rank_avail <= mc_rank_avail;
    end
  end

  assign candidate_kept = tag_first_valid ? entry_candidate : '0;
  assign candidate_taken = (present_entry ? tag_second_valid : tag_first_valid) ? entry_candidate & ~present_onehot : '0;

  coalescer_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .youngest        (entry_reserve),
    .candidate_kept  (candidate_kept),
    .candidate_taken (candidate_taken),
    .row_hit         (entry_row_hit),
    .pick_kept       (pick_kept),
    .pick_taken      (pick_taken)
  );

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      aux_kept[s] = aux_valid[s] & rank_avail[aux_line[s][30:29]];
    end
    aux_taken = aux_kept & ~present_aux;
    aux_first_kept = aux_kept & {~|aux_kept[1:0], ~aux_kept[0], 1'b1};
    aux_first_taken = aux_taken & {~|aux_taken[1:0], ~aux_taken[0], 1'b1};
  end

  logic [LADDR_W-1:0] line_kept;
  logic [LADDR_W-1:0] line_taken;
  logic [7:0]         tag_kept;
  logic [7:0]         tag_taken;

  always_comb begin
    line_kept = '0;
    line_taken = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_kept |= pick_kept[e] ? entry_burst[e] : '0;
      line_taken |= pick_taken[e] ? entry_burst[e] : '0;
    end
    tag_kept = {1'b0, tag_first};
    tag_taken = {1'b0, present_entry ? tag_second : tag_first};
    for (int s = 0; s < 3; s++) begin
      if (aux_first_kept[s]) begin
        line_kept = aux_line[s];
        tag_kept = aux_tag[s];
      end
      if (aux_first_taken[s]) begin
        line_taken = aux_line[s];
        tag_taken = aux_tag[s];
      end
    end
  end

  assign entry_present = granted ? (|aux_taken ? '0 : pick_taken) : (|aux_kept ? '0 : pick_kept);

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mc_req_valid <= 1'b0;
    end else if (granted) begin
      mc_req_valid <= |aux_taken | |pick_taken;
    end else begin
      mc_req_valid <= |aux_kept | |pick_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_entry <= 1'b0;
      present_aux <= '0;
      present_onehot <= '0;
    end else begin
      present_entry <= |entry_present;
      present_aux <= granted ? aux_first_taken : aux_first_kept;
      present_onehot <= entry_present;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= granted ? line_taken : line_kept;
    mc_req_tag <= granted ? tag_taken : tag_kept;
    mc_req_write <= granted ? aux_first_taken[0] : aux_first_kept[0];
  end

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
  for (genvar l = 0; l < LANES; l++) begin : g_check
    logic [ENTRIES-1:0] match_column;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_column
      assign match_column[e] = entry_match[e][l];
    end

    assert property (@(posedge clk) disable iff (!rst_n) (match_column & (match_column - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !head_valid || (head_pair[l] & (head_pair[l] - 1'b1)) == '0);
  end

  assert property (@(posedge clk) disable iff (!rst_n) ~|(entry_allocate & entry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(granted & present_entry) || tag_first_valid);

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |entry_valid | tags_in_use | head_valid | mc_req_valid | md_write;
    end
  end

endmodule
