// SEC-DED (72,64) encoder for one word, with poison on check bits 0 and 1.
module gse_ecc_encode (
  input  logic [63:0] data,
  input  logic        poison,
  output logic [71:0] codeword
);

  // CHECK BIT MASKS
  // Data bit d takes column h(d), the d-th integer from 3 upward that is not a power of two. Check bit 7 covers
  // the data bits whose column has even weight, which equals the XOR of all data bits and check bits 0 to 6.
  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] masks;
    int               data_bit;
    logic             weight;
    masks = '0;
    data_bit = 0;
    for (int column = 3; column < 72; column++) begin
      if ((column & (column - 1)) != 0) begin
        weight = 1'b0;
        for (int j = 0; j < 7; j++) begin
          masks[j][data_bit] = ((column >> j) & 1) == 1;
          weight ^= ((column >> j) & 1) == 1;
        end
        masks[7][data_bit] = !weight;
        data_bit++;
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] MASKS = check_masks();

  // ENCODE
  logic [7:0] check;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & MASKS[j]);
    end
  end

  assign codeword = {check[7:2], check[1:0] ^ {2{poison}}, data};

endmodule
