// ----------------------------------------------------------------------------
// tm_refcnt_bank.sv : one reference count bank, read-modify-write pipeline
// ----------------------------------------------------------------------------

module tm_refcnt_bank
  import tm_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    init_active,
  input  logic [6:0]              init_index,

  // Issue
  input  logic                    issue_valid,
  input  logic [SEGMENT_BITS-3:0] issue_index,
  input  logic                    issue_release,
  input  logic                    issue_set,

  // Results
  output logic                    free_valid,
  output logic                    stale_valid,
  output logic [SEGMENT_BITS-3:0] event_index
);

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  logic                    request_valid;
  logic [SEGMENT_BITS-3:0] request_index;
  logic                    request_release;
  logic                    request_set;

  logic                    read_valid;
  logic [SEGMENT_BITS-3:0] read_index;
  logic                    read_release;
  logic                    read_set;
  logic                    read_forward;
  logic                    read_forward_loop;

  logic                    update_valid;
  logic [SEGMENT_BITS-3:0] update_index;
  logic                    update_release;
  logic                    update_set;
  logic                    update_forward;
  logic [7:0]              update_stored;

  logic [7:0]              last_count;

  // --------------------------------------------------------------------------
  // Count memory
  // --------------------------------------------------------------------------

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;
  logic [7:0]  new_count;

  tm_sram_2p128x64 u_counts (
    .clk           (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (request_valid),
    .read_address  (request_index[SEGMENT_BITS-3:3]),
    .read_data     (read_data)
  );

  always_comb begin
    write_enable  = init_active | update_valid;
    write_address = update_index[SEGMENT_BITS-3:3];
    write_data    = {8{new_count}};
    // Built as a shift because Yosys writes an indexed part-select write back
    // as a select with a negative base, which Verilator reads as all zeros.
    write_mask    = 64'hFF << {update_index[2:0], 3'b000};
    if (init_active) begin
      write_address = init_index;
      write_data    = '0;
      write_mask    = '1;
    end
  end

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue_valid;
    end
    request_index   <= issue_index;
    request_release <= issue_release;
    request_set     <= issue_set;
  end

  // The read misses the two older writes still in flight, so both matches
  // are taken here, one cycle ahead of their use.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
    read_index        <= request_index;
    read_release      <= request_release;
    read_set          <= request_set;
    read_forward      <= update_valid & (request_index == update_index);
    read_forward_loop <= read_valid & (request_index == read_index);
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic [7:0] read_count;

  always_comb begin
    read_count = read_data[{read_index[2:0], 3'b000} +: 8];
    if (read_forward) begin
      read_count = last_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
    update_index   <= read_index;
    update_release <= read_release;
    update_set     <= read_set;
    update_forward <= read_forward_loop;
    update_stored  <= read_count;
  end

  // --------------------------------------------------------------------------
  // Update stage, the one-cycle count loop
  // --------------------------------------------------------------------------

  logic [7:0] count;
  logic       count_zero;
  logic       count_one;

  assign count      = update_forward ? last_count : update_stored;
  assign count_zero = (count == 8'd0);
  assign count_one  = (count == 8'd1);

  // A release of a zero count leaves it at zero.
  always_comb begin
    if (update_set) begin
      new_count = 8'd1;
    end else if (update_release) begin
      new_count = count_zero ? 8'd0 : count - 8'd1;
    end else begin
      new_count = count + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    last_count <= new_count;
  end

  // --------------------------------------------------------------------------
  // Free and stale events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      free_valid  <= 1'b0;
      stale_valid <= 1'b0;
    end else begin
      free_valid  <= update_valid & update_release & count_one;
      stale_valid <= update_valid & update_release & count_zero;
    end
    event_index <= update_index;
  end

endmodule
