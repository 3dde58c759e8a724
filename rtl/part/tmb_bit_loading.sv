// Bit loading of one sum

module tmb_bit_loading
  import tmb_pkg::*;
(
  input  logic                       clk,
  input  logic [SUM_BITS-1:0]        sum,
  input  logic [7:0]                 margin,
  input  logic [THRESHOLDS-1:0][7:0] thresholds,
  input  logic [LOAD_BITS-1:0]       bit_cap,
  input  logic                       notched,
  output logic [LOAD_BITS-1:0]       loading
);

  logic [3:0]           leading;
  logic [3:0]           fraction;
  logic [7:0]           log_sum;
  logic [8:0]           level;
  logic [THRESHOLDS-1:0] below;
  logic [3:0]           count;
  logic [3:0]           count_q;

  // Find the leading one
  always_comb begin
    leading = '0;
    for (int i = 1; i < SUM_BITS; i++) begin
      if (sum[i]) begin
        leading = 4'(i);
      end
    end
  end

  // Take the four bits below it as the fraction
  assign fraction = 4'(SUM_BITS'(sum << (4'd15 - leading)) >> 11);
  assign log_sum = {leading, fraction};

  // Add the margin
  always_ff @(posedge clk) begin
    level <= {1'b0, log_sum} + {1'b0, margin};
  end

  // Count the thresholds above the level
  always_comb begin
    for (int t = 0; t < THRESHOLDS; t++) begin
      below[t] = level < {1'b0, thresholds[t]};
    end
  end

  always_comb begin
    count = '0;
    for (int t = 0; t < THRESHOLDS; t++) begin
      count = count + 4'(below[t]);
    end
  end

  always_ff @(posedge clk) begin
    count_q <= count;
  end

  // Apply the cap and the notches
  always_ff @(posedge clk) begin
    if (notched) begin
      loading <= '0;
    end else if (count_q > bit_cap) begin
      loading <= bit_cap;
    end else begin
      loading <= count_q;
    end
  end

endmodule
