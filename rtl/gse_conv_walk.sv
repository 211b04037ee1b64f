// Line and step counters that walk the lines of one convolution pass.
module gse_conv_walk (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [1:0] axis,         // taken with start
  output logic       active,
  output logic       prologue,     // fill steps ahead of the first line
  output logic [5:0] step,
  output logic [6:0] remaining,    // steps left in the line, step included
  output logic       edge_line,    // y or z line at k = 0 or 4
  output logic       last_line,
  output logic [2:0] line_k,
  output logic [4:0] line_gy,
  output logic [4:0] line_gz,
  output logic [2:0] next_k,
  output logic [4:0] next_gy,
  output logic [4:0] next_gz
);

  localparam logic [4:0] HOME_FIRST = 5'd2;
  localparam logic [4:0] HOME_LAST = 5'd17;
  localparam logic [2:0] K_LAST = 3'd4;
  localparam logic [6:0] PROLOGUE_STEPS = 7'd8;

  // The axis is held one-hot, so that synthesis does not merge it with the
  // binary pass axis of gse_conv, which drives the window inputs.
  logic [2:0] walk_axis;

  // LINE ORDER
  // x: gy inner, gz outer. y: k inner, gz outer. z: gy inner, k outer.
  // With gy inner, neighbouring x and z lines sit on different bank pairs.
  always_comb begin
    next_k = line_k;
    next_gy = line_gy;
    next_gz = line_gz;
    if (walk_axis[0]) begin
      last_line = line_gy == HOME_LAST && line_gz == HOME_LAST;
      if (line_gy == HOME_LAST) begin
        next_gy = HOME_FIRST;
        next_gz = line_gz + 5'd1;
      end else begin
        next_gy = line_gy + 5'd1;
      end
    end else if (walk_axis[1]) begin
      last_line = line_k == K_LAST && line_gz == HOME_LAST;
      if (line_k == K_LAST) begin
        next_k = '0;
        next_gz = line_gz + 5'd1;
      end else begin
        next_k = line_k + 3'd1;
      end
    end else begin
      last_line = line_gy == HOME_LAST && line_k == K_LAST;
      if (line_gy == HOME_LAST) begin
        next_gy = HOME_FIRST;
        next_k = line_k + 3'd1;
      end else begin
        next_gy = line_gy + 5'd1;
      end
    end
    last_line = last_line && !prologue;
  end

  // LINE LENGTH
  logic [6:0] length;

  always_comb begin
    edge_line = !walk_axis[0] && (line_k == 3'd0 || line_k == K_LAST);
    if (prologue) begin
      length = PROLOGUE_STEPS;
    end else if (walk_axis[0]) begin
      length = 7'd16;
    end else if (edge_line) begin
      length = 7'd32;
    end else begin
      length = 7'd64;
    end
    remaining = length - 7'(step);
  end

  // COUNTERS
  // The prologue sits on the line before the first one, so that the next-line
  // outputs already point at the first line. For y, k = 7 wraps to 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      prologue <= 1'b0;
      walk_axis <= '0;
      step <= '0;
      line_k <= '0;
      line_gy <= '0;
      line_gz <= '0;
    end else if (start) begin
      active <= 1'b1;
      prologue <= 1'b1;
      walk_axis <= 3'b001 << axis;
      step <= '0;
      line_k <= axis == 2'd1 ? 3'd7 : 3'd0;
      line_gy <= axis == 2'd1 ? 5'd0 : HOME_FIRST - 5'd1;
      line_gz <= HOME_FIRST;
    end else if (active) begin
      if (remaining == 7'd1) begin
        active <= !last_line;
        prologue <= 1'b0;
        step <= '0;
        line_k <= next_k;
        line_gy <= next_gy;
        line_gz <= next_gz;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

endmodule
