// Write-combine buffer that merges scatter elements into 64-byte lines for the write path.
module wcb #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                   test_mode,

  // SCATTER ELEMENTS
  input  logic                   s_valid,
  output logic                   s_ready,
  input  logic [LANES-1:0]       s_lane_valid,
  input  logic [LANES-1:0][33:0] s_waddr,
  input  logic [7:0][63:0]       s_data,          // lane l in word l, or burst word b in word b
  input  logic                   s_burst,
  input  logic [3:0]             s_count,
  input  logic                   s_last,
  input  logic                   s_error,

  // MERGE READS (AUXILIARY SOURCE 1)
  output logic                   aux_valid,
  output logic [30:0]            aux_line,
  output logic [7:0]             aux_tag,
  input  logic                   aux_grant,

  input  logic                   rmw_valid,
  input  logic [5:0]             rmw_line,
  input  logic [511:0]           rmw_data,
  input  logic [7:0]             rmw_err,

  // LINES TO THE WRITE PATH
  output logic                   wl_valid,
  output logic                   wl_end,          // end of descriptor, no data
  output logic                   wl_error,
  output logic [30:0]            wl_line,
  output logic [5:0]             wl_slot,
  output logic                   wl_release,      // free wl_slot when the write is granted
  output logic [511:0]           wl_data,
  output logic [7:0]             wl_poison,
  input  logic                   wl_credit,
  input  logic                   slot_free,
  input  logic [5:0]             slot_free_id,
  output logic [30:0]            victim_line,
  input  logic                   victim_pending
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

  localparam int LINES = 64;
  localparam int CREDITS = 4;          // staging lines of the write path
  localparam int EVICT_LEVEL = 56;     // partial lines that start an eviction

  // LOWEST SET BIT
  function automatic logic [LINES-1:0] lowest_set(input logic [LINES-1:0] vector);
    logic [LINES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LINES; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [LINES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < LINES; i++) begin
      index |= onehot[i] ? 6'(i) : 6'd0;
    end
    return index;
  endfunction

  // INPUT BUFFER
  typedef struct packed {
    logic                   last;
    logic                   error;
    logic                   burst;
    logic [7:0]             mask;      // burst words of a burst bundle
    logic [LANES-1:0][33:0] waddr;
    logic [7:0][63:0]       data;
  } bundle_t;

  bundle_t          incoming;
  bundle_t          head;
  bundle_t          skid;
  logic [LANES-1:0] skid_lane_valid;
  logic             head_valid;
  logic             skid_valid;
  logic             head_pop;
  logic             accept;
  logic             head_load;
  logic             head_valid_next;
  logic             skid_valid_next;
  logic [LANES-1:0] remaining;        // lanes of the head bundle not yet merged
  logic             consume;
  logic [LANES-1:0] consumed;
  logic             gclk_head;
  logic             gclk_skid;

  logic [LANES-1:0]            head_match;    // lane on the merge line
  logic [LANES-1:0][LANES-1:0] head_same;     // [i][l], lanes i < l on one line
  logic [LANES-1:0]            next_match;
  logic [LANES-1:0][30:0]      next_line;     // lines of the bundle that enters the head

  // A burst bundle is one line: lane 0 holds its first element, and its words come with a mask.
  logic [7:0] incoming_mask;

  assign incoming_mask = s_burst ? 8'((9'd1 << s_count) - 9'd1) << s_waddr[0][2:0] : 8'd0;
  assign incoming = '{last: s_last, error: s_error, burst: s_burst, mask: incoming_mask, waddr: s_waddr, data: s_data};
  assign accept = s_valid & s_ready;
  assign head_load = skid_valid ? head_pop : accept & (!head_valid | head_pop);
  assign head_valid_next = skid_valid | (head_valid & !head_pop) | accept;
  assign skid_valid_next = skid_valid ? !head_pop | accept : accept & head_valid & !head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
      remaining <= '0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      s_ready <= !(head_valid_next & skid_valid_next);
      if (head_load) begin
        remaining <= skid_valid ? skid_lane_valid : s_lane_valid;
      end else if (consume) begin
        remaining <= remaining & ~consumed;
      end
    end
  end

  gse_clock_gate u_cg_head (.clk(clk), .rst_n(gate_rst_n), .enable(head_load), .test_enable(test_mode), .gclk(gclk_head));

  always_ff @(posedge gclk_head) begin
    head <= skid_valid ? skid : incoming;
    for (int l = 1; l < LANES; l++) begin
      for (int i = 0; i < l; i++) begin
        head_same[i][l] <= next_line[i] == next_line[l];
      end
    end
  end

  // The skid is empty whenever s_ready is high, so it takes every bundle offered then, and skid_valid alone
  // records whether it holds one.
  gse_clock_gate u_cg_skid (
    .clk(clk), .rst_n(gate_rst_n), .enable(s_valid & ~skid_valid), .test_enable(test_mode), .gclk(gclk_skid)
  );

  always_ff @(posedge gclk_skid) begin
    skid <= incoming;
    skid_lane_valid <= s_lane_valid;
  end

  // ENTRY STATE
  logic [LINES-1:0]       entry_valid;
  logic [LINES-1:0]       entry_locked;     // merge read issued, free again when its write is granted
  logic [LINES-1:0][7:0]  entry_we;
  logic [30:0]            entry_line [LINES];
  logic [6:0]             partial_count;    // valid entries that are not locked

  // MERGE REGISTER
  logic                   merge_valid;
  logic [30:0]            merge_line;
  logic [7:0]             merge_we;
  logic [7:0][63:0]       merge_data;

  logic [LANES-1:0][30:0] lane_line;
  logic [LANES-1:0][2:0]  lane_word;
  logic [LANES-1:0][7:0]  lane_we;
  logic [LANES-1:0]       active;
  logic [LANES-1:0]       in_merge;
  logic [LANES-1:0]       other;
  logic [LANES-1:0]       first_other;
  logic [LANES-1:0]       in_new;
  logic [30:0]            new_line;
  logic [7:0]             merge_add_we;
  logic [7:0]             new_we;
  logic [7:0]             merged_we;
  logic                   flush_now;
  logic                   retire_need;
  logic                   stall;
  logic                   retire;
  logic                   restart;
  logic [7:0]             merge_word_load;
  logic [7:0][63:0]       new_data;
  logic [7:0][63:0]       retire_data_next;
  logic [LINES-1:0]       cam_hit;
  logic                   merge_line_load;
  logic                   gclk_merge_line;
  logic [7:0]             gclk_merge_word;
  logic                   retire_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_line[l] = head.waddr[l][33:3];
      lane_word[l] = head.waddr[l][2:0];
      lane_we[l] = (head.burst && l == 0) ? head.mask : 8'(1) << lane_word[l];
    end
    active = remaining & {LANES{head_valid}};

    // Lanes of the merge line and of the next line
    for (int l = 0; l < LANES; l++) begin
      in_merge[l] = active[l] & merge_valid & head_match[l];
    end
    other = active & ~in_merge;
    first_other = '0;
    for (int l = 0; l < LANES; l++) begin
      first_other[l] = other[l];
      for (int i = 0; i < l; i++) begin
        first_other[l] &= !other[i];
      end
    end
    new_line = '0;
    for (int l = 0; l < LANES; l++) begin
      new_line |= first_other[l] ? lane_line[l] : 31'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      in_new[l] = first_other[l];
      for (int i = 0; i < l; i++) begin
        in_new[l] |= first_other[i] & head_same[i][l];
      end
      in_new[l] &= other[l];
    end

    // Word enables
    merge_add_we = '0;
    new_we = '0;
    for (int l = 0; l < LANES; l++) begin
      merge_add_we |= in_merge[l] ? lane_we[l] : 8'd0;
      new_we |= in_new[l] ? lane_we[l] : 8'd0;
    end
    merged_we = merge_we | merge_add_we;

    // Retire the merge line when another line needs the register, when it is full, or at the end.
    flush_now = head_valid & head.last & ((active & ~in_merge & ~in_new) == '0);
    retire_need = merge_valid & ((|other) | (&merged_we) | flush_now);
    stall = retire_need & retire_valid;
    retire = retire_need & !retire_valid;
    restart = !merge_valid | retire;
    consume = head_valid & !stall;
    consumed = in_merge | in_new;
    merge_line_load = restart & (|in_new);

    // Later lanes win. The merge register takes the new line on a restart and the merged words otherwise.
    for (int w = 0; w < 8; w++) begin
      new_data[w] = head.data[0];
      retire_data_next[w] = merge_data[w];
      for (int l = 0; l < LANES; l++) begin
        if (!head.burst && in_new[l] && lane_word[l] == 3'(w)) begin
          new_data[w] = head.data[l];
        end
        if (!head.burst && in_merge[l] && lane_word[l] == 3'(w)) begin
          retire_data_next[w] = head.data[l];
        end
      end
      if (head.burst && head.mask[w]) begin
        new_data[w] = head.data[w];
        if (in_merge[0]) begin
          retire_data_next[w] = head.data[w];
        end
      end
    end
    merge_word_load = stall ? 8'd0 : restart ? new_we : merge_add_we;

    for (int e = 0; e < LINES; e++) begin
      cam_hit[e] = entry_valid[e] & (entry_line[e] == merge_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_we <= '0;
    end else if (!stall) begin
      if (restart) begin
        merge_valid <= |in_new;
        merge_we <= new_we;
      end else begin
        merge_we <= merged_we;
      end
    end
  end

  gse_clock_gate u_cg_merge_line (
    .clk(clk), .rst_n(gate_rst_n), .enable(merge_line_load), .test_enable(test_mode), .gclk(gclk_merge_line)
  );

  always_ff @(posedge gclk_merge_line) begin
    merge_line <= new_line;
  end

  // LINE MATCHES
  // A bundle's lines are compared with the merge line and with each other as it enters the head register, so the
  // merge decisions and the gate enables above start from flops. The merge line of the next cycle is new_line
  // after a restart and merge_line otherwise. Lanes that stay in the head across a restart are never on the new
  // line, because every lane on it is merged.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_line[l] = skid_valid ? skid.waddr[l][33:3] : s_waddr[l][33:3];
    end
    for (int l = 0; l < LANES; l++) begin
      if (merge_line_load) begin
        next_match[l] = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          next_match[l] |= first_other[i] & (next_line[l] == lane_line[i]);
        end
      end else begin
        next_match[l] = next_line[l] == merge_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_match <= '0;
    end else if (head_load) begin
      head_match <= next_match;
    end else if (merge_line_load) begin
      head_match <= '0;
    end
  end

  // MERGE WORD GATES
  // A merge word loads only while the head holds a bundle, so each word's gate opens on its own copy of
  // head_valid, registered beside the gate, and the word's exact load choice selects a hold multiplexer on its data.
  // The load choice starts at the head bundle's mask and lanes and crosses the merge logic, which is too late for a
  // gate's enable, whose clock comes before its registers' (plan, clock-gate enables). Each copy follows
  // head_valid's next state through its own value, which keeps synthesis from merging the copies.
  logic [7:0] merge_gate_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_gate_open <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        merge_gate_open[w] <= skid_valid | (merge_gate_open[w] & !head_pop) | accept;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) merge_gate_open == {8{head_valid}});

  for (genvar w = 0; w < 8; w++) begin : g_merge_word
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(merge_gate_open[w]), .test_enable(test_mode), .gclk(gclk_merge_word[w])
    );

    logic [63:0] word;

    always_ff @(posedge gclk_merge_word[w]) begin
      if (merge_word_load[w]) begin
        word <= restart ? new_data[w] : retire_data_next[w];
      end
    end

    assign merge_data[w] = word;
  end

  // MERGE READ INPUT
  // Merge-read data crosses the die from the read path, so it takes a register stage here before it claims the
  // macro port. rmw_pending counts the read until the merged line leaves, which covers the added cycle.
  logic         rmw_in_valid;
  logic [5:0]   rmw_in_line;
  logic [7:0]   rmw_in_err;
  logic [511:0] rmw_in_data;
  logic         gclk_rmw_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_in_valid <= 1'b0;
    end else begin
      rmw_in_valid <= rmw_valid;
    end
  end

  gse_clock_gate u_cg_rmw_in (
    .clk(clk), .rst_n(gate_rst_n), .enable(rmw_valid), .test_enable(test_mode), .gclk(gclk_rmw_in)
  );

  always_ff @(posedge gclk_rmw_in) begin
    rmw_in_line <= rmw_line;
    rmw_in_err <= rmw_err;
    rmw_in_data <= rmw_data;
  end

  // RETIRE REGISTER
  logic [30:0]      retire_line;
  logic [7:0]       retire_we;
  logic [7:0][63:0] retire_data;
  logic [LINES-1:0] retire_hit;       // entry of the same line, cleared when it is released
  logic             retire_reading;   // stored words arrive on rdata
  logic             hit_any;          // that entry is still valid
  logic             hit_locked;
  logic [7:0]       hit_we;
  logic [5:0]       hit_index;
  logic [LINES-1:0] lock_onehot;
  logic [LINES-1:0] release_onehot;
  logic             retire_full;
  logic             port_free;
  logic             send_ready;
  logic             act_send;
  logic             act_read;
  logic             act_write;
  logic             act_alloc;
  logic             retire_done;
  logic [7:0]       retire_word_load;
  logic [511:0]     rdata;
  logic             gclk_retire_line;
  logic [7:0]       gclk_retire_word;

  logic             free_valid;
  logic [5:0]       free_index;
  logic [2:0]       credit;
  logic             rmw_pipe_valid;
  logic             marker_send;

  always_comb begin
    retire_full = &retire_we;

    // Merge-read data takes the macro port in its arrival cycle and the line output in the next.
    port_free = !rmw_in_valid;
    send_ready = !rmw_pipe_valid & (credit != '0);
    act_send = retire_valid & !retire_reading & !hit_locked & retire_full & send_ready;
    act_read = retire_valid & !retire_reading & !hit_locked & !retire_full & hit_any & ((hit_we & ~retire_we) != '0)
             & port_free;
    act_write = retire_valid & !retire_reading & !hit_locked & !retire_full & hit_any & ((hit_we & ~retire_we) == '0)
              & port_free;
    act_alloc = retire_valid & !retire_reading & !retire_full & !hit_any & free_valid & port_free;
    retire_done = act_send | act_write | act_alloc;

    for (int w = 0; w < 8; w++) begin
      retire_word_load[w] = retire | (retire_reading & !retire_we[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retire_reading <= 1'b0;
      retire_we <= '0;
    end else begin
      retire_valid <= retire | (retire_valid & !retire_done);
      retire_reading <= act_read;
      if (retire) begin
        retire_we <= merged_we;
      end else if (retire_reading) begin
        retire_we <= retire_we | hit_we;
      end
    end
  end

  gse_clock_gate u_cg_retire_line (
    .clk(clk), .rst_n(gate_rst_n), .enable(retire), .test_enable(test_mode), .gclk(gclk_retire_line)
  );

  // Only the compare result is registered as the line retires, one bit per entry beside its comparator. The hit
  // entry's word enables, index and lock are read through that vector in the action cycles. While the line waits,
  // no entry can be allocated, only its own actions change the entry's word enables, no eviction can lock the
  // entry, and a lock ends only by a release, which also clears the entry and its bit here.
  always_ff @(posedge gclk_retire_line) begin
    retire_line <= merge_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_hit <= '0;
    end else if (retire) begin
      retire_hit <= cam_hit & ~release_onehot;
    end else begin
      retire_hit <= retire_hit & ~release_onehot;
    end
  end

  always_comb begin
    hit_we = '0;
    for (int e = 0; e < LINES; e++) begin
      hit_we |= retire_hit[e] ? entry_we[e] : 8'd0;
    end
    hit_any = |retire_hit;
    hit_locked = |(retire_hit & entry_locked);
    hit_index = encode(retire_hit);
  end

  for (genvar w = 0; w < 8; w++) begin : g_retire_word
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(retire_word_load[w]), .test_enable(test_mode), .gclk(gclk_retire_word[w])
    );

    logic [63:0] word;

    always_ff @(posedge gclk_retire_word[w]) begin
      word <= retire_reading ? rdata[64*w +: 64] : retire_data_next[w];
    end

    assign retire_data[w] = word;
  end

  // DATA MACROS
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] rdata_lo;
  logic [255:0] rdata_hi;

  assign ram_ce = rmw_in_valid | act_read | act_write | act_alloc;
  assign ram_we = act_write | act_alloc;
  assign ram_addr = rmw_in_valid ? rmw_in_line : act_alloc ? free_index : hit_index;
  assign rdata = {rdata_hi, rdata_lo};

  gse_sram_64x256 u_data_lo (
    .clk(clk), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(retire_data[3:0]), .rdata(rdata_lo)
  );

  gse_sram_64x256 u_data_hi (
    .clk(clk), .ce(ram_ce), .we(ram_we), .addr(ram_addr), .wdata(retire_data[7:4]), .rdata(rdata_hi)
  );

  // FREE ENTRY
  // The pick skips the entry picked last cycle, so it is still free when used even if that one was taken.
  logic [LINES-1:0] free_pick;
  logic [LINES-1:0] free_onehot;

  always_comb begin
    free_pick = lowest_set(~entry_valid & ~free_onehot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
      free_onehot <= '0;
    end else begin
      free_valid <= |free_pick;
      free_index <= encode(free_pick);
      free_onehot <= free_pick;
    end
  end

  // EVICTION
  // The victim is chosen over two cycles, the pick and then its line, because the search and the line multiplexer
  // span the whole buffer. A victim whose line is reallocated between the two is dropped.
  logic [LINES-1:0] alloc_onehot;
  logic             victim_valid;
  logic [5:0]       victim_index;
  logic [5:0]       victim_pointer;   // round-robin start of the victim search
  logic [LINES-1:0] eligible;
  logic [LINES-1:0] victim_upper;
  logic [LINES-1:0] victim_pick;
  logic [LINES-1:0] victim_pick_q;
  logic [30:0]      victim_pick_line;
  logic             flushing;
  logic             evict_want;
  logic             victim_ok;
  logic             credit_spare;
  logic             evict_start;
  logic             ev_valid;
  logic [5:0]       ev_slot;
  logic             gclk_ev_line;

  always_comb begin
    eligible = entry_valid & ~entry_locked;
    victim_upper = eligible & ({LINES{1'b1}} << victim_pointer);
    victim_pick = (|victim_upper) ? lowest_set(victim_upper) : lowest_set(eligible);
    victim_pick_line = '0;
    for (int e = 0; e < LINES; e++) begin
      victim_pick_line |= victim_pick_q[e] ? entry_line[e] : 31'd0;
    end

    flushing = head_valid & head.last & (remaining == '0);
    evict_want = (flushing & !merge_valid & !retire_valid) | (partial_count >= 7'(EVICT_LEVEL));
    victim_ok = victim_valid & entry_valid[victim_index] & !entry_locked[victim_index]
              & !(retire_valid & retire_hit[victim_index]);
    credit_spare = credit > 3'(act_send | marker_send);
    evict_start = evict_want & victim_ok & (!ev_valid | aux_grant) & credit_spare & !victim_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pick_q <= '0;
      victim_valid <= 1'b0;
      victim_index <= '0;
      victim_pointer <= '0;
      ev_valid <= 1'b0;
      ev_slot <= '0;
    end else begin
      victim_pick_q <= victim_pick;
      victim_valid <= |(victim_pick_q & ~alloc_onehot);
      victim_index <= encode(victim_pick_q);
      if (evict_start) begin
        victim_pointer <= victim_index + 6'd1;
        ev_valid <= 1'b1;
        ev_slot <= victim_index;
      end else if (aux_grant) begin
        ev_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    victim_line <= victim_pick_line;
  end

  gse_clock_gate u_cg_ev_line (
    .clk(clk), .rst_n(gate_rst_n), .enable(evict_start), .test_enable(test_mode), .gclk(gclk_ev_line)
  );

  always_ff @(posedge gclk_ev_line) begin
    aux_line <= victim_line;
  end

  // The granted read is withdrawn in its pulse cycle, so the selector never sees it twice.
  assign aux_valid = ev_valid & ~aux_grant;
  assign aux_tag = {gse_pkg::TAG_MERGE, ev_slot};

  // MERGE READ DATA
  logic [5:0]       rmw_pipe_slot;
  logic [7:0]       rmw_pipe_we;
  logic [7:0]       rmw_pipe_err;
  logic [30:0]      rmw_pipe_line;
  logic [511:0]     rmw_pipe_data;
  logic [2:0]       rmw_pending;      // merge reads started and not yet sent on
  logic             gclk_rmw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_pipe_valid <= 1'b0;
    end else begin
      rmw_pipe_valid <= rmw_in_valid;
    end
  end

  gse_clock_gate u_cg_rmw (.clk(clk), .rst_n(gate_rst_n), .enable(rmw_in_valid), .test_enable(test_mode), .gclk(gclk_rmw));

  always_ff @(posedge gclk_rmw) begin
    rmw_pipe_slot <= rmw_in_line;
    rmw_pipe_we <= entry_we[rmw_in_line];
    rmw_pipe_err <= rmw_in_err;
    rmw_pipe_line <= entry_line[rmw_in_line];
    rmw_pipe_data <= rmw_in_data;
  end

  // LINE OUTPUT
  logic flush_done;

  always_comb begin
    flush_done = flushing & !merge_valid & !retire_valid & (partial_count == '0) & (rmw_pending == '0)
               & !rmw_pipe_valid & (credit != '0);
    marker_send = flush_done;
    head_pop = head_valid & ((!head.last & consume & ((remaining & ~consumed) == '0)) | marker_send);

    wl_valid = rmw_pipe_valid | act_send | marker_send;
    wl_end = marker_send;
    wl_error = (rmw_pipe_valid & (|rmw_pipe_err)) | (marker_send & head.error);
    wl_line = rmw_pipe_valid ? rmw_pipe_line : retire_line;
    wl_slot = rmw_pipe_valid ? rmw_pipe_slot : 6'd0;
    wl_release = rmw_pipe_valid;
    for (int w = 0; w < 8; w++) begin
      wl_data[64*w +: 64] = !rmw_pipe_valid ? retire_data[w]
                          : rmw_pipe_we[w] ? rdata[64*w +: 64] : rmw_pipe_data[64*w +: 64];
      wl_poison[w] = rmw_pipe_valid & !rmw_pipe_we[w] & rmw_pipe_err[w];
    end
  end

  // ENTRY UPDATE
  logic [LINES-1:0] write_onehot;
  logic [LINES-1:0] drop_onehot;
  logic [LINES-1:0] gclk_entry_line;

  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      alloc_onehot[e] = act_alloc & free_onehot[e];
      write_onehot[e] = act_write & retire_hit[e];
      drop_onehot[e] = act_send & hit_any & retire_hit[e];
      lock_onehot[e] = evict_start & (victim_index == 6'(e));
      release_onehot[e] = slot_free & (slot_free_id == 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_locked <= '0;
      partial_count <= '0;
      credit <= 3'(CREDITS);
      rmw_pending <= '0;
    end else begin
      entry_valid <= (entry_valid | alloc_onehot) & ~drop_onehot & ~release_onehot;
      entry_locked <= (entry_locked | lock_onehot) & ~release_onehot;
      partial_count <= partial_count + 7'(act_alloc) - 7'(act_send & hit_any) - 7'(evict_start);
      credit <= credit + 3'(wl_credit) - 3'(act_send | marker_send) - 3'(evict_start);
      rmw_pending <= rmw_pending + 3'(evict_start) - 3'(rmw_pipe_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES; e++) begin
      if (alloc_onehot[e] | write_onehot[e]) begin
        entry_we[e] <= retire_we;
      end
    end
  end

  // The free entry that the next allocation would take loads retire_line in every cycle, so its gate enable is
  // the registered pick and not the allocation decision. The line of an entry that is not valid is never used.
  for (genvar e = 0; e < LINES; e++) begin : g_entry_line
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(free_onehot[e]), .test_enable(test_mode), .gclk(gclk_entry_line[e])
    );

    logic [30:0] line;

    always_ff @(posedge gclk_entry_line[e]) begin
      line <= retire_line;
    end

    assign entry_line[e] = line;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rmw_in_valid || (entry_valid[rmw_in_line] && entry_locked[rmw_in_line]));
      assert (!slot_free || (entry_valid[slot_free_id] && entry_locked[slot_free_id]));
      assert (credit <= 3'(CREDITS));
      assert (!(retire_valid && hit_any && (retire_hit & (retire_hit - 1'b1)) != '0));
      assert (!retire_valid || hit_any == |(retire_hit & entry_valid));
      assert (!retire_valid || hit_locked == |(retire_hit & entry_valid & entry_locked));
    end
  end

endmodule
