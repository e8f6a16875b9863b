// ----------------------------------------------------------------------------
// tm_refcnt_queue.sv : count operations of one descriptor lane
// ----------------------------------------------------------------------------

module tm_refcnt_queue
  import tm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_rst_n,

  // Descriptor lane
  input  logic                         dl_valid,
  input  logic [63:0]                  dl_descriptor,
  input  logic                         dl_release_valid,
  input  logic [SEGMENT_BITS-1:0]      dl_release_segment,
  output logic                         increment_done,

  // Request to the banks
  output logic [3:0]                   request,
  output logic [SEGMENT_BITS-1:0]      request_segment,
  output logic                         request_release,
  input  logic                         grant,
  output logic                         backlog
);

  typedef struct packed {
    logic                    from_descriptor;
    logic [2:0]              pending;
    logic [SEGMENT_BITS-1:0] release_segment;
    logic [SEGMENT_BITS-1:0] next_segment;
    logic [SEGMENT_BITS-1:0] segment;
  } entry_t;

  typedef struct packed {
    logic                    operation;
    logic                    release_operation;
    logic                    done;
    logic [3:0]              bank;
    logic [SEGMENT_BITS-1:0] segment;
  } request_t;

  localparam int DEPTH        = 6;
  localparam int POINTER_BITS = $clog2(DEPTH - 2);

  // --------------------------------------------------------------------------
  // Entry from the lane
  // --------------------------------------------------------------------------

  // An owner release of a segment that the same descriptor increments
  // cancels that increment, since the increment applies first and the
  // owner still holds the count above zero.
  descriptor_t lane_descriptor;
  logic        payload;
  logic        first_increment;
  logic        second_increment;
  logic        cancel_first;
  logic        cancel_second;
  entry_t      incoming;
  logic        incoming_valid;

  assign lane_descriptor  = descriptor_t'(dl_descriptor);
  assign payload          = (lane_descriptor.length_minus_one[10:6] != 5'd0);
  assign first_increment  = dl_valid & payload;
  assign second_increment = dl_valid & payload & lane_descriptor.crossing;
  assign cancel_first     = dl_release_valid & first_increment
                          & (dl_release_segment == lane_descriptor.segment);
  assign cancel_second    = dl_release_valid & second_increment & ~cancel_first
                          & (dl_release_segment == lane_descriptor.next_segment);

  always_comb begin
    incoming.from_descriptor = dl_valid;
    incoming.pending[0]      = first_increment & ~cancel_first;
    incoming.pending[1]      = second_increment & ~cancel_second;
    incoming.pending[2]      = dl_release_valid & ~cancel_first & ~cancel_second;
    incoming.release_segment = dl_release_segment;
    incoming.next_segment    = lane_descriptor.next_segment;
    incoming.segment         = lane_descriptor.segment;
  end

  assign incoming_valid = dl_valid | dl_release_valid;

  // --------------------------------------------------------------------------
  // Head and next entries
  // --------------------------------------------------------------------------

  // The next entry offers while the head retires, so a waiting port loses
  // no cycle. A descriptor also owes its acknowledge, which rides on its last
  // operation, or goes alone when it has none.
  entry_t     head;
  logic       head_valid;
  entry_t     next;
  logic       next_valid;
  logic       head_busy;
  logic [2:0] active_pending;
  logic       active_acknowledge;
  logic       request_full;
  logic [2:0] selected;
  logic       offer;
  logic       push;
  logic       acknowledged;
  logic [2:0] issued;
  request_t   offered;

  assign head_busy          = head_valid & ((head.pending != 3'b000) | head.from_descriptor);
  assign active_pending     = head_busy ? head.pending : next.pending & {3{next_valid}};
  assign active_acknowledge = head_busy ? head.from_descriptor : next.from_descriptor & next_valid;
  assign offer              = (active_pending != 3'b000) | active_acknowledge;
  assign push               = offer & ~request_full;

  // One operation per cycle, in entry order, increments first
  always_comb begin
    selected                  = '0;
    offered.operation         = (active_pending != 3'b000);
    offered.release_operation = 1'b0;
    offered.segment           = head_busy ? head.release_segment : next.release_segment;
    if (active_pending[0]) begin
      offered.segment           = head_busy ? head.segment : next.segment;
      selected[0]               = 1'b1;
    end else if (active_pending[1]) begin
      offered.segment           = head_busy ? head.next_segment : next.next_segment;
      selected[1]               = 1'b1;
    end else begin
      offered.release_operation = active_pending[2];
      selected[2]               = active_pending[2];
    end
    offered.done = active_acknowledge & ((active_pending & ~selected) == 3'b000);
    offered.bank = {3'b000, offered.operation} << offered.segment[1:0];
  end

  assign issued       = selected & {3{push}};
  assign acknowledged = offered.done & push;

  // --------------------------------------------------------------------------
  // Waiting entries
  // --------------------------------------------------------------------------

  entry_t                  waiting [DEPTH-2];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   waiting_count;
  logic                    next_open;
  logic                    take_waiting;
  logic                    take_incoming;
  logic                    store_incoming;

  assign next_open      = ~next_valid | ~head_busy;
  assign take_waiting   = next_open & (waiting_count != '0);
  assign take_incoming  = next_open & (waiting_count == '0) & incoming_valid;
  assign store_incoming = incoming_valid & ~take_incoming;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      waiting_count <= '0;
    end else begin
      if (store_incoming) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 3)) ? '0 : write_pointer + 1'b1;
      end
      if (take_waiting) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 3)) ? '0 : read_pointer + 1'b1;
      end
      waiting_count <= waiting_count + store_incoming - take_waiting;
    end
  end

  always_ff @(posedge clk_core) begin
    if (store_incoming) begin
      waiting[write_pointer] <= incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Head and next update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (!head_busy) begin
        head_valid <= next_valid;
      end
      if (next_open) begin
        next_valid <= take_waiting | take_incoming;
      end
    end

    if (head_busy) begin
      head.pending         <= head.pending & ~issued;
      head.from_descriptor <= head.from_descriptor & ~acknowledged;
    end else begin
      head                 <= next;
      head.pending         <= next.pending & ~issued;
      head.from_descriptor <= next.from_descriptor & ~acknowledged;
    end

    if (take_waiting) begin
      next <= waiting[read_pointer];
    end else if (take_incoming) begin
      next <= incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Request buffer
  // --------------------------------------------------------------------------

  // Two entries used in turn. The banks see only the entry at the read
  // pointer, and an operation is pushed only into a free entry, so a grant
  // reaches just the pointer and valid registers and never a data register.
  // A push into the second entry while the first waits keeps one operation
  // per cycle.
  request_t   request_entry [2];
  logic [1:0] request_valid;
  logic       request_write_pointer;
  logic       request_read_pointer;
  request_t   shown;
  logic       shown_valid;
  logic       retire;

  assign request_full = request_valid[request_write_pointer];

  assign shown       = request_entry[request_read_pointer];
  assign shown_valid = request_valid[request_read_pointer];
  assign retire      = shown_valid & (~shown.operation | grant);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_valid         <= 2'b00;
      request_write_pointer <= 1'b0;
      request_read_pointer  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (push && request_write_pointer == 1'(entry)) begin
          request_valid[entry] <= 1'b1;
        end else if (retire && request_read_pointer == 1'(entry)) begin
          request_valid[entry] <= 1'b0;
        end
      end
      request_write_pointer <= request_write_pointer ^ push;
      request_read_pointer  <= request_read_pointer ^ retire;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && request_write_pointer == 1'(entry)) begin
        request_entry[entry] <= offered;
      end
    end
  end

  assign request         = {4{shown_valid}} & shown.bank;
  assign request_segment = shown.segment;
  assign request_release = shown.release_operation;

  // --------------------------------------------------------------------------
  // Backlog flag
  // --------------------------------------------------------------------------

  // Registered to keep the queue off the token path. The token choice sees
  // the flag one cycle late, which only delays the read engine's turn.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      backlog <= 1'b0;
    end else begin
      backlog <= (next_valid & head_busy) | (waiting_count != '0) | request_full;
    end
  end

  // --------------------------------------------------------------------------
  // Increment acknowledge
  // --------------------------------------------------------------------------

  // The pulse comes while the last operation of the descriptor is in the
  // request stage of its bank. Any later operation on that segment enters
  // the bank behind it and sees the new count.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      increment_done <= 1'b0;
    end else begin
      increment_done <= retire & shown.done;
    end
  end

endmodule
