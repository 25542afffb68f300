// Element address generator: one descriptor at a time, LANES elements or one burst per cycle.
module addr_gen
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                        test_mode,

  // DESCRIPTOR
  input  logic                        exec_valid,
  output logic                        exec_ready,
  input  desc_t                       exec_desc,

  // INDEX LIST
  output logic                        ixs_valid,
  input  logic                        ixs_ready,
  output logic [36:0]                 ixs_list,
  output logic [16:0]                 ixs_count,
  input  logic                        ix_valid,
  output logic                        ix_ready,
  input  logic [LANES-1:0]            ix_lane_valid,
  input  logic [LANES-1:0][31:0]      ix_index,
  input  logic [LANES-1:0]            ix_flag,

  // GATHER ELEMENTS
  output logic                        g_valid,
  input  logic                        g_ready,
  output logic [LANES-1:0]            g_lane_valid,
  output logic [LANES-1:0][33:0]      g_waddr,
  output logic [LANES-1:0][5:0]       g_slot,
  output logic [LANES-1:0][2:0]       g_word,
  output logic                        g_burst,        // burst bundle: lane 0 holds the first of g_count elements
  output logic [3:0]                  g_count,
  output logic                        hold_valid,
  output logic                        hold_down,
  output logic [30:0]                 hold_line,

  // GATHER LINES
  output logic                        li_valid,
  input  logic                        li_ready,
  output logic [3:0]                  li_count,
  output logic                        li_error,
  output logic                        li_last,
  input  logic                        line_free,

  // SCATTER DATA
  input  logic                        wd_valid,
  output logic                        wd_ready,
  input  logic [511:0]                wd_data,

  // SCATTER ELEMENTS
  output logic                        s_valid,
  input  logic                        s_ready,
  output logic [LANES-1:0]            s_lane_valid,
  output logic [LANES-1:0][33:0]      s_waddr,
  output logic [7:0][63:0]            s_data,         // lane l in word l, or burst word b in word b
  output logic                        s_burst,
  output logic [3:0]                  s_count,
  output logic                        s_last,
  output logic                        s_error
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

  // A multiple m of the stride is formed as the sum of two shifted copies, so that no multiplier is needed.
  function automatic logic [33:0] multiple_high(input int m, input logic [33:0] step);
    if (m >= 4) begin
      return step << 2;
    end else if (m >= 2) begin
      return step << 1;
    end else if (m == 1) begin
      return step;
    end
    return '0;
  endfunction

  function automatic logic [33:0] multiple_low(input int m, input logic [33:0] step);
    if (m == 3 || m == 5) begin
      return step;
    end else if (m == 6) begin
      return step << 1;
    end
    return '0;
  endfunction

  // DESCRIPTOR STATE
  logic        active;
  logic        scatter;
  logic        indexed;
  logic        down;
  logic        burst;                  // contiguous: one burst bundle per cycle
  logic [3:0]  run;                    // elements of the current burst bundle
  logic [2:0]  offset;                 // burst word of element 0, the rotation of a scatter's beats
  logic [16:0] remaining;              // elements not yet generated
  logic [2:0]  word;                   // element number mod 8 of lane 0
  logic [5:0]  slot;                   // assembly slot of lane 0
  logic [33:0] stride;                 // in words
  logic [33:0] lane_addr [LANES];
  logic [6:0]  open_lines;
  logic [3:0]  line_count;
  logic        line_error;
  logic        dropped;
  logic [13:0] beats_left;
  logic [511:0] beat;
  logic        beat_valid;

  logic        prepare;
  logic        switch;
  logic        fire;
  logic        gather_fire;
  logic        scatter_fire;
  logic        out_free;
  logic        last_bundle;            // remaining is at most LANES
  logic        wrap;
  logic        take;
  logic        first_beat;
  logic        gclk_lane;
  logic        gclk_stride;
  logic        gclk_remaining;
  logic        gclk_beat;

  // NEXT DESCRIPTOR
  // A contiguous or strided descriptor waits here while the current one runs. Its first lane addresses are
  // formed during the current last bundle, so the next bundle follows without a gap.
  logic        next_valid;
  logic        next_scatter;
  logic        next_down;
  logic        next_burst;
  logic [3:0]  next_run;
  logic [2:0]  next_offset;
  logic [16:0] next_count;             // elements
  logic [13:0] next_beats;
  logic [33:0] next_base;              // in words
  logic [33:0] next_stride;            // in words
  logic        exec_take;
  logic        exec_indexed;
  logic        start_indexed;
  logic [16:0] start_count;
  logic [13:0] beats_start;
  logic [3:0]  first_run;
  logic        contiguous;
  logic        gclk_next;

  assign exec_indexed = exec_desc.kind[1];
  assign exec_ready = exec_indexed ? (~active & ~next_valid & ixs_ready) : ~next_valid;
  assign exec_take = exec_valid & exec_ready & ~exec_indexed;
  assign start_indexed = exec_valid & exec_ready & exec_indexed;
  assign start_count = {1'b0, exec_desc.count} + 17'd1;
  assign beats_start = 14'(exec_desc.count[15:3]) + 14'd1;

  // VL and VS, and VLS or VSS with a stride of one word, take the burst path. The first bundle runs to the end of
  // the base's burst.
  assign contiguous = ~exec_desc.kind[0] | (exec_desc.stride[36:3] == 34'd1);
  assign first_run = (start_count < 17'(4'd8 - {1'b0, exec_desc.base[5:3]})) ? start_count[3:0]
                                                                            : 4'd8 - {1'b0, exec_desc.base[5:3]};

  assign ixs_valid = exec_valid & exec_indexed & ~active & ~next_valid;
  assign ixs_list = exec_desc.stride;
  assign ixs_count = start_count;

  gse_clock_gate u_cg_next (.clk(clk), .rst_n(gate_rst_n), .enable(exec_take), .test_enable(test_mode), .gclk(gclk_next));

  always_ff @(posedge gclk_next) begin
    next_scatter <= exec_desc.kind[2];
    next_down <= exec_desc.kind[0] & exec_desc.stride[36];
    next_burst <= contiguous;
    next_run <= first_run;
    next_offset <= exec_desc.base[5:3];
    next_count <= start_count;
    next_beats <= beats_start;
    next_base <= exec_desc.base[36:3];
    next_stride <= exec_desc.kind[0] ? exec_desc.stride[36:3] : 34'd1;
  end

  logic [3:0] step;                   // elements in this bundle, when it is not the last

  assign step = burst ? run : 4'(LANES);
  assign wrap = ({1'b0, word} + step) >= 4'd8;

  // The lane adders work for the next descriptor once the current one has no further use for them.
  assign prepare = next_valid & (~active | (~indexed & last_bundle));
  assign switch = next_valid & (~active | (fire & last_bundle & ~indexed));

  // LANES
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_carry;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_drop;
  logic [LANES-1:0]       lane_kept;
  logic [LANES-1:0]       lane_line_end;
  logic [LANES-1:0]       lane_line_start;
  logic [2:0]             lane_word [LANES];
  logic [5:0]             lane_slot [LANES];
  logic [33:0]            lane_sum [LANES];
  logic [33:0]            lane_next [LANES];
  logic [33:0]            lane_out [LANES];
  logic [63:0]            lane_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]  position;
    logic [33:0] term_base;
    logic [33:0] term_high;
    logic [33:0] term_low;

    assign position = {1'b0, word} + 4'(l);
    assign lane_word[l] = position[2:0];
    assign lane_carry[l] = position[3];
    assign lane_slot[l] = slot + 6'(position[3]);
    assign lane_valid[l] = (remaining > 17'(l)) & (~burst | (l == 0));
    assign lane_drop[l] = lane_valid[l] & indexed & ix_flag[l];
    assign lane_kept[l] = lane_valid[l] & ~lane_drop[l];
    assign lane_line_end[l] = lane_valid[l] & (position[2:0] == 3'd7);
    assign lane_line_start[l] = lane_valid[l] & (position[2:0] == 3'd0);

    if (l == LANES - 1) begin : g_end
      assign lane_last[l] = lane_valid[l];
    end else begin : g_mid
      assign lane_last[l] = lane_valid[l] & ~lane_valid[l+1];
    end

    // One adder per lane: the first address of the next descriptor, base plus index, or the next address.
    always_comb begin
      if (prepare) begin
        term_base = next_base;
        term_high = multiple_high(l, next_stride);
        term_low = multiple_low(l, next_stride);
      end else if (indexed) begin
        term_base = lane_addr[0];
        term_high = {2'd0, ix_index[l]};
        term_low = '0;
      end else if (burst) begin
        term_base = lane_addr[l];
        term_high = 34'(run);
        term_low = '0;
      end else begin
        term_base = lane_addr[l];
        term_high = multiple_high(LANES, stride);
        term_low = multiple_low(LANES, stride);
      end
    end

    assign lane_sum[l] = term_base + term_high + term_low;
    assign lane_next[l] = start_indexed ? exec_desc.base[36:3] : lane_sum[l];
    assign lane_out[l] = indexed ? lane_sum[l] : lane_addr[l];
    assign lane_data[l] = position[3] ? wd_data[64*position[2:0] +: 64] : beat[64*position[2:0] +: 64];
  end

  // LINE ACCOUNTING
  // A bundle touches at most two lines: A holds lane 0 and B starts where the word number wraps.
  logic       new_line;
  logic       slot_wait;
  logic       b_exists;
  logic       a_done;
  logic [3:0] a_count;
  logic [3:0] b_count;
  logic       a_error;
  logic       b_error;
  logic       last_carry;

  logic [LANES-1:0] a_kept;
  logic [LANES-1:0] b_kept;

  assign a_kept = lane_kept & ~lane_carry;
  assign b_kept = lane_kept & lane_carry;

  // A burst bundle's run starts at word and continues into the next line past word 7.
  logic [4:0] run_end;                 // word plus run
  logic       run_crosses;
  logic [3:0] run_first;               // elements of the run in line A

  assign run_end = 5'(word) + 5'(run);
  assign run_crosses = run_end > 5'd8;
  assign run_first = run_crosses ? 4'd8 - {1'b0, word} : run;

  always_comb begin
    if (burst) begin
      a_count = line_count + run_first;
      b_count = run - run_first;
    end else begin
      a_count = line_count;
      b_count = '0;
      for (int l = 0; l < LANES; l++) begin
        a_count = a_count + 4'(a_kept[l]);
        b_count = b_count + 4'(b_kept[l]);
      end
    end
  end

  assign a_error = line_error | |(lane_drop & ~lane_carry);
  assign b_error = |(lane_drop & lane_carry);
  assign b_exists = burst ? run_crosses : |(lane_valid & lane_carry);
  assign a_done = last_bundle | (burst ? run_end >= 5'd8 : |lane_line_end);
  assign last_carry = burst ? run_crosses : |(lane_last & lane_carry);
  assign new_line = burst ? (word == 3'd0) | run_crosses : |lane_line_start;
  assign slot_wait = new_line & open_lines[6];

  // BUNDLE ISSUE
  logic [2:0] li_fill;
  logic       li_pend_a;
  logic       li_pend_b;
  logic       li_room;
  logic       scatter_ok;
  logic       needs_beat;              // the burst bundle holds element 8m of the scatter, which opens beat m
  logic       burst_take;

  // Line information is queued only when the coalescer takes a bundle, so the room check also counts the lines
  // of the bundle that still waits in the output register.
  assign out_free = ~(g_valid & ~g_ready) & ~(s_valid & ~s_ready);
  assign li_room = (li_fill + 3'(li_pend_a) + 3'(li_pend_b)) <= 3'd2;
  assign gather_fire = active & ~scatter & out_free & li_room & ~slot_wait & (~indexed | ix_valid);
  assign needs_beat = (lane_addr[0][2:0] <= offset) & ({1'b0, offset} < {1'b0, lane_addr[0][2:0]} + run);
  assign scatter_ok = active & scatter & out_free & (burst | beat_valid) & (~indexed | ix_valid);
  assign scatter_fire = scatter_ok & (burst ? ~needs_beat | wd_valid : ~b_exists | wd_valid);
  assign fire = gather_fire | scatter_fire;
  assign ix_ready = fire & indexed;

  // Beats are taken only while their scatter runs: the beat after the current one when a bundle crosses into
  // it, and the first beat of the next scatter together with the last bundle that needs no further beat. On the
  // burst path a bundle takes the beat that it opens itself, and keeps it rotated for the next bundle.
  assign first_beat = next_valid & next_scatter & ~next_burst &
                      (~active | (scatter_ok & last_bundle & (burst ? ~needs_beat : ~b_exists & ~indexed)));
  assign burst_take = active & scatter & burst & out_free & needs_beat;
  assign wd_ready = (active & scatter & ~burst & (beats_left != 14'd0) & (~beat_valid | (scatter_ok & wrap))) |
                    burst_take | first_beat;
  assign take = wd_ready & wd_valid;

  // CONTROL STATE
  // Every descriptor ends with a last bundle, which returns the line and drop state to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      burst <= 1'b0;
      last_bundle <= 1'b0;
      next_valid <= 1'b0;
      scatter <= 1'b0;
      indexed <= 1'b0;
      down <= 1'b0;
      word <= 3'd0;
      slot <= 6'd0;
      open_lines <= 7'd0;
      line_count <= 4'd0;
      line_error <= 1'b0;
      dropped <= 1'b0;
      beats_left <= 14'd0;
      beat_valid <= 1'b0;
    end else begin
      if (exec_take) begin
        next_valid <= 1'b1;
      end else if (switch) begin
        next_valid <= 1'b0;
      end

      if (switch) begin
        active <= 1'b1;
        scatter <= next_scatter;
        indexed <= 1'b0;
        burst <= next_burst;
        down <= next_down;
      end else if (start_indexed) begin
        active <= 1'b1;
        scatter <= exec_desc.kind[2];
        indexed <= 1'b1;
        burst <= 1'b0;
        down <= 1'b0;
      end else if (fire & last_bundle) begin
        active <= 1'b0;
      end

      if (switch) begin
        last_bundle <= next_count <= (next_burst ? 17'(next_run) : 17'(LANES));
      end else if (start_indexed) begin
        last_bundle <= (start_count <= 17'(LANES));
      end else if (fire) begin
        last_bundle <= burst ? remaining <= 17'(run) + 17'd8 : remaining <= 17'(2 * LANES);
      end

      if (fire) begin
        word <= last_bundle ? 3'd0 : word + 3'(step);
        dropped <= ~last_bundle & (dropped | |lane_drop);
      end

      if (gather_fire) begin
        slot <= last_bundle ? slot + 6'(last_carry) + 6'd1 : slot + 6'(wrap);
        if (b_exists & ~last_bundle) begin
          line_count <= b_count;
          line_error <= b_error;
        end else if (a_done) begin
          line_count <= 4'd0;
          line_error <= 1'b0;
        end else begin
          line_count <= a_count;
          line_error <= a_error;
        end
      end

      if (switch) begin
        beats_left <= next_beats - 14'(first_beat & wd_valid);
        beat_valid <= first_beat & wd_valid;
      end else if (start_indexed) begin
        beats_left <= beats_start;
        beat_valid <= 1'b0;
      end else if (take) begin
        beats_left <= beats_left - 14'd1;
        beat_valid <= 1'b1;
      end else if (scatter_fire & wrap) begin
        beat_valid <= 1'b0;
      end

      open_lines <= open_lines + 7'(gather_fire & new_line) - 7'(line_free);
    end
  end

  // ADDRESS STATE
  gse_clock_gate u_cg_lane (.clk(clk), .rst_n(gate_rst_n), .enable(switch | start_indexed | (fire & ~indexed)), .test_enable(test_mode), .gclk(gclk_lane));
  gse_clock_gate u_cg_stride (.clk(clk), .rst_n(gate_rst_n), .enable(switch), .test_enable(test_mode), .gclk(gclk_stride));
  gse_clock_gate u_cg_remaining (.clk(clk), .rst_n(gate_rst_n), .enable(switch | start_indexed | fire), .test_enable(test_mode), .gclk(gclk_remaining));
  gse_clock_gate u_cg_beat (.clk(clk), .rst_n(gate_rst_n), .enable(take), .test_enable(test_mode), .gclk(gclk_beat));

  always_ff @(posedge gclk_lane) begin
    lane_addr <= lane_next;
  end

  always_ff @(posedge gclk_stride) begin
    stride <= next_stride;
    offset <= next_offset;
  end

  // ROTATION SELECT COPIES
  // The offset selects 512 bits in each of the rotator's three stages and again in the burst word choice. Each burst
  // word's multiplexers read their own copy, loaded with offset, so that no select net drives all 512 bits (plan,
  // high-fanout selects). Each copy has a clock gate of its own, which also keeps synthesis from merging the copies.
  logic [7:0][2:0] offset_copy;
  logic [7:0]      gclk_offset_copy;

  for (genvar b = 0; b < 8; b++) begin : g_offset_copy
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(switch), .test_enable(test_mode), .gclk(gclk_offset_copy[b])
    );

    always_ff @(posedge gclk_offset_copy[b]) begin
      offset_copy[b] <= next_offset;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) offset_copy == {8{offset}});

  // After the first bundle every burst bundle starts at word 0 of its burst.
  logic [16:0] remaining_after;

  assign remaining_after = remaining - 17'(step);

  always_ff @(posedge gclk_remaining) begin
    if (switch) begin
      remaining <= next_count;
      run <= next_run;
    end else if (start_indexed) begin
      remaining <= start_count;
    end else begin
      remaining <= remaining_after;
      run <= (remaining_after >= 17'd8) ? 4'd8 : remaining_after[3:0];
    end
  end

  // BEAT ROTATION
  // On the burst path, word w of beat m belongs to burst word w + offset, so the beat is rotated by the offset. Burst
  // words from the offset up come from the beat that the bundle takes, and those below it from the previous beat,
  // kept rotated. The lane path rotates by 0.
  logic [7:0][2:0]  rotation;             // per burst word, from that word's offset copy
  logic             rotate;
  logic [7:0][63:0] incoming;
  logic [7:0][63:0] rotated_one;
  logic [7:0][63:0] rotated_two;
  logic [7:0][63:0] rotated;

  assign rotate = active & burst & ~first_beat;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotation[b] = rotate ? offset_copy[b] : 3'd0;
    end
  end
  assign incoming = wd_data;

  // Three stages of two-way multiplexers, by one, two and four words
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotated_one[b] = rotation[b][0] ? incoming[(b + 7) % 8] : incoming[b];
    end
    for (int b = 0; b < 8; b++) begin
      rotated_two[b] = rotation[b][1] ? rotated_one[(b + 6) % 8] : rotated_one[b];
    end
    for (int b = 0; b < 8; b++) begin
      rotated[b] = rotation[b][2] ? rotated_two[(b + 4) % 8] : rotated_two[b];
    end
  end

  always_ff @(posedge gclk_beat) begin
    beat <= rotated;
  end

  // OUTPUT REGISTERS
  // The address and lane mask registers serve both element ports, because one descriptor runs at a time.
  logic [LANES-1:0] out_lane_valid;
  logic [33:0]      out_waddr [LANES];
  logic [3:0]       li_a_count;
  logic             li_a_error;
  logic             li_a_last;
  logic [3:0]       li_b_count;
  logic             li_b_error;
  logic             out_burst;
  logic [3:0]       out_count;
  logic             gclk_out;
  logic             gclk_position;
  logic             gclk_data;
  logic             gclk_burst_data;
  logic             gclk_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      s_valid <= 1'b0;
      li_pend_a <= 1'b0;
      li_pend_b <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_free) begin
      g_valid <= gather_fire;
      s_valid <= scatter_fire;
      li_pend_a <= gather_fire & a_done;
      li_pend_b <= gather_fire & b_exists & last_bundle;
      hold_valid <= active & ~scatter & ~indexed & ~burst & ~slot_wait;
    end
  end

  gse_clock_gate u_cg_out (.clk(clk), .rst_n(gate_rst_n), .enable(fire), .test_enable(test_mode), .gclk(gclk_out));
  gse_clock_gate u_cg_position (.clk(clk), .rst_n(gate_rst_n), .enable(gather_fire), .test_enable(test_mode), .gclk(gclk_position));
  gse_clock_gate u_cg_data (.clk(clk), .rst_n(gate_rst_n), .enable(scatter_fire), .test_enable(test_mode), .gclk(gclk_data));
  gse_clock_gate u_cg_burst_data (
    .clk(clk), .rst_n(gate_rst_n), .enable(scatter_fire & burst), .test_enable(test_mode), .gclk(gclk_burst_data)
  );
  gse_clock_gate u_cg_hold (.clk(clk), .rst_n(gate_rst_n), .enable(out_free), .test_enable(test_mode), .gclk(gclk_hold));

  always_ff @(posedge gclk_out) begin
    out_lane_valid <= lane_kept;
    out_waddr <= lane_out;
    out_burst <= burst;
    out_count <= run;
    s_last <= last_bundle;
    s_error <= last_bundle & (dropped | |lane_drop);
  end

  always_ff @(posedge gclk_position) begin
    li_a_count <= a_count;
    li_a_error <= a_error;
    li_a_last <= last_bundle & ~b_exists;
    li_b_count <= b_count;
    li_b_error <= b_error;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_out
    always_ff @(posedge gclk_position) begin
      g_slot[l] <= lane_slot[l];
      g_word[l] <= lane_word[l];
    end

    assign g_waddr[l] = out_waddr[l];
    assign s_waddr[l] = out_waddr[l];
  end

  always_ff @(posedge gclk_hold) begin
    hold_down <= down;
    hold_line <= lane_addr[0][33:3];
  end

  // Scatter data words. A burst bundle puts each element at its burst word.
  logic [7:0][63:0] burst_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      burst_data[b] = (3'(b) >= offset_copy[b]) ? rotated[b] : beat[64 * b +: 64];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_data
    if (b < LANES) begin : g_lane_word
      always_ff @(posedge gclk_data) begin
        s_data[b] <= burst ? burst_data[b] : lane_data[b];
      end
    end else begin : g_burst_word
      always_ff @(posedge gclk_burst_data) begin
        s_data[b] <= burst_data[b];
      end
    end
  end

  assign g_lane_valid = out_lane_valid;
  assign s_lane_valid = out_lane_valid;
  assign g_burst = out_burst;
  assign s_burst = out_burst;
  assign g_count = out_count;
  assign s_count = out_count;

  // LINE INFORMATION QUEUE
  // Entries are pushed when the coalescer takes the bundle, so a line is announced only after its elements.
  logic [5:0] li_entry [4];
  logic [1:0] li_read;
  logic [1:0] li_write;
  logic       li_push;
  logic       li_pop;

  assign li_push = g_valid & g_ready;
  assign li_pop = li_valid & li_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      li_read <= 2'd0;
      li_write <= 2'd0;
      li_fill <= 3'd0;
    end else begin
      if (li_pop) begin
        li_read <= li_read + 2'd1;
      end
      if (li_push) begin
        li_write <= li_write + 2'(li_pend_a) + 2'(li_pend_b);
      end
      li_fill <= li_fill + 3'(li_push & li_pend_a) + 3'(li_push & li_pend_b) - 3'(li_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (li_push & li_pend_a) begin
      li_entry[li_write] <= {li_a_count, li_a_error, li_a_last};
    end
    if (li_push & li_pend_b) begin
      li_entry[li_write + 2'd1] <= {li_b_count, li_b_error, 1'b1};
    end
  end

  assign li_valid = li_fill != 3'd0;
  assign {li_count, li_error, li_last} = li_entry[li_read];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(ix_valid & ix_ready) || (ix_lane_valid == lane_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !line_free || (open_lines != 7'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !li_push || ((li_fill + 3'(li_pend_a) + 3'(li_pend_b)) <= 3'd4));

endmodule
