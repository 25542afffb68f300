// Index list prefetch into a ring of 32 bursts and index stream to the address generator.
module index_fetch
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                   test_mode,

  // LIST START
  input  logic                   ixs_valid,
  output logic                   ixs_ready,
  input  logic [36:0]            ixs_list,
  input  logic [16:0]            ixs_count,

  // INDICES
  output logic                   ix_valid,
  input  logic                   ix_ready,
  output logic [LANES-1:0]       ix_lane_valid,
  output logic [LANES-1:0][31:0] ix_index,
  output logic [LANES-1:0]       ix_flag,

  // BURST REQUESTS
  output logic                   aux_valid,
  output logic [30:0]            aux_line,
  output logic [7:0]             aux_tag,
  input  logic                   aux_grant,

  // RETURNED BURSTS
  input  logic                   ird_valid,
  input  logic [4:0]             ird_slot,
  input  logic [511:0]           ird_data,
  input  logic [7:0]             ird_err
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

  // LIST STATE
  // Ring position p holds index p mod 8 of row p / 8, and burst r of the list goes to slot r mod 32, so the
  // list start offset in its first burst (list bits 5:2) is also the first ring position.
  logic        active;
  logic [12:0] request_left;           // bursts not yet requested
  logic [30:0] request_line;
  logic [4:0]  request_slot;
  logic [5:0]  ring_used;              // slots requested and not yet read out
  logic [13:0] rows_left;              // rows not yet read
  logic [5:0]  read_row;
  logic [2:0]  position;               // ring position of lane 0 within row A
  logic [16:0] emit_left;              // indices not yet sent
  logic [16:0] last_position;
  logic        start;
  logic        request;
  logic        read;
  logic        free_slot;
  logic        emit;
  logic        shift;
  logic        emit_last;
  logic        crosses;
  logic        row_a_valid;
  logic        row_b_valid;
  logic        gclk_emit;

  assign ixs_ready = ~active;
  assign start = ixs_valid & ixs_ready;
  assign last_position = 17'(ixs_list[5:2]) + ixs_count - 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      request_left <= 13'd0;
      ring_used <= 6'd0;
      rows_left <= 14'd0;
    end else if (start) begin
      active <= 1'b1;
      request_left <= last_position[16:4] + 13'd1;
      rows_left <= last_position[16:3] - 14'(ixs_list[5]) + 14'd1;
    end else begin
      if (emit & emit_last) begin
        active <= 1'b0;
      end
      if (request) begin
        request_left <= request_left - 13'd1;
      end
      if (read) begin
        rows_left <= rows_left - 14'd1;
      end
      ring_used <= ring_used + 6'(request) - 6'(free_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_row <= {5'd0, ixs_list[5]};
      position <= ixs_list[4:2];
    end else begin
      if (read) begin
        read_row <= read_row + 6'd1;
      end
      if (emit) begin
        position <= position + 3'(LANES);
      end
    end
  end

  gse_clock_gate u_cg_emit (.clk(clk), .rst_n(gate_rst_n), .enable(start | emit), .test_enable(test_mode), .gclk(gclk_emit));

  always_ff @(posedge gclk_emit) begin
    emit_left <= start ? ixs_count : emit_left - 17'(LANES);
  end

  // BURST REQUESTS
  // The next request is loaded at the end of the grant pulse cycle, and the granted one is withdrawn in that
  // cycle, so the selector never sees it twice.
  logic aux_load;
  logic request_valid;
  logic gclk_request;

  assign aux_load = ~request_valid | aux_grant;
  assign request = aux_load & active & (request_left != 13'd0) & ~ring_used[5];
  assign aux_valid = request_valid & ~aux_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (aux_load) begin
      request_valid <= request;
    end
  end

  gse_clock_gate u_cg_request (.clk(clk), .rst_n(gate_rst_n), .enable(start | request), .test_enable(test_mode), .gclk(gclk_request));

  always_ff @(posedge gclk_request) begin
    if (start) begin
      request_line <= ixs_list[36:6];
      request_slot <= 5'd0;
    end else begin
      request_line <= request_line + 31'd1;
      request_slot <= request_slot + 5'd1;
      aux_line <= request_line;
      aux_tag <= {TAG_INDEX, request_slot};
    end
  end

  // BURST CAPTURE
  // A returned burst needs two row writes. It is captured first to keep the read path wires off the macro
  // inputs, and it relies on index bursts arriving at least two cycles apart.
  logic [511:0] capture_data;
  logic [4:0]   capture_slot;
  logic         write_low;
  logic         write_high;
  logic [255:0] word_flag;             // one per 64-bit word of the ring, bit 4 * row + word
  logic [63:0]  row_full;
  logic         gclk_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= ird_valid;
      write_high <= write_low;
    end
  end

  gse_clock_gate u_cg_capture (.clk(clk), .rst_n(gate_rst_n), .enable(ird_valid), .test_enable(test_mode), .gclk(gclk_capture));

  always_ff @(posedge gclk_capture) begin
    capture_data <= ird_data;
    capture_slot <= ird_slot;
  end

  for (genvar s = 0; s < 32; s++) begin : g_flag
    always_ff @(posedge clk) begin
      if (ird_valid & (ird_slot == 5'(s))) begin
        word_flag[8*s +: 8] <= ird_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      row_full <= '0;
    end else begin
      if (write_low) begin
        row_full[{capture_slot, 1'b0}] <= 1'b1;
      end
      if (write_high) begin
        row_full[{capture_slot, 1'b1}] <= 1'b1;
      end
      if (read) begin
        row_full[read_row] <= 1'b0;
      end
    end
  end

  // RING ACCESS
  // Writes have the port first. A read leaves a slot free once the last row that the list needs from it is out.
  logic         ring_write;
  logic [5:0]   ring_addr;
  logic [255:0] ring_wdata;
  logic [255:0] ring_rdata;

  assign ring_write = write_low | write_high;
  assign read = active & (rows_left != 14'd0) & row_full[read_row] & (~row_b_valid | shift) & ~ring_write;
  assign free_slot = read & (read_row[0] | (rows_left == 14'd1));
  assign ring_addr = ring_write ? {capture_slot, write_high} : read_row;
  assign ring_wdata = write_high ? capture_data[511:256] : capture_data[255:0];

  gse_sram_64x256 u_ring (
    .clk   (clk),
    .ce    (ring_write | read),
    .we    (ring_write),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  // ROW WINDOW
  // Row A is a register and row B is the macro output, which holds until the next read.
  logic [255:0] row_a;
  logic [3:0]   row_a_flag;
  logic [3:0]   row_b_flag;
  logic         gclk_row;

  assign shift = ~row_a_valid | (emit & crosses);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      row_a_valid <= 1'b0;
      row_b_valid <= 1'b0;
    end else begin
      if (shift) begin
        row_a_valid <= row_b_valid;
      end
      if (read) begin
        row_b_valid <= 1'b1;
      end else if (shift) begin
        row_b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      row_b_flag <= word_flag[4*read_row +: 4];
    end
    if (shift & row_b_valid) begin
      row_a_flag <= row_b_flag;
    end
  end

  gse_clock_gate u_cg_row (.clk(clk), .rst_n(gate_rst_n), .enable(shift & row_b_valid), .test_enable(test_mode), .gclk(gclk_row));

  always_ff @(posedge gclk_row) begin
    row_a <= ring_rdata;
  end

  // BUNDLE EXTRACTION
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_in_b;
  logic [LANES-1:0][31:0] lane_index;
  logic [LANES-1:0]       lane_flag;
  logic                   spare_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] place;

    assign place = {1'b0, position} + 4'(l);
    assign lane_valid[l] = emit_left > 17'(l);
    assign lane_in_b[l] = place[3];
    assign lane_index[l] = place[3] ? ring_rdata[32*place[2:0] +: 32] : row_a[32*place[2:0] +: 32];
    assign lane_flag[l] = lane_valid[l] & (place[3] ? row_b_flag[place[2:1]] : row_a_flag[place[2:1]]);
  end

  assign crosses = ({1'b0, position} + 4'(LANES)) >= 4'd8;
  assign emit_last = emit_left <= 17'(LANES);
  assign emit = active & row_a_valid & (row_b_valid | ~|(lane_valid & lane_in_b)) & ~spare_valid;

  // OUTPUT STAGE
  // The spare register takes a bundle when ix_ready is low, so the ring side never waits on ix_ready.
  logic [LANES-1:0]       spare_lane_valid;
  logic [LANES-1:0][31:0] spare_index;
  logic [LANES-1:0]       spare_flag;
  logic                   out_open;
  logic                   gclk_out;
  logic                   gclk_spare;

  assign out_open = ~ix_valid | ix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ix_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ix_valid <= ~out_open | spare_valid | emit;
      spare_valid <= out_open ? 1'b0 : (spare_valid | emit);
    end
  end

  gse_clock_gate u_cg_out (.clk(clk), .rst_n(gate_rst_n), .enable(out_open & (spare_valid | emit)), .test_enable(test_mode), .gclk(gclk_out));
  gse_clock_gate u_cg_spare (.clk(clk), .rst_n(gate_rst_n), .enable(emit & ~out_open), .test_enable(test_mode), .gclk(gclk_spare));

  always_ff @(posedge gclk_out) begin
    if (spare_valid) begin
      ix_lane_valid <= spare_lane_valid;
      ix_index <= spare_index;
      ix_flag <= spare_flag;
    end else begin
      ix_lane_valid <= lane_valid;
      ix_index <= lane_index;
      ix_flag <= lane_flag;
    end
  end

  always_ff @(posedge gclk_spare) begin
    spare_lane_valid <= lane_valid;
    spare_index <= lane_index;
    spare_flag <= lane_flag;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !ird_valid || !write_low);
  assert property (@(posedge clk) disable iff (!rst_n) !ird_valid || (ring_used != 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n) ring_used <= 6'd32);

endmodule
