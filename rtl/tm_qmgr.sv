// ----------------------------------------------------------------------------
// tm_qmgr.sv : descriptors, queues, header hold and flush of one port
// ----------------------------------------------------------------------------

module tm_qmgr
  import tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     half_phase,
  input  logic                     init_active,
  input  logic [6:0]               init_index,
  input  logic [11:0]              cfg_flush_delay,

  // Descriptor lane, registered at the boundary
  input  logic                     dl_valid,
  input  logic [QUEUE_BITS-1:0]    dl_queue,
  input  logic [SLOT_BITS-1:0]     dl_slot,
  input  logic [63:0]              dl_descriptor,

  // Enqueue reports to tm_schedif
  output logic                     report_valid,
  output logic [QUEUE_BITS-1:0]    report_queue,
  output logic [LENGTH_BITS-1:0]   report_length,

  // Dequeue requests from tm_schedif
  input  logic                     dequeue_valid,
  input  logic [QUEUE_BITS-1:0]    dequeue_queue,

  // Accepted chunks from tm_merge, launched on clk_half
  input  logic                     accepted_valid,
  input  logic [QUEUE_BITS-1:0]    accepted_queue,
  input  logic [POSITION_BITS-1:0] accepted_position,

  // Flush requests to the partition
  output logic                     fl_valid,
  output logic [QUEUE_BITS-1:0]    fl_queue,
  input  logic                     fd_valid,
  input  logic [QUEUE_BITS-1:0]    fd_queue,

  // Header slot supply to the partition
  output logic                     slot_valid,
  output logic [SLOT_BITS-1:0]     slot_index,
  input  logic                     slot_ready,

  // Released headers to tm_hdrout
  output logic                     release_valid,
  input  logic                     release_ready,
  output logic [SLOT_BITS-1:0]     release_slot,
  output logic [QUEUE_BITS-1:0]    release_queue,
  output logic                     release_error,
  output logic [LENGTH_BITS-1:0]   release_length,
  output logic [SEGMENT_BITS-1:0]  release_segment,
  output logic [SEGMENT_BITS-1:0]  release_next_segment,
  output logic [OFFSET_BITS-1:0]   release_offset,

  // Slots returned by tm_hdrout
  input  logic                     free_valid,
  input  logic [SLOT_BITS-1:0]     free_slot,

  // Events
  output logic                     event_packet_error,
  output logic                     event_empty_dequeue
);

  localparam int QUEUES      = QUEUES_PER_PORT;
  localparam int COUNT_BITS  = SLOT_BITS + 1;
  localparam int FLUSH_HELD  = 3;
  localparam int FLUSH_TICKS = 4;
  localparam int LOW_SLOTS   = 16;

  localparam logic [63:0] LINK_MASK = 64'({SLOT_BITS{1'b1}}) << DESC_LINK_LSB;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CHECK,
    ENGINE_SEND
  } engine_state_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Positions of one queue are compared modulo the 9-bit sequence wrap.
  function automatic logic at_or_beyond(input logic [POSITION_BITS-1:0] a,
                                        input logic [POSITION_BITS-1:0] b);
    logic [SEQUENCE_BITS-1:0] sequence_step;
    sequence_step = a[POSITION_BITS-1:OFFSET_BITS] - b[POSITION_BITS-1:OFFSET_BITS];
    if (sequence_step == '0) begin
      return a[OFFSET_BITS-1:0] >= b[OFFSET_BITS-1:0];
    end
    return !sequence_step[SEQUENCE_BITS-1];
  endfunction

  function automatic logic [QUEUE_BITS:0] round_robin(input logic [QUEUES-1:0]     requests,
                                                      input logic [QUEUE_BITS-1:0] start);
    logic [2*QUEUES-1:0]   doubled;
    logic [QUEUE_BITS-1:0] step;
    logic                  found;
    doubled = {requests, requests} >> start;
    step    = '0;
    found   = 1'b0;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (doubled[i]) begin
        step  = QUEUE_BITS'(i);
        found = 1'b1;
      end
    end
    return {found, start + step};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Queue lists
  logic [SLOT_BITS-1:0]     head       [QUEUES];
  logic [SLOT_BITS-1:0]     tail       [QUEUES];
  logic [SLOT_BITS-1:0]     first      [QUEUES];
  logic [SLOT_BITS-1:0]     last_held  [QUEUES];
  logic [QUEUES-1:0]        queued;
  logic [QUEUES-1:0]        held_any;

  // Hold and flush
  logic [POSITION_BITS-1:0] accepted   [QUEUES];
  logic [QUEUES-1:0]        accepted_seen;
  logic [QUEUES-1:0]        recheck;
  logic [QUEUES-1:0]        blocked;
  logic [QUEUES-1:0]        flushing;
  logic [1:0]               fresh      [QUEUES];
  logic [2:0]               age        [QUEUES];

  // Descriptor SRAM
  logic                     desc_write_enable;
  logic [SLOT_BITS-1:0]     desc_write_address;
  logic [63:0]              desc_write_data;
  logic [63:0]              desc_write_mask;
  logic                     desc_read_enable;
  logic [SLOT_BITS-1:0]     desc_read_address;
  logic [63:0]              desc_read_data;
  logic                     incoming_error;
  logic [10:0]              incoming_length_minus_one;
  descriptor_t              stored;

  // Enqueue
  logic                     link_pending;
  logic [SLOT_BITS-1:0]     link_row;
  logic [SLOT_BITS-1:0]     link_slot;

  // Dequeue
  logic                     dequeue_pending;
  logic [QUEUE_BITS-1:0]    dequeue_target;
  logic                     dequeue_go;
  logic                     dequeue_take;
  logic                     dequeue_last;
  logic                     head_update;
  logic [QUEUE_BITS-1:0]    head_queue;

  // Release engine
  engine_state_t            engine_state;
  logic [QUEUES-1:0]        candidates;
  logic                     engine_last;
  logic                     staying;
  logic [QUEUE_BITS:0]      choice;
  logic                     pick_valid;
  logic [QUEUE_BITS-1:0]    pick_queue;
  logic [QUEUE_BITS-1:0]    next_start;
  logic                     engine_start;
  logic [QUEUE_BITS-1:0]    engine_queue;
  logic [SLOT_BITS-1:0]     engine_slot;
  logic [SEQUENCE_BITS-1:0] engine_sequence;
  logic [OFFSET_BITS-1:0]   engine_offset;
  logic [10:0]              engine_length_minus_one;
  logic [SLOT_BITS-1:0]     engine_link;
  logic                     engine_error;
  logic                     engine_crossing;
  logic [SEGMENT_BITS-1:0]  engine_segment;
  logic [SEGMENT_BITS-1:0]  engine_next_segment;
  logic [POSITION_BITS-1:0] last_byte;
  logic                     has_payload;
  logic                     releasable;
  logic                     commit;

  // Flush scan
  logic [10:0]              tick_count;
  logic [10:0]              tick_period;
  logic                     tick;
  logic [QUEUE_BITS-1:0]    scan;
  logic                     scan_waiting;
  logic                     scan_expired;
  logic                     flush_issue;
  logic                     slots_low;

  // Free slot list
  logic [SLOT_BITS-1:0]     free_head;
  logic [SLOT_BITS-1:0]     free_tail;
  logic [COUNT_BITS-1:0]    free_count;
  logic                     append_pending;
  logic [SLOT_BITS-1:0]     append_slot;
  logic                     append_go;
  logic                     append_link;
  logic                     pop_update;
  logic [1:0]               supply_wait;
  logic                     supply;

  // ==========================================================================
  // Descriptor SRAM
  // ==========================================================================

  // Write port, by priority: initialisation of the free list, the arriving
  // descriptor, the link into the old tail one cycle later, and a returned
  // slot, which waits while the port is busy.
  assign incoming_error            = dl_descriptor[DESC_ERROR_BIT];
  assign incoming_length_minus_one = dl_descriptor[DESC_LENGTH_LSB +: 11];

  assign append_link = append_go && free_count != '0;

  always_comb begin
    desc_write_enable  = 1'b1;
    desc_write_address = append_slot;
    desc_write_data    = 64'(append_slot) << DESC_LINK_LSB;
    desc_write_mask    = LINK_MASK;
    if (init_active) begin
      desc_write_address = init_index;
      desc_write_data    = 64'(init_index + 1'b1) << DESC_LINK_LSB;
    end else if (dl_valid) begin
      desc_write_address = dl_slot;
      desc_write_data    = dl_descriptor;
      desc_write_mask    = '1;
    end else if (link_pending) begin
      desc_write_address = link_row;
      desc_write_data    = 64'(link_slot) << DESC_LINK_LSB;
    end else if (append_link) begin
      desc_write_address = free_tail;
    end else begin
      desc_write_enable  = 1'b0;
    end
  end

  // Read port, by priority: release engine, dequeue, slot supply
  assign desc_read_enable  = engine_start || dequeue_go || supply;
  always_comb begin
    if (engine_start) begin
      desc_read_address = first[pick_queue];
    end else if (dequeue_go) begin
      desc_read_address = head[dequeue_target];
    end else begin
      desc_read_address = free_head;
    end
  end

  tm_sram_2p128x64 u_descriptors (
    .clk           (clk),
    .write_enable  (desc_write_enable),
    .write_address (desc_write_address),
    .write_data    (desc_write_data),
    .write_mask    (desc_write_mask),
    .read_enable   (desc_read_enable),
    .read_address  (desc_read_address),
    .read_data     (desc_read_data)
  );

  assign stored = descriptor_t'(desc_read_data);

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending       <= 1'b0;
      event_packet_error <= 1'b0;
    end else begin
      link_pending       <= dl_valid && (queued[dl_queue] || held_any[dl_queue]);
      event_packet_error <= dl_valid && incoming_error;
    end
  end

  always_ff @(posedge clk) begin
    if (dl_valid) begin
      link_row  <= tail[dl_queue];
      link_slot <= dl_slot;
    end
  end

  assign report_valid  = dl_valid;
  assign report_queue  = dl_queue;
  assign report_length = LENGTH_BITS'(incoming_length_minus_one) + 1'b1;

  // ==========================================================================
  // Dequeue
  // ==========================================================================

  // A dequeue waits while the engine reads, and in the cycle of a link write,
  // because the head it reads may be the row whose link is being written.
  assign dequeue_go   = dequeue_pending && !engine_start && !link_pending;
  assign dequeue_take = dequeue_go && queued[dequeue_target];
  assign dequeue_last = head[dequeue_target] == tail[dequeue_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_pending     <= 1'b0;
      head_update         <= 1'b0;
      event_empty_dequeue <= 1'b0;
    end else begin
      if (dequeue_valid) begin
        dequeue_pending <= 1'b1;
      end else if (dequeue_go) begin
        dequeue_pending <= 1'b0;
      end
      head_update         <= dequeue_take && !dequeue_last;
      event_empty_dequeue <= dequeue_go && !queued[dequeue_target];
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue_valid) begin
      dequeue_target <= dequeue_queue;
    end
    if (dequeue_go) begin
      head_queue <= dequeue_target;
    end
  end

  // ==========================================================================
  // Release engine
  // ==========================================================================

  // One queue at a time: read its oldest held descriptor, compare the last
  // payload byte with the accepted position, and hand the header to
  // tm_hdrout. The pick is registered, so it is checked again at the start.
  // A queue with more held headers is offered again in its commit cycle, so
  // that one queue alone can still release a header every four cycles.
  assign candidates  = recheck & held_any;
  assign engine_last = engine_slot == last_held[engine_queue];
  assign staying     = commit && !engine_last;
  assign choice      = round_robin(candidates | (QUEUES'(staying) << engine_queue), next_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      next_start <= '0;
    end else begin
      pick_valid <= choice[QUEUE_BITS];
      if (engine_start) begin
        next_start <= pick_queue + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= choice[QUEUE_BITS-1:0];
  end

  assign engine_start = (engine_state == ENGINE_IDLE) && pick_valid && candidates[pick_queue] &&
                        release_ready;

  assign has_payload = engine_length_minus_one >= 11'd64;
  assign last_byte   = {engine_sequence + SEQUENCE_BITS'(engine_crossing),
                        engine_offset + engine_length_minus_one - OFFSET_BITS'(64)};
  assign releasable  = !has_payload ||
                       (accepted_seen[engine_queue] && at_or_beyond(accepted[engine_queue], last_byte));
  assign commit      = (engine_state == ENGINE_SEND) && release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE:  if (engine_start) engine_state <= ENGINE_READ;
        ENGINE_READ:  engine_state <= ENGINE_CHECK;
        ENGINE_CHECK: engine_state <= releasable ? ENGINE_SEND : ENGINE_IDLE;
        ENGINE_SEND:  if (commit) engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_queue <= pick_queue;
      engine_slot  <= first[pick_queue];
    end
    if (engine_state == ENGINE_READ) begin
      engine_sequence         <= stored.sequence_number;
      engine_offset           <= stored.offset;
      engine_length_minus_one <= stored.length_minus_one;
      engine_link             <= stored.link;
      engine_error            <= stored.error;
      engine_crossing         <= stored.crossing;
      engine_segment          <= stored.segment;
      engine_next_segment     <= stored.next_segment;
    end
  end

  assign release_valid        = engine_state == ENGINE_SEND;
  assign release_slot         = engine_slot;
  assign release_queue        = engine_queue;
  assign release_error        = engine_error;
  assign release_length       = LENGTH_BITS'(engine_length_minus_one) + 1'b1;
  assign release_segment      = engine_segment;
  assign release_next_segment = engine_next_segment;
  assign release_offset       = engine_offset;

  // ==========================================================================
  // Per-queue state
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       enqueue_hit;
    logic       dequeue_hit;
    logic       commit_hit;
    logic       accepted_hit;
    logic       flush_hit;
    logic       still_held;
    logic       held_next;
    logic [1:0] fresh_less;

    assign enqueue_hit  = dl_valid && dl_queue == QUEUE_BITS'(q);
    assign dequeue_hit  = dequeue_take && dequeue_target == QUEUE_BITS'(q);
    assign commit_hit   = commit && engine_queue == QUEUE_BITS'(q);
    assign accepted_hit = half_phase && accepted_valid && accepted_queue == QUEUE_BITS'(q);
    assign flush_hit    = flush_issue && scan == QUEUE_BITS'(q);
    assign still_held   = held_any[q] && !(commit_hit && engine_last);
    assign held_next    = still_held || dequeue_hit;

    // Packets not yet dequeued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[q] <= 1'b0;
      end else if (enqueue_hit) begin
        queued[q] <= 1'b1;
      end else if (dequeue_hit && dequeue_last) begin
        queued[q] <= 1'b0;
      end
    end

    // An enqueue meeting the dequeue of the last packet makes the new packet
    // the head, since the dequeue sees the queue as it was before.
    always_ff @(posedge clk) begin
      if (enqueue_hit) begin
        tail[q] <= dl_slot;
      end
      if (enqueue_hit && (!queued[q] || (dequeue_hit && dequeue_last))) begin
        head[q] <= dl_slot;
      end else if (head_update && head_queue == QUEUE_BITS'(q)) begin
        head[q] <= stored.link;
      end
    end

    // Held headers run from first to last_held along the links
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_any[q] <= 1'b0;
      end else begin
        held_any[q] <= held_next;
      end
    end

    // The link of a released header is used only when a later header of the
    // queue is held too, and that packet was linked long before its dequeue.
    always_ff @(posedge clk) begin
      if (dequeue_hit) begin
        last_held[q] <= head[q];
      end
      if (dequeue_hit && !still_held) begin
        first[q] <= head[q];
      end else if (commit_hit) begin
        first[q] <= engine_link;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recheck[q] <= 1'b0;
      end else if (accepted_hit || (dequeue_hit && !still_held) || (commit_hit && !engine_last)) begin
        recheck[q] <= 1'b1;
      end else if (engine_start && pick_queue == QUEUE_BITS'(q)) begin
        recheck[q] <= 1'b0;
      end
    end

    // Set when the oldest held header was found waiting for its payload
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked[q] <= 1'b0;
      end else if (engine_state == ENGINE_CHECK && engine_queue == QUEUE_BITS'(q)) begin
        blocked[q] <= !releasable;
      end else if (!held_next) begin
        blocked[q] <= 1'b0;
      end
    end

    // Until the first accepted chunk after reset nothing of the queue has
    // been written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accepted_seen[q] <= 1'b0;
      end else if (accepted_hit) begin
        accepted_seen[q] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (accepted_hit) begin
        accepted[q] <= accepted_position;
      end
    end

    // Headers held since the last flush request, and the age of the oldest
    // held header in ticks of a quarter of the flush delay. A release makes
    // a new header the oldest, so the age starts again and one fresh header
    // is taken off the count. The count never falls to zero this way, because
    // a held header that no flush covers must keep the queue eligible.
    assign fresh_less = fresh[q] - 2'(commit_hit && fresh[q] > 2'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh[q] <= '0;
        age[q]   <= '0;
      end else if (!held_next || flush_hit) begin
        fresh[q] <= '0;
        age[q]   <= '0;
      end else begin
        fresh[q] <= fresh_less + 2'(dequeue_hit && fresh_less != 2'(FLUSH_HELD));
        if (commit_hit || fresh[q] == '0) begin
          age[q] <= '0;
        end else if (tick && age[q] != 3'(FLUSH_TICKS)) begin
          age[q] <= age[q] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flushing[q] <= 1'b0;
      end else if (flush_hit) begin
        flushing[q] <= 1'b1;
      end else if (fd_valid && fd_queue == QUEUE_BITS'(q)) begin
        flushing[q] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Flush requests
  // ==========================================================================

  // One queue is examined per cycle. Only a queue whose oldest held header
  // waits for its payload asks for a flush. The fourth tick after the age
  // started comes between three quarters of cfg_flush_delay and
  // cfg_flush_delay, rounded up to four cycles, after it.
  assign tick_period  = 11'((13'(cfg_flush_delay) + 13'd3) >> 2);
  assign tick         = tick_count + 1'b1 >= tick_period;
  assign scan_waiting = fresh[scan] != '0 && blocked[scan];
  assign scan_expired = age[scan] == 3'(FLUSH_TICKS);
  assign slots_low    = free_count < COUNT_BITS'(LOW_SLOTS);
  assign flush_issue  = scan_waiting && !flushing[scan] &&
                        (scan_expired || fresh[scan] == 2'(FLUSH_HELD) || slots_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      scan       <= '0;
      fl_valid   <= 1'b0;
    end else begin
      tick_count <= tick ? '0 : tick_count + 1'b1;
      scan       <= scan + 1'b1;
      fl_valid   <= flush_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_issue) begin
      fl_queue <= scan;
    end
  end

  // ==========================================================================
  // Free slot list
  // ==========================================================================

  // The free slots form a list through the link field of their descriptors,
  // laid out in slot order during the initialisation.
  assign append_go = append_pending && !dl_valid && !link_pending && !init_active;

  // At most one slot every three cycles, each after a cycle with slot_ready
  // high, so that slot_ready has seen the previous push through the boundary
  // register. A slot is not taken in the cycle of a return, so the link read
  // never meets the link write of the same row.
  assign supply = slot_ready && supply_wait == '0 && free_count != '0 && !append_go &&
                  !engine_start && !dequeue_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_pending <= 1'b0;
    end else if (free_valid) begin
      append_pending <= 1'b1;
    end else if (append_go) begin
      append_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      append_slot <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head   <= '0;
      free_tail   <= SLOT_BITS'(SLOTS_PER_PORT - 1);
      free_count  <= COUNT_BITS'(SLOTS_PER_PORT);
      pop_update  <= 1'b0;
      supply_wait <= '0;
      slot_valid  <= 1'b0;
    end else begin
      if (append_go) begin
        free_tail <= append_slot;
      end
      if (append_go && free_count == '0) begin
        free_head <= append_slot;
      end else if (pop_update) begin
        free_head <= stored.link;
      end
      free_count  <= free_count - COUNT_BITS'(supply) + COUNT_BITS'(append_go);
      pop_update  <= supply && free_count != COUNT_BITS'(1);
      supply_wait <= supply ? 2'd2 : supply_wait - 2'(supply_wait != '0);
      slot_valid  <= supply;
    end
  end

  always_ff @(posedge clk) begin
    if (supply) begin
      slot_index <= free_head;
    end
  end

endmodule
