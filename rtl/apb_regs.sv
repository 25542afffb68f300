// APB3 control and status registers, reached from apb_clk through a request and acknowledge handshake.
module apb_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,   // the domain reset one cycle ahead, for the gate reset
  input  logic        apb_core_rst_n,    // APB reset synchronized into clk
  input  logic        test_mode,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_port_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // STATUS AND EVENTS
  input  logic        busy,
  input  logic [3:0]  queued,
  input  logic [3:0]  ecc_corrected,
  input  logic [3:0]  ecc_uncorrectable,
  input  logic        rd_dropped,
  input  logic        cpl_taken,
  output logic        halt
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

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CORRECTED = 10'h004;
  localparam logic [9:0] WORD_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] WORD_DROPPED = 10'h006;
  localparam logic [9:0] WORD_COMPLETED = 10'h007;
  localparam logic [31:0] ID_VALUE = 32'h4753_4500 + 32'(LANES);

  // CROSSING
  logic        request;           // toggles once per access, apb_clk
  logic        acknowledge;       // follows request once the access is done, clk
  logic        response_error;
  logic [31:0] response_data;

  // APB SIDE
  // Each access toggles request in its setup phase. Address, direction and the CTRL bit are held until the
  // acknowledge comes back, so the core side can sample them as quasi-static.
  logic        waiting;
  logic        acknowledge_apb;
  logic        setup;
  logic        respond;
  logic [9:0]  held_word;
  logic        held_write;
  logic        held_halt;         // CTRL holds the only writable bit
  logic        gclk_answer;

  assign setup = apb_psel & ~apb_penable;
  assign respond = waiting & (acknowledge_apb == request);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else if (setup) begin
      request <= ~request;
      waiting <= 1'b1;
    end else if (respond) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (setup) begin
      held_word <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_halt <= apb_pwdata[0];
    end
  end

  gse_sync #(.STAGES(2)) u_acknowledge_sync (.clk(apb_clk), .rst_n(apb_rst_n), .d(acknowledge), .q(acknowledge_apb));

  always_ff @(posedge apb_clk) begin
    if (!apb_port_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  gse_clock_gate u_cg_answer (.clk(apb_clk), .rst_n(apb_rst_n), .enable(respond), .test_enable(test_mode), .gclk(gclk_answer));

  // The gate is open during reset, so the error flag is cleared there and never shows the unreset held word.
  always_ff @(posedge gclk_answer) begin
    apb_prdata <= response_data;
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= response_error;
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  // This side is reset by the APB reset only, so it keeps answering while the core is in reset. It then
  // answers at once with an error and touches no register.
  logic        request_core;
  logic        new_request;
  logic        write_access;
  logic        word_valid;
  logic [31:0] read_data;
  logic        gclk_response;

  gse_sync #(.STAGES(3)) u_request_sync (.clk(clk), .rst_n(apb_core_rst_n), .d(request), .q(request_core));

  assign new_request = request_core ^ acknowledge;
  assign write_access = new_request & rst_n & held_write;

  always_ff @(posedge clk) begin
    if (!apb_core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  gse_clock_gate u_cg_response (.clk(clk), .rst_n(apb_core_rst_n), .enable(new_request), .test_enable(test_mode), .gclk(gclk_response));

  always_ff @(posedge gclk_response) begin
    response_data <= read_data;
    response_error <= ~rst_n | ~word_valid;
  end

  // INPUT REGISTERS
  // Status and events come from across the die and are registered before they reach a counter.
  logic       busy_status;
  logic [3:0] queued_status;
  logic [3:0] corrected_events;
  logic [3:0] uncorrectable_events;
  logic       dropped_event;
  logic       completed_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_status <= 1'b0;
      queued_status <= 4'd0;
      corrected_events <= 4'd0;
      uncorrectable_events <= 4'd0;
      dropped_event <= 1'b0;
      completed_event <= 1'b0;
    end else begin
      busy_status <= busy;
      queued_status <= queued;
      corrected_events <= ecc_corrected;
      uncorrectable_events <= ecc_uncorrectable;
      dropped_event <= rd_dropped;
      completed_event <= cpl_taken;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt <= 1'b0;
    end else if (write_access && held_word == WORD_CTRL) begin
      halt <= held_halt;
    end
  end

  // COUNTERS
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] dropped_count;
  logic [31:0] completed_count;
  logic        completed_clear;
  logic        gclk_completed;

  apb_regs_counter u_corrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_access && held_word == WORD_CORRECTED),
    .increment (corrected_events),
    .count     (corrected_count)
  );

  apb_regs_counter u_uncorrectable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_access && held_word == WORD_UNCORRECTABLE),
    .increment (uncorrectable_events),
    .count     (uncorrectable_count)
  );

  apb_regs_counter u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (write_access && held_word == WORD_DROPPED),
    .increment ({3'd0, dropped_event}),
    .count     (dropped_count)
  );

  // COMPLETED wraps instead of saturating.
  assign completed_clear = write_access && held_word == WORD_COMPLETED;

  gse_clock_gate u_cg_completed (.clk(clk), .rst_n(gate_rst_n), .enable(completed_clear | completed_event), .test_enable(test_mode), .gclk(gclk_completed));

  always_ff @(posedge gclk_completed) begin
    if (!rst_n) begin
      completed_count <= '0;
    end else begin
      completed_count <= (completed_clear ? 32'd0 : completed_count) + {31'd0, completed_event};
    end
  end

  // READ
  always_comb begin
    word_valid = 1'b1;
    read_data = '0;
    case (held_word)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data = {31'd0, halt};
      WORD_STATUS: read_data = {24'd0, queued_status, 3'd0, busy_status};
      WORD_CORRECTED: read_data = corrected_count;
      WORD_UNCORRECTABLE: read_data = uncorrectable_count;
      WORD_DROPPED: read_data = dropped_count;
      WORD_COMPLETED: read_data = completed_count;
      default: word_valid = 1'b0;
    endcase
  end

endmodule
