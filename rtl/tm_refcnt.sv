// ----------------------------------------------------------------------------
// tm_refcnt.sv : segment reference counts, four banks
// ----------------------------------------------------------------------------

module tm_refcnt
  import tm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_rst_n,
  input  logic                               init_active,
  input  logic [6:0]                         init_index,

  // Descriptor lanes
  input  logic [PORTS-1:0]                   dl_valid,
  input  logic [PORTS-1:0][63:0]             dl_descriptor,
  input  logic [PORTS-1:0]                   dl_release_valid,
  input  logic [PORTS-1:0][SEGMENT_BITS-1:0] dl_release_segment,
  output logic [PORTS-1:0]                   increment_done,

  // Read engine releases, per bank
  input  logic [3:0]                         release_valid,
  input  logic [3:0]                         release_more,
  input  logic [3:0][SEGMENT_BITS-1:0]       release_segment,
  output logic [3:0]                         release_pop,

  // Allocation and frees
  input  logic                               alloc_valid,
  input  logic [SEGMENT_BITS-1:0]            alloc_segment,
  output logic                               free_valid,
  output logic [SEGMENT_BITS-1:0]            free_segment,

  // Events
  output logic                               event_stale_release
);

  // --------------------------------------------------------------------------
  // Descriptor lane queues
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][3:0]              port_send_valid;
  logic [PORTS-1:0][SEGMENT_BITS-3:0] port_send_index;
  logic [PORTS-1:0]                   port_send_release;
  logic [PORTS-1:0][3:0]              port_credit_return;
  logic [PORTS-1:0]                   port_backlog;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    tm_refcnt_queue u_queue (
      .clk_core           (clk_core),
      .core_rst_n         (core_rst_n),
      .dl_valid           (dl_valid[port]),
      .dl_descriptor      (dl_descriptor[port]),
      .dl_release_valid   (dl_release_valid[port]),
      .dl_release_segment (dl_release_segment[port]),
      .increment_done     (increment_done[port]),
      .send_valid         (port_send_valid[port]),
      .send_index         (port_send_index[port]),
      .send_release       (port_send_release[port]),
      .credit_return      (port_credit_return[port]),
      .backlog            (port_backlog[port])
    );
  end

  // --------------------------------------------------------------------------
  // Bank input FIFOs
  // --------------------------------------------------------------------------

  // Every hop between a port and a bank starts at a register, so no path
  // crosses the die and comes back in one cycle.
  logic [4*PORTS-1:0]                      head_valid;
  logic [3:0][PORTS-1:0][SEGMENT_BITS-3:0] head_index;
  logic [4*PORTS-1:0]                      head_release;
  logic [3:0][PORTS-1:0]                   bank_grant;
  logic [3:0][PORTS-1:0]                   credit_return;

  for (genvar bank = 0; bank < 4; bank++) begin : g_input
    for (genvar port = 0; port < PORTS; port++) begin : g_fifo
      tm_refcnt_fifo #(
        .WIDTH (SEGMENT_BITS - 1)
      ) u_fifo (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .push       (port_send_valid[port][bank]),
        .push_data  ({port_send_release[port], port_send_index[port]}),
        .head_valid (head_valid[PORTS*bank + port]),
        .head_data  ({head_release[PORTS*bank + port], head_index[bank][port]}),
        .pop        (bank_grant[bank][port])
      );

      assign port_credit_return[port][bank] = credit_return[bank][port];
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        credit_return[bank] <= '0;
      end else begin
        credit_return[bank] <= bank_grant[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release token
  // --------------------------------------------------------------------------

  // One release per cycle over all banks keeps frees and stale events to one
  // per cycle. The token is chosen a cycle ahead to keep it off the grant
  // path, and the read engine gets it only for a bank without increments and
  // while no descriptor queue is backed up.
  logic [3:0] alloc_here;
  logic [3:0] increment_here;
  logic [3:0] owner_release_here;
  logic [3:0] owner_releases_here;
  logic [3:0] eligible;
  logic [3:0] owner_eligible;
  logic [3:0] token;
  logic [3:0] token_next;
  logic [1:0] token_bank;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      alloc_here[bank]          = alloc_valid & (alloc_segment[1:0] == bank[1:0]);
      increment_here[bank]      = 1'b0;
      owner_release_here[bank]  = 1'b0;
      owner_releases_here[bank] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (head_valid[PORTS*bank + port]) begin
          increment_here[bank]      = increment_here[bank] | ~head_release[PORTS*bank + port];
          owner_releases_here[bank] = owner_releases_here[bank] | (owner_release_here[bank] & head_release[PORTS*bank + port]);
          owner_release_here[bank]  = owner_release_here[bank] | head_release[PORTS*bank + port];
        end
      end

      // The holder releases now, so it stays eligible only for what is left.
      if (token[bank]) begin
        eligible[bank]       = ~increment_here[bank] & (port_backlog == '0)
                             & (owner_release_here[bank] ? release_valid[bank] : release_more[bank]);
        owner_eligible[bank] = owner_releases_here[bank];
      end else begin
        eligible[bank]       = ~increment_here[bank] & (port_backlog == '0) & release_valid[bank];
        owner_eligible[bank] = owner_release_here[bank];
      end
    end
  end

  // Owner releases take the token ahead of the read engine.
  always_comb begin
    logic [1:0] candidate;
    logic [3:0] wanted;

    candidate  = '0;
    token_next = '0;
    wanted     = (owner_eligible != '0) ? owner_eligible : eligible;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = token_bank + offset[1:0];
      if (wanted[candidate]) begin
        token_next            = '0;
        token_next[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      token      <= '0;
      token_bank <= '0;
    end else begin
      token <= token_next;
      for (int bank = 0; bank < 4; bank++) begin
        if (token_next[bank]) begin
          token_bank <= 2'(bank + 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration and pipelines
  // --------------------------------------------------------------------------

  logic [3:0]                   bank_free;
  logic [3:0]                   bank_stale;
  logic [3:0][SEGMENT_BITS-3:0] bank_event_index;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]              priority_port;
    logic [PORTS-1:0]        requests;
    logic [PORTS-1:0]        grants;
    logic                    release_turn;
    logic                    issue_valid;
    logic [SEGMENT_BITS-3:0] issue_index;
    logic                    issue_release;

    // Allocation first, then a release with the token, then increments
    assign release_turn = token[bank] & (owner_release_here[bank] | release_valid[bank]);

    always_comb begin
      for (int port = 0; port < PORTS; port++) begin
        requests[port] = head_valid[PORTS*bank + port]
                       & (release_turn ? head_release[PORTS*bank + port] : ~head_release[PORTS*bank + port]);
      end
    end

    always_comb begin
      logic [1:0] candidate;

      candidate         = '0;
      grants            = '0;
      release_pop[bank] = 1'b0;
      issue_valid       = 1'b0;
      issue_index       = release_segment[bank][SEGMENT_BITS-1:2];
      issue_release     = 1'b1;

      if (alloc_here[bank]) begin
        issue_valid   = 1'b1;
        issue_index   = alloc_segment[SEGMENT_BITS-1:2];
        issue_release = 1'b0;
      end else begin
        for (int offset = PORTS - 1; offset >= 0; offset--) begin
          candidate = priority_port + offset[1:0];
          if (requests[candidate]) begin
            grants            = '0;
            grants[candidate] = 1'b1;
            issue_index       = head_index[bank][candidate];
            issue_release     = head_release[PORTS*bank + candidate];
          end
        end
        if (requests != '0) begin
          issue_valid = 1'b1;
        end else if (release_turn) begin
          issue_valid       = 1'b1;
          release_pop[bank] = 1'b1;
        end
      end
    end

    assign bank_grant[bank] = grants;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        priority_port <= '0;
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          if (grants[port]) begin
            priority_port <= 2'(port + 1);
          end
        end
      end
    end

    tm_refcnt_bank u_bank (
      .clk_core      (clk_core),
      .core_rst_n    (core_rst_n),
      .init_active   (init_active),
      .init_index    (init_index),
      .issue_valid   (issue_valid),
      .issue_index   (issue_index),
      .issue_release (issue_release),
      .issue_set     (alloc_here[bank]),
      .free_valid    (bank_free[bank]),
      .stale_valid   (bank_stale[bank]),
      .event_index   (bank_event_index[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Frees and stale events, one bank at a time
  // --------------------------------------------------------------------------

  always_comb begin
    free_segment = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_free[bank]) begin
        free_segment = {bank_event_index[bank], bank[1:0]};
      end
    end
  end

  assign free_valid          = (bank_free != '0);
  assign event_stale_release = (bank_stale != '0);

endmodule
