// ----------------------------------------------------------------------------
// port_drain.sv : chunk reads, drain order and chunk lane
// ----------------------------------------------------------------------------

module port_drain
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       half_phase,

  // Closes from the write side
  input  logic                       close_push,
  input  logic                       partial_push,
  input  logic [QUEUE_BITS-1:0]      write_slot,
  input  logic [SEGMENT_BITS-1:0]    write_segment,
  input  logic [3:0]                 write_chunk,
  input  logic [SEQUENCE_BITS-1:0]   write_sequence,
  input  logic [6:0]                 write_last_byte,
  input  logic                       blocked_valid,
  input  logic [QUEUE_BITS-1:0]      blocked_slot,

  // Flush requests from the write side
  input  logic                       flush_push,
  input  logic [QUEUE_BITS-1:0]      flush_queue,
  input  logic [SEGMENT_BITS-1:0]    flush_segment,
  input  logic [SEQUENCE_BITS-1:0]   flush_sequence,
  input  logic [OFFSET_BITS-1:0]     flush_offset,
  output logic                       flush_room,
  output logic                       flush_space,
  output logic                       close_room,
  input  logic                       payload_backlog,

  // Drain state for write permission
  output logic [QUEUES_PER_PORT-1:0] pending_next,
  output logic                       read_reading,
  output logic [QUEUE_BITS-1:0]      read_queue,
  output logic [3:0]                 read_row,

  // Packing buffer read port
  output logic                       read_enable,
  output logic [6:0]                 read_address,
  input  logic [127:0]               read_data,

  // Chunk lane
  output logic                       cl_valid,
  input  logic                       cl_ready,
  output logic [1:0]                 cl_beat,
  output logic [255:0]               cl_data,
  output logic [31:0]                cl_strobe,
  output logic [15:0]                cl_address,
  output logic [QUEUE_BITS-1:0]      cl_queue,
  output logic [POSITION_BITS-1:0]   cl_position,

  // Flush answers
  output logic                       fd_valid,
  output logic [QUEUE_BITS-1:0]      fd_queue
);

  localparam int CLOSE_DEPTH = 4;
  localparam int CLOSE_BITS  = $clog2(CLOSE_DEPTH + 1);
  localparam int ENTRY_BITS  = $clog2(CLOSE_DEPTH);
  localparam int FLUSH_JOBS  = 2;
  localparam int JOB_WAIT    = 1024;
  localparam int WAIT_BITS   = $clog2(JOB_WAIT + 1);

  // ==========================================================================
  // Closed chunks
  // ==========================================================================

  // Closed chunks waiting for the read port, oldest in entry 0. A slot
  // cannot close again before its previous chunk is read out, so a queue
  // appears at most once.
  logic [QUEUE_BITS-1:0]      close_queue    [CLOSE_DEPTH];
  logic [SEGMENT_BITS-1:0]    close_segment  [CLOSE_DEPTH];
  logic [3:0]                 close_chunk    [CLOSE_DEPTH];
  logic [SEQUENCE_BITS-1:0]   close_sequence [CLOSE_DEPTH];
  logic [CLOSE_BITS-1:0]      close_count;

  // Flush jobs and partial closes, oldest in entry 0
  logic [FLUSH_JOBS-1:0]      job_valid;
  logic [FLUSH_JOBS-1:0]      job_partial;
  logic [QUEUE_BITS-1:0]      job_queue     [FLUSH_JOBS];
  logic [SEGMENT_BITS-1:0]    job_segment   [FLUSH_JOBS];
  logic [3:0]                 job_chunk     [FLUSH_JOBS];
  logic [SEQUENCE_BITS-1:0]   job_sequence  [FLUSH_JOBS];
  logic [6:0]                 job_last_byte [FLUSH_JOBS];

  // Slots whose closed chunk is not read out yet
  logic [QUEUES_PER_PORT-1:0] pending;

  // Bytes of each slot's open chunk already written by a flush
  logic [6:0]                 flushed [QUEUES_PER_PORT];

  assign flush_room = !job_valid[FLUSH_JOBS-1];
  assign close_room = close_count != CLOSE_BITS'(CLOSE_DEPTH);

  // ==========================================================================
  // Phase
  // ==========================================================================

  // The phase input is registered and inverted, because it alternates in
  // every cycle from the last cycle of the core reset on. The copy is one
  // in reset, as the input is.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !half_phase;
    end
  end

  // ==========================================================================
  // Read pipeline state
  // ==========================================================================

  logic                       read_active;
  logic                       read_flush;
  logic                       read_close;
  logic [SEGMENT_BITS-1:0]    read_segment;
  logic [3:0]                 read_chunk;
  logic [SEQUENCE_BITS-1:0]   read_sequence;
  logic [6:0]                 read_first_byte;
  logic [6:0]                 read_last_byte;
  logic [127:0]               hold;
  logic                       pair_pending;
  logic                       taken;

  logic                       job_done;
  logic                       can_load;
  logic                       load;
  logic                       free_pair;
  logic                       even_read;
  logic                       odd_read;

  // Even rows are read in cycles with half_phase low and odd rows in the
  // cycle after, so a pair is complete when the lane registers load.
  assign job_done  = !read_active || read_row == 4'd8;
  assign can_load  = !cl_valid || taken;
  assign load      = !phase && pair_pending && can_load;
  assign free_pair = !pair_pending || load;
  assign even_read = !phase && read_active && !read_row[0] && !read_row[3] && free_pair;
  assign odd_read  = phase && read_active && read_row[0];

  assign read_close = !read_flush;

  // A close job guards the rows of its slot that it has not read yet
  assign read_reading = read_active && read_close && !read_row[3];

  // ==========================================================================
  // Job selection
  // ==========================================================================

  // The writer's blocked slot is registered, which is harmless because a
  // blocked write waits at least until the next job starts.
  logic                       blocked_hold_valid;
  logic [QUEUE_BITS-1:0]      blocked_hold_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_hold_valid <= 1'b0;
    end else begin
      blocked_hold_valid <= blocked_valid;
    end
  end

  always_ff @(posedge clk) begin
    blocked_hold_slot <= blocked_slot;
  end

  logic                       pick_now;
  logic                       pick_close;
  logic                       pick_job;
  logic [QUEUE_BITS-1:0]      pick_queue;
  logic                       pick_index;
  logic [ENTRY_BITS-1:0]      pick_entry;
  logic [CLOSE_DEPTH-1:0]     blocked_close;
  logic                       start;
  logic                       start_now;
  logic                       start_close;
  logic                       start_job;
  logic [FLUSH_JOBS-1:0]      blocked_job;
  logic [SEGMENT_BITS-1:0]    start_segment;
  logic [3:0]                 start_chunk;
  logic [SEQUENCE_BITS-1:0]   start_sequence;
  logic [6:0]                 start_last_byte;
  logic                       start_flush;

  always_comb begin
    for (int j = 0; j < CLOSE_DEPTH; j++) begin
      blocked_close[j] = blocked_hold_valid && CLOSE_BITS'(j) < close_count
                         && close_queue[j] == blocked_hold_slot;
    end
    for (int i = 0; i < FLUSH_JOBS; i++) begin
      blocked_job[i] = blocked_hold_valid && job_valid[i] && job_partial[i]
                       && job_queue[i] == blocked_hold_slot;
    end
  end

  // A job in entry 0 that has waited JOB_WAIT cycles goes first. Otherwise a
  // chunk closing now goes first, then the blocked slot, then closes in
  // close order, then flushes. The writer only blocks while it closes nothing.
  logic                       job_overdue;

  always_comb begin
    pick_now   = 1'b0;
    pick_close = 1'b0;
    pick_job   = 1'b0;
    pick_queue = '0;
    pick_index = 1'b0;
    pick_entry = '0;
    for (int j = CLOSE_DEPTH - 1; j >= 0; j--) begin
      if (blocked_close[j]) begin
        pick_entry = ENTRY_BITS'(j);
      end
    end
    if (job_overdue) begin
      pick_job   = 1'b1;
      pick_queue = job_queue[0];
    end else if (close_push) begin
      pick_now   = 1'b1;
      pick_queue = write_slot;
    end else if (blocked_close != '0) begin
      pick_close = 1'b1;
      pick_queue = blocked_hold_slot;
    end else if (blocked_job != '0) begin
      pick_job   = 1'b1;
      pick_index = !blocked_job[0];
      pick_queue = job_queue[pick_index];
    end else if (close_count != '0) begin
      pick_close = 1'b1;
      pick_queue = close_queue[0];
    end else if (job_valid[0]) begin
      pick_job   = 1'b1;
      pick_queue = job_queue[0];
    end
  end

  logic                       start_ready;
  logic                       job_ready;
  logic [WAIT_BITS-1:0]       job_wait;

  // A flush job waits until the payload FIFO holds at most its head entry,
  // because the closes that it holds up would otherwise stall a writer that
  // has a backlog. A full list lets it go, so that a partial close can still
  // enter. Closes that keep the read port busy could hold it back without
  // end, so the wait is cut off after JOB_WAIT cycles.
  assign job_overdue = job_valid[0] && job_wait == WAIT_BITS'(JOB_WAIT);
  assign job_ready   = blocked_job != '0 || job_partial[0] || !payload_backlog || job_valid[1];

  assign start_ready = !phase && job_done && free_pair;
  // The list holds a job in entry 1 only with one in entry 0. A blocked job
  // never meets a partial push, since the blocked slot is still pending. An
  // overdue job lets a closing chunk enter the close list and starts at the
  // next cycle without a push, which comes at the latest when the list is full.
  always_comb begin
    if (job_overdue) begin
      start = start_ready && !close_push && !partial_push;
    end else begin
      start = start_ready && (close_push || close_count != '0 || (job_valid[0] && !partial_push && job_ready));
    end
  end

  assign start_now   = start && pick_now;
  assign start_close = start && pick_close;
  assign start_job   = start && pick_job;

  always_comb begin
    if (pick_now) begin
      start_segment   = write_segment;
      start_chunk     = write_chunk;
      start_sequence  = write_sequence;
      start_last_byte = 7'h7f;
      start_flush     = 1'b0;
    end else if (pick_close) begin
      start_segment   = close_segment[pick_entry];
      start_chunk     = close_chunk[pick_entry];
      start_sequence  = close_sequence[pick_entry];
      start_last_byte = 7'h7f;
      start_flush     = 1'b0;
    end else begin
      start_segment   = job_segment[pick_index];
      start_chunk     = job_chunk[pick_index];
      start_sequence  = job_sequence[pick_index];
      start_last_byte = job_last_byte[pick_index];
      start_flush     = !job_partial[pick_index];
    end
  end

  // ==========================================================================
  // Close list
  // ==========================================================================

  logic [CLOSE_BITS-1:0] close_remaining;
  logic                  close_add;
  logic                  close_taken;
  logic [ENTRY_BITS-1:0] taken_entry;

  // A started close leaves the list in the next cycle, in which no job
  // can start, so the list update waits for no start decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_taken <= 1'b0;
    end else begin
      close_taken <= start_close;
    end
  end

  always_ff @(posedge clk) begin
    taken_entry <= pick_entry;
  end

  assign close_remaining = close_count - CLOSE_BITS'(close_taken);
  assign close_add       = close_push && !start_now;

  // Entries behind the taken one move up by one
  always_ff @(posedge clk) begin
    for (int j = 0; j < CLOSE_DEPTH; j++) begin
      if (close_add && CLOSE_BITS'(j) == close_remaining) begin
        close_queue[j]    <= write_slot;
        close_segment[j]  <= write_segment;
        close_chunk[j]    <= write_chunk;
        close_sequence[j] <= write_sequence;
      end else if (close_taken && ENTRY_BITS'(j) >= taken_entry && j < CLOSE_DEPTH - 1) begin
        close_queue[j]    <= close_queue[j + 1];
        close_segment[j]  <= close_segment[j + 1];
        close_chunk[j]    <= close_chunk[j + 1];
        close_sequence[j] <= close_sequence[j + 1];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if ((close_push || partial_push) && write_slot == QUEUE_BITS'(q)) begin
        pending_next[q] = 1'b1;
      end else if (odd_read && read_row == 4'd7 && read_close && read_queue == QUEUE_BITS'(q)) begin
        pending_next[q] = 1'b0;
      end else begin
        pending_next[q] = pending[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count <= '0;
      pending     <= '0;
    end else begin
      close_count <= close_remaining + CLOSE_BITS'(close_add);
      pending     <= pending_next;
    end
  end

  // ==========================================================================
  // Flush jobs
  // ==========================================================================

  // A close of a chunk with a flush still waiting takes the flush's bytes
  // along, and the flush is answered at once.
  logic                  flush_open;
  logic [6:0]            flush_mark;
  logic [6:0]            started_mark;
  logic                  started;

  // The mark of a started job is written a cycle late and forwarded
  // to a flush of the same queue in that cycle.
  assign started_mark = read_flush ? read_last_byte + 7'd1 : 7'd0;
  assign flush_mark   = (started && read_queue == flush_queue) ? started_mark : flushed[flush_queue];

  logic [FLUSH_JOBS-1:0] cancel;
  logic [FLUSH_JOBS-1:0] remove;
  logic                  push_job;

  assign flush_open = flush_offset[6:0] != 7'd0 && flush_offset[6:0] > flush_mark;
  assign push_job   = partial_push || (flush_push && flush_open);

  // The list holds at most one flush job, because a token enters the payload
  // FIFO only while no other token is on its way and this is high. Partial
  // closes pushed after that can still fill the list, and the token then
  // waits in the write stage until a job leaves.
  assign flush_space = !job_valid[1] && !(job_valid[0] && !job_partial[0]);

  // A started job leaves the list in the next cycle. No job starts in a
  // cycle with a close or partial push, so cancels never meet a start.
  logic                  job_taken;
  logic                  taken_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_taken <= 1'b0;
    end else begin
      job_taken <= start_job;
    end
  end

  always_ff @(posedge clk) begin
    taken_index <= pick_index;
  end

  always_comb begin
    for (int i = 0; i < FLUSH_JOBS; i++) begin
      cancel[i] = (close_push || partial_push) && job_valid[i] && !job_partial[i]
                  && job_queue[i] == write_slot
                  && !(job_taken && taken_index == 1'(i));
      remove[i] = cancel[i] || (job_taken && taken_index == 1'(i));
    end
  end

  logic [FLUSH_JOBS-1:0]    keep;
  logic                     shift;
  logic [FLUSH_JOBS-1:0]    job_valid_next;
  logic                     push_index;

  assign keep  = job_valid & ~remove;
  assign shift = !keep[0];

  always_comb begin
    job_valid_next[0] = keep[0] || keep[1];
    job_valid_next[1] = keep[0] && keep[1];
    push_index        = job_valid_next[0];
    if (push_job) begin
      job_valid_next[push_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= job_valid_next;
    end
  end

  // Cycles that the job in entry 0 has waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_wait <= '0;
    end else if (!job_valid[0] || remove[0] || start_job) begin
      job_wait <= '0;
    end else if (!job_overdue) begin
      job_wait <= job_wait + 1'b1;
    end
  end

  // Entry data is written on every flush push, because an entry that is not
  // marked valid is never read. Only the valid bits wait for the mark test.
  always_ff @(posedge clk) begin
    if (shift) begin
      job_partial[0]   <= job_partial[1];
      job_queue[0]     <= job_queue[1];
      job_segment[0]   <= job_segment[1];
      job_chunk[0]     <= job_chunk[1];
      job_sequence[0]  <= job_sequence[1];
      job_last_byte[0] <= job_last_byte[1];
    end
    if (partial_push) begin
      job_partial[push_index]   <= 1'b1;
      job_queue[push_index]     <= write_slot;
      job_segment[push_index]   <= write_segment;
      job_chunk[push_index]     <= write_chunk;
      job_sequence[push_index]  <= write_sequence;
      job_last_byte[push_index] <= write_last_byte;
    end else if (flush_push) begin
      job_partial[push_index]   <= 1'b0;
      job_queue[push_index]     <= flush_queue;
      job_segment[push_index]   <= flush_segment;
      job_chunk[push_index]     <= flush_offset[10:7];
      job_sequence[push_index]  <= flush_sequence;
      job_last_byte[push_index] <= flush_offset[6:0] - 7'd1;
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign read_enable  = start || even_read || odd_read;
  // Only a start reads while the last job is done
  assign read_address = job_done ? {pick_queue, 3'd0} : {read_queue, read_row[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_row     <= 4'd0;
      pair_pending <= 1'b0;
      taken        <= 1'b0;
    end else begin
      if (start) begin
        read_active <= 1'b1;
        read_row    <= 4'd1;
      end else begin
        if (load && read_row == 4'd8) begin
          read_active <= 1'b0;
        end
        if (even_read || odd_read) begin
          read_row <= read_row + 4'd1;
        end
      end

      if (odd_read) begin
        pair_pending <= 1'b1;
      end else if (load) begin
        pair_pending <= 1'b0;
      end

      // The top takes a beat at a clk_half edge, which ends a high phase
      if (phase) begin
        taken <= cl_valid && cl_ready;
      end
    end
  end

  // Strobes start after the bytes that earlier flushes wrote. The first
  // byte is taken in the cycle after the start, ahead of the first load.
  always_ff @(posedge clk) begin
    if (start) begin
      read_queue      <= pick_queue;
      read_segment    <= start_segment;
      read_chunk      <= start_chunk;
      read_sequence   <= start_sequence;
      read_last_byte  <= start_last_byte;
      read_flush      <= start_flush;
    end
    if (started) begin
      read_first_byte <= flushed[read_queue];
    end
    if (odd_read) begin
      hold <= read_data;
    end
  end

  // Two jobs never start in consecutive cycles, so the late mark write is
  // done before the next start reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        flushed[q] <= 7'd0;
      end
    end else begin
      started <= start;
      if (started) begin
        flushed[read_queue] <= started_mark;
      end
    end
  end

  // ==========================================================================
  // Chunk lane
  // ==========================================================================

  logic [1:0]  beat;
  logic [31:0] strobe;

  assign beat = 2'(read_row[3:1] - 3'd1);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      strobe[i] = {beat, 5'(i)} >= read_first_byte && {beat, 5'(i)} <= read_last_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
    end else if (!phase && can_load) begin
      cl_valid <= pair_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cl_beat     <= beat;
      cl_data     <= {read_data, hold};
      cl_strobe   <= strobe;
      cl_address  <= {read_segment, read_chunk};
      cl_queue    <= read_queue;
      cl_position <= {read_sequence, read_chunk, read_last_byte};
    end
  end

  // ==========================================================================
  // Flush answers
  // ==========================================================================

  logic [QUEUES_PER_PORT-1:0] answer_wait;
  logic                       answer_found;
  logic [QUEUE_BITS-1:0]      answer_queue;

  always_comb begin
    answer_found = 1'b0;
    answer_queue = '0;
    for (int q = QUEUES_PER_PORT - 1; q >= 0; q--) begin
      if (answer_wait[q]) begin
        answer_found = 1'b1;
        answer_queue = QUEUE_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait <= '0;
      fd_valid    <= 1'b0;
      fd_queue    <= '0;
    end else begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if ((flush_push && !flush_open && flush_queue == QUEUE_BITS'(q))
            || (cancel != '0 && write_slot == QUEUE_BITS'(q))
            || (load && read_row == 4'd8 && read_flush && read_queue == QUEUE_BITS'(q))) begin
          answer_wait[q] <= 1'b1;
        end else if (answer_found && answer_queue == QUEUE_BITS'(q)) begin
          answer_wait[q] <= 1'b0;
        end
      end
      fd_valid <= answer_found;
      fd_queue <= answer_queue;
    end
  end

endmodule
