// ----------------------------------------------------------------------------
// port_ingress.sv : ingress framing, header lane and payload FIFO
// ----------------------------------------------------------------------------

module port_ingress
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Ingress
  input  logic                     ing_valid,
  output logic                     ing_ready,
  input  logic [127:0]             ing_data,
  input  logic                     ing_sop,
  input  logic                     ing_eop,
  input  logic [3:0]               ing_empty,
  input  logic [QUEUE_BITS-1:0]    ing_queue,
  input  logic                     ing_error,

  // Header lane
  output logic                     hl_valid,
  output logic [1:0]               hl_beat,
  output logic [127:0]             hl_data,

  // Packet end
  output logic [QUEUE_BITS-1:0]    frame_queue,
  output logic                     end_valid,
  output logic [QUEUE_BITS-1:0]    end_queue,
  output logic [10:0]              end_length_minus_one,
  output logic                     end_error,

  // Queue table lookup
  output logic [QUEUE_BITS-1:0]    lookup_queue,
  input  logic [SEGMENT_BITS-1:0]  lookup_segment,
  input  logic [SEGMENT_BITS-1:0]  lookup_next_segment,
  input  logic [SEQUENCE_BITS-1:0] lookup_sequence,
  input  logic [OFFSET_BITS-1:0]   lookup_offset,
  input  logic                     lookup_limit,

  // Supplies
  input  logic                     supply_ok,

  // Flush requests
  input  logic                     fl_valid,
  input  logic [QUEUE_BITS-1:0]    fl_queue,
  input  logic                     flush_staged,
  input  logic                     flush_space,

  // Payload FIFO head
  output logic                     payload_valid,
  output logic                     payload_backlog,
  output logic                     payload_token,
  output logic                     payload_flush,
  output logic                     payload_last,
  output logic [3:0]               payload_bytes_minus_one,
  output logic [127:0]             payload_data,
  output logic [QUEUE_BITS-1:0]    token_queue,
  output logic [SEGMENT_BITS-1:0]  token_segment,
  output logic [SEGMENT_BITS-1:0]  token_next_segment,
  output logic [SEQUENCE_BITS-1:0] token_sequence,
  output logic [OFFSET_BITS-1:0]   token_offset,
  output logic                     token_limit,
  input  logic                     payload_pop
);

  localparam int PAYLOAD_DEPTH = 24;
  localparam int ARRAY_DEPTH   = PAYLOAD_DEPTH - 1;
  localparam int POINTER_BITS  = $clog2(ARRAY_DEPTH);
  localparam int COUNT_BITS    = $clog2(PAYLOAD_DEPTH + 1);
  localparam int CREDIT_BITS   = COUNT_BITS + 1;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic                  ready_q;
  logic                  in_packet;
  logic                  dropping;
  logic [6:0]            next_beat;
  logic [QUEUE_BITS-1:0] packet_queue;
  logic                  packet_error;
  logic [1:0]            pad_count;

  logic                  in_valid;
  logic                  in_header;
  logic                  in_start;
  logic [127:0]          in_data;
  logic [6:0]            in_beat;
  logic                  in_last;
  logic [3:0]            in_bytes_minus_one;
  logic [QUEUE_BITS-1:0] in_queue;
  logic                  in_error;

  logic                  accept;
  logic                  starting;
  logic                  framed;
  logic [6:0]            beat;
  logic [QUEUE_BITS-1:0] queue;
  logic                  short_runt;
  logic                  runt;
  logic                  cut;
  logic                  beat_last;
  logic                  beat_error;
  logic [3:0]            beat_bytes_minus_one;
  logic [127:0]          beat_data;
  logic                  pad_active;
  logic [1:0]            pad_count_next;
  logic                  ready_next;

  // Gate ready with the reset itself, because the register would stay high
  // until the first edge after an assertion between edges. The internal
  // accept leaves the reset out, since every register is reset anyway.
  assign ing_ready = ready_q & rst_n;
  assign accept    = ing_valid & ready_q;

  // A sop inside a packet or while dropping a cut tail is ignored
  assign starting   = !in_packet && !dropping && ing_sop;
  assign framed     = accept && (in_packet || starting);
  assign beat       = in_packet ? next_beat : 7'd0;
  assign queue      = in_packet ? packet_queue : ing_queue;
  assign short_runt = ing_eop && beat < 7'd3;
  assign runt       = short_runt || (ing_eop && beat == 7'd3 && ing_empty != 4'd0);
  assign cut        = !ing_eop && beat == 7'd127;
  assign beat_last  = (ing_eop && beat >= 7'd3) || cut;
  assign beat_error = (in_packet && packet_error) || (ing_eop && ing_error) || runt || cut;

  // Header beats always count 16 bytes, so a runt reports 64
  assign beat_bytes_minus_one = (ing_eop && beat >= 7'd4) ? ~ing_empty : 4'd15;

  // Unused bytes of a last beat read as zero
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (ing_eop && 4'(i) > ~ing_empty) begin
        beat_data[8*i +: 8] = 8'd0;
      end else begin
        beat_data[8*i +: 8] = ing_data[8*i +: 8];
      end
    end
  end

  // Pad beats
  assign pad_active = pad_count != 2'd0;

  always_comb begin
    if (framed && short_runt) begin
      pad_count_next = 2'd3 - beat[1:0];
    end else if (pad_active) begin
      pad_count_next = pad_count - 2'd1;
    end else begin
      pad_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      dropping     <= 1'b0;
      next_beat    <= 7'd0;
      packet_queue <= '0;
      packet_error <= 1'b0;
      pad_count    <= 2'd0;
    end else begin
      pad_count <= pad_count_next;

      if (framed) begin
        in_packet    <= !beat_last && !short_runt;
        dropping     <= cut;
        next_beat    <= beat + 7'd1;
        packet_queue <= queue;
        packet_error <= beat_error;
      end else if (pad_active) begin
        next_beat <= next_beat + 7'd1;
      end else if (accept && dropping && ing_eop) begin
        dropping <= 1'b0;
      end
    end
  end

  // Input register, also the header lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_header <= 1'b0;
      in_start  <= 1'b0;
    end else begin
      in_valid  <= framed || pad_active;
      in_header <= (framed && beat < 7'd4) || pad_active;
      in_start  <= framed && beat == 7'd3 && !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (framed) begin
      in_data            <= beat_data;
      in_beat            <= beat;
      in_last            <= beat_last;
      in_bytes_minus_one <= beat_bytes_minus_one;
      in_queue           <= queue;
      in_error           <= beat_error;
    end else if (pad_active) begin
      in_data            <= '0;
      in_beat            <= next_beat;
      in_last            <= pad_count == 2'd1;
      in_bytes_minus_one <= 4'd15;
      in_queue           <= packet_queue;
      in_error           <= 1'b1;
    end
  end

  assign hl_valid = in_header;
  assign hl_beat  = in_beat[1:0];
  assign hl_data  = in_data;

  assign frame_queue          = packet_queue;
  assign end_valid            = in_valid && in_last;
  assign end_queue            = in_queue;
  assign end_length_minus_one = {in_beat, in_bytes_minus_one};
  assign end_error            = in_error;

  // ==========================================================================
  // Flush requests
  // ==========================================================================

  logic [QUEUES_PER_PORT-1:0] flush_wait;
  logic [QUEUES_PER_PORT-1:0] flush_ready;
  logic                       flush_found;
  logic [QUEUE_BITS-1:0]      flush_choice;
  logic                       flush_pick_valid;
  logic [QUEUE_BITS-1:0]      flush_pick_queue;
  logic [QUEUE_BITS-1:0]      flush_last;
  logic                       write_flush;

  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      flush_ready[q] = flush_wait[q] && !(write_flush && flush_pick_queue == QUEUE_BITS'(q));
    end
  end

  // Round robin from the queue after the last token. Under full-rate ingress
  // every packet can leave a request behind, and a fixed order then starved
  // the last queues.
  always_comb begin
    flush_found  = 1'b0;
    flush_choice = '0;
    for (int step = QUEUES_PER_PORT; step >= 1; step--) begin
      if (flush_ready[QUEUE_BITS'(flush_last + QUEUE_BITS'(step))]) begin
        flush_found  = 1'b1;
        flush_choice = QUEUE_BITS'(flush_last + QUEUE_BITS'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_last <= QUEUE_BITS'(QUEUES_PER_PORT - 1);
    end else if (write_flush) begin
      flush_last <= flush_pick_queue;
    end
  end

  // The choice is registered ahead of the table lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pick_valid <= 1'b0;
    end else begin
      flush_pick_valid <= flush_found;
    end
  end

  always_ff @(posedge clk) begin
    flush_pick_queue <= flush_choice;
  end

  // ==========================================================================
  // Payload FIFO
  // ==========================================================================

  // The head entry is a register of its own, so the writer sees no read
  // multiplexer. The other PAYLOAD_DEPTH - 1 entries form a circular buffer.
  logic [127:0]            array_data [ARRAY_DEPTH];
  logic [ARRAY_DEPTH-1:0]  array_token;
  logic [ARRAY_DEPTH-1:0]  array_last;
  logic [3:0]              array_bytes_minus_one [ARRAY_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   array_count;
  logic [COUNT_BITS-1:0]   fifo_count;

  logic                    head_valid;
  logic                    head_token;
  logic                    head_last;
  logic [3:0]              head_bytes_minus_one;
  logic [127:0]            head_data;

  logic                    write_beat;
  logic                    write_start;
  logic                    write_any;
  logic [127:0]            write_data;
  logic [127:0]            token_data;
  logic                    array_empty;
  logic                    token_queued;
  logic                    ended_valid;
  logic [QUEUE_BITS-1:0]   ended_queue;
  logic                    token_fits;
  logic                    write_head;
  logic                    write_array;
  logic                    refill;
  logic [CREDIT_BITS-1:0]  credit_used;

  assign fifo_count = array_count + COUNT_BITS'(head_valid);

  assign write_beat  = in_valid && !in_header;
  assign write_start = in_start;

  // A token reads the table of its queue when it is written. The table takes
  // a packet only at its end, so a token written while a packet of its queue
  // is past beat 3 carries that packet's start, which the writer corrects.
  //
  // A flush token takes a FIFO write cycle that the input register leaves
  // free, which at least beats 0 to 2 of every packet do, and only when its
  // entry leaves ready as it would be. One token at a time is on its way to
  // the drain, so the drain list holds at most one flush job.
  assign token_fits  = CREDIT_BITS'(fifo_count) + CREDIT_BITS'(ready_q) + CREDIT_BITS'(2)
                       <= CREDIT_BITS'(PAYLOAD_DEPTH);
  assign write_flush = flush_pick_valid && !write_beat && !write_start && token_fits
                       && !token_queued && !flush_staged && flush_space
                       && !(ended_valid && ended_queue == flush_pick_queue);
  assign write_any   = write_beat || write_start || write_flush;

  // The queue table takes a packet end two edges after the end leaves the
  // input register. A token reading the table in the cycle between would
  // miss the packet although it follows all its beats, so it waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
    end else begin
      ended_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    ended_queue <= end_queue;
  end

  assign lookup_queue = write_start ? in_queue : flush_pick_queue;

  // Tokens use the low 50 data bits, the flush flag included
  assign token_data = {78'd0,
                       write_flush,
                       lookup_limit,
                       lookup_offset,
                       lookup_sequence,
                       lookup_next_segment,
                       lookup_segment,
                       lookup_queue};

  assign write_data = write_beat ? in_data : token_data;

  // Steering between head and array. The array takes every write that the
  // empty head does not take, so its write enables do not wait for the pop.
  // A write that also passes straight to a head being popped is skipped in
  // the array by moving the read pointer past it.
  assign array_empty = array_count == '0;
  assign write_head  = write_any && array_empty && (!head_valid || payload_pop);
  assign write_array = write_any && !(array_empty && !head_valid);
  assign refill      = !array_empty && (payload_pop || !head_valid);

  // The pop arrives late, so both counts are formed ahead of it
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] pointer_if_pop;
  logic [POINTER_BITS-1:0] pointer_if_hold;
  logic [COUNT_BITS-1:0]   count_if_pop;
  logic [COUNT_BITS-1:0]   count_if_hold;

  assign read_pointer_next = read_pointer == POINTER_BITS'(ARRAY_DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign pointer_if_pop    = (!array_empty || write_array) ? read_pointer_next : read_pointer;
  assign pointer_if_hold   = (!array_empty && !head_valid) ? read_pointer_next : read_pointer;
  assign count_if_pop      = array_empty ? '0 : array_count + COUNT_BITS'(write_array) - 1'b1;
  assign count_if_hold     = array_count + COUNT_BITS'(write_array) - COUNT_BITS'(!array_empty && !head_valid);

  always_ff @(posedge clk) begin
    if (write_array) begin
      array_data[write_pointer]            <= write_data;
      array_token[write_pointer]           <= !write_beat;
      array_last[write_pointer]            <= in_last;
      array_bytes_minus_one[write_pointer] <= in_bytes_minus_one;
    end
  end

  // The head loads whenever it is popped or empty, from the array or else
  // from the write. Its contents do not matter while head_valid is low.
  logic head_load;

  assign head_load = payload_pop || !head_valid;

  always_ff @(posedge clk) begin
    if (head_load && !array_empty) begin
      head_data            <= array_data[read_pointer];
      head_token           <= array_token[read_pointer];
      head_last            <= array_last[read_pointer];
      head_bytes_minus_one <= array_bytes_minus_one[read_pointer];
    end else if (head_load) begin
      head_data            <= write_data;
      head_token           <= !write_beat;
      head_last            <= in_last;
      head_bytes_minus_one <= in_bytes_minus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      array_count   <= '0;
      head_valid    <= 1'b0;
      flush_wait    <= '0;
      token_queued  <= 1'b0;
    end else begin
      if (write_array) begin
        write_pointer <= write_pointer == POINTER_BITS'(ARRAY_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= payload_pop ? pointer_if_pop : pointer_if_hold;
      array_count <= payload_pop ? count_if_pop : count_if_hold;

      if (write_head || refill) begin
        head_valid <= 1'b1;
      end else if (payload_pop) begin
        head_valid <= 1'b0;
      end

      if (write_flush) begin
        token_queued <= 1'b1;
      end else if (payload_pop && head_token && head_data[49]) begin
        token_queued <= 1'b0;
      end

      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (fl_valid && fl_queue == QUEUE_BITS'(q)) begin
          flush_wait[q] <= 1'b1;
        end else if (write_flush && flush_pick_queue == QUEUE_BITS'(q)) begin
          flush_wait[q] <= 1'b0;
        end
      end
    end
  end

  assign payload_valid           = head_valid;
  assign payload_backlog         = !array_empty;
  assign payload_token           = head_token;
  assign payload_flush           = head_data[49];
  assign payload_last            = head_last;
  assign payload_bytes_minus_one = head_bytes_minus_one;
  assign payload_data            = head_data;

  assign token_queue        = head_data[3:0];
  assign token_segment      = head_data[15:4];
  assign token_next_segment = head_data[27:16];
  assign token_sequence     = head_data[36:28];
  assign token_offset       = head_data[47:37];
  assign token_limit        = head_data[48];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Credit counts the FIFO, the write at this edge, a beat that this edge
  // may accept and the beat that the new ready would admit
  assign credit_used = CREDIT_BITS'(fifo_count) + CREDIT_BITS'(write_any)
                       + CREDIT_BITS'(ready_q) + 1'b1;

  assign ready_next = supply_ok
                      && pad_count_next == 2'd0
                      && credit_used <= CREDIT_BITS'(PAYLOAD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
