// Shared sizes, request types, phase codes and arithmetic helpers.
package gse_pkg;

  // SIZES
  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int ROW_VALUES = 4;
  localparam int VALUE_BITS = 32;
  localparam int ROW_BITS = ROW_VALUES * VALUE_BITS;
  localparam int GRID = 20;
  localparam int REGIONS = 26;
  localparam int MAX_PARTICLES = 512;

  // BANK OPS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  typedef struct packed {
    logic                valid;
    logic [2:0]          bank;
    logic [7:0]          addr;
    logic [1:0]          op;
    logic [3:0]          mask;
    logic [ROW_BITS-1:0] data;
  } bank_req_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [7:0] addr;
  } bank_read_t;

  // PHASES
  localparam logic [3:0] PH_IDLE = 4'd0;
  localparam logic [3:0] PH_SPREAD = 4'd1;
  localparam logic [3:0] PH_XWAIT = 4'd2;
  localparam logic [3:0] PH_XPASS = 4'd3;
  localparam logic [3:0] PH_YWAIT = 4'd4;
  localparam logic [3:0] PH_YPASS = 4'd5;
  localparam logic [3:0] PH_ZWAIT = 4'd6;
  localparam logic [3:0] PH_ZPASS = 4'd7;
  localparam logic [3:0] PH_GATHER = 4'd8;
  localparam logic [3:0] PH_DRAIN = 4'd9;
  localparam logic [3:0] PH_CLEAR = 4'd10;
  localparam logic [3:0] PH_RCLEAR = 4'd11;

  // HALO MESSAGE TYPES
  localparam logic [1:0] MSG_READY = 2'd0;
  localparam logic [1:0] MSG_SHELL_SUM = 2'd1;
  localparam logic [1:0] MSG_PLANE = 2'd2;
  localparam logic [1:0] MSG_FINAL = 2'd3;

  // GRID MAPPING
  function automatic logic [2:0] bank_of(input logic [4:0] gx, input logic [4:0] gy, input logic [4:0] gz);
    logic [2:0] k;
    logic       f;
    k = gx[4:2];
    f = k[0] ^ gz[0] ^ gy[2];
    return {gy[1:0], f};
  endfunction

  function automatic logic [7:0] addr_of(input logic [4:0] gx, input logic [4:0] gy, input logic [4:0] gz);
    logic [2:0] k;
    k = gx[4:2];
    return 8'(50 * k + 10 * gy[4:2] + gz[4:1]);
  endfunction

  // ARITHMETIC
  // Clamp a wider signed value to 32 bits; the caller raises its flag on clamp.
  function automatic logic [31:0] sat32(input logic signed [63:0] value);
    if (value > 64'sd2147483647) return 32'h7fff_ffff;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return value[31:0];
  endfunction

  function automatic logic clamps32(input logic signed [63:0] value);
    return (value > 64'sd2147483647) || (value < -64'sd2147483648);
  endfunction

endpackage
