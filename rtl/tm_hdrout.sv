// ----------------------------------------------------------------------------
// tm_hdrout.sv : header output pipeline of one port
// ----------------------------------------------------------------------------

module tm_hdrout
  import tm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Released headers from tm_qmgr
  input  logic                    release_valid,
  output logic                    release_ready,
  input  logic [SLOT_BITS-1:0]    release_slot,
  input  logic [QUEUE_BITS-1:0]   release_queue,
  input  logic                    release_error,
  input  logic [LENGTH_BITS-1:0]  release_length,
  input  logic [SEGMENT_BITS-1:0] release_segment,
  input  logic [SEGMENT_BITS-1:0] release_next_segment,
  input  logic [OFFSET_BITS-1:0]  release_offset,

  // Read port of tm_hdrstore
  output logic                    read_valid,
  output logic [SLOT_BITS-1:0]    read_slot,
  output logic [1:0]              read_beat,
  input  logic [127:0]            read_data_even,
  input  logic [127:0]            read_data_odd,

  // Slots whose header has been read out
  output logic                    free_valid,
  output logic [SLOT_BITS-1:0]    free_slot,

  // Header output
  output logic                    hdr_valid,
  input  logic                    hdr_ready,
  output logic [127:0]            hdr_data,
  output logic                    hdr_sop,
  output logic                    hdr_eop,
  output logic [QUEUE_BITS-1:0]   hdr_queue,
  output logic                    hdr_error,
  output logic [LENGTH_BITS-1:0]  hdr_length,
  output logic [SEGMENT_BITS-1:0] hdr_segment,
  output logic [SEGMENT_BITS-1:0] hdr_next_segment,
  output logic [OFFSET_BITS-1:0]  hdr_offset
);

  typedef struct packed {
    logic [SLOT_BITS-1:0]    slot;
    logic [QUEUE_BITS-1:0]   queue_number;
    logic                    error;
    logic [LENGTH_BITS-1:0]  length;
    logic [SEGMENT_BITS-1:0] segment;
    logic [SEGMENT_BITS-1:0] next_segment;
    logic [OFFSET_BITS-1:0]  offset;
  } header_t;

  typedef struct packed {
    logic [QUEUE_BITS-1:0]   queue_number;
    logic                    error;
    logic [LENGTH_BITS-1:0]  length;
    logic [SEGMENT_BITS-1:0] segment;
    logic [SEGMENT_BITS-1:0] next_segment;
    logic [OFFSET_BITS-1:0]  offset;
  } sideband_t;

  header_t    incoming;
  header_t    current;
  logic       current_valid;

  logic [1:0] issue_beat;
  logic [1:0] load_beat;
  logic [1:0] outstanding;

  logic [1:0]   entry_valid;
  logic [1:0]   entry_sop;
  logic [1:0]   entry_eop;
  logic [127:0] entry_data [2];
  sideband_t    entry_sideband [2];
  sideband_t    load_sideband;
  sideband_t    shown_sideband;
  logic         write_pointer;
  logic         read_pointer;
  logic         pop;

  logic       take;
  logic       issue;
  logic       last_issue;
  logic       current_free;
  logic       load;

  assign incoming = {release_slot,
                     release_queue,
                     release_error,
                     release_length,
                     release_segment,
                     release_next_segment,
                     release_offset};

  // ==========================================================================
  // Command register
  // ==========================================================================

  // The next header is taken in the cycle that issues the last read of the
  // current one. issue depends on registers alone, so release_ready does not
  // wait for hdr_ready, and tm_qmgr holds the next header in its send stage.
  assign current_free  = !current_valid || last_issue;
  assign release_ready = current_free;
  assign take          = release_valid && current_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current <= incoming;
    end
  end

  // ==========================================================================
  // Header store reads
  // ==========================================================================

  // A beat stays on its SRAM output until the next read of that SRAM, two
  // reads later, so at most two beats may be read ahead of the output
  // buffer and no further storage is needed.
  assign issue      = current_valid && (outstanding != 2'd2);
  assign last_issue = issue && (issue_beat == 2'd3);
  assign load       = (outstanding != 2'd0) && !entry_valid[write_pointer];

  assign read_valid = issue;
  assign read_slot  = current.slot;
  assign read_beat  = issue_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat  <= 2'd0;
      load_beat   <= 2'd0;
      outstanding <= 2'd0;
      free_valid  <= 1'b0;
    end else begin
      issue_beat  <= issue_beat + 2'(issue);
      load_beat   <= load_beat + 2'(load);
      outstanding <= outstanding + 2'(issue) - 2'(load);
      free_valid  <= last_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (last_issue) begin
      free_slot <= current.slot;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries used in turn. A beat is loaded only into a free entry, so
  // hdr_ready reaches just the pointer and valid registers at the edge, and
  // the port still moves one beat per cycle.
  assign pop = entry_valid[read_pointer] && hdr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      entry_sop     <= 2'b00;
      entry_eop     <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (load && write_pointer == 1'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_sop[entry]   <= (load_beat == 2'd0);
          entry_eop[entry]   <= (load_beat == 2'd3);
        end else if (pop && read_pointer == 1'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ load;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // Beat 0 is loaded before beat 2 is read, so the command still holds this
  // header's sideband when its first beat is loaded. Later beats copy it from
  // the other entry, which holds the beat before.
  assign load_sideband = (load_beat == 2'd0) ? sideband_t'({current.queue_number,
                                                           current.error,
                                                           current.length,
                                                           current.segment,
                                                           current.next_segment,
                                                           current.offset})
                                             : entry_sideband[!write_pointer];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (load && write_pointer == 1'(entry)) begin
        entry_data[entry]     <= load_beat[0] ? read_data_odd : read_data_even;
        entry_sideband[entry] <= load_sideband;
      end
    end
  end

  assign hdr_valid        = entry_valid[read_pointer] && rst_n;
  assign hdr_sop          = entry_sop[read_pointer];
  assign hdr_eop          = entry_eop[read_pointer];
  assign hdr_data         = entry_data[read_pointer];
  assign shown_sideband   = entry_sideband[read_pointer];
  assign hdr_queue        = shown_sideband.queue_number;
  assign hdr_error        = shown_sideband.error;
  assign hdr_length       = shown_sideband.length;
  assign hdr_segment      = shown_sideband.segment;
  assign hdr_next_segment = shown_sideband.next_segment;
  assign hdr_offset       = shown_sideband.offset;

endmodule
