module gse_tb;
  import gse_tb_pkg::*;
  import gse_ref_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  real  core_period_ns;
  real  apb_period_ns;

  // HOST LINK
  logic         host_desc_valid;
  logic         host_desc_ready;
  logic [127:0] host_desc_data;
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [511:0] host_wr_data;
  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [511:0] host_rd_data;
  logic         host_rd_last;
  logic         host_rd_error;
  logic         host_cpl_valid;
  logic         host_cpl_ready;
  logic [15:0]  host_cpl_data;

  // CONTROLLER
  logic         mc_req_valid;
  logic         mc_req_grant;
  logic         mc_req_write;
  logic [1:0]   mc_req_rank;
  logic         mc_req_subch;
  logic [4:0]   mc_req_bank;
  logic [15:0]  mc_req_row;
  logic [6:0]   mc_req_col;
  logic [7:0]   mc_req_tag;
  logic [3:0]   mc_rank_avail;
  logic         mc_rd_valid;
  logic         mc_rd_ready;
  logic [7:0]   mc_rd_tag;
  logic [575:0] mc_rd_data;
  logic         mc_wr_valid;
  logic         mc_wr_ready;
  logic [575:0] mc_wr_data;

  // APB AND TEST
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  gse dut (.*);

  gse_mc_model u_mc (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .*
  );

  gse_ref_model model;

  // RUN STATE
  string       test_name;
  int unsigned seed;
  int unsigned lanes;
  int unsigned errors;
  int unsigned error_limit;             // errors printed in full
  longint      edge_count;
  longint      run_limit;

  // HOST SIDE STATE
  int unsigned  desc_valid_percent;
  int unsigned  wr_valid_percent;
  int unsigned  rd_ready_percent;
  int unsigned  cpl_ready_percent;
  int unsigned  accepted_limit;          // every descriptor below this seq has been taken
  bit           desc_hold;
  bit           beat_hold;
  bit           line_hold;
  bit           cpl_hold;
  logic [513:0] line_seen;
  logic [15:0]  cpl_seen;
  int unsigned  lines_taken;
  int unsigned  completions_taken;
  int unsigned  descs_taken;
  int unsigned  beats_taken;
  longint       last_line_taken;
  longint       worst_latency;
  longint       worst_from_presentation;
  longint       line_take_cycles [$];
  bit           reset_flushed;
  bit           powering_up;
  int unsigned  release_left;
  int unsigned  reset_edges;

  // APB SIDE STATE
  int unsigned  apb_reset_edges;
  int unsigned  apb_release_left;

  bit           errors_seeded;         // memory holds words with check-bit errors

  // ADDRESS AREAS
  logic [36:0]  index_cursor;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR at edge %0d (time %0t): %s", edge_count, $time, message);
  endfunction

  function automatic void finish_run();
    int unsigned total;
    total = errors + u_mc.error_total();
    if (total != 0) begin
      $display("%0d errors in run %s", total, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // CLOCKS
  initial begin
    core_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_period_ns = 10.0;
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    apb_clk = 0;
    #(apb_period_ns * 0.37);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  // The synchronized core reset needs four core_clk edges to reach the units, so design assertions start after them.
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    #0 $asserton;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (edge_count == run_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, run_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TRAFFIC FLUSH
  // A core reset drops everything in flight, including scatter writes that were half done, so the bench
  // takes what the controller holds as the new memory image and starts its expectations afresh.
  function automatic void flush_traffic();
    burst_addr_t burst;
    desc_hold = 0;
    beat_hold = 0;
    line_hold = 0;
    cpl_hold = 0;
    model.flush();
    model.image.delete();
    if (u_mc.stored_first(burst)) begin
      do model.image[burst] = u_mc.peek(burst);
      while (u_mc.stored_next(burst));
    end
    lines_taken = 0;
    completions_taken = 0;
    last_line_taken = 0;
    accepted_limit = model.next_seq;
  endfunction

  function automatic void check_quiet();
    string active;
    active = "";
    if (host_desc_ready) active = {active, " host_desc_ready"};
    if (host_wr_ready) active = {active, " host_wr_ready"};
    if (mc_rd_ready) active = {active, " mc_rd_ready"};
    if (host_rd_valid) active = {active, " host_rd_valid"};
    if (host_cpl_valid) active = {active, " host_cpl_valid"};
    if (mc_req_valid) active = {active, " mc_req_valid"};
    if (mc_wr_valid) active = {active, " mc_wr_valid"};
    if (active != "") fail({"core in reset, yet high:", active});
  endfunction

  // GATHER LINES
  // The judged count starts at acceptance on mc_rd. The count from the first cycle a burst stood at the port is
  // kept beside it for information, because mc_rd_ready can hold a burst off before it is accepted.
  function automatic void measure_latency(longint now);
    line_t  expected;
    longint start;
    longint presented;
    longint latency;
    if (model.lines.size() == 0) return;
    expected = model.lines[0];
    start = last_line_taken;
    presented = last_line_taken;
    for (int w = 0; w < 8; w++) begin
      if (expected.source_valid[w]) begin
        if (u_mc.accept_cycle(expected.source[w]) > start) start = u_mc.accept_cycle(expected.source[w]);
        if (u_mc.present_cycle(expected.source[w]) > presented) presented = u_mc.present_cycle(expected.source[w]);
      end
    end
    latency = now - start;
    if (latency > worst_latency) worst_latency = latency;
    if (now - presented > worst_from_presentation) worst_from_presentation = now - presented;
    if (latency > 10) begin
      fail($sformatf("line %0d of descriptor %0d (%s) shown %0d cycles after its last data or the line before (at most 10)",
                     expected.number, expected.seq, model.describe(model.sent[expected.seq]), latency));
    end
  endfunction

  function automatic void take_line(longint now);
    line_t expected;
    if (model.lines.size() == 0) begin
      fail("host_rd line taken while no line is due");
      return;
    end
    expected = model.lines.pop_front();
    lines_taken++;
    last_line_taken = now;
    line_take_cycles.push_back(now);
    if (host_rd_last != expected.last || host_rd_error != expected.error) begin
      fail($sformatf("line %0d of descriptor %0d (%s): last %b error %b, expected last %b error %b", expected.number,
                     expected.seq, model.describe(model.sent[expected.seq]), host_rd_last, host_rd_error, expected.last,
                     expected.error));
    end
    for (int w = 0; w < 8; w++) begin
      if (host_rd_data[64 * w +: 64] != expected.data[64 * w +: 64]) begin
        fail($sformatf("line %0d of descriptor %0d (%s) word %0d: %h, expected %h", expected.number, expected.seq,
                       model.describe(model.sent[expected.seq]), w, host_rd_data[64 * w +: 64], expected.data[64 * w +: 64]));
      end
    end
  endfunction

  // COMPLETIONS
  function automatic void compare_burst(burst_addr_t burst, string context_text);
    burst_t actual;
    burst_t expected;
    actual = u_mc.peek(burst);
    expected = model.read_burst(burst);
    for (int w = 0; w < 8; w++) begin
      if (actual[72 * w +: 72] != expected[72 * w +: 72]) begin
        fail($sformatf("%s: byte address %h holds %h, expected %h", context_text, {burst, 3'(w), 3'b000},
                       actual[72 * w +: 72], expected[72 * w +: 72]));
      end
    end
  endfunction

  function automatic void check_scatter_memory(int unsigned seq, logic [127:0] desc);
    touched_t entry;
    while (model.touched.size() != 0 && model.touched[0].seq <= seq) begin
      entry = model.touched.pop_front();
      if (entry.seq == seq && model.last_writer.exists(entry.burst) && model.last_writer[entry.burst] == seq) begin
        compare_burst(entry.burst, $sformatf("after the completion of scatter %0d (%s)", seq, model.describe(desc)));
      end
    end
  endfunction

  function automatic void take_completion();
    completion_t expected;
    logic [15:0] mask;
    if (model.completions.size() == 0) begin
      fail($sformatf("completion %h taken while none is due", host_cpl_data));
      return;
    end
    expected = model.completions.pop_front();
    completions_taken++;
    mask = expected.error_free ? 16'hFEFF : 16'hFFFF;
    if ((host_cpl_data & mask) != (expected.data & mask)) begin
      fail($sformatf("completion of descriptor %0d (%s): %h, expected %h%s", expected.seq, model.describe(expected.desc),
                     host_cpl_data, expected.data, expected.error_free ? " (error bit free)" : ""));
    end
    if (expected.gather && lines_taken < expected.lines_end) begin
      fail($sformatf("gather %0d completed before its last line was taken", expected.seq));
    end
    if (expected.scatter) check_scatter_memory(expected.seq, expected.desc);
  endfunction

  // HOST PORTS, EACH CYCLE
  // All engine outputs are registers, so at the falling edge they show what the next rising edge will see.
  // The bench drives its inputs there and counts each transfer at that rising edge.
  function automatic void host_transfers(longint now);
    bit take;

    // scatter data, at the earliest one edge after its descriptor
    if (!beat_hold && model.beat_queue.size() != 0 && model.beat_queue[0].seq < accepted_limit && random_percent(wr_valid_percent)) begin
      beat_hold = 1;
    end
    host_wr_valid <= beat_hold;
    if (beat_hold) host_wr_data <= model.beat_queue[0].data;
    if (beat_hold && host_wr_ready) begin
      void'(model.beat_queue.pop_front());
      beat_hold = 0;
      beats_taken++;
    end

    // descriptors
    if (!desc_hold && model.desc_queue.size() != 0 && random_percent(desc_valid_percent)) desc_hold = 1;
    host_desc_valid <= desc_hold;
    if (desc_hold) host_desc_data <= model.desc_queue[0].desc;
    if (desc_hold && host_desc_ready) begin
      accepted_limit = model.desc_queue[0].seq + 1;
      void'(model.desc_queue.pop_front());
      desc_hold = 0;
      descs_taken++;
    end

    // gather lines
    take = random_percent(rd_ready_percent);
    host_rd_ready <= take;
    if (line_hold && (!host_rd_valid || {host_rd_data, host_rd_last, host_rd_error} != line_seen)) begin
      fail("host_rd line changed or withdrawn before it was taken");
    end
    if (host_rd_valid) begin
      if (!line_hold) measure_latency(now);
      if (take) begin
        take_line(now);
        line_hold = 0;
      end else begin
        line_hold = 1;
        line_seen = {host_rd_data, host_rd_last, host_rd_error};
      end
    end else begin
      line_hold = 0;
    end

    // completions
    take = random_percent(cpl_ready_percent);
    host_cpl_ready <= take;
    if (cpl_hold && (!host_cpl_valid || host_cpl_data != cpl_seen)) begin
      fail("host_cpl completion changed or withdrawn before it was taken");
    end
    if (host_cpl_valid) begin
      if (take) begin
        take_completion();
        cpl_hold = 0;
      end else begin
        cpl_hold = 1;
        cpl_seen = host_cpl_data;
      end
    end else begin
      cpl_hold = 0;
    end

    // a scatter may not start while an earlier gather still has lines to deliver
    if (mc_req_valid && mc_req_write && model.completions.size() != 0 && model.completions[0].gather &&
        lines_taken < model.completions[0].lines_end) begin
      fail($sformatf("write request while gather %0d is still delivering", model.completions[0].seq));
    end
  endfunction

  // The interface specification (Resets) clears the ready and valid outputs at the 4th rising edge after the fall,
  // the last edge of a reset of the minimum length. The first falling edge counted here comes before the first
  // rising edge, so the outputs are checked from the 5th falling edge, the one after that 4th rising edge.
  always @(negedge core_clk) begin
    longint now;
    now = edge_count + 1;
    if (!core_rst_n) begin
      reset_edges++;
      if (!reset_flushed) begin
        if (!powering_up) host_transfers(now);
        flush_traffic();
        reset_flushed = 1;
      end else begin
        if (reset_edges >= 5) check_quiet();
        host_desc_valid <= 0;
        host_wr_valid <= 0;
        host_rd_ready <= 1;
        host_cpl_ready <= 1;
      end
      release_left = 3;
    end else if (release_left != 0) begin
      check_quiet();
      release_left--;
      reset_edges = 0;
      reset_flushed = 0;
      powering_up = 0;
      host_desc_valid <= 0;
      host_wr_valid <= 0;
      host_rd_ready <= 1;
      host_cpl_ready <= 1;
    end else begin
      host_transfers(now);
    end
  end

  // APB RESET CHECK
  // apb_pready is cleared at the 3rd rising edge after the fall (interface specification, Resets), and the first
  // falling edge counted here comes before the first rising edge.
  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      if (apb_reset_edges >= 4 && apb_psel && apb_penable && apb_pready) fail("APB access completed in APB reset");
      apb_reset_edges++;
      apb_release_left = 2;
    end else begin
      if (apb_release_left != 0) begin
        if (apb_psel && apb_penable && apb_pready) fail("APB access completed before the APB reset had ended");
        apb_release_left--;
      end
      apb_reset_edges = 0;
    end
  end

  // APB MASTER
  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
  endtask

  // Access phase from the next falling edge; returns finished = 0 when an APB reset cuts it off
  task automatic apb_complete(output logic [31:0] data, output bit slverr, output bit finished);
    int unsigned waited;
    data = '0;
    slverr = 0;
    finished = 0;
    @(negedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      if (!apb_rst_n) return;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB access to %h never ended", apb_paddr));
        apb_psel <= 0;
        apb_penable <= 0;
        return;
      end
    end
    data = apb_prdata;
    slverr = apb_pslverr;
    finished = 1;
    @(negedge apb_clk);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr, output bit finished);
    @(negedge apb_clk);
    apb_setup(write, address, wdata);
    apb_complete(rdata, slverr, finished);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit finished;
    apb_access(0, address, '0, data, slverr, finished);
    if (finished && slverr) fail($sformatf("APB read of %h answered an error", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          slverr;
    bit          finished;
    apb_access(1, address, data, ignored, slverr, finished);
    if (finished && slverr) fail($sformatf("APB write of %h answered an error", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic counter_at_least(logic [11:0] address, int unsigned minimum, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data < minimum) fail($sformatf("%s: register %h reads %0d, expected at least %0d", what, address, data, minimum));
  endtask

  // TRAFFIC HELPERS
  task automatic cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit traffic_idle();
    return model.desc_queue.size() == 0 && model.beat_queue.size() == 0 && !desc_hold && !beat_hold && model.lines.size() == 0 &&
           model.completions.size() == 0 && u_mc.idle();
  endfunction

  function automatic int unsigned activity();
    return lines_taken + completions_taken + descs_taken + beats_taken + u_mc.activity();
  endfunction

  // Waits for all traffic to drain; a stretch of stall_limit cycles without any transfer is a hang
  task automatic wait_idle(int unsigned stall_limit = 20000);
    int unsigned quiet;
    int unsigned seen;
    quiet = 0;
    seen = activity();
    while (!traffic_idle()) begin
      @(posedge core_clk);
      if (activity() != seen) begin
        seen = activity();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > stall_limit) begin
        fail($sformatf("no transfer for %0d cycles: %0d descriptors and %0d beats unsent, %0d lines and %0d completions due, %0d reads and %0d writes open at the controller",
                       stall_limit, model.desc_queue.size(), model.beat_queue.size(), model.lines.size(), model.completions.size(),
                       u_mc.open_reads(), u_mc.open_writes()));
        if (model.completions.size() != 0) begin
          $display("oldest descriptor due: %0d (%s)", model.completions[0].seq, model.describe(model.completions[0].desc));
        end
        $display("controller:%s", u_mc.describe_open());
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic void put_word(logic [36:0] address, logic [71:0] word);
    model.write_word(address, word);
    u_mc.poke(address[36:6], model.read_burst(address[36:6]));
  endfunction

  function automatic void put_data(logic [36:0] address, logic [63:0] data);
    put_word(address, ecc_encode(data));
  endfunction

  function automatic void corrupt(logic [36:0] address, logic [71:0] flips);
    errors_seeded = 1;
    put_word(address, model.read_word(address) ^ flips);
  endfunction

  function automatic void put_index(logic [36:0] list, int unsigned element, logic [31:0] value);
    logic [36:0] address;
    logic [63:0] data;
    address = {list[36:2], 2'b00} + 37'(element * 4);
    data = model.read_word(address)[63:0];
    if (address[2]) data[63:32] = value;
    else data[31:0] = value;
    put_data(address, data);
  endfunction

  // Index lists live in an area that no scatter writes
  function automatic logic [36:0] new_list(int unsigned elements, bit odd_start);
    logic [36:0] list;
    list = index_cursor + (odd_start ? 37'd4 : 37'd0);
    index_cursor += 37'(((elements * 4 + 8) / 64 + 2) * 64);
    return list;
  endfunction

  function automatic real checked_rate(real value, string phase);
    if (value < 0.0) fail($sformatf("%s: too few events to measure a rate", phase));
    return value;
  endfunction

  function automatic void set_host(int unsigned desc_valid, int unsigned wr_valid, int unsigned rd_ready,
                                   int unsigned cpl_ready);
    desc_valid_percent = desc_valid;
    wr_valid_percent = wr_valid;
    rd_ready_percent = rd_ready;
    cpl_ready_percent = cpl_ready;
  endfunction

  function automatic void set_controller(int unsigned grant, int unsigned latency_min, int unsigned latency_max,
                                         bit out_of_order, int unsigned rd_valid, int unsigned wr_ready, bit steal);
    u_mc.configure(grant, latency_min, latency_max, out_of_order, rd_valid, wr_ready, steal);
  endfunction

  function automatic void full_speed();
    set_host(100, 100, 100, 100);
    set_controller(100, 24, 24, 0, 100, 100, 0);
  endfunction

  function automatic void heavy_stalls();
    set_host(60, 55, 45, 50);
    set_controller(55, 4, 80, 1, 65, 55, 1);
  endfunction

  // Whole final memory against the model
  function automatic void compare_memory();
    burst_addr_t burst;
    if (u_mc.stored_first(burst)) begin
      do compare_burst(burst, "at the end of the run");
      while (u_mc.stored_next(burst));
    end
    foreach (model.image[address]) begin
      if (!u_mc.stored(address)) compare_burst(address, "at the end of the run");
    end
  endfunction

  // RANDOM TRAFFIC
  function automatic logic [36:0] random_stride();
    case (random_below(14))
      0: return 37'd0;
      1: return 37'd8;
      2: return -37'sd8;
      3: return 37'd16;
      4: return 37'd24;
      5: return 37'd64;
      6: return -37'sd64;
      7: return 37'd72;
      8: return 37'd128;
      9: return 37'd520;
      10: return -37'sd4104;
      11: return 37'd4096;
      12: return 37'(random_range(1, 600) * 8);
      default: return -37'(random_range(1, 600) * 8);
    endcase
  endfunction

  function automatic int unsigned random_count();
    int unsigned pick;
    pick = random_below(100);
    if (pick < 65) return random_range(1, 40);
    if (pick < 95) return random_range(41, 300);
    return random_range(301, 900);
  endfunction

  // One random descriptor; scatters stay in the two data windows of each rank, gathers may also read the
  // error window, and index lists are written fresh.
  function automatic void random_descriptor(bit use_error_window);
    int unsigned kind_pick;
    int unsigned elements;
    logic [2:0]  kind;
    logic [36:0] base;
    logic [36:0] list;
    logic [31:0] index;
    logic [31:0] previous;
    kind_pick = random_below(100);
    elements = random_count();
    if (kind_pick < 4) begin
      kind = random_percent(50) ? 3'd3 : 3'd7;
      model.send(kind, elements, window(random_below(4), 16'h100), 37'd0);
      return;
    end
    case (random_below(6))
      0: kind = KIND_VL;
      1: kind = KIND_VLS;
      2: kind = KIND_VLI;
      3: kind = KIND_VS;
      4: kind = KIND_VSS;
      default: kind = KIND_VSI;
    endcase
    base = window(random_below(4), 16'h100 + random_below(2)) + 37'(random_below(32768) & ~7);
    if (is_gather_kind(kind) && use_error_window && random_percent(25)) begin
      base = window(random_below(4), 16'h200) + 37'(random_below(8192) & ~7);
    end
    case (kind)
      KIND_VL, KIND_VS: model.send(kind, elements, base, 37'd0);
      KIND_VLS, KIND_VSS: model.send(kind, elements, base, random_stride());
      default: begin
        list = new_list(elements, random_percent(30));
        previous = 0;
        for (int unsigned i = 0; i < elements; i++) begin
          index = random_percent(20) ? previous : random_below(4096);
          put_index(list, i, index);
          previous = index;
        end
        model.send(kind, elements, base, list);
      end
    endcase
  endfunction

  // Single-bit errors anywhere in the data windows, double-bit errors only where nothing is written
  function automatic void seed_errors(int unsigned singles, int unsigned doubles);
    logic [36:0] address;
    int unsigned first;
    int unsigned second;
    for (int unsigned k = 0; k < singles; k++) begin
      address = window(random_below(4), 16'h100 + random_below(2)) + 37'(random_below(32768) & ~7);
      corrupt(address, 72'(1) << random_below(72));
    end
    for (int unsigned k = 0; k < doubles; k++) begin
      address = window(random_below(4), 16'h200) + 37'(random_below(8192) & ~7);
      first = random_below(72);
      second = (first + random_range(1, 71)) % 72;
      corrupt(address, (72'(1) << first) | (72'(1) << second));
    end
  endfunction

  // RESET PULSES
  task automatic core_reset_pulse(int unsigned length);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1;
    // back at the third rising edge after the release; what is queued now is offered at the fourth
    repeat (3) @(posedge core_clk);
  endtask

  // RUN: WORKLOAD
  // One long descriptor per measured phase, with a controller that grants everything and returns a burst
  // every cycle, then a mixed tail for activity.
  task automatic test_workload();
    real         elements_rate;
    real         lines_rate;
    real         aligned_rate;
    real         offset_rate;
    real         requests_rate;
    real         accepts_rate;
    real         merges_rate;
    real         sparse_rate;
    logic [36:0] base;
    full_speed();

    // gather with a 16-byte stride: four elements to a burst, so the lanes and not the burst path set the rate
    line_take_cycles.delete();
    model.send(KIND_VLS, 8192, window(0, 16'h102), 37'd16);
    wait_idle();
    elements_rate = 8.0 * checked_rate(middle_rate(line_take_cycles, 1), "16-byte stride gather");

    // contiguous gather, aligned
    line_take_cycles.delete();
    model.send(KIND_VL, 8192, window(0, 16'h100), 37'd0);
    wait_idle();
    aligned_rate = checked_rate(middle_rate(line_take_cycles, 1), "contiguous gather");

    // contiguous gather three words into a burst: one request per burst
    line_take_cycles.delete();
    u_mc.clear_statistics();
    model.send(KIND_VL, 4096, window(0, 16'h101) + 37'h18, 37'd0);
    wait_idle();
    offset_rate = checked_rate(middle_rate(line_take_cycles, 1), "contiguous gather at a word offset");
    if (u_mc.read_total() != 513) begin
      fail($sformatf("contiguous gather of 4096 at a word offset made %0d reads for 513 bursts", u_mc.read_total()));
    end
    lines_rate = (offset_rate < aligned_rate) ? offset_rate : aligned_rate;

    // gather with a 64-byte stride, every burst read once
    base = window(1, 16'h100);
    u_mc.clear_statistics();
    model.send(KIND_VLS, 2048, base, 37'd64);
    wait_idle();
    requests_rate = checked_rate(u_mc.read_rate(), "64-byte stride gather");
    accepts_rate = checked_rate(u_mc.accept_rate(), "64-byte stride gather");
    exactly_once(base, 2048, "64-byte stride gather of 2048");

    // contiguous scatter of whole bursts
    u_mc.clear_statistics();
    model.send(KIND_VS, 8192, window(2, 16'h100), 37'd0);
    wait_idle();
    merges_rate = checked_rate(u_mc.write_rate(), "contiguous scatter");
    if (u_mc.read_total() != 0) begin
      fail($sformatf("contiguous scatter of whole bursts issued %0d reads", u_mc.read_total()));
    end
    if (u_mc.write_total() != 1024) begin
      fail($sformatf("contiguous scatter of 1024 whole bursts made %0d writes", u_mc.write_total()));
    end

    // scatter with a 64-byte stride, a merge read and a write for every element
    u_mc.clear_statistics();
    model.send(KIND_VSS, 512, window(2, 16'h104), 37'd64);
    wait_idle();
    sparse_rate = checked_rate(u_mc.write_rate(), "64-byte stride scatter");

    // returns in reverse order, which the latency figure must include
    reversed_returns(window(1, 16'h104), 32);
    full_speed();

    // overlapping descriptors and a mixed tail
    base = window(3, 16'h100);
    for (int k = 0; k < 4; k++) model.send(KIND_VL, 1024, base + 37'(k * 8192), 37'd0);
    for (int k = 0; k < 4; k++) model.send(KIND_VS, 1024, base + 37'(k * 8192 + 65536), 37'd0);
    for (int k = 0; k < 24; k++) random_descriptor(0);
    wait_idle();

    $display("FIGURE gather_elements_per_kcycle %0.1f", elements_rate);
    $display("FIGURE dense_lines_per_kcycle %0.1f", lines_rate);
    $display("FIGURE column_requests_per_kcycle %0.1f", requests_rate);
    $display("FIGURE read_bursts_accepted_per_kcycle %0.1f", accepts_rate);
    $display("FIGURE wc_merges_per_kcycle %0.1f", merges_rate);
    $display("FIGURE sparse_scatter_elements_per_kcycle %0.1f", sparse_rate);
    $display("FIGURE read_to_line_cycles %0d", worst_latency);
    $display("FIGURE read_to_line_from_presentation_cycles %0d", worst_from_presentation);
    if (elements_rate < 1000.0 * lanes) fail($sformatf("16-byte stride gather: %0.1f elements per kcycle, expected %0d", elements_rate, 1000 * lanes));
    // A dense line and a merge every two cycles, whatever LANES is
    if (aligned_rate < 500.0) fail($sformatf("contiguous gather: %0.1f lines per kcycle, expected 500", aligned_rate));
    if (offset_rate < 500.0) begin
      fail($sformatf("contiguous gather at a word offset: %0.1f lines per kcycle, expected 500", offset_rate));
    end
    if (requests_rate < 1000.0) fail($sformatf("64-byte stride gather: %0.1f requests per kcycle, expected 1000", requests_rate));
    if (merges_rate < 500.0) fail($sformatf("contiguous scatter: %0.1f lines written per kcycle, expected 500", merges_rate));
    if (worst_latency > 10) fail($sformatf("read to line took %0d cycles, expected at most 10", worst_latency));
  endtask

  // RUN: GATHERS
  task automatic check_contiguous(logic [36:0] base, int unsigned elements, bit strided = 0);
    burst_addr_t first;
    burst_addr_t last;
    logic [36:0] end_address;
    string       what;
    what = strided ? "gather with a stride of 8" : "contiguous gather";
    wait_idle();
    u_mc.clear_statistics();
    if (strided) model.send(KIND_VLS, elements, base, 37'd8);
    else model.send(KIND_VL, elements, base, 37'd0);
    wait_idle();
    end_address = base + 37'((elements - 1) * 8);
    first = base[36:6];
    last = end_address[36:6];
    for (burst_addr_t burst = first; burst <= last; burst++) begin
      if (u_mc.read_count(burst) != 1) begin
        fail($sformatf("%s of %0d from %h read burst %h %0d times, expected once", what, elements, base,
                       {burst, 6'h0}, u_mc.read_count(burst)));
      end
    end
    if (u_mc.read_total() != int'(last - first) + 1) begin
      fail($sformatf("%s of %0d from %h made %0d reads for %0d bursts", what, elements, base,
                     u_mc.read_total(), last - first + 1));
    end
  endtask

  // For a gather whose elements each have a burst of their own, one burst after the other
  function automatic void exactly_once(logic [36:0] base, int unsigned bursts, string what);
    burst_addr_t first;
    first = base[36:6];
    for (int unsigned k = 0; k < bursts; k++) begin
      if (u_mc.read_count(first + k) != 1) begin
        fail($sformatf("%s: burst %h read %0d times, expected once", what, {first + burst_addr_t'(k), 6'h0},
                       u_mc.read_count(first + k)));
      end
    end
    if (u_mc.read_total() != bursts) fail($sformatf("%s: %0d reads for %0d bursts", what, u_mc.read_total(), bursts));
  endfunction

  task automatic test_gathers();
    logic [36:0] base;
    logic [36:0] list;
    logic [36:0] held_list;
    logic [36:0] target;
    int unsigned reversed;
    int unsigned elements;
    set_host(90, 100, 70, 80);
    set_controller(100, 10, 40, 1, 100, 100, 0);

    // contiguous, aligned or not: one read per burst touched
    check_contiguous(window(0, 16'h100), 64);
    check_contiguous(window(0, 16'h100) + 37'h1008, 63);
    check_contiguous(window(1, 16'h100) + 37'h2018, 100);
    check_contiguous(window(2, 16'h101) + 37'h0038, 1);
    check_contiguous(window(3, 16'h100) + 37'h3030, 1001);
    check_contiguous(window(1, 16'h101) + 37'h0010, 7);
    check_contiguous(window(2, 16'h100) + 37'h0408, 9);
    check_contiguous(window(3, 16'h101) + 37'h0630, 17);

    // every word offset inside a burst
    for (int offset = 8; offset < 64; offset += 8) begin
      check_contiguous(window(offset / 16, 16'h102) + 37'(offset * 1024 + offset), 90 + offset / 8);
    end

    // Contiguous runs of every length from every word offset, queued back to back between lane descriptors of
    // the same bursts, so that descriptors of both kinds follow each other without a gap and a run crosses into
    // the next dense line at every word.
    for (int offset = 0; offset < 8; offset++) begin
      base = window(offset % 4, 16'h10A) + 37'(offset * 4096 + offset * 8);
      wait_idle();
      for (int length = 1; length <= 19; length += 3) begin
        model.send((length % 2 == 1) ? KIND_VL : KIND_VLS, length, base + 37'(length * 8), 37'd8);
        model.send(KIND_VLS, length, base + 37'(length * 8), 37'd16);
      end
      list = new_list(9, offset % 2);
      for (int unsigned i = 0; i < 9; i++) put_index(list, i, 32'((i * 5) % 24));
      model.send(KIND_VL, 8 - offset, base, 37'd0);
      model.send(KIND_VLI, 9, base, list);
      model.send(KIND_VLS, 129, base + 37'd8, 37'd8);
    end
    wait_idle();

    // The entry of a contiguous run is complete when it is written. Lane elements of the same burst, and a later
    // run of it, must still be served while the rank is away and every entry stays in the table.
    for (int round = 0; round < 2; round++) begin
      base = window(3, 16'h10A) + 37'(round * 8192 + 64);
      wait_idle();
      u_mc.block_ranks(4'b1000);
      cycles(4);
      model.send(KIND_VL, 3, base + 37'h10, 37'd0);
      model.send(KIND_VLS, 4, base + 37'(round * 8), 37'd16);
      model.send(KIND_VLS, 8, base, 37'd8);
      model.send(KIND_VL, 11, base - 37'h18, 37'd0);
      cycles(100);
      u_mc.block_ranks(4'b0000);
      wait_idle();
    end

    // stride 0: one request serves at most eight elements
    base = window(0, 16'h101) + 37'h5018;
    wait_idle();
    u_mc.clear_statistics();
    model.send(KIND_VLS, 20, base, 37'd0);
    wait_idle();
    if (u_mc.read_count(base[36:6]) < 3) begin
      fail($sformatf("gather of 20 elements at stride 0 read their burst %0d times, expected at least 3",
                     u_mc.read_count(base[36:6])));
    end

    // stride 0 over 300 elements, first with the rank away so that the table fills with full entries
    for (int round = 0; round < 2; round++) begin
      base = window(2, 16'h103) + 37'h0128 + 37'(round * 64);
      wait_idle();
      u_mc.clear_statistics();
      if (round == 0) u_mc.block_ranks(4'b0100);
      cycles(4);
      model.send(KIND_VLS, 300, base, 37'd0);
      cycles(400);
      u_mc.block_ranks(4'b0000);
      wait_idle();
      if (u_mc.read_count(base[36:6]) < 38) begin
        fail($sformatf("gather of 300 elements at stride 0 read their burst %0d times, expected at least 38",
                       u_mc.read_count(base[36:6])));
      end
    end

    // repeated indices
    base = window(1, 16'h100) + 37'h6000;
    list = new_list(40, 1);
    for (int unsigned i = 0; i < 40; i++) put_index(list, i, (i < 30) ? 32'd5 : 32'(i * 3));
    u_mc.clear_statistics();
    model.send(KIND_VLI, 40, base, list);
    wait_idle();
    if (u_mc.read_count(base[36:6]) < 4) begin
      fail($sformatf("indexed gather with one index 30 times read its burst %0d times, expected at least 4",
                     u_mc.read_count(base[36:6])));
    end

    // one burst met again and again on a rank held away
    // Elements 1, 4, 8, 12 and 17 share a burst, and every other element has a burst of its own. Element 12 is the
    // third of that burst at a line word of 0 modulo 4, and element 17 follows it.
    base = window(2, 16'h104);
    list = new_list(18, 0);
    for (int unsigned i = 0; i < 18; i++) begin
      put_index(list, i, (i inside {1, 4, 8, 12, 17}) ? 32'(i % 8) : 32'((i + 1) * 512 + i % 8));
    end
    wait_idle();
    u_mc.block_ranks(4'b0100);
    cycles(4);
    model.send(KIND_VLI, 18, base, list);
    cycles(300);
    u_mc.block_ranks(4'b0000);
    wait_idle();

    // ten and seventeen equal indices while their rank is away, so that every bundle meets the same open entry
    for (int round = 0; round < 4; round++) begin
      elements = (round % 2 == 0) ? 10 : 17;
      base = window(2, 16'h105) + 37'(round * 4096);
      list = new_list(elements, round >= 2);
      for (int unsigned i = 0; i < elements; i++) put_index(list, i, 32'(round * 3 + 1));
      wait_idle();
      u_mc.clear_statistics();
      u_mc.block_ranks(4'b0100);
      cycles(4);
      model.send(KIND_VLI, elements, base, list);
      cycles(300);
      u_mc.block_ranks(4'b0000);
      wait_idle();
      target = base + 37'((round * 3 + 1) * 8);
      if (u_mc.read_count(target[36:6]) < (elements + 7) / 8) begin
        fail($sformatf("indexed gather of %0d equal indices read their burst %0d times, expected at least %0d", elements,
                       u_mc.read_count(target[36:6]), (elements + 7) / 8));
      end
    end

    // 64-byte stride in one rank with a grant in every cycle: every request is granted once, and no read data
    // comes back for a tag that has retired
    apb_write(REG_DROPPED, 0);
    for (int round = 0; round < 3; round++) begin
      base = window(1, 16'h105) + 37'(round * 65536);
      wait_idle();
      set_host(100, 100, 100, 100);
      set_controller(100, 1 + round * 10, 1 + round * 10, 0, 100, 100, 0);
      u_mc.clear_statistics();
      model.send(KIND_VLS, 512, base, 37'd64);
      wait_idle();
      exactly_once(base, 512, $sformatf("64-byte stride gather with read latency %0d", 1 + round * 10));
    end
    apb_expect(REG_DROPPED, 0, 32'hFFFF_FFFF, "DROPPED after the 64-byte stride gathers");

    // Gathers through the element lanes with a grant in every cycle and every rank available. A 16-byte stride
    // puts four elements in each burst, and an entry is held until the descriptor has passed its burst, so each
    // burst is read once. A contiguous descriptor makes exactly one read per burst touched.
    for (int round = 0; round < 2; round++) begin
      int unsigned latency;
      logic [36:0] lowest;
      latency = (round == 0) ? 1 : 24;
      wait_idle();
      set_host(100, 100, 100, 100);
      set_controller(100, latency, latency, 0, 100, 100, 0);
      lowest = window(2 * round, 16'h106) + 37'(round * 48);
      u_mc.clear_statistics();
      if (round == 0) model.send(KIND_VLS, 1024, lowest, 37'd16);
      else model.send(KIND_VLS, 1024, lowest + 37'(1023 * 16), -37'sd16);
      wait_idle();
      exactly_once(lowest, (round == 0) ? 256 : 257,
                   $sformatf("gather of 1024 with stride %0d and read latency %0d", (round == 0) ? 16 : -16, latency));
      base = window(2 * round + 1, 16'h106);
      check_contiguous(base, 1024);
      check_contiguous(base + 37'h4000, 1024, 1);
      check_contiguous(base + 37'h8018, 1001);
      check_contiguous(base + 37'hC008, 999, 1);
    end
    set_host(90, 100, 70, 80);
    set_controller(100, 10, 40, 1, 100, 100, 0);

    // row hits of a rank that comes back after two others
    // Seven rank 0 bursts and 24 rank 1 bursts leave one of the 32 table entries to the first rank 2 burst. Rank 2
    // elements share a burst LANES at a time, and rank 1 comes back first, so the later rank 2 bursts take the
    // entries that it frees. Every rank 2 burst is a row hit on the row read just before.
    model.send(KIND_VL, 1, window(2, 16'h0010), 37'd0);
    wait_idle();
    held_list = new_list(7, 0);
    for (int unsigned i = 0; i < 7; i++) put_index(held_list, i, 32'(i * 512 + i));
    base = window(1, 16'hFFF0);
    list = new_list(24 + 4 * lanes, 0);
    for (int unsigned i = 0; i < 24 + 4 * lanes; i++) begin
      if (i < 24) begin
        put_index(list, i, 32'(i * 512 + i % 8));
      end else begin
        put_index(list, i, 32'((window(2, 16'h0010) + 37'(((i - 24) / lanes + 1) * 4096 + (i % 8) * 8) - base) >> 3));
      end
    end
    u_mc.block_ranks(4'b0111);
    cycles(4);
    model.send(KIND_VLI, 7, window(0, 16'h104), held_list);
    model.send(KIND_VLI, 24 + 4 * lanes, base, list);
    cycles(300);
    u_mc.block_ranks(4'b0101);
    cycles(300);
    u_mc.block_ranks(4'b0001);
    cycles(100);
    u_mc.block_ranks(4'b0000);
    wait_idle();

    // row misses behind a full recent-bank list
    // The order at mc_req is free, so this is a performance check. It reads the best request of the interface
    // specification (sections Handshakes and Address map) as row hits first, then the oldest. Bank 31 (on another
    // row), bank 0 and banks 1 to 15 are read in that order, so the list holds bank 0 as its least recent and has
    // dropped bank 31. With the rank away, the table then takes hits on banks 1 and up, bank 31, bank 0 on the
    // next row and bank 0 on its open row. The hits go first, so only bank 31 and the next row of bank 0 miss.
    // A hit on bank 0 that lost its row-hit state while bank 0 is still listed would go after the next row, for
    // three misses.
    for (int round = 0; round < 2; round++) begin
      logic [36:0] row_start;
      int unsigned hits;
      row_start = window(1 + 2 * round, 16'h106) + 37'(round * 64);
      hits = (round == 0) ? 12 : 3;
      wait_idle();
      model.send(KIND_VL, 1, row_start + 37'(2 << 19) + 37'h0F80, 37'd0);
      wait_idle();
      model.send(KIND_VL, 1, row_start, 37'd0);
      wait_idle();
      model.send(KIND_VLS, 15, row_start + 37'h0080, 37'd128);
      wait_idle();
      u_mc.clear_statistics();
      u_mc.block_ranks(4'b0010 << (2 * round));
      cycles(4);
      model.send(KIND_VLS, hits, row_start + 37'h1080, 37'd128);
      model.send(KIND_VL, 1, row_start + 37'h1F80, 37'd0);
      model.send(KIND_VL, 1, row_start + 37'(1 << 19), 37'd0);
      model.send(KIND_VL, 1, row_start + 37'h2000, 37'd0);
      cycles(300);
      u_mc.block_ranks(4'b0000);
      wait_idle();
      if (u_mc.row_miss_total() != 2) begin
        fail($sformatf("%0d row hits, then a miss on a bank outside the recent-bank list and two rows of its least recent bank: %0d row misses at the controller, expected 2",
                       hits, u_mc.row_miss_total()));
      end
    end

    // row hit on the row of an index read
    // The index read is the last request to its bank, so its row must count for the gathers after it. Bank 9 of
    // the list's rank is first left open on the row below the list, and the list's gather queues behind a gather of
    // 96 bursts in the other rank, so that the index read goes out in the cycle after a grant. The list's rank is
    // held away once the index read is granted, and the table takes one element on the next row of bank 9, then
    // LANES elements on the list's row. The hits go first, so only the index read and the next row miss. Without
    // the index read's row the element on the next row is the oldest of equals and goes first, for three misses.
    for (int round = 0; round < 2; round++) begin
      logic [36:0] row_start;
      logic [36:0] other_start;
      int unsigned waited;
      row_start = window(round, 16'h0140);
      other_start = window(1 - round, 16'h0140) + 37'h0180;
      list = row_start + 37'h5480;
      put_index(list, 0, 32'(((1 << 19) + 37'h0480) >> 3));
      for (int unsigned i = 1; i <= lanes; i++) put_index(list, i, 32'((37'h0480 + 37'((5 + i) * 4096)) >> 3));
      wait_idle();
      set_host(100, 100, 100, 100);
      set_controller(100, 40, 40, 0, 100, 100, 0);
      model.send(KIND_VL, 1, row_start - 37'(1 << 19) + 37'h0480, 37'd0);
      model.send(KIND_VL, 1, other_start, 37'd0);
      wait_idle();

      u_mc.clear_statistics();
      model.send(KIND_VLS, 96, other_start, 37'd4096);
      model.send(KIND_VLI, lanes + 1, row_start, list);
      waited = 0;
      while (u_mc.read_count(list[36:6]) == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      u_mc.block_ranks(4'b0001 << round);
      if (u_mc.read_count(list[36:6]) == 0) begin
        fail($sformatf("index list at %h in rank %0d not read within 2000 cycles", list, round));
      end else if (!u_mc.read_follows_grant(list[36:6])) begin
        fail($sformatf("index list at %h read without a grant in the cycle before, so the case does not test the read that follows a grant",
                       list));
      end
      cycles(300);
      u_mc.block_ranks(4'b0000);
      wait_idle();
      if (u_mc.row_miss_total() != 2) begin
        fail($sformatf("index read in rank %0d, then one element on the next row of its bank and %0d on its row: %0d row misses at the controller, expected 2",
                       round, lanes, u_mc.row_miss_total()));
      end
    end
    set_host(90, 100, 70, 80);
    set_controller(100, 10, 40, 1, 100, 100, 0);

    // negative strides and wrap-around at the top of the address space
    base = window(2, 16'h100) + 37'h7ff8;
    model.send(KIND_VLS, 100, base, -37'sd8);
    model.send(KIND_VLS, 50, base, -37'sd64);
    model.send(KIND_VLS, 40, base, -37'sd203);
    model.send(KIND_VL, 20, -37'sd40, 37'd0);
    model.send(KIND_VLS, 10, 37'h80, -37'sd64);

    // more than 16 banks in use
    model.send(KIND_VLS, 80, window(3, 16'h100), 37'd128);
    model.send(KIND_VLS, 100, window(0, 16'h100) + 37'h40, 37'd64);
    model.send(KIND_VLS, 64, window(1, 16'h100), 37'((1 << 19) + 128));

    // indices up to the top of their range, list starting in the upper half of a word
    list = new_list(37, 1);
    for (int unsigned i = 0; i < 37; i++) put_index(list, i, (i % 3 == 0) ? random_word() : random_below(4096));
    model.send(KIND_VLI, 37, window(2, 16'h101), list);

    // invalid kinds between gathers
    model.send(KIND_VL, 10, window(3, 16'h101), 37'd0);
    model.send(3'd3, 5, window(3, 16'h101), 37'd0);
    model.send(KIND_VLS, 12, window(3, 16'h101), 37'd24);
    model.send(3'd7, 1, window(3, 16'h101), 37'd0);
    list = new_list(9, 0);
    for (int unsigned i = 0; i < 9; i++) put_index(list, i, random_below(512));
    model.send(KIND_VLI, 9, window(3, 16'h101), list);

    // several reads of one burst, the youngest returned first
    base = window(1, 16'h103) + 37'h0240;
    wait_idle();
    u_mc.clear_statistics();
    reversed = u_mc.reversed_total();
    set_controller(100, 1, 1, 0, 0, 100, 0);
    u_mc.return_newest_first(1);
    model.send(KIND_VLS, 20, base + 37'd24, 37'd0);
    model.send(KIND_VL, 8, base, 37'd0);
    for (int k = 0; k < 500 && u_mc.read_count(base[36:6]) < 3; k++) cycles(1);
    cycles(20);
    set_controller(100, 1, 1, 0, 100, 100, 0);
    wait_idle();
    u_mc.return_newest_first(0);
    if (u_mc.read_count(base[36:6]) < 3 || u_mc.reversed_total() == reversed) begin
      fail($sformatf("burst %h read %0d times with %0d returns ahead of an older read, expected 3 reads and a reversal",
                     base, u_mc.read_count(base[36:6]), u_mc.reversed_total() - reversed));
    end
    set_controller(100, 10, 40, 1, 100, 100, 0);

    // the longest descriptor
    wait_idle();
    set_host(100, 100, 100, 100);
    model.send(KIND_VL, 65536, window(0, 16'h180), 37'd0);
    wait_idle();
  endtask

  // RUN: SCATTERS
  task automatic test_scatters();
    logic [36:0] base;
    logic [36:0] list;
    burst_addr_t first;
    burst_addr_t last;
    set_host(90, 80, 90, 90);
    set_controller(90, 10, 40, 1, 100, 80, 0);

    // whole bursts are written without a read; partial end bursts are read
    base = window(0, 16'h100) + 37'h0200;
    wait_idle();
    u_mc.clear_statistics();
    model.send(KIND_VS, 64, base, 37'd0);
    wait_idle();
    if (u_mc.read_total() != 0) fail($sformatf("aligned scatter of 8 bursts issued %0d reads", u_mc.read_total()));

    base = window(1, 16'h100) + 37'h0408;
    u_mc.clear_statistics();
    model.send(KIND_VS, 70, base, 37'd0);
    wait_idle();
    first = base[36:6];
    last = burst_addr_t'((base + 37'(69 * 8)) >> 6);
    for (burst_addr_t burst = first; burst <= last; burst++) begin
      if ((burst == first || burst == last) ? u_mc.read_count(burst) == 0 : u_mc.read_count(burst) != 0) begin
        fail($sformatf("unaligned scatter read burst %h %0d times", {burst, 6'h0}, u_mc.read_count(burst)));
      end
    end

    // Contiguous scatters from every word offset, with a partial first burst and a partial or whole last one. Each
    // burst touched is written once, and only the partial ones are read first.
    for (int offset = 1; offset < 8; offset++) begin
      int unsigned elements;
      logic [36:0] end_address;
      elements = 8 - offset + 8 * (offset % 3 + 1) + offset / 2;
      base = window(offset % 4, 16'h10B) + 37'(offset * 4096 + offset * 8);
      end_address = base + 37'((elements - 1) * 8);
      first = base[36:6];
      last = end_address[36:6];
      wait_idle();
      u_mc.clear_statistics();
      model.send((offset % 2 == 1) ? KIND_VS : KIND_VSS, elements, base, 37'd8);
      wait_idle();
      for (burst_addr_t burst = first; burst <= last; burst++) begin
        bit partial;
        partial = (burst == first) || (burst == last && end_address[5:3] != 3'd7);
        if (u_mc.write_count(burst) != 1) begin
          fail($sformatf("scatter of %0d from %h wrote burst %h %0d times, expected once", elements, base, {burst, 6'h0},
                         u_mc.write_count(burst)));
        end
        if (u_mc.read_count(burst) != (partial ? 1 : 0)) begin
          fail($sformatf("scatter of %0d from %h read burst %h %0d times, expected %0d", elements, base, {burst, 6'h0},
                         u_mc.read_count(burst), partial ? 1 : 0));
        end
        compare_burst(burst, $sformatf("scatter of %0d from %h", elements, base));
      end
    end

    // partial lines and short descriptors
    model.send(KIND_VS, 13, window(2, 16'h100) + 37'h0618, 37'd0);
    model.send(KIND_VS, 1, window(2, 16'h100) + 37'h0700, 37'd0);
    model.send(KIND_VS, 7, window(2, 16'h100) + 37'h0748, 37'd0);

    // stride 0: the later element wins
    model.send(KIND_VSS, 20, window(3, 16'h100) + 37'h0808, 37'd0);

    // negative and crossing strides
    model.send(KIND_VSS, 50, window(0, 16'h101) + 37'h1ff8, -37'sd8);
    model.send(KIND_VSS, 30, window(0, 16'h101) + 37'h3ff0, -37'sd64);
    model.send(KIND_VSS, 40, window(1, 16'h101) + 37'h0010, 37'd72);
    model.send(KIND_VSS, 33, window(1, 16'h101) + 37'h1000, 37'd24);

    // random scatters with duplicate indices, through read-merge-rewrite
    base = window(2, 16'h101);
    list = new_list(300, 0);
    for (int unsigned i = 0; i < 300; i++) put_index(list, i, random_below(512));
    model.send(KIND_VSI, 300, base, list);
    list = new_list(1000, 1);
    for (int unsigned i = 0; i < 1000; i++) put_index(list, i, random_below(256));
    model.send(KIND_VSI, 1000, base + 37'h2000, list);

    // two scatters to one address
    base = window(3, 16'h101) + 37'h0400;
    model.send(KIND_VS, 16, base, 37'd0);
    model.send(KIND_VSS, 3, base + 37'd16, 37'd0);
    model.send(KIND_VS, 2, base + 37'd8, 37'd0);

    // read everything back
    model.send(KIND_VL, 70, window(1, 16'h100) + 37'h0408, 37'd0);
    model.send(KIND_VL, 64, window(2, 16'h100) + 37'h0600, 37'd0);
    model.send(KIND_VL, 512, window(2, 16'h101), 37'd0);
    model.send(KIND_VL, 256, window(2, 16'h101) + 37'h2000, 37'd0);
    model.send(KIND_VL, 16, window(3, 16'h101) + 37'h0400, 37'd0);
    model.send(KIND_VLS, 40, window(1, 16'h101) + 37'h0010, 37'd72);

    // a one-word scatter into a whole burst whose write is refused for a while; the merge read must see the
    // first scatter's data
    wait_idle();
    set_controller(100, 10, 40, 1, 100, 100, 0);
    for (int round = 0; round < 3; round++) begin
      int unsigned baseline;
      base = window(round, 16'h102) + 37'(round * 4096);
      wait_idle();
      baseline = completions_taken;
      u_mc.refuse_writes(1);
      model.send(KIND_VS, 8, base, 37'd0);
      model.send(KIND_VS, 1, base + 37'(8 * ((round * 5 + 3) % 8)), 37'd0);
      cycles(100);
      if (completions_taken != baseline) fail("a scatter completed while its write request had no grant");
      u_mc.refuse_writes(0);
      wait_idle();
      compare_burst(base[36:6], "one-word scatter after a whole-burst scatter");
    end

    // Two scatters write one burst, the second in full or in part. The first write request to the burst is
    // refused for a few presentations while its rank stays available, and the burst must still end with the
    // second scatter's data.
    for (int round = 0; round < 12; round++) begin
      int unsigned withheld;
      string       what;
      base = window(round % 4, 16'h103) + 37'(round * 4096 + 64);
      wait_idle();
      withheld = u_mc.withheld_count();
      u_mc.withhold_write(base[36:6], 1 + round / 3);
      case (round % 3)
        0: begin
          what = "whole burst after a whole burst";
          model.send(KIND_VS, 8, base, 37'd0);
          model.send(KIND_VS, 8, base, 37'd0);
        end
        1: begin
          what = "whole burst after two whole bursts";
          model.send(KIND_VS, 16, base - 37'd64, 37'd0);
          model.send(KIND_VS, 8, base, 37'd0);
        end
        default: begin
          what = "part of a burst after the whole burst";
          model.send(KIND_VS, 8, base, 37'd0);
          model.send(KIND_VS, 1 + round / 3, base + 37'(8 * ((round * 3) % 5)), 37'd0);
        end
      endcase
      wait_idle();
      if (u_mc.withheld_count() - withheld != 1 + round / 3) begin
        fail($sformatf("%s: %0d write presentations refused, expected %0d", what, u_mc.withheld_count() - withheld, 1 + round / 3));
      end
      compare_burst(base[36:6], $sformatf("%s with %0d refusals", what, 1 + round / 3));
    end

    // A whole burst of a contiguous scatter meets an older write of its burst whose first presentations are
    // refused: a partial line of a lane scatter or of a contiguous scatter, which is read, merged and locked until
    // its write is granted, or a whole burst. The burst must end with the later scatter's data.
    for (int round = 0; round < 6; round++) begin
      int unsigned withheld;
      base = window(round % 4, 16'h10C) + 37'(round * 4096 + 128);
      wait_idle();
      withheld = u_mc.withheld_count();
      u_mc.withhold_write(base[36:6], 2 + round % 2);
      case (round % 3)
        0: model.send(KIND_VSS, 3, base + 37'd8, 37'd16);
        1: model.send(KIND_VS, 3, base + 37'd16, 37'd0);
        default: model.send(KIND_VS, 8, base, 37'd0);
      endcase
      if (round < 3) model.send(KIND_VS, 8, base, 37'd0);
      else model.send(KIND_VSS, 10, base - 37'd8, 37'd8);
      wait_idle();
      if (u_mc.withheld_count() - withheld != 2 + round % 2) begin
        fail($sformatf("older write of burst %h: %0d presentations refused, expected %0d", base,
                       u_mc.withheld_count() - withheld, 2 + round % 2));
      end
      compare_burst(base[36:6], $sformatf("whole burst after an older write, round %0d", round));
    end

    // The same behind an older write to a rank that is away. The first scatter crosses from the top of one rank
    // into the next, so the write of its second burst waits behind the first while the merge read of the second
    // scatter, on the rank that stays, could be granted at once.
    for (int round = 0; round < 4; round++) begin
      base = window(round % 3 + 1, 16'h0000);
      wait_idle();
      u_mc.block_ranks(4'b0001 << (round % 3));
      cycles(4);
      model.send(KIND_VS, 16, base - 37'd64, 37'd0);
      model.send(KIND_VS, 1 + round, base + 37'(8 * (round * 2 % 7)), 37'd0);
      cycles(200);
      u_mc.block_ranks(4'b0000);
      wait_idle();
      compare_burst(base[36:6], "part of a burst after the whole burst, behind a write to a rank that is away");
    end
    set_controller(90, 10, 40, 1, 100, 80, 0);

    // random mix of scatters
    for (int k = 0; k < 20; k++) begin
      random_descriptor(0);
    end
    wait_idle();
  endtask

  // RUN: STALLS
  // Gathers that wait on a burst of a stolen rank; nothing may leave while it is stolen, and all must finish
  // once it is back.
  task automatic stolen_burst(logic [36:0] base, logic [36:0] list, int unsigned elements, logic [127:0] follower,
                              string what);
    logic [36:0] stuck;
    int unsigned baseline;
    stuck = {follower[68:35], 3'b000};
    wait_idle();
    u_mc.block_ranks(4'b0001 << stuck[36:35]);
    cycles(4);
    baseline = lines_taken;
    model.send(KIND_VLI, elements, base, list);
    model.submit(follower);
    cycles(1500);
    if (lines_taken != baseline) fail($sformatf("%s: %0d lines left while the first line waited for a stolen rank", what, lines_taken - baseline));
    u_mc.block_ranks(4'b0000);
    wait_idle();
  endtask

  task automatic test_stalls();
    logic [36:0] base;
    logic [36:0] stuck;
    logic [36:0] list;

    // one indexed element on a stolen burst, then a stride-0 gather on that burst over more than 64 lines
    set_host(100, 100, 100, 100);
    set_controller(100, 10, 40, 1, 100, 100, 0);
    base = window(1, 16'h102);
    stuck = window(2, 16'h002) + 37'h0158;
    list = new_list(16, 0);
    for (int unsigned i = 0; i < 16; i++) put_index(list, i, (i == 5) ? 32'((stuck - base) >> 3) : 32'(i * 8));
    stolen_burst(base, list, 16, model.descriptor(KIND_VLS, 600, stuck, 37'd0), "stride-0 gather behind a stolen burst");

    // every fourth indexed element on a stolen burst, then a contiguous gather from it
    base = window(1, 16'h103);
    stuck = window(2, 16'h003) + 37'h0400;
    list = new_list(256, 0);
    for (int unsigned i = 0; i < 256; i++) begin
      put_index(list, i, (i % 4 == 0) ? 32'(((stuck - base) >> 3) + (i / 4) % 8) : 32'(i + 4096));
    end
    stolen_burst(base, list, 256, model.descriptor(KIND_VL, 64, stuck, 37'd0), "contiguous gather behind a stolen burst");

    // read data in the cycle after its grant
    set_controller(100, 1, 1, 0, 100, 100, 0);
    for (int k = 0; k < 12; k++) random_descriptor(0);
    wait_idle();
    set_host(70, 70, 60, 70);
    set_controller(75, 1, 2, 1, 90, 80, 1);
    for (int k = 0; k < 12; k++) random_descriptor(0);
    wait_idle();

    heavy_stalls();
    for (int k = 0; k < 25; k++) random_descriptor(0);
    wait_idle();

    // long back-pressure on the host side, then release
    for (int k = 0; k < 20; k++) random_descriptor(0);
    set_host(100, 100, 0, 0);
    cycles(1500);
    heavy_stalls();
    wait_idle();

    // everything stalls at once, with ranks stolen most of the time
    u_mc.set_stealing(8, 40);
    set_host(30, 30, 30, 30);
    set_controller(30, 1, 120, 1, 30, 30, 1);
    for (int k = 0; k < 12; k++) random_descriptor(0);
    wait_idle();
  endtask

  // RUN: RANDOM
  task automatic test_random();
    seed_errors(60, 16);
    for (int phase = 0; phase < 5; phase++) begin
      case (random_below(3))
        0: full_speed();
        1: heavy_stalls();
        default: begin
          set_host(random_range(40, 100), random_range(40, 100), random_range(40, 100), random_range(40, 100));
          set_controller(random_range(40, 100), random_range(1, 20), random_range(20, 90), random_percent(70),
                         random_range(50, 100), random_range(40, 100), random_percent(50));
        end
      endcase
      for (int k = 0; k < 30; k++) random_descriptor(1);
      if (random_percent(50)) wait_idle();
    end
    wait_idle();
  endtask

  // RUN: ECC
  task automatic clear_error_counters();
    wait_idle();
    apb_write(REG_CORRECTED, 0);
    apb_write(REG_UNCORRECTABLE, 0);
  endtask

  task automatic test_ecc();
    logic [36:0] region;
    logic [36:0] list;
    logic [36:0] partial;
    set_host(100, 100, 80, 100);
    set_controller(100, 8, 30, 1, 100, 100, 0);
    region = window(0, 16'h300);

    // gather data: four corrected words, two uncorrectable, counted exactly
    corrupt(region + 37'd8, 72'(1) << 5);
    corrupt(region + 37'd32, 72'(1) << 66);
    corrupt(region + 37'd48, 72'(1) << 71);
    corrupt(region + 37'd24, (72'(1) << 10) | (72'(1) << 40));
    corrupt(region + 37'd64, (72'(1) << 0) | (72'(1) << 67));
    corrupt(region + 37'd120, 72'(1) << 63);
    clear_error_counters();
    model.send(KIND_VL, 16, region, 37'd0);
    wait_idle();
    apb_expect(REG_CORRECTED, 4, 32'hFFFF_FFFF, "corrected words of a 16-element gather");
    apb_expect(REG_UNCORRECTABLE, 2, 32'hFFFF_FFFF, "uncorrectable words of a 16-element gather");

    // the same words through a strided gather, and stray bad words in bursts it touches
    model.send(KIND_VLS, 16, region + 37'd120, -37'sd8);
    model.send(KIND_VLS, 5, region + 37'd8, 37'd16);

    // index lines: indices 4 and 5 lost, 10 and 11 corrected
    list = new_list(16, 0);
    for (int unsigned i = 0; i < 16; i++) put_index(list, i, 32'(i * 7 + 3));
    corrupt(list + 37'd16, (72'(1) << 3) | (72'(1) << 20));
    corrupt(list + 37'd40, 72'(1) << 70);
    clear_error_counters();
    model.send(KIND_VLI, 16, region + 37'h1000, list);
    wait_idle();
    counter_at_least(REG_CORRECTED, 1, "corrected index words");
    counter_at_least(REG_UNCORRECTABLE, 1, "uncorrectable index words");

    // a partial line whose read brings one bad word that is overwritten, one that is not, and a corrected one
    partial = region + 37'h2000;
    corrupt(partial + 37'd8, (72'(1) << 12) | (72'(1) << 13));
    corrupt(partial + 37'd48, (72'(1) << 30) | (72'(1) << 68));
    corrupt(partial + 37'd56, 72'(1) << 2);
    clear_error_counters();
    model.send(KIND_VS, 3, partial + 37'd8, 37'd0);
    wait_idle();
    counter_at_least(REG_UNCORRECTABLE, 1, "uncorrectable words of a read-merge-rewrite");
    counter_at_least(REG_CORRECTED, 1, "corrected words of a read-merge-rewrite");

    // the poisoned word reads back as uncorrectable, the corrected one as clean
    clear_error_counters();
    model.send(KIND_VL, 8, partial, 37'd0);
    wait_idle();
    apb_expect(REG_UNCORRECTABLE, 1, 32'hFFFF_FFFF, "poisoned word read back");
    apb_expect(REG_CORRECTED, 0, 32'hFFFF_FFFF, "rewritten word read back");

    // a second merge into the same burst keeps the poison
    model.send(KIND_VS, 1, partial + 37'd40, 37'd0);
    model.send(KIND_VL, 8, partial, 37'd0);

    // scatter with a lost index: its beat is still consumed
    list = new_list(8, 0);
    for (int unsigned i = 0; i < 8; i++) put_index(list, i, 32'(i * 9));
    corrupt(list, (72'(1) << 1) | (72'(1) << 2));
    model.send(KIND_VSI, 8, region + 37'h3000, list);
    model.send(KIND_VS, 8, region + 37'h3200, 37'd0);
    model.send(KIND_VL, 72, region + 37'h3000, 37'd0);
    model.send(KIND_VL, 8, region + 37'h3200, 37'd0);

    // a whole burst over a bad word needs no read, so no error is met
    corrupt(region + 37'h4010, (72'(1) << 50) | (72'(1) << 51));
    model.send(KIND_VS, 8, region + 37'h4000, 37'd0);
    model.send(KIND_VL, 8, region + 37'h4000, 37'd0);

    // an indexed gather of the poisoned word
    list = new_list(4, 1);
    put_index(list, 0, 32'd6);
    put_index(list, 1, 32'd7);
    put_index(list, 2, 32'd6);
    put_index(list, 3, 32'd0);
    model.send(KIND_VLI, 4, partial, list);
    wait_idle();

    // random traffic over words with errors
    seed_errors(40, 12);
    set_controller(80, 4, 60, 1, 80, 80, 0);
    for (int k = 0; k < 30; k++) random_descriptor(1);
    wait_idle();
  endtask

  // RUN: ORDER
  task automatic test_order();
    logic [36:0] array;
    logic [36:0] target;
    logic [36:0] area;
    logic [511:0] beats [$];
    logic [511:0] line;
    int unsigned  baseline;
    set_host(100, 100, 85, 90);
    set_controller(80, 4, 50, 1, 90, 70, 0);

    // index array rewritten by a contiguous scatter that leaves a partial line, then used at once
    array = window(1, 16'h400);
    target = window(1, 16'h401);
    for (int unsigned i = 0; i < 20; i++) put_index(array, i, 32'(1000 + i * 17));
    wait_idle();
    beats.delete();
    line = '0;
    for (int unsigned i = 0; i < 8; i++) line[64 * i +: 64] = {32'(i * 10 + 3), 32'(i * 10 + 1)};
    beats.push_back(line);
    line = '0;
    for (int unsigned i = 8; i < 10; i++) line[64 * (i % 8) +: 64] = {32'(i * 10 + 3), 32'(i * 10 + 1)};
    beats.push_back(line);
    model.submit_beats(model.descriptor(KIND_VS, 10, array, 37'd0), beats);
    model.send(KIND_VSI, 20, target, array);
    model.send(KIND_VLI, 20, target, array);

    // one element only, then an indexed gather and an indexed scatter over it
    beats.delete();
    beats.push_back({448'h0, 32'd40, 32'd44});
    model.submit_beats(model.descriptor(KIND_VS, 1, array + 37'd8, 37'd0), beats);
    model.send(KIND_VLI, 4, target, array);
    beats.delete();
    beats.push_back({448'h0, 32'd50, 32'd55});
    model.submit_beats(model.descriptor(KIND_VS, 1, array + 37'd16, 37'd0), beats);
    model.send(KIND_VSI, 6, target, array);
    model.send(KIND_VL, 64, target, 37'd0);

    // scatter then gather on one array, and back
    area = window(2, 16'h400) + 37'h0108;
    model.send(KIND_VS, 100, area, 37'd0);
    model.send(KIND_VL, 100, area, 37'd0);
    model.send(KIND_VLS, 100, area + 37'(99 * 8), -37'sd8);
    model.send(KIND_VSS, 40, area, 37'd24);
    model.send(KIND_VLS, 40, area, 37'd24);
    model.send(KIND_VL, 200, area, 37'd0);
    model.send(KIND_VS, 200, area, 37'd0);
    model.send(KIND_VL, 200, area, 37'd0);

    // two scatters to one address, one after the other
    area = window(3, 16'h400);
    model.send(KIND_VS, 16, area, 37'd0);
    model.send(KIND_VSS, 5, area + 37'd8, 37'd0);
    model.send(KIND_VS, 3, area + 37'd8, 37'd0);

    // one burst merged again and again while its read-merge-rewrite is in flight
    for (int k = 0; k < 8; k++) model.send(KIND_VS, 1, area + 37'h200 + 37'(k * 8), 37'd0);
    beats.delete();
    array = new_list(40, 0);
    for (int unsigned i = 0; i < 40; i++) put_index(array, i, 32'((i % 2) ? 100 + (i / 2) % 8 : (i / 2) % 6));
    model.send(KIND_VSI, 40, area + 37'h400, array);
    model.send(KIND_VL, 8, area + 37'h200, 37'd0);
    model.send(KIND_VL, 120, area + 37'h400, 37'd0);

    // invalid descriptors keep their place
    model.send(KIND_VL, 30, area, 37'd0);
    model.send(3'd3, 1, area, 37'd0);
    model.send(KIND_VS, 30, area, 37'd0);
    model.send(3'd7, 1, area, 37'd0);
    model.send(KIND_VL, 30, area, 37'd0);
    wait_idle();

    // A one-word scatter on a stolen rank needs a merge read, a whole-burst scatter on another rank follows,
    // then a gather of the first burst. The gather must wait for the first scatter and return its word.
    for (int round = 0; round < 2; round++) begin
      area = window(0, 16'h402) + 37'(round * 4096);
      wait_idle();
      u_mc.block_ranks(4'b0001);
      cycles(4);
      baseline = lines_taken;
      model.send(KIND_VS, 1, area + 37'h18, 37'd0);
      model.send(KIND_VS, 8, window(1, 16'h402) + 37'(round * 4096), 37'd0);
      model.send((round == 0) ? KIND_VL : KIND_VLS, 8, area, 37'd8);
      cycles(800);
      if (lines_taken != baseline) fail("a gather line left while an earlier scatter waited for a stolen rank");
      u_mc.block_ranks(4'b0000);
      wait_idle();
    end

    // the same under random traffic
    for (int k = 0; k < 30; k++) random_descriptor(0);
    wait_idle();

    pick_order(1, 16'h0600);
    pick_order(2, 16'h0601);
  endtask

  // PICK ORDER
  // The interface specification (Handshakes) picks, within a rank, gather reads that are row hits before row misses,
  // and the oldest first among equals, from state one or two cycles old; a request that is not granted may be replaced
  // in the next cycle. Eight one-burst gathers wait while the controller makes no rank available: the eight consecutive
  // bursts of a row that no other request of the run uses, each in a bank and sub-channel of its own, so none of them
  // is a row hit. Each gather is a descriptor of its own, so each read is older than the next, and none has the same
  // age as another, for which the specification gives no order. Twenty cycles after the last change the ranks become
  // available until the first request presented is granted, so every grant goes to a first pick made from settled
  // state. After four grants four more gathers add the next four bursts of the row, in four other bank and sub-channel
  // pairs, younger than the four reads left but in the table entries that the granted ones freed. Every grant must go
  // to the oldest read left, which is the address order of the twelve bursts.
  task automatic pick_order(int unsigned rank, logic [15:0] row);
    logic [36:0] base;
    burst_addr_t expected;
    int unsigned waited;
    wait_idle();
    full_speed();
    set_controller(0, 24, 24, 0, 100, 100, 0);
    u_mc.block_ranks(4'b1111);
    u_mc.start_grant_log();
    base = window(rank, row);
    for (int k = 0; k < 8; k++) model.send(KIND_VL, 8, base + 37'(k * 64), 37'd0);
    cycles(80);
    for (int unsigned k = 0; k < 12; k++) begin
      if (k == 4) begin
        for (int b = 8; b < 12; b++) model.send(KIND_VL, 8, base + 37'(b * 64), 37'd0);
        cycles(80);
      end
      u_mc.grant_one_unblocked();
      waited = 0;
      while (u_mc.grant_log_size() <= k && waited < 100) begin
        cycles(1);
        waited++;
      end
      expected = base[36:6] + 31'(k);
      if (u_mc.grant_log_size() != k + 1) begin
        fail($sformatf("pick order in rank %0d: %0d grants after allowing %0d", rank, u_mc.grant_log_size(), k + 1));
        break;
      end else if (u_mc.grant_log_at(k) != expected) begin
        fail($sformatf("pick order in rank %0d: grant %0d went to burst %h, expected the oldest read left, burst %h",
                       rank, k, u_mc.grant_log_at(k), expected));
      end
      cycles(20);
    end
    u_mc.stop_grant_log();
    u_mc.block_ranks(4'b0000);
    full_speed();
    wait_idle();
  endtask

  // Read data is held back until every burst of an aligned contiguous gather is granted, then returned youngest
  // first in consecutive cycles, so the burst of the first line is accepted last.
  task automatic reversed_returns(logic [36:0] base, int unsigned elements);
    burst_addr_t first;
    int unsigned bursts;
    wait_idle();
    set_host(100, 100, 100, 100);
    set_controller(100, 1, 1, 0, 0, 100, 0);
    u_mc.return_newest_first(1);
    u_mc.clear_statistics();
    first = base[36:6];
    bursts = (elements + 7) / 8;
    model.send(KIND_VL, elements, base, 37'd0);
    for (int k = 0; k < 500 && u_mc.read_total() < bursts; k++) cycles(1);
    cycles(4);
    set_controller(100, 1, 1, 0, 100, 100, 0);
    wait_idle();
    u_mc.return_newest_first(0);
    for (int unsigned b = 1; b < bursts; b++) begin
      if (u_mc.accept_cycle(first + b) >= u_mc.accept_cycle(first + b - 1)) begin
        fail($sformatf("gather of %0d from %h: burst %0d accepted at %0d, not ahead of burst %0d at %0d", elements, base, b,
                       u_mc.accept_cycle(first + b), b - 1, u_mc.accept_cycle(first + b - 1)));
      end
    end
  endtask

  // Every line of an aligned contiguous gather has a burst of its own. Its read data is held back until every burst
  // is granted and is then offered in the given order of lines, one burst per cycle, after all earlier lines have
  // left, so that the count of each line starts at its own burst or at the line before.
  task automatic ordered_returns(logic [36:0] base, int unsigned order [$]);
    burst_addr_t first;
    burst_addr_t plan [$];
    longint      earlier_worst;
    string       text;
    wait_idle();
    set_host(100, 100, 100, 100);
    set_controller(100, 1, 1, 0, 0, 100, 0);
    u_mc.clear_statistics();
    first = base[36:6];
    model.send(KIND_VL, 8 * order.size(), base, 37'd0);
    for (int k = 0; k < 500 && u_mc.read_total() < order.size(); k++) cycles(1);
    cycles(4);
    foreach (order[k]) plan.push_back(first + burst_addr_t'(order[k]));
    u_mc.plan_returns(plan);
    earlier_worst = worst_latency;
    worst_latency = 0;
    set_controller(100, 1, 1, 0, 100, 100, 0);
    wait_idle();

    text = "";
    foreach (order[k]) begin
      text = {text, $sformatf(" %0d at +%0d", order[k], u_mc.accept_cycle(plan[k]) - u_mc.accept_cycle(plan[0]))};
      if (k != 0 && u_mc.accept_cycle(plan[k]) <= u_mc.accept_cycle(plan[k - 1])) begin
        fail($sformatf("gather of %0d lines from %h: line %0d accepted at %0d, not after line %0d at %0d", order.size(),
                       base, order[k], u_mc.accept_cycle(plan[k]), order[k - 1], u_mc.accept_cycle(plan[k - 1])));
      end
    end
    $display("lines returned in the order%s: worst read-to-line %0d cycles", text, worst_latency);
    if (earlier_worst > worst_latency) worst_latency = earlier_worst;
  endtask

  // RUN: LATENCY
  task automatic test_latency();
    logic [31:0] transpose [64];
    logic [36:0] matrix;
    logic [36:0] list;
    logic [36:0] base;
    logic [36:0] far;
    int unsigned baseline;
    $readmemh("tests/cases/transpose_8x8.hex", transpose);
    set_host(100, 100, 100, 100);
    set_controller(100, 10, 40, 1, 100, 100, 0);

    // 8 x 8 transpose: every burst feeds every line
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        matrix = window(k, 16'h500) + 37'(round * 4096);
        list = new_list(64, 0);
        for (int unsigned i = 0; i < 64; i++) put_index(list, i, transpose[i]);
        model.send(KIND_VLI, 64, matrix, list);
      end
      wait_idle();
      if (round == 1) set_host(100, 100, 60, 100);
    end

    // bursts of one gather returned youngest first, back to back
    reversed_returns(window(0, 16'h602), 32);
    reversed_returns(window(0, 16'h602) + 37'h400, 64);
    reversed_returns(window(0, 16'h602) + 37'h800, 16);

    // three lines in reverse order, and lines 1 to 3 ahead of line 0
    ordered_returns(window(0, 16'h603), '{2, 1, 0});
    ordered_returns(window(2, 16'h603) + 37'h1c0, '{2, 1, 0});
    ordered_returns(window(0, 16'h603) + 37'h400, '{1, 2, 3, 0});
    ordered_returns(window(3, 16'h603) + 37'h7c0, '{1, 2, 3, 0});

    // one element on a rank that is taken away for a while
    set_host(100, 100, 100, 100);
    set_controller(100, 10, 20, 0, 100, 100, 0);
    base = window(1, 16'h100);
    far = window(2, 16'h0) + 37'h40;
    list = new_list(128, 0);
    for (int unsigned i = 0; i < 128; i++) put_index(list, i, (i == 77) ? 32'((far - base) >> 3) : 32'(i));
    u_mc.block_ranks(4'b0100);
    baseline = lines_taken;
    model.send(KIND_VLI, 128, base, list);
    cycles(600);
    if (lines_taken - baseline > 9) fail($sformatf("%0d lines delivered past the line waiting for a stolen rank", lines_taken - baseline));
    u_mc.block_ranks(4'b0000);
    wait_idle();

    // reads outstanding far longer than the engine has tags for
    set_host(100, 100, 100, 100);
    set_controller(100, 250, 400, 1, 100, 100, 0);
    model.send(KIND_VLS, 600, window(3, 16'h600), 37'd64);
    model.send(KIND_VL, 800, window(3, 16'h601), 37'd0);
    wait_idle();

    // stolen ranks under a rank-hopping stride, with lines held back now and then
    set_host(100, 100, 70, 100);
    set_controller(85, 5, 60, 1, 100, 100, 1);
    model.send(KIND_VLS, 400, window(0, 16'h600), 37'((1 << 35) + 64));
    model.send(KIND_VLS, 300, window(0, 16'h600) + 37'h10000, 37'd64);
    for (int k = 0; k < 20; k++) random_descriptor(0);
    wait_idle();
  endtask

  // RUN: APB
  task automatic test_apb();
    logic [31:0] data;
    bit          slverr;
    bit          finished;
    logic [11:0] unmapped [5];
    int unsigned baseline;
    set_host(100, 100, 100, 100);
    set_controller(100, 20, 60, 1, 100, 100, 0);

    // reset values and read-only registers
    apb_expect(REG_CTRL, 0, 32'h1, "CTRL after reset");
    apb_expect(REG_STATUS, 0, 32'hF1, "STATUS when idle");
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_BASE + lanes, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(REG_STATUS, 0, 32'hF1, "STATUS after a write");
    apb_expect(12'h003, ID_BASE + lanes, 32'hFFFF_FFFF, "ID at a byte address");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      logic [11:0] address;
      address = unmapped[k];
      apb_access(0, address, '0, data, slverr, finished);
      if (!finished || !slverr || data != 0) fail($sformatf("read of unmapped %h: error %b data %h", address, slverr, data));
      apb_access(1, address, 32'h1, data, slverr, finished);
      if (!finished || !slverr) fail($sformatf("write to unmapped %h answered no error", address));
    end
    apb_expect(REG_CTRL, 0, 32'h1, "CTRL after unmapped writes");

    // CTRL
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 1, 32'h1, "CTRL after setting HALT");
    apb_write(12'h006, 32'h0);
    apb_expect(REG_CTRL, 0, 32'h1, "CTRL after a write at a byte address");

    // HALT with an idle engine: nothing starts, the queue fills
    apb_write(REG_CTRL, 32'h1);
    u_mc.clear_statistics();
    model.send(KIND_VL, 16, window(0, 16'h100), 37'd0);
    model.send(KIND_VS, 16, window(0, 16'h101), 37'd0);
    model.send(KIND_VLS, 16, window(0, 16'h100), 37'd64);
    cycles(300);
    if (u_mc.presented_total() != 0 || completions_taken != 0) fail("a descriptor ran while HALT was set");
    apb_expect(REG_STATUS, 32'h31, 32'hF1, "STATUS with three descriptors held");
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    apb_expect(REG_STATUS, 0, 32'hF1, "STATUS after the held descriptors ran");
    apb_expect(REG_COMPLETED, 3, 32'hFFFF_FFFF, "COMPLETED after three descriptors");

    // HALT while a long gather runs: it finishes, the next waits
    set_controller(100, 30, 30, 0, 100, 100, 0);
    set_host(100, 100, 50, 100);
    model.send(KIND_VL, 3000, window(1, 16'h100), 37'd0);
    cycles(200);
    apb_write(REG_CTRL, 32'h1);
    baseline = completions_taken;
    u_mc.clear_statistics();
    model.send(KIND_VL, 16, window(2, 16'h100), 37'd0);
    model.send(3'd3, 1, window(2, 16'h100), 37'd0);
    for (int k = 0; k < 5000 && completions_taken == baseline; k++) cycles(10);
    cycles(400);
    for (int unsigned burst = 0; burst < 2; burst++) begin
      if (u_mc.read_count(burst_addr_t'(window(2, 16'h100) >> 6) + burst) != 0) fail("a descriptor started while HALT was set");
    end
    if (completions_taken != baseline + 1) fail("a descriptor completed while HALT was set");
    apb_expect(REG_STATUS, 32'h21, 32'hF1, "STATUS with two descriptors held");
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    set_host(100, 100, 100, 100);

    // COMPLETED counts, a write clears it
    apb_write(REG_COMPLETED, 32'h1234);
    apb_expect(REG_COMPLETED, 0, 32'hFFFF_FFFF, "COMPLETED after a write");
    baseline = completions_taken;
    for (int k = 0; k < 6; k++) random_descriptor(0);
    model.send(3'd7, 3, window(0, 16'h100), 37'd0);
    wait_idle();
    apb_expect(REG_COMPLETED, completions_taken - baseline, 32'hFFFF_FFFF, "COMPLETED after a mix");

    // DROPPED counts beats for tags that are not outstanding
    apb_write(REG_DROPPED, 0);
    u_mc.send_spurious(8'h11);
    u_mc.send_spurious(8'hA2);
    u_mc.send_spurious(8'hFF);
    wait_idle();
    apb_expect(REG_DROPPED, 3, 32'hFFFF_FFFF, "DROPPED after three stray beats");
    apb_write(REG_DROPPED, 0);
    apb_expect(REG_DROPPED, 0, 32'hFFFF_FFFF, "DROPPED after a write");

    // error counters clear on a write
    corrupt(window(3, 16'h100) + 37'h8, 72'(1) << 9);
    corrupt(window(3, 16'h100) + 37'h10, 72'(3) << 9);
    model.send(KIND_VL, 8, window(3, 16'h100), 37'd0);
    wait_idle();
    apb_expect(REG_CORRECTED, 1, 32'hFFFF_FFFF, "CORRECTED after one corrected word");
    apb_expect(REG_UNCORRECTABLE, 1, 32'hFFFF_FFFF, "UNCORRECTABLE after one bad word");
    apb_write(REG_CORRECTED, 32'h5);
    apb_write(REG_UNCORRECTABLE, 32'h0);
    apb_expect(REG_CORRECTED, 0, 32'hFFFF_FFFF, "CORRECTED after a write");
    apb_expect(REG_UNCORRECTABLE, 0, 32'hFFFF_FFFF, "UNCORRECTABLE after a write");

    // back-to-back accesses under traffic
    set_host(80, 80, 80, 80);
    for (int k = 0; k < 20; k++) random_descriptor(0);
    for (int k = 0; k < 12; k++) begin
      apb_expect(REG_ID, ID_BASE + lanes, 32'hFFFF_FFFF, "ID under traffic");
      apb_read(REG_STATUS, data);
      if (data[7:4] > 8) fail($sformatf("STATUS shows %0d queued descriptors", data[7:4]));
    end
    wait_idle();
  endtask

  // RUN: CORE RESET
  task automatic test_core_reset();
    logic [31:0] data;
    bit          slverr;
    bit          finished;
    bit          access_done;
    bit          write;
    int unsigned delay;

    // reset alone in mid-traffic, then a descriptor in the first cycle after it ends
    for (int round = 0; round < 3; round++) begin
      heavy_stalls();
      for (int k = 0; k < 40; k++) random_descriptor(0);
      cycles(random_range(300, 1500));
      core_reset_pulse(4 + round * 3);
      set_host(100, 100, 100, 100);
      model.send((round == 1) ? KIND_VS : KIND_VL, 16, window(round, 16'h101), 37'd0);
      cycles(1);
      heavy_stalls();
      for (int k = 0; k < 15; k++) random_descriptor(0);
      wait_idle();
      apb_expect(REG_CTRL, 0, 32'h1, "CTRL after a core reset");
      apb_expect(REG_COMPLETED, completions_taken, 32'hFFFF_FFFF, "COMPLETED since the core reset");
      apb_expect(REG_CORRECTED, 0, 32'hFFFF_FFFF, "CORRECTED after a core reset");
    end

    // a reset while the controller holds granted reads and writes without data, which it drops; a late beat
    // for one of those reads is then dropped and counted, and nothing else moves
    for (int round = 0; round < 2; round++) begin
      int unsigned waited;
      int unsigned presented;
      logic [31:0] completed;
      set_host(100, 100, 100, 100);
      if (round == 0) begin
        set_controller(100, 400, 600, 1, 100, 0, 0);
        model.send(KIND_VS, 16, window(0, 16'h102), 37'd0);
        model.send(KIND_VSS, 40, window(0, 16'h102) + 37'h0408, 37'd16);
      end else begin
        set_controller(100, 400, 600, 1, 100, 100, 0);
        model.send(KIND_VL, 300, window(1, 16'h102), 37'd0);
      end
      waited = 0;
      while (waited < 3000 && (u_mc.open_reads() < ((round == 0) ? 2 : 30) || (round == 0 && u_mc.open_writes() == 0))) begin
        cycles(1);
        waited++;
      end
      core_reset_pulse(5);
      if (u_mc.reset_reads() < 2 || (round == 0 && u_mc.reset_writes() == 0)) begin
        fail($sformatf("the controller held %0d reads and %0d writes at the core reset, expected reads%s", u_mc.reset_reads(),
                       u_mc.reset_writes(), (round == 0) ? " and writes" : ""));
      end
      full_speed();
      wait_idle();
      apb_write(REG_DROPPED, 0);
      apb_read(REG_COMPLETED, completed);
      presented = u_mc.presented_total();
      u_mc.send_spurious(u_mc.reset_read_tag(u_mc.reset_reads() / 2));
      wait_idle();
      cycles(40);
      apb_expect(REG_DROPPED, 1, 32'hFFFF_FFFF, "DROPPED after a stale beat");
      apb_expect(REG_COMPLETED, completed, 32'hFFFF_FFFF, "COMPLETED after a stale beat");
      apb_expect(REG_CORRECTED, 0, 32'hFFFF_FFFF, "CORRECTED after a stale beat");
      apb_expect(REG_UNCORRECTABLE, 0, 32'hFFFF_FFFF, "UNCORRECTABLE after a stale beat");
      apb_expect(REG_STATUS, 0, 32'hF1, "STATUS after a stale beat");
      if (u_mc.presented_total() != presented) fail("a request was presented after a stale beat");
      apb_write(REG_DROPPED, 0);

      // the dropped tags are issued again
      heavy_stalls();
      for (int k = 0; k < 10; k++) random_descriptor(0);
      model.send(KIND_VL, 200, window(2, 16'h102), 37'd0);
      wait_idle();
    end

    // A reset while the row-hit table holds gather reads that the controller has not granted. The interface
    // specification (Resets) drops queued and executing descriptors and has the controller abandon the engine's
    // requests, so with no descriptor after the reset the request port stays quiet.
    for (int round = 0; round < 2; round++) begin
      int unsigned presented;
      set_host(100, 100, 100, 100);
      set_controller(0, 24, 24, 0, 100, 100, 0);
      model.send(KIND_VLS, 48, window(round, 16'h103), 37'd24);
      model.send(KIND_VL, 100, window(round + 1, 16'h103) + 37'h1008, 37'd0);
      cycles(150 + round * 50);
      if (!mc_req_valid) fail("no request stood at the port when the core reset came, so the case tests nothing");
      core_reset_pulse(5);
      full_speed();
      presented = u_mc.presented_total();
      cycles(200);
      if (u_mc.presented_total() != presented) begin
        fail($sformatf("a request stood at the port in %0d cycles after a core reset, with no descriptor since",
                       u_mc.presented_total() - presented));
      end
      wait_idle();
    end

    // APB accesses during a long core reset answer an error and change nothing
    apb_write(REG_CTRL, 32'h1);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 0;
    cycles(20);
    apb_access(1, REG_CTRL, 32'h1, data, slverr, finished);
    if (!finished || !slverr) fail("write of CTRL during a core reset answered no error");
    apb_access(0, REG_ID, '0, data, slverr, finished);
    if (!finished || !slverr) fail("read of ID during a core reset answered no error");
    apb_access(1, REG_COMPLETED, 32'h0, data, slverr, finished);
    if (!finished || !slverr) fail("write of COMPLETED during a core reset answered no error");
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1;
    repeat (3) @(posedge core_clk);
    apb_expect(REG_ID, ID_BASE + lanes, 32'hFFFF_FFFF, "ID in the first access after a core reset");
    apb_expect(REG_CTRL, 0, 32'h1, "CTRL after writes during a core reset");

    // core reset arriving while an APB access crosses
    for (int round = 0; round < 8; round++) begin
      write = round % 2;
      delay = random_range(0, 60);
      access_done = 0;
      heavy_stalls();
      for (int k = 0; k < 10; k++) random_descriptor(0);
      fork
        begin
          if (write) apb_access(1, REG_CTRL, 32'h1, data, slverr, finished);
          else apb_access(0, REG_ID, '0, data, slverr, finished);
          access_done = 1;
        end
        begin
          cycles(delay);
          @(posedge core_clk);
          #(core_period_ns / 4.0);
          core_rst_n = 0;
          cycles(8);
          while (!access_done) cycles(1);
          cycles(4);
          @(posedge core_clk);
          #(core_period_ns / 4.0);
          core_rst_n = 1;
          repeat (3) @(posedge core_clk);
        end
      join
      if (!finished) fail("APB access cut off by a core reset never ended");
      if (!write && !slverr && data != ID_BASE + lanes) fail($sformatf("read of ID across a core reset ended OKAY with %h", data));
      apb_expect(REG_CTRL, 0, 32'h1, "CTRL after a write across a core reset");
      wait_idle();
    end
  endtask

  // RUN: APB RESET
  task automatic apb_reset_pulse(int unsigned length);
    @(posedge apb_clk);
    #(apb_period_ns / 4.0);
    apb_rst_n = 0;
    repeat (length) @(posedge apb_clk);
    #(apb_period_ns / 4.0);
    apb_rst_n = 1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit          slverr;
    bit          finished;
    int unsigned baseline;
    heavy_stalls();
    apb_write(REG_COMPLETED, 0);
    baseline = completions_taken;
    for (int k = 0; k < 60; k++) random_descriptor(0);

    for (int round = 0; round < 4; round++) begin
      cycles(random_range(100, 600));

      // an access cut off by the reset, held on the bus through it
      @(negedge apb_clk);
      apb_setup(round % 2, (round % 2) ? REG_CTRL : REG_STATUS, 32'h0);
      @(negedge apb_clk);
      apb_penable <= 1;
      repeat (round % 3) @(negedge apb_clk);
      apb_reset_pulse(4 + round);

      // first access in the first cycle after the reset ends: its setup phase is sampled at the 4th rising edge
      // after the release, the first that the interface specification (Resets) lets take a transfer
      repeat (4) @(negedge apb_clk);
      apb_setup(0, REG_ID, 32'h0);
      apb_complete(data, slverr, finished);
      if (!finished || slverr || data != ID_BASE + lanes) begin
        fail($sformatf("first access after an APB reset: ended %b error %b data %h", finished, slverr, data));
      end
      apb_expect(REG_CTRL, 0, 32'h1, "CTRL after an APB reset");
    end
    wait_idle();
    apb_expect(REG_COMPLETED, completions_taken - baseline, 32'hFFFF_FFFF, "COMPLETED across APB resets");

    // HALT survives an APB reset
    apb_write(REG_CTRL, 32'h1);
    cycles(200);
    for (int k = 0; k < 6; k++) random_descriptor(0);
    apb_reset_pulse(6);
    cycles(300);
    apb_expect(REG_CTRL, 1, 32'h1, "CTRL after an APB reset");
    apb_read(REG_STATUS, data);
    if (!data[0] || data[7:4] == 0) fail($sformatf("STATUS %h with HALT set and descriptors sent", data));
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    apb_expect(REG_COMPLETED, completions_taken - baseline, 32'hFFFF_FFFF, "COMPLETED after HALT and an APB reset");
  endtask

  // MAIN
  initial begin
    errors = 0;
    error_limit = 30;
    void'($value$plusargs("error_limit=%d", error_limit));
    edge_count = 0;
    run_limit = 300000;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    model = new();

    line_take_cycles.delete();
    accepted_limit = 0;
    desc_hold = 0;
    beat_hold = 0;
    line_hold = 0;
    cpl_hold = 0;
    lines_taken = 0;
    completions_taken = 0;
    descs_taken = 0;
    beats_taken = 0;
    last_line_taken = 0;
    worst_latency = 0;
    worst_from_presentation = 0;
    reset_flushed = 0;
    powering_up = 1;
    release_left = 3;
    reset_edges = 0;
    errors_seeded = 0;
    apb_reset_edges = 0;
    apb_release_left = 0;
    index_cursor = window(3, 16'hF000);
    full_speed();

    core_rst_n = 0;
    apb_rst_n = 0;
    host_desc_valid = 0;
    host_desc_data = '0;
    host_wr_valid = 0;
    host_wr_data = '0;
    host_rd_ready = 0;
    host_cpl_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    // both resets, with both clocks running
    repeat (5) @(posedge apb_clk);
    #(apb_period_ns / 4.0);
    apb_rst_n = 1;
    repeat (10) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1;
    repeat (4) @(posedge core_clk);
    // the APB side takes a transfer from the 4th apb_clk edge after its release (interface specification, Resets)
    repeat (4) @(posedge apb_clk);

    apb_read(REG_ID, lanes);
    if (lanes[31:8] != ID_BASE[31:8] || lanes[7:0] < 2 || lanes[7:0] > 6) begin
      fail($sformatf("ID reads %h, expected %h plus LANES from 2 to 6", lanes, ID_BASE));
      lanes = 4;
    end else begin
      lanes = lanes[7:0];
    end
    $display("run %s, seed %0d, LANES %0d, core_clk %0.3f ns", test_name, seed, lanes, core_period_ns);

    case (test_name)
      "workload": test_workload();
      "gathers": test_gathers();
      "scatters": test_scatters();
      "stalls": test_stalls();
      "ecc": test_ecc();
      "order": test_order();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "latency": test_latency();
      "random": test_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    wait_idle();
    cycles(50);
    if (!traffic_idle()) fail("traffic after the end of the run");
    compare_memory();

    // no beat was dropped, and clean memory gives clean counters
    apb_expect(REG_DROPPED, 0, 32'hFFFF_FFFF, "DROPPED at the end of the run");
    if (!errors_seeded) begin
      apb_expect(REG_CORRECTED, 0, 32'hFFFF_FFFF, "CORRECTED at the end of a run without errors");
      apb_expect(REG_UNCORRECTABLE, 0, 32'hFFFF_FFFF, "UNCORRECTABLE at the end of a run without errors");
    end
    $display("%0d cycles, lines %0d, completions %0d, descriptors %0d, scatter beats %0d, worst read-to-line %0d cycles",
             edge_count, lines_taken, completions_taken, descs_taken, beats_taken, worst_latency);
    finish_run();
  end

endmodule
