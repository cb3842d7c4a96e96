// Colugo-RSU shared definitions

package rsu_pkg;

  // Array size
  localparam int LANES_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int WARP_LANES = 32;
  localparam int BEAT_LANES = TILES * LANES_PER_TILE;
  localparam int BEATS = WARP_LANES / BEAT_LANES;
  localparam int CHAINS = 4;
  localparam int ENTRIES = 256;
  localparam int SCAN_CHAINS_TILE = 2;
  localparam int SCAN_CHAINS_TOP = 20;

  // Descriptor fields
  localparam int DESC_KIND_LSB = 0;
  localparam int DESC_FORMAT_LSB = 2;
  localparam int DESC_FUNCTION_LSB = 4;
  localparam int DESC_CHAIN_LSB = 7;
  localparam int DESC_FIRST = 9;
  localparam int DESC_FILL = 10;
  localparam int DESC_SPILL = 11;
  localparam int DESC_TOTAL = 12;
  localparam int DESC_ENTRY_LSB = 13;

  // Kinds
  localparam logic [1:0] KIND_REDUCE = 2'd0;
  localparam logic [1:0] KIND_INCLUSIVE = 2'd1;
  localparam logic [1:0] KIND_EXCLUSIVE = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // Formats
  localparam logic [1:0] FORMAT_U32 = 2'd0;
  localparam logic [1:0] FORMAT_S32 = 2'd1;
  localparam logic [1:0] FORMAT_F32 = 2'd2;

  // Functions
  localparam logic [2:0] FUNCTION_ADD = 3'd0;
  localparam logic [2:0] FUNCTION_MIN = 3'd1;
  localparam logic [2:0] FUNCTION_MAX = 3'd2;
  localparam logic [2:0] FUNCTION_AND = 3'd3;
  localparam logic [2:0] FUNCTION_OR = 3'd4;
  localparam logic [2:0] FUNCTION_XOR = 3'd5;

  // Element: segment flag, empty flag, value
  localparam int ELEMENT_BITS = 34;
  localparam int ELEMENT_S = 33;
  localparam int ELEMENT_E = 32;

  localparam logic [31:0] F32_CANONICAL_NAN = 32'h7FC0_0000;

  // Identity of a function in a format
  function automatic logic [31:0] identity(input logic [1:0] format, input logic [2:0] func);
    logic [31:0] value;
    value = 32'h0000_0000;
    case (func)
      FUNCTION_MIN: begin
        if (format == FORMAT_F32) value = 32'h7F80_0000;
        else if (format == FORMAT_S32) value = 32'h7FFF_FFFF;
        else value = 32'hFFFF_FFFF;
      end
      FUNCTION_MAX: begin
        if (format == FORMAT_F32) value = 32'hFF80_0000;
        else if (format == FORMAT_S32) value = 32'h8000_0000;
        else value = 32'h0000_0000;
      end
      FUNCTION_AND: value = 32'hFFFF_FFFF;
      default: value = 32'h0000_0000;
    endcase
    return value;
  endfunction

  // Two-cycle combine in the carry loop
  function automatic logic is_float_arith(input logic [1:0] format, input logic [2:0] func);
    return (format == FORMAT_F32) && (func == FUNCTION_ADD || func == FUNCTION_MIN || func == FUNCTION_MAX);
  endfunction

endpackage
