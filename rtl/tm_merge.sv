// ----------------------------------------------------------------------------
// tm_merge.sv : chunk lane capture and memory write merge
// ----------------------------------------------------------------------------

module tm_merge
  import tm_pkg::*;
(
  input  logic                                clk_half,
  input  logic                                core_rst_n,
  input  logic                                test_mode,

  // Chunk lanes
  input  logic [PORTS-1:0]                    cl_valid,
  output logic [PORTS-1:0]                    cl_ready,
  input  logic [PORTS-1:0][1:0]               cl_beat,
  input  logic [PORTS-1:0][255:0]             cl_data,
  input  logic [PORTS-1:0][31:0]              cl_strobe,
  input  logic [PORTS-1:0][15:0]              cl_address,
  input  logic [PORTS-1:0][QUEUE_BITS-1:0]    cl_queue,
  input  logic [PORTS-1:0][POSITION_BITS-1:0] cl_position,

  // Memory write port
  output logic                                mw_valid,
  input  logic                                mw_ready,
  output logic [15:0]                         mw_addr,
  output logic [1023:0]                       mw_data,
  output logic [127:0]                        mw_strobe,

  // Accepted chunks
  output logic [PORTS-1:0]                    accepted_valid,
  output logic [PORTS-1:0][QUEUE_BITS-1:0]    accepted_queue,
  output logic [PORTS-1:0][POSITION_BITS-1:0] accepted_position
);

  localparam int PORT_BITS = $clog2(PORTS);

  typedef struct packed {
    logic [PORT_BITS-1:0]     port;
    logic [QUEUE_BITS-1:0]    queue_number;
    logic [POSITION_BITS-1:0] position;
    logic [15:0]              address;
    logic [127:0]             strobe;
    logic [1023:0]            data;
  } line_t;

  // Line assembly
  logic [255:0]           beat_data   [PORTS][3];
  logic [31:0]            beat_strobe [PORTS][3];
  logic [PORTS-1:0]       take;
  logic [PORTS-1:0]       complete;
  logic [PORTS-1:0]       pending;
  logic [PORTS-1:0]       pending_next;
  logic [PORTS-1:0]       waiting;
  logic [PORTS-1:0]       waiting_next;
  line_t                  waiting_line [PORTS];

  // Arbitration
  logic [PORTS-1:0]       grant;
  logic [PORTS-1:0]       grant_next;
  logic [PORT_BITS-1:0]   first_port;
  logic [PORT_BITS-1:0]   rank [PORTS];
  logic [PORT_BITS-1:0]   granted_port;
  logic                   arrive;
  line_t                  new_line;

  // Output stage
  logic                   output_valid;
  logic                   output_free;
  line_t                  output_line;
  logic                   spare_valid;
  logic                   spare_valid_next;
  line_t                  spare_line;
  logic                   output_clock;
  logic                   spare_clock;
  logic                   accept;
  logic                   half_rst_n;

  // ==========================================================================
  // Line assembly
  // ==========================================================================

  // Beats 0 to 2 are stored in the beat registers. At the edge that takes
  // beat 3, the whole line moves into the port's waiting line, so the beat
  // registers are free for the next chunk while the line waits for its grant.
  // The wide registers are clock gated, because a load enable costs a
  // multiplexer on every flip-flop.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic  waiting_clock;
    line_t line;

    assign take[port]         = cl_valid[port] && cl_ready[port];
    assign complete[port]     = take[port] && cl_beat[port] == 2'd3;
    assign pending_next[port] = take[port] ? (cl_beat[port] == 2'd2) : pending[port];
    assign waiting_next[port] = complete[port] || (waiting[port] && !grant[port]);

    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      logic         beat_clock;
      logic [255:0] data;
      logic [31:0]  strobe;

      tm_clock_gate u_gate (
        .clk         (clk_half),
        .enable      (take[port] && cl_beat[port] == 2'(beat)),
        .test_enable (test_mode),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        data   <= cl_data[port];
        strobe <= cl_strobe[port];
      end

      assign beat_data[port][beat]   = data;
      assign beat_strobe[port][beat] = strobe;
    end

    // Waiting line
    tm_clock_gate u_gate_waiting (
      .clk         (clk_half),
      .enable      (complete[port]),
      .test_enable (test_mode),
      .gated_clk   (waiting_clock)
    );

    always_ff @(posedge waiting_clock) begin
      line <= line_t'({
        PORT_BITS'(port),
        cl_queue[port],
        cl_position[port],
        cl_address[port],
        cl_strobe[port], beat_strobe[port][2], beat_strobe[port][1], beat_strobe[port][0],
        cl_data[port],   beat_data[port][2],   beat_data[port][1],   beat_data[port][0]
      });
    end

    assign waiting_line[port] = line;
  end

  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      pending <= '0;
      waiting <= '0;
    end else begin
      pending <= pending_next;
      waiting <= waiting_next;
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // mw_ready is known only at the edge that uses it, so a waiting line is
  // granted one edge ahead whenever the spare line is free after this edge.
  assign spare_valid_next = !output_free && (spare_valid || arrive);

  for (genvar port = 0; port < PORTS; port++) begin : g_rank
    assign rank[port] = PORT_BITS'(port) - first_port;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      grant_next[port] = waiting_next[port] && !spare_valid_next;
      for (int other = 0; other < PORTS; other++) begin
        if (waiting_next[other] && rank[other] < rank[port]) begin
          grant_next[port] = 1'b0;
        end
      end
    end
  end

  // A pending port may send its beat 3 when its waiting line is empty after
  // this edge or leaves at the next one.
  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      grant      <= '0;
      cl_ready   <= '0;
      first_port <= '0;
    end else begin
      grant    <= grant_next;
      cl_ready <= ~pending_next | ~waiting_next | grant_next;
      if (arrive) begin
        first_port <= granted_port + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Line multiplexer
  // ==========================================================================

  assign arrive = |grant;

  always_comb begin
    new_line     = '0;
    granted_port = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        granted_port = PORT_BITS'(port);
        new_line     = new_line | waiting_line[port];
      end
    end
  end

  // ==========================================================================
  // Output and spare line
  // ==========================================================================

  assign output_free = !output_valid || mw_ready;
  assign accept      = output_valid && mw_ready;

  always_ff @(posedge clk_half) begin
    if (!core_rst_n) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= spare_valid || arrive;
      end
      spare_valid <= spare_valid_next;
    end
  end

  tm_clock_gate u_gate_output (
    .clk         (clk_half),
    .enable      (output_free && (spare_valid || grant != '0)),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  tm_clock_gate u_gate_spare (
    .clk         (clk_half),
    .enable      (!output_free && !spare_valid && grant != '0),
    .test_enable (test_mode),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge output_clock) begin
    output_line <= spare_valid ? spare_line : new_line;
  end

  always_ff @(posedge spare_clock) begin
    spare_line <= new_line;
  end

  // A clk_half copy of the core reset gates the valid, so that it falls with
  // the asynchronous assertion and the gate times from a clk_half register.
  tm_reset_sync u_half_reset (
    .clk       (clk_half),
    .rst_in_n  (core_rst_n),
    .rst_out_n (half_rst_n)
  );

  assign mw_valid  = output_valid && half_rst_n;
  assign mw_addr   = output_line.address;
  assign mw_data   = output_line.data;
  assign mw_strobe = output_line.strobe;

  // ==========================================================================
  // Accepted chunks
  // ==========================================================================

  for (genvar port = 0; port < PORTS; port++) begin : g_accepted
    always_ff @(posedge clk_half) begin
      if (!core_rst_n) begin
        accepted_valid[port] <= 1'b0;
      end else begin
        accepted_valid[port] <= accept && output_line.port == PORT_BITS'(port);
      end
    end

    always_ff @(posedge clk_half) begin
      if (accept && output_line.port == PORT_BITS'(port)) begin
        accepted_queue[port]    <= output_line.queue_number;
        accepted_position[port] <= output_line.position;
      end
    end
  end

endmodule
