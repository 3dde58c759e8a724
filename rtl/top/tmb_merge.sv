// Merge decision

module tmb_merge
  import tmb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  capture,
  input  logic [PARTITIONS-1:0]                 dst_valid,
  input  logic [PARTITIONS-1:0][2:0]            dst_index,
  input  logic [PARTITIONS-1:0][DIST_BITS-1:0]  dst_data,
  input  logic                                  start,
  input  logic [14:0]                           threshold,
  output logic                                  done,
  output logic [SLOTS-2:0][14:0]                distance,
  output logic [SLOTS-2:0]                      map_ends,
  output logic [2:0]                            map_count,
  input  logic                                  scan_en
);

  localparam int KEEP = MAPS - 1;

  logic [PARTITIONS-1:0][SLOTS-2:0][DIST_BITS-1:0] partial;
  logic [PARTITIONS-1:0][DIST_BITS-1:0]            selected;
  logic                                            summing;
  logic [2:0]                                      step;
  logic [14:0]                                     sum;
  logic                                            candidate_valid;
  logic [2:0]                                      candidate_index;
  logic [14:0]                                     candidate_distance;
  logic                                            last_candidate;
  logic                                            finishing;
  logic [KEEP-1:0]                                 kept_valid;
  logic [KEEP-1:0][2:0]                            kept_index;
  logic [KEEP-1:0][14:0]                           kept_distance;
  logic [KEEP-1:0]                                 beaten;
  logic                                            above;
  logic                                            gate_enable;
  logic                                            gclk;

  // Clock for a partial in LOAD and while the sum and selection run in MERGE
  // The enable follows the pipeline rather than the state, because a pass started in MERGE still
  // runs to its end and writes DIST and MAPS after an abort has returned the sequencer to IDLE.
  assign gate_enable = !rst_n | (capture & (|dst_valid)) | start | summing | candidate_valid
                     | last_candidate | finishing | done;

  tmb_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Store each partition partial at its boundary
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partial
    for (genvar s = 0; s < SLOTS - 1; s++) begin : g_boundary
      always_ff @(posedge gclk) begin
        if (capture & dst_valid[p] & (dst_index[p] == 3'(s))) begin
          partial[p][s] <= dst_data[p];
        end
      end
    end
  end

  // Sum one boundary per cycle
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_select
    assign selected[p] = partial[p][step];
  end

  always_comb begin
    sum = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      sum = sum + {2'b00, selected[p]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
      step <= '0;
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      candidate_distance <= '0;
      last_candidate <= 1'b0;
      finishing <= 1'b0;
      distance <= '0;
    end else begin
      candidate_valid <= summing;
      last_candidate <= summing & (step == 3'(SLOTS - 2));
      finishing <= last_candidate;
      if (start) begin
        summing <= 1'b1;
        step <= '0;
      end else if (summing) begin
        distance[step] <= sum;
        candidate_index <= step;
        candidate_distance <= sum;
        if (step == 3'(SLOTS - 2)) begin
          summing <= 1'b0;
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  // Keep the largest distances above the threshold, sorted, earlier boundary first on a tie
  assign above = candidate_valid & (candidate_distance > threshold);

  for (genvar k = 0; k < KEEP; k++) begin : g_compare
    assign beaten[k] = kept_valid[k] & (kept_distance[k] >= candidate_distance);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      kept_index <= '0;
      kept_distance <= '0;
    end else if (start) begin
      kept_valid <= '0;
    end else if (above) begin
      if (!beaten[0]) begin
        kept_valid[0] <= 1'b1;
        kept_index[0] <= candidate_index;
        kept_distance[0] <= candidate_distance;
      end
      if (!beaten[1]) begin
        kept_valid[1] <= beaten[0] | kept_valid[0];
        kept_index[1] <= beaten[0] ? candidate_index : kept_index[0];
        kept_distance[1] <= beaten[0] ? candidate_distance : kept_distance[0];
      end
      if (!beaten[2]) begin
        kept_valid[2] <= beaten[1] | kept_valid[1];
        kept_index[2] <= beaten[1] ? candidate_index : kept_index[1];
        kept_distance[2] <= beaten[1] ? candidate_distance : kept_distance[1];
      end
    end
  end

  // Turn the kept boundaries into map ends
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      map_ends <= '0;
      map_count <= '0;
    end else begin
      done <= finishing;
      if (finishing) begin
        map_ends <= '0;
        for (int k = 0; k < KEEP; k++) begin
          if (kept_valid[k]) begin
            map_ends[kept_index[k]] <= 1'b1;
          end
        end
        map_count <= 3'd1 + 3'(kept_valid[0]) + 3'(kept_valid[1]) + 3'(kept_valid[2]);
      end
    end
  end

endmodule
