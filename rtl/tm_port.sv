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

endmodule
