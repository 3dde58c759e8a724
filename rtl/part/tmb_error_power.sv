// Error power of one carrier

module tmb_error_power
  import tmb_pkg::*;
(
  input  logic                 clk,
  input  logic [LANE_BITS-1:0] sample,
  input  logic [3:0]           eps_shift,
  output logic [SUM_BITS-1:0]  power
);

  localparam int W = SAMPLE_BITS;

  logic [W:0]     equalized_i;
  logic [W:0]     equalized_q;
  logic [W:0]     decided_i;
  logic [W:0]     decided_q;
  logic [W:0]     forward_i;
  logic [W:0]     forward_q;
  logic [W-1:0]   backward_i;
  logic [W-1:0]   backward_q;
  logic [W-1:0]   magnitude_i;
  logic [W-1:0]   magnitude_q;
  logic [2*W-1:0] square_i;
  logic [2*W-1:0] square_q;
  logic [2*W:0]   total;
  logic [2*W:0]   shifted;

  // Sign-extend the four fields
  assign equalized_i = {sample[W-1], sample[W-1:0]};
  assign equalized_q = {sample[2*W-1], sample[2*W-1:W]};
  assign decided_i = {sample[3*W-1], sample[3*W-1:2*W]};
  assign decided_q = {sample[4*W-1], sample[4*W-1:3*W]};

  // Subtract both ways and keep the magnitude
  assign forward_i = equalized_i - decided_i;
  assign backward_i = W'(decided_i - equalized_i);
  assign forward_q = equalized_q - decided_q;
  assign backward_q = W'(decided_q - equalized_q);

  always_ff @(posedge clk) begin
    magnitude_i <= forward_i[W] ? backward_i : forward_i[W-1:0];
    magnitude_q <= forward_q[W] ? backward_q : forward_q[W-1:0];
  end

  // Square
  always_ff @(posedge clk) begin
    square_i <= (2*W)'(magnitude_i) * (2*W)'(magnitude_i);
    square_q <= (2*W)'(magnitude_q) * (2*W)'(magnitude_q);
  end

  // Sum, shift and saturate
  assign total = {1'b0, square_i} + {1'b0, square_q};
  assign shifted = total >> eps_shift;

  always_ff @(posedge clk) begin
    if (|shifted[2*W:SUM_BITS]) begin
      power <= '1;
    end else begin
      power <= shifted[SUM_BITS-1:0];
    end
  end

endmodule
