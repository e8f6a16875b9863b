// ----------------------------------------------------------------------------
// tm_rstgen.sv : reset synchronisers and initialisation sequence
// ----------------------------------------------------------------------------

module tm_rstgen
  import tm_pkg::*;
(
  input  logic       clk_core_tree,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,

  output logic       core_rst_n,
  output logic       reg_rst_n,

  output logic       init_active,
  output logic [6:0] init_index,
  output logic       init_done
);

  localparam int COUNT_BITS = $clog2(INIT_CYCLES);

  logic [COUNT_BITS-1:0] init_count;

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  tm_reset_sync u_core_reset (
    .clk       (clk_core_tree),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  tm_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // ==========================================================================
  // Initialisation sequence
  // ==========================================================================

  // init_active is already high during the reset, so the first row is written
  // in the first cycle after the release.
  always_ff @(posedge clk_core_tree) begin
    if (!core_rst_n) begin
      init_active <= 1'b1;
      init_count  <= '0;
    end else if (init_active) begin
      init_active <= (init_count != COUNT_BITS'(INIT_CYCLES - 1));
      init_count  <= init_count + 1'b1;
    end
  end

  assign init_index = init_count[6:0];
  assign init_done  = !init_active;

endmodule
