// ----------------------------------------------------------------------------
// tm_release.sv : release lane capture and per-bank release queues
// ----------------------------------------------------------------------------

module tm_release
  import tm_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_half,
  input  logic                         core_rst_n,
  input  logic                         init_active,
  input  logic                         half_phase,

  // Release lanes
  input  logic                         rel_valid0,
  input  logic [SEGMENT_BITS-1:0]      rel_segment0,
  input  logic                         rel_valid1,
  input  logic [SEGMENT_BITS-1:0]      rel_segment1,
  output logic                         rel_ready,

  // Per-bank queue heads
  output logic [3:0]                   release_valid,
  output logic [3:0]                   release_more,
  output logic [3:0][SEGMENT_BITS-1:0] release_segment,
  input  logic [3:0]                   release_pop
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Capture on clk_half
  // --------------------------------------------------------------------------

  logic                    ready_half;
  logic                    admit;
  logic                    lane_valid0;
  logic                    lane_valid1;
  logic [SEGMENT_BITS-1:0] lane_segment0;
  logic [SEGMENT_BITS-1:0] lane_segment1;
  logic                    half_rst_n;

  // A clk_half copy of the core reset gates the registered ready, so that it
  // falls with the asynchronous assertion and not at the next clk_half edge,
  // and the gate times from a clk_half register. The copy is released two
  // clk_half edges after core_rst_n, while the initialisation holds ready low.
  tm_reset_sync u_half_reset (
    .clk       (clk_half),
    .rst_in_n  (core_rst_n),
    .rst_out_n (half_rst_n)
  );

  assign rel_ready = ready_half & half_rst_n;

  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      ready_half  <= 1'b0;
      lane_valid0 <= 1'b0;
      lane_valid1 <= 1'b0;
    end else begin
      ready_half  <= admit & ~init_active;
      lane_valid0 <= rel_ready & rel_valid0;
      lane_valid1 <= rel_ready & rel_valid1;
    end
    lane_segment0 <= rel_segment0;
    lane_segment1 <= rel_segment1;
  end

  // --------------------------------------------------------------------------
  // Per-bank queues on clk_core
  // --------------------------------------------------------------------------

  // The captured lanes are taken at the end of the half_phase cycle, once
  // per clk_half period. A transfer admitted now lands two clk_half edges
  // later, behind the lanes already captured and the transfer at the next
  // edge, so a bank must keep room for four more entries beyond those.
  logic [3:0] bank_admit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [SEGMENT_BITS-3:0] entries [DEPTH];
    logic [2:0]              write_pointer;
    logic [2:0]              read_pointer;
    logic [3:0]              count;
    logic                    push0;
    logic                    push1;
    logic [1:0]              captured;

    assign push0    = half_phase & lane_valid0 & (lane_segment0[1:0] == bank[1:0]);
    assign push1    = half_phase & lane_valid1 & (lane_segment1[1:0] == bank[1:0]);
    assign captured = {1'b0, lane_valid0 & (lane_segment0[1:0] == bank[1:0])}
                    + {1'b0, lane_valid1 & (lane_segment1[1:0] == bank[1:0])};

    always_ff @(posedge clk_core) begin
      if (push0) begin
        entries[write_pointer] <= lane_segment0[SEGMENT_BITS-1:2];
      end
      if (push1) begin
        entries[write_pointer + 3'(push0)] <= lane_segment1[SEGMENT_BITS-1:2];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        write_pointer <= write_pointer + 3'(push0) + 3'(push1);
        read_pointer  <= read_pointer + 3'(release_pop[bank]);
        count         <= count + 4'(push0) + 4'(push1) - 4'(release_pop[bank]);
      end
    end

    assign release_valid[bank]   = (count != '0);
    assign release_more[bank]    = (count > 4'd1);
    assign release_segment[bank] = {entries[read_pointer], bank[1:0]};
    assign bank_admit[bank]      = (count + 4'(captured) <= 4'(DEPTH - 4));
  end

  assign admit = (bank_admit == 4'b1111);

endmodule
