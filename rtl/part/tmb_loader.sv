// Bank read-out and bit-loading lanes

module tmb_loader
  import tmb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic                                   abort,
  input  logic [1:0]                             part_id,
  input  logic [7:0]                             margin,
  input  logic [THRESHOLDS-1:0][7:0]             thresholds,
  input  logic [LOAD_BITS-1:0]                   bit_cap,
  input  logic [NOTCHES-1:0]                     notch_enable,
  input  logic [NOTCHES-1:0][10:0]               notch_first,
  input  logic [NOTCHES-1:0][10:0]               notch_last,
  input  logic [SLOTS/2-1:0][2*SUM_BITS-1:0]     bank_data,
  output logic                                   load_read,
  output logic [8:0]                             load_addr,
  output logic                                   out_valid,
  output logic                                   out_phase,
  output logic [7:0]                             out_pair,
  output logic [LANES-1:0][LOAD_BITS-1:0]        out_loading
);

  // Tag stages: 1 memory output, 2 read data, 3 level, 4 count, 5 loading
  localparam int DEPTH = 5;

  logic                  reading;
  logic [8:0]            count;
  logic [DEPTH:1]        valid_q;
  logic [DEPTH:1][8:0]   beat_q;
  logic [1:0]            notched;
  logic [1:0]            notched_q;

  // Step through pair k, then 256 + k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      count <= '0;
    end else if (abort) begin
      reading <= 1'b0;
      count <= '0;
    end else if (start) begin
      reading <= 1'b1;
      count <= '0;
    end else if (reading) begin
      reading <= count != 9'd511;
      count <= count + 9'd1;
    end
  end

  assign load_read = reading;
  assign load_addr = {count[0], count[8:1]};

  // Tag each read with its beat (pair and phase)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      beat_q <= '0;
    end else if (abort) begin
      valid_q <= '0;
      beat_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], reading};
      beat_q <= {beat_q[DEPTH-1:1], count};
    end
  end

  // Match both carriers of the pair against the notches
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      notched[h] = 1'b0;
      for (int n = 0; n < NOTCHES; n++) begin
        if (notch_enable[n]
            && notch_first[n] <= {part_id, beat_q[3][8:1], 1'(h)}
            && {part_id, beat_q[3][8:1], 1'(h)} <= notch_last[n]) begin
          notched[h] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notched_q <= '0;
    end else begin
      notched_q <= notched;
    end
  end

  // Lane 2b+h takes carrier 2k+h of bank b
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tmb_bit_loading u_bit_loading (
      .clk        (clk),
      .sum        (bank_data[lane/2][(lane%2)*SUM_BITS +: SUM_BITS]),
      .margin     (margin),
      .thresholds (thresholds),
      .bit_cap    (bit_cap),
      .notched    (notched_q[lane%2]),
      .loading    (out_loading[lane])
    );
  end

  assign out_valid = valid_q[DEPTH];
  assign out_phase = beat_q[DEPTH][0];
  assign out_pair = beat_q[DEPTH][8:1];

endmodule
