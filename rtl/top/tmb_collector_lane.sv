// Collector lane of one partition

module tmb_collector_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,
  input  logic         flush,
  input  logic         tmo_valid,
  output logic         tmo_ready,
  input  logic [31:0]  tmo_data,
  input  logic [1:0]   tmo_map,
  input  logic [5:0]   tmo_block,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [1:0]   beat_map,
  output logic [3:0]   beat_quad,
  input  logic         beat_take,
  output logic         changing
);

  logic             ready_seen;
  logic             arrival;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0][39:0] entry;
  logic [39:0]      incoming;
  logic [39:0]      head;
  logic             room;
  logic             bypass;
  logic             push;
  logic             pop;
  logic             fill;
  logic [39:0]      word;
  logic             ready_next;

  // Mirror the partition copy of tmo_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= tmo_ready;
    end
  end

  assign arrival = open & tmo_valid & ready_seen;
  assign incoming = {tmo_block, tmo_map, tmo_data};
  assign head = entry[0];

  // Arrivals skip the skid entries while the assembly has room
  assign room = !beat_valid | beat_take;
  assign bypass = arrival & (count == 2'd0) & room;
  assign pop = (count != 2'd0) & room;
  assign push = arrival & !bypass;
  assign fill = bypass | pop;
  assign word = pop ? head : incoming;
  assign count_next = count + 2'(push) - 2'(pop);

  // Two skid entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push) begin
      if (count_next == 2'd1) begin
        entry[0] <= incoming;
      end else begin
        entry[1] <= incoming;
      end
    end
  end

  // Drop ready while two more transfers could still arrive
  assign ready_next = !open | (({1'b0, count_next} + {2'b00, tmo_ready}) <= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmo_ready <= 1'b1;
    end else begin
      tmo_ready <= ready_next;
    end
  end

  // Assemble blocks 4q to 4q+3 into one beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_map <= '0;
      beat_quad <= '0;
    end else if (flush) begin
      beat_valid <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_valid <= 1'b0;
      end
      if (fill) begin
        beat_map <= word[33:32];
        beat_quad <= word[39:36];
        if (word[35:34] == 2'd3) begin
          beat_valid <= 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    always_ff @(posedge clk) begin
      if (fill & (word[35:34] == 2'(j))) begin
        beat_data[32*j +: 32] <= word[31:0];
      end
    end
  end

  // Report every cycle in which a register of the lane changes
  // The collector clears the lane on flush and takes its beat, so those two are left out here.
  assign changing = arrival | pop | (ready_next != tmo_ready) | (ready_seen != tmo_ready);

endmodule
