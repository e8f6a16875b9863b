// ----------------------------------------------------------------------------
// tm_segalloc.sv : free-segment bitmap and segment supply
// ----------------------------------------------------------------------------

module tm_segalloc
  import tm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_rst_n,
  input  logic                               init_active,
  input  logic [6:0]                         init_index,

  // Frees from tm_refcnt
  input  logic                               free_valid,
  input  logic [SEGMENT_BITS-1:0]            free_segment,

  // Count of one for a new segment
  output logic                               alloc_valid,
  output logic [SEGMENT_BITS-1:0]            alloc_segment,

  // Segment supply to the partitions
  output logic [PORTS-1:0]                   seg_valid,
  output logic [PORTS-1:0][SEGMENT_BITS-1:0] seg_segment,
  input  logic [PORTS-1:0]                   seg_ready,

  // Register block
  output logic [12:0]                        free_segments
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    TAKE
  } state_t;

  state_t     state;
  logic [63:0] summary;
  logic [5:0]  row;
  logic [5:0]  column;
  logic        row_refilled;
  logic        row_left;
  logic [1:0]  priority_port;

  // --------------------------------------------------------------------------
  // Lowest row with a free segment
  // --------------------------------------------------------------------------

  logic [5:0] lowest_row;

  always_comb begin
    lowest_row = '0;
    for (int index = 63; index >= 0; index--) begin
      if (summary[index]) begin
        lowest_row = 6'(index);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bitmap
  // --------------------------------------------------------------------------

  logic        start;
  logic        take;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  // Frees own the write port. An allocation clears its bit in a cycle
  // without a free.
  always_comb begin
    write_enable  = init_active | free_valid | take;
    write_address = row;
    write_data    = '0;
    write_mask    = '0;
    write_mask[column] = 1'b1;
    if (init_active) begin
      write_address = init_index[5:0];
      write_data    = '1;
      write_mask    = '1;
    end else if (free_valid) begin
      write_address = free_segment[11:6];
      write_data[free_segment[5:0]] = 1'b1;
      write_mask    = '0;
      write_mask[free_segment[5:0]] = 1'b1;
    end
  end

  tm_sram_2p64x64 u_bitmap (
    .clk           (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (start),
    .read_address  (lowest_row),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Allocation sequence
  // --------------------------------------------------------------------------

  logic [5:0] lowest_column;
  logic       more_in_row;

  always_comb begin
    lowest_column = '0;
    for (int index = 63; index >= 0; index--) begin
      if (read_data[index]) begin
        lowest_column = 6'(index);
      end
    end
  end

  assign more_in_row = ((read_data & (read_data - 64'd1)) != '0);

  assign start = (state == IDLE) & ~init_active & (summary != '0) & (seg_ready != '0);
  assign take  = (state == TAKE) & ~free_valid & (seg_ready != '0);

  // A free into the row being searched is missed by its read, so it keeps
  // the row marked in the summary.
  logic free_in_row;

  assign free_in_row = free_valid & (free_segment[11:6] == (start ? lowest_row : row));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= SEARCH;
        SEARCH:  state <= TAKE;
        TAKE:    if (take) state <= IDLE;
        default: state <= IDLE;
      endcase
    end

    if (start) begin
      row          <= lowest_row;
      row_refilled <= free_in_row;
    end else begin
      row_refilled <= row_refilled | free_in_row;
    end

    if (state == SEARCH) begin
      column   <= lowest_column;
      row_left <= more_in_row;
    end
  end

  // --------------------------------------------------------------------------
  // Summary and free count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || init_active) begin
      summary       <= '1;
      free_segments <= 13'(SEGMENTS);
    end else begin
      if (free_valid) begin
        summary[free_segment[11:6]] <= 1'b1;
        free_segments <= free_segments + 1'b1;
      end else if (take) begin
        summary[row]  <= row_left | row_refilled;
        free_segments <= free_segments - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Supply, rotating among the ports that can take a segment
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] chosen;

  always_comb begin
    logic [1:0] candidate;

    candidate = '0;
    chosen    = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      candidate = priority_port + offset[1:0];
      if (seg_ready[candidate]) begin
        chosen            = '0;
        chosen[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      seg_valid     <= '0;
      alloc_valid   <= 1'b0;
      priority_port <= '0;
    end else begin
      seg_valid   <= take ? chosen : '0;
      alloc_valid <= take;
      if (take) begin
        for (int port = 0; port < PORTS; port++) begin
          if (chosen[port]) begin
            priority_port <= 2'(port + 1);
          end
        end
      end
    end
    alloc_segment <= {row, column};
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_supply
    assign seg_segment[port] = alloc_segment;
  end

endmodule
