// ----------------------------------------------------------------------------
// tm_top_tb_timing.sv : launch-edge checks on the tile outputs
// ----------------------------------------------------------------------------

module tm_top_tb_timing (
  input  logic          clk_core,
  input  logic          checks_enabled,
  input  logic          rst_core_n,
  input  longint        core_edge_ps,
  input  int            core_edge_index,
  input  longint        core_reset_ps,
  input  longint        reg_edge_ps,
  input  longint        reg_reset_ps,
  input  logic          mw_phase,
  input  logic          rel_phase,
  input  logic          sch_phase,
  input  logic [735:0]  core_outputs,
  input  logic [1169:0] half_outputs,
  input  logic [71:0]   quarter_outputs,
  input  logic [32:0]   register_outputs,
  input  logic          test_mode,
  input  logic          scan_active,
  output int            failures
);

  bit running;
  int half_change_edge;
  int quarter_change_edge;
  int mw_toggle_edge;
  int rel_toggle_edge;
  int sch_toggle_edge;
  bit half_pending;
  bit quarter_pending;

  initial begin
    failures            = 0;
    running             = 0;
    half_change_edge    = -1;
    quarter_change_edge = -1;
    mw_toggle_edge      = -1;
    rel_toggle_edge     = -1;
    sch_toggle_edge     = -1;
    half_pending        = 0;
    quarter_pending     = 0;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit at_core_edge();
    return now_ps() == core_edge_ps;
  endfunction

  function automatic bit at_core_reset();
    return now_ps() == core_reset_ps;
  endfunction

  function automatic void fail(string text);
    if (checks_enabled) begin
      $display("BENCH FAIL %0.3f ns timing: %s", $realtime, text);
      failures++;
    end
  endfunction

  // ==========================================================================
  // Core clock outputs
  // ==========================================================================

  // Readies and valids may also fall at the moment rst_core_n is asserted.
  always @(core_outputs) begin
    if (!at_core_edge() && !at_core_reset()) begin
      fail("an ingress or header output changed between clk_core edges");
    end
  end

  // ==========================================================================
  // Divided clock outputs
  // ==========================================================================

  always @(mw_phase) begin
    if (!at_core_edge() && !at_core_reset()) begin
      fail("mw_phase changed between clk_core edges");
    end
    mw_toggle_edge = core_edge_index;
    if (rst_core_n) begin
      running = 1;
    end
  end

  always @(rel_phase) begin
    if (!at_core_edge() && !at_core_reset()) begin
      fail("rel_phase changed between clk_core edges");
    end
    rel_toggle_edge = core_edge_index;
  end

  always @(sch_phase) begin
    if (!at_core_edge() && !at_core_reset()) begin
      fail("sch_phase changed between clk_core edges");
    end
    sch_toggle_edge = core_edge_index;
  end

  always @(negedge rst_core_n) begin
    running = 0;
  end

  always @(half_outputs) begin
    if (at_core_edge()) begin
      half_change_edge = core_edge_index;
      half_pending     = 1;
    end else if (!at_core_reset()) begin
      fail("a memory write or release output changed between clk_core edges");
    end
  end

  always @(quarter_outputs) begin
    if (at_core_edge()) begin
      quarter_change_edge = core_edge_index;
      quarter_pending     = 1;
    end else if (!at_core_reset()) begin
      fail("a scheduler output changed between clk_core edges");
    end
  end

  // Judge an edge once every output of that edge has settled.
  always @(posedge clk_core) begin
    #0.01;
    if (half_pending) begin
      half_pending = 0;
      if (running && half_change_edge != mw_toggle_edge) begin
        fail($sformatf("clk_half output changed at clk_core edge %0d, which is no clk_half edge", half_change_edge));
      end
    end
    if (quarter_pending) begin
      quarter_pending = 0;
      if (running && quarter_change_edge != sch_toggle_edge) begin
        fail($sformatf("clk_qtr output changed at clk_core edge %0d, which is no clk_qtr edge", quarter_change_edge));
      end
    end
    if (running && mw_toggle_edge != rel_toggle_edge) begin
      fail("mw_phase and rel_phase toggled at different clk_core edges");
    end
    if (running && sch_toggle_edge == core_edge_index && mw_toggle_edge != core_edge_index) begin
      fail("sch_phase toggled at a clk_core edge without a clk_half edge");
    end
    if (!test_mode && scan_active) begin
      fail("scan_out is not low while test_mode is low");
    end
  end

  // ==========================================================================
  // Register port outputs
  // ==========================================================================

  always @(register_outputs) begin
    if (now_ps() != reg_edge_ps && now_ps() != reg_reset_ps) begin
      fail("reg_ack or reg_rdata changed between clk_reg edges");
    end
  end

endmodule
