// Tone-map emitter

module tmb_emitter
  import tmb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 abort,
  input  logic [SLOTS-2:0]     map_last,
  input  logic                 tmo_ready,
  input  logic [31:0]          read_data,
  output logic                 read_request,
  output logic [8:0]           read_addr,
  output logic                 tmo_valid,
  output logic [31:0]          tmo_data,
  output logic [1:0]           tmo_map,
  output logic [5:0]           tmo_block,
  output logic                 emit_done
);

  // Four results may be pending, one in the output register and three queued
  localparam int CAPACITY = 4;
  localparam int ENTRY_BITS = 32 + 2 + 6;

  logic                         ready_q;
  logic [SLOTS-2:0]             map_last_q;
  logic                         active;
  logic                         reading;
  logic [1:0]                   map_index;
  logic [5:0]                   block;
  logic [2:0]                   slot;
  logic [2:0]                   first_slot;
  logic [SLOTS-1:0]             ends;
  logic                         slot_end;
  logic                         transfer;
  logic                         issue;
  logic [2:0]                   pending;
  logic [2:0]                   tag_valid;
  logic [2:0]                   tag_first;
  logic [2:0]                   tag_last;
  logic [2:0][1:0]              tag_map;
  logic [2:0][5:0]              tag_block;
  logic [7:0][LOAD_BITS-1:0]    acc;
  logic [7:0][LOAD_BITS-1:0]    word;
  logic [7:0][LOAD_BITS-1:0]    folded;
  logic                         push;
  logic [ENTRY_BITS-1:0]        push_entry;
  logic [CAPACITY-1:0][ENTRY_BITS-1:0] queue;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         out_free;
  logic                         queue_empty;
  logic                         to_queue;
  logic                         from_queue;

  // Register the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      map_last_q <= '0;
    end else begin
      ready_q <= tmo_ready;
      map_last_q <= map_last;
    end
  end

  assign transfer = tmo_valid & ready_q;

  // Issue a read that ends a block only when its result has a place
  assign ends = {1'b1, map_last_q};
  assign slot_end = ends[slot];
  assign issue = reading & (~slot_end | pending < 3'(CAPACITY) | transfer);

  assign read_request = issue;
  assign read_addr = {slot, block};

  // Walk the maps, blocks and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      map_index <= '0;
      block <= '0;
      slot <= '0;
      first_slot <= '0;
    end else if (abort) begin
      reading <= 1'b0;
      map_index <= '0;
      block <= '0;
      slot <= '0;
      first_slot <= '0;
    end else if (start) begin
      reading <= 1'b1;
      map_index <= '0;
      block <= '0;
      slot <= '0;
      first_slot <= '0;
    end else if (issue) begin
      if (!slot_end) begin
        slot <= slot + 3'd1;
      end else if (block != 6'd63) begin
        block <= block + 6'd1;
        slot <= first_slot;
      end else if (slot == 3'd7) begin
        reading <= 1'b0;
      end else begin
        map_index <= map_index + 2'd1;
        block <= '0;
        slot <= slot + 3'd1;
        first_slot <= slot + 3'd1;
      end
    end
  end

  // Tag each read until its data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_map <= '0;
      tag_block <= '0;
    end else if (abort) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_map <= '0;
      tag_block <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
      tag_first <= {tag_first[1:0], slot == first_slot};
      tag_last <= {tag_last[1:0], slot_end};
      tag_map <= {tag_map[1:0], map_index};
      tag_block <= {tag_block[1:0], block};
    end
  end

  // Fold each slot into the per-carrier minimum
  assign word = read_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (tag_first[2] || word[i] < acc[i]) begin
        folded[i] = word[i];
      end else begin
        folded[i] = acc[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_last[2]) begin
      acc <= folded;
    end
  end

  assign push = tag_valid[2] & tag_last[2];
  assign push_entry = {folded, tag_map[2], tag_block[2]};

  // Queue behind the output register
  assign out_free = ~tmo_valid | transfer;
  assign queue_empty = queue_count == 3'd0;
  assign from_queue = out_free & ~queue_empty;
  assign to_queue = push & ~(out_free & queue_empty);

  always_ff @(posedge clk) begin
    if (to_queue) begin
      queue[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (to_queue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (from_queue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(to_queue) - 3'(from_queue);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmo_valid <= 1'b0;
      tmo_data <= '0;
      tmo_map <= '0;
      tmo_block <= '0;
    end else if (abort) begin
      tmo_valid <= 1'b0;
    end else if (out_free) begin
      if (from_queue) begin
        tmo_valid <= 1'b1;
        {tmo_data, tmo_map, tmo_block} <= queue[queue_read];
      end else if (push) begin
        tmo_valid <= 1'b1;
        {tmo_data, tmo_map, tmo_block} <= push_entry;
      end else begin
        tmo_valid <= 1'b0;
      end
    end
  end

  // Count results until accepted and flag the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= '0;
      emit_done <= 1'b0;
    end else if (abort) begin
      active <= 1'b0;
      pending <= '0;
      emit_done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (active && !reading && transfer && pending == 3'd1) begin
        active <= 1'b0;
      end
      pending <= pending + 3'(issue & slot_end) - 3'(transfer);
      emit_done <= active && !reading && transfer && pending == 3'd1;
    end
  end

endmodule
