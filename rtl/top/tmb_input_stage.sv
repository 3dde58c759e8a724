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
  output logic [6:0]                                 accepted,
  input  logic                                       scan_en
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  logic                                   taken;
  logic                                   beat_valid;
  logic                                   beat_sop;
  logic                                   beat_eop;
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
  logic                                   clear;
  logic                                   ending;
  logic                                   starting;
  logic                                   advancing;
  logic                                   counted;
  logic                                   skipped;
  logic                                   active_next;
  logic                                   stage_enable;

  // Accept every beat once out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_ready <= 1'b0;
    end else begin
      eq_ready <= 1'b1;
    end
  end

  assign taken = eq_valid & eq_ready & sound_open;

  // Block input register, cycle 0, framing bits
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

  // Symbol state transitions
  assign clear = frame_start | abort_now;
  assign ending = !sound_open | bad_beat;
  assign starting = !clear & !ending & opening;
  assign advancing = !clear & !ending & continuing;
  assign counted = starting & keep_new;
  assign skipped = starting & !keep_new;
  assign active_next = !clear & !ending & (opening | (symbol_active & !(continuing & last_beat)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
    end else begin
      symbol_active <= active_next;
    end
  end

  // Tag the symbol at its first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_keep <= 1'b0;
      symbol_slot <= '0;
      symbol_init <= 1'b0;
    end else if (starting) begin
      symbol_keep <= keep_new;
      symbol_slot <= slot;
      symbol_init <= slot_count[slot] == 4'd0;
    end
  end

  // Count the beats of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (starting | advancing) begin
      beat_index <= starting ? 8'd0 : beat_index + 8'd1;
    end
  end

  // Count the symbols of the frame
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_count[s] <= '0;
      end else if (clear | (counted & (slot == 3'(s)))) begin
        slot_count[s] <= clear ? 4'd0 : slot_count[s] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (clear | counted) begin
      accepted <= clear ? 7'd0 : accepted + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (clear | (skipped & (dropped != 16'hFFFF))) begin
      dropped <= clear ? 16'd0 : dropped + 16'd1;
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
    end else if (taken | (hold != 5'd0)) begin
      hold <= taken ? HOLD_CYCLES : hold - 5'd1;
    end
  end

  assign traffic_idle = hold == 5'd0;

  // Open the data gates for a beat at the port and for a valid first stage
  // The enable uses only the port and this strip's own registers. Deciding whether a beat will be
  // kept needs the slot timer in the north strip, 1.5 mm away, and missed the gate's early clock
  // by 1.8 ns. Both registers behind a gate load whenever it opens, which is harmless because
  // smp_valid stays low for a beat that is not a sample.
  assign stage_enable = !rst_n | (eq_valid & eq_ready) | beat_valid;

  // Second register, cycle 1, one copy under each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    logic                   gclk;
    logic [2*LANE_BITS-1:0] block_data;
    logic [2*LANE_BITS-1:0] tag_data;
    logic [7:0]             tag_pair;
    logic [2:0]             tag_slot;
    logic                   tag_init;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_valid[p] <= 1'b0;
        ctl_active[p] <= 1'b0;
      end else begin
        smp_valid[p] <= sample;
        ctl_active[p] <= taken | (hold != 5'd0) | phase_on | abort_active;
      end
    end

    tmb_clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (stage_enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      block_data <= eq_data[p*2*LANE_BITS +: 2*LANE_BITS];
      tag_data <= block_data;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tag_pair <= '0;
        tag_slot <= '0;
        tag_init <= 1'b0;
      end else begin
        tag_pair <= sample_pair;
        tag_slot <= sample_slot;
        tag_init <= sample_init;
      end
    end

    assign smp_data[p] = tag_data;
    assign smp_pair[p] = tag_pair;
    assign smp_slot[p] = tag_slot;
    assign smp_init[p] = tag_init;
  end

endmodule
