// Read data port, SEC-DED decode, tag check and dispatch of returned bursts.
module read_path
  import gse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                 port_rst_n,
  input  logic                 test_mode,

  // READ DATA PORT
  input  logic                 mc_rd_valid,
  output logic                 mc_rd_ready,
  input  logic [7:0]           mc_rd_tag,
  input  logic [575:0]         mc_rd_data,

  // GRANTS AND METADATA
  input  logic                 rq_granted,
  input  logic                 rq_write,
  input  logic [7:0]           rq_tag,
  output logic                 md_ren,
  output logic [6:0]           md_raddr,
  input  logic [127:0]         md_rdata,
  output logic                 tag_free,
  output logic [6:0]           tag_free_id,

  // INDEX AND MERGE BURSTS
  output logic                 ird_valid,
  output logic [4:0]           ird_slot,
  output logic [511:0]         ird_data,
  output logic [7:0]           ird_err,
  output logic                 rmw_valid,
  output logic [5:0]           rmw_line,
  output logic [511:0]         rmw_data,
  output logic [7:0]           rmw_err,

  // EVENTS
  output logic [3:0]           ecc_corrected,
  output logic [3:0]           ecc_uncorrectable,
  output logic                 rd_dropped,

  // ASSEMBLY BANKS
  output logic [3:0]           bank_wen,
  output logic [3:0][6:0]      bank_waddr,
  output logic [3:0][63:0]     bank_wdata,
  output logic [7:0]           arrive_valid,
  output logic [7:0][6:0]      arrive_addr,
  output logic [7:0]           arrive_error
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

  // Gather bursts whose bank writes are not planned yet count as two write cycles. Ready falls when the write
  // cycles queued ahead of the next beat would exceed five. This keeps the wait of any burst at the bank writes
  // within the two cycles that the read-to-line bound leaves, and still takes a one-word burst in every cycle.
  localparam int LOAD_LIMIT = 5;

  typedef struct packed {
    logic       valid;
    logic [5:0] slot;
    logic       half;                  // line word bit 2, the bank address bit 0
    logic [2:0] word;                  // word of the burst
  } bank_command_t;

  // PORT REGISTER
  logic         port_valid;
  logic [7:0]   port_tag;
  logic [575:0] port_data;
  logic         gclk_port;

  gse_clock_gate u_cg_port (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (mc_rd_ready),
    .test_enable (test_mode),
    .gclk        (gclk_port)
  );

  always_ff @(posedge gclk_port) begin
    port_tag <= mc_rd_tag;
    port_data <= mc_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mc_rd_valid & mc_rd_ready;
    end
  end

  // SKID BUFFER
  // The entry at the write pointer is free whenever the port register holds a beat, so it takes every beat, and
  // its gate enable needs no decision of the decode stage.
  logic [1:0]   skid_valid;
  logic [7:0]   skid0_tag;
  logic [575:0] skid0_data;
  logic [7:0]   skid1_tag;
  logic [575:0] skid1_data;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_any;
  logic         gclk_skid0;
  logic         gclk_skid1;

  assign skid_any = |skid_valid;

  gse_clock_gate u_cg_skid0 (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (port_valid & ~skid_write_pointer),
    .test_enable (test_mode),
    .gclk        (gclk_skid0)
  );

  gse_clock_gate u_cg_skid1 (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (port_valid & skid_write_pointer),
    .test_enable (test_mode),
    .gclk        (gclk_skid1)
  );

  always_ff @(posedge gclk_skid0) begin
    skid0_tag <= port_tag;
    skid0_data <= port_data;
  end

  always_ff @(posedge gclk_skid1) begin
    skid1_tag <= port_tag;
    skid1_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_valid[skid_write_pointer] <= 1'b1;
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_valid[skid_read_pointer] <= 1'b0;
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // SOURCE OF THE DECODE STAGE
  // The source is the oldest beat: the skid's head, else the port register. The select spans 576 bits, so each
  // codeword has its own copy of the skid's full flags and read pointer. Each copy follows its own state, which
  // also keeps synthesis from merging the copies.
  logic         source_valid;
  logic [7:0]   source_tag;
  logic [575:0] source_code;
  logic         source_outstanding;
  logic         source_take;
  logic         source_accept;
  logic         decoded_take;

  logic [7:0][1:0] copy_full;
  logic [7:0]      copy_read;
  logic [1:0]      push_entry;
  logic [7:0][1:0] pop_entry;

  assign source_valid = skid_any | port_valid;
  assign push_entry = {skid_push & skid_write_pointer, skid_push & ~skid_write_pointer};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      pop_entry[w] = {skid_pop & copy_read[w], skid_pop & ~copy_read[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_full <= '0;
      copy_read <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        copy_full[w] <= (copy_full[w] | push_entry) & ~pop_entry[w];
        copy_read[w] <= copy_read[w] ^ skid_pop;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_source
    logic select_port;
    logic select_skid0;
    logic select_skid1;

    assign select_port = ~|copy_full[w];
    assign select_skid0 = |copy_full[w] & ~copy_read[w];
    assign select_skid1 = |copy_full[w] & copy_read[w];
    assign source_code[72*w +: 72] = ({72{select_port}} & port_data[72*w +: 72])
                                   | ({72{select_skid0}} & skid0_data[72*w +: 72])
                                   | ({72{select_skid1}} & skid1_data[72*w +: 72]);
  end

  always_comb begin
    if (!skid_any) begin
      source_tag = port_tag;
    end else if (skid_read_pointer) begin
      source_tag = skid1_tag;
    end else begin
      source_tag = skid0_tag;
    end
  end

  assign source_take = source_valid & decoded_take;
  assign source_accept = source_take & source_outstanding;

  // The port register always empties, into the decode stage when it is next in line, otherwise into the skid.
  assign skid_pop = skid_any & decoded_take;
  assign skid_push = port_valid & (skid_any | ~decoded_take);

  // OUTSTANDING TAGS
  logic [GATHER_TAGS-1:0] outstanding_gather;
  logic [31:0]            outstanding_index;
  logic [63:0]            outstanding_merge;
  logic                   grant_read;

  assign grant_read = rq_granted & ~rq_write;

  always_comb begin
    source_outstanding = 1'b0;
    if (!source_tag[7]) begin
      source_outstanding = outstanding_gather[source_tag[6:0]];
    end else if (source_tag[6]) begin
      source_outstanding = outstanding_merge[source_tag[5:0]];
    end else if (!source_tag[5]) begin
      source_outstanding = outstanding_index[source_tag[4:0]];
    end
  end

  // A grant and a return of one tag in the same cycle belong to two requests, so the grant wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_gather <= '0;
      outstanding_index <= '0;
      outstanding_merge <= '0;
    end else begin
      for (int t = 0; t < GATHER_TAGS; t++) begin
        if (grant_read && rq_tag == {1'b0, 7'(t)}) begin
          outstanding_gather[t] <= 1'b1;
        end else if (source_accept && source_tag == {1'b0, 7'(t)}) begin
          outstanding_gather[t] <= 1'b0;
        end
      end
      for (int t = 0; t < 32; t++) begin
        if (grant_read && rq_tag == {TAG_INDEX, 5'(t)}) begin
          outstanding_index[t] <= 1'b1;
        end else if (source_accept && source_tag == {TAG_INDEX, 5'(t)}) begin
          outstanding_index[t] <= 1'b0;
        end
      end
      for (int t = 0; t < 64; t++) begin
        if (grant_read && rq_tag == {TAG_MERGE, 6'(t)}) begin
          outstanding_merge[t] <= 1'b1;
        end else if (source_accept && source_tag == {TAG_MERGE, 6'(t)}) begin
          outstanding_merge[t] <= 1'b0;
        end
      end
    end
  end

  // DECODE
  logic [511:0] source_data;
  logic [7:0]   source_corrected;
  logic [7:0]   source_uncorrectable;

  for (genvar w = 0; w < 8; w++) begin : gen_decode
    gse_ecc_decode u_decode (
      .code          (source_code[72 * w +: 72]),
      .data          (source_data[64 * w +: 64]),
      .corrected     (source_corrected[w]),
      .uncorrectable (source_uncorrectable[w])
    );
  end

  // DECODED BURST
  logic         decoded_gather;
  logic         decoded_index;
  logic         decoded_merge;
  logic         decoded_new;
  logic         decoded_stay;
  logic [6:0]   decoded_tag;
  logic [511:0] decoded_data;
  logic [7:0]   decoded_corrected;
  logic [7:0]   decoded_uncorrectable;
  logic         gclk_decoded;
  logic         write_free;

  logic         index_spacing;

  // index_fetch writes a burst as two ring rows, so two index bursts leave at least one cycle apart.
  assign index_spacing = decoded_index & source_valid & source_tag[7] & ~source_tag[6];
  assign decoded_stay = decoded_gather & ~write_free;
  assign decoded_take = ~decoded_stay & ~index_spacing;

  // The register also loads a beat that is dropped or held back, whose flags below stay low, so that the
  // tag lookup stays out of the gate enable.
  gse_clock_gate u_cg_decoded (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (source_valid & ~decoded_stay),
    .test_enable (test_mode),
    .gclk        (gclk_decoded)
  );

  always_ff @(posedge gclk_decoded) begin
    decoded_tag <= source_tag[6:0];
    decoded_data <= source_data;
    decoded_corrected <= source_corrected;
    decoded_uncorrectable <= source_uncorrectable;
  end

  // Tag 101xxxxx is never granted, so an accepted tag with bit 7 set and bit 6 clear is an index tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_gather <= 1'b0;
      decoded_index <= 1'b0;
      decoded_merge <= 1'b0;
      decoded_new <= 1'b0;
    end else begin
      decoded_new <= source_accept;
      if (decoded_take) begin
        decoded_gather <= source_accept & ~source_tag[7];
        decoded_index <= source_accept & source_tag[7] & ~source_tag[6];
        decoded_merge <= source_accept & source_tag[7] & source_tag[6];
      end else begin
        decoded_index <= 1'b0;
        decoded_merge <= 1'b0;
      end
    end
  end

  // INDEX AND MERGE BURSTS
  // These bursts cross the die to index_fetch and wcb, so they leave through a register stage of their own.
  // index_fetch and wcb count the cycle, and the gather path to the assembly banks does not see it.
  logic         far_index;
  logic         far_merge;
  logic [5:0]   far_tag;
  logic [511:0] far_data;
  logic [7:0]   far_err;
  logic         gclk_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_index <= 1'b0;
      far_merge <= 1'b0;
    end else begin
      far_index <= decoded_index;
      far_merge <= decoded_merge;
    end
  end

  gse_clock_gate u_cg_far (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (decoded_index | decoded_merge),
    .test_enable (test_mode),
    .gclk        (gclk_far)
  );

  always_ff @(posedge gclk_far) begin
    far_tag <= decoded_tag[5:0];
    far_data <= decoded_data;
    far_err <= decoded_uncorrectable;
  end

  assign ird_valid = far_index;
  assign ird_slot = far_tag[4:0];
  assign ird_data = far_data;
  assign ird_err = far_err;
  assign rmw_valid = far_merge;
  assign rmw_line = far_tag;
  assign rmw_data = far_data;
  assign rmw_err = far_err;

  // METADATA READ
  // A burst that waits for the bank writes reads its metadata again in every cycle, so no copy is kept.
  assign md_ren = decoded_stay | (source_accept & ~source_tag[7]);
  assign md_raddr = decoded_stay ? decoded_tag : source_tag[6:0];

  // BANK PLAN
  // The first element of a burst in each bank is written in the first cycle, the second in the next.
  md_pos_t [7:0]            element_pos;
  md_slot_t [7:0]           element_slot;
  logic [7:0][1:0]          element_bank;
  bank_command_t [1:0][3:0] plan_command;
  logic                     plan_two;
  logic                     plan_excess;          // a third element in one bank

  assign element_pos = md_rdata[63:0];
  assign element_slot = md_rdata[127:64];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      element_bank[k] = element_pos[k].line_word[1:0];
    end
  end

  always_comb begin
    logic [7:0] hit;
    logic [7:0] first;
    logic [7:0] second;
    plan_two = 1'b0;
    plan_excess = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        hit[k] = element_pos[k].valid & (element_bank[k] == 2'(b));
      end
      first = hit & (~hit + 8'd1);
      second = (hit & ~first) & (~(hit & ~first) + 8'd1);
      plan_command[0][b] = '0;
      plan_command[1][b] = '0;
      for (int k = 0; k < 8; k++) begin
        if (first[k]) begin
          plan_command[0][b] = {1'b1, element_slot[k].slot, element_pos[k].line_word[2], element_pos[k].burst_word};
        end
        if (second[k]) begin
          plan_command[1][b] = {1'b1, element_slot[k].slot, element_pos[k].line_word[2], element_pos[k].burst_word};
        end
      end
      plan_two = plan_two | plan_command[1][b].valid;
      plan_excess = plan_excess | (|(hit & ~first & ~second));
    end
  end

  // BANK WRITES
  logic                     write_valid;
  logic                     write_phase;
  logic                     write_two;
  logic                     write_load;
  bank_command_t [1:0][3:0] write_command;
  logic [511:0]             write_data;
  logic [7:0]               write_uncorrectable;
  logic                     gclk_write;

  assign write_free = ~write_valid | ~write_two | write_phase;
  assign write_load = decoded_gather & write_free;

  gse_clock_gate u_cg_write (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (write_load),
    .test_enable (test_mode),
    .gclk        (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    write_two <= plan_two;
    write_command <= plan_command;
    write_data <= decoded_data;
    write_uncorrectable <= decoded_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      write_valid <= write_load | (write_valid & ~write_free);
      write_phase <= ~write_load & write_valid & ~write_free;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wen[b] = write_valid & write_command[write_phase][b].valid;
      bank_waddr[b] = {write_command[write_phase][b].slot, write_command[write_phase][b].half};
      bank_wdata[b] = write_data[64 * write_command[write_phase][b].word +: 64];
    end
  end

  // Both cycles' words are announced in the first, so that the line can complete one cycle earlier.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      arrive_valid[m] = write_valid & ~write_phase & write_command[m / 4][m % 4].valid;
      arrive_addr[m] = {write_command[m / 4][m % 4].slot, write_command[m / 4][m % 4].half};
      arrive_error[m] = write_uncorrectable[write_command[m / 4][m % 4].word];
    end
  end

  // TAG RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= 1'b0;
    end else begin
      tag_free <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    tag_free_id <= decoded_tag;
  end

  // EVENT COUNTS
  logic [3:0] corrected_count;
  logic [3:0] uncorrectable_count;

  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int w = 0; w < 8; w++) begin
      corrected_count = corrected_count + 4'(decoded_corrected[w]);
      uncorrectable_count = uncorrectable_count + 4'(decoded_uncorrectable[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      rd_dropped <= 1'b0;
    end else begin
      ecc_corrected <= decoded_new ? corrected_count : 4'd0;
      ecc_uncorrectable <= decoded_new ? uncorrectable_count : 4'd0;
      rd_dropped <= source_take & ~source_outstanding;
    end
  end

  // READY
  logic [2:0] held;
  logic [3:0] load;
  logic       write_remaining;

  assign write_remaining = write_valid & write_two & ~write_phase;

  // The skid must hold every beat still in flight should the decode stage stall from now on.
  assign held = 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(port_valid) - 3'(source_take);

  always_comb begin
    load = 4'(write_remaining);
    if (decoded_gather) begin
      load = load + 4'd1 + 4'(plan_two);
    end
    if (skid_valid[0] && !skid0_tag[7]) begin
      load = load + 4'd2;
    end
    if (skid_valid[1] && !skid1_tag[7]) begin
      load = load + 4'd2;
    end
    if (port_valid && !port_tag[7]) begin
      load = load + 4'd2;
    end
    if (mc_rd_ready) begin
      load = load + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mc_rd_ready <= 1'b0;
    end else begin
      mc_rd_ready <= (held + 3'(mc_rd_ready) <= 3'd1) & (load <= 4'(LOAD_LIMIT));
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(port_valid & (&skid_valid)));
  assert property (@(posedge clk) disable iff (!rst_n) copy_full == {8{skid_valid}} && copy_read == {8{skid_read_pointer}});
  assert property (@(posedge clk) disable iff (!rst_n) !(decoded_gather & plan_excess));

endmodule
