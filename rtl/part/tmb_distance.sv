// Slot distance partials

module tmb_distance
  import tmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic                            abort,
  input  logic                            in_valid,
  input  logic                            in_phase,
  input  logic [LANES-1:0][LOAD_BITS-1:0] in_loading,
  input  logic                            written,
  output logic                            dst_valid,
  output logic [2:0]                      dst_index,
  output logic [DIST_BITS-1:0]            dst_data,
  output logic                            load_done
);

  logic [LANES-1:0][LOAD_BITS-1:0]        even_q;
  logic [LOAD_BITS-1:0]                   by_slot [2][SLOTS];
  logic [SLOTS-2:0][LOAD_BITS:0]          step;
  logic [SLOTS-2:0][LOAD_BITS:0]          step_q;
  logic                                   step_valid;
  logic [SLOTS-2:0][DIST_BITS-1:0]        total;
  logic                                   sending;
  logic [2:0]                             send_index;

  // Hold the even slots until the odd ones arrive
  always_ff @(posedge clk) begin
    if (in_valid && !in_phase) begin
      even_q <= in_loading;
    end
  end

  // Arrange both carriers by slot
  always_comb begin
    for (int b = 0; b < SLOTS / 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        by_slot[h][2*b] = even_q[2*b + h];
        by_slot[h][2*b + 1] = in_loading[2*b + h];
      end
    end
  end

  // Sum the absolute steps of the two carriers
  always_comb begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      step[s] = '0;
      for (int h = 0; h < 2; h++) begin
        if (by_slot[h][s] > by_slot[h][s + 1]) begin
          step[s] = step[s] + {1'b0, by_slot[h][s] - by_slot[h][s + 1]};
        end else begin
          step[s] = step[s] + {1'b0, by_slot[h][s + 1] - by_slot[h][s]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid && in_phase && !abort;
    end
  end

  always_ff @(posedge clk) begin
    step_q <= step;
  end

  // Accumulate over the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (start || abort) begin
      total <= '0;
    end else if (step_valid) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        total[s] <= total[s] + DIST_BITS'(step_q[s]);
      end
    end
  end

  // Send the partials in order of boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (abort) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (written) begin
      sending <= 1'b1;
      send_index <= '0;
    end else if (sending && send_index != 3'd6) begin
      send_index <= send_index + 3'd1;
    end else begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_valid <= 1'b0;
      dst_index <= '0;
      dst_data <= '0;
      load_done <= 1'b0;
    end else begin
      dst_valid <= sending && !abort;
      if (sending) begin
        dst_index <= send_index;
        dst_data <= total[send_index];
      end
      load_done <= dst_valid && dst_index == 3'd6 && !abort;
    end
  end

endmodule
