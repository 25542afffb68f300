// Descriptor queue, start rules and in-order completions.
module desc_queue
  import gse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic         test_mode,

  // DESCRIPTORS IN
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // EXECUTION
  output logic         exec_valid,
  input  logic         exec_ready,
  output desc_t        exec_desc,

  // COMPLETION EVENTS
  input  logic         gather_done,
  input  logic         gather_error,
  input  logic         scatter_done,
  input  logic         scatter_error,

  // COMPLETIONS OUT
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_data,

  // CONTROL AND STATUS
  input  logic         halt,
  output logic         busy,
  output logic [3:0]   queued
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

  // Only the fields that a unit uses are stored: base bits 2:0 and list bits 1:0 are ignored.
  typedef struct packed {
    logic [36:2] list;                 // stride or index list address
    logic [36:3] base;
    logic [15:0] count;
    logic [7:0]  id;
    logic [2:0]  kind;
  } entry_t;

  localparam int SPARE = 7;            // entries behind the head register
  localparam int LIST = 16;            // descriptors started and not yet sent as completions

  // QUEUE STORAGE
  // The head sits in its own register, so exec_desc comes from flops. Seven more entries stand behind it.
  entry_t     incoming;
  entry_t     head;
  logic       head_valid;
  entry_t     spare [SPARE];
  logic [2:0] spare_read;
  logic [2:0] spare_write;
  logic [2:0] spare_count;
  logic       push;
  logic       pop;
  logic       head_load;
  logic       spare_load;
  logic [SPARE-1:0] spare_enable;
  logic       gclk_head;
  logic [SPARE-1:0] gclk_spare;

  assign incoming.list = desc_data[108:74];
  assign incoming.base = desc_data[68:35];
  assign incoming.count = desc_data[31:16];
  assign incoming.id = desc_data[15:8];
  assign incoming.kind = desc_data[2:0];

  assign desc_ready = spare_count != 3'(SPARE);
  assign push = desc_valid & desc_ready;
  assign head_load = (push & (~head_valid | (pop & (spare_count == 3'd0)))) | (pop & (spare_count != 3'd0));
  assign spare_load = push & head_valid & ~(pop & (spare_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_read <= 3'd0;
      spare_write <= 3'd0;
      spare_count <= 3'd0;
    end else begin
      if (pop & (spare_count == 3'd0)) begin
        head_valid <= push;
      end else if (push) begin
        head_valid <= 1'b1;
      end
      if (pop & (spare_count != 3'd0)) begin
        spare_read <= (spare_read == 3'(SPARE - 1)) ? 3'd0 : spare_read + 3'd1;
      end
      if (spare_load) begin
        spare_write <= (spare_write == 3'(SPARE - 1)) ? 3'd0 : spare_write + 3'd1;
      end
      spare_count <= spare_count + 3'(spare_load) - 3'(pop & (spare_count != 3'd0));
    end
  end

  gse_clock_gate u_cg_head (.clk(clk), .rst_n(gate_rst_n), .enable(head_load), .test_enable(test_mode), .gclk(gclk_head));

  always_ff @(posedge gclk_head) begin
    head <= (spare_count != 3'd0) ? spare[spare_read] : incoming;
  end

  // Each entry is its own register on its own gate, so that synthesis does not infer a memory.
  for (genvar e = 0; e < SPARE; e++) begin : g_spare
    entry_t stored;

    assign spare_enable[e] = spare_load & (spare_write == 3'(e));

    gse_clock_gate u_cg_spare (.clk(clk), .rst_n(gate_rst_n), .enable(spare_enable[e]), .test_enable(test_mode), .gclk(gclk_spare[e]));

    always_ff @(posedge gclk_spare[e]) begin
      stored <= incoming;
    end

    assign spare[e] = stored;
  end

  // LIST OF STARTED DESCRIPTORS
  // Entries from list_head to list_done have completed and wait for cpl_ready. Entries from list_done to
  // list_tail are in execution, and they are all of one direction, the one in last_scatter.
  logic [7:0] list_id [LIST];
  logic [LIST-1:0] list_error;
  logic [LIST-1:0] list_invalid;
  logic [4:0] list_head;
  logic [4:0] list_done;
  logic [4:0] list_tail;
  logic       last_scatter;
  logic       list_full;
  logic       executing;
  logic       done;
  logic       done_error;
  logic       start;
  logic       start_invalid;
  logic       list_push;

  assign list_full = (list_tail ^ list_head) == 5'b10000;
  assign executing = list_done != list_tail;
  assign done = gather_done | scatter_done;
  assign done_error = (gather_done & gather_error) | (scatter_done & scatter_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= 5'd0;
      list_done <= 5'd0;
      list_tail <= 5'd0;
      last_scatter <= 1'b0;
    end else begin
      if (cpl_valid & cpl_ready) begin
        list_head <= list_head + 5'd1;
      end
      if (done | start_invalid) begin
        list_done <= list_done + 5'd1;
      end
      if (list_push) begin
        list_tail <= list_tail + 5'd1;
      end
      if (start) begin
        last_scatter <= head.kind[2];
      end
    end
  end

  for (genvar e = 0; e < LIST; e++) begin : g_list
    always_ff @(posedge clk) begin
      if (list_push & (list_tail[3:0] == 4'(e))) begin
        list_id[e] <= head.id;
        list_invalid[e] <= start_invalid;
      end
      if (list_push & (list_tail[3:0] == 4'(e))) begin
        list_error[e] <= 1'b0;
      end else if (done & (list_done[3:0] == 4'(e))) begin
        list_error[e] <= done_error;
      end
    end
  end

  assign cpl_valid = list_head != list_done;
  assign cpl_data = {6'd0, list_invalid[list_head[3:0]], list_error[list_head[3:0]], list_id[list_head[3:0]]};

  // START RULES
  // exec_valid falls when halt rises, even before it is taken, so that a descriptor presented to a busy addr_gen
  // does not start during a halt. Nothing in addr_gen acts on exec_valid alone.
  logic head_invalid;
  logic head_indexed;
  logic allowed;

  assign head_invalid = head.kind[1:0] == 2'b11;
  assign head_indexed = head.kind[1:0] == 2'b10;
  assign allowed = ~executing | (last_scatter ? (head.kind[2] & ~head_indexed) : ~head.kind[2]);
  assign start = exec_valid & exec_ready;
  assign start_invalid = head_valid & head_invalid & ~executing & ~list_full & ~halt;
  assign list_push = start | start_invalid;
  assign pop = list_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= ~start & head_valid & ~head_invalid & allowed & ~list_full & ~halt;
    end
  end

  always_comb begin
    exec_desc = '0;
    exec_desc.kind = head.kind;
    exec_desc.id = head.id;
    exec_desc.count = head.count;
    exec_desc.base = {head.base, 3'd0};
    exec_desc.stride = {head.list, 2'd0};
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      queued <= 4'd0;
    end else begin
      busy <= head_valid | (list_head != list_tail);
      queued <= 4'(head_valid) + 4'(spare_count);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(gather_done & scatter_done));
  assert property (@(posedge clk) disable iff (!rst_n) !done || executing);
  assert property (@(posedge clk) disable iff (!rst_n) !exec_valid || (head_valid & ~head_invalid));

endmodule
