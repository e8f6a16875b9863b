// ----------------------------------------------------------------------------
// tm_top_tb.sv : self-checking testbench of the tile
// ----------------------------------------------------------------------------

module tm_top_tb;

  import tm_pkg::*;

  // ==========================================================================
  // Bench sizes and modes
  // ==========================================================================

  localparam int PACKET_LIMIT   = 65536;
  localparam int SEQUENCE_SLOTS = 512;
  localparam int POSITION_KEYS  = PORTS * QUEUES_PER_PORT * SEQUENCE_SLOTS;
  localparam int MEMORY_BYTES   = SEGMENTS * SEGMENT_BYTES;
  localparam int FAILURE_LIMIT  = 20;
  localparam int INIT_MINIMUM   = 128;
  localparam int PHASES         = 5;

  // Held header on a port at full ingress: cycles after FLUSH_DELAY that
  // the header may take from its dequeue. This is the bound of the flush
  // write itself, so the check is stricter than the interface.
  localparam int BUSY_FLUSH_MARGIN = 16 * 1300;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;

  localparam int SCHEDULE_HOLD   = 0;
  localparam int SCHEDULE_PROMPT = 1;
  localparam int SCHEDULE_RANDOM = 2;
  localparam int SCHEDULE_DRAIN  = 3;

  localparam int RELEASE_HOLD   = 0;
  localparam int RELEASE_PROMPT = 1;
  localparam int RELEASE_PAIRS  = 2;

  localparam int SIZE_FIXED = 0;
  localparam int SIZE_RANGE = 1;
  localparam int SIZE_MIX   = 2;

  localparam int QUEUE_RANDOM = 0;
  localparam int QUEUE_FIXED  = 1;
  localparam int QUEUE_RANGE  = 2;
  localparam int QUEUE_CYCLE  = 3;

  localparam int CHECK_AUTO  = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_NONE  = 2;

  localparam int SERVICE_START    = 1;
  localparam int SERVICE_AUDIT    = 2;
  localparam int SERVICE_DRAIN    = 3;
  localparam int SERVICE_READ_ALL = 4;
  localparam int SERVICE_FREE     = 5;
  localparam int SERVICE_PRIME    = 6;

  localparam int REGISTER_IDLE    = 0;
  localparam int REGISTER_REQUEST = 1;
  localparam int REGISTER_RETURN  = 2;

  typedef struct {
    int port;
    int queue;
    int length_offered;
    int length;
    int payload;
    int beats;
    bit marked;
    bit error;
    bit runt;
    int sequence_number;
    int offset;
    bit crossing;
    bit complete;
    bit lost;
    bit reported;
    bit delivered;
    bit leave_checked;
    bit hold_release;
    int phase;
    int header_edge;
    int complete_edge;
    int dequeue_edge;
  } packet_t;

  typedef struct {
    int segment;
    int key;
    int packet;
    int due;
  } release_item_t;

  typedef struct {
    bit valid0;
    int segment0;
    int key0;
    bit stale0;
    bit valid1;
    int segment1;
    int key1;
    bit stale1;
  } release_transfer_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          check;
    logic [31:0] expected;
  } register_request_t;

  // ==========================================================================
  // Tile ports
  // ==========================================================================

  logic                    clk_core;
  logic                    clk_reg;
  logic                    rst_core_n;
  logic                    rst_reg_n;
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    ing_valid        [PORTS];
  logic                    ing_ready        [PORTS];
  logic [127:0]            ing_data         [PORTS];
  logic                    ing_sop          [PORTS];
  logic                    ing_eop          [PORTS];
  logic [3:0]              ing_empty        [PORTS];
  logic [QUEUE_BITS-1:0]   ing_queue        [PORTS];
  logic                    ing_error        [PORTS];

  logic                    hdr_valid        [PORTS];
  logic                    hdr_ready        [PORTS];
  logic [127:0]            hdr_data         [PORTS];
  logic                    hdr_sop          [PORTS];
  logic                    hdr_eop          [PORTS];
  logic [QUEUE_BITS-1:0]   hdr_queue        [PORTS];
  logic                    hdr_error        [PORTS];
  logic [LENGTH_BITS-1:0]  hdr_length       [PORTS];
  logic [SEGMENT_BITS-1:0] hdr_segment      [PORTS];
  logic [SEGMENT_BITS-1:0] hdr_next_segment [PORTS];
  logic [OFFSET_BITS-1:0]  hdr_offset       [PORTS];

  logic                    mw_valid;
  logic                    mw_ready;
  logic [15:0]             mw_addr;
  logic [1023:0]           mw_data;
  logic [127:0]            mw_strobe;
  logic                    mw_phase;

  logic                    rel_valid0;
  logic [SEGMENT_BITS-1:0] rel_segment0;
  logic                    rel_valid1;
  logic [SEGMENT_BITS-1:0] rel_segment1;
  logic                    rel_ready;
  logic                    rel_phase;

  logic                    sch_enq_valid    [PORTS];
  logic [QUEUE_BITS-1:0]   sch_enq_queue    [PORTS];
  logic [LENGTH_BITS-1:0]  sch_enq_length   [PORTS];
  logic                    sch_deq_valid    [PORTS];
  logic [QUEUE_BITS-1:0]   sch_deq_queue    [PORTS];
  logic                    sch_deq_ready    [PORTS];
  logic                    sch_phase;

  logic                    reg_req;
  logic                    reg_write;
  logic [11:0]             reg_addr;
  logic [31:0]             reg_wdata;
  logic [31:0]             reg_rdata;
  logic                    reg_ack;

  tm_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),

    .ing0_valid        (ing_valid[0]),
    .ing0_ready        (ing_ready[0]),
    .ing0_data         (ing_data[0]),
    .ing0_sop          (ing_sop[0]),
    .ing0_eop          (ing_eop[0]),
    .ing0_empty        (ing_empty[0]),
    .ing0_queue        (ing_queue[0]),
    .ing0_error        (ing_error[0]),
    .ing1_valid        (ing_valid[1]),
    .ing1_ready        (ing_ready[1]),
    .ing1_data         (ing_data[1]),
    .ing1_sop          (ing_sop[1]),
    .ing1_eop          (ing_eop[1]),
    .ing1_empty        (ing_empty[1]),
    .ing1_queue        (ing_queue[1]),
    .ing1_error        (ing_error[1]),
    .ing2_valid        (ing_valid[2]),
    .ing2_ready        (ing_ready[2]),
    .ing2_data         (ing_data[2]),
    .ing2_sop          (ing_sop[2]),
    .ing2_eop          (ing_eop[2]),
    .ing2_empty        (ing_empty[2]),
    .ing2_queue        (ing_queue[2]),
    .ing2_error        (ing_error[2]),
    .ing3_valid        (ing_valid[3]),
    .ing3_ready        (ing_ready[3]),
    .ing3_data         (ing_data[3]),
    .ing3_sop          (ing_sop[3]),
    .ing3_eop          (ing_eop[3]),
    .ing3_empty        (ing_empty[3]),
    .ing3_queue        (ing_queue[3]),
    .ing3_error        (ing_error[3]),

    .hdr0_valid        (hdr_valid[0]),
    .hdr0_ready        (hdr_ready[0]),
    .hdr0_data         (hdr_data[0]),
    .hdr0_sop          (hdr_sop[0]),
    .hdr0_eop          (hdr_eop[0]),
    .hdr0_queue        (hdr_queue[0]),
    .hdr0_error        (hdr_error[0]),
    .hdr0_length       (hdr_length[0]),
    .hdr0_segment      (hdr_segment[0]),
    .hdr0_next_segment (hdr_next_segment[0]),
    .hdr0_offset       (hdr_offset[0]),
    .hdr1_valid        (hdr_valid[1]),
    .hdr1_ready        (hdr_ready[1]),
    .hdr1_data         (hdr_data[1]),
    .hdr1_sop          (hdr_sop[1]),
    .hdr1_eop          (hdr_eop[1]),
    .hdr1_queue        (hdr_queue[1]),
    .hdr1_error        (hdr_error[1]),
    .hdr1_length       (hdr_length[1]),
    .hdr1_segment      (hdr_segment[1]),
    .hdr1_next_segment (hdr_next_segment[1]),
    .hdr1_offset       (hdr_offset[1]),
    .hdr2_valid        (hdr_valid[2]),
    .hdr2_ready        (hdr_ready[2]),
    .hdr2_data         (hdr_data[2]),
    .hdr2_sop          (hdr_sop[2]),
    .hdr2_eop          (hdr_eop[2]),
    .hdr2_queue        (hdr_queue[2]),
    .hdr2_error        (hdr_error[2]),
    .hdr2_length       (hdr_length[2]),
    .hdr2_segment      (hdr_segment[2]),
    .hdr2_next_segment (hdr_next_segment[2]),
    .hdr2_offset       (hdr_offset[2]),
    .hdr3_valid        (hdr_valid[3]),
    .hdr3_ready        (hdr_ready[3]),
    .hdr3_data         (hdr_data[3]),
    .hdr3_sop          (hdr_sop[3]),
    .hdr3_eop          (hdr_eop[3]),
    .hdr3_queue        (hdr_queue[3]),
    .hdr3_error        (hdr_error[3]),
    .hdr3_length       (hdr_length[3]),
    .hdr3_segment      (hdr_segment[3]),
    .hdr3_next_segment (hdr_next_segment[3]),
    .hdr3_offset       (hdr_offset[3]),

    .mw_valid          (mw_valid),
    .mw_ready          (mw_ready),
    .mw_addr           (mw_addr),
    .mw_data           (mw_data),
    .mw_strobe         (mw_strobe),
    .mw_phase          (mw_phase),

    .rel_valid0        (rel_valid0),
    .rel_segment0      (rel_segment0),
    .rel_valid1        (rel_valid1),
    .rel_segment1      (rel_segment1),
    .rel_ready         (rel_ready),
    .rel_phase         (rel_phase),

    .sch_enq0_valid    (sch_enq_valid[0]),
    .sch_enq0_queue    (sch_enq_queue[0]),
    .sch_enq0_length   (sch_enq_length[0]),
    .sch_deq0_valid    (sch_deq_valid[0]),
    .sch_deq0_queue    (sch_deq_queue[0]),
    .sch_deq0_ready    (sch_deq_ready[0]),
    .sch_enq1_valid    (sch_enq_valid[1]),
    .sch_enq1_queue    (sch_enq_queue[1]),
    .sch_enq1_length   (sch_enq_length[1]),
    .sch_deq1_valid    (sch_deq_valid[1]),
    .sch_deq1_queue    (sch_deq_queue[1]),
    .sch_deq1_ready    (sch_deq_ready[1]),
    .sch_enq2_valid    (sch_enq_valid[2]),
    .sch_enq2_queue    (sch_enq_queue[2]),
    .sch_enq2_length   (sch_enq_length[2]),
    .sch_deq2_valid    (sch_deq_valid[2]),
    .sch_deq2_queue    (sch_deq_queue[2]),
    .sch_deq2_ready    (sch_deq_ready[2]),
    .sch_enq3_valid    (sch_enq_valid[3]),
    .sch_enq3_queue    (sch_enq_queue[3]),
    .sch_enq3_length   (sch_enq_length[3]),
    .sch_deq3_valid    (sch_deq_valid[3]),
    .sch_deq3_queue    (sch_deq_queue[3]),
    .sch_deq3_ready    (sch_deq_ready[3]),
    .sch_phase         (sch_phase),

    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack)
  );

  // ==========================================================================
  // Launch-edge checks
  // ==========================================================================

  real    period_ns;
  real    edge_margin_ns;
  real    reg_period_ns;
  real    reg_margin_ns;
  bit     clocks_enabled = 0;
  bit     checks_enabled = 0;
  int     cycle;
  longint core_edge_ps;
  int     core_edge_index;
  longint core_reset_ps;
  longint reg_edge_ps;
  longint reg_reset_ps;
  int     timing_failures;

  logic [182:0]  header_group [PORTS];
  logic [17:0]   scheduler_group [PORTS];
  logic [735:0]  core_group;
  logic [1169:0] half_group;
  logic [71:0]   quarter_group;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      header_group[p] = {hdr_valid[p], hdr_data[p], hdr_sop[p], hdr_eop[p], hdr_queue[p], hdr_error[p],
                         hdr_length[p], hdr_segment[p], hdr_next_segment[p], hdr_offset[p]};
      scheduler_group[p] = {sch_enq_valid[p], sch_enq_queue[p], sch_enq_length[p], sch_deq_ready[p]};
    end
    core_group    = {ing_ready[0], ing_ready[1], ing_ready[2], ing_ready[3],
                     header_group[0], header_group[1], header_group[2], header_group[3]};
    half_group    = {mw_valid, mw_addr, mw_data, mw_strobe, rel_ready};
    quarter_group = {scheduler_group[0], scheduler_group[1], scheduler_group[2], scheduler_group[3]};
  end

  tm_top_tb_timing u_timing (
    .clk_core         (clk_core),
    .checks_enabled   (checks_enabled),
    .rst_core_n       (rst_core_n),
    .core_edge_ps     (core_edge_ps),
    .core_edge_index  (core_edge_index),
    .core_reset_ps    (core_reset_ps),
    .reg_edge_ps      (reg_edge_ps),
    .reg_reset_ps     (reg_reset_ps),
    .mw_phase         (mw_phase),
    .rel_phase        (rel_phase),
    .sch_phase        (sch_phase),
    .core_outputs     (core_group),
    .half_outputs     (half_group),
    .quarter_outputs  (quarter_group),
    .register_outputs ({reg_ack, reg_rdata}),
    .test_mode        (test_mode),
    .scan_active      (|scan_out),
    .failures         (timing_failures)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  int unsigned random_state;
  int          failures;
  int          cycle_limit;
  int          life;
  int          current_phase;
  bit          finishing;
  bit          program_started = 0;

  // Packets
  packet_t packets [PACKET_LIMIT];
  int      next_packet;
  int      first_packet_of_life;

  // Tile status seen at the ports
  bit tile_in_reset;
  int release_edge;
  bit divided_known;
  int first_divided_edge;
  bit half_edge;
  bit quarter_edge;
  bit phase_timeout_reported;
  bit init_complete;
  bit ready_seen [9];
  int first_ready_edge;
  int phase_release_edges;
  int init_cycles;

  // Ingress sources
  bit ing_taken         [PORTS];
  int offer_packet      [PORTS];
  int offer_beat        [PORTS];
  bit offer_orphan      [PORTS];
  int gap_left          [PORTS];
  int last_runt_start   [PORTS];
  int script            [PORTS][$];
  bit generate_on       [PORTS];
  int generate_budget   [PORTS];
  int size_mode         [PORTS];
  int size_low          [PORTS];
  int size_high         [PORTS];
  int queue_mode        [PORTS];
  int queue_low         [PORTS];
  int queue_high        [PORTS];
  int queue_next        [PORTS];
  int gap_percent       [PORTS];
  int gap_max           [PORTS];
  int stall_percent     [PORTS];
  int runt_percent      [PORTS];
  int long_percent      [PORTS];
  int marked_percent    [PORTS];
  int orphan_percent    [PORTS];
  bit hold_release_port [PORTS];
  int hold_release_queue [PORTS];

  // Queue models
  int waiting_report [PORTS][QUEUES_PER_PORT][$];
  int ready_dequeue  [PORTS][QUEUES_PER_PORT][$];
  int awaiting_header[PORTS][QUEUES_PER_PORT][$];
  int queue_sequence [PORTS][QUEUES_PER_PORT];
  int queue_offset   [PORTS][QUEUES_PER_PORT];
  int queue_packets  [PORTS][QUEUES_PER_PORT];

  // Queue positions by sequence number
  int position_packets  [POSITION_KEYS];
  int position_released [POSITION_KEYS];
  bit position_left     [POSITION_KEYS];
  int position_segment  [POSITION_KEYS];
  int position_sequence [POSITION_KEYS];

  // Shadow external memory
  logic [7:0]   shadow_data  [MEMORY_BYTES];
  logic [15:0]  shadow_stamp [MEMORY_BYTES];
  int           segment_generation [SEGMENTS];
  int           segment_written    [SEGMENTS];
  int           segment_claimed    [SEGMENTS];
  int           segment_top        [SEGMENTS];
  int           segment_key        [SEGMENTS];
  int           segment_rank       [SEGMENTS];
  int           rank_counter;
  int           last_write_edge;
  int           last_write_segment;
  int           last_write_chunk;
  logic [127:0] last_write_strobe;

  // Scheduler
  int scheduler_mode;
  int scheduler_percent;
  bit deq_taken        [PORTS];
  bit deq_offer_empty  [PORTS];
  int empty_request    [PORTS];
  int dequeue_todo     [PORTS][$];
  int dequeue_explicit [PORTS][$];
  int drain_pointer    [PORTS];

  // Header outputs
  int            header_packet   [PORTS];
  int            header_beat     [PORTS];
  logic [51:0]   header_sideband [PORTS];
  bit            header_stray    [PORTS];
  int            hdr_ready_mode;
  int            hdr_ready_percent;
  int            hdr_stretch_on;
  int            hdr_stretch_off;
  int            hdr_stretch_count [PORTS];
  bit            hdr_stretch_state [PORTS];

  // Memory write port
  int mw_ready_mode;
  int mw_ready_percent;
  int mw_stretch_on;
  int mw_stretch_off;
  int mw_stretch_count;
  bit mw_stretch_state;

  // Read engine
  int                release_mode;
  int                release_latency;
  int                release_spread;
  release_item_t     release_items    [$];
  release_item_t     release_held     [$];
  release_transfer_t release_injected [$];
  release_transfer_t release_offer;
  bit                release_offered;
  release_transfer_t post_reset_release;
  bit                post_reset_release_valid;
  bit                reset_offers_pending;
  bit                reset_offers_enabled;
  bit                reset_abandons_offers;
  int                stale_after_reset;

  // Expected register contents
  int          reports_seen     [PORTS];
  int          errors_reported  [PORTS];
  int          errors_completed [PORTS];
  int          empty_taken      [PORTS];
  int          stale_taken;
  logic [31:0] scratch_value;
  logic [31:0] scratch_alternative;
  bit          scratch_alternative_valid;
  int          flush_delay_value;
  int          free_at_init;
  int          free_reference;

  // Register master
  register_request_t register_queue [$];
  register_request_t register_current;
  int                register_state;
  longint            register_low;
  int                register_wait;
  logic [31:0]       register_result;
  logic [31:0]       register_rdata_held;
  int                register_posted;
  int                register_done;
  real               register_ack_time;

  // Services for the tests
  int  service_queue [$];
  int  service_posted = 0;
  int  service_done   = 0;
  real service_fraction;
  int  service_timeout;
  int  service_value;

  // Figures and statistics
  bit     window_open;
  int     window_offered  [PORTS];
  int     window_accepted [PORTS];
  int     window_packets  [PORTS];
  bit     window_strict;
  int     window_start;
  int     window_first_held [PORTS];
  string  window_case;
  longint header_latency_sum   [PHASES];
  int     header_latency_count [PHASES];
  int     header_latency_max   [PHASES];
  int     header_latency_worst [PHASES];
  int     enq_latency_max      [PHASES];
  int     writes_total;
  int     writes_partial;
  int     writes_short;
  int     headers_beats_taken  [PORTS];
  bit     header_rate_on;
  int     header_first_edge    [PORTS];
  int     header_last_edge     [PORTS];
  int     header_rate_beats    [PORTS];

  // ==========================================================================
  // Random numbers, packet contents and failures
  // ==========================================================================

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [7:0] content_byte(int packet, int index);
    int unsigned mix;
    mix = (packet * 32'h9E3779B1) ^ (index * 32'h85EBCA6B) ^ 32'h5BD1E995;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7FEB352D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846CA68B;
    mix = mix ^ (mix >> 16);
    return mix[7:0];
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint edge_ps(int index);
    return longint'(index * period_ns * 1000.0 + 0.5);
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, cycle, text);
    failures++;
    if (failures >= FAILURE_LIMIT && !finishing) begin
      finish_run();
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void finish_run();
    finishing = 1;
    if (failures == 0 && timing_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, %0d timing failures in test %s", failures, timing_failures, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Packets and queue positions
  // ==========================================================================

  function automatic int position_key(int port, int queue, int sequence_number);
    return (port * QUEUES_PER_PORT + queue) * SEQUENCE_SLOTS + (sequence_number % SEQUENCE_SLOTS);
  endfunction

  function automatic void enter_position(int port, int queue, int sequence_number);
    int key;
    key = position_key(port, queue, sequence_number);
    position_packets[key]  = 0;
    position_released[key] = 0;
    position_left[key]     = 0;
    position_segment[key]  = -1;
    position_sequence[key] = sequence_number;
  endfunction

  function automatic int create_packet(int port, int queue, int length, bit marked);
    int id;
    id = next_packet;
    if (id >= PACKET_LIMIT) begin
      fail("bench packet table is full");
      return 1;
    end
    next_packet++;
    packets[id].port           = port;
    packets[id].queue          = queue;
    packets[id].length_offered = length;
    packets[id].runt           = length < 64;
    packets[id].length         = (length < 64) ? 64 : ((length > SEGMENT_BYTES) ? SEGMENT_BYTES : length);
    packets[id].payload        = packets[id].length - 64;
    packets[id].beats          = (length + 15) / 16;
    packets[id].marked         = marked;
    packets[id].error          = marked || length < 64 || length > SEGMENT_BYTES;
    packets[id].sequence_number = 0;
    packets[id].offset         = 0;
    packets[id].crossing       = 0;
    packets[id].complete       = 0;
    packets[id].lost           = 0;
    packets[id].reported       = 0;
    packets[id].delivered      = 0;
    packets[id].leave_checked  = 0;
    packets[id].hold_release   = hold_release_port[port] && hold_release_queue[port] == queue;
    packets[id].phase          = current_phase;
    packets[id].complete_edge  = 0;
    packets[id].dequeue_edge   = 0;
    packets[id].header_edge    = 0;
    return id;
  endfunction

  // Payload placement per queue
  function automatic void place_packet(int id);
    int port;
    int queue;
    int sequence_number;
    int offset;
    int key;
    port  = packets[id].port;
    queue = packets[id].queue;
    if (packets[id].payload == 0) begin
      return;
    end
    sequence_number = queue_sequence[port][queue];
    offset          = queue_offset[port][queue];
    key             = position_key(port, queue, sequence_number);
    packets[id].sequence_number = sequence_number;
    packets[id].offset          = offset;
    position_packets[key]++;
    if (offset + packets[id].payload <= SEGMENT_BYTES) begin
      packets[id].crossing = 0;
      queue_offset[port][queue]  = offset + packets[id].payload;
      queue_packets[port][queue] = queue_packets[port][queue] + 1;
      if (queue_offset[port][queue] == SEGMENT_BYTES || queue_packets[port][queue] == MAX_PACKETS_IN_SEGMENT) begin
        position_left[key] = 1;
        queue_sequence[port][queue] = sequence_number + 1;
        queue_offset[port][queue]   = 0;
        queue_packets[port][queue]  = 0;
        enter_position(port, queue, sequence_number + 1);
      end
    end else begin
      packets[id].crossing = 1;
      position_left[key] = 1;
      queue_sequence[port][queue] = sequence_number + 1;
      queue_offset[port][queue]   = offset + packets[id].payload - SEGMENT_BYTES;
      queue_packets[port][queue]  = 1;
      enter_position(port, queue, sequence_number + 1);
      position_packets[position_key(port, queue, sequence_number + 1)]++;
    end
  endfunction

  function automatic void complete_packet(int id);
    int port;
    int queue;
    port  = packets[id].port;
    queue = packets[id].queue;
    packets[id].complete      = 1;
    packets[id].complete_edge = cycle;
    place_packet(id);
    waiting_report[port][queue].push_back(id);
    if (packets[id].error) begin
      errors_completed[port]++;
    end
  endfunction

  function automatic int choose_size(int port);
    int bucket;
    case (size_mode[port])
      SIZE_FIXED: return size_low[port];
      SIZE_RANGE: return random_range(size_low[port], size_high[port]);
      default: begin
        bucket = random_below(4);
        case (bucket)
          0:       return random_range(64, 127);
          1:       return random_range(128, 511);
          2:       return random_range(512, 1535);
          default: return random_range(1536, 2048);
        endcase
      end
    endcase
  endfunction

  function automatic int choose_queue(int port);
    case (queue_mode[port])
      QUEUE_FIXED: return queue_low[port];
      QUEUE_RANGE: return random_range(queue_low[port], queue_high[port]) % QUEUES_PER_PORT;
      QUEUE_CYCLE: begin
        queue_next[port] = (queue_next[port] + 1) % QUEUES_PER_PORT;
        return queue_next[port];
      end
      default:     return random_below(QUEUES_PER_PORT);
    endcase
  endfunction

  function automatic int generate_packet(int port);
    int length;
    bit marked;
    length = choose_size(port);
    if (chance(runt_percent[port])) begin
      length = random_range(1, 63);
    end else if (chance(long_percent[port])) begin
      length = (random_below(4) == 0) ? random_range(2049, 3200) : random_range(2049, 2100);
    end
    marked = chance(marked_percent[port]);
    return create_packet(port, choose_queue(port), length, marked);
  endfunction

  function automatic logic [127:0] expected_header_beat(int id, int beat);
    logic [127:0] value;
    int index;
    for (int i = 0; i < 16; i++) begin
      index = 16 * beat + i;
      value[8*i +: 8] = (index < packets[id].length_offered) ? content_byte(id, index) : 8'h00;
    end
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change just after an edge and outputs are judged just before the
  // next, so no result depends on the order of events within one edge.
  initial begin : core_clock
    clk_core = 0;
    wait (clocks_enabled);
    #(period_ns - edge_margin_ns);
    forever begin
      core_sample();
      #(edge_margin_ns);
      core_edge_index = cycle;
      core_edge_ps    = now_ps();
      clk_core        = 1;
      #(edge_margin_ns);
      core_drive();
      #(period_ns / 2.0 - edge_margin_ns);
      clk_core = 0;
      #(period_ns / 2.0 - edge_margin_ns);
    end
  end

  // clk_reg runs 0.3% off ten core periods with a fractional start, so the
  // handshake meets every phase relation during a run.
  initial begin : reg_clock
    clk_reg = 0;
    wait (clocks_enabled);
    #(3.37 + reg_period_ns - reg_margin_ns);
    forever begin
      reg_sample();
      #(reg_margin_ns);
      reg_edge_ps = now_ps();
      clk_reg     = 1;
      #(reg_margin_ns);
      reg_drive();
      #(reg_period_ns / 2.0 - reg_margin_ns);
      clk_reg = 0;
      #(reg_period_ns / 2.0 - reg_margin_ns);
    end
  end

  // ==========================================================================
  // Core edge: judge outputs and transfers
  // ==========================================================================

  task automatic core_sample();
    cycle++;
    half_edge    = 0;
    quarter_edge = 0;
    for (int p = 0; p < PORTS; p++) begin
      ing_taken[p] = 0;
      deq_taken[p] = 0;
    end

    if (!rst_core_n) begin
      if (!tile_in_reset) begin
        tile_in_reset = 1;
        reset_bench();
      end
      if (checks_enabled) begin
        check_outputs_in_reset();
      end
      return;
    end

    if (tile_in_reset) begin
      if (checks_enabled && (mw_phase || rel_phase || sch_phase)) begin
        fail("a phase output is still high when rst_core_n is released");
      end
      tile_in_reset          = 0;
      release_edge           = cycle;
      divided_known          = 0;
      init_complete          = 0;
      phase_timeout_reported = 0;
      for (int i = 0; i < 9; i++) begin
        ready_seen[i] = 0;
      end
    end
    if (!checks_enabled) begin
      return;
    end

    track_phases();
    track_init();
    ingress_edge();
    header_edge();
    if (quarter_edge) begin
      scheduler_edge();
    end
    if (half_edge) begin
      memory_edge();
      release_edge_taken();
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  endtask

  task automatic core_drive();
    if (reset_offers_pending) begin
      apply_reset_offers();
    end
    ingress_drive();
    header_ready_drive();
    if (half_edge) begin
      memory_ready_drive();
      release_drive();
    end
    if (quarter_edge) begin
      scheduler_drive();
    end
  endtask

  // ==========================================================================
  // Resets and divided clocks seen at the ports
  // ==========================================================================

  function automatic void check_outputs_in_reset();
    for (int p = 0; p < PORTS; p++) begin
      if (ing_ready[p]) fail($sformatf("ing%0d_ready is high while rst_core_n is asserted", p));
      if (sch_deq_ready[p]) fail($sformatf("sch_deq%0d_ready is high while rst_core_n is asserted", p));
      if (hdr_valid[p]) fail($sformatf("hdr%0d_valid is high while rst_core_n is asserted", p));
      if (sch_enq_valid[p]) fail($sformatf("sch_enq%0d_valid is high while rst_core_n is asserted", p));
    end
    if (rel_ready) fail("rel_ready is high while rst_core_n is asserted");
    if (mw_valid) fail("mw_valid is high while rst_core_n is asserted");
  endfunction

  function automatic void track_phases();
    int elapsed;
    bit expect_half;
    bit expect_quarter;
    if (!divided_known) begin
      if (mw_phase || rel_phase || sch_phase) begin
        if (!(mw_phase && rel_phase && sch_phase)) begin
          fail("the first toggles of mw_phase, rel_phase and sch_phase after reset fall on different clk_core edges");
        end
        divided_known       = 1;
        first_divided_edge  = cycle - 1;
        phase_release_edges = first_divided_edge - release_edge + 1;
        if (phase_release_edges < 2 || phase_release_edges > 3) begin
          fail($sformatf("the first divided clock edge is clk_core edge %0d after the reset release", phase_release_edges));
        end
      end else if (cycle - release_edge > 8 && !phase_timeout_reported) begin
        phase_timeout_reported = 1;
        fail("no phase output toggles after the core reset release");
      end
      return;
    end
    elapsed        = cycle - 1 - first_divided_edge;
    expect_half    = ((elapsed / 2) + 1) % 2;
    expect_quarter = ((elapsed / 4) + 1) % 2;
    if (mw_phase != expect_half || rel_phase != expect_half) begin
      fail("mw_phase or rel_phase misses the clk_half rhythm of one toggle every 2 clk_core edges");
    end
    if (sch_phase != expect_quarter) begin
      fail("sch_phase misses the clk_qtr rhythm of one toggle every 4 clk_core edges");
    end
    half_edge    = ((cycle - first_divided_edge) % 2) == 0;
    quarter_edge = ((cycle - first_divided_edge) % 4) == 0;
  endfunction

  // Readies during initialisation
  function automatic void track_init();
    bit ready_now [9];
    bit all_seen;
    if (init_complete) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_now[p]         = ing_ready[p];
      ready_now[PORTS + p] = sch_deq_ready[p];
    end
    ready_now[8] = rel_ready;
    all_seen = 1;
    for (int i = 0; i < 9; i++) begin
      if (ready_now[i] && !ready_seen[i]) begin
        ready_seen[i] = 1;
        if (cycle - 1 - release_edge < INIT_MINIMUM) begin
          fail($sformatf("a ready output rose %0d cycles after the core reset release, during initialisation",
                         cycle - 1 - release_edge));
        end
        if (i == 0) begin
          init_cycles = cycle - 1 - release_edge;
        end
        if (first_ready_edge <= release_edge) begin
          first_ready_edge = cycle;
        end
      end
      all_seen = all_seen && ready_seen[i];
    end
    if (all_seen) begin
      init_complete = 1;
    end
  endfunction

  // Core reset of the bench model
  function automatic void reset_bench();
    int id;
    life++;
    choose_stale_releases();

    for (int p = 0; p < PORTS; p++) begin
      if (offer_packet[p] != 0 && offer_beat[p] > 0) begin
        packets[offer_packet[p]].lost = 1;
      end
      // A source that starts over at the reset leaves its packet unfinished
      // and offers the next one from its first beat.
      if (reset_abandons_offers && offer_packet[p] != 0 && offer_beat[p] > 0) begin
        offer_packet[p] = 0;
        offer_beat[p]   = 0;
        ing_valid[p]    = 0;
      end
      if (header_packet[p] != 0) begin
        packets[header_packet[p]].lost = 1;
      end
      header_packet[p] = 0;
      header_stray[p]  = 0;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        foreach (waiting_report[p][q][i]) packets[waiting_report[p][q][i]].lost = 1;
        foreach (ready_dequeue[p][q][i]) packets[ready_dequeue[p][q][i]].lost = 1;
        foreach (awaiting_header[p][q][i]) packets[awaiting_header[p][q][i]].lost = 1;
        waiting_report[p][q].delete();
        ready_dequeue[p][q].delete();
        awaiting_header[p][q].delete();
        queue_sequence[p][q] = 0;
        queue_offset[p][q]   = 0;
        queue_packets[p][q]  = 0;
        enter_position(p, q, 0);
      end
      dequeue_todo[p].delete();
      dequeue_explicit[p].delete();
      empty_request[p]    = -1;
      reports_seen[p]     = 0;
      errors_reported[p]  = 0;
      errors_completed[p] = 0;
      empty_taken[p]      = 0;
      last_runt_start[p]  = -1;

      // Beat for the first cycle
      if (reset_offers_enabled && offer_packet[p] == 0 && !offer_orphan[p]) begin
        id = create_packet(p, (life * 7 + p + 8) % QUEUES_PER_PORT, 80, 0);
        offer_packet[p] = id;
        offer_beat[p]   = 0;
      end
    end

    release_items.delete();
    release_held.delete();
    release_injected.delete();
    release_offered           = 0;
    stale_taken               = 0;
    scratch_value             = 0;
    scratch_alternative_valid = 0;
    flush_delay_value         = FLUSH_DELAY_RESET;

    for (int s = 0; s < SEGMENTS; s++) begin
      segment_generation[s] = (segment_generation[s] == 32767) ? 1 : segment_generation[s] + 1;
      segment_written[s]    = 0;
      segment_claimed[s]    = 0;
      segment_top[s]        = -1;
      segment_key[s]        = -1;
      segment_rank[s]       = -1;
    end
    rank_counter         = 0;
    first_packet_of_life = next_packet;
    window_open          = 0;
    divided_known        = 0;
    reset_offers_pending = reset_offers_enabled;
  endfunction

  // A stale release must find a zero count. The initialisation hands some
  // segments out again with count one, so only segments first written well
  // after that many others are used.
  function automatic void choose_stale_releases();
    int floor;
    int best [2];
    int candidate;
    post_reset_release_valid = 0;
    stale_after_reset        = 0;
    if (free_at_init < 0) begin
      return;
    end
    floor   = (SEGMENTS - free_at_init) + 64;
    best[0] = -1;
    best[1] = -1;
    for (int i = 0; i < release_items.size() + release_held.size(); i++) begin
      candidate = (i < release_items.size()) ? release_items[i].segment : release_held[i - release_items.size()].segment;
      if (segment_rank[candidate] < floor || candidate == best[0] || candidate == best[1]) begin
        continue;
      end
      if (best[0] < 0 || segment_rank[candidate] > segment_rank[best[0]]) begin
        best[1] = best[0];
        best[0] = candidate;
      end else if (best[1] < 0 || segment_rank[candidate] > segment_rank[best[1]]) begin
        best[1] = candidate;
      end
    end
    if (best[0] < 0) begin
      $display("NOTE no segment qualifies for a stale release after the core reset at %0.3f ns (%0d segments written since the last reset, %0d needed)",
               $realtime, rank_counter, floor + 1);
      return;
    end
    post_reset_release.valid0   = 1;
    post_reset_release.segment0 = best[0];
    post_reset_release.key0     = -1;
    post_reset_release.stale0   = 1;
    post_reset_release.valid1   = best[1] >= 0;
    post_reset_release.segment1 = (best[1] >= 0) ? best[1] : 0;
    post_reset_release.key1     = -1;
    post_reset_release.stale1   = 1;
    post_reset_release_valid    = 1;
    stale_after_reset           = (best[1] >= 0) ? 2 : 1;
  endfunction

  // Offers held through the reset
  function automatic void apply_reset_offers();
    reset_offers_pending = 0;
    for (int p = 0; p < PORTS; p++) begin
      sch_deq_valid[p]   = 1;
      sch_deq_queue[p]   = 4'((life * 7 + p) % QUEUES_PER_PORT);
      deq_offer_empty[p] = 1;
    end
    if (post_reset_release_valid) begin
      release_offer   = post_reset_release;
      release_offered = 1;
      rel_valid0      = post_reset_release.valid0;
      rel_segment0    = 12'(post_reset_release.segment0);
      rel_valid1      = post_reset_release.valid1;
      rel_segment1    = 12'(post_reset_release.segment1);
    end else begin
      rel_valid0 = 0;
      rel_valid1 = 0;
    end
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================

  function automatic void ingress_edge();
    for (int p = 0; p < PORTS; p++) begin
      if (ing_valid[p]) begin
        if (window_open) begin
          window_offered[p]++;
        end
        if (ing_ready[p]) begin
          ing_taken[p] = 1;
          if (window_open) begin
            window_accepted[p]++;
          end
          accept_beat(p);
        end else if (window_open && window_strict) begin
          held_beat(p);
        end
      end
    end
  endfunction

  function automatic void held_beat(int port);
    if (window_first_held[port] < 0) begin
      window_first_held[port] = cycle;
    end
    fail($sformatf("ing%0d_ready low with a beat offered, cycle %0d of the window, %s",
                   port, cycle - window_start, window_case));
  endfunction

  function automatic void accept_beat(int port);
    int id;
    if (offer_orphan[port]) begin
      offer_orphan[port] = 0;
      return;
    end
    id = offer_packet[port];
    if (offer_beat[port] == 0) begin
      if (last_runt_start[port] >= 0 && cycle - last_runt_start[port] < 4) begin
        fail($sformatf("ingress %0d accepted a packet %0d cycles after a runt; runts take 4 cycles",
                       port, cycle - last_runt_start[port]));
      end
      last_runt_start[port] = packets[id].runt ? cycle : -1;
      if (window_open) begin
        window_packets[port]++;
      end
    end
    offer_beat[port]++;
    if (!packets[id].lost && !packets[id].complete &&
        (offer_beat[port] == packets[id].beats || offer_beat[port] == SEGMENT_BYTES / 16)) begin
      complete_packet(id);
    end
    if (offer_beat[port] == packets[id].beats) begin
      offer_packet[port] = 0;
      gap_left[port]     = chance(gap_percent[port]) ? random_range(1, gap_max[port]) : 0;
    end
  endfunction

  function automatic void drive_idle_beat(int port);
    ing_valid[port] = 0;
    ing_data[port]  = random_beat();
    ing_sop[port]   = random_below(2) == 1;
    ing_eop[port]   = random_below(2) == 1;
    ing_empty[port] = 4'(random_below(16));
    ing_queue[port] = 4'(random_below(16));
    ing_error[port] = random_below(2) == 1;
  endfunction

  function automatic void drive_packet_beat(int port);
    int id;
    int beat;
    int index;
    logic [127:0] data;
    id   = offer_packet[port];
    beat = offer_beat[port];
    data = random_beat();
    for (int i = 0; i < 16; i++) begin
      index = 16 * beat + i;
      if (index < packets[id].length_offered) begin
        data[8*i +: 8] = content_byte(id, index);
      end
    end
    ing_valid[port] = 1;
    ing_data[port]  = data;
    ing_sop[port]   = beat == 0;
    ing_eop[port]   = beat == packets[id].beats - 1;
    ing_empty[port] = (beat == packets[id].beats - 1) ? 4'(16 * packets[id].beats - packets[id].length_offered)
                                                     : 4'(random_below(16));
    ing_queue[port] = (beat == 0) ? 4'(packets[id].queue) : 4'(random_below(16));
    ing_error[port] = (beat == packets[id].beats - 1) ? packets[id].marked : (random_below(2) == 1);
  endfunction

  function automatic void pick_next_packet(int port);
    int id;
    if (script[port].size() > 0) begin
      id = script[port].pop_front();
      if (id < 0) begin
        offer_orphan[port] = 1;
      end else begin
        offer_packet[port] = id;
        offer_beat[port]   = 0;
      end
    end else if (generate_on[port] && generate_budget[port] != 0) begin
      if (generate_budget[port] > 0) begin
        generate_budget[port]--;
      end
      if (chance(orphan_percent[port])) begin
        offer_orphan[port] = 1;
      end else begin
        offer_packet[port] = generate_packet(port);
        offer_beat[port]   = 0;
      end
    end
  endfunction

  function automatic void ingress_drive();
    for (int p = 0; p < PORTS; p++) begin
      if (ing_valid[p] && !ing_taken[p]) begin
        continue;
      end
      if (offer_packet[p] == 0 && !offer_orphan[p]) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
          drive_idle_beat(p);
          continue;
        end
        pick_next_packet(p);
      end
      if (offer_orphan[p]) begin
        drive_idle_beat(p);
        ing_valid[p] = 1;
        ing_sop[p]   = 0;
      end else if (offer_packet[p] != 0) begin
        if (offer_beat[p] > 0 && chance(stall_percent[p])) begin
          drive_idle_beat(p);
        end else begin
          drive_packet_beat(p);
        end
      end else begin
        drive_idle_beat(p);
      end
    end
  endfunction

  // ==========================================================================
  // Scheduler: enqueue reports and dequeues
  // ==========================================================================

  function automatic void scheduler_edge();
    int queue;
    int id;
    int latency;
    for (int p = 0; p < PORTS; p++) begin
      if (sch_enq_valid[p]) begin
        queue = int'(sch_enq_queue[p]);
        if (waiting_report[p][queue].size() == 0) begin
          fail($sformatf("enqueue report on port %0d for queue %0d, which has no unreported packet", p, queue));
        end else begin
          id = waiting_report[p][queue].pop_front();
          if (int'(sch_enq_length[p]) != packets[id].length) begin
            fail($sformatf("enqueue report on port %0d queue %0d has length %0d, expected %0d (packet %0d)",
                           p, queue, sch_enq_length[p], packets[id].length, id));
          end
          packets[id].reported = 1;
          latency = (cycle - 4) - packets[id].complete_edge;
          if (latency > enq_latency_max[packets[id].phase]) begin
            enq_latency_max[packets[id].phase] = latency;
          end
          reports_seen[p]++;
          if (packets[id].error) begin
            errors_reported[p]++;
          end
          ready_dequeue[p][queue].push_back(id);
          dequeue_todo[p].push_back(queue);
        end
      end

      if (sch_deq_valid[p] && sch_deq_ready[p]) begin
        deq_taken[p] = 1;
        queue = int'(sch_deq_queue[p]);
        if (deq_offer_empty[p]) begin
          empty_taken[p]++;
        end else if (ready_dequeue[p][queue].size() == 0) begin
          fail($sformatf("bench dequeued port %0d queue %0d without a reported packet", p, queue));
        end else begin
          id = ready_dequeue[p][queue].pop_front();
          packets[id].dequeue_edge = cycle;
          awaiting_header[p][queue].push_back(id);
        end
      end
    end
  endfunction

  function automatic bit queue_idle(int port, int queue);
    if (waiting_report[port][queue].size() != 0 || ready_dequeue[port][queue].size() != 0) begin
      return 0;
    end
    if (offer_packet[port] != 0 && packets[offer_packet[port]].queue == queue) begin
      return 0;
    end
    foreach (script[port][i]) begin
      if (script[port][i] > 0 && packets[script[port][i]].queue == queue) begin
        return 0;
      end
    end
    return !generate_on[port];
  endfunction

  function automatic int choose_dequeue(int port);
    int queue;
    int count;
    int pick;
    if (empty_request[port] >= 0) begin
      queue = empty_request[port];
      empty_request[port] = -1;
      if (!queue_idle(port, queue)) begin
        fail($sformatf("bench asked for an empty dequeue of port %0d queue %0d, which is in use", port, queue));
      end
      deq_offer_empty[port] = 1;
      return queue;
    end
    if (dequeue_explicit[port].size() > 0) begin
      queue = dequeue_explicit[port].pop_front();
      if (ready_dequeue[port][queue].size() == 0) begin
        fail($sformatf("bench asked for a dequeue of port %0d queue %0d before its report", port, queue));
        return -1;
      end
      return queue;
    end
    case (scheduler_mode)
      SCHEDULE_PROMPT: begin
        while (dequeue_todo[port].size() > 0) begin
          queue = dequeue_todo[port].pop_front();
          if (ready_dequeue[port][queue].size() > 0) begin
            return queue;
          end
        end
      end
      SCHEDULE_RANDOM: begin
        if (chance(scheduler_percent)) begin
          count = 0;
          for (int q = 0; q < QUEUES_PER_PORT; q++) begin
            count += (ready_dequeue[port][q].size() > 0) ? 1 : 0;
          end
          if (count > 0) begin
            pick = random_below(count);
            for (int q = 0; q < QUEUES_PER_PORT; q++) begin
              if (ready_dequeue[port][q].size() > 0) begin
                if (pick == 0) return q;
                pick--;
              end
            end
          end
        end
      end
      SCHEDULE_DRAIN: begin
        for (int i = 0; i < QUEUES_PER_PORT; i++) begin
          queue = (drain_pointer[port] + i) % QUEUES_PER_PORT;
          if (ready_dequeue[port][queue].size() > 0) begin
            drain_pointer[port] = (queue + 1) % QUEUES_PER_PORT;
            return queue;
          end
        end
      end
      default: ;
    endcase
    return -1;
  endfunction

  function automatic void scheduler_drive();
    int queue;
    for (int p = 0; p < PORTS; p++) begin
      if (sch_deq_valid[p] && !deq_taken[p]) begin
        continue;
      end
      deq_offer_empty[p] = 0;
      queue = choose_dequeue(p);
      sch_deq_valid[p] = queue >= 0;
      sch_deq_queue[p] = (queue >= 0) ? 4'(queue) : 4'(random_below(16));
    end
  endfunction

  // ==========================================================================
  // Header outputs
  // ==========================================================================

  function automatic logic [51:0] header_sideband_now(int port);
    return {hdr_queue[port], hdr_error[port], hdr_length[port], hdr_segment[port], hdr_next_segment[port],
            hdr_offset[port]};
  endfunction

  function automatic void map_segment(int key, int segment, int id);
    if (position_segment[key] < 0) begin
      position_segment[key] = segment;
    end else if (position_segment[key] != segment) begin
      fail($sformatf("packet %0d: sequence number %0d of its queue is segment %0d, an earlier header gave %0d",
                     id, position_sequence[key], segment, position_segment[key]));
    end
    if (segment_key[segment] < 0) begin
      segment_key[segment] = key;
    end else if (segment_key[segment] != key) begin
      fail($sformatf("segment %0d holds payload of two queues or two sequence numbers at once (packet %0d)",
                     segment, id));
    end
  endfunction

  // The payload write must be accepted at an earlier edge than the one that
  // launches the header.
  function automatic void leave_check(int id, int port);
    int segment;
    int next_segment;
    int offset;
    int key;
    int byte_offset;
    int segment_of_byte;
    int address;
    int latency;
    int phase;
    logic [15:0] stamp;
    packets[id].leave_checked = 1;
    packets[id].header_edge   = cycle - 1;
    phase   = packets[id].phase;
    latency = (cycle - 1) - packets[id].dequeue_edge;
    header_latency_sum[phase]   += latency;
    header_latency_count[phase] += 1;
    if (latency > header_latency_max[phase]) begin
      header_latency_max[phase]   = latency;
      header_latency_worst[phase] = id;
    end
    if (packets[id].payload == 0) begin
      return;
    end
    segment      = int'(hdr_segment[port]);
    next_segment = int'(hdr_next_segment[port]);
    offset       = int'(hdr_offset[port]);
    if (offset != packets[id].offset) begin
      fail($sformatf("packet %0d on port %0d queue %0d: payload offset %0d, expected %0d",
                     id, port, packets[id].queue, offset, packets[id].offset));
      return;
    end
    key = position_key(port, packets[id].queue, packets[id].sequence_number);
    map_segment(key, segment, id);
    if (packets[id].crossing) begin
      map_segment(position_key(port, packets[id].queue, packets[id].sequence_number + 1), next_segment, id);
    end
    for (int i = 0; i < packets[id].payload; i++) begin
      if (offset + i < SEGMENT_BYTES) begin
        segment_of_byte = segment;
        byte_offset     = offset + i;
      end else begin
        segment_of_byte = next_segment;
        byte_offset     = offset + i - SEGMENT_BYTES;
      end
      address = segment_of_byte * SEGMENT_BYTES + byte_offset;
      stamp   = shadow_stamp[address];
      if (int'(stamp[14:0]) != segment_generation[segment_of_byte]) begin
        fail($sformatf("header of packet %0d left before payload byte %0d (segment %0d byte %0d) was written",
                       id, i, segment_of_byte, byte_offset));
        return;
      end
      if (stamp[15]) begin
        fail($sformatf("payload byte %0d of packet %0d (segment %0d byte %0d) also belongs to an earlier packet",
                       i, id, segment_of_byte, byte_offset));
        return;
      end
      if (shadow_data[address] != content_byte(id, 64 + i)) begin
        fail($sformatf("payload byte %0d of packet %0d (segment %0d byte %0d) is %02h, expected %02h",
                       i, id, segment_of_byte, byte_offset, shadow_data[address], content_byte(id, 64 + i)));
        return;
      end
      if (last_write_edge == cycle - 1 && last_write_segment == segment_of_byte &&
          last_write_chunk == byte_offset / CHUNK_BYTES && last_write_strobe[byte_offset % CHUNK_BYTES]) begin
        fail($sformatf("header of packet %0d left at the edge that accepted its payload write", id));
        return;
      end
      shadow_stamp[address][15] = 1;
      segment_claimed[segment_of_byte]++;
    end
  endfunction

  function automatic void deliver_header(int id, int port);
    int segment;
    int next_segment;
    release_item_t item;
    packets[id].delivered = 1;
    if (packets[id].payload == 0) begin
      return;
    end
    segment      = int'(header_sideband[port][34:23]);
    next_segment = int'(header_sideband[port][22:11]);
    item.packet  = id;
    item.due     = cycle + release_latency + random_below(release_spread + 1);
    item.segment = segment;
    item.key     = position_key(port, packets[id].queue, packets[id].sequence_number);
    if (packets[id].hold_release) release_held.push_back(item);
    else release_items.push_back(item);
    if (packets[id].crossing) begin
      item.segment = next_segment;
      item.key     = position_key(port, packets[id].queue, packets[id].sequence_number + 1);
      if (packets[id].hold_release) release_held.push_back(item);
      else release_items.push_back(item);
    end
  endfunction

  function automatic void take_header_beat(int port);
    int queue;
    int id;
    logic [51:0] sideband;
    sideband = header_sideband_now(port);
    queue    = int'(hdr_queue[port]);
    headers_beats_taken[port]++;
    if (header_rate_on) begin
      if (header_rate_beats[port] == 0) header_first_edge[port] = cycle;
      header_last_edge[port] = cycle;
      header_rate_beats[port]++;
    end
    if (header_packet[port] == 0) begin
      if (!hdr_sop[port]) begin
        fail($sformatf("hdr%0d beat without sop outside a header", port));
        return;
      end
      if (awaiting_header[port][queue].size() == 0) begin
        fail($sformatf("hdr%0d sends a header of queue %0d, which has no dequeued packet", port, queue));
        return;
      end
      id = awaiting_header[port][queue].pop_front();
      if (!packets[id].leave_checked) begin
        leave_check(id, port);
      end
      header_packet[port]   = id;
      header_beat[port]     = 0;
      header_sideband[port] = sideband;
      if (hdr_error[port] != packets[id].error) begin
        fail($sformatf("hdr%0d error is %0d for packet %0d, expected %0d", port, hdr_error[port], id,
                       packets[id].error));
      end
      if (int'(hdr_length[port]) != packets[id].length) begin
        fail($sformatf("hdr%0d length is %0d for packet %0d, expected %0d", port, hdr_length[port], id,
                       packets[id].length));
      end
    end else begin
      id = header_packet[port];
      if (hdr_sop[port]) begin
        fail($sformatf("hdr%0d sop on beat %0d of a header", port, header_beat[port]));
      end
      if (sideband != header_sideband[port]) begin
        fail($sformatf("hdr%0d sideband changed on beat %0d of packet %0d", port, header_beat[port], id));
      end
    end
    if (hdr_data[port] != expected_header_beat(id, header_beat[port])) begin
      fail($sformatf("hdr%0d beat %0d of packet %0d: data %032h, expected %032h", port, header_beat[port], id,
                     hdr_data[port], expected_header_beat(id, header_beat[port])));
    end
    if (hdr_eop[port] != (header_beat[port] == 3)) begin
      fail($sformatf("hdr%0d eop is %0d on beat %0d", port, hdr_eop[port], header_beat[port]));
    end
    if (header_beat[port] == 3) begin
      deliver_header(id, port);
      header_packet[port] = 0;
    end else begin
      header_beat[port]++;
    end
  endfunction

  function automatic void header_edge();
    int queue;
    for (int p = 0; p < PORTS; p++) begin
      if (hdr_valid[p] && hdr_sop[p] && header_packet[p] == 0) begin
        queue = int'(hdr_queue[p]);
        if (awaiting_header[p][queue].size() > 0) begin
          if (!packets[awaiting_header[p][queue][0]].leave_checked) begin
            leave_check(awaiting_header[p][queue][0], p);
          end
          header_stray[p] = 0;
        end else if (!header_stray[p]) begin
          header_stray[p] = 1;
          fail($sformatf("hdr%0d offers a header of queue %0d, which has no dequeued packet", p, queue));
        end
      end
      if (hdr_valid[p] && hdr_ready[p]) begin
        take_header_beat(p);
      end
    end
  endfunction

  function automatic bit ready_pattern(int mode, int percent, int on_max, int off_max, inout int count,
                                       inout bit state);
    case (mode)
      READY_RANDOM: return chance(percent);
      READY_STRETCH: begin
        if (count == 0) begin
          state = !state;
          count = random_range(1, state ? on_max : off_max);
        end
        count--;
        return state;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void header_ready_drive();
    for (int p = 0; p < PORTS; p++) begin
      hdr_ready[p] = ready_pattern(hdr_ready_mode, hdr_ready_percent, hdr_stretch_on, hdr_stretch_off,
                                   hdr_stretch_count[p], hdr_stretch_state[p]);
    end
  endfunction

  // ==========================================================================
  // Memory write port and shadow memory
  // ==========================================================================

  function automatic bit possibly_free(int segment);
    int key;
    key = segment_key[segment];
    if (key < 0) begin
      return 0;
    end
    return position_left[key] && position_released[key] == position_packets[key] &&
           position_segment[key] == segment;
  endfunction

  function automatic void start_generation(int segment);
    if (segment_written[segment] != segment_claimed[segment]) begin
      fail($sformatf("segment %0d was written again while %0d of its written bytes belong to no packet",
                     segment, segment_written[segment] - segment_claimed[segment]));
    end
    segment_generation[segment] = (segment_generation[segment] == 32767) ? 1 : segment_generation[segment] + 1;
    segment_written[segment]    = 0;
    segment_claimed[segment]    = 0;
    segment_top[segment]        = -1;
    segment_key[segment]        = -1;
  endfunction

  function automatic void memory_edge();
    int segment;
    int chunk;
    int base;
    int lowest;
    bit collide;
    if (!(mw_valid && mw_ready)) begin
      return;
    end
    segment = int'(mw_addr[15:4]);
    chunk   = int'(mw_addr[3:0]);
    base    = segment * SEGMENT_BYTES + chunk * CHUNK_BYTES;
    lowest  = -1;
    collide = 0;
    writes_total++;
    if (mw_strobe != '1) begin
      writes_partial++;
    end
    if (mw_strobe != '0 && !mw_strobe[CHUNK_BYTES-1]) begin
      writes_short++;
    end
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      if (mw_strobe[i]) begin
        if (lowest < 0) begin
          lowest = chunk * CHUNK_BYTES + i;
        end
        if (int'(shadow_stamp[base + i][14:0]) == segment_generation[segment]) begin
          collide = 1;
        end
      end
    end
    last_write_edge    = cycle;
    last_write_segment = segment;
    last_write_chunk   = chunk;
    last_write_strobe  = mw_strobe;
    if (lowest < 0) begin
      return;
    end
    if (collide) begin
      if (possibly_free(segment) && chunk == 0 && mw_strobe[0]) begin
        start_generation(segment);
      end else begin
        fail($sformatf("segment %0d chunk %0d: a byte is written a second time before the segment was freed",
                       segment, chunk));
        return;
      end
    end
    if (lowest <= segment_top[segment]) begin
      fail($sformatf("segment %0d: write from byte %0d after byte %0d; writes must follow the byte order",
                     segment, lowest, segment_top[segment]));
    end
    if (segment_rank[segment] < 0) begin
      segment_rank[segment] = rank_counter;
      rank_counter++;
    end
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      if (mw_strobe[i]) begin
        shadow_data[base + i]  = mw_data[8*i +: 8];
        shadow_stamp[base + i] = {1'b0, 15'(segment_generation[segment])};
        segment_written[segment]++;
        segment_top[segment] = chunk * CHUNK_BYTES + i;
      end
    end
  endfunction

  function automatic void memory_ready_drive();
    mw_ready = ready_pattern(mw_ready_mode, mw_ready_percent, mw_stretch_on, mw_stretch_off, mw_stretch_count,
                             mw_stretch_state);
  endfunction

  // ==========================================================================
  // Read engine: releases
  // ==========================================================================

  function automatic void apply_release_lane(bit stale, int key);
    if (stale) begin
      stale_taken++;
    end else begin
      position_released[key]++;
      if (position_released[key] > position_packets[key]) begin
        fail("bench released a segment more often than it holds packets");
      end
    end
  endfunction

  function automatic void release_edge_taken();
    if (rel_ready && release_offered) begin
      if (release_offer.valid0) apply_release_lane(release_offer.stale0, release_offer.key0);
      if (release_offer.valid1) apply_release_lane(release_offer.stale1, release_offer.key1);
      release_offered = 0;
    end
  endfunction

  function automatic int due_release(int skip_index, int segment);
    int limit;
    limit = (release_items.size() < 16) ? release_items.size() : 16;
    for (int i = 0; i < limit; i++) begin
      if (i != skip_index && release_items[i].due <= cycle && (segment < 0 || release_items[i].segment == segment)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void release_drive();
    int first;
    int second;
    release_transfer_t transfer;
    release_item_t item_first;
    release_item_t item_second;
    if (release_offered) begin
      return;
    end
    rel_valid0   = 0;
    rel_valid1   = 0;
    rel_segment0 = 12'(random_below(SEGMENTS));
    rel_segment1 = 12'(random_below(SEGMENTS));
    if (release_injected.size() > 0) begin
      transfer = release_injected.pop_front();
    end else begin
      if (release_mode == RELEASE_HOLD) begin
        return;
      end
      first = due_release(-1, -1);
      if (first < 0) begin
        return;
      end
      second = -1;
      if (release_mode == RELEASE_PAIRS) begin
        second = due_release(first, release_items[first].segment);
      end
      if (second < 0 && chance(70)) begin
        second = due_release(first, -1);
      end
      item_first  = release_items[first];
      item_second = (second >= 0) ? release_items[second] : item_first;
      if (second > first) begin
        release_items.delete(second);
        release_items.delete(first);
      end else begin
        release_items.delete(first);
        if (second >= 0) release_items.delete(second);
      end
      transfer.stale0 = 0;
      transfer.stale1 = 0;
      if (second < 0 && chance(30)) begin
        transfer.valid0   = 0;
        transfer.segment0 = 0;
        transfer.key0     = 0;
        transfer.valid1   = 1;
        transfer.segment1 = item_first.segment;
        transfer.key1     = item_first.key;
      end else begin
        transfer.valid0   = 1;
        transfer.segment0 = item_first.segment;
        transfer.key0     = item_first.key;
        transfer.valid1   = second >= 0;
        transfer.segment1 = item_second.segment;
        transfer.key1     = item_second.key;
      end
    end
    release_offer   = transfer;
    release_offered = 1;
    rel_valid0      = transfer.valid0;
    rel_valid1      = transfer.valid1;
    if (transfer.valid0) rel_segment0 = 12'(transfer.segment0);
    if (transfer.valid1) rel_segment1 = 12'(transfer.segment1);
  endfunction

  // ==========================================================================
  // Register master
  // ==========================================================================

  function automatic longint register_low_bound(logic [11:0] address);
    int port;
    port = int'(address[3:2]);
    case (address & 12'hFFC)
      REG_ID:                                          return ID_VALUE;
      REG_STATUS:                                      return 1;
      REG_FLUSH_DELAY:                                 return flush_delay_value;
      REG_FREE_SEGMENTS:                               return 0;
      REG_STALE_RELEASES:                              return stale_taken;
      REG_SCRATCH:                                     return scratch_value;
      12'h020, 12'h024, 12'h028, 12'h02C:              return empty_taken[port];
      12'h030, 12'h034, 12'h038, 12'h03C:              return errors_reported[port];
      12'h040, 12'h044, 12'h048, 12'h04C:              return reports_seen[port];
      default:                                         return 0;
    endcase
  endfunction

  function automatic longint register_high_bound(logic [11:0] address);
    int port;
    port = int'(address[3:2]);
    case (address & 12'hFFC)
      REG_FREE_SEGMENTS:                               return SEGMENTS;
      12'h030, 12'h034, 12'h038, 12'h03C:              return errors_completed[port];
      default:                                         return register_low_bound(address);
    endcase
  endfunction

  function automatic void register_complete();
    logic [31:0] value;
    longint high;
    value               = reg_rdata;
    register_rdata_held = value;
    register_result     = value;
    register_ack_time   = $realtime;
    if (register_current.write) begin
      case (register_current.address & 12'hFFC)
        REG_FLUSH_DELAY: flush_delay_value = int'(register_current.data[11:0]);
        REG_SCRATCH: begin
          scratch_value             = register_current.data;
          scratch_alternative_valid = 0;
        end
        default: ;
      endcase
      return;
    end
    case (register_current.check)
      CHECK_EXACT: begin
        if (value != register_current.expected) begin
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", register_current.address, value,
                         register_current.expected));
        end
      end
      CHECK_AUTO: begin
        high = register_high_bound(register_current.address);
        if ((register_current.address & 12'hFFC) == REG_SCRATCH && scratch_alternative_valid) begin
          if (value != scratch_value && value != scratch_alternative) begin
            fail($sformatf("SCRATCH reads 0x%08h, expected 0x%08h or 0x%08h", value, scratch_value,
                           scratch_alternative));
          end
          scratch_value             = value;
          scratch_alternative_valid = 0;
        end else if (longint'(value) < register_low || longint'(value) > high) begin
          if (register_low == high) begin
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", register_current.address, value,
                           register_low));
          end else begin
            fail($sformatf("register 0x%03h reads %0d, expected %0d to %0d", register_current.address, value,
                           register_low, high));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A register reset abandons the access. The core side may still complete a
  // write that it has begun, so either value of SCRATCH is allowed once.
  function automatic void register_abort();
    if (register_state == REGISTER_REQUEST && register_current.write &&
        (register_current.address & 12'hFFC) == REG_SCRATCH) begin
      scratch_alternative       = register_current.data;
      scratch_alternative_valid = 1;
    end
    register_state   = REGISTER_IDLE;
    register_done++;
  endfunction

  task automatic reg_sample();
    if (!rst_reg_n) begin
      if (checks_enabled && reg_ack) begin
        fail("reg_ack is high while rst_reg_n is asserted");
      end
      if (register_state != REGISTER_IDLE) begin
        register_abort();
      end
      return;
    end
    if (!checks_enabled) begin
      return;
    end
    case (register_state)
      REGISTER_IDLE: begin
        if (reg_ack) begin
          fail("reg_ack is high without a request");
        end
      end
      REGISTER_REQUEST: begin
        if (reg_ack) begin
          register_complete();
          register_state = REGISTER_RETURN;
          register_wait  = 0;
        end else if (!tile_in_reset && init_complete) begin
          register_wait++;
          if (register_wait > 400) begin
            fail($sformatf("no reg_ack for the access to 0x%03h", register_current.address));
            register_wait = 0;
          end
        end
      end
      default: begin
        if (reg_ack) begin
          if (!register_current.write && reg_rdata != register_rdata_held) begin
            fail("reg_rdata changed while reg_ack is high");
          end
          register_wait++;
          if (register_wait > 400) begin
            fail("reg_ack stays high after reg_req fell");
            register_wait = 0;
          end
        end else begin
          register_state = REGISTER_IDLE;
          register_done++;
        end
      end
    endcase
  endtask

  task automatic reg_drive();
    if (!rst_reg_n) begin
      reg_req   = 0;
      reg_write = 0;
      return;
    end
    case (register_state)
      REGISTER_IDLE: begin
        if (register_queue.size() > 0 && checks_enabled) begin
          register_current    = register_queue.pop_front();
          register_state      = REGISTER_REQUEST;
          register_wait       = 0;
          register_low        = register_low_bound(register_current.address);
          reg_req             = 1;
          reg_write           = register_current.write;
          reg_addr            = register_current.address;
          reg_wdata           = register_current.data;
        end else begin
          reg_req   = 0;
          reg_write = random_below(2) == 1;
          reg_addr  = 12'(random_below(4096));
          reg_wdata = random_word();
        end
      end
      REGISTER_REQUEST: ;
      default: begin
        reg_req   = 0;
        reg_write = random_below(2) == 1;
        reg_addr  = 12'(random_below(4096));
        reg_wdata = random_word();
      end
    endcase
  endtask

  // ==========================================================================
  // Program helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic register_post(bit write, logic [11:0] address, logic [31:0] data, int check,
                               logic [31:0] expected);
    register_request_t request;
    request.write    = write;
    request.address  = address;
    request.data     = data;
    request.check    = check;
    request.expected = expected;
    register_queue.push_back(request);
    register_posted++;
  endtask

  task automatic register_wait_done();
    int waited;
    waited = 0;
    while (register_done < register_posted) begin
      @(posedge clk_core);
      waited++;
      if (waited > 60000) begin
        fail("register access never completed");
        return;
      end
    end
  endtask

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, int check,
                                 logic [31:0] expected, output logic [31:0] result);
    register_post(write, address, data, check, expected);
    register_wait_done();
    result = register_result;
  endtask

  task automatic register_read(logic [11:0] address);
    logic [31:0] value;
    register_access(0, address, 0, CHECK_AUTO, 0, value);
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    register_access(0, address, 0, CHECK_EXACT, expected, value);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    register_access(1, address, data, CHECK_NONE, 0, value);
  endtask

  task automatic read_free_segments_body(output int value);
    logic [31:0] word;
    int previous;
    previous = -1;
    value    = -1;
    for (int i = 0; i < 16; i++) begin
      register_access(0, REG_FREE_SEGMENTS, 0, CHECK_AUTO, 0, word);
      if (int'(word) == previous) begin
        value = previous;
        return;
      end
      previous = int'(word);
      wait_cycles(40);
    end
    fail("FREE_SEGMENTS does not settle while the tile is idle");
  endtask

  task automatic read_all_registers_body();
    register_read(REG_ID);
    register_read(REG_STATUS);
    register_read(REG_FLUSH_DELAY);
    register_read(REG_STALE_RELEASES);
    register_read(REG_SCRATCH);
    for (int p = 0; p < PORTS; p++) begin
      register_read(12'(REG_EMPTY_DEQUEUES + 4 * p));
      register_read(12'(REG_PACKET_ERRORS + 4 * p));
      register_read(12'(REG_ENQUEUES + 4 * p));
    end
  endtask

  function automatic void set_traffic(int size, int low, int high, int queue, int queue_first, int queue_last);
    for (int p = 0; p < PORTS; p++) begin
      size_mode[p]  = size;
      size_low[p]   = low;
      size_high[p]  = high;
      queue_mode[p] = queue;
      queue_low[p]  = queue_first;
      queue_high[p] = queue_last;
    end
  endfunction

  function automatic void set_faults(int runt, int long_packet, int marked, int orphan, int stall, int gap,
                                     int gap_longest);
    for (int p = 0; p < PORTS; p++) begin
      runt_percent[p]   = runt;
      long_percent[p]   = long_packet;
      marked_percent[p] = marked;
      orphan_percent[p] = orphan;
      stall_percent[p]  = stall;
      gap_percent[p]    = gap;
      gap_max[p]        = gap_longest;
    end
  endfunction

  function automatic void generators(bit on);
    for (int p = 0; p < PORTS; p++) begin
      generate_on[p]     = on;
      generate_budget[p] = -1;
    end
  endfunction

  function automatic void open_window();
    for (int p = 0; p < PORTS; p++) begin
      window_offered[p]    = 0;
      window_accepted[p]   = 0;
      window_packets[p]    = 0;
      window_first_held[p] = -1;
    end
    window_start = cycle;
    window_open  = 1;
  endfunction

  function automatic int send_packet(int port, int queue, int length, bit marked);
    int id;
    id = create_packet(port, queue, length, marked);
    script[port].push_back(id);
    return id;
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (offer_packet[p] != 0 || offer_orphan[p] || script[p].size() != 0) return 0;
      if (generate_on[p] && generate_budget[p] != 0) return 0;
      if (header_packet[p] != 0 || sch_deq_valid[p] || empty_request[p] >= 0) return 0;
      if (dequeue_explicit[p].size() != 0) return 0;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (waiting_report[p][q].size() != 0 || ready_dequeue[p][q].size() != 0) return 0;
        if (awaiting_header[p][q].size() != 0) return 0;
      end
    end
    return release_items.size() == 0 && release_injected.size() == 0 && !release_offered;
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (waiting_report[p][q].size() != 0) begin
          text = {text, $sformatf(" port %0d queue %0d: %0d unreported;", p, q, waiting_report[p][q].size())};
        end
        if (awaiting_header[p][q].size() != 0) begin
          text = {text, $sformatf(" port %0d queue %0d: %0d headers missing;", p, q, awaiting_header[p][q].size())};
        end
      end
      if (offer_packet[p] != 0 || offer_orphan[p]) begin
        text = {text, $sformatf(" ingress %0d blocked;", p)};
      end
    end
    if (release_items.size() != 0 || release_offered) begin
      text = {text, $sformatf(" %0d releases waiting;", release_items.size())};
    end
    return text;
  endfunction

  // Drain all traffic
  task automatic drain_body(int timeout);
    int waited;
    int scheduler_before;
    int release_before;
    scheduler_before = scheduler_mode;
    release_before   = release_mode;
    generators(0);
    scheduler_mode = SCHEDULE_DRAIN;
    if (release_mode == RELEASE_HOLD) begin
      release_mode = RELEASE_PROMPT;
    end
    hdr_ready_mode = READY_ALWAYS;
    mw_ready_mode  = READY_ALWAYS;
    waited = 0;
    while (!ports_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("traffic does not drain within %0d cycles:%s", timeout, pending_summary()));
        break;
      end
    end
    wait_cycles(64);
    scheduler_mode = scheduler_before;
    release_mode   = release_before;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!init_complete) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("the ready outputs do not all rise after the core reset");
        return;
      end
    end
  endtask

  // One packet to every queue, so that each queue holds its segments when
  // FREE_SEGMENTS is taken as the reference.
  task automatic prime_queues_body();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        void'(send_packet(p, q, 80, 0));
      end
    end
    scheduler_mode = SCHEDULE_PROMPT;
    release_mode   = RELEASE_PROMPT;
    drain_body(4000);
  endtask

  task automatic core_reset_assert(real fraction);
    @(posedge clk_core);
    #(fraction * period_ns);
    core_reset_ps = now_ps();
    rst_core_n    = 0;
  endtask

  task automatic core_reset_release(real fraction);
    @(posedge clk_core);
    #(fraction * period_ns);
    rst_core_n = 1;
  endtask

  task automatic reg_reset_assert(real fraction);
    @(posedge clk_reg);
    #(fraction * reg_period_ns);
    reg_reset_ps = now_ps();
    rst_reg_n    = 0;
  endtask

  task automatic reg_reset_release(real fraction);
    @(posedge clk_reg);
    #(fraction * reg_period_ns);
    rst_reg_n = 1;
  endtask

  // Power-on: both resets fall after time zero, so their assertion is an event.
  task automatic start_run_body(real release_fraction);
    logic [31:0] value;
    #(0.3 * period_ns);
    core_reset_ps = now_ps();
    reg_reset_ps  = now_ps();
    rst_core_n    = 0;
    rst_reg_n     = 0;
    wait_cycles(3);
    checks_enabled = 1;
    wait_cycles(40);
    reg_reset_release(0.41);
    core_reset_release(release_fraction);
    wait_init();
    figure("phase_release_edges", phase_release_edges);
    figure("init_cycles", init_cycles);
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_STATUS, 1);
    read_free_segments_body(free_at_init);
    prime_queues_body();
    read_free_segments_body(free_reference);
  endtask

  task automatic final_audit_body();
    int free_now;
    int reported;
    drain_body(30000);
    read_free_segments_body(free_now);
    if (free_now != free_reference) begin
      fail($sformatf("FREE_SEGMENTS is %0d after all releases, %0d after the queues were primed",
                     free_now, free_reference));
    end
    read_all_registers_body();
    reported = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (segment_written[s] != segment_claimed[s] && reported < 4) begin
        fail($sformatf("segment %0d: %0d written bytes belong to no packet", s,
                       segment_written[s] - segment_claimed[s]));
        reported++;
      end
    end
    for (int id = first_packet_of_life; id < next_packet; id++) begin
      if (packets[id].complete && !packets[id].lost && !packets[id].delivered && reported < 8) begin
        fail($sformatf("packet %0d on port %0d queue %0d never left as a header", id, packets[id].port,
                       packets[id].queue));
        reported++;
      end
    end
    if (release_held.size() != 0) begin
      fail("bench still holds releases at the end of the test");
    end
  endtask

  // The long sequences run in one process of their own, so that each is
  // built once and a test only waits for its turn.
  task automatic call_service(int code);
    service_queue.push_back(code);
    service_posted++;
    while (service_done < service_posted) begin
      @(posedge clk_core);
    end
  endtask

  task automatic drain(int timeout);
    service_timeout = timeout;
    call_service(SERVICE_DRAIN);
  endtask

  task automatic start_run(real release_fraction);
    service_fraction = release_fraction;
    call_service(SERVICE_START);
  endtask

  task automatic final_audit();
    call_service(SERVICE_AUDIT);
  endtask

  task automatic read_all_registers();
    call_service(SERVICE_READ_ALL);
  endtask

  task automatic read_free_segments(output int value);
    call_service(SERVICE_FREE);
    value = service_value;
  endtask

  task automatic prime_queues();
    call_service(SERVICE_PRIME);
  endtask

  initial begin : services
    int code;
    wait (clocks_enabled);
    forever begin
      while (service_queue.size() == 0) begin
        @(posedge clk_core);
      end
      code = service_queue.pop_front();
      case (code)
        SERVICE_START:    start_run_body(service_fraction);
        SERVICE_AUDIT:    final_audit_body();
        SERVICE_DRAIN:    drain_body(service_timeout);
        SERVICE_READ_ALL: read_all_registers_body();
        SERVICE_FREE:     read_free_segments_body(service_value);
        default:          prime_queues_body();
      endcase
      service_done++;
    end
  end

  function automatic int lowest_rate(int count_kind);
    int lowest;
    int rate;
    lowest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      if (window_offered[p] == 0) begin
        rate = 0;
      end else if (count_kind == 0) begin
        rate = int'((longint'(window_accepted[p]) * 1000) / window_offered[p]);
      end else begin
        rate = int'((longint'(window_packets[p]) * 1000) / window_offered[p]);
      end
      if (rate < lowest) lowest = rate;
    end
    return lowest;
  endfunction

  function automatic void note_longest_wait(int phase);
    int id;
    id = header_latency_worst[phase];
    if (id == 0) return;
    $display("NOTE longest header wait of phase %0d: packet %0d, port %0d queue %0d, %0d bytes, dequeued at edge %0d, header at edge %0d",
             phase, id, packets[id].port, packets[id].queue, packets[id].length, packets[id].dequeue_edge,
             packets[id].header_edge);
  endfunction

  function automatic int latency_mean(int phase);
    if (header_latency_count[phase] == 0) return 0;
    return int'(header_latency_sum[phase] / header_latency_count[phase]);
  endfunction

  function automatic void clear_latency_statistics();
    for (int i = 0; i < PHASES; i++) begin
      header_latency_sum[i]   = 0;
      header_latency_count[i] = 0;
      header_latency_max[i]   = 0;
      header_latency_worst[i] = 0;
      enq_latency_max[i]      = 0;
    end
  endfunction

  // Open chunk fill
  function automatic int chunk_fill(int port, int queue);
    return queue_offset[port][queue] % CHUNK_BYTES;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Traffic after the measured window. Queues 2, 5 and 6 of every port
  // reach the packet limit of their segments together, each leaving a
  // partial chunk to close. The memory port is stopped while closes of
  // queues 8 to 11 hold the read port, so the third partial close finds
  // the job list full and the next packets of those queues wait behind
  // partial closes that have not started. A cut packet and short runts
  // follow.
  task automatic workload_tail();
    int limit_queues [3] = '{2, 5, 6};
    int need;
    int queue;
    int limit_id [PORTS];
    current_phase = 0;
    generators(0);
    drain(8000);

    // Each limit queue to a segment boundary
    for (int p = 0; p < PORTS; p++) begin
      foreach (limit_queues[k]) begin
        queue = limit_queues[k];
        need  = SEGMENT_BYTES - queue_offset[p][queue];
        if (need > SEGMENT_BYTES - 64) begin
          void'(send_packet(p, queue, 64 + 1000, 0));
          need = need - 1000;
        end
        void'(send_packet(p, queue, 64 + need, 0));
      end
    end

    // One packet short of the limit. Header-only packets and runts of
    // queue 2 have no payload and must not count.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 1; i < MAX_PACKETS_IN_SEGMENT; i++) begin
        foreach (limit_queues[k]) begin
          void'(send_packet(p, limit_queues[k], 65, 0));
        end
        if (i % 32 == 0) begin
          void'(send_packet(p, 2, 64, 0));
        end
        if (i % 64 == 16) begin
          void'(send_packet(p, 2, 1 + i / 8, 0));
        end
      end
    end
    drain(12000);

    // Read port held by full closes while the memory port is stopped
    mw_ready_mode    = READY_RANDOM;
    mw_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 8; q < 12; q++) begin
        void'(send_packet(p, q, 64 + CHUNK_BYTES - chunk_fill(p, q), 0));
      end
      foreach (limit_queues[k]) begin
        limit_id[p] = send_packet(p, limit_queues[k], 65, 0);
      end
      foreach (limit_queues[k]) begin
        void'(send_packet(p, limit_queues[k], 300, 0));
      end
      void'(send_packet(p, 7, 2048, 0));
      void'(send_packet(p, 11, 2100, 0));
      void'(send_packet(p, 12, 1, 0));
      void'(send_packet(p, 13, 20, 1));
      void'(send_packet(p, 14, 40, 0));
    end
    for (int p = 0; p < PORTS; p++) begin
      while (!packets[limit_id[p]].complete) begin
        @(posedge clk_core);
      end
    end
    wait_cycles(60);
    mw_ready_mode = READY_ALWAYS;
  endtask

  // Every queue is flushed alone, then four queues at once. No write ends
  // short of a chunk while no header waits, and each flush writes one
  // transfer.
  task automatic workload_flushes();
    int meeting_queues [4] = '{1, 4, 9, 14};
    int ids [PORTS][QUEUES_PER_PORT];
    int need;
    int short_before;
    drain(8000);
    register_write(REG_FLUSH_DELAY, 32);
    scheduler_mode = SCHEDULE_HOLD;

    // Open bytes in every queue. No header waits, so nothing is flushed.
    short_before = writes_short;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        need = (127 - chunk_fill(p, q) + CHUNK_BYTES) % CHUNK_BYTES;
        if (need == 0) need = CHUNK_BYTES;
        ids[p][q] = send_packet(p, q, 64 + need, 0);
      end
    end
    while (!ports_ready_only()) begin
      @(posedge clk_core);
    end
    wait_cycles(300);
    if (writes_short != short_before) begin
      fail($sformatf("%0d chunk writes end before byte 127 while no header waits for its payload",
                     writes_short - short_before));
    end

    // One queue at a time
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      short_before = writes_short;
      for (int p = 0; p < PORTS; p++) begin
        dequeue_explicit[p].push_back(q);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_delivered(ids[p][q], 600);
      end
      wait_cycles(40);
      if (writes_short - short_before != PORTS) begin
        fail($sformatf("flushes of queue %0d on every port wrote %0d chunks ending before byte 127, expected %0d",
                       q, writes_short - short_before, PORTS));
      end
    end

    // Four flushes meeting on every port
    for (int p = 0; p < PORTS; p++) begin
      foreach (meeting_queues[k]) begin
        ids[p][k] = send_packet(p, meeting_queues[k], 84, 0);
      end
    end
    while (!ports_ready_only()) begin
      @(posedge clk_core);
    end
    wait_cycles(40);
    short_before = writes_short;
    for (int p = 0; p < PORTS; p++) begin
      foreach (meeting_queues[k]) begin
        dequeue_explicit[p].push_back(meeting_queues[k]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (meeting_queues[k]) begin
        wait_delivered(ids[p][k], 800);
      end
    end
    wait_cycles(40);
    if (writes_short - short_before != 4 * PORTS) begin
      fail($sformatf("four meeting flushes on every port wrote %0d chunks ending before byte 127, expected %0d",
                     writes_short - short_before, 4 * PORTS));
    end
  endtask

  // Every queue closes a chunk while the memory port is stopped. Each
  // packet ends on the last byte of its chunk and writes nothing into the
  // slot after the close, so the close list fills and the writer waits for
  // room instead of for a row of its own slot.
  task automatic workload_close_backlog();
    scheduler_mode   = SCHEDULE_PROMPT;
    mw_ready_mode    = READY_RANDOM;
    mw_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        void'(send_packet(p, q, 64 + CHUNK_BYTES - chunk_fill(p, q), 0));
      end
    end
    wait_cycles(400);
    mw_ready_mode = READY_ALWAYS;
    drain(8000);
  endtask

  // Ingress window of one phase, after its packets have settled
  task automatic ingress_window(int settle, int length, output int rate);
    wait_cycles(settle);
    open_window();
    wait_cycles(length);
    window_open = 0;
    rate = lowest_rate(0);
  endtask

  task automatic test_workload();
    int writes_start;
    int partial_start;
    int cycle_start;
    int rate_short;
    int rate_full;
    int rate_mixed;
    int rate_spread;
    int rate_single;
    int rate_random;
    int lowest;
    start_run(0.37);
    clear_latency_statistics();
    scheduler_mode  = SCHEDULE_PROMPT;
    release_mode    = RELEASE_PROMPT;
    release_latency = 24;
    release_spread  = 16;

    current_phase = 1;
    set_traffic(SIZE_FIXED, 80, 80, QUEUE_RANDOM, 0, 15);
    generators(1);
    writes_start  = writes_total;
    partial_start = writes_partial;
    cycle_start   = cycle;
    ingress_window(200, 2600, rate_short);
    register_read(REG_ENQUEUES);
    register_read(12'(REG_PACKET_ERRORS + 4));

    current_phase = 2;
    set_traffic(SIZE_FIXED, 2048, 2048, QUEUE_RANDOM, 0, 15);
    ingress_window(200, 3800, rate_full);
    register_read(12'(REG_ENQUEUES + 8));

    current_phase = 3;
    set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
    ingress_window(200, 2800, rate_mixed);
    figure("partial_writes_per_kcycle", (longint'(writes_partial - partial_start) * 1000) / (cycle - cycle_start));
    writes_start = writes_total - writes_start;
    figure("writes_per_kcycle", (longint'(writes_start) * 1000) / (cycle - cycle_start));

    // Uniform lengths, to every queue and then to one queue per port
    current_phase   = 4;
    release_latency = 4;
    release_spread  = 16;
    set_traffic(SIZE_RANGE, 65, 2048, QUEUE_RANDOM, 0, 15);
    ingress_window(1000, 8000, rate_spread);
    set_traffic(SIZE_RANGE, 65, 2048, QUEUE_FIXED, 9, 9);
    ingress_window(1000, 4000, rate_single);
    release_latency = 24;
    release_spread  = 16;

    rate_random = (rate_spread < rate_single) ? rate_spread : rate_single;
    lowest = (rate_full < rate_random) ? rate_full : rate_random;
    lowest = (rate_short < lowest) ? rate_short : lowest;
    lowest = (rate_mixed < lowest) ? rate_mixed : lowest;
    figure("ingress_beats_per_kcycle_80", rate_short);
    figure("ingress_beats_per_kcycle_2048", rate_full);
    figure("ingress_beats_per_kcycle_mixed", rate_mixed);
    figure("ingress_beats_per_kcycle_random", rate_random);
    figure("ingress_beats_per_kcycle", lowest);

    workload_tail();
    workload_flushes();
    workload_close_backlog();
    final_audit();
    figure("header_latency_mean_80", latency_mean(1));
    figure("header_latency_max_80", header_latency_max[1]);
    figure("header_latency_mean_2048", latency_mean(2));
    figure("header_latency_max_2048", header_latency_max[2]);
    figure("header_latency_mean_mixed", latency_mean(3));
    figure("header_latency_max_mixed", header_latency_max[3]);
    for (int phase = 1; phase < PHASES; phase++) begin
      note_longest_wait(phase);
    end
  endtask

  task automatic test_minpkt();
    int lowest;
    int rate;
    start_run(0.52);
    scheduler_mode  = SCHEDULE_PROMPT;
    release_mode    = RELEASE_PROMPT;
    release_latency = 8;
    release_spread  = 8;

    set_traffic(SIZE_FIXED, 64, 64, QUEUE_RANDOM, 0, 15);
    generators(1);
    wait_cycles(200);
    open_window();
    wait_cycles(3000);
    window_open = 0;
    figure("minpkt_per_kcycle", lowest_rate(1));
    drain(4000);

    // One backlogged queue dequeued alone
    scheduler_mode = SCHEDULE_HOLD;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 100; i++) begin
        void'(send_packet(p, 5, 64, 0));
      end
    end
    while (!(ports_ready_only())) begin
      @(posedge clk_core);
    end
    wait_cycles(32);
    for (int p = 0; p < PORTS; p++) begin
      header_rate_beats[p] = 0;
    end
    header_rate_on = 1;
    scheduler_mode = SCHEDULE_DRAIN;
    wait_cycles(500);
    header_rate_on = 0;
    lowest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      rate = (header_rate_beats[p] < 2) ? 0
           : ((header_rate_beats[p] - 1) * 1000) / (header_last_edge[p] - header_first_edge[p]);
      if (rate < lowest) lowest = rate;
    end
    figure("header_drain_beats_per_kcycle", lowest);
    final_audit();
  endtask

  // Every packet reported
  function automatic bit ports_ready_only();
    for (int p = 0; p < PORTS; p++) begin
      if (offer_packet[p] != 0 || script[p].size() != 0) return 0;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        if (waiting_report[p][q].size() != 0) return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_reported(int id, int timeout);
    int waited;
    waited = 0;
    while (!packets[id].reported) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("packet %0d on port %0d queue %0d is not reported within %0d cycles", id,
                       packets[id].port, packets[id].queue, timeout));
        return;
      end
    end
  endtask

  task automatic wait_delivered(int id, int timeout);
    int waited;
    waited = 0;
    while (!packets[id].delivered) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("header of packet %0d on port %0d queue %0d does not leave within %0d cycles", id,
                       packets[id].port, packets[id].queue, timeout));
        return;
      end
    end
  endtask

  // A lone held header is flushed between three quarters of FLUSH_DELAY and
  // FLUSH_DELAY rounded up to four, and then leaves within the idle path time.
  task automatic held_header_check(int delay, int port, int queue, output int latency);
    int id;
    int earliest;
    int latest;
    register_write(REG_FLUSH_DELAY, delay);
    id = send_packet(port, queue, 80, 0);
    wait_reported(id, 200);
    dequeue_explicit[port].push_back(queue);
    wait_delivered(id, delay + 2000);
    latency  = packets[id].header_edge - packets[id].dequeue_edge;
    earliest = (3 * delay) / 4;
    latest   = ((delay + 3) / 4) * 4 + 160;
    if (latency < earliest || latency > latest) begin
      fail($sformatf("held header left %0d cycles after its dequeue with FLUSH_DELAY %0d, expected %0d to %0d",
                     latency, delay, earliest, latest));
    end
  endtask

  // The held header's port takes 2,048-byte packets to its other queues at
  // one beat per cycle, so its payload path is never idle.
  task automatic busy_port_held_header(int port, int queue, int flush_delay, output int latency);
    int id;
    int need;
    int limit;
    register_write(REG_FLUSH_DELAY, flush_delay);
    scheduler_mode = SCHEDULE_HOLD;
    need = (100 - chunk_fill(port, queue) + CHUNK_BYTES) % CHUNK_BYTES;
    if (need == 0) need = 100;
    id = send_packet(port, queue, 64 + need, 0);
    wait_reported(id, 200);
    dequeue_todo[port].delete();

    size_mode[port]    = SIZE_FIXED;
    size_low[port]     = 2048;
    queue_mode[port]   = QUEUE_RANGE;
    queue_low[port]    = queue + 1;
    queue_high[port]   = queue + QUEUES_PER_PORT - 1;
    generate_on[port]     = 1;
    generate_budget[port] = -1;
    scheduler_mode = SCHEDULE_PROMPT;
    wait_cycles(1000);

    dequeue_explicit[port].push_back(queue);
    wait_dequeued(id, 100);
    limit = flush_delay + BUSY_FLUSH_MARGIN;
    wait_delivered(id, limit);
    generators(0);
    drain(8000);
    latency = packets[id].header_edge - packets[id].dequeue_edge;
    scheduler_mode = SCHEDULE_HOLD;
  endtask

  task automatic test_latency();
    int sizes [16] = '{64, 65, 80, 127, 128, 143, 144, 191, 192, 193, 500, 1000, 1983, 2047, 2048, 1500};
    int id;
    int latency;
    int ids [3];
    start_run(0.81);
    clear_latency_statistics();
    scheduler_mode = SCHEDULE_HOLD;
    release_mode   = RELEASE_PROMPT;

    current_phase = 1;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 16; i++) begin
        id = send_packet((i + round) % PORTS, (i * 5 + round) % QUEUES_PER_PORT, sizes[i], 0);
        wait_reported(id, 400);
        wait_cycles(12);
      end
    end
    current_phase = 0;
    figure("enq_latency_cycles", enq_latency_max[1]);
    drain(4000);

    held_header_check(256, 1, 3, latency);
    figure("held_header_latency_cycles", latency);
    held_header_check(40, 2, 6, latency);
    held_header_check(700, 3, 9, latency);

    // Three held headers
    register_write(REG_FLUSH_DELAY, 3000);
    for (int i = 0; i < 3; i++) begin
      ids[i] = send_packet(0, 12, 80, 0);
    end
    wait_reported(ids[2], 400);
    for (int i = 0; i < 3; i++) begin
      dequeue_explicit[0].push_back(12);
    end
    wait_delivered(ids[2], 600);

    register_write(REG_FLUSH_DELAY, 256);
    final_audit();
  endtask

  // Open chunks to 127 bytes
  task automatic fill_chunks_to_127();
    int need;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        need = (127 - chunk_fill(p, q) + CHUNK_BYTES) % CHUNK_BYTES;
        if (need > 0) begin
          void'(send_packet(p, q, 64 + need, 0));
        end
      end
    end
    while (!ports_ready_only()) begin
      @(posedge clk_core);
    end
  endtask

  task automatic close_burst(int second_length, output int stalls);
    int offered [PORTS];
    int accepted [PORTS];
    scheduler_mode = SCHEDULE_HOLD;
    fill_chunks_to_127();
    wait_cycles(20);
    open_window();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        void'(send_packet(p, q, second_length, 0));
      end
    end
    while (!ports_ready_only()) begin
      @(posedge clk_core);
    end
    window_open = 0;
    stalls = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (window_offered[p] - window_accepted[p] > stalls) begin
        stalls = window_offered[p] - window_accepted[p];
      end
    end
    drain(6000);
  endtask

  task automatic test_closes();
    int stalls;
    int id;
    int first;
    int need;
    int queue;
    int a_ids [PORTS];
    start_run(0.23);
    release_mode    = RELEASE_PROMPT;
    release_latency = 4;
    release_spread  = 4;

    // Close bursts
    close_burst(80, stalls);
    figure("close_burst_80_stall_cycles", stalls);
    if (stalls != 0) begin
      fail($sformatf("80-byte close burst stalled ingress for %0d cycles, expected none", stalls));
    end
    close_burst(193, stalls);
    figure("close_burst_193_stall_cycles", stalls);
    if (stalls > 42) begin
      fail($sformatf("193-byte close burst stalled ingress for %0d cycles, expected at most 42", stalls));
    end

    // Segment count of 255
    register_write(REG_FLUSH_DELAY, 16);
    scheduler_mode       = SCHEDULE_PROMPT;
    hold_release_port[0] = 1;
    hold_release_queue[0] = 3;
    need = SEGMENT_BYTES - queue_offset[0][3];
    if (need > 1700) begin
      void'(send_packet(0, 3, 64 + 1000, 0));
      need = need - 1000;
    end
    void'(send_packet(0, 3, 64 + need + 200, 0));
    for (int i = 0; i < 254; i++) begin
      id = send_packet(0, 3, 65, 0);
    end
    for (int p = 1; p < PORTS; p++) begin
      size_mode[p]  = SIZE_FIXED;
      size_low[p]   = 2048;
      queue_mode[p] = QUEUE_RANDOM;
      generate_on[p]     = 1;
      generate_budget[p] = -1;
    end
    wait_delivered(id, 20000);
    hold_release_port[0] = 0;
    generators(0);
    while (release_held.size() > 0) begin
      release_items.push_back(release_held.pop_front());
    end
    drain(8000);

    // Flush meeting a close
    register_write(REG_FLUSH_DELAY, 6);
    scheduler_mode = SCHEDULE_HOLD;
    for (int delay = 0; delay < 24; delay++) begin
      queue = delay % QUEUES_PER_PORT;
      for (int p = 0; p < PORTS; p++) begin
        need = (CHUNK_BYTES - chunk_fill(p, queue) - 28 + CHUNK_BYTES) % CHUNK_BYTES;
        if (need == 0) need = CHUNK_BYTES;
        a_ids[p] = send_packet(p, queue, 64 + need, 0);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_reported(a_ids[p], 600);
      end
      for (int p = 0; p < PORTS; p++) begin
        dequeue_explicit[p].push_back(queue);
      end
      wait_cycles(4 + delay);
      for (int p = 0; p < PORTS; p++) begin
        a_ids[p] = send_packet(p, queue, 64 + ((delay % 2 == 0) ? 28 : 40), 0);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_reported(a_ids[p], 600);
        dequeue_explicit[p].push_back(queue);
      end
    end
    drain(6000);
    register_write(REG_FLUSH_DELAY, 256);
    final_audit();
  endtask

  task automatic test_refcount();
    int id_first;
    int id_cross;
    int need;
    int segment;
    int key;
    int storm_port;
    int storm_queue;
    release_item_t item;
    release_transfer_t transfer;
    start_run(0.66);
    register_write(REG_FLUSH_DELAY, 12);
    scheduler_mode  = SCHEDULE_PROMPT;
    release_mode    = RELEASE_PROMPT;
    release_latency = 2;
    release_spread  = 6;

    // Increments meeting releases
    for (int p = 0; p < PORTS; p++) begin
      size_mode[p]  = SIZE_RANGE;
      size_low[p]   = 65;
      size_high[p]  = 300;
      queue_mode[p] = QUEUE_FIXED;
      queue_low[p]  = 3 * p;
    end
    generators(1);
    wait_cycles(2500);

    // Both lanes release the same segment.
    release_mode = RELEASE_PAIRS;
    set_traffic(SIZE_RANGE, 65, 200, QUEUE_RANGE, 0, 1);
    wait_cycles(2000);

    // Release storm in each bank, met by increments from every port
    for (int bank = 0; bank < 4; bank++) begin
      storm_port  = -1;
      storm_queue = -1;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES_PER_PORT; q++) begin
          segment = position_segment[position_key(p, q, queue_sequence[p][q])];
          if (storm_port < 0 && segment >= 0 && segment % 4 == bank
              && queue_packets[p][q] < 120 && queue_offset[p][q] < 1800) begin
            storm_port  = p;
            storm_queue = q;
          end
        end
      end
      if (storm_port < 0) begin
        fail($sformatf("bench found no queue with its segment in count bank %0d for a release storm", bank));
        continue;
      end

      generators(0);
      set_traffic(SIZE_FIXED, 65, 65, QUEUE_RANGE, storm_queue, storm_queue);
      generate_on[storm_port] = 1;
      release_mode = RELEASE_HOLD;
      wait_cycles(600);

      set_traffic(SIZE_FIXED, 65, 65, QUEUE_RANGE, 0, QUEUES_PER_PORT - 1);
      generators(1);
      release_mode    = RELEASE_PAIRS;
      release_latency = 0;
      release_spread  = 0;
      wait_cycles(400);
      generators(0);
      drain(6000);
    end

    // Release meeting a stale release
    need = SEGMENT_BYTES - queue_offset[2][9];
    if (need > 1700) begin
      void'(send_packet(2, 9, 64 + 1000, 0));
      need = need - 1000;
    end
    if (need > 200) begin
      void'(send_packet(2, 9, 64 + need - 100, 0));
    end
    hold_release_port[2]  = 1;
    hold_release_queue[2] = 9;
    id_cross = send_packet(2, 9, 64 + 300, 0);
    wait_cycles(10);
    hold_release_port[2] = 0;
    drain(6000);
    if (!packets[id_cross].crossing || release_held.size() != 2) begin
      fail("bench could not set up the collision of a release with a stale release");
    end else begin
      item = release_held.pop_front();
      transfer.valid0   = 1;
      transfer.segment0 = item.segment;
      transfer.key0     = item.key;
      transfer.stale0   = 0;
      transfer.valid1   = 1;
      transfer.segment1 = item.segment;
      transfer.key1     = -1;
      transfer.stale1   = 1;
      release_injected.push_back(transfer);
      release_items.push_back(release_held.pop_front());
      drain(2000);
      register_expect(REG_STALE_RELEASES, 1);
    end

    // Four lanes meeting on one bank
    // Queues 5 to 8 cross twice, so that their open segments come from the
    // free pool rather than from the initialisation, which gives every port
    // segments of one bank.
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 5; q <= 8; q++) begin
        need = 2 * SEGMENT_BYTES + 128 - queue_offset[p][q];
        while (need > 0) begin
          void'(send_packet(p, q, 64 + ((need > SEGMENT_BYTES - 64) ? SEGMENT_BYTES - 64 : need), 0));
          need = need - (SEGMENT_BYTES - 64);
        end
      end
    end
    drain(6000);
    for (int bank = 0; bank < 4; bank++) begin
      lanes_meeting(bank);
    end
    for (int bank = 0; bank < 4; bank++) begin
      release_queue_fill(bank);
    end
    register_write(REG_FLUSH_DELAY, 256);
    final_audit();
  endtask

  // Every port sends 80-byte packets into a segment of one bank, each
  // followed by a header-only packet, so that the four descriptor lanes ask
  // the bank for an increment in the same cycle. Held releases of those
  // segments then reach the bank too, and the lane last in its round robin
  // still holds its increment when the next descriptor arrives. A bank in
  // which some port has no known open segment is skipped.
  task automatic lanes_meeting(int bank);
    int queue [PORTS];
    int segment;
    bit found;
    for (int p = 0; p < PORTS; p++) begin
      found = 0;
      for (int q = 0; q < QUEUES_PER_PORT && !found; q++) begin
        segment = position_segment[position_key(p, q, queue_sequence[p][q])];
        if (segment >= 0 && segment % 4 == bank && queue_offset[p][q] > 0 && queue_offset[p][q] <= 1200) begin
          queue[p] = q;
          found    = 1;
        end
      end
      if (!found) return;
    end
    release_mode = RELEASE_HOLD;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_packet(p, queue[p], 80, 0));
        void'(send_packet(p, (queue[p] + 1) % QUEUES_PER_PORT, 64, 0));
      end
    end
    wait_cycles(180);
    release_mode    = RELEASE_PAIRS;
    release_latency = 0;
    release_spread  = 0;
    drain(6000);
  endtask

  // The ports send 65-byte packets into a segment of one bank while the held
  // releases of the same segments arrive in pairs. The increments keep the
  // release token away from the bank, so its release queue fills to the
  // admission limit of eight entries. A port with no known open segment in
  // the bank sits the case out.
  task automatic release_queue_fill(int bank);
    int queue [PORTS];
    int segment;
    int need;
    for (int p = 0; p < PORTS; p++) begin
      queue[p] = -1;
      for (int q = 0; q < QUEUES_PER_PORT && queue[p] < 0; q++) begin
        segment = position_segment[position_key(p, q, queue_sequence[p][q])];
        if (segment >= 0 && segment % 4 == bank && queue_offset[p][q] > 0 && queue_offset[p][q] <= 1900
            && queue_packets[p][q] < 160) begin
          queue[p] = q;
        end
      end
    end

    release_mode = RELEASE_HOLD;
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (queue[p] >= 0) void'(send_packet(p, queue[p], 65, 0));
      end
    end
    wait_cycles(250);

    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (queue[p] >= 0) void'(send_packet(p, queue[p], 65, 0));
      end
    end
    release_mode    = RELEASE_PAIRS;
    release_latency = 0;
    release_spread  = 0;
    drain(6000);

    // Leave the segments, so that a lost release keeps one from the pool
    // and FREE_SEGMENTS at the end of the run shows it.
    for (int p = 0; p < PORTS; p++) begin
      if (queue[p] >= 0) begin
        need = SEGMENT_BYTES + 128 - queue_offset[p][queue[p]];
        while (need > 0) begin
          void'(send_packet(p, queue[p], 64 + ((need > SEGMENT_BYTES - 64) ? SEGMENT_BYTES - 64 : need), 0));
          need = need - (SEGMENT_BYTES - 64);
        end
      end
    end
    drain(6000);
  endtask

  task automatic test_exhaust();
    int waited;
    int stalled;
    int lowest;
    int free_now;
    int packets_start [PORTS];
    int held;
    start_run(0.44);

    // Header slots run out
    scheduler_mode = SCHEDULE_HOLD;
    release_mode   = RELEASE_PROMPT;
    set_traffic(SIZE_FIXED, 64, 64, QUEUE_RANDOM, 0, 15);
    for (int p = 0; p < PORTS; p++) begin
      packets_start[p] = reports_seen[p];
    end
    generators(1);
    stalled = 0;
    waited  = 0;
    while (stalled < 200 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
      stalled = (ing_ready[0] || ing_ready[1] || ing_ready[2] || ing_ready[3]) ? 0 : stalled + 1;
    end
    lowest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      held = reports_seen[p] - packets_start[p];
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        held += waiting_report[p][q].size();
      end
      if (held > SLOTS_PER_PORT) begin
        fail($sformatf("port %0d holds %0d packets with %0d header slots", p, held, SLOTS_PER_PORT));
      end
      if (held < lowest) lowest = held;
    end
    figure("packets_held_without_dequeue", lowest);
    drain(6000);

    // Segment pool runs out
    scheduler_mode = SCHEDULE_PROMPT;
    release_mode   = RELEASE_HOLD;
    set_traffic(SIZE_FIXED, 2048, 2048, QUEUE_RANDOM, 0, 15);
    generators(1);
    stalled = 0;
    waited  = 0;
    while (stalled < 1000 && waited < 200000) begin
      @(posedge clk_core);
      waited++;
      stalled = (ing_ready[0] || ing_ready[1] || ing_ready[2] || ing_ready[3]) ? 0 : stalled + 1;
    end
    register_expect(REG_FREE_SEGMENTS, 0);
    figure("exhaustion_cycles", waited);
    release_mode = RELEASE_PROMPT;
    wait_cycles(3000);
    final_audit();
  endtask

  task automatic test_errors();
    start_run(0.71);
    scheduler_mode  = SCHEDULE_PROMPT;
    release_mode    = RELEASE_PROMPT;
    release_latency = 16;
    release_spread  = 32;

    set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
    set_faults(15, 8, 10, 5, 10, 20, 6);
    generators(1);
    wait_cycles(4000);
    register_read(REG_PACKET_ERRORS);
    register_read(12'(REG_PACKET_ERRORS + 12));

    // Back-to-back 16-byte runts.
    generators(0);
    drain(6000);
    set_traffic(SIZE_FIXED, 16, 16, QUEUE_RANDOM, 0, 15);
    set_faults(0, 0, 0, 0, 0, 0, 1);
    generators(1);
    open_window();
    wait_cycles(400);
    window_open = 0;
    figure("runts_per_kcycle", lowest_rate(1));
    generators(0);
    drain(6000);

    // Runts of every length
    for (int length = 1; length < 64; length++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_packet(p, length % QUEUES_PER_PORT, length, length % 3 == 0));
      end
    end
    drain(6000);

    // Packets around the cut
    for (int p = 0; p < PORTS; p++) begin
      void'(send_packet(p, 1, 2048, 0));
      void'(send_packet(p, 2, 2049, 0));
      script[p].push_back(-1);
      void'(send_packet(p, 3, 2063, 1));
      void'(send_packet(p, 4, 2064, 0));
      void'(send_packet(p, 5, 2065, 0));
      script[p].push_back(-1);
      script[p].push_back(-1);
      void'(send_packet(p, 6, 4096, 0));
      void'(send_packet(p, 7, 63, 0));
      void'(send_packet(p, 8, 1, 1));
      void'(send_packet(p, 9, 64, 1));
    end
    final_audit();
  endtask

  task automatic test_backpressure();
    start_run(0.58);
    scheduler_mode    = SCHEDULE_RANDOM;
    scheduler_percent = 70;
    release_mode      = RELEASE_PROMPT;
    release_latency   = 10;
    release_spread    = 60;

    set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
    set_faults(0, 0, 3, 0, 10, 10, 4);
    hdr_ready_mode  = READY_STRETCH;
    hdr_stretch_on  = 60;
    hdr_stretch_off = 80;
    mw_ready_mode   = READY_STRETCH;
    mw_stretch_on   = 40;
    mw_stretch_off  = 60;
    generators(1);
    wait_cycles(4000);

    hdr_ready_mode    = READY_RANDOM;
    hdr_ready_percent = 50;
    mw_ready_mode     = READY_RANDOM;
    mw_ready_percent  = 50;
    set_traffic(SIZE_RANGE, 64, 400, QUEUE_RANGE, 0, 3);
    wait_cycles(3000);
    final_audit();
  endtask

  task automatic test_registers();
    logic [11:0] unused [10] = '{12'h018, 12'h01C, 12'h050, 12'h05C, 12'h060, 12'h100, 12'h3FC, 12'h400,
                                 12'h814, 12'hFFC};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    logic [31:0] value;
    start_run(0.34);
    scheduler_mode = SCHEDULE_PROMPT;
    release_mode   = RELEASE_PROMPT;

    // Register map and ignored writes
    read_all_registers();
    register_write(REG_ID, 32'hFFFF_FFFF);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_FREE_SEGMENTS, 32'h0);
    register_write(REG_STALE_RELEASES, 32'hFFFF);
    for (int p = 0; p < PORTS; p++) begin
      register_write(12'(REG_EMPTY_DEQUEUES + 4 * p), 32'hFFFF);
      register_write(12'(REG_PACKET_ERRORS + 4 * p), 32'hFFFF);
      register_write(12'(REG_ENQUEUES + 4 * p), 32'hFFFF_FFFF);
    end
    read_all_registers();
    register_expect(REG_FREE_SEGMENTS, free_reference);
    register_expect(REG_FLUSH_DELAY, FLUSH_DELAY_RESET);
    register_write(REG_FLUSH_DELAY, 32'hFFFF_F123);
    register_expect(REG_FLUSH_DELAY, 32'h123);
    register_write(REG_FLUSH_DELAY, FLUSH_DELAY_RESET);
    foreach (patterns[i]) begin
      register_write(REG_SCRATCH, patterns[i]);
      register_expect(REG_SCRATCH, patterns[i]);
    end
    register_write(12'(REG_SCRATCH + 3), 32'hC0DE_0017);
    register_expect(12'(REG_SCRATCH + 2), 32'hC0DE_0017);
    foreach (unused[i]) begin
      register_write(unused[i], 32'hFFFF_FFFF);
      register_expect(unused[i], 0);
    end
    register_expect(REG_SCRATCH, 32'hC0DE_0017);
    register_expect(REG_ID, ID_VALUE);

    // Accesses during traffic
    set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
    set_faults(4, 2, 5, 0, 0, 10, 4);
    generators(1);
    for (int round = 0; round < 2; round++) begin
      read_all_registers();
      register_write(REG_FLUSH_DELAY, (round == 0) ? 16 : 300);
      register_read(REG_FLUSH_DELAY);
      register_write(REG_SCRATCH, random_word());
      register_read(REG_SCRATCH);
      register_read(REG_FREE_SEGMENTS);
    end
    register_write(REG_FLUSH_DELAY, 4000);
    wait_cycles(500);
    register_write(REG_FLUSH_DELAY, FLUSH_DELAY_RESET);

    // Register reset while idle
    reg_reset_assert(0.37);
    repeat (3) @(posedge clk_reg);
    reg_reset_release(0.61);
    register_expect(REG_SCRATCH, scratch_value);

    // Register reset during a read
    register_post(0, REG_ID, 0, CHECK_NONE, 0);
    @(posedge clk_reg);
    reg_reset_assert(0.52);
    repeat (2) @(posedge clk_reg);
    reg_reset_release(0.18);
    register_wait_done();
    register_write(REG_SCRATCH, 32'h0BAD_F00D);
    register_expect(REG_SCRATCH, 32'h0BAD_F00D);

    // Register reset during an acknowledge
    register_post(1, REG_SCRATCH, 32'h1357_9BDF, CHECK_NONE, 0);
    while (register_state != REGISTER_RETURN) begin
      @(posedge clk_reg);
    end
    reg_reset_assert(0.29);
    repeat (4) @(posedge clk_reg);
    reg_reset_release(0.73);
    register_wait_done();
    register_expect(REG_SCRATCH, 32'h1357_9BDF);

    // Register reset during a write
    register_post(1, REG_SCRATCH, 32'h2468_ACE0, CHECK_NONE, 0);
    @(posedge clk_reg);
    @(posedge clk_reg);
    reg_reset_assert(0.83);
    repeat (2) @(posedge clk_reg);
    reg_reset_release(0.44);
    register_wait_done();
    register_read(REG_SCRATCH);
    wait_cycles(1000);
    final_audit();
  endtask

  // Traffic on every interface, then a core reset between clock edges. The
  // read engine holds its releases, so that segments handed out after the
  // initialisation are in use and can be released stale after the reset.
  task automatic core_reset_case(real assert_fraction, int hold_cycles, real release_fraction, bit register_write_case);
    int free_now;
    int waited;
    scheduler_mode    = SCHEDULE_PROMPT;
    release_mode      = RELEASE_HOLD;
    release_latency   = 20;
    release_spread    = 20;
    hdr_ready_mode    = READY_RANDOM;
    hdr_ready_percent = 80;
    mw_ready_mode     = READY_RANDOM;
    mw_ready_percent  = 90;
    set_traffic(SIZE_MIX, 64, 2048, QUEUE_CYCLE, 0, 15);
    set_faults(0, 2, 3, 0, 5, 5, 3);
    generators(1);
    wait_cycles(1500);
    set_traffic(SIZE_FIXED, 2048, 2048, QUEUE_CYCLE, 0, 15);
    wait_cycles(7000);
    while (register_state != REGISTER_IDLE || register_queue.size() != 0) begin
      @(posedge clk_core);
    end

    core_reset_assert(assert_fraction);
    generators(0);
    wait_cycles(10);
    if (register_write_case) begin
      register_post(1, REG_SCRATCH, 32'h5EED_0001 + life, CHECK_NONE, 0);
    end else begin
      register_post(0, REG_STATUS, 0, CHECK_EXACT, 1);
    end
    wait_cycles(hold_cycles);
    core_reset_release(release_fraction);
    wait_init();
    register_wait_done();
    if (longint'(register_ack_time * 1000.0) < edge_ps(first_ready_edge - 1)) begin
      fail("a register request pending across the core reset was acknowledged before the initialisation ended");
    end

    // First accesses taken
    waited = 0;
    while (stale_taken < stale_after_reset || empty_taken[0] == 0 || empty_taken[1] == 0 ||
           empty_taken[2] == 0 || empty_taken[3] == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("a transfer offered through the core reset is not taken after the initialisation");
        break;
      end
    end
    hdr_ready_mode = READY_ALWAYS;
    mw_ready_mode  = READY_ALWAYS;
    drain(6000);
    for (int p = 0; p < PORTS; p++) begin
      register_expect(12'(REG_EMPTY_DEQUEUES + 4 * p), 1);
    end
    register_expect(REG_STALE_RELEASES, stale_after_reset);
    if (register_write_case) begin
      register_expect(REG_SCRATCH, 32'h5EED_0001 + life);
    end else begin
      register_expect(REG_SCRATCH, 0);
    end
    register_expect(REG_FLUSH_DELAY, FLUSH_DELAY_RESET);
    prime_queues();
    read_free_segments(free_now);
    if (free_now != free_reference) begin
      fail($sformatf("FREE_SEGMENTS is %0d after the core reset and priming, %0d before", free_now, free_reference));
    end
    figure($sformatf("phase_release_edges_reset%0d", life - 1), phase_release_edges);
  endtask

  // Every ingress holds a packet past the cut (SEGMENT_BYTES), some beats
  // into the tail that it drops, and short of the last beat.
  function automatic bit tails_dropping();
    for (int p = 0; p < PORTS; p++) begin
      if (offer_packet[p] == 0 || offer_beat[p] < SEGMENT_BYTES / 16 + 16 ||
          offer_beat[p] > packets[offer_packet[p]].beats - 8) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic test_core_reset();
    real assert_at  [3] = '{0.29, 0.61, 0.83};
    int  hold       [3] = '{40, 40, 2};
    real release_at [3] = '{0.87, 0.50, 0.13};
    int  waited;
    start_run(0.13);
    reset_offers_enabled = 1;
    for (int i = 0; i < 3; i++) begin
      core_reset_case(assert_at[i], hold[i], release_at[i], i != 1);
    end

    // Reset right after a flush
    // Priming after the reset starts with a 16-byte flush of queue 0, which
    // the 100-byte flush of that queue just before the reset must not hide.
    reset_offers_enabled = 0;
    scheduler_mode       = SCHEDULE_PROMPT;
    release_mode         = RELEASE_PROMPT;
    for (int p = 0; p < PORTS; p++) begin
      void'(send_packet(p, 0, 164, 0));
    end
    drain(6000);
    core_reset_assert(0.37);
    wait_cycles(10);
    core_reset_release(0.62);
    wait_init();
    prime_queues();

    // Reset while every ingress drops the tail of a cut packet, from sources
    // that start over at the reset: the first packet after the reset, the
    // priming's, must be taken. The scheduler holds its dequeues, so that
    // none is offered through the reset.
    scheduler_mode = SCHEDULE_HOLD;
    for (int p = 0; p < PORTS; p++) begin
      void'(send_packet(p, p + 1, 2 * SEGMENT_BYTES, 0));
    end
    waited = 0;
    while (!tails_dropping()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("the ingresses are not all in the dropped tail of a cut packet within 2000 cycles");
        break;
      end
    end
    reset_abandons_offers = 1;
    core_reset_assert(0.52);
    wait_cycles(10);
    reset_abandons_offers = 0;
    scheduler_mode        = SCHEDULE_PROMPT;
    core_reset_release(0.31);
    wait_init();
    prime_queues();
    generators(1);
    set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
    wait_cycles(1000);
    final_audit();
  endtask

  task automatic wait_dequeued(int id, int timeout);
    int waited;
    waited = 0;
    while (packets[id].dequeue_edge == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("packet %0d on port %0d queue %0d is not dequeued within %0d cycles", id,
                       packets[id].port, packets[id].queue, timeout));
        return;
      end
    end
  endtask

  // Packet A leaves bytes 0 to 102 of a chunk open and its header held, so
  // a flush is requested at once. Packet B of the same queue then closes
  // that chunk with idle cycles between its beats. Which of the flush and
  // the close writes first is free, and the shadow memory judges both.
  task automatic flush_meeting(int delay, int stall);
    int first [PORTS];
    int second [PORTS];
    int queue [PORTS];
    int need;
    for (int p = 0; p < PORTS; p++) begin
      queue[p] = (delay + 3 * p) % QUEUES_PER_PORT;
      need     = (CHUNK_BYTES - chunk_fill(p, queue[p])) % CHUNK_BYTES;
      if (need > 0) begin
        void'(send_packet(p, queue[p], 64 + need, 0));
      end
    end
    drain(4000);

    for (int p = 0; p < PORTS; p++) begin
      first[p] = send_packet(p, queue[p], 167, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_dequeued(first[p], 400);
    end
    wait_cycles(delay);
    for (int p = 0; p < PORTS; p++) begin
      stall_percent[p] = stall;
      second[p] = send_packet(p, queue[p], 765, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_delivered(second[p], 3000);
    end
    set_faults(0, 0, 0, 0, 0, 0, 1);
  endtask

  task automatic test_flush();
    int need;
    int first;
    int second;
    int latency;
    int longest;
    start_run(0.47);
    release_mode    = RELEASE_PROMPT;
    release_latency = 8;
    release_spread  = 12;

    // Held headers on a port at full rate
    longest = 0;
    for (int p = 0; p < PORTS; p++) begin
      busy_port_held_header(p, 5 * p % QUEUES_PER_PORT, 64, latency);
      if (latency > longest) longest = latency;
    end
    figure("busy_held_header_latency_cycles", longest);

    scheduler_mode = SCHEDULE_PROMPT;
    register_write(REG_FLUSH_DELAY, 0);

    // Chunk 0 of a new segment, flush meeting a stalled close
    for (int delay = 0; delay < 8; delay++) begin
      need = SEGMENT_BYTES - queue_offset[3][4];
      if (need > SEGMENT_BYTES - 64) begin
        void'(send_packet(3, 4, 64 + 1000, 0));
        need = need - 1000;
      end
      void'(send_packet(3, 4, 64 + need, 0));
      drain(4000);
      first = send_packet(3, 4, 167, 0);
      wait_dequeued(first, 400);
      wait_cycles(delay);
      stall_percent[3] = 50;
      second = send_packet(3, 4, 765, 0);
      wait_delivered(second, 3000);
      stall_percent[3] = 0;
      drain(4000);
    end

    // Every offset of the close against the flush
    for (int delay = 0; delay < 16; delay++) begin
      flush_meeting(delay, (delay % 2 == 0) ? 50 : 25);
    end
    register_write(REG_FLUSH_DELAY, 4);
    for (int delay = 0; delay < 8; delay++) begin
      flush_meeting(delay, 50);
    end

    // Random traffic with idle cycles between beats
    for (int round = 0; round < 2; round++) begin
      register_write(REG_FLUSH_DELAY, (round == 0) ? 0 : 8);
      set_traffic(SIZE_RANGE, 65, 900, QUEUE_RANGE, 0, 3);
      set_faults(0, 0, 0, 0, 50, 10, 6);
      generators(1);
      wait_cycles(3000);
      set_traffic(SIZE_MIX, 64, 2048, QUEUE_RANDOM, 0, 15);
      wait_cycles(2000);
      generators(0);
      drain(8000);
      set_faults(0, 0, 0, 0, 0, 0, 1);
    end
    register_write(REG_FLUSH_DELAY, 256);
    final_audit();
  endtask

  // Every port at one beat per cycle to random queues while held headers
  // are flushed, a window for each length distribution and FLUSH_DELAY in
  // unbroken traffic, each after its own settling time. A held beat fails.
  task automatic test_flush_rate();
    int delays [4] = '{0, 4, 16, 64};
    string names [2] = '{"2048", "uniform"};
    int only_delay;
    string only_lengths;
    int settle;
    int length;
    int rate;
    int lowest;
    int flushes;
    if (!$value$plusargs("flush_delay=%d", only_delay)) only_delay = -1;
    if (!$value$plusargs("lengths=%s", only_lengths)) only_lengths = "";
    if (!$value$plusargs("settle=%d", settle)) settle = 1000;
    if (!$value$plusargs("window=%d", length)) length = 2500;
    cycle_limit = 20000 + 8 * (settle + length);

    start_run(0.29);
    scheduler_mode  = SCHEDULE_PROMPT;
    release_mode    = RELEASE_PROMPT;
    release_latency = 4;
    release_spread  = 16;

    // Every open chunk at 112 bytes. A 2,048-byte packet then leaves 48 or
    // 112 bytes open, and the first payload beat of every second packet of
    // a queue closes a chunk right behind the close of the packet before.
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        void'(send_packet(p, q, 64 + (112 - chunk_fill(p, q) + CHUNK_BYTES) % CHUNK_BYTES, 0));
      end
    end
    drain(4000);

    lowest = 1000;
    foreach (names[k]) begin
      foreach (delays[i]) begin
        if ((only_delay >= 0 && delays[i] != only_delay) || (only_lengths != "" && names[k] != only_lengths)) begin
          continue;
        end
        register_write(REG_FLUSH_DELAY, delays[i]);
        if (k == 0) begin
          set_traffic(SIZE_FIXED, 2048, 2048, QUEUE_RANDOM, 0, 15);
          window_case = $sformatf("FLUSH_DELAY %0d, 2,048-byte packets", delays[i]);
        end else begin
          set_traffic(SIZE_RANGE, 65, 2048, QUEUE_RANDOM, 0, 15);
          window_case = $sformatf("FLUSH_DELAY %0d, lengths 65 to 2,048 bytes", delays[i]);
        end
        generators(1);
        wait_cycles(settle);

        flushes       = writes_short;
        window_strict = 1;
        ingress_window(0, length, rate);
        window_strict = 0;
        flushes = writes_short - flushes;
        if (rate < lowest) lowest = rate;
        if (flushes == 0) begin
          fail($sformatf("no flush write in the window, %s", window_case));
        end
        for (int p = 0; p < PORTS; p++) begin
          $display("NOTE flush_rate flush_delay=%0d lengths=%s port=%0d offered=%0d accepted=%0d first_held_edge=%0d flushes=%0d",
                   delays[i], names[k], p, window_offered[p], window_accepted[p], window_first_held[p], flushes);
        end
      end
    end
    figure("flush_ingress_beats_per_kcycle", lowest);
    register_write(REG_FLUSH_DELAY, 256);
    final_audit();
  endtask

  // ==========================================================================
  // Start of run
  // ==========================================================================

  task automatic clear_bench();
    failures        = 0;
    finishing       = 0;
    program_started = 0;
    life            = 0;
    cycle           = 0;
    core_edge_ps    = -1;
    core_edge_index = 0;
    core_reset_ps   = -1;
    reg_edge_ps     = -1;
    reg_reset_ps    = -1;
    checks_enabled  = 0;
    clocks_enabled  = 0;
    current_phase   = 0;
    next_packet     = 1;
    first_packet_of_life = 1;
    tile_in_reset   = 0;
    release_edge    = 0;
    divided_known   = 0;
    first_divided_edge = 0;
    half_edge       = 0;
    quarter_edge    = 0;
    init_complete   = 0;
    phase_release_edges = 0;
    init_cycles     = 0;
    phase_timeout_reported = 0;
    for (int i = 0; i < 9; i++) ready_seen[i] = 0;

    test_mode    = 0;
    scan_en      = 0;
    scan_in      = '0;
    mw_ready     = 1;
    rel_valid0   = 0;
    rel_valid1   = 0;
    rel_segment0 = 0;
    rel_segment1 = 0;
    reg_req      = 0;
    reg_write    = 0;
    reg_addr     = 0;
    reg_wdata    = 0;

    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p]        = 0;
      ing_data[p]         = '0;
      ing_sop[p]          = 0;
      ing_eop[p]          = 0;
      ing_empty[p]        = 0;
      ing_queue[p]        = 0;
      ing_error[p]        = 0;
      hdr_ready[p]        = 1;
      sch_deq_valid[p]    = 0;
      sch_deq_queue[p]    = 0;
      ing_taken[p]        = 0;
      offer_packet[p]     = 0;
      offer_beat[p]       = 0;
      offer_orphan[p]     = 0;
      gap_left[p]         = 0;
      last_runt_start[p]  = -1;
      generate_on[p]      = 0;
      generate_budget[p]  = -1;
      size_mode[p]        = SIZE_FIXED;
      size_low[p]         = 80;
      size_high[p]        = 80;
      queue_mode[p]       = QUEUE_RANDOM;
      queue_low[p]        = 0;
      queue_high[p]       = 15;
      queue_next[p]       = p;
      gap_percent[p]      = 0;
      gap_max[p]          = 1;
      stall_percent[p]    = 0;
      runt_percent[p]     = 0;
      long_percent[p]     = 0;
      marked_percent[p]   = 0;
      orphan_percent[p]   = 0;
      hold_release_port[p]  = 0;
      hold_release_queue[p] = 0;
      deq_taken[p]        = 0;
      deq_offer_empty[p]  = 0;
      empty_request[p]    = -1;
      drain_pointer[p]    = 0;
      header_packet[p]    = 0;
      header_beat[p]      = 0;
      header_sideband[p]  = '0;
      header_stray[p]     = 0;
      hdr_stretch_count[p] = 0;
      hdr_stretch_state[p] = 0;
      reports_seen[p]     = 0;
      errors_reported[p]  = 0;
      errors_completed[p] = 0;
      empty_taken[p]      = 0;
      window_offered[p]   = 0;
      window_accepted[p]  = 0;
      window_packets[p]   = 0;
      window_first_held[p] = -1;
      headers_beats_taken[p] = 0;
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        queue_sequence[p][q] = 0;
        queue_offset[p][q]   = 0;
        queue_packets[p][q]  = 0;
      end
    end
    for (int k = 0; k < POSITION_KEYS; k++) begin
      position_packets[k]  = 0;
      position_released[k] = 0;
      position_left[k]     = 0;
      position_segment[k]  = -1;
      position_sequence[k] = 0;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_generation[s] = 1;
      segment_written[s]    = 0;
      segment_claimed[s]    = 0;
      segment_top[s]        = -1;
      segment_key[s]        = -1;
      segment_rank[s]       = -1;
    end
    for (int b = 0; b < MEMORY_BYTES; b++) begin
      shadow_data[b]  = 0;
      shadow_stamp[b] = 0;
    end
    rank_counter       = 0;
    last_write_edge    = -10;
    last_write_segment = -1;
    last_write_chunk   = -1;
    last_write_strobe  = '0;

    scheduler_mode     = SCHEDULE_HOLD;
    scheduler_percent  = 100;
    hdr_ready_mode     = READY_ALWAYS;
    hdr_ready_percent  = 100;
    hdr_stretch_on     = 1;
    hdr_stretch_off    = 1;
    mw_ready_mode      = READY_ALWAYS;
    mw_ready_percent   = 100;
    mw_stretch_on      = 1;
    mw_stretch_off     = 1;
    mw_stretch_count   = 0;
    mw_stretch_state   = 0;
    release_mode       = RELEASE_PROMPT;
    release_latency    = 16;
    release_spread     = 16;
    release_offered    = 0;
    post_reset_release_valid = 0;
    reset_offers_pending     = 0;
    stale_after_reset  = 0;

    stale_taken               = 0;
    scratch_value             = 0;
    scratch_alternative       = 0;
    scratch_alternative_valid = 0;
    flush_delay_value         = FLUSH_DELAY_RESET;
    free_at_init              = -1;
    free_reference            = -1;

    register_state      = REGISTER_IDLE;
    register_low        = 0;
    register_wait       = 0;
    register_result     = 0;
    register_rdata_held = 0;
    register_posted     = 0;
    register_done       = 0;
    register_ack_time   = 0.0;

    service_posted    = 0;
    service_done      = 0;
    service_fraction  = 0.5;
    service_timeout   = 1000;
    service_value     = 0;
    window_open       = 0;
    window_strict     = 0;
    window_start      = 0;
    window_case       = "";
    writes_total      = 0;
    writes_partial    = 0;
    header_rate_on    = 0;
    reset_offers_enabled = 0;
    reset_abandons_offers = 0;
    first_ready_edge  = 0;
    clear_latency_statistics();
  endtask

  initial begin : main
    int unsigned seed;
    rst_core_n = 1;
    rst_reg_n  = 1;
    clear_bench();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    edge_margin_ns = period_ns / 20.0;
    reg_period_ns  = 10.03;
    reg_margin_ns  = 0.5;
    random_state   = 32'h1234_5678;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + int'(test_name[i]);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9E37_79B9);
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle_limit    = (test_name == "exhaust") ? 400000 : 80000;
    clocks_enabled = 1;

    program_started = 1;
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  function automatic bit known_test(string name);
    return name == "workload" || name == "minpkt" || name == "latency" || name == "closes" ||
           name == "refcount" || name == "exhaust" || name == "errors" || name == "backpressure" ||
           name == "registers" || name == "core_reset" || name == "flush" || name == "flush_rate";
  endfunction

  initial begin wait (program_started); if (test_name == "workload")     begin test_workload();     finish_run(); end end
  initial begin wait (program_started); if (test_name == "minpkt")       begin test_minpkt();       finish_run(); end end
  initial begin wait (program_started); if (test_name == "latency")      begin test_latency();      finish_run(); end end
  initial begin wait (program_started); if (test_name == "closes")       begin test_closes();       finish_run(); end end
  initial begin wait (program_started); if (test_name == "refcount")     begin test_refcount();     finish_run(); end end
  initial begin wait (program_started); if (test_name == "exhaust")      begin test_exhaust();      finish_run(); end end
  initial begin wait (program_started); if (test_name == "errors")       begin test_errors();       finish_run(); end end
  initial begin wait (program_started); if (test_name == "backpressure") begin test_backpressure(); finish_run(); end end
  initial begin wait (program_started); if (test_name == "registers")    begin test_registers();    finish_run(); end end
  initial begin wait (program_started); if (test_name == "core_reset")   begin test_core_reset();   finish_run(); end end
  initial begin wait (program_started); if (test_name == "flush")        begin test_flush();        finish_run(); end end
  initial begin wait (program_started); if (test_name == "flush_rate")   begin test_flush_rate();   finish_run(); end end

endmodule
