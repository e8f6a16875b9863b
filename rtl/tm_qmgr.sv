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

  function automatic logic [QUEUE_BITS-1:0] lowest(input logic [QUEUES-1:0] requests);
    logic [QUEUE_BITS-1:0] index;
    index = '0;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (requests[i]) begin
        index = QUEUE_BITS'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Queue lists
  logic [SLOT_BITS-1:0]     tail       [QUEUES];
  logic [SLOT_BITS-1:0]     first      [QUEUES];
  logic [SLOT_BITS-1:0]     last_held  [QUEUES];
  logic [QUEUES-1:0]        queued;
  logic [QUEUES-1:0]        held_any;

  // Hold and flush
  logic [POSITION_BITS-1:0] accepted   [QUEUES];
  logic [QUEUES-1:0]        blocked;
  logic [QUEUES-1:0]        flushing;
  logic [1:0]               fresh      [QUEUES];
  logic [2:0]               age        [QUEUES];

  // Shared reads of the queue state
  logic [QUEUE_BITS-1:0]    queue_a;
  logic [QUEUES-1:0]        select_a;
  logic [QUEUES-1:0]        select_b;
  logic [SLOT_BITS-1:0]     tail_a;
  logic [SLOT_BITS-1:0]     first_a;
  logic [SLOT_BITS-1:0]     last_held_a;
  logic                     queued_a;
  logic                     held_a;
  logic [SLOT_BITS-1:0]     first_b;
  logic [SLOT_BITS-1:0]     last_held_b;
  logic [POSITION_BITS-1:0] accepted_b;

  // Descriptor SRAM
  logic                     desc_write_enable;
  logic [SLOT_BITS-1:0]     desc_write_address;
  logic [63:0]              desc_write_data;
  logic [63:0]              desc_write_mask;
  logic [SLOT_BITS-1:0]     write_link;
  logic                     desc_read_enable;
  logic [SLOT_BITS-1:0]     desc_read_address;
  logic [63:0]              desc_read_data;
  logic                     incoming_error;
  logic [10:0]              incoming_length_minus_one;
  descriptor_t              stored;

  // Enqueue
  logic                     link_pending;
  logic [QUEUE_BITS-1:0]    link_queue;
  logic [SLOT_BITS-1:0]     link_slot;
  logic                     link_write;

  // Dequeue
  logic                     dequeue_pending;
  logic [QUEUE_BITS-1:0]    dequeue_target;
  logic                     dequeue_go;
  logic                     dequeue_take;
  logic                     follow_valid;
  logic [QUEUE_BITS-1:0]    follow_queue;
  logic                     follow_sram;
  logic [SLOT_BITS-1:0]     follow_first;
  logic [SLOT_BITS-1:0]     follow_tail;
  logic [SLOT_BITS-1:0]     follow_head;
  logic                     follow_last;

  // Release engine
  engine_state_t            engine_state;
  logic [QUEUES-1:0]        candidates;
  logic [QUEUES-1:0]        above_start;
  logic [QUEUE_BITS-1:0]    choice;
  logic [QUEUE_BITS-1:0]    next_start;
  logic                     engine_idle;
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
  logic                     link_snooped;
  logic [SLOT_BITS-1:0]     snoop_row;
  logic                     snoop_hit;
  logic [SLOT_BITS-1:0]     next_link;
  logic                     engine_last;
  logic [POSITION_BITS-1:0] last_byte;
  logic                     has_payload;
  logic                     releasable;
  logic                     check_fail;
  logic                     commit;

  // Accepted positions
  logic [QUEUES-1:0]        accepted_select;
  logic [POSITION_BITS-1:0] accepted_data;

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
  // Queue state reads
  // ==========================================================================

  // Path A serves the enqueue in its link cycle and the dequeue otherwise.
  // Path B serves the release engine, first its pick and then its queue.
  assign queue_a  = link_pending ? link_queue : dequeue_target;
  assign select_a = QUEUES'(1) << queue_a;
  assign select_b = QUEUES'(1) << engine_queue;

  always_comb begin
    tail_a      = '0;
    first_a     = '0;
    last_held_a = '0;
    first_b     = '0;
    last_held_b = '0;
    accepted_b  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      tail_a      = tail_a      | (tail[q]      & {SLOT_BITS{select_a[q]}});
      first_a     = first_a     | (first[q]     & {SLOT_BITS{select_a[q]}});
      last_held_a = last_held_a | (last_held[q] & {SLOT_BITS{select_a[q]}});
      first_b     = first_b     | (first[q]     & {SLOT_BITS{select_b[q]}});
      last_held_b = last_held_b | (last_held[q] & {SLOT_BITS{select_b[q]}});
      accepted_b  = accepted_b  | (accepted[q]  & {POSITION_BITS{select_b[q]}});
    end
  end

  assign queued_a = |(queued & select_a);
  assign held_a   = |(held_any & select_a);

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
    desc_write_address = free_tail;
    desc_write_mask    = LINK_MASK;
    write_link         = append_slot;
    if (init_active) begin
      desc_write_address = init_index;
      write_link         = init_index + 1'b1;
    end else if (dl_valid) begin
      desc_write_address = dl_slot;
      desc_write_mask    = '1;
      write_link         = dl_descriptor[DESC_LINK_LSB +: SLOT_BITS];
    end else if (link_write) begin
      desc_write_address = tail_a;
      write_link         = link_slot;
    end else if (!append_link) begin
      desc_write_enable  = 1'b0;
    end
    desc_write_data = dl_descriptor;
    desc_write_data[DESC_LINK_LSB +: SLOT_BITS] = write_link;
  end

  // Read port, by priority: release engine, dequeue, slot supply
  assign desc_read_enable = engine_start || (dequeue_take && held_a) || supply;

  always_comb begin
    if (engine_start) begin
      desc_read_address = first_b;
    end else if (dequeue_go) begin
      desc_read_address = last_held_a;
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

  // The descriptor is written and reported in the cycle of dl_valid. The queue
  // state follows in the next cycle (the link cycle), together with the link
  // into the old tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending       <= 1'b0;
      event_packet_error <= 1'b0;
    end else begin
      link_pending       <= dl_valid;
      event_packet_error <= dl_valid && incoming_error;
    end
  end

  always_ff @(posedge clk) begin
    if (dl_valid) begin
      link_queue <= dl_queue;
      link_slot  <= dl_slot;
    end
  end

  assign link_write = link_pending && (queued_a || held_a);

  assign report_valid  = dl_valid;
  assign report_queue  = dl_queue;
  assign report_length = LENGTH_BITS'(incoming_length_minus_one) + 1'b1;

  // ==========================================================================
  // Dequeue
  // ==========================================================================

  // A dequeue waits while the engine reads and in the link cycle, which owns
  // path A and may write the link that the dequeue would read.
  assign dequeue_go   = dequeue_pending && !link_pending && !engine_start;
  assign dequeue_take = dequeue_go && queued_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_pending     <= 1'b0;
      follow_valid        <= 1'b0;
      event_empty_dequeue <= 1'b0;
    end else begin
      if (dequeue_valid) begin
        dequeue_pending <= 1'b1;
      end else if (dequeue_go) begin
        dequeue_pending <= 1'b0;
      end
      follow_valid        <= dequeue_take;
      event_empty_dequeue <= dequeue_go && !queued_a;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue_valid) begin
      dequeue_target <= dequeue_queue;
    end
    if (dequeue_take) begin
      follow_queue <= dequeue_target;
      follow_sram  <= held_a;
      follow_first <= first_a;
      follow_tail  <= tail_a;
    end
  end

  // The head is first while nothing is held, else the link of last_held,
  // which the dequeue has read from the SRAM.
  assign follow_head = follow_sram ? stored.link : follow_first;
  assign follow_last = follow_head == follow_tail;

  // ==========================================================================
  // Release engine
  // ==========================================================================

  // One queue at a time: read its oldest held descriptor, compare the last
  // payload byte with the accepted position, and hand the header to
  // tm_hdrout. engine_queue holds the round-robin pick while the engine is
  // idle, so path B needs no address of its own.
  assign candidates  = held_any & ~blocked;
  assign above_start = candidates & ({QUEUES{1'b1}} << next_start);
  assign choice      = (above_start != '0) ? lowest(above_start) : lowest(candidates);

  assign engine_idle  = engine_state == ENGINE_IDLE;
  assign engine_start = engine_idle && ((candidates & select_b) != '0);

  assign has_payload = engine_length_minus_one >= 11'd64;
  assign last_byte   = {engine_sequence + SEQUENCE_BITS'(engine_crossing),
                        engine_offset + engine_length_minus_one - OFFSET_BITS'(64)};
  assign releasable  = !has_payload || at_or_beyond(accepted_b, last_byte);
  assign check_fail  = (engine_state == ENGINE_CHECK) && !releasable;
  assign commit      = (engine_state == ENGINE_SEND) && release_ready;

  // A dequeue of this queue in its follow cycle appends a header that
  // last_held does not show yet.
  assign engine_last = engine_slot == last_held_b && !(follow_valid && follow_queue == engine_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      next_start   <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE:  if (engine_start) engine_state <= ENGINE_READ;
        ENGINE_READ:  engine_state <= ENGINE_CHECK;
        ENGINE_CHECK: begin
          if (releasable) begin
            engine_state <= ENGINE_SEND;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_SEND:  if (commit) engine_state <= ENGINE_IDLE;
      endcase
      if (engine_start) begin
        next_start <= engine_queue + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((engine_idle && !engine_start) || check_fail || commit) begin
      engine_queue <= choice;
    end
    if (engine_start) begin
      engine_slot <= first_b;
    end
    if (engine_state == ENGINE_READ) begin
      engine_sequence         <= stored.sequence_number;
      engine_offset           <= stored.offset;
      engine_length_minus_one <= stored.length_minus_one;
      engine_error            <= stored.error;
      engine_crossing         <= stored.crossing;
      engine_segment          <= stored.segment;
      engine_next_segment     <= stored.next_segment;
    end
  end

  // The link of the header in flight is taken from the link write when the
  // next packet is linked behind it after the SRAM read. When the list goes
  // on past the last held header, that link becomes the new first.
  assign snoop_row = engine_idle ? first_b : engine_slot;
  assign snoop_hit = link_write && tail_a == snoop_row;
  assign next_link = snoop_hit ? link_slot : engine_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_snooped <= 1'b0;
    end else if (engine_start) begin
      link_snooped <= snoop_hit;
    end else if (snoop_hit) begin
      link_snooped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_hit) begin
      engine_link <= link_slot;
    end else if (engine_state == ENGINE_READ && !link_snooped) begin
      engine_link <= stored.link;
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

  // The initialisation sets every accepted position to the byte before
  // position zero, which no payload byte reaches before its first chunk.
  assign accepted_data = accepted_position | {POSITION_BITS{init_active}};

  always_comb begin
    if (init_active) begin
      accepted_select = QUEUES'(1) << init_index[QUEUE_BITS-1:0];
    end else begin
      accepted_select = {QUEUES{half_phase && accepted_valid}} & (QUEUES'(1) << accepted_queue);
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       enqueue_hit;
    logic       follow_hit;
    logic       commit_hit;
    logic       accepted_hit;
    logic       flush_hit;
    logic       still_held;
    logic       held_next;
    logic       enqueue_first;
    logic [1:0] fresh_less;

    assign enqueue_hit   = link_pending && select_a[q];
    assign follow_hit    = follow_valid && follow_queue == QUEUE_BITS'(q);
    assign commit_hit    = commit && select_b[q];
    assign accepted_hit  = accepted_select[q] && !init_active;
    assign flush_hit     = flush_issue && scan == QUEUE_BITS'(q);
    assign still_held    = held_any[q] && !(commit_hit && engine_last);
    assign held_next     = still_held || follow_hit;
    assign enqueue_first = enqueue_hit && !queued[q] && !still_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[q]   <= 1'b0;
        held_any[q] <= 1'b0;
      end else begin
        if (enqueue_hit) begin
          queued[q] <= 1'b1;
        end else if (follow_hit && follow_last) begin
          queued[q] <= 1'b0;
        end
        held_any[q] <= held_next;
      end
    end

    // A packet that meets an empty list, or the release of its last header,
    // becomes first.
    always_ff @(posedge clk) begin
      if (enqueue_hit) begin
        tail[q] <= link_slot;
      end
      if (enqueue_first) begin
        first[q] <= link_slot;
      end else if (commit_hit) begin
        first[q] <= next_link;
      end
      if (follow_hit) begin
        last_held[q] <= follow_head;
      end
      if (accepted_select[q]) begin
        accepted[q] <= accepted_data;
      end
    end

    // Set when the oldest held header was found waiting for its payload. A
    // chunk accepted in the cycle of that check has not been compared, so it
    // wins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked[q] <= 1'b0;
      end else if (accepted_hit) begin
        blocked[q] <= 1'b0;
      end else if (check_fail && select_b[q]) begin
        blocked[q] <= 1'b1;
      end else if (!held_next) begin
        blocked[q] <= 1'b0;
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
        fresh[q] <= fresh_less + 2'(follow_hit && fresh_less != 2'(FLUSH_HELD));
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
