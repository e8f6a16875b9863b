// ----------------------------------------------------------------------------
// tm_schedif.sv : scheduler lanes of one port
// ----------------------------------------------------------------------------

module tm_schedif
  import tm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_qtr,
  input  logic                   rst_n,
  input  logic                   qtr_phase,
  input  logic                   init_active,

  // Enqueue reports from tm_qmgr, completed by tm_refcnt
  input  logic                   report_valid,
  input  logic [QUEUE_BITS-1:0]  report_queue,
  input  logic [LENGTH_BITS-1:0] report_length,
  input  logic                   increment_done,

  // Dequeue requests to tm_qmgr
  output logic                   dequeue_valid,
  output logic [QUEUE_BITS-1:0]  dequeue_queue,

  // Scheduler port
  output logic                   sch_enq_valid,
  output logic [QUEUE_BITS-1:0]  sch_enq_queue,
  output logic [LENGTH_BITS-1:0] sch_enq_length,
  input  logic                   sch_deq_valid,
  input  logic [QUEUE_BITS-1:0]  sch_deq_queue,
  output logic                   sch_deq_ready,

  output logic                   event_enqueue
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [QUEUE_BITS-1:0]   fifo_queue  [DEPTH];
  logic [LENGTH_BITS-1:0]  fifo_length [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [POINTER_BITS:0]   done_count;

  logic                    launch_valid;
  logic [QUEUE_BITS-1:0]   launch_queue;
  logic [LENGTH_BITS-1:0]  launch_length;
  logic                    after_qtr_edge;
  logic                    init_held;
  logic                    launch_free;
  logic                    launch;

  logic                    enq_valid_qtr;
  logic                    deq_ready_qtr;
  logic                    deq_valid_qtr;
  logic [QUEUE_BITS-1:0]   deq_queue_qtr;
  logic                    qtr_rst_n;

  // ==========================================================================
  // Report queue, clk_core
  // ==========================================================================

  // Entries arrive when the descriptor is linked and become ready in order,
  // one per increment_done pulse. The pulse is counted, so it may come in the
  // same cycle as its entry or later.
  always_ff @(posedge clk_core) begin
    if (report_valid) begin
      fifo_queue[write_pointer]  <= report_queue;
      fifo_length[write_pointer] <= report_length;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      done_count    <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(report_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(launch);
      fill          <= fill + (POINTER_BITS+1)'(report_valid) - (POINTER_BITS+1)'(launch);
      done_count    <= done_count + (POINTER_BITS+1)'(increment_done) - (POINTER_BITS+1)'(launch);
    end
  end

  // ==========================================================================
  // Launch register, clk_core
  // ==========================================================================

  // The launch register and the copy of init_active feed clk_qtr registers,
  // so they change only at clk_core edges that are not clk_qtr edges. An
  // entry seen at a clk_qtr edge has been taken, so it is replaced in the
  // cycle after that edge.
  assign launch_free = !launch_valid || after_qtr_edge;
  assign launch      = !qtr_phase && launch_free && (fill != '0) && (done_count != '0 || increment_done);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      after_qtr_edge <= 1'b0;
      launch_valid   <= 1'b0;
      init_held      <= 1'b1;
      event_enqueue  <= 1'b0;
    end else begin
      after_qtr_edge <= qtr_phase;
      event_enqueue  <= after_qtr_edge && launch_valid;
      if (!qtr_phase && launch_free) begin
        launch_valid <= launch;
      end
      if (!qtr_phase) begin
        init_held <= init_active;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      launch_queue  <= fifo_queue[read_pointer];
      launch_length <= fifo_length[read_pointer];
    end
  end

  // ==========================================================================
  // Scheduler port registers, clk_qtr
  // ==========================================================================

  always_ff @(posedge clk_qtr) begin
    if (!rst_n) begin
      enq_valid_qtr <= 1'b0;
      deq_ready_qtr <= 1'b0;
      deq_valid_qtr <= 1'b0;
    end else begin
      enq_valid_qtr <= launch_valid;
      deq_ready_qtr <= !init_held;
      deq_valid_qtr <= sch_deq_valid && deq_ready_qtr;
    end
  end

  always_ff @(posedge clk_qtr) begin
    sch_enq_queue  <= launch_queue;
    sch_enq_length <= launch_length;
    deq_queue_qtr  <= sch_deq_queue;
  end

  // The port gate takes a clk_qtr copy of the core reset, so it falls with the
  // asynchronous assertion but times from a clk_qtr register. The copy is
  // released two clk_qtr edges after rst_n, while both registers are still low.
  tm_reset_sync u_qtr_reset (
    .clk       (clk_qtr),
    .rst_in_n  (rst_n),
    .rst_out_n (qtr_rst_n)
  );

  assign sch_enq_valid = enq_valid_qtr && qtr_rst_n;
  assign sch_deq_ready = deq_ready_qtr && qtr_rst_n;

  // ==========================================================================
  // Dequeue requests into clk_core
  // ==========================================================================

  // Sampled at the end of the clk_core cycle that ends on the next clk_qtr
  // edge, when the request has been stable for a whole clk_qtr period.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
    end else begin
      dequeue_valid <= qtr_phase && deq_valid_qtr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (qtr_phase) begin
      dequeue_queue <= deq_queue_qtr;
    end
  end

endmodule
