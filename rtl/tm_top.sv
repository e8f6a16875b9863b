// ----------------------------------------------------------------------------
// tm_top.sv : Tubingen-TM tile top
// ----------------------------------------------------------------------------

module tm_top
  import tm_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk_core,
  input  logic                   clk_reg,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingress, port 0
  input  logic                   ing0_valid,
  output logic                   ing0_ready,
  input  logic [127:0]           ing0_data,
  input  logic                   ing0_sop,
  input  logic                   ing0_eop,
  input  logic [3:0]             ing0_empty,
  input  logic [QUEUE_BITS-1:0]  ing0_queue,
  input  logic                   ing0_error,

  // Ingress, port 1
  input  logic                   ing1_valid,
  output logic                   ing1_ready,
  input  logic [127:0]           ing1_data,
  input  logic                   ing1_sop,
  input  logic                   ing1_eop,
  input  logic [3:0]             ing1_empty,
  input  logic [QUEUE_BITS-1:0]  ing1_queue,
  input  logic                   ing1_error,

  // Ingress, port 2
  input  logic                   ing2_valid,
  output logic                   ing2_ready,
  input  logic [127:0]           ing2_data,
  input  logic                   ing2_sop,
  input  logic                   ing2_eop,
  input  logic [3:0]             ing2_empty,
  input  logic [QUEUE_BITS-1:0]  ing2_queue,
  input  logic                   ing2_error,

  // Ingress, port 3
  input  logic                   ing3_valid,
  output logic                   ing3_ready,
  input  logic [127:0]           ing3_data,
  input  logic                   ing3_sop,
  input  logic                   ing3_eop,
  input  logic [3:0]             ing3_empty,
  input  logic [QUEUE_BITS-1:0]  ing3_queue,
  input  logic                   ing3_error,

  // Header output, port 0
  output logic                   hdr0_valid,
  input  logic                   hdr0_ready,
  output logic [127:0]           hdr0_data,
  output logic                   hdr0_sop,
  output logic                   hdr0_eop,
  output logic [QUEUE_BITS-1:0]  hdr0_queue,
  output logic                   hdr0_error,
  output logic [LENGTH_BITS-1:0] hdr0_length,
  output logic [SEGMENT_BITS-1:0] hdr0_segment,
  output logic [SEGMENT_BITS-1:0] hdr0_next_segment,
  output logic [OFFSET_BITS-1:0] hdr0_offset,

  // Header output, port 1
  output logic                   hdr1_valid,
  input  logic                   hdr1_ready,
  output logic [127:0]           hdr1_data,
  output logic                   hdr1_sop,
  output logic                   hdr1_eop,
  output logic [QUEUE_BITS-1:0]  hdr1_queue,
  output logic                   hdr1_error,
  output logic [LENGTH_BITS-1:0] hdr1_length,
  output logic [SEGMENT_BITS-1:0] hdr1_segment,
  output logic [SEGMENT_BITS-1:0] hdr1_next_segment,
  output logic [OFFSET_BITS-1:0] hdr1_offset,

  // Header output, port 2
  output logic                   hdr2_valid,
  input  logic                   hdr2_ready,
  output logic [127:0]           hdr2_data,
  output logic                   hdr2_sop,
  output logic                   hdr2_eop,
  output logic [QUEUE_BITS-1:0]  hdr2_queue,
  output logic                   hdr2_error,
  output logic [LENGTH_BITS-1:0] hdr2_length,
  output logic [SEGMENT_BITS-1:0] hdr2_segment,
  output logic [SEGMENT_BITS-1:0] hdr2_next_segment,
  output logic [OFFSET_BITS-1:0] hdr2_offset,

  // Header output, port 3
  output logic                   hdr3_valid,
  input  logic                   hdr3_ready,
  output logic [127:0]           hdr3_data,
  output logic                   hdr3_sop,
  output logic                   hdr3_eop,
  output logic [QUEUE_BITS-1:0]  hdr3_queue,
  output logic                   hdr3_error,
  output logic [LENGTH_BITS-1:0] hdr3_length,
  output logic [SEGMENT_BITS-1:0] hdr3_segment,
  output logic [SEGMENT_BITS-1:0] hdr3_next_segment,
  output logic [OFFSET_BITS-1:0] hdr3_offset,

  // Memory write
  output logic                   mw_valid,
  input  logic                   mw_ready,
  output logic [15:0]            mw_addr,
  output logic [1023:0]          mw_data,
  output logic [127:0]           mw_strobe,
  output logic                   mw_phase,

  // Releases
  input  logic                   rel_valid0,
  input  logic [SEGMENT_BITS-1:0] rel_segment0,
  input  logic                   rel_valid1,
  input  logic [SEGMENT_BITS-1:0] rel_segment1,
  output logic                   rel_ready,
  output logic                   rel_phase,

  // Scheduler, port 0
  output logic                   sch_enq0_valid,
  output logic [QUEUE_BITS-1:0]  sch_enq0_queue,
  output logic [LENGTH_BITS-1:0] sch_enq0_length,
  input  logic                   sch_deq0_valid,
  input  logic [QUEUE_BITS-1:0]  sch_deq0_queue,
  output logic                   sch_deq0_ready,

  // Scheduler, port 1
  output logic                   sch_enq1_valid,
  output logic [QUEUE_BITS-1:0]  sch_enq1_queue,
  output logic [LENGTH_BITS-1:0] sch_enq1_length,
  input  logic                   sch_deq1_valid,
  input  logic [QUEUE_BITS-1:0]  sch_deq1_queue,
  output logic                   sch_deq1_ready,

  // Scheduler, port 2
  output logic                   sch_enq2_valid,
  output logic [QUEUE_BITS-1:0]  sch_enq2_queue,
  output logic [LENGTH_BITS-1:0] sch_enq2_length,
  input  logic                   sch_deq2_valid,
  input  logic [QUEUE_BITS-1:0]  sch_deq2_queue,
  output logic                   sch_deq2_ready,

  // Scheduler, port 3
  output logic                   sch_enq3_valid,
  output logic [QUEUE_BITS-1:0]  sch_enq3_queue,
  output logic [LENGTH_BITS-1:0] sch_enq3_length,
  input  logic                   sch_deq3_valid,
  input  logic [QUEUE_BITS-1:0]  sch_deq3_queue,
  output logic                   sch_deq3_ready,
  output logic                   sch_phase,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_ack
);


  localparam int HALF_COPIES = PORTS + 1;
  localparam int QTR_COPIES  = PORTS;
  localparam int BANKS       = 4;

  // Clocks and resets
  logic                                 clk_core_tree;
  logic                                 clk_half;
  logic                                 clk_qtr;
  logic [PORTS-1:0]                     partition_half_phase;
  logic [HALF_COPIES-1:0]               half_phase;
  logic [QTR_COPIES-1:0]                qtr_phase;
  logic                                 core_rst_n;
  logic [PORTS-1:0]                     port_rst_n;
  logic                                 reg_rst_n;
  logic                                 init_active;
  logic [6:0]                           init_index;
  logic                                 init_done;

  // Partition outputs ahead of the boundary registers
  logic [PORTS-1:0]                     port_hl_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      port_hl_slot;
  logic [PORTS-1:0][1:0]                port_hl_beat;
  logic [PORTS-1:0][127:0]              port_hl_data;
  logic [PORTS-1:0]                     port_dl_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     port_dl_queue;
  logic [PORTS-1:0][SLOT_BITS-1:0]      port_dl_slot;
  logic [PORTS-1:0][63:0]               port_dl_descriptor;
  logic [PORTS-1:0]                     port_dl_release_valid;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   port_dl_release_segment;
  logic [PORTS-1:0]                     port_seg_ready;
  logic [PORTS-1:0]                     port_slot_ready;
  logic [PORTS-1:0]                     port_fd_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     port_fd_queue;
  logic [PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_out;

  // Partition lanes after the boundary registers
  logic [PORTS-1:0]                     hl_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      hl_slot;
  logic [PORTS-1:0][1:0]                hl_beat;
  logic [PORTS-1:0][127:0]              hl_data;
  logic [PORTS-1:0]                     dl_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     dl_queue;
  logic [PORTS-1:0][SLOT_BITS-1:0]      dl_slot;
  logic [PORTS-1:0][63:0]               dl_descriptor;
  logic [PORTS-1:0]                     dl_release_valid;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   dl_release_segment;
  logic [PORTS-1:0]                     seg_ready;
  logic [PORTS-1:0]                     slot_ready;
  logic [PORTS-1:0]                     fd_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     fd_queue;

  // Supplies and flushes to the partitions
  logic [PORTS-1:0]                     seg_valid;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   seg_segment;
  logic [PORTS-1:0]                     slot_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      slot_index;
  logic [PORTS-1:0]                     fl_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     fl_queue;

  // Chunk lanes
  logic [PORTS-1:0]                     cl_valid;
  logic [PORTS-1:0]                     cl_ready;
  logic [PORTS-1:0][1:0]                cl_beat;
  logic [PORTS-1:0][255:0]              cl_data;
  logic [PORTS-1:0][31:0]               cl_strobe;
  logic [PORTS-1:0][15:0]               cl_address;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     cl_queue;
  logic [PORTS-1:0][POSITION_BITS-1:0]  cl_position;

  // Accepted chunks
  logic [PORTS-1:0]                     accepted_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     accepted_queue;
  logic [PORTS-1:0][POSITION_BITS-1:0]  accepted_position;

  // Queue manager and scheduler lanes
  logic [PORTS-1:0]                     report_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     report_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]    report_length;
  logic [PORTS-1:0]                     dequeue_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     dequeue_queue;
  logic [PORTS-1:0]                     increment_done;

  // Released headers and freed slots
  logic [PORTS-1:0]                     send_valid;
  logic [PORTS-1:0]                     send_ready;
  logic [PORTS-1:0][SLOT_BITS-1:0]      send_slot;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     send_queue;
  logic [PORTS-1:0]                     send_error;
  logic [PORTS-1:0][LENGTH_BITS-1:0]    send_length;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   send_segment;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   send_next_segment;
  logic [PORTS-1:0][OFFSET_BITS-1:0]    send_offset;
  logic [PORTS-1:0]                     slot_free_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      slot_free_index;

  // Header beats ahead of the edge slices
  logic [PORTS-1:0]                     beat_valid;
  logic [PORTS-1:0]                     beat_ready;
  logic [PORTS-1:0][127:0]              beat_data;
  logic [PORTS-1:0]                     beat_sop;
  logic [PORTS-1:0]                     beat_eop;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     beat_queue;
  logic [PORTS-1:0]                     beat_error;
  logic [PORTS-1:0][LENGTH_BITS-1:0]    beat_length;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   beat_segment;
  logic [PORTS-1:0][SEGMENT_BITS-1:0]   beat_next_segment;
  logic [PORTS-1:0][OFFSET_BITS-1:0]    beat_offset;

  // Header store reads
  logic [PORTS-1:0]                     read_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]      read_slot;
  logic [PORTS-1:0][1:0]                read_beat;
  logic [PORTS-1:0][127:0]              read_data_even;
  logic [PORTS-1:0][127:0]              read_data_odd;

  // Counts, allocation and releases
  logic [BANKS-1:0]                     bank_release_valid;
  logic [BANKS-1:0]                     bank_release_more;
  logic [BANKS-1:0][SEGMENT_BITS-1:0]   bank_release_segment;
  logic [BANKS-1:0]                     bank_release_pop;
  logic                                 alloc_valid;
  logic [SEGMENT_BITS-1:0]              alloc_segment;
  logic                                 free_valid;
  logic [SEGMENT_BITS-1:0]              free_segment;

  // Registers and events
  logic [11:0]                          cfg_flush_delay;
  logic [12:0]                          free_segments;
  logic                                 event_stale_release;
  logic [PORTS-1:0]                     event_empty_dequeue;
  logic [PORTS-1:0]                     event_packet_error;
  logic [PORTS-1:0]                     event_enqueue;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  tm_clkgen #(
    .HALF_COPIES (HALF_COPIES),
    .QTR_COPIES  (QTR_COPIES)
  ) u_clkgen (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .clk_core_tree        (clk_core_tree),
    .clk_half             (clk_half),
    .clk_qtr              (clk_qtr),
    .partition_half_phase (partition_half_phase),
    .half_phase           (half_phase),
    .qtr_phase            (qtr_phase),
    .mw_phase             (mw_phase),
    .rel_phase            (rel_phase),
    .sch_phase            (sch_phase)
  );

  tm_rstgen u_rstgen (
    .clk_core_tree (clk_core_tree),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .init_active   (init_active),
    .init_index    (init_index),
    .init_done     (init_done)
  );

  // Each partition takes its own copy of the core reset, placed beside it,
  // because the reset gates ing_ready inside the partition. The copy is
  // released two edges after core_rst_n, while the top is still initialising.
  for (genvar port = 0; port < PORTS; port++) begin : g_port_reset
    tm_reset_sync u_reset (
      .clk       (clk_core_tree),
      .rst_in_n  (core_rst_n),
      .rst_out_n (port_rst_n[port])
    );
  end

  // ==========================================================================
  // Port partitions, west to east
  // ==========================================================================

  tm_port u_port0 (
    .clk_core           (clk_core_tree),
    .rst_n              (port_rst_n[0]),
    .half_phase         (partition_half_phase[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out           (port_scan_out[0]),
    .ing_valid          (ing0_valid),
    .ing_ready          (ing0_ready),
    .ing_data           (ing0_data),
    .ing_sop            (ing0_sop),
    .ing_eop            (ing0_eop),
    .ing_empty          (ing0_empty),
    .ing_queue          (ing0_queue),
    .ing_error          (ing0_error),
    .hl_valid           (port_hl_valid[0]),
    .hl_slot            (port_hl_slot[0]),
    .hl_beat            (port_hl_beat[0]),
    .hl_data            (port_hl_data[0]),
    .dl_valid           (port_dl_valid[0]),
    .dl_queue           (port_dl_queue[0]),
    .dl_slot            (port_dl_slot[0]),
    .dl_descriptor      (port_dl_descriptor[0]),
    .dl_release_valid   (port_dl_release_valid[0]),
    .dl_release_segment (port_dl_release_segment[0]),
    .cl_valid           (cl_valid[0]),
    .cl_ready           (cl_ready[0]),
    .cl_beat            (cl_beat[0]),
    .cl_data            (cl_data[0]),
    .cl_strobe          (cl_strobe[0]),
    .cl_address         (cl_address[0]),
    .cl_queue           (cl_queue[0]),
    .cl_position        (cl_position[0]),
    .seg_valid          (seg_valid[0]),
    .seg_ready          (port_seg_ready[0]),
    .seg_segment        (seg_segment[0]),
    .slot_valid         (slot_valid[0]),
    .slot_ready         (port_slot_ready[0]),
    .slot_index         (slot_index[0]),
    .fl_valid           (fl_valid[0]),
    .fl_queue           (fl_queue[0]),
    .fd_valid           (port_fd_valid[0]),
    .fd_queue           (port_fd_queue[0])
  );

  tm_port u_port1 (
    .clk_core           (clk_core_tree),
    .rst_n              (port_rst_n[1]),
    .half_phase         (partition_half_phase[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out           (port_scan_out[1]),
    .ing_valid          (ing1_valid),
    .ing_ready          (ing1_ready),
    .ing_data           (ing1_data),
    .ing_sop            (ing1_sop),
    .ing_eop            (ing1_eop),
    .ing_empty          (ing1_empty),
    .ing_queue          (ing1_queue),
    .ing_error          (ing1_error),
    .hl_valid           (port_hl_valid[1]),
    .hl_slot            (port_hl_slot[1]),
    .hl_beat            (port_hl_beat[1]),
    .hl_data            (port_hl_data[1]),
    .dl_valid           (port_dl_valid[1]),
    .dl_queue           (port_dl_queue[1]),
    .dl_slot            (port_dl_slot[1]),
    .dl_descriptor      (port_dl_descriptor[1]),
    .dl_release_valid   (port_dl_release_valid[1]),
    .dl_release_segment (port_dl_release_segment[1]),
    .cl_valid           (cl_valid[1]),
    .cl_ready           (cl_ready[1]),
    .cl_beat            (cl_beat[1]),
    .cl_data            (cl_data[1]),
    .cl_strobe          (cl_strobe[1]),
    .cl_address         (cl_address[1]),
    .cl_queue           (cl_queue[1]),
    .cl_position        (cl_position[1]),
    .seg_valid          (seg_valid[1]),
    .seg_ready          (port_seg_ready[1]),
    .seg_segment        (seg_segment[1]),
    .slot_valid         (slot_valid[1]),
    .slot_ready         (port_slot_ready[1]),
    .slot_index         (slot_index[1]),
    .fl_valid           (fl_valid[1]),
    .fl_queue           (fl_queue[1]),
    .fd_valid           (port_fd_valid[1]),
    .fd_queue           (port_fd_queue[1])
  );

  tm_port u_port2 (
    .clk_core           (clk_core_tree),
    .rst_n              (port_rst_n[2]),
    .half_phase         (partition_half_phase[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out           (port_scan_out[2]),
    .ing_valid          (ing2_valid),
    .ing_ready          (ing2_ready),
    .ing_data           (ing2_data),
    .ing_sop            (ing2_sop),
    .ing_eop            (ing2_eop),
    .ing_empty          (ing2_empty),
    .ing_queue          (ing2_queue),
    .ing_error          (ing2_error),
    .hl_valid           (port_hl_valid[2]),
    .hl_slot            (port_hl_slot[2]),
    .hl_beat            (port_hl_beat[2]),
    .hl_data            (port_hl_data[2]),
    .dl_valid           (port_dl_valid[2]),
    .dl_queue           (port_dl_queue[2]),
    .dl_slot            (port_dl_slot[2]),
    .dl_descriptor      (port_dl_descriptor[2]),
    .dl_release_valid   (port_dl_release_valid[2]),
    .dl_release_segment (port_dl_release_segment[2]),
    .cl_valid           (cl_valid[2]),
    .cl_ready           (cl_ready[2]),
    .cl_beat            (cl_beat[2]),
    .cl_data            (cl_data[2]),
    .cl_strobe          (cl_strobe[2]),
    .cl_address         (cl_address[2]),
    .cl_queue           (cl_queue[2]),
    .cl_position        (cl_position[2]),
    .seg_valid          (seg_valid[2]),
    .seg_ready          (port_seg_ready[2]),
    .seg_segment        (seg_segment[2]),
    .slot_valid         (slot_valid[2]),
    .slot_ready         (port_slot_ready[2]),
    .slot_index         (slot_index[2]),
    .fl_valid           (fl_valid[2]),
    .fl_queue           (fl_queue[2]),
    .fd_valid           (port_fd_valid[2]),
    .fd_queue           (port_fd_queue[2])
  );

  tm_port u_port3 (
    .clk_core           (clk_core_tree),
    .rst_n              (port_rst_n[3]),
    .half_phase         (partition_half_phase[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out           (port_scan_out[3]),
    .ing_valid          (ing3_valid),
    .ing_ready          (ing3_ready),
    .ing_data           (ing3_data),
    .ing_sop            (ing3_sop),
    .ing_eop            (ing3_eop),
    .ing_empty          (ing3_empty),
    .ing_queue          (ing3_queue),
    .ing_error          (ing3_error),
    .hl_valid           (port_hl_valid[3]),
    .hl_slot            (port_hl_slot[3]),
    .hl_beat            (port_hl_beat[3]),
    .hl_data            (port_hl_data[3]),
    .dl_valid           (port_dl_valid[3]),
    .dl_queue           (port_dl_queue[3]),
    .dl_slot            (port_dl_slot[3]),
    .dl_descriptor      (port_dl_descriptor[3]),
    .dl_release_valid   (port_dl_release_valid[3]),
    .dl_release_segment (port_dl_release_segment[3]),
    .cl_valid           (cl_valid[3]),
    .cl_ready           (cl_ready[3]),
    .cl_beat            (cl_beat[3]),
    .cl_data            (cl_data[3]),
    .cl_strobe          (cl_strobe[3]),
    .cl_address         (cl_address[3]),
    .cl_queue           (cl_queue[3]),
    .cl_position        (cl_position[3]),
    .seg_valid          (seg_valid[3]),
    .seg_ready          (port_seg_ready[3]),
    .seg_segment        (seg_segment[3]),
    .slot_valid         (slot_valid[3]),
    .slot_ready         (port_slot_ready[3]),
    .slot_index         (slot_index[3]),
    .fl_valid           (fl_valid[3]),
    .fl_queue           (fl_queue[3]),
    .fd_valid           (port_fd_valid[3]),
    .fd_queue           (port_fd_queue[3])
  );

  // Partition chains occupy the low chains. The top's own chains are
  // stitched by the flow, so their inputs are unread and their outputs are
  // tied low here.
  localparam int TOP_CHAINS = SCAN_CHAINS - PORTS * PORT_SCAN_CHAINS;

  assign scan_out = {{TOP_CHAINS{1'b0}}, port_scan_out};

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // The partition sends the link field as zero and the queue manager writes
  // its own, so the field is not registered.
  localparam logic [63:0] LINK_FIELD = 64'({SLOT_BITS{1'b1}}) << DESC_LINK_LSB;

  for (genvar port = 0; port < PORTS; port++) begin : g_boundary
    always_ff @(posedge clk_core_tree) begin
      if (!core_rst_n) begin
        hl_valid[port]         <= 1'b0;
        dl_valid[port]         <= 1'b0;
        dl_release_valid[port] <= 1'b0;
        seg_ready[port]        <= 1'b0;
        slot_ready[port]       <= 1'b0;
        fd_valid[port]         <= 1'b0;
      end else begin
        hl_valid[port]         <= port_hl_valid[port];
        dl_valid[port]         <= port_dl_valid[port];
        dl_release_valid[port] <= port_dl_release_valid[port];
        seg_ready[port]        <= port_seg_ready[port];
        slot_ready[port]       <= port_slot_ready[port];
        fd_valid[port]         <= port_fd_valid[port];
      end
    end

    always_ff @(posedge clk_core_tree) begin
      hl_slot[port]            <= port_hl_slot[port];
      hl_beat[port]            <= port_hl_beat[port];
      hl_data[port]            <= port_hl_data[port];
      dl_queue[port]           <= port_dl_queue[port];
      dl_slot[port]            <= port_dl_slot[port];
      dl_descriptor[port]      <= port_dl_descriptor[port] & ~LINK_FIELD;
      dl_release_segment[port] <= port_dl_release_segment[port];
      fd_queue[port]           <= port_fd_queue[port];
    end
  end

  // ==========================================================================
  // Queues and header path, one set per port
  // ==========================================================================

  // Port 0

  tm_hdrstore u_hdrstore0 (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .hl_valid       (hl_valid[0]),
    .hl_slot        (hl_slot[0]),
    .hl_beat        (hl_beat[0]),
    .hl_data        (hl_data[0]),
    .read_valid     (read_valid[0]),
    .read_slot      (read_slot[0]),
    .read_beat      (read_beat[0]),
    .read_data_even (read_data_even[0]),
    .read_data_odd  (read_data_odd[0])
  );

  tm_qmgr u_qmgr0 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .half_phase           (half_phase[0]),
    .init_active          (init_active),
    .init_index           (init_index),
    .cfg_flush_delay      (cfg_flush_delay),
    .dl_valid             (dl_valid[0]),
    .dl_queue             (dl_queue[0]),
    .dl_slot              (dl_slot[0]),
    .dl_descriptor        (dl_descriptor[0]),
    .report_valid         (report_valid[0]),
    .report_queue         (report_queue[0]),
    .report_length        (report_length[0]),
    .dequeue_valid        (dequeue_valid[0]),
    .dequeue_queue        (dequeue_queue[0]),
    .accepted_valid       (accepted_valid[0]),
    .accepted_queue       (accepted_queue[0]),
    .accepted_position    (accepted_position[0]),
    .fl_valid             (fl_valid[0]),
    .fl_queue             (fl_queue[0]),
    .fd_valid             (fd_valid[0]),
    .fd_queue             (fd_queue[0]),
    .slot_valid           (slot_valid[0]),
    .slot_index           (slot_index[0]),
    .slot_ready           (slot_ready[0]),
    .release_valid        (send_valid[0]),
    .release_ready        (send_ready[0]),
    .release_slot         (send_slot[0]),
    .release_queue        (send_queue[0]),
    .release_error        (send_error[0]),
    .release_length       (send_length[0]),
    .release_segment      (send_segment[0]),
    .release_next_segment (send_next_segment[0]),
    .release_offset       (send_offset[0]),
    .free_valid           (slot_free_valid[0]),
    .free_slot            (slot_free_index[0]),
    .event_packet_error   (event_packet_error[0]),
    .event_empty_dequeue  (event_empty_dequeue[0])
  );

  tm_hdrout u_hdrout0 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .release_valid        (send_valid[0]),
    .release_ready        (send_ready[0]),
    .release_slot         (send_slot[0]),
    .release_queue        (send_queue[0]),
    .release_error        (send_error[0]),
    .release_length       (send_length[0]),
    .release_segment      (send_segment[0]),
    .release_next_segment (send_next_segment[0]),
    .release_offset       (send_offset[0]),
    .read_valid           (read_valid[0]),
    .read_slot            (read_slot[0]),
    .read_beat            (read_beat[0]),
    .read_data_even       (read_data_even[0]),
    .read_data_odd        (read_data_odd[0]),
    .free_valid           (slot_free_valid[0]),
    .free_slot            (slot_free_index[0]),
    .hdr_valid            (beat_valid[0]),
    .hdr_ready            (beat_ready[0]),
    .hdr_data             (beat_data[0]),
    .hdr_sop              (beat_sop[0]),
    .hdr_eop              (beat_eop[0]),
    .hdr_queue            (beat_queue[0]),
    .hdr_error            (beat_error[0]),
    .hdr_length           (beat_length[0]),
    .hdr_segment          (beat_segment[0]),
    .hdr_next_segment     (beat_next_segment[0]),
    .hdr_offset           (beat_offset[0])
  );

  tm_schedif u_schedif0 (
    .clk_core       (clk_core_tree),
    .clk_qtr        (clk_qtr),
    .rst_n          (core_rst_n),
    .qtr_phase      (qtr_phase[0]),
    .init_active    (init_active),
    .report_valid   (report_valid[0]),
    .report_queue   (report_queue[0]),
    .report_length  (report_length[0]),
    .increment_done (increment_done[0]),
    .dequeue_valid  (dequeue_valid[0]),
    .dequeue_queue  (dequeue_queue[0]),
    .sch_enq_valid  (sch_enq0_valid),
    .sch_enq_queue  (sch_enq0_queue),
    .sch_enq_length (sch_enq0_length),
    .sch_deq_valid  (sch_deq0_valid),
    .sch_deq_queue  (sch_deq0_queue),
    .sch_deq_ready  (sch_deq0_ready),
    .event_enqueue  (event_enqueue[0])
  );

  // Port 1

  tm_hdrstore u_hdrstore1 (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .hl_valid       (hl_valid[1]),
    .hl_slot        (hl_slot[1]),
    .hl_beat        (hl_beat[1]),
    .hl_data        (hl_data[1]),
    .read_valid     (read_valid[1]),
    .read_slot      (read_slot[1]),
    .read_beat      (read_beat[1]),
    .read_data_even (read_data_even[1]),
    .read_data_odd  (read_data_odd[1])
  );

  tm_qmgr u_qmgr1 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .half_phase           (half_phase[1]),
    .init_active          (init_active),
    .init_index           (init_index),
    .cfg_flush_delay      (cfg_flush_delay),
    .dl_valid             (dl_valid[1]),
    .dl_queue             (dl_queue[1]),
    .dl_slot              (dl_slot[1]),
    .dl_descriptor        (dl_descriptor[1]),
    .report_valid         (report_valid[1]),
    .report_queue         (report_queue[1]),
    .report_length        (report_length[1]),
    .dequeue_valid        (dequeue_valid[1]),
    .dequeue_queue        (dequeue_queue[1]),
    .accepted_valid       (accepted_valid[1]),
    .accepted_queue       (accepted_queue[1]),
    .accepted_position    (accepted_position[1]),
    .fl_valid             (fl_valid[1]),
    .fl_queue             (fl_queue[1]),
    .fd_valid             (fd_valid[1]),
    .fd_queue             (fd_queue[1]),
    .slot_valid           (slot_valid[1]),
    .slot_index           (slot_index[1]),
    .slot_ready           (slot_ready[1]),
    .release_valid        (send_valid[1]),
    .release_ready        (send_ready[1]),
    .release_slot         (send_slot[1]),
    .release_queue        (send_queue[1]),
    .release_error        (send_error[1]),
    .release_length       (send_length[1]),
    .release_segment      (send_segment[1]),
    .release_next_segment (send_next_segment[1]),
    .release_offset       (send_offset[1]),
    .free_valid           (slot_free_valid[1]),
    .free_slot            (slot_free_index[1]),
    .event_packet_error   (event_packet_error[1]),
    .event_empty_dequeue  (event_empty_dequeue[1])
  );

  tm_hdrout u_hdrout1 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .release_valid        (send_valid[1]),
    .release_ready        (send_ready[1]),
    .release_slot         (send_slot[1]),
    .release_queue        (send_queue[1]),
    .release_error        (send_error[1]),
    .release_length       (send_length[1]),
    .release_segment      (send_segment[1]),
    .release_next_segment (send_next_segment[1]),
    .release_offset       (send_offset[1]),
    .read_valid           (read_valid[1]),
    .read_slot            (read_slot[1]),
    .read_beat            (read_beat[1]),
    .read_data_even       (read_data_even[1]),
    .read_data_odd        (read_data_odd[1]),
    .free_valid           (slot_free_valid[1]),
    .free_slot            (slot_free_index[1]),
    .hdr_valid            (beat_valid[1]),
    .hdr_ready            (beat_ready[1]),
    .hdr_data             (beat_data[1]),
    .hdr_sop              (beat_sop[1]),
    .hdr_eop              (beat_eop[1]),
    .hdr_queue            (beat_queue[1]),
    .hdr_error            (beat_error[1]),
    .hdr_length           (beat_length[1]),
    .hdr_segment          (beat_segment[1]),
    .hdr_next_segment     (beat_next_segment[1]),
    .hdr_offset           (beat_offset[1])
  );

  tm_schedif u_schedif1 (
    .clk_core       (clk_core_tree),
    .clk_qtr        (clk_qtr),
    .rst_n          (core_rst_n),
    .qtr_phase      (qtr_phase[1]),
    .init_active    (init_active),
    .report_valid   (report_valid[1]),
    .report_queue   (report_queue[1]),
    .report_length  (report_length[1]),
    .increment_done (increment_done[1]),
    .dequeue_valid  (dequeue_valid[1]),
    .dequeue_queue  (dequeue_queue[1]),
    .sch_enq_valid  (sch_enq1_valid),
    .sch_enq_queue  (sch_enq1_queue),
    .sch_enq_length (sch_enq1_length),
    .sch_deq_valid  (sch_deq1_valid),
    .sch_deq_queue  (sch_deq1_queue),
    .sch_deq_ready  (sch_deq1_ready),
    .event_enqueue  (event_enqueue[1])
  );

  // Port 2

  tm_hdrstore u_hdrstore2 (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .hl_valid       (hl_valid[2]),
    .hl_slot        (hl_slot[2]),
    .hl_beat        (hl_beat[2]),
    .hl_data        (hl_data[2]),
    .read_valid     (read_valid[2]),
    .read_slot      (read_slot[2]),
    .read_beat      (read_beat[2]),
    .read_data_even (read_data_even[2]),
    .read_data_odd  (read_data_odd[2])
  );

  tm_qmgr u_qmgr2 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .half_phase           (half_phase[2]),
    .init_active          (init_active),
    .init_index           (init_index),
    .cfg_flush_delay      (cfg_flush_delay),
    .dl_valid             (dl_valid[2]),
    .dl_queue             (dl_queue[2]),
    .dl_slot              (dl_slot[2]),
    .dl_descriptor        (dl_descriptor[2]),
    .report_valid         (report_valid[2]),
    .report_queue         (report_queue[2]),
    .report_length        (report_length[2]),
    .dequeue_valid        (dequeue_valid[2]),
    .dequeue_queue        (dequeue_queue[2]),
    .accepted_valid       (accepted_valid[2]),
    .accepted_queue       (accepted_queue[2]),
    .accepted_position    (accepted_position[2]),
    .fl_valid             (fl_valid[2]),
    .fl_queue             (fl_queue[2]),
    .fd_valid             (fd_valid[2]),
    .fd_queue             (fd_queue[2]),
    .slot_valid           (slot_valid[2]),
    .slot_index           (slot_index[2]),
    .slot_ready           (slot_ready[2]),
    .release_valid        (send_valid[2]),
    .release_ready        (send_ready[2]),
    .release_slot         (send_slot[2]),
    .release_queue        (send_queue[2]),
    .release_error        (send_error[2]),
    .release_length       (send_length[2]),
    .release_segment      (send_segment[2]),
    .release_next_segment (send_next_segment[2]),
    .release_offset       (send_offset[2]),
    .free_valid           (slot_free_valid[2]),
    .free_slot            (slot_free_index[2]),
    .event_packet_error   (event_packet_error[2]),
    .event_empty_dequeue  (event_empty_dequeue[2])
  );

  tm_hdrout u_hdrout2 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .release_valid        (send_valid[2]),
    .release_ready        (send_ready[2]),
    .release_slot         (send_slot[2]),
    .release_queue        (send_queue[2]),
    .release_error        (send_error[2]),
    .release_length       (send_length[2]),
    .release_segment      (send_segment[2]),
    .release_next_segment (send_next_segment[2]),
    .release_offset       (send_offset[2]),
    .read_valid           (read_valid[2]),
    .read_slot            (read_slot[2]),
    .read_beat            (read_beat[2]),
    .read_data_even       (read_data_even[2]),
    .read_data_odd        (read_data_odd[2]),
    .free_valid           (slot_free_valid[2]),
    .free_slot            (slot_free_index[2]),
    .hdr_valid            (beat_valid[2]),
    .hdr_ready            (beat_ready[2]),
    .hdr_data             (beat_data[2]),
    .hdr_sop              (beat_sop[2]),
    .hdr_eop              (beat_eop[2]),
    .hdr_queue            (beat_queue[2]),
    .hdr_error            (beat_error[2]),
    .hdr_length           (beat_length[2]),
    .hdr_segment          (beat_segment[2]),
    .hdr_next_segment     (beat_next_segment[2]),
    .hdr_offset           (beat_offset[2])
  );

  tm_schedif u_schedif2 (
    .clk_core       (clk_core_tree),
    .clk_qtr        (clk_qtr),
    .rst_n          (core_rst_n),
    .qtr_phase      (qtr_phase[2]),
    .init_active    (init_active),
    .report_valid   (report_valid[2]),
    .report_queue   (report_queue[2]),
    .report_length  (report_length[2]),
    .increment_done (increment_done[2]),
    .dequeue_valid  (dequeue_valid[2]),
    .dequeue_queue  (dequeue_queue[2]),
    .sch_enq_valid  (sch_enq2_valid),
    .sch_enq_queue  (sch_enq2_queue),
    .sch_enq_length (sch_enq2_length),
    .sch_deq_valid  (sch_deq2_valid),
    .sch_deq_queue  (sch_deq2_queue),
    .sch_deq_ready  (sch_deq2_ready),
    .event_enqueue  (event_enqueue[2])
  );

  // Port 3

  tm_hdrstore u_hdrstore3 (
    .clk            (clk_core_tree),
    .rst_n          (core_rst_n),
    .hl_valid       (hl_valid[3]),
    .hl_slot        (hl_slot[3]),
    .hl_beat        (hl_beat[3]),
    .hl_data        (hl_data[3]),
    .read_valid     (read_valid[3]),
    .read_slot      (read_slot[3]),
    .read_beat      (read_beat[3]),
    .read_data_even (read_data_even[3]),
    .read_data_odd  (read_data_odd[3])
  );

  tm_qmgr u_qmgr3 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .half_phase           (half_phase[3]),
    .init_active          (init_active),
    .init_index           (init_index),
    .cfg_flush_delay      (cfg_flush_delay),
    .dl_valid             (dl_valid[3]),
    .dl_queue             (dl_queue[3]),
    .dl_slot              (dl_slot[3]),
    .dl_descriptor        (dl_descriptor[3]),
    .report_valid         (report_valid[3]),
    .report_queue         (report_queue[3]),
    .report_length        (report_length[3]),
    .dequeue_valid        (dequeue_valid[3]),
    .dequeue_queue        (dequeue_queue[3]),
    .accepted_valid       (accepted_valid[3]),
    .accepted_queue       (accepted_queue[3]),
    .accepted_position    (accepted_position[3]),
    .fl_valid             (fl_valid[3]),
    .fl_queue             (fl_queue[3]),
    .fd_valid             (fd_valid[3]),
    .fd_queue             (fd_queue[3]),
    .slot_valid           (slot_valid[3]),
    .slot_index           (slot_index[3]),
    .slot_ready           (slot_ready[3]),
    .release_valid        (send_valid[3]),
    .release_ready        (send_ready[3]),
    .release_slot         (send_slot[3]),
    .release_queue        (send_queue[3]),
    .release_error        (send_error[3]),
    .release_length       (send_length[3]),
    .release_segment      (send_segment[3]),
    .release_next_segment (send_next_segment[3]),
    .release_offset       (send_offset[3]),
    .free_valid           (slot_free_valid[3]),
    .free_slot            (slot_free_index[3]),
    .event_packet_error   (event_packet_error[3]),
    .event_empty_dequeue  (event_empty_dequeue[3])
  );

  tm_hdrout u_hdrout3 (
    .clk                  (clk_core_tree),
    .rst_n                (core_rst_n),
    .release_valid        (send_valid[3]),
    .release_ready        (send_ready[3]),
    .release_slot         (send_slot[3]),
    .release_queue        (send_queue[3]),
    .release_error        (send_error[3]),
    .release_length       (send_length[3]),
    .release_segment      (send_segment[3]),
    .release_next_segment (send_next_segment[3]),
    .release_offset       (send_offset[3]),
    .read_valid           (read_valid[3]),
    .read_slot            (read_slot[3]),
    .read_beat            (read_beat[3]),
    .read_data_even       (read_data_even[3]),
    .read_data_odd        (read_data_odd[3]),
    .free_valid           (slot_free_valid[3]),
    .free_slot            (slot_free_index[3]),
    .hdr_valid            (beat_valid[3]),
    .hdr_ready            (beat_ready[3]),
    .hdr_data             (beat_data[3]),
    .hdr_sop              (beat_sop[3]),
    .hdr_eop              (beat_eop[3]),
    .hdr_queue            (beat_queue[3]),
    .hdr_error            (beat_error[3]),
    .hdr_length           (beat_length[3]),
    .hdr_segment          (beat_segment[3]),
    .hdr_next_segment     (beat_next_segment[3]),
    .hdr_offset           (beat_offset[3])
  );

  tm_schedif u_schedif3 (
    .clk_core       (clk_core_tree),
    .clk_qtr        (clk_qtr),
    .rst_n          (core_rst_n),
    .qtr_phase      (qtr_phase[3]),
    .init_active    (init_active),
    .report_valid   (report_valid[3]),
    .report_queue   (report_queue[3]),
    .report_length  (report_length[3]),
    .increment_done (increment_done[3]),
    .dequeue_valid  (dequeue_valid[3]),
    .dequeue_queue  (dequeue_queue[3]),
    .sch_enq_valid  (sch_enq3_valid),
    .sch_enq_queue  (sch_enq3_queue),
    .sch_enq_length (sch_enq3_length),
    .sch_deq_valid  (sch_deq3_valid),
    .sch_deq_queue  (sch_deq3_queue),
    .sch_deq_ready  (sch_deq3_ready),
    .event_enqueue  (event_enqueue[3])
  );

  // ==========================================================================
  // Header output slices
  // ==========================================================================

  // Each header port leaves through a register slice placed at the east
  // edge. The ready towards tm_hdrout is the slice's skid flag, and a beat
  // taken at an edge at which the port stalls waits in the skid register.
  // hdr<p>_ready enables only the output register and the two flags.
  typedef struct packed {
    logic [127:0]            data;
    logic                    sop;
    logic                    eop;
    logic [QUEUE_BITS-1:0]   queue_number;
    logic                    error;
    logic [LENGTH_BITS-1:0]  length;
    logic [SEGMENT_BITS-1:0] segment;
    logic [SEGMENT_BITS-1:0] next_segment;
    logic [OFFSET_BITS-1:0]  offset;
  } header_beat_t;

  logic [PORTS-1:0]         hdr_ready;
  logic [PORTS-1:0]         hdr_valid;
  header_beat_t [PORTS-1:0] hdr_beat;

  assign hdr_ready = {hdr3_ready, hdr2_ready, hdr1_ready, hdr0_ready};

  for (genvar port = 0; port < PORTS; port++) begin : g_hdr_slice
    header_beat_t incoming;
    header_beat_t skid;
    logic         shown_valid;
    logic         skid_free;
    logic         take;
    logic         advance;
    logic         output_rst_n;

    assign incoming = {beat_data[port],
                       beat_sop[port],
                       beat_eop[port],
                       beat_queue[port],
                       beat_error[port],
                       beat_length[port],
                       beat_segment[port],
                       beat_next_segment[port],
                       beat_offset[port]};

    assign take    = beat_valid[port] && skid_free;
    assign advance = !shown_valid || hdr_ready[port];

    always_ff @(posedge clk_core_tree) begin
      if (!core_rst_n) begin
        shown_valid <= 1'b0;
        skid_free   <= 1'b1;
      end else if (advance) begin
        shown_valid <= !skid_free || take;
        skid_free   <= 1'b1;
      end else if (take) begin
        skid_free   <= 1'b0;
      end
    end

    always_ff @(posedge clk_core_tree) begin
      if (take) begin
        skid <= incoming;
      end
      if (advance) begin
        hdr_beat[port] <= skid_free ? incoming : skid;
      end
    end

    assign beat_ready[port] = skid_free;

    // A copy of the core reset beside the pins gates the valid, so that it
    // falls with the asynchronous assertion and the gate times locally.
    tm_reset_sync u_output_reset (
      .clk       (clk_core_tree),
      .rst_in_n  (core_rst_n),
      .rst_out_n (output_rst_n)
    );

    assign hdr_valid[port] = shown_valid && output_rst_n;
  end

  assign {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid} = hdr_valid;

  assign hdr0_data         = hdr_beat[0].data;
  assign hdr0_sop          = hdr_beat[0].sop;
  assign hdr0_eop          = hdr_beat[0].eop;
  assign hdr0_queue        = hdr_beat[0].queue_number;
  assign hdr0_error        = hdr_beat[0].error;
  assign hdr0_length       = hdr_beat[0].length;
  assign hdr0_segment      = hdr_beat[0].segment;
  assign hdr0_next_segment = hdr_beat[0].next_segment;
  assign hdr0_offset       = hdr_beat[0].offset;

  assign hdr1_data         = hdr_beat[1].data;
  assign hdr1_sop          = hdr_beat[1].sop;
  assign hdr1_eop          = hdr_beat[1].eop;
  assign hdr1_queue        = hdr_beat[1].queue_number;
  assign hdr1_error        = hdr_beat[1].error;
  assign hdr1_length       = hdr_beat[1].length;
  assign hdr1_segment      = hdr_beat[1].segment;
  assign hdr1_next_segment = hdr_beat[1].next_segment;
  assign hdr1_offset       = hdr_beat[1].offset;

  assign hdr2_data         = hdr_beat[2].data;
  assign hdr2_sop          = hdr_beat[2].sop;
  assign hdr2_eop          = hdr_beat[2].eop;
  assign hdr2_queue        = hdr_beat[2].queue_number;
  assign hdr2_error        = hdr_beat[2].error;
  assign hdr2_length       = hdr_beat[2].length;
  assign hdr2_segment      = hdr_beat[2].segment;
  assign hdr2_next_segment = hdr_beat[2].next_segment;
  assign hdr2_offset       = hdr_beat[2].offset;

  assign hdr3_data         = hdr_beat[3].data;
  assign hdr3_sop          = hdr_beat[3].sop;
  assign hdr3_eop          = hdr_beat[3].eop;
  assign hdr3_queue        = hdr_beat[3].queue_number;
  assign hdr3_error        = hdr_beat[3].error;
  assign hdr3_length       = hdr_beat[3].length;
  assign hdr3_segment      = hdr_beat[3].segment;
  assign hdr3_next_segment = hdr_beat[3].next_segment;
  assign hdr3_offset       = hdr_beat[3].offset;

  // ==========================================================================
  // Reference counts, allocation and releases
  // ==========================================================================

  tm_refcnt u_refcnt (
    .clk_core            (clk_core_tree),
    .core_rst_n          (core_rst_n),
    .init_active         (init_active),
    .init_index          (init_index),
    .dl_valid            (dl_valid),
    .dl_descriptor       (dl_descriptor),
    .dl_release_valid    (dl_release_valid),
    .dl_release_segment  (dl_release_segment),
    .increment_done      (increment_done),
    .release_valid       (bank_release_valid),
    .release_more        (bank_release_more),
    .release_segment     (bank_release_segment),
    .release_pop         (bank_release_pop),
    .alloc_valid         (alloc_valid),
    .alloc_segment       (alloc_segment),
    .free_valid          (free_valid),
    .free_segment        (free_segment),
    .event_stale_release (event_stale_release)
  );

  tm_segalloc u_segalloc (
    .clk_core      (clk_core_tree),
    .core_rst_n    (core_rst_n),
    .init_active   (init_active),
    .init_index    (init_index),
    .free_valid    (free_valid),
    .free_segment  (free_segment),
    .alloc_valid   (alloc_valid),
    .alloc_segment (alloc_segment),
    .seg_valid     (seg_valid),
    .seg_segment   (seg_segment),
    .seg_ready     (seg_ready),
    .free_segments (free_segments)
  );

  tm_release u_release (
    .clk_core        (clk_core_tree),
    .clk_half        (clk_half),
    .core_rst_n      (core_rst_n),
    .init_active     (init_active),
    .half_phase      (half_phase[PORTS]),
    .rel_valid0      (rel_valid0),
    .rel_segment0    (rel_segment0),
    .rel_valid1      (rel_valid1),
    .rel_segment1    (rel_segment1),
    .rel_ready       (rel_ready),
    .release_valid   (bank_release_valid),
    .release_more    (bank_release_more),
    .release_segment (bank_release_segment),
    .release_pop     (bank_release_pop)
  );

  // ==========================================================================
  // Memory write merge
  // ==========================================================================

  tm_merge u_merge (
    .clk_half          (clk_half),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .cl_valid          (cl_valid),
    .cl_ready          (cl_ready),
    .cl_beat           (cl_beat),
    .cl_data           (cl_data),
    .cl_strobe         (cl_strobe),
    .cl_address        (cl_address),
    .cl_queue          (cl_queue),
    .cl_position       (cl_position),
    .mw_valid          (mw_valid),
    .mw_ready          (mw_ready),
    .mw_addr           (mw_addr),
    .mw_data           (mw_data),
    .mw_strobe         (mw_strobe),
    .accepted_valid    (accepted_valid),
    .accepted_queue    (accepted_queue),
    .accepted_position (accepted_position)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  tm_regs u_regs (
    .clk_reg             (clk_reg),
    .reg_rst_n           (reg_rst_n),
    .clk_core            (clk_core_tree),
    .core_rst_n          (core_rst_n),
    .init_done           (init_done),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .cfg_flush_delay     (cfg_flush_delay),
    .free_segments       (free_segments),
    .event_stale_release (event_stale_release),
    .event_empty_dequeue (event_empty_dequeue),
    .event_packet_error  (event_packet_error),
    .event_enqueue       (event_enqueue)
  );

endmodule
