// ----------------------------------------------------------------------------
// port_pack.sv : packing buffer and its write port
// ----------------------------------------------------------------------------

module port_pack
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Row write and flush request
  input  logic                       write_valid,
  input  logic [QUEUE_BITS-1:0]      write_slot,
  input  logic [2:0]                 write_row,
  input  logic [127:0]               write_data,
  input  logic [15:0]                write_mask,
  input  logic                       write_close,
  input  logic                       write_partial,
  input  logic                       flush_valid,
  output logic                       stall,
  input  logic [QUEUE_BITS-1:0]      next_slot,

  // Drain state
  input  logic [QUEUES_PER_PORT-1:0] pending_next,
  input  logic                       read_reading,
  input  logic [QUEUE_BITS-1:0]      read_queue,
  input  logic [3:0]                 read_row,
  input  logic                       flush_room,
  input  logic                       close_room,

  // Job requests
  output logic                       close_push,
  output logic                       partial_push,
  output logic                       flush_push,
  output logic                       blocked_valid,
  output logic [QUEUE_BITS-1:0]      blocked_slot,

  // Read port
  input  logic                       read_enable,
  input  logic [6:0]                 read_address,
  output logic [127:0]               read_data
);

  // ==========================================================================
  // Write permission
  // ==========================================================================

  // A row of a slot with a closed chunk may be written once the drain has
  // read it. A close waits until the previous chunk of its slot is read out.
  logic slot_pending;
  logic row_read;
  logic writable;
  logic close_ok;
  logic partial_ok;
  logic write_ok;

  // The pending bit of the slot in the write stage is looked up a cycle
  // ahead, for the row that the stage holds or takes next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
    end else if (stall) begin
      slot_pending <= pending_next[write_slot];
    end else begin
      slot_pending <= pending_next[next_slot];
    end
  end

  assign row_read     = read_reading && read_queue == write_slot && read_row > {1'b0, write_row};
  assign writable     = !slot_pending || row_read;
  assign close_ok     = !slot_pending && close_room;
  assign partial_ok   = !slot_pending && flush_room;

  always_comb begin
    if (write_close) begin
      write_ok = close_ok;
    end else if (write_partial) begin
      write_ok = partial_ok;
    end else begin
      write_ok = writable;
    end
  end

  assign stall = (write_valid && !write_ok) || (flush_valid && !flush_room);

  // Closes go straight to the drain without the row comparison
  assign close_push    = write_valid && write_close && close_ok;
  assign partial_push  = write_valid && write_partial && !write_close && partial_ok;
  assign flush_push    = flush_valid && flush_room;
  assign blocked_valid = write_valid && !write_ok;
  assign blocked_slot  = write_slot;

  // ==========================================================================
  // Packing buffer
  // ==========================================================================

  // Bytes 0 to 7 of a row in one SRAM, bytes 8 to 15 in the other
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] low_mask;
  logic [63:0] high_mask;

  assign write_enable  = write_valid && write_ok;
  assign write_address = {write_slot, write_row};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_mask[8*i +: 8]  = {8{write_mask[i]}};
      high_mask[8*i +: 8] = {8{write_mask[i + 8]}};
    end
  end

  tm_sram_2p128x64 u_low (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    (low_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  tm_sram_2p128x64 u_high (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    (high_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
