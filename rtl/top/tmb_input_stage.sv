// Equalizer input stage

module tmb_input_stage
  import tmb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       eq_valid,
  output logic                                       eq_ready,
  input  logic [LANES*LANE_BITS-1:0]                 eq_data,
  input  logic                                       eq_sop,
  input  logic                                       eq_eop,
  input  logic                                       sound_open,
  input  logic                                       frame_start,
  input  logic                                       abort_now,
  input  logic                                       phase_on,
  input  logic                                       abort_active,
  input  logic                                       lock,
  input  logic [2:0]                                 slot,
  input  logic [3:0]                                 symbols,
  output logic [PARTITIONS-1:0]                      smp_valid,
  output logic [PARTITIONS-1:0][2*LANE_BITS-1:0]     smp_data,
  output logic [PARTITIONS-1:0][7:0]                 smp_pair,
  output logic [PARTITIONS-1:0][2:0]                 smp_slot,
  output logic [PARTITIONS-1:0]                      smp_init,
  output logic [PARTITIONS-1:0]                      ctl_active,
  output logic                                       all_full,
  output logic                                       symbol_active,
  output logic                                       traffic_idle,
  output logic                                       malformed,
  output logic [15:0]                                dropped,
  output logic [6:0]                                 accepted
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  logic                                   taken;
  logic                                   beat_valid;
  logic                                   beat_sop;
  logic                                   beat_eop;
  logic [PARTITIONS-1:0][2*LANE_BITS-1:0] beat_data;
  logic [4:0]                             hold;
  logic [7:0]                             beat_index;
  logic                                   symbol_keep;
  logic [2:0]                             symbol_slot;
  logic                                   symbol_init;
  logic [SLOTS-1:0][3:0]                  slot_count;
  logic [3:0]                             symbols_wanted;
  logic                                   processing;
  logic                                   opening;
  logic                                   continuing;
  logic                                   last_beat;
  logic                                   bad_beat;
  logic                                   keep_new;
  logic                                   sample;
  logic [7:0]                             sample_pair;
  logic [2:0]                             sample_slot;
  logic                                   sample_init;

  // Accept every beat once out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_ready <= 1'b0;
    end else begin
      eq_ready <= 1'b1;
    end
  end

  assign taken = eq_valid & eq_ready & sound_open;

  // Block input register, cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
    end else begin
      beat_valid <= taken;
      if (taken) begin
        beat_sop <= eq_sop;
        beat_eop <= eq_eop;
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_block
    always_ff @(posedge clk) begin
      if (taken) begin
        beat_data[p] <= eq_data[p*2*LANE_BITS +: 2*LANE_BITS];
      end
    end
  end

  // Check the symbol framing
  assign symbols_wanted = (symbols == 4'd0) ? 4'd1 : symbols;
  assign processing = beat_valid & sound_open;
  assign opening = processing & !symbol_active & beat_sop;
  assign continuing = processing & symbol_active;
  assign last_beat = beat_index == 8'd254;
  assign bad_beat = (opening & beat_eop) | (continuing & (beat_sop | (beat_eop != last_beat)));
  assign malformed = bad_beat;
  assign keep_new = lock & (slot_count[slot] < symbols_wanted);

  always_comb begin
    all_full = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_count[s] < symbols_wanted) begin
        all_full = 1'b0;
      end
    end
  end

  // Symbol tracking and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      beat_index <= '0;
      symbol_keep <= 1'b0;
      symbol_slot <= '0;
      symbol_init <= 1'b0;
      slot_count <= '0;
      dropped <= '0;
      accepted <= '0;
    end else begin
      if (frame_start | abort_now) begin
        symbol_active <= 1'b0;
        slot_count <= '0;
        dropped <= '0;
        accepted <= '0;
      end else if (!sound_open | bad_beat) begin
        symbol_active <= 1'b0;
      end else if (opening) begin
        symbol_active <= 1'b1;
        beat_index <= '0;
        symbol_keep <= keep_new;
        symbol_slot <= slot;
        symbol_init <= slot_count[slot] == 4'd0;
        if (keep_new) begin
          slot_count[slot] <= slot_count[slot] + 4'd1;
          accepted <= accepted + 7'd1;
        end else if (dropped != 16'hFFFF) begin
          dropped <= dropped + 16'd1;
        end
      end else if (continuing) begin
        beat_index <= beat_index + 8'd1;
        if (last_beat) begin
          symbol_active <= 1'b0;
        end
      end
    end
  end

  // Tag the beat for the partitions
  assign sample = !bad_beat & ((opening & keep_new) | (continuing & symbol_keep));
  assign sample_pair = opening ? 8'd0 : beat_index + 8'd1;
  assign sample_slot = opening ? slot : symbol_slot;
  assign sample_init = opening ? (slot_count[slot] == 4'd0) : symbol_init;

  // Open the gate on a taken beat so that it leads the sample by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (taken) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 5'd0) begin
      hold <= hold - 5'd1;
    end
  end

  assign traffic_idle = hold == 5'd0;

  // Second register, cycle 1, one copy under each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_valid[p] <= 1'b0;
        smp_pair[p] <= '0;
        smp_slot[p] <= '0;
        smp_init[p] <= 1'b0;
        ctl_active[p] <= 1'b0;
      end else begin
        smp_valid[p] <= sample;
        ctl_active[p] <= taken | (hold != 5'd0) | phase_on | abort_active;
        if (sample) begin
          smp_pair[p] <= sample_pair;
          smp_slot[p] <= sample_slot;
          smp_init[p] <= sample_init;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sample) begin
        smp_data[p] <= beat_data[p];
      end
    end
  end

endmodule
