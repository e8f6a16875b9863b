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

  // Send register to the bank FIFOs, credits back
  output logic [3:0]                   send_valid,
  output logic [SEGMENT_BITS-3:0]      send_index,
  output logic                         send_release,
  input  logic [3:0]                   credit_return,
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
  localparam int CREDITS      = 4;
  localparam int ACK_DEPTH    = 4;
  localparam int COUNT_BITS   = 7;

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
  // no cycle. A descriptor also owes its acknowledge, which is stored with
  // its last operation, or alone when it has none.
  entry_t     head;
  logic       head_valid;
  entry_t     next;
  logic       next_valid;
  logic       head_busy;
  logic [2:0] active_pending;
  logic       active_acknowledge;
  logic       send_allowed;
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
  assign push               = offer & send_allowed;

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
  // Send register and credits
  // --------------------------------------------------------------------------

  // Each bank holds a FIFO of CREDITS entries for this port. A credit comes
  // back one cycle after the bank takes the entry, so the port can keep one
  // bank busy in every cycle without waiting for a credit.
  logic [3:0][2:0]  credit;
  logic [3:0]       credit_left;
  logic [3:0]       sent;
  logic             acknowledge_full;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_left[bank] = (credit[bank] != 3'd0);
    end
  end

  assign send_allowed = (~offered.operation | ((credit_left & offered.bank) != 4'b0000))
                      & (~offered.done | ~acknowledge_full);
  assign sent         = offered.bank & {4{push}};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      send_valid <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= 3'(CREDITS);
      end
    end else begin
      send_valid <= sent;
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= credit[bank] - 3'(sent[bank]) + 3'(credit_return[bank]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      send_index   <= offered.segment[SEGMENT_BITS-1:2];
      send_release <= offered.release_operation;
    end
  end

  // --------------------------------------------------------------------------
  // Backlog flag
  // --------------------------------------------------------------------------

  // Registered to keep the queue off the token path. The token choice sees
  // the flag one cycle late, which only delays the read engine's turn.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      backlog <= 1'b0;
    end else begin
      backlog <= (next_valid & head_busy) | (waiting_count != '0) | (offer & ~send_allowed);
    end
  end

  // --------------------------------------------------------------------------
  // Increment acknowledge
  // --------------------------------------------------------------------------

  // Operations of one descriptor can leave their banks in any order, so each
  // descriptor waits for a count of taken operations. Its threshold is the
  // number of operations sent up to and including its last one, and the
  // pulse comes once that many credits have returned.
  logic [COUNT_BITS-1:0]           sent_count;
  logic [COUNT_BITS-1:0]           taken_count;
  logic [COUNT_BITS-1:0]           threshold [ACK_DEPTH];
  logic [1:0]                      threshold_write;
  logic [1:0]                      threshold_read;
  logic [2:0]                      threshold_count;
  logic [COUNT_BITS-1:0]           head_threshold;
  logic [4:0]                      reached;
  logic [2:0]                      returned;
  logic                            acknowledge;
  logic                            store_threshold;

  assign acknowledge_full = (threshold_count == 3'(ACK_DEPTH));
  assign store_threshold  = push & offered.done;
  assign head_threshold   = threshold[threshold_read];

  // The tests against 0 to 4 returns use registers only, so a credit return
  // from a bank register passes just a count, a select and a gate on its way
  // to increment_done. The pulse is combinational to keep it in the cycle
  // in which the last operation is in the request stage of its bank.
  always_comb begin
    logic [COUNT_BITS-1:0] difference;

    for (int returns = 0; returns <= 4; returns++) begin
      difference       = taken_count + COUNT_BITS'(returns) - head_threshold;
      reached[returns] = ~difference[COUNT_BITS-1];
    end
    returned = 3'(credit_return[0]) + 3'(credit_return[1])
             + 3'(credit_return[2]) + 3'(credit_return[3]);
  end

  assign acknowledge    = (threshold_count != 3'd0) & reached[returned];
  assign increment_done = acknowledge;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sent_count      <= '0;
      taken_count     <= '0;
      threshold_write <= '0;
      threshold_read  <= '0;
      threshold_count <= '0;
    end else begin
      sent_count      <= sent_count + COUNT_BITS'(push & offered.operation);
      taken_count     <= taken_count + COUNT_BITS'(returned);
      threshold_write <= threshold_write + 2'(store_threshold);
      threshold_read  <= threshold_read + 2'(acknowledge);
      threshold_count <= threshold_count + 3'(store_threshold) - 3'(acknowledge);
    end
  end

  always_ff @(posedge clk_core) begin
    if (store_threshold) begin
      threshold[threshold_write] <= sent_count + COUNT_BITS'(offered.operation);
    end
  end

endmodule
