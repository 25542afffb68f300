// Input register pair of the coalescer, with the lane relations of each bundle worked out on arrival.
module coalescer_input
  import gse_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gate_rst_n,   // the unit's gate reset
  input  logic                          test_mode,

  // ELEMENTS
  input  logic                          g_valid,
  output logic                          g_ready,
  input  logic [LANES-1:0]              g_lane_valid,
  input  logic [LANES-1:0][WADDR_W-1:0] g_waddr,
  input  logic [LANES-1:0][5:0]         g_slot,
  input  logic [LANES-1:0][2:0]         g_word,
  input  logic                          g_burst,
  input  logic [3:0]                    g_count,

  // HEAD BUNDLE
  input  logic                          pop,
  output logic                          head_valid,
  output logic [LANES-1:0]              head_lane_valid,
  output logic [LANES-1:0][LADDR_W-1:0] head_burst,
  output logic [LANES-1:0][2:0]         head_burst_word,
  output logic [LANES-1:0][2:0]         head_line_word,
  output logic                          head_run,       // burst bundle: lane 0 starts a run of head_run_count
  output logic [3:0]                    head_run_count,
  output logic [LANES-1:0][5:0]         head_slot,
  output logic [LANES-1:0][1:0]         head_bank,
  output logic [LANES-1:0][LANES-1:0]   head_same,      // [l][m]: earlier lane m has the burst of lane l
  output logic [LANES-1:0][LANES-1:0]   head_pair,      // [l][m]: earlier lane m also has the bank of lane l
  output logic [LANES-1:0][LANES-1:0]   head_group,     // [l][r]: lane l belongs to the r-th burst of the bundle
  output logic [LANES-1:0]              head_group_used // [r]: the bundle has an r-th burst
);

  typedef struct packed {
    logic                          run;
    logic [3:0]                    run_count;
    logic [LANES-1:0]              lane_valid;
    logic [LANES-1:0][LADDR_W-1:0] burst;
    logic [LANES-1:0][2:0]         burst_word;
    logic [LANES-1:0][2:0]         line_word;
    logic [LANES-1:0][5:0]         slot;
    logic [LANES-1:0][1:0]         bank;
    logic [LANES-1:0][LANES-1:0]   same;
    logic [LANES-1:0][LANES-1:0]   pair;
    logic [LANES-1:0][LANES-1:0]   group;
    logic [LANES-1:0]              group_used;
  } bundle_t;

  // LANE RELATIONS
  bundle_t          incoming;
  logic [LANES-1:0] first;

  always_comb begin
    incoming = '0;
    first = '0;
    incoming.run = g_burst;
    incoming.run_count = g_count;
    for (int l = 0; l < LANES; l++) begin
      incoming.lane_valid[l] = g_lane_valid[l];
      incoming.burst[l] = g_waddr[l][WADDR_W-1:3];
      incoming.burst_word[l] = g_waddr[l][2:0];
      incoming.line_word[l] = g_word[l];
      incoming.slot[l] = g_slot[l];
      incoming.bank[l] = g_word[l][1:0];
    end

    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < l; m++) begin
        incoming.same[l][m] = g_lane_valid[l] & g_lane_valid[m] & (g_waddr[l][WADDR_W-1:3] == g_waddr[m][WADDR_W-1:3]);
        incoming.pair[l][m] = incoming.same[l][m] & (incoming.bank[l] == incoming.bank[m]);
      end
      first[l] = g_lane_valid[l] & ~|incoming.same[l];
    end

    // A leader's rank counts the leaders before it; the other lanes take the rank of their leader.
    for (int l = 0; l < LANES; l++) begin
      if (first[l]) begin
        incoming.group[l][$countones(first & LANES'((1 << l) - 1))] = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < l; m++) begin
        if (incoming.same[l][m] & first[m]) begin
          incoming.group[l] = incoming.group[m];
        end
      end
    end
    for (int r = 0; r < LANES; r++) begin
      incoming.group_used[r] = $countones(first) > r;
    end
  end

  // HEAD AND SPARE REGISTERS
  bundle_t head;
  bundle_t spare;
  logic    spare_valid;
  logic    push;
  logic    head_free;
  logic    head_load;
  logic    spare_load;
  logic    head_valid_next;
  logic    spare_valid_next;
  logic    gclk_head;
  logic    gclk_spare;

  // The loads open for a beat that may arrive (g_ready, a register), not for g_valid, so that no input port reaches a
  // clock gate's enable. A register loaded without a beat keeps its valid flag low.
  assign push = g_valid & g_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (spare_valid | g_ready);
  assign spare_load = g_ready & ~(head_free & ~spare_valid);
  assign head_valid_next = ~head_free | spare_valid | push;
  assign spare_valid_next = head_free ? spare_valid & push : spare_valid | push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      g_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      g_ready <= ~(head_valid_next & spare_valid_next);
    end
  end

  gse_clock_gate u_cg_head (.clk(clk), .rst_n(gate_rst_n), .enable(head_load), .test_enable(test_mode), .gclk(gclk_head));
  gse_clock_gate u_cg_spare (.clk(clk), .rst_n(gate_rst_n), .enable(spare_load), .test_enable(test_mode), .gclk(gclk_spare));

  always_ff @(posedge gclk_head) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge gclk_spare) begin
    spare <= incoming;
  end

  assign head_lane_valid = head.lane_valid;
  assign head_burst = head.burst;
  assign head_burst_word = head.burst_word;
  assign head_line_word = head.line_word;
  assign head_run = head.run;
  assign head_run_count = head.run_count;
  assign head_slot = head.slot;
  assign head_bank = head.bank;
  assign head_same = head.same;
  assign head_pair = head.pair;
  assign head_group = head.group;
  assign head_group_used = head.group_used;

endmodule
