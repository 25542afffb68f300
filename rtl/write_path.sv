// Write path that encodes and stages write-combine lines and sends their data on mc_wr in grant order.
module write_path (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic           port_rst_n,
  input  logic           test_mode,

  // LINES FROM THE WRITE-COMBINE BUFFER
  input  logic           wl_valid,
  input  logic           wl_end,
  input  logic           wl_error,
  input  logic [30:0]    wl_line,
  input  logic [5:0]     wl_slot,
  input  logic           wl_release,
  input  logic [511:0]   wl_data,
  input  logic [7:0]     wl_poison,
  output logic           wl_credit,
  output logic           slot_free,
  output logic [5:0]     slot_free_id,
  input  logic [30:0]    victim_line,
  output logic           victim_pending,

  // WRITE REQUESTS (AUXILIARY SOURCE 0)
  output logic           aux_valid,
  output logic [30:0]    aux_line,
  output logic [7:0]     aux_tag,
  input  logic           aux_grant,

  // WRITE DATA PORT
  output logic           mc_wr_valid,
  input  logic           mc_wr_ready,
  output logic [575:0]   mc_wr_data,

  // COMPLETION
  output logic           scatter_done,
  output logic           scatter_error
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

  localparam int DEPTH = 4;

  // STAGING
  // Items are lines or end-of-descriptor markers, kept in arrival order. Pointers carry one wrap bit. The entry
  // at the tail is free unless all four are in use, so it takes the wl_ inputs in every cycle and wl_valid only
  // moves the tail. The entry's gate enable is then a register.
  logic [DEPTH-1:0]            stage_end;
  logic [DEPTH-1:0]            stage_error;
  logic [DEPTH-1:0]            stage_release;
  logic [DEPTH-1:0][5:0]       stage_slot;
  logic [DEPTH-1:0][30:0]      stage_line;
  logic [DEPTH-1:0][511:0]     stage_data;
  logic [DEPTH-1:0][7:0]       stage_poison;
  logic [2:0]                  tail;
  logic [2:0]                  tail_next;
  logic [2:0]                  request_pointer;   // oldest item not yet granted
  logic [2:0]                  send_pointer;      // oldest item not yet sent to the port
  logic [2:0]                  send_next;
  logic                        error_seen;        // merge read with an error since the last marker
  logic [DEPTH-1:0]            stage_open;        // free entry at the tail
  logic [DEPTH-1:0]            gclk_stage;

  assign tail_next = tail + 3'(wl_valid);

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(stage_open[i]), .test_enable(test_mode), .gclk(gclk_stage[i])
    );

    logic         end_flag;
    logic         error_flag;
    logic         release_flag;
    logic [5:0]   slot;
    logic [30:0]  line;
    logic [511:0] data;
    logic [7:0]   poison;

    always_ff @(posedge gclk_stage[i]) begin
      end_flag <= wl_end;
      error_flag <= wl_error | error_seen;
      release_flag <= wl_release;
      slot <= wl_slot;
      line <= wl_line;
      data <= wl_data;
      poison <= wl_poison;
    end

    assign stage_end[i] = end_flag;
    assign stage_error[i] = error_flag;
    assign stage_release[i] = release_flag;
    assign stage_slot[i] = slot;
    assign stage_line[i] = line;
    assign stage_data[i] = data;
    assign stage_poison[i] = poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      error_seen <= 1'b0;
      stage_open <= 4'b0001;
    end else begin
      tail <= tail_next;
      if (wl_valid) begin
        error_seen <= !wl_end & (error_seen | wl_error);
      end
      for (int i = 0; i < DEPTH; i++) begin
        stage_open[i] <= (tail_next[1:0] == 2'(i)) & (tail_next - send_next != 3'(DEPTH));
      end
    end
  end

  // WRITE REQUEST
  logic       request_valid;
  logic       request_release;
  logic [5:0] request_slot;
  logic       grant;
  logic       skip;
  logic [2:0] request_next;
  logic       request_load;
  logic       gclk_request;

  always_comb begin
    grant = request_valid & aux_grant;
    skip = !request_valid & (request_pointer != tail) & stage_end[request_pointer[1:0]];
    request_next = request_pointer + 3'(grant | skip);
    request_load = !request_valid | grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pointer <= '0;
      request_valid <= 1'b0;
      slot_free <= 1'b0;
      slot_free_id <= '0;
    end else begin
      request_pointer <= request_next;
      if (request_load) begin
        request_valid <= (request_next != tail) & !stage_end[request_next[1:0]];
      end
      slot_free <= grant & request_release;
      slot_free_id <= request_slot;
    end
  end

  gse_clock_gate u_cg_request (
    .clk(clk), .rst_n(gate_rst_n), .enable(request_load), .test_enable(test_mode), .gclk(gclk_request)
  );

  logic [30:0] request_line;

  always_ff @(posedge gclk_request) begin
    request_line <= stage_line[request_next[1:0]];
    request_slot <= stage_slot[request_next[1:0]];
    request_release <= stage_release[request_next[1:0]];
  end

  // The next write is shown already in the cycle of the grant pulse, so one write can be granted every two
  // cycles. The selector may pick a source in its pulse cycle.
  always_comb begin
    if (grant) begin
      aux_valid = (request_next != tail) & !stage_end[request_next[1:0]];
      aux_line = stage_line[request_next[1:0]];
      aux_tag = {gse_pkg::TAG_MERGE, stage_slot[request_next[1:0]]};
    end else begin
      aux_valid = request_valid;
      aux_line = request_line;
      aux_tag = {gse_pkg::TAG_MERGE, request_slot};
    end
  end

  // Merge reads must not overtake a write of the same line that is not yet granted.
  logic [2:0]            ungranted;
  logic [DEPTH-1:0][1:0] offset;

  always_comb begin
    ungranted = tail - request_pointer;
    victim_pending = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      offset[i] = 2'(i) - request_pointer[1:0];
      if ({1'b0, offset[i]} < ungranted) begin
        victim_pending |= !stage_end[i] & (stage_line[i] == victim_line);
      end
    end
  end

  // SEND SELECT
  // The oldest unsent entry is selected by a one-hot ring with one copy per codeword, because the select spans the
  // 576 bits of mc_wr_data. Each copy turns on its own state, which also keeps synthesis from merging the copies.
  logic [1:0]            send_slot;
  logic [7:0][DEPTH-1:0] send_select;
  logic                  send_item;
  logic                  push;
  logic                  marker_done;
  logic                  spare_valid;
  logic                  advance;

  assign send_slot = send_pointer[1:0];
  assign send_item = send_pointer != request_pointer;
  assign push = send_item & !stage_end[send_slot] & !spare_valid;
  assign marker_done = send_item & stage_end[send_slot] & !mc_wr_valid & !spare_valid;
  assign advance = push | marker_done;
  assign send_next = send_pointer + 3'(advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pointer <= '0;
      send_select <= {8{4'b0001}};
    end else begin
      send_pointer <= send_next;
      if (advance) begin
        for (int w = 0; w < 8; w++) begin
          send_select[w] <= {send_select[w][DEPTH-2:0], send_select[w][DEPTH-1]};
        end
      end
    end
  end

  // ENCODE
  logic [575:0] encoded;

  for (genvar w = 0; w < 8; w++) begin : g_encode
    logic [63:0] word;
    logic        poison;

    always_comb begin
      word = '0;
      poison = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        word |= send_select[w][i] ? stage_data[i][64*w +: 64] : 64'd0;
        poison |= send_select[w][i] & stage_poison[i][w];
      end
    end

    gse_ecc_encode u_encode (
      .data(word),
      .poison(poison),
      .codeword(encoded[72*w +: 72])
    );
  end

  // PORT REGISTERS
  // mc_wr_ready selects the hold multiplexer of the ungated output register, so no port reaches a clock gate. A
  // spare register behind it keeps the internal ready (spare empty) a register, and its select has one copy per
  // codeword.
  logic [575:0] spare_data;
  logic [7:0]   spare_select;
  logic         spare_valid_next;
  logic         load_out;
  logic         send_load;
  logic         gclk_spare;

  assign load_out = !mc_wr_valid | mc_wr_ready;
  assign send_load = load_out & (spare_valid | push);
  assign spare_valid_next = !load_out & (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mc_wr_valid <= 1'b0;
    end else if (load_out) begin
      mc_wr_valid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_select <= '0;
      wl_credit <= 1'b0;
      scatter_done <= 1'b0;
      scatter_error <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      for (int w = 0; w < 8; w++) begin
        spare_select[w] <= !load_out & (spare_select[w] | push);
      end
      wl_credit <= push | marker_done;
      scatter_done <= marker_done;
      scatter_error <= marker_done & stage_error[send_slot];
    end
  end

  gse_clock_gate u_cg_spare (.clk(clk), .rst_n(gate_rst_n), .enable(push), .test_enable(test_mode), .gclk(gclk_spare));

  always_ff @(posedge gclk_spare) begin
    spare_data <= encoded;
  end

  for (genvar w = 0; w < 8; w++) begin : g_out
    logic from_spare;
    logic from_encoder;

    assign from_spare = send_load & spare_select[w];
    assign from_encoder = send_load & ~spare_select[w];

    always_ff @(posedge clk) begin
      mc_wr_data[72*w +: 72] <= ({72{from_spare}} & spare_data[72*w +: 72])
                              | ({72{from_encoder}} & encoded[72*w +: 72])
                              | ({72{~send_load}} & mc_wr_data[72*w +: 72]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!wl_valid || (tail - send_pointer) < 3'(DEPTH));
      assert (!aux_grant || request_valid);
      for (int w = 0; w < 8; w++) begin
        assert (send_select[w] == DEPTH'(1) << send_slot);
        assert (spare_select[w] == spare_valid);
      end
    end
  end

endmodule
