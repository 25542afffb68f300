// Types and constants shared by the units of the gather-scatter engine.
package gse_pkg;

  // ADDRESSES
  localparam int ADDR_W = 37;          // byte address
  localparam int WADDR_W = 34;         // word address, byte address bits 36:3
  localparam int LADDR_W = 31;         // burst address, byte address bits 36:6

  // DESCRIPTOR
  localparam logic [2:0] KIND_VL = 3'd0;
  localparam logic [2:0] KIND_VLS = 3'd1;
  localparam logic [2:0] KIND_VLI = 3'd2;
  localparam logic [2:0] KIND_VS = 3'd4;
  localparam logic [2:0] KIND_VSS = 3'd5;
  localparam logic [2:0] KIND_VSI = 3'd6;

  typedef struct packed {
    logic [18:0] reserved_hi;
    logic [36:0] stride;               // byte stride (VLS, VSS) or index list address (VLI, VSI)
    logic [2:0]  reserved_mid;
    logic [36:0] base;
    logic [15:0] count;                // elements minus one
    logic [7:0]  id;
    logic [4:0]  reserved_lo;
    logic [2:0]  kind;
  } desc_t;

  // BURST ADDRESS FIELDS
  typedef struct packed {
    logic [1:0]  rank;
    logic [15:0] row;
    logic [6:0]  col;
    logic [4:0]  bank;
    logic        subch;
  } burst_t;

  // TAGS
  localparam int GATHER_TAGS = 128;
  localparam logic [2:0] TAG_INDEX = 3'b100;    // {3'b100, ring slot[4:0]}
  localparam logic [1:0] TAG_MERGE = 2'b11;     // {2'b11, write-combine line[5:0]}

  // METADATA, ONE BYTE PER ELEMENT OF A REQUEST
  typedef struct packed {
    logic       spare;
    logic       valid;
    logic [2:0] line_word;             // word of the element in its dense line
    logic [2:0] burst_word;            // word of the element in the burst
  } md_pos_t;

  typedef struct packed {
    logic [1:0] spare;
    logic [5:0] slot;                  // assembly slot of the element's line
  } md_slot_t;

  // COMPLETION
  typedef struct packed {
    logic [5:0] zero;
    logic       invalid_kind;
    logic       error;
    logic [7:0] id;
  } cpl_t;

endpackage
