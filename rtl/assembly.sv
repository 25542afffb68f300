// Gather line assembly in 64 slots over four word banks, lines leaving in order.
module assembly (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic                 test_mode,

  // WORDS FROM THE READ PATH
  input  logic [3:0]           bank_wen,
  input  logic [3:0][6:0]      bank_waddr,
  input  logic [3:0][63:0]     bank_wdata,
  input  logic [7:0]           arrive_valid,
  input  logic [7:0][6:0]      arrive_addr,
  input  logic [7:0]           arrive_error,

  // LINE INFORMATION
  input  logic                 li_valid,
  output logic                 li_ready,
  input  logic [3:0]           li_count,
  input  logic                 li_error,
  input  logic                 li_last,
  output logic                 line_free,

  // DENSE LINES
  output logic                 ln_valid,
  input  logic                 ln_ready,
  output logic [511:0]         ln_data,
  output logic                 ln_last,
  output logic                 ln_error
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

  // Line information never waits. addr_gen keeps at most 64 lines open, so the slot it fills is always free.
  assign li_ready = 1'b1;

  // ARRIVING WORDS
  // Word j of every slot lies in bank j mod 4 at address {s, j[2]}, so each word has one bank that can fill it.
  logic [63:0][7:0] arrive_word;
  logic [63:0]      arrive_slot_error;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      for (int j = 0; j < 8; j++) begin
        arrive_word[s][j] = 1'b0;
        for (int phase = 0; phase < 2; phase++) begin
          if (arrive_valid[4 * phase + j % 4] && arrive_addr[4 * phase + j % 4] == {6'(s), j >= 4}) begin
            arrive_word[s][j] = 1'b1;
          end
        end
      end
      arrive_slot_error[s] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        if (arrive_valid[m] && arrive_error[m] && arrive_addr[m][6:1] == 6'(s)) begin
          arrive_slot_error[s] = 1'b1;
        end
      end
    end
  end

  // SLOT STATE
  logic [63:0][7:0] word_valid;
  logic [63:0]      slot_error;
  logic [63:0]      info_valid;
  logic [63:0][3:0] info_count;
  logic [63:0]      info_last;
  logic [5:0]       info_slot;
  logic [5:0]       out_slot;
  logic             li_take;
  logic             line_leave;

  assign li_take = li_valid & li_ready;
  assign line_leave = ln_valid & ln_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_slot <= '0;
    end else if (li_take) begin
      info_slot <= info_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      slot_error <= '0;
      info_valid <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (line_leave && out_slot == 6'(s)) begin
          word_valid[s] <= '0;
          slot_error[s] <= 1'b0;
          info_valid[s] <= 1'b0;
        end else begin
          word_valid[s] <= word_valid[s] | arrive_word[s];
          slot_error[s] <= slot_error[s] | arrive_slot_error[s] | (li_take & li_error & (info_slot == 6'(s)));
          info_valid[s] <= info_valid[s] | (li_take & (info_slot == 6'(s)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (li_take && info_slot == 6'(s)) begin
        info_count[s] <= li_count;
        info_last[s] <= li_last;
      end
    end
  end

  // HEAD OF LINE
  logic [5:0] head;
  logic [7:0] head_words;
  logic [3:0] head_received;
  logic       head_done;
  logic       done;

  assign head_words = word_valid[head];

  always_comb begin
    head_received = '0;
    for (int j = 0; j < 8; j++) begin
      head_received = head_received + 4'(head_words[j]);
    end
  end

  assign head_done = info_valid[head] & (head_received == info_count[head]);

  // Words are marked in the first write cycle of their burst. The flag lags the marks by one cycle, so the first
  // read of a line comes after its last bank write, because a read in the cycle of a write returns the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= head_done;
    end
  end

  // LINE READ
  // A line is read in two cycles, words 0 to 3 and then 4 to 7. While the line waits for ln_ready, its upper
  // half is read again in every cycle, because the banks give read data only for the cycle after a read.
  logic            read_phase;
  logic            stall;
  logic            start;
  logic            read_enable;
  logic [6:0]      read_addr;
  logic [3:0][63:0] bank_rdata;

  assign stall = ln_valid & ~ln_ready;
  assign start = ~read_phase & done & ~stall;
  assign read_enable = start | read_phase | stall;
  assign read_addr = (read_phase | stall) ? {out_slot, 1'b1} : {head, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      head <= '0;
      ln_valid <= 1'b0;
      line_free <= 1'b0;
    end else begin
      read_phase <= start;
      head <= head + 6'(start);
      ln_valid <= read_phase | stall;
      line_free <= line_leave;
    end
  end

  // BANKS
  gse_rf_128x64 u_bank0 (
    .clk   (clk),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0]),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (bank_rdata[0])
  );

  gse_rf_128x64 u_bank1 (
    .clk   (clk),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1]),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (bank_rdata[1])
  );

  gse_rf_128x64 u_bank2 (
    .clk   (clk),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[2]),
    .wdata (bank_wdata[2]),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (bank_rdata[2])
  );

  gse_rf_128x64 u_bank3 (
    .clk   (clk),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[3]),
    .wdata (bank_wdata[3]),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (bank_rdata[3])
  );

  // LINE REGISTERS
  logic [7:0] line_mask;
  logic       gclk_line;

  gse_clock_gate u_cg_line (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (gclk_line)
  );

  // Reset so that ln_last and ln_error are known before the first line.
  always_ff @(posedge gclk_line) begin
    if (!rst_n) begin
      out_slot <= '0;
      line_mask <= '0;
      ln_last <= 1'b0;
      ln_error <= 1'b0;
    end else begin
      out_slot <= head;
      line_mask <= head_words;
      ln_last <= info_last[head];
      ln_error <= slot_error[head];
    end
  end

  // OUTPUT WORDS
  // Words that never arrived read as zero, whatever the bank holds.
  logic [3:0][63:0] lower_half;
  logic             gclk_lower;

  gse_clock_gate u_cg_lower (
    .clk         (clk),
    .rst_n       (gate_rst_n),
    .enable      (read_phase),
    .test_enable (test_mode),
    .gclk        (gclk_lower)
  );

  always_ff @(posedge gclk_lower) begin
    for (int i = 0; i < 4; i++) begin
      lower_half[i] <= bank_rdata[i] & {64{line_mask[i]}};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ln_data[64 * i +: 64] = lower_half[i];
      ln_data[256 + 64 * i +: 64] = bank_rdata[i] & {64{line_mask[4 + i]}};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(li_take & info_valid[info_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) !(|(arrive_word & word_valid)));

endmodule
