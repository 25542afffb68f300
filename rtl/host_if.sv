// Port registers of the host link: skid buffers on the receive ports and output stages on the send ports.
module host_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic         port_rst_n,
  input  logic         test_mode,

  // HOST LINK
  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic         host_rd_last,
  output logic         host_rd_error,
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [15:0]  host_cpl_data,

  // DESCRIPTORS AND COMPLETIONS
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [15:0]  cpl_data,
  output logic         gather_done,
  output logic         gather_error,
  output logic         cpl_taken,

  // SCATTER DATA
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [511:0] wd_data,

  // GATHER LINES
  input  logic         ln_valid,
  output logic         ln_ready,
  input  logic [511:0] ln_data,
  input  logic         ln_last,
  input  logic         ln_error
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

  // DESCRIPTOR SKID BUFFER
  // Two entries behind a write and a read pointer. The entry at the write pointer is empty whenever
  // host_desc_ready is high, so it takes the port data in every such cycle, and host_desc_valid only sets its
  // full flag.
  logic [1:0]   desc_full;
  logic [1:0]   desc_full_next;
  logic [1:0]   desc_open;          // entry that takes the port data
  logic [127:0] desc_entry0;
  logic [127:0] desc_entry1;
  logic         desc_write;
  logic         desc_read;
  logic         desc_push;
  logic         desc_pop;
  logic         desc_write_next;
  logic         gclk_desc0;
  logic         gclk_desc1;

  assign desc_push = host_desc_valid & host_desc_ready;
  assign desc_pop = desc_valid & desc_ready;
  assign desc_write_next = desc_write ^ desc_push;

  always_comb begin
    desc_full_next = desc_full;
    if (desc_push) begin
      desc_full_next[desc_write] = 1'b1;
    end
    if (desc_pop) begin
      desc_full_next[desc_read] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_full <= '0;
      desc_write <= 1'b0;
      desc_read <= 1'b0;
    end else begin
      desc_full <= desc_full_next;
      desc_write <= desc_write_next;
      desc_read <= desc_read ^ desc_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_desc_ready <= 1'b0;
      desc_open <= '0;
    end else begin
      host_desc_ready <= ~&desc_full_next;
      desc_open[0] <= ~&desc_full_next & ~desc_write_next;
      desc_open[1] <= ~&desc_full_next & desc_write_next;
    end
  end

  gse_clock_gate u_cg_desc0 (.clk(clk), .rst_n(gate_rst_n), .enable(desc_open[0]), .test_enable(test_mode), .gclk(gclk_desc0));
  gse_clock_gate u_cg_desc1 (.clk(clk), .rst_n(gate_rst_n), .enable(desc_open[1]), .test_enable(test_mode), .gclk(gclk_desc1));

  always_ff @(posedge gclk_desc0) begin
    desc_entry0 <= host_desc_data;
  end

  always_ff @(posedge gclk_desc1) begin
    desc_entry1 <= host_desc_data;
  end

  assign desc_valid = |desc_full;
  assign desc_data = desc_read ? desc_entry1 : desc_entry0;

  // SCATTER DATA PORT REGISTER
  // Each host_wr_data bit drives one port register and nothing else. The beat moves into the skid entry at the
  // write pointer in the next cycle, so host_wr_ready also counts a beat held in the port register. The port
  // register's gates open on copies of host_wr_ready, one per 64-bit word.
  logic         wr_port_valid;
  logic [511:0] wr_port_data;
  logic [7:0]   wr_port_open;
  logic [7:0]   gclk_wr_port;
  logic         wr_push;

  assign wr_push = host_wr_valid & host_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_port_valid <= 1'b0;
    end else begin
      wr_port_valid <= wr_push;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_wr_port
    gse_clock_gate u_cg (
      .clk(clk), .rst_n(gate_rst_n), .enable(wr_port_open[w]), .test_enable(test_mode), .gclk(gclk_wr_port[w])
    );

    always_ff @(posedge gclk_wr_port[w]) begin
      wr_port_data[64*w +: 64] <= host_wr_data[64*w +: 64];
    end
  end

  // SCATTER DATA SKID BUFFER
  // Built as the descriptor one, behind the port register. The entry at the write pointer is empty whenever the
  // port register may hold a beat, so it takes the port register in every such cycle, and wr_port_valid only sets
  // its full flag. The read pointer has a copy per 64-bit word, because it selects all 512 bits. Each copy toggles
  // on its own state, which also keeps synthesis from merging the copies.
  logic [1:0]       wr_full;
  logic [1:0]       wr_full_next;
  logic [1:0]       wr_open;
  logic [511:0]     wr_entry0;
  logic [511:0]     wr_entry1;
  logic             wr_write;
  logic             wr_read;
  logic [7:0]       wr_read_copy;
  logic             wr_pop;
  logic             wr_write_next;
  logic             wr_read_next;
  logic             wr_room;
  logic             gclk_wr0;
  logic             gclk_wr1;

  assign wr_pop = wd_valid & wd_ready;
  assign wr_write_next = wr_write ^ wr_port_valid;
  assign wr_read_next = wr_read ^ wr_pop;

  always_comb begin
    wr_full_next = wr_full;
    if (wr_port_valid) begin
      wr_full_next[wr_write] = 1'b1;
    end
    if (wr_pop) begin
      wr_full_next[wr_read] = 1'b0;
    end
  end

  // A beat taken in the next cycle reaches the entries a cycle after that, so it needs an entry that is empty
  // now and not claimed by a beat taken in this cycle.
  assign wr_room = wr_push ? ~|wr_full_next : ~&wr_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_full <= '0;
      wr_write <= 1'b0;
      wr_read <= 1'b0;
      wr_read_copy <= '0;
    end else begin
      wr_full <= wr_full_next;
      wr_write <= wr_write_next;
      wr_read <= wr_read_next;
      wr_read_copy <= wr_read_copy ^ {8{wr_pop}};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_wr_ready <= 1'b0;
      wr_port_open <= '0;
      wr_open <= '0;
    end else begin
      host_wr_ready <= wr_room;
      wr_port_open <= {8{wr_room}};
      wr_open[0] <= ~wr_full_next[0] & ~wr_write_next;
      wr_open[1] <= ~wr_full_next[1] & wr_write_next;
    end
  end

  gse_clock_gate u_cg_wr0 (.clk(clk), .rst_n(gate_rst_n), .enable(wr_open[0]), .test_enable(test_mode), .gclk(gclk_wr0));
  gse_clock_gate u_cg_wr1 (.clk(clk), .rst_n(gate_rst_n), .enable(wr_open[1]), .test_enable(test_mode), .gclk(gclk_wr1));

  always_ff @(posedge gclk_wr0) begin
    wr_entry0 <= wr_port_data;
  end

  always_ff @(posedge gclk_wr1) begin
    wr_entry1 <= wr_port_data;
  end

  assign wd_valid = |wr_full;

  for (genvar w = 0; w < 8; w++) begin : g_wd_word
    assign wd_data[64*w +: 64] = wr_read_copy[w] ? wr_entry1[64*w +: 64] : wr_entry0[64*w +: 64];
  end

  // GATHER LINE OUTPUT STAGE
  // host_rd_ready selects the hold multiplexer of the ungated output register, so a beat is never sent twice and
  // no port reaches a clock gate. The spare register takes the line that arrives while the port stalls, which
  // lets ln_ready be a register.
  logic         rd_spare_valid;
  logic [511:0] rd_spare_data;
  logic         rd_spare_last;
  logic         rd_spare_error;
  logic         rd_push;
  logic         rd_open;
  logic         rd_take;
  logic         rd_spare_valid_next;
  logic         rd_load_out;
  logic         rd_error_seen;
  logic         gclk_rd_spare;

  assign rd_push = ln_valid & ln_ready;
  assign rd_open = host_rd_ready | ~host_rd_valid;
  assign rd_take = host_rd_valid & host_rd_ready;
  assign rd_spare_valid_next = rd_open ? (rd_spare_valid & rd_push) : (rd_spare_valid | rd_push);
  assign rd_load_out = rd_open & (rd_spare_valid | rd_push);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_rd_valid <= 1'b0;
    end else begin
      host_rd_valid <= ~rd_open | rd_spare_valid | rd_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_spare_valid <= 1'b0;
      ln_ready <= 1'b0;
    end else begin
      rd_spare_valid <= rd_spare_valid_next;
      ln_ready <= ~rd_spare_valid_next;
    end
  end

  // The register also loads during reset, as a gated group would, so host_rd_last and host_rd_error take the
  // assembly's reset values. The three selects are one-hot.
  logic rd_hold;
  logic rd_from_line;
  logic rd_from_spare;

  assign rd_hold = ~rd_load_out & rst_n;
  assign rd_from_line = ~rd_hold & ~rd_spare_valid;
  assign rd_from_spare = ~rd_hold & rd_spare_valid;

  always_ff @(posedge clk) begin
    host_rd_data <= ({512{rd_from_line}} & ln_data)
                  | ({512{rd_from_spare}} & rd_spare_data)
                  | ({512{rd_hold}} & host_rd_data);
    host_rd_last <= (rd_from_line & ln_last) | (rd_from_spare & rd_spare_last) | (rd_hold & host_rd_last);
    host_rd_error <= (rd_from_line & ln_error) | (rd_from_spare & rd_spare_error) | (rd_hold & host_rd_error);
  end

  // A line pushed while the output holds a beat is kept, even when that beat leaves in the same cycle. The spare
  // then stays empty, and the enable needs no port.
  gse_clock_gate u_cg_rd_spare (
    .clk(clk), .rst_n(gate_rst_n), .enable(rd_push & host_rd_valid), .test_enable(test_mode), .gclk(gclk_rd_spare)
  );

  always_ff @(posedge gclk_rd_spare) begin
    rd_spare_data <= ln_data;
    rd_spare_last <= ln_last;
    rd_spare_error <= ln_error;
  end

  // GATHER END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_error_seen <= 1'b0;
      gather_done <= 1'b0;
      gather_error <= 1'b0;
    end else begin
      if (rd_take) begin
        rd_error_seen <= ~host_rd_last & (rd_error_seen | host_rd_error);
      end
      gather_done <= rd_take & host_rd_last;
      gather_error <= rd_take & host_rd_last & (rd_error_seen | host_rd_error);
    end
  end

  // COMPLETION OUTPUT STAGE
  // Built as the gather line stage.
  logic        cpl_spare_valid;
  logic [15:0] cpl_spare_data;
  logic        cpl_push;
  logic        cpl_open;
  logic        cpl_spare_valid_next;
  logic        cpl_load_out;
  logic        gclk_cpl_spare;

  assign cpl_push = cpl_valid & cpl_ready;
  assign cpl_open = host_cpl_ready | ~host_cpl_valid;
  assign cpl_spare_valid_next = cpl_open ? (cpl_spare_valid & cpl_push) : (cpl_spare_valid | cpl_push);
  assign cpl_load_out = cpl_open & (cpl_spare_valid | cpl_push);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_cpl_valid <= 1'b0;
    end else begin
      host_cpl_valid <= ~cpl_open | cpl_spare_valid | cpl_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_spare_valid <= 1'b0;
      cpl_ready <= 1'b0;
      cpl_taken <= 1'b0;
    end else begin
      cpl_spare_valid <= cpl_spare_valid_next;
      cpl_ready <= ~cpl_spare_valid_next;
      cpl_taken <= host_cpl_valid & host_cpl_ready;
    end
  end

  logic cpl_hold;
  logic cpl_from_queue;
  logic cpl_from_spare;

  assign cpl_hold = ~cpl_load_out & rst_n;
  assign cpl_from_queue = ~cpl_hold & ~cpl_spare_valid;
  assign cpl_from_spare = ~cpl_hold & cpl_spare_valid;

  always_ff @(posedge clk) begin
    host_cpl_data <= ({16{cpl_from_queue}} & cpl_data)
                   | ({16{cpl_from_spare}} & cpl_spare_data)
                   | ({16{cpl_hold}} & host_cpl_data);
  end

  gse_clock_gate u_cg_cpl_spare (
    .clk(clk), .rst_n(gate_rst_n), .enable(cpl_push & host_cpl_valid), .test_enable(test_mode), .gclk(gclk_cpl_spare)
  );

  always_ff @(posedge gclk_cpl_spare) begin
    cpl_spare_data <= cpl_data;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) wr_read_copy == {8{wr_read}});
  assert property (@(posedge clk) disable iff (!rst_n) !wr_port_valid || !wr_full[wr_write]);
  assert property (@(posedge clk) disable iff (!rst_n) wr_port_open == {8{host_wr_ready}});

endmodule
