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
  input  logic [SCAN_CHAINS-1:0] scan_in,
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

endmodule
