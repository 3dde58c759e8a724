// Sample input and error power pipeline

module tmb_sample_pipe
  import tmb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    smp_valid,
  input  logic [CARRIERS_PER_CYCLE*LANE_BITS-1:0] smp_data,
  input  logic [7:0]                              smp_pair,
  input  logic [2:0]                              smp_slot,
  input  logic                                    smp_init,
  input  logic [3:0]                              eps_shift,
  output logic                                    read_valid,
  output logic [2:0]                              read_slot,
  output logic [7:0]                              read_pair,
  output logic                                    write_valid,
  output logic [2:0]                              write_slot,
  output logic [7:0]                              write_pair,
  output logic                                    write_init,
  output logic [CARRIERS_PER_CYCLE-1:0][SUM_BITS-1:0] write_power
);

  // Stages 2 (input register) to 6 (write-back)
  localparam int FIRST = 2;
  localparam int LAST = 6;

  logic [CARRIERS_PER_CYCLE*LANE_BITS-1:0]     data_q;
  logic [LAST:FIRST]                           valid_q;
  logic [LAST:FIRST][2:0]                      slot_q;
  logic [LAST:FIRST][7:0]                      pair_q;
  logic [LAST:FIRST]                           init_q;
  logic [CARRIERS_PER_CYCLE-1:0][SUM_BITS-1:0] power;

  // Capture the samples
  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  // Carry the tag along with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      slot_q <= '0;
      pair_q <= '0;
      init_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:FIRST], smp_valid};
      slot_q <= {slot_q[LAST-1:FIRST], smp_slot};
      pair_q <= {pair_q[LAST-1:FIRST], smp_pair};
      init_q <= {init_q[LAST-1:FIRST], smp_init};
    end
  end

  // Error power lanes, ready in stage 5
  for (genvar c = 0; c < CARRIERS_PER_CYCLE; c++) begin : g_lane
    tmb_error_power u_error_power (
      .clk       (clk),
      .sample    (data_q[c*LANE_BITS +: LANE_BITS]),
      .eps_shift (eps_shift),
      .power     (power[c])
    );
  end

  // Align the power with the read data
  always_ff @(posedge clk) begin
    write_power <= power;
  end

  // Read in stage 4 so that the data is registered in stage 6
  assign read_valid = valid_q[4];
  assign read_slot = slot_q[4];
  assign read_pair = pair_q[4];

  assign write_valid = valid_q[6];
  assign write_slot = slot_q[6];
  assign write_pair = pair_q[6];
  assign write_init = init_q[6];

endmodule
