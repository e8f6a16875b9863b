// ----------------------------------------------------------------------------
// tm_regs.sv : register port, handshake crossing and registers
// ----------------------------------------------------------------------------

module tm_regs
  import tm_pkg::*;
(
  input  logic                 clk_reg,
  input  logic                 reg_rst_n,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 init_done,

  // Register port
  input  logic                 reg_req,
  input  logic                 reg_write,
  // Byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  output logic                 reg_ack,

  // Fields and events
  output logic [11:0]          cfg_flush_delay,
  input  logic [12:0]          free_segments,
  input  logic                 event_stale_release,
  input  logic [PORTS-1:0]     event_empty_dequeue,
  input  logic [PORTS-1:0]     event_packet_error,
  input  logic [PORTS-1:0]     event_enqueue
);

  // Register side
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        write;
  logic [9:0]  word;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // Core side
  logic        request_synced;
  logic        core_acknowledge;
  logic        access;
  logic [31:0] read_value;
  logic [31:0] core_read_data;

  // Registers and counters
  logic [11:0] flush_delay;
  logic [31:0] scratch;
  logic [15:0] stale_releases;
  logic [15:0] empty_dequeues [PORTS];
  logic [15:0] packet_errors  [PORTS];
  logic [31:0] enqueues       [PORTS];

  logic             stale_release_pulse;
  logic [PORTS-1:0] empty_dequeue_pulse;
  logic [PORTS-1:0] packet_error_pulse;
  logic [PORTS-1:0] enqueue_pulse;

  // ==========================================================================
  // Register side of the handshake
  // ==========================================================================

  // A new request waits until the core has dropped the acknowledge of the
  // last one. After a register reset alone that acknowledge may still be high.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (reg_req && !request && !acknowledge && !acknowledge_synced) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end

      if (request && acknowledge_synced) begin
        acknowledge <= 1'b1;
      end else if (!reg_req) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held for the core while the request is up
  always_ff @(posedge clk_reg) begin
    if (reg_req && !request && !acknowledge && !acknowledge_synced) begin
      write      <= reg_write;
      word       <= reg_addr[11:2];
      write_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request && acknowledge_synced) begin
      read_data <= core_read_data;
    end
  end

  tm_sync u_acknowledge_sync (
    .clk (clk_reg),
    .d   (core_acknowledge),
    .q   (acknowledge_synced)
  );

  assign reg_ack   = acknowledge && reg_rst_n;
  assign reg_rdata = read_data;

  // ==========================================================================
  // Core side of the handshake
  // ==========================================================================

  tm_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_synced)
  );

  // A request that arrives during the core reset or the initialisation waits
  // here until init_done.
  assign access = request_synced && !core_acknowledge && init_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_synced && (core_acknowledge || init_done);
    end
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      core_read_data <= read_value;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    unique case (word)
      REG_ID[11:2]:             read_value = ID_VALUE;
      REG_STATUS[11:2]:         read_value = 32'(init_done);
      REG_FLUSH_DELAY[11:2]:    read_value = 32'(flush_delay);
      REG_FREE_SEGMENTS[11:2]:  read_value = 32'(free_segments);
      REG_STALE_RELEASES[11:2]: read_value = 32'(stale_releases);
      REG_SCRATCH[11:2]:        read_value = scratch;
      default:                  read_value = '0;
    endcase

    unique case (word[9:2])
      REG_EMPTY_DEQUEUES[11:4]: read_value = 32'(empty_dequeues[word[1:0]]);
      REG_PACKET_ERRORS[11:4]:  read_value = 32'(packet_errors[word[1:0]]);
      REG_ENQUEUES[11:4]:       read_value = enqueues[word[1:0]];
      default:                  ;
    endcase
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_delay <= 12'(FLUSH_DELAY_RESET);
      scratch     <= '0;
    end else if (access && write) begin
      if (word == REG_FLUSH_DELAY[11:2]) begin
        flush_delay <= write_data[11:0];
      end
      if (word == REG_SCRATCH[11:2]) begin
        scratch <= write_data;
      end
    end
  end

  assign cfg_flush_delay = flush_delay;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stale_release_pulse <= 1'b0;
      empty_dequeue_pulse <= '0;
      packet_error_pulse  <= '0;
      enqueue_pulse       <= '0;
    end else begin
      stale_release_pulse <= event_stale_release;
      empty_dequeue_pulse <= event_empty_dequeue;
      packet_error_pulse  <= event_packet_error;
      enqueue_pulse       <= event_enqueue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stale_releases <= '0;
    end else if (stale_release_pulse) begin
      stale_releases <= stale_releases + 16'd1;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        empty_dequeues[port] <= '0;
        packet_errors[port]  <= '0;
        enqueues[port]       <= '0;
      end else begin
        if (empty_dequeue_pulse[port]) begin
          empty_dequeues[port] <= empty_dequeues[port] + 16'd1;
        end
        if (packet_error_pulse[port]) begin
          packet_errors[port] <= packet_errors[port] + 16'd1;
        end
        if (enqueue_pulse[port]) begin
          enqueues[port] <= enqueues[port] + 32'd1;
        end
      end
    end
  end

endmodule
