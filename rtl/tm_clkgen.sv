// ----------------------------------------------------------------------------
// tm_clkgen.sv : clock dividers and phase signals
// ----------------------------------------------------------------------------

module tm_clkgen
  import tm_pkg::*;
#(
  parameter int HALF_COPIES = 1,
  parameter int QTR_COPIES  = 1
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   test_mode,

  output logic                   clk_core_tree,
  output logic                   clk_half,
  output logic                   clk_qtr,

  output logic [PORTS-1:0]       partition_half_phase,
  output logic [HALF_COPIES-1:0] half_phase,
  output logic [QTR_COPIES-1:0]  qtr_phase,

  output logic                   mw_phase,
  output logic                   rel_phase,
  output logic                   sch_phase
);

  logic [1:0] counter;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The core branch goes through the same cell as the dividers, so all three
  // clocks leave the generator with one insertion delay.
  tm_clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (clk_core_tree)
  );

  tm_clock_gate u_gate_half (
    .clk         (clk_core),
    .enable      (!counter[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  tm_clock_gate u_gate_qtr (
    .clk         (clk_core),
    .enable      (counter == 2'd0),
    .test_enable (test_mode),
    .gated_clk   (clk_qtr)
  );

  // ==========================================================================
  // Divider counter
  // ==========================================================================

  // Held at zero in reset, so both gates pass every edge until the first
  // released edge, which is then a rising edge of all three clocks.
  always_ff @(posedge clk_core_tree) begin
    if (!core_rst_n) begin
      counter <= 2'd0;
    end else begin
      counter <= counter + 2'd1;
    end
  end

  // ==========================================================================
  // Phase copies
  // ==========================================================================

  // Each consumer gets its own flip-flop. The keep attribute stops synthesis
  // from merging the identical copies back into one.
  for (genvar copy = 0; copy < PORTS; copy++) begin : g_partition_half
    (* keep *)
    always_ff @(posedge clk_core_tree) begin
      if (!core_rst_n) begin
        partition_half_phase[copy] <= 1'b1;
      end else begin
        partition_half_phase[copy] <= counter[0];
      end
    end
  end

  for (genvar copy = 0; copy < HALF_COPIES; copy++) begin : g_half
    (* keep *)
    always_ff @(posedge clk_core_tree) begin
      if (!core_rst_n) begin
        half_phase[copy] <= 1'b1;
      end else begin
        half_phase[copy] <= counter[0];
      end
    end
  end

  for (genvar copy = 0; copy < QTR_COPIES; copy++) begin : g_qtr
    (* keep *)
    always_ff @(posedge clk_core_tree) begin
      if (!core_rst_n) begin
        qtr_phase[copy] <= 1'b1;
      end else begin
        qtr_phase[copy] <= (counter == 2'd3);
      end
    end
  end

  // ==========================================================================
  // Neighbour phase outputs
  // ==========================================================================

  (* keep *)
  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      mw_phase <= 1'b0;
    end else begin
      mw_phase <= !mw_phase;
    end
  end

  (* keep *)
  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      rel_phase <= 1'b0;
    end else begin
      rel_phase <= !rel_phase;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!core_rst_n) begin
      sch_phase <= 1'b0;
    end else begin
      sch_phase <= !sch_phase;
    end
  end

endmodule
