// ----------------------------------------------------------------------------
// tm_port.sv : port partition, hardened once and placed four times
// ----------------------------------------------------------------------------

module tm_port
  import tm_pkg::*;
(
  // Clock, reset and test
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        half_phase,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  // Ingress
  input  logic                        ing_valid,
  output logic                        ing_ready,
  input  logic [127:0]                ing_data,
  input  logic                        ing_sop,
  input  logic                        ing_eop,
  input  logic [3:0]                  ing_empty,
  input  logic [QUEUE_BITS-1:0]       ing_queue,
  input  logic                        ing_error,

  // Header lane
  output logic                        hl_valid,
  output logic [SLOT_BITS-1:0]        hl_slot,
  output logic [1:0]                  hl_beat,
  output logic [127:0]                hl_data,

  // Descriptor lane
  output logic                        dl_valid,
  output logic [QUEUE_BITS-1:0]       dl_queue,
  output logic [SLOT_BITS-1:0]        dl_slot,
  output logic [63:0]                 dl_descriptor,
  output logic                        dl_release_valid,
  output logic [SEGMENT_BITS-1:0]     dl_release_segment,

  // Chunk lane
  output logic                        cl_valid,
  input  logic                        cl_ready,
  output logic [1:0]                  cl_beat,
  output logic [255:0]                cl_data,
  output logic [31:0]                 cl_strobe,
  output logic [15:0]                 cl_address,
  output logic [QUEUE_BITS-1:0]       cl_queue,
  output logic [POSITION_BITS-1:0]    cl_position,

  // Segment and slot supply
  input  logic                        seg_valid,
  output logic                        seg_ready,
  input  logic [SEGMENT_BITS-1:0]     seg_segment,
  input  logic                        slot_valid,
  output logic                        slot_ready,
  input  logic [SLOT_BITS-1:0]        slot_index,

  // Flush requests
  input  logic                        fl_valid,
  input  logic [QUEUE_BITS-1:0]       fl_queue,
  output logic                        fd_valid,
  output logic [QUEUE_BITS-1:0]       fd_queue
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic [QUEUE_BITS-1:0]      frame_queue;
  logic                       end_valid;
  logic [QUEUE_BITS-1:0]      end_queue;
  logic [10:0]                end_length_minus_one;
  logic                       end_error;

  logic [QUEUE_BITS-1:0]      lookup_queue;
  logic [SEGMENT_BITS-1:0]    lookup_segment;
  logic [SEGMENT_BITS-1:0]    lookup_next_segment;
  logic [SEQUENCE_BITS-1:0]   lookup_sequence;
  logic [OFFSET_BITS-1:0]     lookup_offset;
  logic                       lookup_limit;

  logic                       supply_ok;
  logic                       flush_staged;
  logic                       flush_space;

  logic                       payload_valid;
  logic                       payload_backlog;
  logic                       payload_token;
  logic                       payload_flush;
  logic                       payload_last;
  logic [3:0]                 payload_bytes_minus_one;
  logic [127:0]               payload_data;
  logic [QUEUE_BITS-1:0]      token_queue;
  logic [SEGMENT_BITS-1:0]    token_segment;
  logic [SEGMENT_BITS-1:0]    token_next_segment;
  logic [SEQUENCE_BITS-1:0]   token_sequence;
  logic [OFFSET_BITS-1:0]     token_offset;
  logic                       token_limit;
  logic                       payload_pop;

  logic                       stall;
  logic [QUEUE_BITS-1:0]      next_slot;
  logic                       write_valid;
  logic [QUEUE_BITS-1:0]      write_slot;
  logic [2:0]                 write_row;
  logic [127:0]               write_data;
  logic [15:0]                write_mask;
  logic                       write_close;
  logic                       write_partial;
  logic [6:0]                 write_last_byte;
  logic [SEGMENT_BITS-1:0]    write_segment;
  logic [3:0]                 write_chunk;
  logic [SEQUENCE_BITS-1:0]   write_sequence;

  logic                       flush_valid;
  logic [QUEUE_BITS-1:0]      flush_queue;
  logic [SEGMENT_BITS-1:0]    flush_segment;
  logic [SEQUENCE_BITS-1:0]   flush_sequence;
  logic [OFFSET_BITS-1:0]     flush_offset;

  logic [QUEUES_PER_PORT-1:0] pending_next;
  logic                       read_reading;
  logic [QUEUE_BITS-1:0]      read_queue;
  logic [3:0]                 read_row;
  logic                       flush_room;
  logic                       close_room;
  logic                       close_push;
  logic                       partial_push;
  logic                       flush_push;
  logic                       blocked_valid;
  logic [QUEUE_BITS-1:0]      blocked_slot;
  logic                       read_enable;
  logic [6:0]                 read_address;
  logic [127:0]               read_data;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Units
  // ==========================================================================

  port_ingress u_ingress (
    .clk                     (clk_core),
    .rst_n                   (rst_n),
    .ing_valid               (ing_valid),
    .ing_ready               (ing_ready),
    .ing_data                (ing_data),
    .ing_sop                 (ing_sop),
    .ing_eop                 (ing_eop),
    .ing_empty               (ing_empty),
    .ing_queue               (ing_queue),
    .ing_error               (ing_error),
    .hl_valid                (hl_valid),
    .hl_beat                 (hl_beat),
    .hl_data                 (hl_data),
    .frame_queue             (frame_queue),
    .end_valid               (end_valid),
    .end_queue               (end_queue),
    .end_length_minus_one    (end_length_minus_one),
    .end_error               (end_error),
    .lookup_queue            (lookup_queue),
    .lookup_segment          (lookup_segment),
    .lookup_next_segment     (lookup_next_segment),
    .lookup_sequence         (lookup_sequence),
    .lookup_offset           (lookup_offset),
    .lookup_limit            (lookup_limit),
    .supply_ok               (supply_ok),
    .fl_valid                (fl_valid),
    .fl_queue                (fl_queue),
    .flush_staged            (flush_staged),
    .flush_space             (flush_space),
    .payload_valid           (payload_valid),
    .payload_backlog         (payload_backlog),
    .payload_token           (payload_token),
    .payload_flush           (payload_flush),
    .payload_last            (payload_last),
    .payload_bytes_minus_one (payload_bytes_minus_one),
    .payload_data            (payload_data),
    .token_queue             (token_queue),
    .token_segment           (token_segment),
    .token_next_segment      (token_next_segment),
    .token_sequence          (token_sequence),
    .token_offset            (token_offset),
    .token_limit             (token_limit),
    .payload_pop             (payload_pop)
  );

  port_desc u_desc (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .frame_queue          (frame_queue),
    .end_valid            (end_valid),
    .end_queue            (end_queue),
    .end_length_minus_one (end_length_minus_one),
    .end_error            (end_error),
    .lookup_queue         (lookup_queue),
    .lookup_segment       (lookup_segment),
    .lookup_next_segment  (lookup_next_segment),
    .lookup_sequence      (lookup_sequence),
    .lookup_offset        (lookup_offset),
    .lookup_limit         (lookup_limit),
    .supply_ok            (supply_ok),
    .hl_slot              (hl_slot),
    .dl_valid             (dl_valid),
    .dl_queue             (dl_queue),
    .dl_slot              (dl_slot),
    .dl_descriptor        (dl_descriptor),
    .dl_release_valid     (dl_release_valid),
    .dl_release_segment   (dl_release_segment),
    .seg_valid            (seg_valid),
    .seg_ready            (seg_ready),
    .seg_segment          (seg_segment),
    .slot_valid           (slot_valid),
    .slot_ready           (slot_ready),
    .slot_index           (slot_index)
  );

  port_realign u_realign (
    .clk                     (clk_core),
    .rst_n                   (rst_n),
    .payload_valid           (payload_valid),
    .payload_token           (payload_token),
    .payload_flush           (payload_flush),
    .payload_last            (payload_last),
    .payload_bytes_minus_one (payload_bytes_minus_one),
    .payload_data            (payload_data),
    .token_queue             (token_queue),
    .token_segment           (token_segment),
    .token_next_segment      (token_next_segment),
    .token_sequence          (token_sequence),
    .token_offset            (token_offset),
    .token_limit             (token_limit),
    .payload_pop             (payload_pop),
    .stall                   (stall),
    .flush_staged            (flush_staged),
    .next_slot               (next_slot),
    .write_valid             (write_valid),
    .write_slot              (write_slot),
    .write_row               (write_row),
    .write_data              (write_data),
    .write_mask              (write_mask),
    .write_close             (write_close),
    .write_partial           (write_partial),
    .write_last_byte         (write_last_byte),
    .write_segment           (write_segment),
    .write_chunk             (write_chunk),
    .write_sequence          (write_sequence),
    .flush_valid             (flush_valid),
    .flush_queue             (flush_queue),
    .flush_segment           (flush_segment),
    .flush_sequence          (flush_sequence),
    .flush_offset            (flush_offset)
  );

  port_pack u_pack (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .write_close   (write_close),
    .write_partial (write_partial),
    .flush_valid   (flush_valid),
    .stall         (stall),
    .next_slot     (next_slot),
    .pending_next  (pending_next),
    .read_reading  (read_reading),
    .read_queue    (read_queue),
    .read_row      (read_row),
    .flush_room    (flush_room),
    .close_room    (close_room),
    .close_push    (close_push),
    .partial_push  (partial_push),
    .flush_push    (flush_push),
    .blocked_valid (blocked_valid),
    .blocked_slot  (blocked_slot),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  port_drain u_drain (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .half_phase      (half_phase),
    .close_push      (close_push),
    .partial_push    (partial_push),
    .write_slot      (write_slot),
    .write_segment   (write_segment),
    .write_chunk     (write_chunk),
    .write_sequence  (write_sequence),
    .write_last_byte (write_last_byte),
    .blocked_valid   (blocked_valid),
    .blocked_slot    (blocked_slot),
    .flush_push      (flush_push),
    .flush_queue     (flush_queue),
    .flush_segment   (flush_segment),
    .flush_sequence  (flush_sequence),
    .flush_offset    (flush_offset),
    .flush_room      (flush_room),
    .flush_space     (flush_space),
    .close_room      (close_room),
    .payload_backlog (payload_backlog),
    .pending_next    (pending_next),
    .read_reading    (read_reading),
    .read_queue      (read_queue),
    .read_row        (read_row),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .cl_valid        (cl_valid),
    .cl_ready        (cl_ready),
    .cl_beat         (cl_beat),
    .cl_data         (cl_data),
    .cl_strobe       (cl_strobe),
    .cl_address      (cl_address),
    .cl_queue        (cl_queue),
    .cl_position     (cl_position),
    .fd_valid        (fd_valid),
    .fd_queue        (fd_queue)
  );

endmodule
