// AHB-Lite slave that carries each transfer across to the core clock.
module gse_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // HANDSHAKE
  output logic        ahb_req,
  output logic        ahb_req_write,
  output logic [11:0] ahb_req_addr,
  output logic [31:0] ahb_req_wdata,
  input  logic        ahb_ack,
  input  logic        ahb_ack_error,
  input  logic [31:0] ahb_ack_rdata,

  // CORE SIDE RESET
  output logic        fabric_reset_q
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_REQUEST,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  state_q;
  logic        reset;
  logic        take;
  logic        ack_sync;
  logic        req_q;
  logic        write_q;
  logic        size_ok_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] hrdata_q;
  logic        hreadyout_q;
  logic        hresp_q;

  // The fabric reset is released synchronously to hclk, so it needs no synchronizer here.
  assign reset = !ahb_hresetn;

  // The copy of the reset for the core side is taken from a flip-flop, so that
  // its crossing into clk starts at a register and not at the input pin, whose
  // budget would use up the crossing bound.
  always_ff @(posedge hclk) begin
    fabric_reset_q <= reset;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Left out of the fabric reset, so that an acknowledge the core side still
  // holds from an abandoned access is seen and waited out.
  gse_sync u_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(ahb_ack),
    .q(ack_sync)
  );

  // ADDRESS PHASE
  // hreadyout_q is high exactly in the states that can take a new transfer.
  assign take = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && hreadyout_q;

  always_ff @(posedge hclk) begin
    if (take) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_ok_q <= ahb_hsize == 3'd2;
    end
  end

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (reset) begin
      state_q <= BUS_IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        BUS_IDLE: begin
          hresp_q <= 1'b0;
          if (take) begin
            state_q <= BUS_DATA;
            hreadyout_q <= 1'b0;
          end
        end
        BUS_DATA: begin
          if (!size_ok_q) begin
            state_q <= BUS_ERROR;
            hresp_q <= 1'b1;
          end else if (!ack_sync) begin
            state_q <= BUS_REQUEST;
            req_q <= 1'b1;
          end else begin
            state_q <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (!ack_sync) begin
            state_q <= BUS_REQUEST;
            req_q <= 1'b1;
          end
        end
        BUS_REQUEST: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            if (ahb_ack_error) begin
              state_q <= BUS_ERROR;
              hresp_q <= 1'b1;
            end else begin
              state_q <= BUS_IDLE;
              hreadyout_q <= 1'b1;
            end
          end
        end
        // The second ERROR cycle is IDLE with hresp_q still set
        BUS_ERROR: begin
          state_q <= BUS_IDLE;
          hreadyout_q <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == BUS_DATA) begin
      wdata_q <= ahb_hwdata;
    end
    if (state_q == BUS_DATA && !size_ok_q) begin
      hrdata_q <= '0;
    end else if (state_q == BUS_REQUEST && ack_sync) begin
      hrdata_q <= ahb_ack_rdata;
    end
  end

  // CHECKS
  // The core side takes the payload up to 3 ns after the request falls, so the payload must
  // hold over every edge taken in REQUEST and over the edges of a fabric reset after its first.
  // An edge is judged at the falling edge after it, and the state is tested with the reset, so
  // that the first edge after power-up, taken from random flip-flops, is not misjudged. The
  // check flip-flops drive nothing and are removed in synthesis.
  logic [44:0] payload_before;    // payload ahead of the last rising edge
  logic        payload_kept;      // that edge had to keep it

  always_ff @(posedge hclk) begin
    payload_before <= {addr_q, write_q, wdata_q};
    payload_kept <= state_q == BUS_REQUEST || (reset && fabric_reset_q && state_q == BUS_IDLE);
  end

  always @(negedge hclk) begin
    assert (!payload_kept || {addr_q, write_q, wdata_q} === payload_before);
  end

  // OUTPUTS
  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_req = req_q;
  assign ahb_req_write = write_q;
  assign ahb_req_addr = addr_q;
  assign ahb_req_wdata = wdata_q;

endmodule
