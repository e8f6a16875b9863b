// ----------------------------------------------------------------------------
// port_realign.sv : payload rotation into aligned packing rows
// ----------------------------------------------------------------------------

module port_realign
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Payload FIFO head
  input  logic                     payload_valid,
  input  logic                     payload_token,
  input  logic                     payload_flush,
  input  logic                     payload_last,
  input  logic [3:0]               payload_bytes_minus_one,
  input  logic [127:0]             payload_data,
  input  logic [QUEUE_BITS-1:0]    token_queue,
  input  logic [SEGMENT_BITS-1:0]  token_segment,
  input  logic [SEGMENT_BITS-1:0]  token_next_segment,
  input  logic [SEQUENCE_BITS-1:0] token_sequence,
  input  logic [OFFSET_BITS-1:0]   token_offset,
  input  logic                     token_limit,
  output logic                     payload_pop,
  input  logic                     stall,
  output logic                     flush_staged,

  // Row write
  output logic [QUEUE_BITS-1:0]    next_slot,
  output logic                     write_valid,
  output logic [QUEUE_BITS-1:0]    write_slot,
  output logic [2:0]               write_row,
  output logic [127:0]             write_data,
  output logic [15:0]              write_mask,
  output logic                     write_close,
  output logic                     write_partial,
  output logic [6:0]               write_last_byte,
  output logic [SEGMENT_BITS-1:0]  write_segment,
  output logic [3:0]               write_chunk,
  output logic [SEQUENCE_BITS-1:0] write_sequence,

  // Flush request
  output logic                     flush_valid,
  output logic [QUEUE_BITS-1:0]    flush_queue,
  output logic [SEGMENT_BITS-1:0]  flush_segment,
  output logic [SEQUENCE_BITS-1:0] flush_sequence,
  output logic [OFFSET_BITS-1:0]   flush_offset
);

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // position runs over the current segment and on into the next one, so
  // bit 11 selects next_segment for a crossing payload.
  logic [QUEUE_BITS-1:0]    queue;
  logic [SEGMENT_BITS-1:0]  segment;
  logic [SEGMENT_BITS-1:0]  next_segment;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic [11:0]              position;
  logic                     limit;
  logic [127:0]             residue;
  logic [15:0]              residue_mask;
  logic                     residue_pending;
  logic                     residue_partial;
  logic [6:0]               residue_last_byte;
  logic                     live;

  logic                     do_start;
  logic                     do_beat;
  logic                     do_flush;
  logic                     do_residue;
  logic                     advance;

  // A start token is taken together with the residue of the packet before,
  // which leaves from the old packet state at the same edge.
  assign do_residue = residue_pending;
  assign do_start   = (!residue_pending || advance) && payload_valid && payload_token && !payload_flush;
  assign do_flush   = !residue_pending && payload_valid && payload_token && payload_flush;
  assign do_beat    = !residue_pending && payload_valid && !payload_token;

  // The write stage takes a new row or flush unless its own one is held
  assign advance = !stall;

  // The stall arrives late, so the pop is split ahead of it
  logic pop_always;
  logic pop_on_advance;

  assign pop_always     = !residue_pending && payload_valid && payload_token && !payload_flush;
  assign pop_on_advance = payload_valid && (residue_pending ? payload_token && !payload_flush
                                                            : !payload_token || payload_flush);
  assign payload_pop    = pop_always || (pop_on_advance && advance);

  assign flush_staged = flush_valid;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic [3:0]   rotation;
  logic [15:0]  beat_mask;
  logic [31:0]  shifted_mask;
  logic [255:0] shifted_data;
  logic [127:0] beat_row_data;
  logic [15:0]  beat_row_mask;
  logic [4:0]   reach;
  logic         spill;
  logic [11:0]  end_minus_one;
  logic         beat_partial;

  // Every beat but the last has 16 bytes, so the rotation holds for a packet
  assign rotation = position[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_mask[i] = 4'(i) <= payload_bytes_minus_one;
    end
  end

  assign shifted_mask = {16'd0, beat_mask} << rotation;
  assign shifted_data = {128'd0, payload_data} << {rotation, 3'd0};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_row_data[8*i +: 8] = residue_mask[i] ? residue[8*i +: 8] : shifted_data[8*i +: 8];
    end
  end

  // Reach of the beat within its row, kept out of the shifter for timing
  assign reach         = {1'b0, rotation} + {1'b0, payload_bytes_minus_one};
  assign beat_row_mask = shifted_mask[15:0] | residue_mask;
  assign spill         = reach[4];

  // Close the partial chunk left behind when the 254th packet ends early
  assign end_minus_one = position + {8'd0, payload_bytes_minus_one};
  assign beat_partial  = limit && !end_minus_one[11] && end_minus_one[6:0] != 7'h7f;

  // ==========================================================================
  // Write stage
  // ==========================================================================

  // A flush token that meets a packet of its own queue between the
  // packet's start token and its last beat carries the packet's start as
  // its offset. Once the packet has moved on to a later chunk, the close of
  // that chunk is already on its way and carries the flushed bytes, so the
  // flush is sent with no open bytes.
  logic flush_passed;

  assign flush_passed = live && queue == token_queue
                        && position[11:7] != {1'b0, token_offset[10:7]};

  // Rows and flushes are registered ahead of the packing buffer, so the
  // write permission and the drain start begin at flip-flops. A flush
  // keeps its offset in the chunk and last byte fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= do_residue || do_beat;
      flush_valid <= do_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (do_residue || do_beat)) begin
      write_slot      <= queue;
      write_row       <= position[6:4];
      write_data      <= do_residue ? residue : beat_row_data;
      write_mask      <= do_residue ? residue_mask : beat_row_mask;
      write_close     <= do_beat && position[6:4] == 3'd7 && reach >= 5'd15;
      write_partial   <= do_residue ? residue_partial : (payload_last && beat_partial && !spill);
      write_last_byte <= do_residue ? residue_last_byte : end_minus_one[6:0];
      write_segment   <= position[11] ? next_segment : segment;
      write_chunk     <= position[10:7];
      write_sequence  <= sequence_number + SEQUENCE_BITS'(position[11]);
    end else if (advance && do_flush) begin
      write_slot      <= token_queue;
      write_segment   <= token_segment;
      write_sequence  <= token_sequence;
      write_chunk     <= token_offset[10:7];
      write_last_byte <= flush_passed ? 7'd0 : token_offset[6:0];
    end
  end

  assign next_slot      = queue;
  assign flush_queue    = write_slot;
  assign flush_segment  = write_segment;
  assign flush_sequence = write_sequence;
  assign flush_offset   = {write_chunk, write_last_byte};

  // ==========================================================================
  // State update
  // ==========================================================================

  // Packet between its start token and its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (do_start) begin
      live <= 1'b1;
    end else if (do_beat && advance && payload_last) begin
      live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_pending <= 1'b0;
      residue_mask    <= '0;
    end else if (do_beat && advance) begin
      residue_pending <= payload_last && spill;
      residue_mask    <= shifted_mask[31:16];
    end else if (do_start || (do_residue && advance)) begin
      residue_pending <= 1'b0;
      residue_mask    <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      queue           <= token_queue;
      segment         <= token_segment;
      next_segment    <= token_next_segment;
      sequence_number <= token_sequence;
      position        <= {1'b0, token_offset};
      limit           <= token_limit;
    end else if (do_beat && advance) begin
      position          <= position + 12'd16;
      residue           <= shifted_data[255:128];
      residue_partial   <= beat_partial;
      residue_last_byte <= end_minus_one[6:0];
    end
  end

endmodule
