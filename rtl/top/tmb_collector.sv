// Tone-map output collector

module tmb_collector
  import tmb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         open,
  input  logic                         start,
  input  logic                         flush,
  input  logic [2:0]                   map_count,
  input  logic [PARTITIONS-1:0]        tmo_valid,
  output logic [PARTITIONS-1:0]        tmo_ready,
  input  logic [PARTITIONS-1:0][31:0]  tmo_data,
  input  logic [PARTITIONS-1:0][1:0]   tmo_map,
  input  logic [PARTITIONS-1:0][5:0]   tmo_block,
  output logic                         tm_valid,
  input  logic                         tm_ready,
  output logic [127:0]                 tm_data,
  output logic [1:0]                   tm_map,
  output logic [5:0]                   tm_beat,
  output logic                         tm_last,
  output logic                         set_done,
  input  logic                         scan_en
);

  logic [PARTITIONS-1:0]         beat_valid;
  logic [PARTITIONS-1:0][127:0]  beat_data;
  logic [PARTITIONS-1:0][1:0]    beat_map;
  logic [PARTITIONS-1:0][3:0]    beat_quad;
  logic [PARTITIONS-1:0]         beat_take;
  logic [1:0]                    pointer;
  logic [1:0]                    chosen;
  logic                          any;
  logic                          take;
  logic [8:0]                    sent;
  logic [8:0]                    final_beat;
  logic [127:0]                  next_data;
  logic [1:0]                    next_map;
  logic [5:0]                    next_beat;
  logic                          next_last;
  logic                          skid_valid;
  logic [127:0]                  skid_data;
  logic [1:0]                    skid_map;
  logic [5:0]                    skid_beat;
  logic                          skid_last;
  logic                          accepted;
  logic [PARTITIONS-1:0]         lane_changing;
  logic                          gate_enable;
  logic                          gclk;

  // Clock only while something moves or a beat is offered
  // The gate also stays open while a beat waits for tm_ready. Opening it on acceptance alone put
  // the tm_ready port on the gate's enable, and the gate's clock runs 2.5 ns ahead of the port
  // registers that the 4.3 ns input budget counts from.
  assign gate_enable = !rst_n | start | flush | take | tm_valid | (|lane_changing);

  tmb_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
    tmb_collector_lane u_lane (
      .clk        (gclk),
      .rst_n      (rst_n),
      .open       (open),
      .flush      (flush),
      .tmo_valid  (tmo_valid[p]),
      .tmo_ready  (tmo_ready[p]),
      .tmo_data   (tmo_data[p]),
      .tmo_map    (tmo_map[p]),
      .tmo_block  (tmo_block[p]),
      .beat_valid (beat_valid[p]),
      .beat_data  (beat_data[p]),
      .beat_map   (beat_map[p]),
      .beat_quad  (beat_quad[p]),
      .beat_take  (beat_take[p]),
      .changing   (lane_changing[p])
    );
  end

  // Round robin from the partition after the last one served
  always_comb begin
    chosen = pointer;
    any = 1'b0;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (beat_valid[2'(pointer + 2'(i))]) begin
        chosen = 2'(pointer + 2'(i));
        any = 1'b1;
      end
    end
  end

  assign take = open & any & !skid_valid;

  always_comb begin
    beat_take = '0;
    beat_take[chosen] = take;
  end

  // Mark the last beat of the set
  assign final_beat = {map_count, 6'd0} - 9'd1;
  assign next_data = beat_data[chosen];
  assign next_map = beat_map[chosen];
  assign next_beat = {chosen, beat_quad[chosen]};
  assign next_last = sent == final_beat;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      sent <= '0;
    end else if (start) begin
      pointer <= '0;
      sent <= '0;
    end else if (take) begin
      pointer <= chosen + 2'd1;
      sent <= sent + 9'd1;
    end
  end

  // Output register with a skid entry behind it
  assign accepted = tm_valid & tm_ready;
  assign set_done = accepted & tm_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tm_valid <= 1'b0;
      tm_map <= '0;
      tm_beat <= '0;
      tm_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_map <= '0;
      skid_beat <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!tm_valid | accepted) begin
        if (skid_valid & !flush) begin
          tm_valid <= 1'b1;
          tm_map <= skid_map;
          tm_beat <= skid_beat;
          tm_last <= skid_last;
        end else if (take) begin
          tm_valid <= 1'b1;
          tm_map <= next_map;
          tm_beat <= next_beat;
          tm_last <= next_last;
        end else begin
          tm_valid <= 1'b0;
        end
      end
      if (flush) begin
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        if (!tm_valid | accepted) begin
          skid_valid <= 1'b0;
        end
      end else if (take & tm_valid & !accepted) begin
        skid_valid <= 1'b1;
        skid_map <= next_map;
        skid_beat <= next_beat;
        skid_last <= next_last;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!tm_valid | accepted) begin
      if (skid_valid) begin
        tm_data <= skid_data;
      end else if (take) begin
        tm_data <= next_data;
      end
    end
    if (!skid_valid & take & tm_valid & !accepted) begin
      skid_data <= next_data;
    end
  end

endmodule
