// SEC-DED (72,64) decoder for one codeword.
module gse_ecc_decode (
  input  logic [71:0] code,            // data in 63:0, check bits in 71:64
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Column of data bit d: the d-th integer from 3 upwards that is not a power of two.
  function automatic logic [63:0][6:0] column_table();
    int found;
    column_table = '0;
    found = 0;
    for (int value = 3; value < 72; value++) begin
      if ((value & (value - 1)) != 0) begin
        column_table[found] = 7'(value);
        found++;
      end
    end
  endfunction

  localparam logic [63:0][6:0] COLUMN = column_table();

  // SYNDROME
  logic [6:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = code[70:64];
    for (int d = 0; d < 64; d++) begin
      syndrome = syndrome ^ (COLUMN[d] & {7{code[d]}});
    end
  end

  assign parity = ^code;

  // CORRECTION
  logic [63:0] flip;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      flip[d] = parity & (syndrome == COLUMN[d]);
    end
  end

  assign data = code[63:0] ^ flip;

  // A single error with a syndrome above 71 names no bit, so it counts as uncorrectable.
  assign corrected = parity & (syndrome < 7'd72);
  assign uncorrectable = parity ? (syndrome >= 7'd72) : (syndrome != 7'd0);

endmodule
