// ----------------------------------------------------------------------------
// tm_hdrstore.sv : header SRAMs of one port
// ----------------------------------------------------------------------------

module tm_hdrstore
  import tm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Header lane, registered at the boundary
  input  logic                 hl_valid,
  input  logic [SLOT_BITS-1:0] hl_slot,
  input  logic [1:0]           hl_beat,
  input  logic [127:0]         hl_data,

  // Read port from tm_hdrout
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [1:0]           read_beat,
  output logic [127:0]         read_data_even,
  output logic [127:0]         read_data_odd
);

  logic                 skid_valid;
  logic                 skid_parity;
  logic [SLOT_BITS:0]   skid_row;
  logic [127:0]         skid_data;

  logic [SLOT_BITS:0]   lane_row;
  logic [SLOT_BITS:0]   read_row;
  logic                 lane_blocked;

  logic [1:0]           bank_read;
  logic [1:0]           bank_skid;
  logic [1:0]           bank_lane;
  logic [1:0]           bank_enable;
  logic [1:0]           bank_write;
  logic [SLOT_BITS:0]   bank_address [2];
  logic [127:0]         bank_data    [2];
  logic [127:0]         bank_read_data [2];

  // ==========================================================================
  // Bank selection
  // ==========================================================================

  // Beats 0 and 2 live in bank 0, beats 1 and 3 in bank 1, at row 2 x slot + beat / 2.
  assign lane_row = {hl_slot, hl_beat[1]};
  assign read_row = {read_slot, read_beat[1]};

  // A lane beat that meets a read of its own bank waits one cycle in the skid.
  // Reads and lane writes each alternate between the banks, so the skid never
  // shares a bank with the next read or the next lane beat and always drains
  // in the following cycle.
  assign lane_blocked = hl_valid && read_valid && (read_beat[0] == hl_beat[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank]    = read_valid && (read_beat[0] == 1'(bank));
      bank_skid[bank]    = skid_valid && (skid_parity == 1'(bank));
      bank_lane[bank]    = hl_valid && !lane_blocked && (hl_beat[0] == 1'(bank));
      bank_write[bank]   = bank_skid[bank] || bank_lane[bank];
      bank_enable[bank]  = bank_read[bank] || bank_write[bank];
      bank_data[bank]    = bank_skid[bank] ? skid_data : hl_data;

      if (bank_read[bank]) begin
        bank_address[bank] = read_row;
      end else if (bank_skid[bank]) begin
        bank_address[bank] = skid_row;
      end else begin
        bank_address[bank] = lane_row;
      end
    end
  end

  // ==========================================================================
  // Write skid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= lane_blocked;
    end
  end

  always_ff @(posedge clk) begin
    skid_parity <= hl_beat[0];
    skid_row    <= lane_row;
    skid_data   <= hl_data;
  end

  // ==========================================================================
  // Header SRAMs
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tm_sram_1p256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  assign read_data_even = bank_read_data[0];
  assign read_data_odd  = bank_read_data[1];

endmodule
