// ----------------------------------------------------------------------------
// four_state_bad.sv : a valid output that no reset reaches
// ----------------------------------------------------------------------------

module four_state_bad (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_ready,
  output logic [7:0] out_data
);

  logic held_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // The reset misses this register, so out_valid stays unknown
  always_ff @(posedge clk_core) begin
    held_valid <= held_valid | in_valid;
    out_data   <= in_data;
  end

  assign out_valid = held_valid;

endmodule
