// Port registers of the host link: skid buffers on the receive ports and output stages on the send ports.
module host_if (
  input  logic         clk,
  input  logic         rst_n,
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

  // DESCRIPTOR SKID BUFFER
  // Entry 0 is the head, so desc_data comes straight from flops.
  logic         desc_full0;
  logic         desc_full1;
  logic [127:0] desc_entry0;
  logic [127:0] desc_entry1;
  logic         desc_push;
  logic         desc_pop;
  logic         desc_full0_next;
  logic         desc_full1_next;
  logic         desc_load0;
  logic         desc_load1;
  logic         gclk_desc0;
  logic         gclk_desc1;

  assign desc_push = host_desc_valid & host_desc_ready;
  assign desc_pop = desc_full0 & desc_ready;
  assign desc_full0_next = desc_full1 | desc_push | (desc_full0 & ~desc_pop);
  assign desc_full1_next = (desc_full1 | (desc_push & desc_full0)) & ~desc_pop;
  assign desc_load0 = (desc_push & ~desc_full0) | (desc_pop & (desc_full1 | desc_push));
  assign desc_load1 = desc_push & desc_full0 & ~desc_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_full0 <= 1'b0;
      desc_full1 <= 1'b0;
    end else begin
      desc_full0 <= desc_full0_next;
      desc_full1 <= desc_full1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_desc_ready <= 1'b0;
    end else begin
      host_desc_ready <= ~desc_full1_next;
    end
  end

  gse_clock_gate u_cg_desc0 (.clk(clk), .rst_n(rst_n), .enable(desc_load0), .test_enable(test_mode), .gclk(gclk_desc0));
  gse_clock_gate u_cg_desc1 (.clk(clk), .rst_n(rst_n), .enable(desc_load1), .test_enable(test_mode), .gclk(gclk_desc1));

  always_ff @(posedge gclk_desc0) begin
    desc_entry0 <= desc_full1 ? desc_entry1 : host_desc_data;
  end

  always_ff @(posedge gclk_desc1) begin
    desc_entry1 <= host_desc_data;
  end

  assign desc_valid = desc_full0;
  assign desc_data = desc_entry0;

  // SCATTER DATA SKID BUFFER
  logic         wr_full0;
  logic         wr_full1;
  logic [511:0] wr_entry0;
  logic [511:0] wr_entry1;
  logic         wr_push;
  logic         wr_pop;
  logic         wr_full0_next;
  logic         wr_full1_next;
  logic         wr_load0;
  logic         wr_load1;
  logic         gclk_wr0;
  logic         gclk_wr1;

  assign wr_push = host_wr_valid & host_wr_ready;
  assign wr_pop = wr_full0 & wd_ready;
  assign wr_full0_next = wr_full1 | wr_push | (wr_full0 & ~wr_pop);
  assign wr_full1_next = (wr_full1 | (wr_push & wr_full0)) & ~wr_pop;
  assign wr_load0 = (wr_push & ~wr_full0) | (wr_pop & (wr_full1 | wr_push));
  assign wr_load1 = wr_push & wr_full0 & ~wr_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_full0 <= 1'b0;
      wr_full1 <= 1'b0;
    end else begin
      wr_full0 <= wr_full0_next;
      wr_full1 <= wr_full1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      host_wr_ready <= 1'b0;
    end else begin
      host_wr_ready <= ~wr_full1_next;
    end
  end

  gse_clock_gate u_cg_wr0 (.clk(clk), .rst_n(rst_n), .enable(wr_load0), .test_enable(test_mode), .gclk(gclk_wr0));
  gse_clock_gate u_cg_wr1 (.clk(clk), .rst_n(rst_n), .enable(wr_load1), .test_enable(test_mode), .gclk(gclk_wr1));

  always_ff @(posedge gclk_wr0) begin
    wr_entry0 <= wr_full1 ? wr_entry1 : host_wr_data;
  end

  always_ff @(posedge gclk_wr1) begin
    wr_entry1 <= host_wr_data;
  end

  assign wd_valid = wr_full0;
  assign wd_data = wr_entry0;

  // GATHER LINE OUTPUT STAGE
  // host_rd_ready is the load enable of the output register, so a beat is never sent twice. The spare register
  // takes the line that arrives while the port stalls, which lets ln_ready be a register.
  logic         rd_spare_valid;
  logic [511:0] rd_spare_data;
  logic         rd_spare_last;
  logic         rd_spare_error;
  logic         rd_push;
  logic         rd_open;
  logic         rd_take;
  logic         rd_spare_valid_next;
  logic         rd_load_out;
  logic         rd_load_spare;
  logic         rd_error_seen;
  logic         gclk_rd_out;
  logic         gclk_rd_spare;

  assign rd_push = ln_valid & ln_ready;
  assign rd_open = host_rd_ready | ~host_rd_valid;
  assign rd_take = host_rd_valid & host_rd_ready;
  assign rd_spare_valid_next = rd_open ? (rd_spare_valid & rd_push) : (rd_spare_valid | rd_push);
  assign rd_load_out = rd_open & (rd_spare_valid | rd_push);
  assign rd_load_spare = rd_push & (rd_spare_valid | ~rd_open);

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

  gse_clock_gate u_cg_rd_out (.clk(clk), .rst_n(rst_n), .enable(rd_load_out), .test_enable(test_mode), .gclk(gclk_rd_out));
  gse_clock_gate u_cg_rd_spare (.clk(clk), .rst_n(rst_n), .enable(rd_load_spare), .test_enable(test_mode), .gclk(gclk_rd_spare));

  always_ff @(posedge gclk_rd_out) begin
    if (rd_spare_valid) begin
      host_rd_data <= rd_spare_data;
      host_rd_last <= rd_spare_last;
      host_rd_error <= rd_spare_error;
    end else begin
      host_rd_data <= ln_data;
      host_rd_last <= ln_last;
      host_rd_error <= ln_error;
    end
  end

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
  logic        cpl_spare_valid;
  logic [15:0] cpl_spare_data;
  logic        cpl_push;
  logic        cpl_open;
  logic        cpl_spare_valid_next;
  logic        cpl_load_out;
  logic        cpl_load_spare;
  logic        gclk_cpl_out;
  logic        gclk_cpl_spare;

  assign cpl_push = cpl_valid & cpl_ready;
  assign cpl_open = host_cpl_ready | ~host_cpl_valid;
  assign cpl_spare_valid_next = cpl_open ? (cpl_spare_valid & cpl_push) : (cpl_spare_valid | cpl_push);
  assign cpl_load_out = cpl_open & (cpl_spare_valid | cpl_push);
  assign cpl_load_spare = cpl_push & (cpl_spare_valid | ~cpl_open);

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

  gse_clock_gate u_cg_cpl_out (.clk(clk), .rst_n(rst_n), .enable(cpl_load_out), .test_enable(test_mode), .gclk(gclk_cpl_out));
  gse_clock_gate u_cg_cpl_spare (.clk(clk), .rst_n(rst_n), .enable(cpl_load_spare), .test_enable(test_mode), .gclk(gclk_cpl_spare));

  always_ff @(posedge gclk_cpl_out) begin
    host_cpl_data <= cpl_spare_valid ? cpl_spare_data : cpl_data;
  end

  always_ff @(posedge gclk_cpl_spare) begin
    cpl_spare_data <= cpl_data;
  end

endmodule
