package gse_tb_pkg;

  // DESCRIPTOR KINDS
  localparam logic [2:0] KIND_VL  = 3'd0;
  localparam logic [2:0] KIND_VLS = 3'd1;
  localparam logic [2:0] KIND_VLI = 3'd2;
  localparam logic [2:0] KIND_VS  = 3'd4;
  localparam logic [2:0] KIND_VSS = 3'd5;
  localparam logic [2:0] KIND_VSI = 3'd6;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_CORRECTED     = 12'h010;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_DROPPED       = 12'h018;
  localparam logic [11:0] REG_COMPLETED     = 12'h01C;
  localparam logic [31:0] ID_BASE           = 32'h4753_4500;

  // ECC STATUS
  localparam logic [1:0] ECC_CLEAN     = 2'd0;
  localparam logic [1:0] ECC_CORRECTED = 2'd1;
  localparam logic [1:0] ECC_BAD       = 2'd2;

  localparam logic [7:0] POISON = 8'h03;  // check bits 0 and 1

  typedef logic [575:0] burst_t;
  typedef logic [30:0]  burst_addr_t;

  // RANDOM NUMBERS
  // One generator for the whole bench, seeded from +seed, so that a run repeats on any simulator. It is a
  // class because Verilator inlines package functions at every call.
  class gse_random;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function int unsigned word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : word() % limit;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int k = 0; k < 16; k++) value[32 * k +: 32] = word();
      return value;
    endfunction

    // Fills the descriptor bits that the engine must ignore with noise
    function logic [127:0] decorate(logic [127:0] desc);
      desc[7:3] = 5'(word());
      desc[71:69] = 3'(word());
      desc[127:109] = 19'(word());
      desc[34:32] = 3'(word());
      case (desc[2:0])
        KIND_VLS, KIND_VSS: desc[74:72] = 3'(word());
        KIND_VLI, KIND_VSI: desc[73:72] = 2'(word());
        default: desc[108:72] = {5'(word()), word()};
      endcase
      return desc;
    endfunction
  endclass

  gse_random rng;

  function automatic void random_seed(int unsigned seed);
    rng = new(seed);
  endfunction

  function automatic int unsigned random_word();
    return rng.word();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return rng.below(limit);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + rng.below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return rng.below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    return rng.line();
  endfunction

  // Events per kilocycle over the middle 80% of a phase; negative when there are too few events
  function automatic real middle_rate(longint times [$], int unsigned scale);
    /* verilator no_inline_task */
    int unsigned first;
    int unsigned last;
    if (times.size() < 20) return -1.0;
    first = times.size() / 10;
    last = times.size() - 1 - times.size() / 10;
    return 1000.0 * real'(scale) * real'(last - first) / real'(times[last] - times[first]);
  endfunction

  function automatic bit is_gather_kind(logic [2:0] kind);
    return kind == KIND_VL || kind == KIND_VLS || kind == KIND_VLI;
  endfunction

  function automatic bit is_scatter_kind(logic [2:0] kind);
    return kind == KIND_VS || kind == KIND_VSS || kind == KIND_VSI;
  endfunction

  function automatic logic [127:0] make_desc(logic [2:0] kind, logic [7:0] id, int unsigned elements,
                                             logic [36:0] base, logic [36:0] stride_or_list);
    /* verilator no_inline_task */
    logic [127:0] desc;
    logic [15:0]  count;
    desc = '0;
    count = 16'(elements - 1);
    desc[2:0] = kind;
    desc[15:8] = id;
    desc[31:16] = count;
    desc[68:32] = base;
    desc[108:72] = stride_or_list;
    return desc;
  endfunction

  // Column of data bit d: the d-th integer from 3 that is not a power of two
  function automatic logic [63:0][6:0] ecc_columns();
    logic [63:0][6:0] columns;
    int unsigned      value;
    int unsigned      bit_index;
    value = 3;
    bit_index = 0;
    while (bit_index < 64) begin
      if ((value & (value - 1)) != 0) begin
        columns[bit_index] = 7'(value);
        bit_index++;
      end
      value++;
    end
    return columns;
  endfunction

  localparam logic [63:0][6:0] COLUMNS = ecc_columns();

  function automatic logic [6:0][63:0] ecc_masks();
    logic [6:0][63:0] masks;
    masks = '0;
    for (int d = 0; d < 64; d++) begin
      for (int j = 0; j < 7; j++) masks[j][d] = COLUMNS[d][j];
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = ecc_masks();

  function automatic logic [6:0] ecc_checks(logic [63:0] data);
    /* verilator no_inline_task */
    logic [6:0] checks;
    for (int j = 0; j < 7; j++) checks[j] = ^(data & CHECK_MASKS[j]);
    return checks;
  endfunction

  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    /* verilator no_inline_task */
    logic [6:0] checks;
    checks = ecc_checks(data);
    return {^{data, checks}, checks, data};
  endfunction

  // Returns the corrected data and the status of one received codeword
  function automatic logic [1:0] ecc_decode(logic [71:0] word, output logic [63:0] data);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    logic       parity;
    syndrome = word[70:64] ^ ecc_checks(word[63:0]);
    parity = ^word;
    data = word[63:0];
    if (!parity) return (syndrome == 0) ? ECC_CLEAN : ECC_BAD;
    if (syndrome == 0) return ECC_CORRECTED;
    if ((syndrome & (syndrome - 1)) == 0) return ECC_CORRECTED;
    for (int d = 0; d < 64; d++) begin
      if (COLUMNS[d] == syndrome) begin
        data[d] = ~data[d];
        return ECC_CORRECTED;
      end
    end
    return ECC_BAD;
  endfunction

  // What a read-merge-rewrite leaves in a word that no element overwrites
  function automatic logic [71:0] ecc_rewrite(logic [71:0] word);
    /* verilator no_inline_task */
    logic [63:0] data;
    logic [1:0]  status;
    status = ecc_decode(word, data);
    if (status == ECC_BAD) return ecc_encode(word[63:0]) ^ {POISON, 64'h0};
    return ecc_encode(data);
  endfunction

  // Start of the 512 KB row that the bench uses as a data window
  function automatic logic [36:0] window(int unsigned rank, int unsigned row);
    /* verilator no_inline_task */
    return {2'(rank), 16'(row), 19'h0};
  endfunction

  // MEMORY CONTENTS
  function automatic logic [63:0] fill_data(burst_addr_t burst, int unsigned word);
    /* verilator no_inline_task */
    logic [63:0] mix;
    mix = {33'h0, burst} * 64'h9E37_79B9_7F4A_7C15;
    mix ^= {29'h0, burst, 4'(word)} << 17;
    mix ^= 64'(word) * 64'hC2B2_AE3D_27D4_EB4F;
    return {mix[31:0] ^ mix[63:32], mix[63:32]};
  endfunction

  function automatic burst_t fill_burst(burst_addr_t burst);
    /* verilator no_inline_task */
    burst_t value;
    for (int w = 0; w < 8; w++) value[72*w +: 72] = ecc_encode(fill_data(burst, w));
    return value;
  endfunction

endpackage
