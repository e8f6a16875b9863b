// ----------------------------------------------------------------------------
// port_desc.sv : queue table, descriptors and supply FIFOs
// ----------------------------------------------------------------------------

module port_desc
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Packet end
  input  logic [QUEUE_BITS-1:0]    frame_queue,
  input  logic                     end_valid,
  input  logic [QUEUE_BITS-1:0]    end_queue,
  input  logic [10:0]              end_length_minus_one,
  input  logic                     end_error,

  // Queue table lookup
  input  logic [QUEUE_BITS-1:0]    lookup_queue,
  output logic [SEGMENT_BITS-1:0]  lookup_segment,
  output logic [SEGMENT_BITS-1:0]  lookup_next_segment,
  output logic [SEQUENCE_BITS-1:0] lookup_sequence,
  output logic [OFFSET_BITS-1:0]   lookup_offset,
  output logic                     lookup_limit,

  // Status
  output logic                     supply_ok,
  output logic [SLOT_BITS-1:0]     hl_slot,

  // Descriptor lane
  output logic                     dl_valid,
  output logic [QUEUE_BITS-1:0]    dl_queue,
  output logic [SLOT_BITS-1:0]     dl_slot,
  output logic [63:0]              dl_descriptor,
  output logic                     dl_release_valid,
  output logic [SEGMENT_BITS-1:0]  dl_release_segment,

  // Segment and slot supply
  input  logic                     seg_valid,
  output logic                     seg_ready,
  input  logic [SEGMENT_BITS-1:0]  seg_segment,
  input  logic                     slot_valid,
  output logic                     slot_ready,
  input  logic [SLOT_BITS-1:0]     slot_index
);

  localparam int SUPPLY_DEPTH = 4;
  localparam int SLOT_DEPTH   = 6;
  localparam int SUPPLY_BITS  = $clog2(SLOT_DEPTH + 1);
  localparam int FILL_BITS    = $clog2(2 * QUEUES_PER_PORT + 1);

  // ==========================================================================
  // Supply FIFOs
  // ==========================================================================

  // Entry 0 is the head, so hl_slot comes straight from a flip-flop.
  logic [SEGMENT_BITS-1:0] segment_entry [SUPPLY_DEPTH];
  logic [SUPPLY_BITS-1:0]  segment_count;
  logic                    segment_pop;
  logic [SLOT_BITS-1:0]    slot_entry [SLOT_DEPTH];
  logic [SUPPLY_BITS-1:0]  slot_count;
  logic                    slot_pop;
  logic                    seg_ready_q;
  logic                    slot_ready_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SUPPLY_DEPTH; i++) begin
      if (seg_valid && SUPPLY_BITS'(i) == segment_count - SUPPLY_BITS'(segment_pop)) begin
        segment_entry[i] <= seg_segment;
      end else if (segment_pop && i < SUPPLY_DEPTH - 1) begin
        segment_entry[i] <= segment_entry[i + 1];
      end
    end
  end

  // The slot FIFO is two entries deeper than the segment FIFO. Slots are
  // popped once per packet, and the supply loop through the top takes five
  // cycles and can wait there for the descriptor read port.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_DEPTH; i++) begin
      if (slot_valid && SUPPLY_BITS'(i) == slot_count - SUPPLY_BITS'(slot_pop)) begin
        slot_entry[i] <= slot_index;
      end else if (slot_pop && i < SLOT_DEPTH - 1) begin
        slot_entry[i] <= slot_entry[i + 1];
      end
    end
  end

  // A push may arrive in the cycle after ready, so ready keeps one entry in hand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_count <= '0;
      slot_count    <= '0;
      seg_ready_q   <= 1'b0;
      slot_ready_q  <= 1'b0;
    end else begin
      segment_count <= segment_count + SUPPLY_BITS'(seg_valid) - SUPPLY_BITS'(segment_pop);
      slot_count    <= slot_count + SUPPLY_BITS'(slot_valid) - SUPPLY_BITS'(slot_pop);
      seg_ready_q   <= 32'(segment_count) + 32'(seg_valid) + 32'(seg_ready_q) + 1 <= SUPPLY_DEPTH;
      slot_ready_q  <= 32'(slot_count) + 32'(slot_valid) + 32'(slot_ready_q) + 1 <= SLOT_DEPTH;
    end
  end

  assign seg_ready  = seg_ready_q;
  assign slot_ready = slot_ready_q;
  assign hl_slot    = slot_entry[0];
  assign slot_pop   = end_valid;

  // ==========================================================================
  // Queue table
  // ==========================================================================

  logic [SEGMENT_BITS-1:0]  table_segment      [QUEUES_PER_PORT];
  logic [SEGMENT_BITS-1:0]  table_next_segment [QUEUES_PER_PORT];
  logic [SEQUENCE_BITS-1:0] table_sequence     [QUEUES_PER_PORT];
  logic [OFFSET_BITS-1:0]   table_offset       [QUEUES_PER_PORT];
  logic [7:0]               table_count        [QUEUES_PER_PORT];

  // Initial fill: a current and a next segment for every queue
  logic [FILL_BITS-1:0] fill_index;
  logic                 table_ready;
  logic                 fill_pop;

  assign table_ready = fill_index == FILL_BITS'(2 * QUEUES_PER_PORT);
  assign fill_pop    = !table_ready && segment_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= '0;
    end else if (fill_pop) begin
      fill_index <= fill_index + 1'b1;
    end
  end

  assign supply_ok = table_ready
                     && segment_count >= SUPPLY_BITS'(2)
                     && slot_count >= SUPPLY_BITS'(2);

  assign lookup_segment      = table_segment[lookup_queue];
  assign lookup_next_segment = table_next_segment[lookup_queue];
  assign lookup_sequence     = table_sequence[lookup_queue];
  assign lookup_offset       = table_offset[lookup_queue];
  assign lookup_limit        = table_count[lookup_queue] == 8'(MAX_PACKETS_IN_SEGMENT - 1);

  // ==========================================================================
  // Descriptor build
  // ==========================================================================

  // The end position is added up in the cycle of the last beat and the
  // queue table is updated in the next, together with the descriptor lane.
  logic                    stage_valid;
  logic [QUEUE_BITS-1:0]   stage_queue;
  logic [10:0]             stage_length_minus_one;
  logic                    stage_error;
  logic [SLOT_BITS-1:0]    stage_slot;
  logic [11:0]             stage_end_position;
  logic                    stage_payload;
  logic                    stage_limit;

  logic [11:0]             end_position;
  logic [OFFSET_BITS-1:0]  frame_offset;

  // The offset of the framed queue is read a cycle ahead of the packet end.
  // Ends are at least four cycles apart and the table follows an end by two,
  // so the copy is current when the end arrives.
  always_ff @(posedge clk) begin
    frame_offset <= table_offset[frame_queue];
  end

  // End position, one past the last payload byte
  assign end_position = {1'b0, frame_offset} + {1'b0, end_length_minus_one} - 12'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      stage_queue            <= end_queue;
      stage_length_minus_one <= end_length_minus_one;
      stage_error            <= end_error;
      stage_slot             <= slot_entry[0];
      stage_end_position     <= end_position;
      stage_payload          <= end_length_minus_one[10:6] != 5'd0;
      stage_limit            <= table_count[end_queue] == 8'(MAX_PACKETS_IN_SEGMENT - 1);
    end
  end

  logic [SEGMENT_BITS-1:0]  segment;
  logic [SEGMENT_BITS-1:0]  next_segment;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic [OFFSET_BITS-1:0]   offset;
  logic [7:0]               count;
  logic                     crossing;
  logic                     full;
  logic                     limit;
  logic                     move;

  assign segment         = table_segment[stage_queue];
  assign next_segment    = table_next_segment[stage_queue];
  assign sequence_number = table_sequence[stage_queue];
  assign offset          = table_offset[stage_queue];
  assign count           = table_count[stage_queue];

  assign crossing = stage_payload && stage_end_position[11] && stage_end_position[10:0] != '0;
  assign full     = stage_payload && stage_end_position[11] && stage_end_position[10:0] == '0;
  assign limit    = stage_payload && stage_limit;
  assign move     = crossing || full || limit;

  assign segment_pop = fill_pop || (stage_valid && move);

  always_ff @(posedge clk) begin
    if (fill_pop && !fill_index[0]) begin
      table_segment[fill_index[FILL_BITS-2:1]] <= segment_entry[0];
    end
    if (fill_pop && fill_index[0]) begin
      table_next_segment[fill_index[FILL_BITS-2:1]] <= segment_entry[0];
    end

    if (stage_valid && move) begin
      table_segment[stage_queue]      <= next_segment;
      table_next_segment[stage_queue] <= segment_entry[0];
    end
  end

  // A crossing packet counts as the first packet of its new segment, so
  // the count of a segment never exceeds the owner and 254 packets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        table_sequence[q] <= '0;
        table_offset[q]   <= '0;
        table_count[q]    <= '0;
      end
    end else if (stage_valid && stage_payload) begin
      table_sequence[stage_queue] <= sequence_number + SEQUENCE_BITS'(move);
      table_offset[stage_queue]   <= (crossing || !move) ? stage_end_position[OFFSET_BITS-1:0] : '0;
      table_count[stage_queue]    <= crossing ? 8'd1 : move ? 8'd0 : count + 8'd1;
    end
  end

  // Descriptor lane register
  logic [SEQUENCE_BITS-1:0] dl_sequence;
  logic                     dl_crossing;
  logic                     dl_error;
  logic [10:0]              dl_length_minus_one;
  logic [OFFSET_BITS-1:0]   dl_offset;
  logic [SEGMENT_BITS-1:0]  dl_next_segment;
  logic [SEGMENT_BITS-1:0]  dl_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid         <= 1'b0;
      dl_release_valid <= 1'b0;
    end else begin
      dl_valid         <= stage_valid;
      dl_release_valid <= stage_valid && move;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      dl_queue            <= stage_queue;
      dl_slot             <= stage_slot;
      dl_sequence         <= sequence_number;
      dl_crossing         <= crossing;
      dl_error            <= stage_error;
      dl_length_minus_one <= stage_length_minus_one;
      dl_offset           <= offset;
      dl_next_segment     <= next_segment;
      dl_segment          <= segment;
    end
  end

  assign dl_release_segment = dl_segment;

  // The link field is filled in by the top
  assign dl_descriptor = {dl_sequence,
                          dl_crossing,
                          dl_error,
                          7'd0,
                          dl_length_minus_one,
                          dl_offset,
                          dl_next_segment,
                          dl_segment};

endmodule
