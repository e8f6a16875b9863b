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
  output logic                         request,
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

  // The next entry requests while the head retires, so a waiting port loses
  // no cycle, and the grant only clears pending bits.
  entry_t     head;
  logic       head_valid;
  entry_t     next;
  logic       next_valid;
  logic       head_busy;
  logic       head_retire;
  logic [2:0] active_pending;
  logic [2:0] issued;

  assign head_busy      = head_valid & (head.pending != 3'b000);
  assign head_retire    = head_valid & ~head_busy;
  assign active_pending = head_busy ? head.pending : next.pending & {3{next_valid}};

  // One operation per cycle, in entry order, increments first
  always_comb begin
    issued          = '0;
    request         = (active_pending != 3'b000);
    request_release = 1'b0;
    request_segment = head_busy ? head.release_segment : next.release_segment;
    if (active_pending[0]) begin
      request_segment = head_busy ? head.segment : next.segment;
      issued[0]       = grant;
    end else if (active_pending[1]) begin
      request_segment = head_busy ? head.next_segment : next.next_segment;
      issued[1]       = grant;
    end else begin
      request_release = 1'b1;
      issued[2]       = grant;
    end
  end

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
  assign backlog        = (next_valid & head_busy) | (waiting_count != '0);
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
      head.pending <= head.pending & ~issued;
    end else begin
      head         <= next;
      head.pending <= next.pending & ~issued;
    end

    if (take_waiting) begin
      next <= waiting[read_pointer];
    end else if (take_incoming) begin
      next <= incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Increment acknowledge
  // --------------------------------------------------------------------------

  // The pulse comes while the last increment is in the read stage. Any later
  // operation on that segment enters the bank behind it and sees the new
  // count.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      increment_done <= 1'b0;
    end else begin
      increment_done <= head_retire & head.from_descriptor;
    end
  end

endmodule
