module gse_mc_model
  import gse_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mc_req_valid,
  output logic         mc_req_grant,
  input  logic         mc_req_write,
  input  logic [1:0]   mc_req_rank,
  input  logic         mc_req_subch,
  input  logic [4:0]   mc_req_bank,
  input  logic [15:0]  mc_req_row,
  input  logic [6:0]   mc_req_col,
  input  logic [7:0]   mc_req_tag,
  output logic [3:0]   mc_rank_avail,
  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  output logic [7:0]   mc_rd_tag,
  output logic [575:0] mc_rd_data,
  input  logic         mc_wr_valid,
  output logic         mc_wr_ready,
  input  logic [575:0] mc_wr_data
);

  // SETTINGS
  int unsigned grant_percent;
  int unsigned wr_ready_percent;
  int unsigned rd_valid_percent;
  int unsigned latency_min;
  int unsigned latency_max;
  bit          out_of_order;
  bit          steal_ranks;
  int unsigned steal_on_max;             // longest stretch a rank stays available
  int unsigned steal_off_max;            // longest stretch a rank stays stolen
  logic [3:0]  rank_blocked;             // ranks held unavailable by the test
  bit          writes_refused;           // write requests get no grant, reads still do
  bit          newest_first;             // in-order mode returns the youngest ready read first
  int unsigned withheld [burst_addr_t];  // write presentations of a burst still to be refused
  burst_addr_t return_plan [$];          // bursts to return next, in this order
  int unsigned grants_allowed;           // grants to give whatever grant_percent says, one per presentation
  bit          reblock_after_grant;      // the blocked ranks return with the next grant
  logic [3:0]  reblock_ranks;

  // MEMORY AND STATISTICS
  burst_t      memory [burst_addr_t];
  int unsigned read_grants [burst_addr_t];
  int unsigned write_grants [burst_addr_t];
  longint      last_accept [burst_addr_t];
  longint      last_present [burst_addr_t];
  longint      grant_read_cycles [$];
  longint      grant_write_cycles [$];
  longint      read_accept_cycles [$];
  longint      write_beat_cycles [$];
  int unsigned errors;
  int unsigned reads_granted;
  int unsigned writes_granted;
  int unsigned writes_applied;
  int unsigned presented;
  int unsigned spurious_taken;
  int unsigned withheld_total;
  int unsigned beats_taken;
  logic [15:0] open_rows [logic [7:0]];  // last row granted to each rank, sub-channel and bank
  int unsigned row_misses;
  longint      last_grant;                // cycle of the latest grant
  bit          read_after_grant [burst_addr_t];  // the read was granted in the cycle after another grant
  logic [7:0]  spurious_tags [$];
  bit          logging_grants;
  burst_addr_t grant_log [$];            // granted bursts in grant order, while logging_grants
  int unsigned reversed_reads;           // reads returned ahead of an older read of their burst
  logic [7:0]  reset_read_tags [$];      // reads held when the last core reset came
  int unsigned reset_write_count;        // writes without data held then

  // OUTSTANDING READS BY TAG
  bit          read_busy [256];
  burst_addr_t read_burst [256];
  longint      read_ready_at [256];
  longint      read_present_at [256];
  longint      read_order [256];
  bit          read_captured [256];
  int unsigned read_wait_seq [256];
  burst_t      read_data [256];
  int unsigned reads_outstanding;

  // WRITES WAITING FOR DATA
  typedef struct packed {
    burst_addr_t burst;
    int unsigned seq;
  } write_entry_t;
  write_entry_t write_queue [$];
  int unsigned  last_write_seq [burst_addr_t];

  longint      edge_count;
  logic [3:0]  avail_history [4];
  int unsigned rank_timer [4];
  bit          beat_valid;
  bit          beat_spurious;
  logic [7:0]  beat_tag;
  burst_t      beat_data;
  bit          wr_held;
  logic [575:0] wr_held_data;

  initial begin
    grant_percent = 100;
    wr_ready_percent = 100;
    rd_valid_percent = 100;
    latency_min = 20;
    latency_max = 20;
    out_of_order = 0;
    steal_ranks = 0;
    steal_on_max = 60;
    steal_off_max = 30;
    rank_blocked = '0;
    writes_refused = 0;
    newest_first = 0;
    grants_allowed = 0;
    reblock_after_grant = 0;
    reblock_ranks = '0;
    logging_grants = 0;
    withheld_total = 0;
    reversed_reads = 0;
    reset_write_count = 0;
    errors = 0;
    beats_taken = 0;
    edge_count = 0;
    last_grant = -2;
    for (int r = 0; r < 4; r++) rank_timer[r] = 0;
    for (int k = 0; k < 4; k++) avail_history[k] = '0;
    clear_statistics();
    abandon();
    mc_req_grant = 0;
    mc_rank_avail = '0;
    mc_rd_valid = 0;
    mc_rd_tag = '0;
    mc_rd_data = '0;
    mc_wr_ready = 0;
  end

  // MEMORY ACCESS FOR THE BENCH
  function automatic burst_t peek(burst_addr_t burst);
    // A wide ?: has both arms evaluated in Verilator, and its read inserts the missing key, so exists() comes first
    // in a branch of its own.
    if (memory.exists(burst)) return memory[burst];
    return fill_burst(burst);
  endfunction

  function automatic void poke(burst_addr_t burst, burst_t value);
    memory[burst] = value;
  endfunction

  function automatic void configure(int unsigned grant, int unsigned shortest, int unsigned longest, bit any_order,
                                    int unsigned rd_valid, int unsigned wr_ready, bit steal);
    grant_percent = grant;
    latency_min = shortest;
    latency_max = longest;
    out_of_order = any_order;
    rd_valid_percent = rd_valid;
    wr_ready_percent = wr_ready;
    steal_ranks = steal;
  endfunction

  function automatic void set_stealing(int unsigned on_max, int unsigned off_max);
    steal_on_max = on_max;
    steal_off_max = off_max;
  endfunction

  function automatic void block_ranks(logic [3:0] ranks);
    rank_blocked = ranks;
  endfunction

  function automatic void refuse_writes(bit refuse);
    writes_refused = refuse;
  endfunction

  function automatic void return_newest_first(bit newest);
    newest_first = newest;
  endfunction

  // Refuses the grant to the next presentations of a write to one burst, whatever the rank does
  function automatic void withhold_write(burst_addr_t burst, int unsigned presentations);
    withheld[burst] = presentations;
  endfunction

  // Returns exactly these bursts next, one after the other, and nothing else until the list is done
  function automatic void plan_returns(burst_addr_t bursts [$]);
    return_plan = bursts;
  endfunction

  // Makes the blocked ranks available and grants the first request presented after that, whatever grant_percent
  // says; the ranks are blocked again from the edge of that grant on
  function automatic void grant_one_unblocked();
    reblock_ranks = rank_blocked;
    rank_blocked = '0;
    reblock_after_grant = 1;
    grants_allowed = 1;
  endfunction

  // Starts a new list of the granted bursts, in grant order
  function automatic void start_grant_log();
    logging_grants = 1;
    grant_log.delete();
  endfunction

  function automatic void stop_grant_log();
    logging_grants = 0;
  endfunction

  function automatic int unsigned grant_log_size();
    return grant_log.size();
  endfunction

  function automatic burst_addr_t grant_log_at(int unsigned position);
    return grant_log[position];
  endfunction

  function automatic int unsigned withheld_left(burst_addr_t burst);
    return withheld.exists(burst) ? withheld[burst] : 0;
  endfunction

  function automatic int unsigned withheld_count();
    return withheld_total;
  endfunction

  function automatic int unsigned reversed_total();
    return reversed_reads;
  endfunction

  function automatic int unsigned reset_reads();
    return reset_read_tags.size();
  endfunction

  function automatic logic [7:0] reset_read_tag(int unsigned position);
    return reset_read_tags[position];
  endfunction

  function automatic int unsigned reset_writes();
    return reset_write_count;
  endfunction

  function automatic int unsigned read_total();
    return grant_read_cycles.size();
  endfunction

  function automatic int unsigned presented_total();
    return presented;
  endfunction

  function automatic int unsigned open_reads();
    return reads_outstanding;
  endfunction

  function automatic int unsigned open_writes();
    return write_queue.size();
  endfunction

  function automatic string describe_open();
    string text;
    text = "";
    for (int t = 0; t < 256; t++) begin
      if (read_busy[t]) begin
        text = {text, $sformatf(" read tag %0d burst %h ready at %0d%s;", t, {read_burst[t], 6'h0}, read_ready_at[t], read_captured[t] ? "" : " waiting for a write")};
      end
    end
    foreach (write_queue[k]) text = {text, $sformatf(" write to %h without data;", {write_queue[k].burst, 6'h0})};
    if (beat_valid) text = {text, $sformatf(" beat with tag %0d offered;", beat_tag)};
    return text;
  endfunction

  function automatic int unsigned activity();
    return reads_granted + writes_granted + writes_applied + beats_taken;
  endfunction

  function automatic int unsigned error_total();
    return errors;
  endfunction

  function automatic real read_rate();
    return middle_rate(grant_read_cycles, 1);
  endfunction

  function automatic real accept_rate();
    return middle_rate(read_accept_cycles, 1);
  endfunction

  function automatic real write_rate();
    return middle_rate(write_beat_cycles, 1);
  endfunction

  // Walks the bursts that the engine or the bench has written
  function automatic bit stored_first(output burst_addr_t burst);
    return memory.first(burst) == 1;
  endfunction

  function automatic bit stored_next(inout burst_addr_t burst);
    return memory.next(burst) == 1;
  endfunction

  function automatic bit stored(burst_addr_t burst);
    return memory.exists(burst) == 1;
  endfunction

  function automatic longint accept_cycle(burst_addr_t burst);
    return last_accept.exists(burst) ? last_accept[burst] : -1;
  endfunction

  // First cycle at which the accepted beat stood at the port
  function automatic longint present_cycle(burst_addr_t burst);
    return last_present.exists(burst) ? last_present[burst] : -1;
  endfunction

  function automatic int unsigned row_miss_total();
    return row_misses;
  endfunction

  function automatic bit read_follows_grant(burst_addr_t burst);
    if (!read_after_grant.exists(burst)) return 0;
    return read_after_grant[burst];
  endfunction

  function automatic int unsigned read_count(burst_addr_t burst);
    return read_grants.exists(burst) ? read_grants[burst] : 0;
  endfunction

  function automatic int unsigned write_count(burst_addr_t burst);
    return write_grants.exists(burst) ? write_grants[burst] : 0;
  endfunction

  function automatic int unsigned write_total();
    int unsigned total;
    total = 0;
    foreach (write_grants[burst]) total += write_grants[burst];
    return total;
  endfunction

  function automatic void clear_statistics();
    read_grants.delete();
    write_grants.delete();
    read_after_grant.delete();
    grant_read_cycles.delete();
    grant_write_cycles.delete();
    read_accept_cycles.delete();
    write_beat_cycles.delete();
    presented = 0;
    spurious_taken = 0;
    row_misses = 0;
  endfunction

  function automatic bit idle();
    return reads_outstanding == 0 && write_queue.size() == 0 && !beat_valid && spurious_tags.size() == 0;
  endfunction

  function automatic void send_spurious(logic [7:0] tag);
    spurious_tags.push_back(tag);
  endfunction

  // The controller shares the core reset and drops what the engine asked for
  function automatic void abandon();
    for (int t = 0; t < 256; t++) read_busy[t] = 0;
    reads_outstanding = 0;
    write_queue.delete();
    last_write_seq.delete();
    spurious_tags.delete();
    return_plan.delete();
    beat_valid = 0;
    wr_held = 0;
    reads_granted = 0;
    writes_granted = 0;
    writes_applied = 0;
    open_rows.delete();
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= 20) $display("ERROR mc %0t edge %0d: %s", $time, edge_count + 1, message);
  endfunction

  function automatic burst_addr_t request_burst();
    return {mc_req_rank, mc_req_row, mc_req_col, mc_req_bank, mc_req_subch};
  endfunction

  // A granted request opens its row, and counts as a miss unless that row was already open in its bank
  function automatic void open_row(logic [7:0] bank, logic [15:0] row);
    if (!open_rows.exists(bank)) row_misses++;
    else if (open_rows[bank] != row) row_misses++;
    open_rows[bank] = row;
  endfunction

  // RANK AVAILABILITY
  function automatic logic [3:0] next_avail(logic [3:0] current);
    logic [3:0] avail;
    avail = current;
    for (int r = 0; r < 4; r++) begin
      if (!steal_ranks) begin
        avail[r] = 1;
      end else if (rank_timer[r] == 0) begin
        avail[r] = ~avail[r];
        rank_timer[r] = avail[r] ? random_range(1, steal_on_max) : random_range(1, steal_off_max);
      end else begin
        rank_timer[r]--;
      end
    end
    return avail & ~rank_blocked;
  endfunction

  // GRANTED READS AND WRITES
  function automatic void take_read(burst_addr_t burst, logic [7:0] tag, longint now);
    if (read_busy[tag]) report($sformatf("read tag %0d granted while still outstanding", tag));
    read_busy[tag] = 1;
    read_burst[tag] = burst;
    read_ready_at[tag] = now + longint'(random_range(latency_min, latency_max));
    read_order[tag] = reads_granted;
    reads_granted++;
    reads_outstanding++;
    if (last_write_seq.exists(burst) && last_write_seq[burst] >= writes_applied) begin
      read_captured[tag] = 0;
      read_wait_seq[tag] = last_write_seq[burst];
    end else begin
      read_captured[tag] = 1;
      read_data[tag] = peek(burst);
    end
    read_after_grant[burst] = last_grant == now - 1;
    if (read_grants.exists(burst)) read_grants[burst]++;
    else read_grants[burst] = 1;
    grant_read_cycles.push_back(now);
  endfunction

  function automatic void take_write(burst_addr_t burst, longint now);
    write_entry_t entry;
    entry.burst = burst;
    entry.seq = writes_granted;
    write_queue.push_back(entry);
    last_write_seq[burst] = writes_granted;
    writes_granted++;
    if (write_grants.exists(burst)) write_grants[burst]++;
    else write_grants[burst] = 1;
    grant_write_cycles.push_back(now);
  endfunction

  function automatic void take_write_data(logic [575:0] data, longint now);
    write_entry_t entry;
    if (write_queue.size() == 0) begin
      report("mc_wr beat without a granted write request");
      return;
    end
    entry = write_queue.pop_front();
    memory[entry.burst] = data;
    writes_applied++;
    write_beat_cycles.push_back(now);
    // reads granted after this write see its data
    for (int t = 0; t < 256; t++) begin
      if (read_busy[t] && !read_captured[t] && read_wait_seq[t] == entry.seq) begin
        read_captured[t] = 1;
        read_data[t] = data;
      end
    end
  endfunction

  function automatic bit pick_beat(longint now);
    int     best;
    int     eligible [$];
    longint best_order;
    if (spurious_tags.size() != 0) begin
      beat_tag = spurious_tags.pop_front();
      if (read_busy[beat_tag]) report($sformatf("test error: spurious tag %0d is outstanding", beat_tag));
      beat_data = {8{72'hA5A5_5A5A_DEAD_BEEF_00}};
      beat_spurious = 1;
      return 1;
    end
    for (int t = 0; t < 256; t++) begin
      if (read_busy[t] && read_captured[t] && read_ready_at[t] <= now) begin
        if (return_plan.size() == 0 || read_burst[t] == return_plan[0]) eligible.push_back(t);
      end
    end
    if (eligible.size() == 0) return 0;
    if (return_plan.size() != 0) void'(return_plan.pop_front());
    if (out_of_order) begin
      best = eligible[random_below(eligible.size())];
    end else begin
      best = eligible[0];
      best_order = read_order[best];
      foreach (eligible[k]) begin
        if (newest_first ? read_order[eligible[k]] > best_order : read_order[eligible[k]] < best_order) begin
          best = eligible[k];
          best_order = read_order[best];
        end
      end
    end
    beat_tag = 8'(best);
    beat_data = read_data[best];
    beat_spurious = 0;
    read_present_at[best] = now;
    return 1;
  endfunction

  // PER CYCLE
  // Everything is decided at the falling edge for the rising edge that follows, because every engine output
  // is a register and stays put until then.
  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    longint     now;
    logic [3:0] avail;
    bit         grant;
    bit         wr_ready;
    now = edge_count + 1;

    if (!rst_n) begin
      if (reads_outstanding != 0 || write_queue.size() != 0) begin
        reset_read_tags.delete();
        for (int t = 0; t < 256; t++) if (read_busy[t]) reset_read_tags.push_back(8'(t));
        reset_write_count = write_queue.size();
      end
      abandon();
      mc_req_grant <= 0;
      mc_rd_valid <= 0;
      mc_wr_ready <= 0;
      avail = next_avail(mc_rank_avail);
      avail_history[now % 4] = avail;
      mc_rank_avail <= avail;
    end else begin
      avail = next_avail(mc_rank_avail);
      avail_history[now % 4] = avail;
      mc_rank_avail <= avail;

      // request port
      grant = 0;
      if (mc_req_valid) begin
        presented++;
        if (!avail_history[(now - 2) % 4][mc_req_rank]) begin
          report($sformatf("request for rank %0d, which was not available two cycles earlier", mc_req_rank));
        end
        grant = avail[mc_req_rank] && (grants_allowed != 0 || random_percent(grant_percent)) &&
                !(mc_req_write && writes_refused);
        if (mc_req_write && withheld_left(request_burst()) != 0) begin
          grant = 0;
          withheld[request_burst()]--;
          withheld_total++;
        end
        if (grant) begin
          if (grants_allowed != 0) grants_allowed--;
          if (reblock_after_grant) begin
            rank_blocked = reblock_ranks;
            reblock_after_grant = 0;
          end
          if (logging_grants) grant_log.push_back(request_burst());
          open_row({mc_req_rank, mc_req_subch, mc_req_bank}, mc_req_row);
          if (mc_req_write) take_write(request_burst(), now);
          else take_read(request_burst(), mc_req_tag, now);
          last_grant = now;
        end
      end
      mc_req_grant <= grant;

      // write data
      if (wr_held && (!mc_wr_valid || mc_wr_data != wr_held_data)) begin
        report("mc_wr beat changed or withdrawn before it was taken");
      end
      wr_ready = random_percent(wr_ready_percent);
      mc_wr_ready <= wr_ready;
      wr_held = 0;
      if (mc_wr_valid) begin
        if (wr_ready) take_write_data(mc_wr_data, now);
        else begin
          wr_held = 1;
          wr_held_data = mc_wr_data;
        end
      end

      // read data
      if (!beat_valid) begin
        if (random_percent(rd_valid_percent)) beat_valid = pick_beat(now);
      end
      mc_rd_valid <= beat_valid;
      mc_rd_tag <= beat_tag;
      mc_rd_data <= beat_data;
      if (beat_valid && mc_rd_ready) begin
        beats_taken++;
        if (beat_spurious) begin
          spurious_taken++;
        end else begin
          for (int t = 0; t < 256 && newest_first; t++) begin
            if (read_busy[t] && t != int'(beat_tag) && read_burst[t] == read_burst[beat_tag] && read_order[t] < read_order[beat_tag]) begin
              reversed_reads++;
              break;
            end
          end
          read_busy[beat_tag] = 0;
          reads_outstanding--;
          read_accept_cycles.push_back(now);
          last_accept[read_burst[beat_tag]] = now;
          last_present[read_burst[beat_tag]] = read_present_at[beat_tag];
        end
        beat_valid = 0;
      end
    end
  end

endmodule
