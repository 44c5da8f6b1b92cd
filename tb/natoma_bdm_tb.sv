// ============================================================================
// natoma_bdm_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module natoma_bdm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 32768;
  localparam int SETTINGS_DEPTH = 16;
  localparam int BURST_DEPTH    = 1024;
  localparam int MAX_SYMBOLS    = 512;

  // register map
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_LOOP_GAIN = 8'h04;
  localparam logic [7:0]  ADDR_STEP_COST = 8'h08;
  localparam logic [7:0]  ADDR_UNMAPPED  = 8'h0C;
  localparam logic [7:0]  ADDR_BURSTS    = 8'h10;
  localparam logic [7:0]  ADDR_SYMBOLS   = 8'h14;
  localparam logic [7:0]  ADDR_DROPS     = 8'h18;
  localparam logic [7:0]  ADDR_CUTS      = 8'h1C;
  localparam logic [7:0]  ADDR_STRAYS    = 8'h20;
  localparam logic [7:0]  ADDR_STALLS    = 8'h24;
  localparam logic [7:0]  ADDR_PAST_MAP  = 8'h28;
  localparam logic [31:0] ID_VALUE       = 32'h4E42_0101;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // settings file entries
  localparam int SETTING_STIMULUS_LINES = 0;
  localparam int SETTING_EXPECTED_LINES = 1;
  localparam int SETTING_BURSTS         = 2;
  localparam int SETTING_SYMBOLS        = 3;
  localparam int SETTING_DROPS          = 4;
  localparam int SETTING_CUTS           = 5;
  localparam int SETTING_STRAYS         = 6;
  localparam int SETTING_GAIN_RESET     = 7;
  localparam int SETTING_COST_RESET     = 8;
  localparam int SETTING_TIMED          = 9;
  localparam int SETTING_ORDER_PS       = 9;

  // minimum reset lengths
  localparam real CORE_RESET_NS = 80.0;
  localparam real FEC_RESET_NS  = 80.0;
  localparam real CFG_RESET_NS  = 120.0;

  // scan clock and the longest wait for a ready output after a reset
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int  READY_EDGES    = 16;

  // edges of its own clock from a pin's rise to the ready outputs in func
  localparam int  CORE_READY_EDGES = 4;
  localparam int  CFG_READY_EDGES  = 3;

  // The first burst after rst_core_n writes its first beat to the output FIFO
  // 18n + 37 clk_core cycles after the edge that accepts its last symbol, one
  // more for an odd n, and m_axis_tvalid rises at the fourth clk_fec edge after
  // that write.
  localparam int LONE_BASE_CYCLES   = 37;
  localparam int LONE_SYMBOL_CYCLES = 18;
  localparam int LONE_FEC_EDGES     = 4;

  // A lone burst keeps its output whole when rst_fec_n falls more than eleven
  // clk_core edges before its first FIFO write, its forward pass waiting for
  // the release, and loses the beats not yet taken when it falls later.
  localparam int FEC_KEEP_CYCLES = 11;

  // reset sweeps across an output FIFO transfer, in clk_core cycles from the
  // first write of a three-symbol burst
  localparam int SWEEP_SYMBOLS    = 3;
  localparam int SWEEP_CORE_FIRST = -4;
  localparam int SWEEP_FEC_FIRST  = -24;
  localparam int SWEEP_LAST       = 14;
  localparam int SWEEP_STEPS      = 3;

  // Register crossing rounds, in clk_core edges from the clk_cfg edge that
  // starts a round, clk_cfg edges being the even ones. The reset pin falls
  // inside one cycle from CROSSING_FIRST_STEP to CROSSING_LAST_STEP, at a
  // fraction of the cycle that moves from round to round. The first steps
  // fall before the start, so that the two clk_cfg edges that still take a
  // transfer move across every transfer of the round.
  localparam int CROSSING_FIRST_STEP    = -4;
  localparam int CROSSING_LAST_STEP     = 7;
  localparam int CROSSING_LEAD_EDGES    = 4;
  localparam int CROSSING_ACCEPT_EDGE   = 2;
  localparam int CROSSING_BEAT_EDGE     = 3;
  localparam int CROSSING_WRITE_EDGE    = 4;
  localparam int CROSSING_RESPONSE_EDGE = 6;
  localparam int CROSSING_CYCLES        = 10;

  // Stall rounds: held pairs of short bursts with the second frequency beat 0
  // to 8 cycles after the first burst's last symbol, then five bursts for the
  // four buffers with a reset when the last has waited a while. After a core
  // reset the port stays low for two more cycles, which STALLS counts.
  localparam int STALL_GAP_ROUNDS    = 9;
  localparam int STALL_RESET_ROUNDS  = 7;
  localparam int STALL_BUFFERS       = 4;
  localparam int STALL_RESET_AFTER   = 40;
  localparam int CORE_RELEASE_STALLS = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core       = 1'b0;
  logic        clk_cfg        = 1'b0;
  logic        clk_fec        = 1'b0;
  logic        scan_clk       = 1'b0;
  logic        rst_core_n     = 1'b1;
  logic        rst_cfg_n      = 1'b1;
  logic        rst_fec_n      = 1'b1;

  logic        scan_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  wire  [7:0]  scan_out;

  logic [31:0] s_axis_tdata   = 32'h0;
  logic [7:0]  s_axis_tuser   = 8'h00;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tvalid  = 1'b0;
  wire         s_axis_tready;

  wire  [15:0] m_axis_tdata;
  wire  [8:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready  = 1'b0;

  logic [7:0]  s_axil_awaddr  = 8'h00;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = 32'h0;
  logic [3:0]  s_axil_wstrb   = 4'h0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = 8'h00;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;

  natoma_bdm dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_fec        (clk_fec),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_fec_n      (rst_fec_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name      = "workload";
  real         period_ns      = 7.5;
  real         fec_period_ns  = 10.01;
  real         fec_phase_ns   = 3.3;
  real         drive_delay_ns = 0.9;
  real         watchdog_ns    = 2.0e6;
  int          seed           = 1;
  int          max_errors     = 1;
  bit          verbose        = 1'b0;
  int          error_count    = 0;
  int unsigned random_state   = 32'h2545_F491;
  bit          checks_on      = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %0d error(s) in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_cycle = 0;
  longint cfg_cycle  = 0;
  longint fec_cycle  = 0;

  // recent edge times, to place output events against both clocks
  localparam int EDGE_HISTORY = 256;
  real core_edge_ns [0:EDGE_HISTORY-1];
  real fec_edge_ns  [0:EDGE_HISTORY-1];

  // clk_fec edges after time_ns up to now
  function automatic int fec_edges_since(input real time_ns);
    int edges;
    edges = 0;
    while (edges < EDGE_HISTORY - 1 && fec_edge_ns[(fec_cycle - edges) % EDGE_HISTORY] > time_ns)
      edges++;
    return edges;
  endfunction

  // clk_cfg toggles on every rising clk_core edge of the same process, so
  // the two stay edge-aligned at any period
  task automatic run_core_clocks();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // clk_fec runs 0.1% slow, so its phase against clk_core sweeps every value
  // within a few microseconds
  task automatic run_fec_clock();
    #(fec_phase_ns);
    forever begin
      clk_fec = 1'b1;
      #(fec_period_ns / 2.0);
      clk_fec = 1'b0;
      #(fec_period_ns / 2.0);
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  endtask

  // inputs change a little after the edge of their clock
  task automatic align_core();
    @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  task automatic align_cfg();
    @(posedge clk_cfg);
    #(drive_delay_ns);
  endtask

  task automatic align_fec();
    @(posedge clk_fec);
    #(drive_delay_ns);
  endtask

  // --------------------------------------------------------------------------
  // Reset nets
  // --------------------------------------------------------------------------

  // Every domain that a pin reaches samples it with two stages on its own
  // tree clock, so the domain enters reset just after the second edge that
  // samples the pin low and leaves it just after the second that samples it
  // high. Registers with an asynchronous clear still run at those first two
  // edges, and synchronous resets act from the third. In scan mode the pins
  // act directly. Each clock process reads its nets before it moves them on.
  bit core_stage     = 1'b1;
  bit core_net       = 1'b1;
  bit cfg_stage      = 1'b1;
  bit cfg_net        = 1'b1;
  bit fec_stage      = 1'b1;
  bit fec_net        = 1'b1;
  bit core_fec_stage = 1'b1;
  bit core_fec_net   = 1'b1;
  bit core_fec_read  = 1'b1;

  // in reset at the last edge, and reset once since the start (state is
  // judged only from then)
  bit core_held      = 1'b0;
  bit cfg_held       = 1'b0;
  bit fec_held       = 1'b0;
  bit core_fec_held  = 1'b0;
  bit core_known     = 1'b0;
  bit cfg_known      = 1'b0;
  bit fec_known      = 1'b0;

  // edges of each domain since its pin last changed, for the messages
  bit core_pin_seen  = 1'b1;
  bit cfg_pin_seen   = 1'b1;
  bit fec_pin_seen   = 1'b1;
  int core_pin_edges = 0;
  int cfg_pin_edges  = 0;
  int fec_pin_edges  = 0;

  always @(posedge scan_clk) begin
    if (scan_mode) begin
      core_net       = core_stage;
      core_stage     = rst_core_n;
      cfg_net        = cfg_stage;
      cfg_stage      = rst_cfg_n;
      fec_net        = fec_stage;
      fec_stage      = rst_fec_n;
      core_fec_read  = core_fec_net;
      core_fec_net   = core_fec_stage;
      core_fec_stage = rst_core_n;
    end
  end

  function automatic string pin_edge(input string pin, input bit level, input int edges);
    return $sformatf("edge %0d after %s %s", edges, pin, level ? "rose" : "fell");
  endfunction

  // A pin changes at least 0.1 ns away from every clk_core and clk_fec edge,
  // so that the bench and the synchronizers agree on the edge that samples it.
  task automatic clear_of_edges();
    real last_core;
    real last_fec;
    forever begin
      last_core = core_edge_ns[core_cycle % EDGE_HISTORY];
      last_fec  = fec_edge_ns[fec_cycle % EDGE_HISTORY];
      if ($realtime - last_core >= 0.1 && last_core + period_ns - $realtime >= 0.1 &&
          $realtime - last_fec >= 0.1 && last_fec + fec_period_ns - $realtime >= 0.1)
        return;
      #(0.25);
    end
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  // stimulus line: {flags[3:0], gain[3:0], cost[11:0], idle[7:0], 3'b0, tlast, tuser[7:0], tdata[31:0]}
  // flags: bit 0 writes gain and cost before the beat, bit 1 holds the beat for the test,
  // bit 2 times the burst's first output beat against the next timed entry of the settings,
  // bit 3 expects the port to hold the beat back for cost clk_core cycles;
  // a crossing round sets its register to the gain or cost of the held burst's first symbol,
  // then writes that of its held beat
  logic [71:0] stimulus [0:STIMULUS_DEPTH-1];

  // expected line: {1'b0, agree, tlast, tuser[8:0], tdata[15:0]}
  logic [27:0] expected [0:EXPECTED_DEPTH-1];

  logic [31:0] settings [0:SETTINGS_DEPTH-1];

  int stimulus_lines  = 0;
  int expected_lines  = 0;
  int expected_bursts = 0;
  int burst_first  [0:BURST_DEPTH-1];
  int burst_length [0:BURST_DEPTH-1];
  longint burst_end_cycle [0:BURST_DEPTH-1];
  real burst_start_ns [0:BURST_DEPTH-1];

  task automatic load_case(input string name);
    string folder;
    int    start;

    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < SETTINGS_DEPTH; index++)
      settings[index] = 32'hFFFF_FFFF;
    $readmemh({folder, "settings.hex"}, settings);
    stimulus_lines = int'(settings[SETTING_STIMULUS_LINES]);
    expected_lines = int'(settings[SETTING_EXPECTED_LINES]);
    if (stimulus_lines <= 0 || stimulus_lines > STIMULUS_DEPTH || expected_lines < 0 || expected_lines > EXPECTED_DEPTH) begin
      fail({"case data unreadable in ", folder});
      $finish;
    end
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_lines - 1);
    if (expected_lines > 0)
      $readmemh({folder, "expected.hex"}, expected, 0, expected_lines - 1);

    // bursts of the expected stream
    expected_bursts = 0;
    start = 0;
    for (int index = 0; index < expected_lines; index++) begin
      if (expected[index][25]) begin
        burst_first[expected_bursts]     = start;
        burst_length[expected_bursts]    = index - start + 1;
        burst_end_cycle[expected_bursts] = -1;
        expected_bursts++;
        start = index + 1;
      end
    end
    if (start != expected_lines)
      fail("case data: expected stream does not end with tlast");
  endtask

  function automatic logic [7:0] burst_tag(input int burst);
    return expected[burst_first[burst]][23:16];
  endfunction

  // ==========================================================================
  // Input framing and counter model
  // ==========================================================================

  typedef enum {FRAME_WAIT, FRAME_BURST, FRAME_DISCARD} frame_state_t;

  // first burst opened after a core reset, timed to its first output beat
  bit     lone_armed      = 1'b0;
  int     lone_burst      = -1;
  int     lone_length     = 0;
  longint lone_last_cycle = -1;
  int     lone_cycles     = -1;
  int     lone_checked    = 0;
  int     timed_bursts    = 0;

  frame_state_t frame_state   = FRAME_WAIT;
  int           frame_symbols = 0;
  int           frame_burst   = 0;
  int           opened_bursts = 0;
  int           model_bursts  = 0;
  int           model_symbols = 0;
  int           model_drops   = 0;
  int           model_cuts    = 0;
  int           model_strays  = 0;

  int           input_accepted       = 0;
  longint       input_first_cycle    = -1;
  bit           input_waiting        = 1'b0;
  logic [40:0]  input_waiting_beat   = 41'h0;
  int           input_blocked_cycles = 0;
  bit           idle_window          = 1'b0;
  int           symbols_seen [0:63] = '{default: 0};
  int           bursts_seen  [0:63] = '{default: 0};

  function automatic void input_beat(input logic [31:0] data, input logic [7:0] user, input logic last);
    case (frame_state)
      FRAME_WAIT: begin
        if (!data[31]) begin
          model_strays++;
        end else if (last) begin
          model_drops++;
        end else begin
          if (opened_bursts >= expected_bursts)
            fail($sformatf("case data: burst %0d opens but the expected stream holds %0d", opened_bursts, expected_bursts));
          else if (burst_tag(opened_bursts) != user)
            fail($sformatf("case data: burst %0d tag %02h, expected stream %02h", opened_bursts, user, burst_tag(opened_bursts)));
          frame_burst = opened_bursts;
          if (lone_armed) begin
            lone_burst = frame_burst;
            lone_armed = 1'b0;
          end
          opened_bursts++;
          model_bursts++;
          frame_symbols = 0;
          frame_state = FRAME_BURST;
        end
      end
      FRAME_BURST: begin
        model_symbols++;
        frame_symbols++;
        if (last || frame_symbols == MAX_SYMBOLS) begin
          if (frame_burst < expected_bursts && frame_symbols != burst_length[frame_burst])
            fail($sformatf("case data: burst %0d has %0d symbols, expected stream %0d", frame_burst, frame_symbols,
                           burst_length[frame_burst]));
          if (!last)
            model_cuts++;
          if (frame_burst == lone_burst) begin
            lone_length     = frame_symbols;
            lone_last_cycle = core_cycle;
          end
          frame_state = last ? FRAME_WAIT : FRAME_DISCARD;
        end
      end
      default: begin
        if (last)
          frame_state = FRAME_WAIT;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stall counter
  // --------------------------------------------------------------------------

  // A cycle with s_axis_tvalid high and s_axis_tready low counts when the
  // core logic is out of reset at the edge that ends it. STALLS takes a stall
  // seen at one clk_core edge at the next, so a read accepted at edge n holds
  // the stalls up to edge n - 2. A stall seen at either of the two edges
  // before the reset is lost with it.
  bit          stall_pending   = 1'b0;
  logic [31:0] stall_count     = 32'h0;
  logic [31:0] stall_after [0:EDGE_HISTORY-1];
  int          port_stalls     = 0;
  int          stall_run       = 0;
  int          stall_runs_one  = 0;
  int          stall_runs_few  = 0;
  int          stall_runs_many = 0;
  int          stall_reads_counting = 0;
  longint      ar_core_edge    = 0;

  // the clk_core edge of this instant, whichever clock process ran first
  function automatic longint core_edge_now();
    return (core_edge_ns[core_cycle % EDGE_HISTORY] == $realtime) ? core_cycle : core_cycle + 1;
  endfunction

  function automatic void stall_edge(input bit in_reset);
    bit counted;
    counted = !in_reset && s_axis_tvalid && !s_axis_tready;
    if (in_reset) begin
      stall_count   = 32'h0;
      stall_pending = 1'b0;
    end else begin
      stall_count   = stall_count + 32'(stall_pending);
      stall_pending = counted;
    end
    stall_after[core_cycle % EDGE_HISTORY] = stall_count;

    // runs of stalls by length
    if (counted) begin
      port_stalls++;
      stall_run++;
    end else if (stall_run > 0) begin
      if (stall_run == 1)
        stall_runs_one++;
      else if (stall_run < 64)
        stall_runs_few++;
      else
        stall_runs_many++;
      stall_run = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    core_cycle++;
    core_edge_ns[core_cycle % EDGE_HISTORY] = $realtime;

    // reset net
    in_reset = scan_mode ? !rst_core_n : !core_net;
    if (!scan_mode) begin
      core_net   = core_stage;
      core_stage = rst_core_n;
    end
    if (rst_core_n != core_pin_seen) begin
      core_pin_seen  = rst_core_n;
      core_pin_edges = 0;
    end
    core_pin_edges++;
    if (in_reset && !core_held)
      core_reset_model();
    core_held  = in_reset;
    core_known = core_known || in_reset;

    symbols_seen[core_cycle[5:0]] = model_symbols;
    bursts_seen[core_cycle[5:0]]  = model_bursts;
    stall_edge(in_reset);
    if (checks_on && core_known) begin

      // the channelizer side holds an offered beat too
      if (input_waiting && (!s_axis_tvalid || {s_axis_tlast, s_axis_tuser, s_axis_tdata} != input_waiting_beat))
        fail("s_axis beat changed before it was accepted");
      input_waiting      = s_axis_tvalid && !s_axis_tready;
      input_waiting_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};

      // handshake
      if (in_reset) begin
        if (s_axis_tready)
          fail($sformatf("%s at clk_core %s", s_axis_tvalid ? "s_axis beat accepted" : "s_axis_tready high",
                         pin_edge("rst_core_n", rst_core_n, core_pin_edges)));
      end else if (s_axis_tvalid && s_axis_tready) begin
        input_accepted++;
        if (input_first_cycle < 0)
          input_first_cycle = core_cycle;
        input_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      end

      // a burst with no free buffer waits before its frequency beat, never inside
      if (!in_reset && s_axis_tvalid && !s_axis_tready) begin
        if (frame_state == FRAME_BURST)
          fail($sformatf("s_axis_tready low inside burst %0d after its frequency beat and %0d symbols", frame_burst,
                         frame_symbols));
        if (frame_state == FRAME_WAIT && s_axis_tdata[31])
          input_blocked_cycles++;
      end
      if (idle_window && !s_axis_tready)
        fail("s_axis_tready low with every buffer free");
    end
  end

  // ==========================================================================
  // Channelizer driver
  // ==========================================================================

  bit driver_parked      = 1'b0;
  int driver_index       = 0;
  bit driver_release     = 1'b0;
  bit driver_done        = 1'b1;
  bit marker_offered     = 1'b0;
  bit input_pause        = 1'b0;
  bit input_paused       = 1'b0;
  int extra_idle_percent = 0;
  int extra_idle_max     = 0;

  task automatic drive_stimulus();
    logic [71:0] line;
    int          idle;
    int          previous;
    int          stalls_before;

    align_core();
    for (int index = 0; index < stimulus_lines; index++) begin
      line = stimulus[index];

      // registers for the next burst
      if (line[68])
        program_burst_settings(line[66:64], line[61:52]);

      // beat held for the test
      if (line[69]) begin
        driver_index  = index;
        driver_parked = 1'b1;
        wait (driver_release);
        driver_release = 1'b0;
        driver_parked  = 1'b0;
        align_core();
      end

      // pause between bursts
      while (input_pause && frame_state == FRAME_WAIT) begin
        input_paused = 1'b1;
        align_core();
      end
      input_paused = 1'b0;

      // gap before the beat
      idle = int'(line[51:44]);
      if (extra_idle_percent > 0 && random_range(0, 99) < extra_idle_percent)
        idle += random_range(1, extra_idle_max);
      repeat (idle)
        align_core();

      // first output beat timed against the case data
      if (line[70]) begin
        lone_armed  = 1'b1;
        lone_cycles = int'(settings[SETTING_TIMED + timed_bursts]);
        timed_bursts++;
      end

      // beat
      s_axis_tdata  = line[31:0];
      s_axis_tuser  = line[39:32];
      s_axis_tlast  = line[40];
      s_axis_tvalid = 1'b1;
      if (line[69])
        marker_offered = 1'b1;
      previous = input_accepted;
      stalls_before = port_stalls;
      do
        align_core();
      while (input_accepted == previous);
      s_axis_tvalid = 1'b0;
      if (verbose && port_stalls != stalls_before)
        $display("%0.1f ns: beat %0d (tuser %02h) held back %0d clk_core cycles", $realtime, index, line[39:32],
                 port_stalls - stalls_before);
      if (line[71] && port_stalls - stalls_before != int'(line[63:52]))
        fail($sformatf("beat %0d (tuser %02h) held back %0d clk_core cycles at the port, the scheduler model gives %0d",
                       index, line[39:32], port_stalls - stalls_before, line[63:52]));
    end
    driver_done = 1'b1;
  endtask

  task automatic start_stimulus();
    driver_done = 1'b0;
    fork
      drive_stimulus();
    join_none
  endtask

  // Earlier frequency beats must have latched their settings before the
  // registers change, so the write waits for the input to settle.
  task automatic program_burst_settings(input logic [2:0] gain, input logic [9:0] cost);
    repeat (16)
      align_core();
    write_expect(ADDR_LOOP_GAIN, {29'h0, gain}, 4'hF, RESP_OKAY, "loop gain before a burst");
    write_expect(ADDR_STEP_COST, {22'h0, cost}, 4'hF, RESP_OKAY, "step cost before a burst");
    repeat (4)
      align_core();
  endtask

  // the marked beat is on the port when this returns
  task automatic release_marker();
    marker_offered = 1'b0;
    driver_release = 1'b1;
    wait (marker_offered);
    marker_offered = 1'b0;
  endtask

  task automatic wait_input_quiet();
    wait (driver_done || driver_parked || input_paused);
    repeat (24)
      align_core();
  endtask

  // ==========================================================================
  // Decoder side
  // ==========================================================================

  int ready_percent = 100;
  bit ready_hold    = 1'b0;
  bit ready_pause   = 1'b0;

  task automatic drive_decoder_ready();
    forever begin
      align_fec();
      m_axis_tready = !ready_hold && !ready_pause && (ready_percent >= 100 || random_range(0, 99) < ready_percent);
    end
  endtask

  // --------------------------------------------------------------------------
  // Output scoreboard
  // --------------------------------------------------------------------------

  int     out_burst       = 0;
  int     out_beat        = 0;
  bit     out_open        = 1'b0;
  int     skip_limit      = -1;
  int     core_lost_limit = -1;
  int     stale_beats     = 0;
  bit     closing_due     = 1'b0;
  int     output_beats    = 0;
  int     whole_bursts    = 0;
  int     closing_beats   = 0;
  int     skipped_bursts  = 0;
  longint output_last_ns  = 0;

  bit          output_waiting      = 1'b0;
  logic [25:0] output_waiting_beat = 26'h0;

  function automatic string describe(input logic [25:0] beat);
    return $sformatf("%07h (hard %0d soft_q %0d soft_i %0d tuser %03h tlast %0d)", beat, beat[15:14],
                     $signed(beat[13:7]), $signed(beat[6:0]), beat[24:16], beat[25]);
  endfunction

  function automatic bit soft_agrees(input logic [25:0] beat);
    logic [1:0] soft_quadrant;
    soft_quadrant = !beat[13] ? (!beat[6] ? 2'd0 : 2'd1) : (beat[6] ? 2'd2 : 2'd3);
    return soft_quadrant == beat[15:14];
  endfunction

  function automatic void burst_complete();
    if (verbose)
      $display("%0.1f ns: burst %0d (tag %02h) out whole", $realtime, out_burst, burst_tag(out_burst));
    burst_end_cycle[out_burst] = core_cycle;
    out_open = 1'b0;
    out_burst++;
    out_beat = 0;
    closing_due = 1'b0;
    whole_bursts++;
  endfunction

  function automatic void output_beat(input logic [25:0] beat);
    logic [27:0] reference;
    int          candidate;

    output_beats++;
    output_last_ns = longint'($realtime);

    // closing beat
    if (beat[24]) begin
      if (!closing_due || !out_open)
        fail({"closing beat with no burst cut by a core reset: ", describe(beat)});
      else if (beat[15:0] != 16'h0 || !beat[25] || beat[23:16] != burst_tag(out_burst))
        fail($sformatf("closing beat of burst %0d malformed: %s, tag %02h", out_burst, describe(beat), burst_tag(out_burst)));
      closing_beats++;
      out_open = 1'b0;
      out_burst++;
      out_beat = 0;
      closing_due = 1'b0;
      return;
    end

    // next beat of an open burst
    if (out_open) begin
      if (closing_due) begin
        if (stale_beats == 0) begin
          fail($sformatf("burst %0d: data beat %s where the closing beat was due", out_burst, describe(beat)));
          return;
        end
        stale_beats--;
      end
      reference = expected[burst_first[out_burst] + out_beat];
      if (reference[26] && !soft_agrees(beat))
        fail($sformatf("burst %0d beat %0d: soft quadrant disagrees with hard decision, got %s", out_burst, out_beat,
                       describe(beat)));
      if (beat != reference[25:0])
        fail($sformatf("burst %0d (tag %02h) beat %0d: expected %s got %s", out_burst, burst_tag(out_burst), out_beat,
                       describe(reference[25:0]), describe(beat)));
      out_beat++;
      if (beat[25])
        burst_complete();
      return;
    end

    // first beat of a burst, after any that a reset lost
    candidate = -1;
    for (int burst = out_burst; (burst == out_burst || burst <= skip_limit + 1) && burst < opened_bursts; burst++) begin
      if (candidate < 0 && expected[burst_first[burst]][25:0] == beat)
        candidate = burst;
    end
    if (candidate < 0) begin
      if (out_burst < expected_bursts)
        fail($sformatf("burst %0d (tag %02h) beat 0: expected %s got %s", out_burst, burst_tag(out_burst),
                       describe(expected[burst_first[out_burst]][25:0]), describe(beat)));
      else
        fail({"beat after the last expected burst: ", describe(beat)});
      return;
    end
    if (candidate <= core_lost_limit) begin
      if (stale_beats == 0) begin
        fail($sformatf("burst %0d lost by the core reset sends %s", candidate, describe(beat)));
        return;
      end
      stale_beats--;
      closing_due = !beat[25];
    end
    skipped_bursts += candidate - out_burst;
    out_burst = candidate;
    out_beat  = 1;
    burst_start_ns[candidate] = $realtime;
    out_open  = 1'b1;
    if (expected[burst_first[candidate]][26] && !soft_agrees(beat))
      fail($sformatf("burst %0d beat 0: soft quadrant disagrees with hard decision, got %s", candidate, describe(beat)));
    if (beat[25])
      burst_complete();
  endfunction

  // A core reset sets the close request at the fifth clk_fec edge after the
  // fall, and the closing beat is presented at the first edge after that
  // which frees the port.
  longint close_from    = -1;
  bit     closing_owed  = 1'b0;
  bit     closing_shown = 1'b0;

  always @(posedge clk_fec) begin
    bit in_reset;
    bit core_in_reset;
    bit port_free;
    fec_cycle++;
    fec_edge_ns[fec_cycle % EDGE_HISTORY] = $realtime;

    // reset nets
    in_reset      = scan_mode ? !rst_fec_n : !fec_net;
    core_in_reset = scan_mode ? !rst_core_n : !core_fec_read;
    if (!scan_mode) begin
      fec_net        = fec_stage;
      fec_stage      = rst_fec_n;
      core_fec_read  = core_fec_net;
      core_fec_net   = core_fec_stage;
      core_fec_stage = rst_core_n;
    end
    if (rst_fec_n != fec_pin_seen) begin
      fec_pin_seen  = rst_fec_n;
      fec_pin_edges = 0;
    end
    fec_pin_edges++;
    if (core_in_reset && !core_fec_held)
      core_reset_decoder();
    core_fec_held = core_in_reset;
    if (in_reset && !fec_held)
      fec_reset_model();
    fec_held  = in_reset;
    fec_known = fec_known || in_reset;

    if (checks_on && fec_known) begin
      if (in_reset) begin
        if (m_axis_tvalid)
          fail({"m_axis_tvalid high at clk_fec ", pin_edge("rst_fec_n", rst_fec_n, fec_pin_edges)});
      end else begin

        // a presented beat stays until it is accepted
        if (output_waiting) begin
          if (!m_axis_tvalid)
            fail({"m_axis_tvalid fell before the beat was accepted: ", describe(output_waiting_beat)});
          else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != output_waiting_beat)
            fail({"m_axis beat changed before it was accepted: ", describe(output_waiting_beat)});
        end
        output_waiting      = m_axis_tvalid && !m_axis_tready;
        output_waiting_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

        // closing beat on time
        if (closing_owed && !(m_axis_tvalid && m_axis_tuser[8]))
          fail($sformatf("burst %0d: no closing beat presented at clk_fec edge %0d after rst_core_n fell, the first from edge 6 on to free the port",
                         out_burst, fec_cycle - close_from + 5));
        else if (!closing_owed && !closing_shown && m_axis_tvalid && m_axis_tuser[8])
          fail($sformatf("closing beat presented at clk_fec edge %0d after rst_core_n fell, not the first from edge 6 on to free the port",
                         fec_cycle - close_from + 5));
        closing_shown = m_axis_tvalid && m_axis_tuser[8];
        port_free     = !m_axis_tvalid || m_axis_tready;

        if (m_axis_tvalid && m_axis_tready)
          output_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});
        closing_owed = closing_due && out_open && close_from >= 0 && fec_cycle >= close_from && port_free;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lone burst latency
  // --------------------------------------------------------------------------

  function automatic int lone_write_cycles(input int symbols);
    return LONE_BASE_CYCLES + LONE_SYMBOL_CYCLES * symbols + symbols % 2;
  endfunction

  function automatic void disarm_lone();
    lone_armed      = 1'b0;
    lone_burst      = -1;
    lone_last_cycle = -1;
    lone_cycles     = -1;
  endfunction

  // A lone burst after a core reset owns the next rising m_axis_tvalid. A
  // timed burst waits for a rise that starts it, behind the bursts before it.
  // A clk_fec edge within 10 ps of the write edge leaves the count to the
  // simulator's order of events, so that case is not judged.
  always @(posedge m_axis_tvalid) begin
    longint write_cycle;
    real    write_ns;
    int     edges;
    if (checks_on && lone_last_cycle >= 0 && !out_open &&
        (lone_cycles < 0 || !m_axis_tuser[8] && m_axis_tuser[7:0] == burst_tag(lone_burst))) begin
      write_cycle = lone_last_cycle + ((lone_cycles < 0) ? lone_write_cycles(lone_length) : lone_cycles);
      if (m_axis_tuser[8] || m_axis_tuser[7:0] != burst_tag(lone_burst)) begin
        fail($sformatf("first beat after the burst of %0d symbols carries tuser %03h, expected tag %02h", lone_length,
                       m_axis_tuser, burst_tag(lone_burst)));
      end else if (write_cycle > core_cycle || core_cycle - write_cycle >= EDGE_HISTORY - 1) begin
        fail($sformatf("burst %0d of %0d symbols: m_axis_tvalid rose %0d clk_core cycles after its last symbol, expected its FIFO write at %0d and four clk_fec edges more",
                       lone_burst, lone_length, core_cycle - lone_last_cycle, write_cycle - lone_last_cycle));
      end else begin
        write_ns = core_edge_ns[write_cycle % EDGE_HISTORY];
        edges = fec_edges_since(write_ns);
        if (write_ns - fec_edge_ns[(fec_cycle - edges) % EDGE_HISTORY] < 0.01 ||
            fec_edge_ns[(fec_cycle - edges + 1) % EDGE_HISTORY] - write_ns < 0.01) begin
          if (verbose)
            $display("%0.1f ns: lone burst latency not judged, clk_fec edge on the write edge", $realtime);
        end else if (edges != LONE_FEC_EDGES) begin
          fail($sformatf("burst %0d of %0d symbols: m_axis_tvalid rose at clk_fec edge %0d after clk_core cycle %0d from its last symbol, expected edge %0d",
                         lone_burst, lone_length, edges, write_cycle - lone_last_cycle, LONE_FEC_EDGES));
        end else begin
          lone_checked++;
        end
      end
      disarm_lone();
    end
  end

  // --------------------------------------------------------------------------
  // Reset effects on the model
  // --------------------------------------------------------------------------

  // The core side starts afresh at the third clk_core edge after the fall:
  // beats accepted at the first two are lost with the rest of its state, and
  // the counters clear.
  function automatic void core_reset_model();
    frame_state   = FRAME_WAIT;
    frame_symbols = 0;
    model_bursts  = 0;
    model_symbols = 0;
    model_drops   = 0;
    model_cuts    = 0;
    model_strays  = 0;
  endfunction

  // The FIFO read side clears synchronously at the third clk_fec edge that
  // samples rst_core_n low, and every burst opened so far is lost. Beats taken
  // up to that edge are ordinary beats, the beat presented after it may still
  // leave, and a closing beat follows if the decoder is inside a burst. The
  // model runs at the next edge, where that beat is seen.
  int core_reset_beats = 0;

  function automatic void core_reset_decoder();
    core_lost_limit = opened_bursts - 1;
    if (skip_limit < opened_bursts - 1)
      skip_limit = opened_bursts - 1;
    stale_beats = m_axis_tvalid ? 1 : 0;
    if (out_open)
      closing_due = 1'b1;
    close_from       = fec_cycle + 2;
    core_reset_beats = output_beats;
  endfunction

  // The decoder side starts afresh after the second clk_fec edge. The burst
  // being sent is abandoned, and the oldest burst not yet sent, or the one
  // after an abandoned burst, may have been in its forward pass and be dropped.
  int fec_reset_beats = 0;

  function automatic void fec_reset_model();
    int limit;
    if (out_open) begin
      out_open = 1'b0;
      out_burst++;
      out_beat = 0;
    end
    limit = out_burst;
    if (limit > opened_bursts - 1)
      limit = opened_bursts - 1;
    if (skip_limit < limit)
      skip_limit = limit;
    closing_due     = 1'b0;
    closing_owed    = 1'b0;
    closing_shown   = 1'b0;
    stale_beats     = 0;
    output_waiting  = 1'b0;
    fec_reset_beats = output_beats;
  endfunction

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  function automatic bit output_complete();
    if (out_open)
      return 1'b0;
    return out_burst >= opened_bursts;
  endfunction

  // The remaining bursts may all have been lost to a reset, so a long quiet
  // stretch ends the wait when nothing more is owed.
  task automatic drain_output(input real timeout_ns);
    wait (driver_done);
    settle_output(timeout_ns);
  endtask

  task automatic settle_output(input real timeout_ns);
    real start_ns;
    start_ns = $realtime;
    while (!output_complete()) begin
      #(1000.0);
      if (!out_open && skip_limit >= opened_bursts - 1 && $realtime - real'(output_last_ns) > 20000.0)
        break;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("output stalled: %0d of %0d bursts out, %0d beats into burst %0d", out_burst, opened_bursts,
                       out_beat, out_burst));
        return;
      end
    end
    #(2000.0);
    for (int burst = out_burst; burst < opened_bursts; burst++)
      if (burst > skip_limit)
        fail($sformatf("burst %0d never came out", burst));
  endtask

  task automatic wait_output_beats(input int beats, input int timeout_cycles);
    int waited;
    waited = 0;
    while (!(out_open && out_beat >= beats)) begin
      align_fec();
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("scenario: no burst reached beat %0d in time", beats));
        return;
      end
    end
  endtask

  // The decoder stream has stood still for a while with no burst open.
  task automatic wait_output_quiet();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      align_fec();
      quiet = (m_axis_tvalid || out_open) ? 0 : quiet + 1;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("decoder stream still busy after %0d clk_fec cycles, burst %0d open at beat %0d", waited,
                       out_burst, out_beat));
        return;
      end
    end
  endtask

  task automatic wait_whole_burst(input int timeout_cycles);
    int waited;
    int whole;
    waited = 0;
    whole = whole_bursts;
    while (whole_bursts == whole) begin
      align_fec();
      waited++;
      if (waited > timeout_cycles) begin
        fail("no whole burst came out after the reset");
        return;
      end
    end
  endtask

  task automatic wait_burst_out(input int burst, input int timeout_cycles);
    int waited;
    waited = 0;
    while (out_burst <= burst || out_open) begin
      align_fec();
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("burst %0d did not come out after the reset", burst));
        return;
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  semaphore    axil_lock = new(1);
  int          aw_count  = 0;
  int          w_count   = 0;
  int          b_count   = 0;
  int          ar_count  = 0;
  int          r_count   = 0;
  longint      aw_cycle  = 0;
  longint      w_cycle   = 0;
  longint      ar_cycle  = 0;
  longint      ar_core_cycle = 0;
  longint      b_cycle   = 0;
  longint      r_cycle   = 0;
  logic [1:0]  last_bresp = 2'b00;
  logic [1:0]  last_rresp = 2'b00;
  logic [31:0] last_rdata = 32'h0;
  bit          b_waiting       = 1'b0;
  bit          r_waiting       = 1'b0;
  logic [1:0]  b_waiting_resp  = 2'b00;
  logic [33:0] r_waiting_value = 34'h0;

  always @(posedge clk_cfg) begin
    bit in_reset;
    cfg_cycle++;

    // reset net
    in_reset = scan_mode ? !rst_cfg_n : !cfg_net;
    if (!scan_mode) begin
      cfg_net   = cfg_stage;
      cfg_stage = rst_cfg_n;
    end
    if (rst_cfg_n != cfg_pin_seen) begin
      cfg_pin_seen  = rst_cfg_n;
      cfg_pin_edges = 0;
    end
    cfg_pin_edges++;
    if (in_reset && !cfg_held)
      cfg_reset_model();
    cfg_held  = in_reset;
    cfg_known = cfg_known || in_reset;

    if (checks_on && cfg_known) begin
      if (in_reset) begin
        if (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready || s_axil_arvalid && s_axil_arready ||
            s_axil_bvalid && s_axil_bready || s_axil_rvalid && s_axil_rready)
          fail({"AXI4-Lite transfer accepted at clk_cfg ", pin_edge("rst_cfg_n", rst_cfg_n, cfg_pin_edges)});
        else if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
          fail({"AXI4-Lite ready or valid high at clk_cfg ", pin_edge("rst_cfg_n", rst_cfg_n, cfg_pin_edges)});
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else begin

        // responses stay until accepted
        if (b_waiting && (!s_axil_bvalid || s_axil_bresp != b_waiting_resp))
          fail("AXI4-Lite write response changed before it was accepted");
        if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_waiting_value))
          fail("AXI4-Lite read response changed before it was accepted");
        b_waiting       = s_axil_bvalid && !s_axil_bready;
        b_waiting_resp  = s_axil_bresp;
        r_waiting       = s_axil_rvalid && !s_axil_rready;
        r_waiting_value = {s_axil_rresp, s_axil_rdata};
        if (s_axil_bvalid && (b_count >= aw_count || b_count >= w_count))
          fail("AXI4-Lite write response with no write outstanding");
        if (s_axil_rvalid && r_count >= ar_count)
          fail("AXI4-Lite read response with no read outstanding");

        // handshakes
        if (s_axil_awvalid && s_axil_awready) begin
          aw_count++;
          aw_cycle = cfg_cycle;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_count++;
          w_cycle = cfg_cycle;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          b_count++;
          b_cycle = cfg_cycle;
          last_bresp = s_axil_bresp;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          ar_count++;
          ar_cycle = cfg_cycle;
          ar_core_cycle = core_cycle;
          ar_core_edge = core_edge_now();
        end
        if (s_axil_rvalid && s_axil_rready) begin
          r_count++;
          r_cycle = cfg_cycle;
          last_rdata = s_axil_rdata;
          last_rresp = s_axil_rresp;
        end
      end
    end
  end

  // The register side starts afresh after the second clk_cfg edge, and any
  // transfer in flight is lost, so the counts restart together.
  function automatic void cfg_reset_model();
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
    ar_count = 0;
    r_count  = 0;
  endfunction

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                            input int b_delay = 0, input bit immediate = 1'b0);
    int b_before;
    axil_lock.get(1);
    if (!immediate)
      align_cfg();
    b_before = b_count;
    fork
      begin
        int previous;
        repeat (aw_delay)
          align_cfg();
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        previous = aw_count;
        do
          align_cfg();
        while (aw_count == previous);
        s_axil_awvalid = 1'b0;
      end
      begin
        int previous;
        repeat (w_delay)
          align_cfg();
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
        s_axil_wvalid = 1'b1;
        previous = w_count;
        do
          align_cfg();
        while (w_count == previous);
        s_axil_wvalid = 1'b0;
      end
    join
    repeat (b_delay)
      align_cfg();
    s_axil_bready = 1'b1;
    while (b_count == b_before)
      align_cfg();
    s_axil_bready = 1'b0;
    response = last_bresp;
    axil_lock.put(1);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int r_delay = 0, input bit immediate = 1'b0);
    int previous;
    axil_lock.get(1);
    if (!immediate)
      align_cfg();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    previous = ar_count;
    do
      align_cfg();
    while (ar_count == previous);
    s_axil_arvalid = 1'b0;
    repeat (r_delay)
      align_cfg();
    s_axil_rready = 1'b1;
    previous = r_count;
    while (r_count == previous)
      align_cfg();
    s_axil_rready = 1'b0;
    data = last_rdata;
    response = last_rresp;
    axil_lock.put(1);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response,
                             input string what);
    logic [31:0] data;
    logic [1:0]  answer;
    axil_read(address, data, answer, random_range(0, 2));
    if (answer != response || data != value)
      fail($sformatf("%s: read of %02h gave %08h resp %0d, expected %08h resp %0d", what, address, data, answer, value,
                     response));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] response, input string what);
    logic [1:0] answer;
    axil_write(address, value, strobe, answer, 0, 0, random_range(0, 2));
    if (answer != response)
      fail($sformatf("%s: write of %08h to %02h gave resp %0d, expected %0d", what, value, address, answer, response));
  endtask

  task automatic check_reset_registers(input string what);
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY, {what, ", ID"});
    read_expect(ADDR_LOOP_GAIN, settings[SETTING_GAIN_RESET], RESP_OKAY, {what, ", LOOP_GAIN"});
    read_expect(ADDR_STEP_COST, settings[SETTING_COST_RESET], RESP_OKAY, {what, ", STEP_COST"});
  endtask

  task automatic check_counters(input string what);
    wait_input_quiet();
    read_expect(ADDR_BURSTS, model_bursts, RESP_OKAY, {what, ", BURSTS"});
    read_expect(ADDR_SYMBOLS, model_symbols, RESP_OKAY, {what, ", SYMBOLS"});
    read_expect(ADDR_DROPS, model_drops, RESP_OKAY, {what, ", DROPS"});
    read_expect(ADDR_CUTS, model_cuts, RESP_OKAY, {what, ", CUTS"});
    read_expect(ADDR_STRAYS, model_strays, RESP_OKAY, {what, ", STRAYS"});
    read_stalls({what, ", STALLS"});
  endtask

  // STALLS exactly as it stood before the clk_core edge that accepted the
  // address, whatever the port is doing
  task automatic read_stalls(input string what, input int r_delay = 0, input bit immediate = 1'b0);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] expected;
    axil_read(ADDR_STALLS, data, response, r_delay, immediate);
    if (core_cycle - ar_core_edge >= EDGE_HISTORY - 2) begin
      fail({what, ": read answered too late to judge"});
      return;
    end
    expected = stall_after[(ar_core_edge - 1) % EDGE_HISTORY];
    if (stall_after[ar_core_edge % EDGE_HISTORY] != expected)
      stall_reads_counting++;
    if (verbose)
      $display("%0.1f ns: %s: STALLS %0d at clk_core edge %0d, expected %0d", $realtime, what, data, ar_core_edge,
               expected);
    if (response != RESP_OKAY || data != expected)
      fail($sformatf("%s: read of STALLS accepted at clk_core edge %0d gave %0d resp %0d, expected %0d", what,
                     ar_core_edge, data, response, expected));
  endtask

  // the bench's own counts against the generator's
  function automatic void check_case_counters();
    int counts [5];
    string names [5];
    counts = '{model_bursts, model_symbols, model_drops, model_cuts, model_strays};
    names  = '{"BURSTS", "SYMBOLS", "DROPS", "CUTS", "STRAYS"};
    for (int index = 0; index < 5; index++)
      if (settings[SETTING_BURSTS + index] != 32'hFFFF_FFFF && counts[index] != int'(settings[SETTING_BURSTS + index]))
        fail($sformatf("case data: %s counted %0d by the bench, %0d by the generator", names[index], counts[index],
                       settings[SETTING_BURSTS + index]));
  endfunction

  // A counter read while it counts holds every event up to the edge that
  // accepts the address, and none of a beat that had not yet arrived.
  task automatic check_counter_in_flight(input logic [7:0] address, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    int          low;
    int          high;
    axil_read(address, data, response);
    low  = (address == ADDR_SYMBOLS) ? symbols_seen[6'(ar_core_cycle - 16)] : bursts_seen[6'(ar_core_cycle - 16)];
    high = (address == ADDR_SYMBOLS) ? symbols_seen[6'(ar_core_cycle + 1)] : bursts_seen[6'(ar_core_cycle + 1)];
    if (ar_core_cycle + 1 > core_cycle)
      high = (address == ADDR_SYMBOLS) ? model_symbols : model_bursts;
    if (verbose)
      $display("%0.1f ns: %s read while counting %0d, bounds %0d to %0d", $realtime, name, data, low, high);
    if (response != RESP_OKAY || int'(data) < low || int'(data) > high)
      fail($sformatf("%s read while counting gave %0d resp %0d, expected %0d to %0d", name, data, response, low, high));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A length of zero leaves that reset alone. The clock processes apply each
  // reset to the model once its domain is in reset.
  task automatic pulse_resets(input real core_ns, input real fec_ns, input real cfg_ns);
    clear_of_edges();
    if (verbose)
      $display("%0.1f ns: resets core %0.1f fec %0.1f cfg %0.1f ns, %0d bursts opened, out %0d beat %0d", $realtime,
               core_ns, fec_ns, cfg_ns, opened_bursts, out_burst, out_beat);
    disarm_lone();
    if (core_ns > 0.0)
      rst_core_n = 1'b0;
    if (fec_ns > 0.0)
      rst_fec_n = 1'b0;
    if (cfg_ns > 0.0)
      rst_cfg_n = 1'b0;
    fork
      if (core_ns > 0.0) begin
        #(core_ns);
        clear_of_edges();
        rst_core_n = 1'b1;
      end
      if (fec_ns > 0.0) begin
        #(fec_ns);
        clear_of_edges();
        rst_fec_n = 1'b1;
      end
      if (cfg_ns > 0.0) begin
        #(cfg_ns);
        clear_of_edges();
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  // The synchronizers first load ones with the pins released, so that the
  // assertion reaches every asynchronous reset as an edge. A register whose
  // reset net starts low in simulation would otherwise wait for a clock edge,
  // which a closed clock gate never gives it.
  task automatic initial_reset(input bit shortest = 1'b0);
    #60.0;
    checks_on = 1'b1;
    if (shortest) begin
      pulse_resets(CORE_RESET_NS, FEC_RESET_NS, CFG_RESET_NS);
    end else begin
      clear_of_edges();
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      rst_fec_n  = 1'b0;
      #200.0;
      clear_of_edges();
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      rst_fec_n  = 1'b1;
    end
    repeat (8)
      align_core();
    lone_armed = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Scan mode
  // --------------------------------------------------------------------------

  // The mode changes while every clock is low, so that no tree sees a short
  // pulse as the muxes switch.
  task automatic select_scan_mode(input bit scan);
    do
      @(negedge clk_core);
    while (clk_cfg || clk_fec || scan_clk);
    scan_mode = scan;
  endtask

  // edge of the clock on the core or register tree
  task automatic tree_edge(input bit cfg);
    if (scan_mode)
      @(posedge scan_clk);
    else if (cfg)
      @(posedge clk_cfg);
    else
      @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  // The mode changes only with every reset asserted. In scan mode a reset is
  // held for eight scan_clk cycles, the minimum counted in the slowest clock
  // that it reaches.
  task automatic change_mode(input bit scan);
    clear_of_edges();
    rst_core_n = 1'b0;
    rst_fec_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    select_scan_mode(scan);
    #(scan ? 8.0 * SCAN_PERIOD_NS : CFG_RESET_NS);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_fec_n  = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (8)
      tree_edge(1'b1);
  endtask

  // Edges of its own tree from the release of rst_core_n to s_axis_tready, or
  // of rst_cfg_n to both AXI4-Lite address ready outputs, with no traffic.
  task automatic edges_to_ready(input bit cfg, output int edges);
    string ready_name;
    string pin_name;
    string clock_name;
    bit    ready;

    ready_name = cfg ? "AXI4-Lite address ready" : "s_axis_tready";
    pin_name   = cfg ? "rst_cfg_n" : "rst_core_n";
    clock_name = scan_mode ? "scan_clk" : (cfg ? "clk_cfg" : "clk_core");

    clear_of_edges();
    if (cfg)
      rst_cfg_n = 1'b0;
    else
      rst_core_n = 1'b0;
    if (scan_mode)
      #(8.0 * SCAN_PERIOD_NS);
    else
      #(cfg ? CFG_RESET_NS : CORE_RESET_NS);
    tree_edge(cfg);
    clear_of_edges();
    if (cfg)
      rst_cfg_n = 1'b1;
    else
      rst_core_n = 1'b1;

    edges = 0;
    ready = 1'b0;
    while (!ready && edges < READY_EDGES) begin
      tree_edge(cfg);
      edges++;
      ready = cfg ? (s_axil_awready && s_axil_arready) : s_axis_tready;
    end
    if (!ready)
      fail($sformatf("%s still low %0d %s edges after %s rose", ready_name, edges, clock_name, pin_name));
  endtask

  // In scan mode scan_clk drives every tree and each reset pin acts without
  // its synchronizer, so a ready output rises two edges sooner after the
  // release than in func. clk_core and clk_cfg keep running throughout.
  task automatic check_scan_mode();
    int core_func;
    int cfg_func;
    int core_scan;
    int cfg_scan;
    int core_after;
    int cfg_after;

    // func reference
    edges_to_ready(1'b0, core_func);
    edges_to_ready(1'b1, cfg_func);
    if (core_func != CORE_READY_EDGES || cfg_func != CFG_READY_EDGES)
      fail($sformatf("s_axis_tready and the AXI4-Lite address ready outputs rose %0d and %0d edges after their resets, expected %0d and %0d",
                     core_func, cfg_func, CORE_READY_EDGES, CFG_READY_EDGES));

    // scan mode
    change_mode(1'b1);
    edges_to_ready(1'b0, core_scan);
    edges_to_ready(1'b1, cfg_scan);
    if (core_scan != core_func - 2)
      fail($sformatf("scan mode: s_axis_tready rose %0d scan_clk edges after rst_core_n, expected %0d (%0d in func)",
                     core_scan, core_func - 2, core_func));
    if (cfg_scan != cfg_func - 2)
      fail($sformatf("scan mode: AXI4-Lite address ready rose %0d scan_clk edges after rst_cfg_n, expected %0d (%0d in func)",
                     cfg_scan, cfg_func - 2, cfg_func));

    // back to func
    change_mode(1'b0);
    edges_to_ready(1'b0, core_after);
    edges_to_ready(1'b1, cfg_after);
    if (core_after != core_func || cfg_after != cfg_func)
      fail($sformatf("func after scan mode: ready %0d/%0d edges after the core and register resets, %0d/%0d before",
                     core_after, cfg_after, core_func, cfg_func));
    check_reset_registers("after scan mode");
    $display("scan mode: ready %0d/%0d edges after the core and register resets, %0d/%0d in func", core_scan, cfg_scan,
             core_func, cfg_func);
  endtask

  // --------------------------------------------------------------------------
  // Resets across an output FIFO transfer
  // --------------------------------------------------------------------------

  // Each round sends a held three-symbol burst into a block left idle by a
  // core reset, so that its first FIFO write falls on a known clk_core edge,
  // and asserts the reset under test at one of three points in one clk_core
  // cycle of the transfer. clk_fec drifts against clk_core from round to round,
  // which moves the assertion across the clk_fec cycle too.
  task automatic sweep_fifo_transfer(input bit core);
    string name;
    real   write_ns;
    real   reset_ns;
    int    whole_before;
    int    closing_before;
    int    beats_before;
    int    taken;
    int    outcome;
    bit    kept;
    int    counts [4];
    int    places [0:7];
    int    ahead;
    int    edges;
    int    rounds;

    name = core ? "rst_core_n" : "rst_fec_n";
    ready_percent = 100;
    counts = '{0, 0, 0, 0};
    places = '{default: 0};
    ahead = 0;
    rounds = 0;

    for (int step = (core ? SWEEP_CORE_FIRST : SWEEP_FEC_FIRST) * SWEEP_STEPS; step < SWEEP_LAST * SWEEP_STEPS; step++) begin
      wait (driver_parked || driver_done);
      if (driver_done) begin
        fail($sformatf("case data: the %s sweep ran out of held bursts after %0d rounds", name, rounds));
        return;
      end
      wait_output_quiet();
      if (!core || rounds == 0) begin
        pulse_resets(CORE_RESET_NS, 0.0, 0.0);
        repeat (4)
          align_core();
      end

      // burst into the idle block
      whole_before   = whole_bursts;
      closing_before = closing_beats;
      beats_before   = output_beats;
      lone_armed = 1'b1;
      release_marker();
      wait (lone_last_cycle >= 0);
      if (lone_length != SWEEP_SYMBOLS) begin
        fail($sformatf("case data: sweep burst of %0d symbols", lone_length));
        return;
      end
      write_ns = core_edge_ns[lone_last_cycle % EDGE_HISTORY] + real'(lone_write_cycles(SWEEP_SYMBOLS)) * period_ns;

      // reset at this round's point
      reset_ns = write_ns + (real'(step) + 0.5) * period_ns / real'(SWEEP_STEPS);
      #(reset_ns - $realtime);
      if (reset_ns <= write_ns) begin
        ahead++;
      end else begin
        edges = fec_edges_since(write_ns);
        places[edges > 7 ? 7 : edges]++;
      end
      pulse_resets(core ? CORE_RESET_NS : 0.0, core ? 0.0 : FEC_RESET_NS, 0.0);
      wait_output_quiet();

      // Beats taken up to the second clk_fec edge after the fall are ordinary beats.
      taken = (core ? core_reset_beats : fec_reset_beats) - beats_before;

      // outcome: 0 whole before any beat was taken, 1 lost, 2 cut, 3 whole
      if (whole_bursts != whole_before)
        outcome = (taken == 0) ? 0 : 3;
      else if (output_beats != beats_before || closing_beats != closing_before)
        outcome = 2;
      else
        outcome = 1;
      if (verbose)
        $display("%0.1f ns: %s sweep step %0d, %0d beats taken before the reset, outcome %0d", $realtime, name, step,
                 taken, outcome);
      kept = reset_ns < write_ns - real'(FEC_KEEP_CYCLES) * period_ns;
      if (!core && kept && outcome != 0)
        fail($sformatf("rst_fec_n %0.2f clk_core cycles from the first FIFO write: outcome %0d, expected the burst whole",
                       (reset_ns - write_ns) / period_ns, outcome));
      if (!core && !kept && (outcome == 0 || outcome == 3 && taken < SWEEP_SYMBOLS))
        fail($sformatf("rst_fec_n %0.2f clk_core cycles from the first FIFO write: the burst came out whole with %0d beats taken by the second clk_fec edge",
                       (reset_ns - write_ns) / period_ns, taken));
      counts[outcome]++;
      rounds++;
    end

    // every point of the crossing reached
    for (int place = 0; place < 6; place++)
      if (places[place] == 0)
        fail($sformatf("scenario: no %s sweep point %0d clk_fec edges after the FIFO write", name, place));
    if ((!core && counts[0] == 0) || counts[1] == 0 || counts[2] == 0 || counts[3] == 0)
      fail($sformatf("scenario: %s sweep outcomes %0d, %0d, %0d and %0d", name, counts[0], counts[1], counts[2], counts[3]));
    $display("%s sweep: %0d resets, %0d before the first FIFO write, then by clk_fec edges after it %0d %0d %0d %0d %0d %0d %0d %0d",
             name, rounds, ahead, places[0], places[1], places[2], places[3], places[4], places[5], places[6], places[7]);
    $display("%s sweep: %0d whole before any beat, %0d lost, %0d cut, %0d whole", name, counts[0], counts[1], counts[2],
             counts[3]);
  endtask

  // --------------------------------------------------------------------------
  // Resets across the register transfers between clk_cfg and clk_core
  // --------------------------------------------------------------------------

  int crossing_counts [8];

  // From one clk_cfg edge a round writes LOOP_GAIN, or STEP_COST in odd
  // rounds, and reads SYMBOLS, or BURSTS, while a held burst offers its
  // frequency beat so that the registers are latched for it one clk_core cycle
  // after the write. The reset pins fall in one cycle around these transfers.
  // The case data gives the registers that the held burst and the burst after
  // it must take, and the AXI4-Lite side is judged here by the same rules.
  task automatic crossing_round(input bit cfg, input bit core, input int step, input bit cost);
    logic [71:0] line;
    logic [71:0] prior_line;
    logic [7:0]  address;
    logic [7:0]  counter;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] reset_value;
    logic [31:0] count_before;
    logic [31:0] count_due;
    logic [31:0] data;
    logic [1:0]  response;
    string       where;
    string       pins;
    int          first;
    longint      start_core;
    longint      start_cfg;
    longint      fall_edge;
    longint      cfg_last;
    longint      core_last;
    real         fall_ns;
    bit          accepted_due;
    bit          read_due;
    bit          response_due;
    bit          beat_due;
    bit          lost_due;
    int          accepted;
    bit          accepted_late;
    string       accept_cycles;
    bit          write_answered;
    bit          read_answered;
    bit          held_lost;
    longint      b_taken_cycle;
    longint      r_taken_cycle;
    logic [1:0]  b_taken_resp;
    logic [1:0]  r_taken_resp;
    logic [31:0] r_taken_data;

    wait (driver_parked || driver_done);
    if (driver_done) begin
      fail("case data: the crossing sweep ran out of held bursts");
      return;
    end
    wait_input_quiet();
    line         = stimulus[driver_index];
    prior_line   = stimulus[driver_index + 1];
    address      = cost ? ADDR_STEP_COST : ADDR_LOOP_GAIN;
    counter      = cost ? ADDR_BURSTS : ADDR_SYMBOLS;
    value        = cost ? {22'h0, line[61:52]} : {29'h0, line[66:64]};
    prior        = cost ? {22'h0, prior_line[61:52]} : {29'h0, prior_line[66:64]};
    reset_value  = cost ? settings[SETTING_COST_RESET] : settings[SETTING_GAIN_RESET];
    count_before = cost ? model_bursts : model_symbols;
    first        = opened_bursts;
    pins = "rst_cfg_n";
    if (core)
      pins = cfg ? "rst_cfg_n and rst_core_n" : "rst_core_n";
    where = $sformatf("%s falling in cycle %0d of the %s write", pins, step, cost ? "STEP_COST" : "LOOP_GAIN");

    // Neither the value before the round nor the one that it writes is the
    // reset value, so the case data shows which one the held burst latched.
    write_expect(address, prior, 4'hF, RESP_OKAY, {where, ", value before the round"});

    // The round starts a few clk_cfg cycles on, so that a pin can fall before it.
    axil_lock.get(1);
    align_cfg();
    start_core = core_cycle + CROSSING_LEAD_EDGES;
    start_cfg  = cfg_cycle + CROSSING_LEAD_EDGES / 2;
    input_first_cycle = -1;
    fall_ns   = $realtime - drive_delay_ns +
                (real'(CROSSING_LEAD_EDGES + step) + 0.3 + 0.2 * real'((2 * step + int'(cost) + 12) % 3)) * period_ns;
    fall_edge = start_core + step + 1;

    // Each domain takes transfers at the first two of its edges that sample
    // the pin low, and its synchronous resets act at the third.
    cfg_last     = fall_edge + ((fall_edge - start_core) & 1) + 2;
    core_last    = fall_edge + 1;
    accepted_due = !cfg || start_core + CROSSING_ACCEPT_EDGE <= cfg_last;
    read_due     = !cfg || start_core + CROSSING_WRITE_EDGE <= cfg_last;
    response_due = !cfg || start_core + CROSSING_RESPONSE_EDGE <= cfg_last;
    beat_due     = !core || start_core + CROSSING_BEAT_EDGE <= core_last;
    lost_due     = core && start_core + CROSSING_BEAT_EDGE <= core_last;
    count_due    = (core && start_core + CROSSING_ACCEPT_EDGE > core_last + 1) ? 32'h0 : count_before;

    fork
      begin
        #(fall_ns - $realtime);
        pulse_resets(core ? CORE_RESET_NS : 0.0, 0.0, cfg ? CFG_RESET_NS : 0.0);
      end
      begin
        repeat (CROSSING_LEAD_EDGES / 2)
          align_cfg();
        if (core_cycle != start_core)
          fail("scenario: crossing round started off its clk_cfg edge");

        // write and read from one clk_cfg edge
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = value;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        s_axil_araddr  = counter;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;

        // The master keeps its offers through the reset, so that a port that
        // takes one too late is seen to take it.
        for (int cycle = 1; cycle <= CROSSING_CYCLES; cycle++) begin
          align_core();

          // the driver offers the beat after the next edge
          if (cycle == CROSSING_BEAT_EDGE - 2)
            driver_release = 1'b1;

          if (aw_cycle > start_cfg)
            s_axil_awvalid = 1'b0;
          if (w_cycle > start_cfg)
            s_axil_wvalid = 1'b0;
          if (ar_cycle > start_cfg)
            s_axil_arvalid = 1'b0;
          if (b_cycle > start_cfg)
            s_axil_bready = 1'b0;
          if (r_cycle > start_cfg)
            s_axil_rready = 1'b0;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
      end
    join
    axil_lock.put(1);
    accepted       = int'(aw_cycle == start_cfg + 1) + int'(w_cycle == start_cfg + 1) + int'(ar_cycle == start_cfg + 1);
    accepted_late  = aw_cycle > start_cfg + 1 || w_cycle > start_cfg + 1 || ar_cycle > start_cfg + 1;
    accept_cycles  = $sformatf("cycles %0d, %0d, %0d from %0d", aw_cycle, w_cycle, ar_cycle, start_cfg);
    write_answered = b_cycle > start_cfg;
    read_answered  = r_cycle > start_cfg;
    b_taken_cycle  = b_cycle;
    r_taken_cycle  = r_cycle;
    b_taken_resp   = last_bresp;
    r_taken_resp   = last_rresp;
    r_taken_data   = last_rdata;

    // register in the first cycle after the release
    axil_read(address, data, response, 0, 1'b1);
    if (response != RESP_OKAY || data != (cfg ? reset_value : value))
      fail($sformatf("%s: register read after the release gave %08h resp %0d, expected %08h", where, data, response,
                     cfg ? reset_value : value));

    // AXI4-Lite side
    if (accepted != (accepted_due ? 3 : 0) || accepted_late)
      fail($sformatf("%s: %0d of the write address, write data and read address accepted at the clk_cfg edge after the offer, expected %0d (%s)",
                     where, accepted, accepted_due ? 3 : 0, accept_cycles));
    if (write_answered != response_due)
      fail($sformatf("%s: write response taken %0d, expected %0d", where, write_answered, response_due));
    else if (write_answered && (b_taken_cycle != start_cfg + 3 || b_taken_resp != RESP_OKAY))
      fail($sformatf("%s: write response resp %0d in clk_cfg cycle %0d, expected OKAY in %0d", where, b_taken_resp,
                     b_taken_cycle, start_cfg + 3));
    if (read_answered != read_due)
      fail($sformatf("%s: read response taken %0d, expected %0d", where, read_answered, read_due));
    else if (read_answered && (r_taken_cycle != start_cfg + 2 || r_taken_resp != RESP_OKAY || r_taken_data != count_due))
      fail($sformatf("%s: counter read gave %0d resp %0d in clk_cfg cycle %0d, expected %0d resp OKAY in %0d", where,
                     r_taken_data, r_taken_resp, r_taken_cycle, count_due, start_cfg + 2));

    // frequency beat on time unless the core logic is in reset by then
    if (beat_due && input_first_cycle != start_core + CROSSING_BEAT_EDGE)
      fail($sformatf("scenario: %s: frequency beat accepted in clk_core cycle %0d, expected %0d", where,
                     input_first_cycle - start_core, CROSSING_BEAT_EDGE));

    // burst after the reset, with the held one before it unless rst_core_n lost its frequency beat
    wait_burst_out(first + 1, 40000);
    check_counters(where);
    held_lost = burst_end_cycle[first] < 0;
    if (held_lost != lost_due)
      fail($sformatf("%s: held burst %0d %s", where, first, held_lost ? string'("lost") : string'("came out")));
    if (verbose)
      $display("%0.1f ns: %s: write answered %0d, read answered %0d with %0d, held burst lost %0d", $realtime, where,
               write_answered, read_answered, r_taken_data, held_lost);

    crossing_counts[0] += write_answered;
    crossing_counts[1] += !write_answered;
    crossing_counts[2] += read_answered && count_due != 0;
    crossing_counts[3] += read_answered && count_due == 0;
    crossing_counts[4] += !read_answered;
    crossing_counts[5] += !held_lost;
    crossing_counts[6] += held_lost;
    crossing_counts[7] += accepted == 0;
  endtask

  task automatic sweep_crossing(input bit cfg, input bit core);
    crossing_counts = '{default: 0};
    wait (driver_parked || driver_done);
    settle_output(200000.0);
    extra_idle_percent = 0;
    for (int step = CROSSING_FIRST_STEP; step <= CROSSING_LAST_STEP; step++) begin
      crossing_round(cfg, core, step, 1'b0);
      crossing_round(cfg, core, step, 1'b1);
    end

    // every outcome of the rules reached
    if (crossing_counts[0] == 0 || crossing_counts[2] == 0 || crossing_counts[5] == 0 ||
        (cfg && (crossing_counts[1] == 0 || crossing_counts[4] == 0 || crossing_counts[7] == 0)) ||
        (core && crossing_counts[6] == 0) || (core && !cfg && crossing_counts[3] == 0))
      fail("scenario: the crossing sweep missed an outcome");
    $display("crossing sweep: %0d rounds with nothing accepted; writes %0d answered, %0d lost; reads %0d before the counters cleared, %0d after, %0d lost; held bursts %0d whole, %0d lost",
             crossing_counts[7], crossing_counts[0], crossing_counts[1], crossing_counts[2], crossing_counts[3],
             crossing_counts[4], crossing_counts[5], crossing_counts[6]);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Bursts leave in pairs from the two trellis slots, so the window spans an
  // even number of bursts after the first.
  task automatic report_rate(input string figure, input int first, input int last);
    longint symbols;
    longint cycles;
    real    rate;
    symbols = 0;
    for (int burst = first + 1; burst <= last; burst++)
      symbols += burst_length[burst];
    cycles = burst_end_cycle[last] - burst_end_cycle[first];
    if (burst_end_cycle[first] < 0 || burst_end_cycle[last] < 0 || cycles <= 0) begin
      fail($sformatf("%s: bursts %0d and %0d did not both come out whole", figure, first, last));
      return;
    end
    rate = real'(symbols) * 1000.0 / (real'(cycles) * period_ns);
    $display("%s: %0d symbols in %0d clk_core cycles", figure, symbols, cycles);
    $display("FIGURE %s %0.2f", figure, rate);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Common stream run
  // --------------------------------------------------------------------------

  task automatic run_stream(input string name, input real drain_ns);
    load_case(name);
    initial_reset();
    start_stimulus();
    drain_output(drain_ns);
    check_counters("end of run");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload and mixed lengths
  // --------------------------------------------------------------------------

  task automatic test_workload();
    watchdog_ns = 500000.0;
    run_stream("workload", 300000.0);
    report_rate("symbol_rate_msps", 1, expected_bursts - 1);
  endtask

  task automatic test_mixed();
    watchdog_ns = 500000.0;
    run_stream("mixed", 300000.0);
    report_rate("symbol_rate_mixed_msps", 1, expected_bursts - 1);
  endtask

  // --------------------------------------------------------------------------
  // Idle stretch
  // --------------------------------------------------------------------------

  task automatic test_idle();
    watchdog_ns = 200000.0;
    load_case("idle");
    initial_reset();
    check_reset_registers("after reset");
    check_counters("after reset");
    repeat (16)
      align_core();

    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(40000.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    idle_window = 1'b0;
    if (output_beats != 0)
      fail("decoder stream active during the idle stretch");

    start_stimulus();
    drain_output(100000.0);
    check_counters("end of run");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Burst edge cases and decoder stalls
  // --------------------------------------------------------------------------

  task automatic hold_decoder_at_times();
    forever begin
      #(random_range(3000, 9000) * 1.0);
      ready_hold = 1'b1;
      #(random_range(500, 3000) * 1.0);
      ready_hold = 1'b0;
    end
  endtask

  // The decoder is held while full-length bursts arrive in an empty block, so
  // that the traced and waiting bursts keep their macros and both slots wait
  // for their second one. The pause must outlast those requests, which come
  // about 96 us after the release at eight cycles a step.
  task automatic hold_decoder_for_macros();
    wait (driver_parked);
    settle_output(400000.0);
    ready_pause = 1'b1;
    release_marker();
    #(120000.0);
    ready_pause = 1'b0;
  endtask

  task automatic test_edges();
    watchdog_ns = 1500000.0;
    ready_percent = 50;
    fork
      hold_decoder_at_times();
      hold_decoder_for_macros();
    join_none
    run_stream("edges", 800000.0);
    if (input_blocked_cycles == 0)
      fail("scenario: s_axis_tready never held a frequency beat back with every buffer busy");
  endtask

  // --------------------------------------------------------------------------
  // Residual frequency, quadrant wrap and burst order
  // --------------------------------------------------------------------------

  task automatic test_residual();
    watchdog_ns = 400000.0;
    run_stream("residual", 200000.0);
  endtask

  task automatic test_ramp();
    watchdog_ns = 400000.0;
    ready_percent = 80;
    run_stream("ramp", 200000.0);
  endtask

  // A 40-symbol burst opens each round, then two 512-symbol bursts fill the
  // trellis slots and two more wait for a slot, the older in buffer 0. In the
  // second round the decoder is held until the older waiting burst has taken
  // buffer 3, and the younger is then let into buffer 0. The older starts in
  // the first slot to finish either way, so its first beat follows that of the
  // burst before it in that slot by the same time.
  task automatic search_order_round(input bit reversed, output real interval_ns);
    int first;
    wait (driver_parked);
    settle_output(100000.0);
    first = opened_bursts;
    ready_pause = reversed;
    release_marker();
    if (reversed) begin
      wait (driver_parked);
      repeat (16)
        align_core();
      ready_pause = 1'b0;
      wait_burst_out(first, 40000);
      repeat (16)
        align_core();
      release_marker();
    end
    wait_burst_out(first + 3, 400000);
    interval_ns = burst_start_ns[first + 3] - burst_start_ns[first + 1];
  endtask

  // Two 40-symbol bursts take buffers 0 and 1 with the decoder held, and a
  // 512-symbol burst buffer 2. The first is let out and the second held in its
  // trace, so that two more 512-symbol bursts take buffers 0 and 3. Once the
  // second is out, the last burst waits in buffer 1 beside the older one in
  // buffer 3, which must take the slot that the burst in buffer 2 leaves.
  task automatic search_order_held_round(output real interval_ns);
    int first;
    wait (driver_parked);
    settle_output(100000.0);
    first = opened_bursts;
    ready_pause = 1'b1;
    release_marker();
    wait (driver_parked);
    ready_pause = 1'b0;
    wait_burst_out(first, 40000);
    ready_pause = 1'b1;
    release_marker();
    wait (driver_parked);
    if (out_burst > first + 1)
      fail("scenario: the second 40-symbol burst left its buffer before the last burst came");
    ready_pause = 1'b0;
    wait_burst_out(first + 1, 40000);
    release_marker();
    wait_burst_out(first + 4, 400000);
    interval_ns = burst_start_ns[first + 4] - burst_start_ns[first + 2];
  endtask

  task automatic test_order();
    real in_order_ns;
    real reversed_ns;
    real held_ns;
    real model_ns;
    watchdog_ns = 900000.0;
    load_case("order");
    initial_reset();
    start_stimulus();

    search_order_round(1'b0, in_order_ns);
    search_order_round(1'b1, reversed_ns);
    search_order_held_round(held_ns);
    $display("order: older waiting burst out %0.1f ns after the burst it follows, %0.1f ns from the higher buffer",
             in_order_ns, reversed_ns);
    if (reversed_ns - in_order_ns > 2.0 * fec_period_ns || in_order_ns - reversed_ns > 2.0 * fec_period_ns)
      fail($sformatf("the older of two waiting bursts starts out %0.1f ns after the burst before it from buffer 3, %0.1f ns from buffer 0",
                     reversed_ns, in_order_ns));

    // The scheduler model takes the oldest burst first, so a search order
    // that both rounds get wrong alike shows against it.
    model_ns = real'(settings[SETTING_ORDER_PS]) / 1000.0;
    if (in_order_ns - model_ns > 2.0 * fec_period_ns || model_ns - in_order_ns > 2.0 * fec_period_ns)
      fail($sformatf("the older of two waiting bursts starts out %0.1f ns after the burst before it, the scheduler model gives %0.1f ns",
                     in_order_ns, model_ns));
    $display("order: older waiting burst out %0.1f ns after the burst it follows, younger in buffer 1", held_ns);
    if (held_ns - model_ns > 2.0 * fec_period_ns || model_ns - held_ns > 2.0 * fec_period_ns)
      fail($sformatf("the older of two waiting bursts, in buffer 3 beside a younger one in buffer 1, starts out %0.1f ns after the burst before it, the scheduler model gives %0.1f ns",
                     held_ns, model_ns));

    drain_output(200000.0);
    check_counters("end of run");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    watchdog_ns = 400000.0;
    load_case("reset_core");
    initial_reset();
    start_stimulus();

    // Cut with the decoder inside a burst and a beat presented, and a symbol
    // offered just before the fall, which the port takes and the reset loses.
    wait (driver_parked);
    wait_output_beats(8, 20000);
    ready_hold = 1'b1;
    repeat (4)
      align_fec();
    if (!m_axis_tvalid)
      fail("scenario: no beat presented when the core reset starts");
    release_marker();
    #0.1;
    pulse_resets(CORE_RESET_NS, 0.0, 0.0);
    repeat (12)
      align_fec();
    ready_hold = 1'b0;

    // the rest of the cut burst counted as stray beats
    wait (driver_parked);
    check_counters("after the first core reset");

    // Cut between output bursts, with a frequency beat offered once the core
    // logic is in reset, so that it waits at the port and opens its burst
    // after the release.
    wait_burst_out(core_lost_limit + 1, 40000);
    repeat (8)
      align_fec();
    if (out_open || m_axis_tvalid)
      fail("scenario: decoder stream busy when the second core reset starts");
    fork
      pulse_resets(CORE_RESET_NS, 0.0, 0.0);
      begin
        repeat (2)
          align_core();
        release_marker();
      end
    join

    wait (driver_parked);
    settle_output(200000.0);
    check_counters("after the core resets");
    read_expect(ADDR_LOOP_GAIN, stimulus[0][66:64], RESP_OKAY, "LOOP_GAIN after the core resets");
    read_expect(ADDR_STEP_COST, stimulus[0][61:52], RESP_OKAY, "STEP_COST after the core resets");
    if (closing_beats != 1)
      fail($sformatf("%0d closing beats, expected 1", closing_beats));

    // across the output FIFO
    sweep_fifo_transfer(1'b1);

    // A burst traced alone from each of buffers 1 to 3 is timed from the case,
    // twice, a clk_core cycle apart. Against clk_fec's 10 ns, one of the two
    // then shows a write one cycle early or late.
    for (int round = 0; round < 6; round++) begin
      int checked;
      wait (driver_parked);
      wait_output_quiet();
      pulse_resets(CORE_RESET_NS, 0.0, 0.0);
      repeat (4 + round % 2)
        align_core();
      checked = lone_checked;
      release_marker();
      wait (driver_parked);
      settle_output(100000.0);
      if (lone_checked == checked)
        fail($sformatf("scenario: the burst traced alone from buffer %0d was not timed", 1 + round / 2));
    end

    // across the register transfers
    sweep_crossing(1'b0, 1'b1);

    // one burst after a last reset
    wait_output_quiet();
    pulse_resets(CORE_RESET_NS, 0.0, 0.0);
    repeat (4)
      align_core();
    release_marker();
    drain_output(200000.0);
    check_counters("after the sweep");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Decoder-side reset alone
  // --------------------------------------------------------------------------

  // The assertion moves across the beats of a burst, across the clk_fec
  // cycle, and into the gap where the next burst is traced backwards.
  task automatic test_reset_fec();
    watchdog_ns = 1000000.0;
    ready_percent = 85;
    load_case("reset_fec");
    initial_reset();
    start_stimulus();

    for (int round = 0; round < 16; round++) begin
      if (round % 2 == 0) begin
        wait_output_beats(3 + 5 * round / 2, 40000);
      end else begin
        wait_output_beats(1, 40000);
        wait_burst_out(out_burst, 40000);
        repeat (5 * round)
          align_fec();
      end

      // Every fourth round holds a presented beat, which the port must keep
      // through the first two clk_fec edges after the fall.
      if (round % 4 == 2)
        ready_hold = 1'b1;
      repeat (round % 4)
        @(posedge clk_fec);
      #(0.7 + 1.9 * (round % 5));
      if (ready_hold && !m_axis_tvalid)
        fail("scenario: no beat presented when the decoder-side reset starts");
      pulse_resets(0.0, (round % 3 == 0) ? FEC_RESET_NS + 45.0 : FEC_RESET_NS, 0.0);
      ready_hold = 1'b0;
      wait_whole_burst(40000);
    end
    wait (driver_parked);
    settle_output(200000.0);
    check_counters("after the decoder-side resets");
    $display("reset_fec: %0d bursts whole, %0d dropped by the resets", whole_bursts, skipped_bursts);

    // across the output FIFO, then one burst after a last core reset
    sweep_fifo_transfer(1'b0);
    wait (driver_parked);
    wait_output_quiet();
    pulse_resets(CORE_RESET_NS, 0.0, 0.0);
    repeat (4)
      align_core();
    release_marker();
    drain_output(200000.0);
    check_counters("end of run");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Register reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  response;
    watchdog_ns = 400000.0;
    load_case("reset_cfg");
    initial_reset();
    check_reset_registers("after reset");
    start_stimulus();

    // reset while a burst streams in with its own loop gain
    wait (driver_parked);
    release_marker();
    pulse_resets(0.0, 0.0, CFG_RESET_NS);
    axil_read(ADDR_LOOP_GAIN, data, response, 0, 1'b1);
    if (response != RESP_OKAY || data != settings[SETTING_GAIN_RESET])
      fail($sformatf("LOOP_GAIN read in the first cycle after the reset gave %08h resp %0d", data, response));
    check_reset_registers("after the register reset");

    // next burst after the reset takes the reset values
    wait (driver_parked);
    repeat (8)
      align_core();
    release_marker();

    // reset between bursts, then a write in the first cycle after it
    wait (driver_parked);
    wait_input_quiet();
    pulse_resets(0.0, 0.0, CFG_RESET_NS);
    axil_write(ADDR_LOOP_GAIN, 32'h5, 4'hF, response, 0, 0, 0, 1'b1);
    if (response != RESP_OKAY)
      fail($sformatf("LOOP_GAIN write in the first cycle after the reset gave resp %0d", response));
    read_expect(ADDR_LOOP_GAIN, 32'h5, RESP_OKAY, "LOOP_GAIN after the write");
    read_expect(ADDR_STEP_COST, settings[SETTING_COST_RESET], RESP_OKAY, "STEP_COST after the second reset");
    release_marker();

    // across the register transfers
    sweep_crossing(1'b1, 1'b0);

    drain_output(200000.0);
    check_counters("end of run");
    check_case_counters();
  endtask

  // --------------------------------------------------------------------------
  // Every reset at its minimum length, alone and together
  // --------------------------------------------------------------------------

  task automatic test_reset_all();
    int order [8];
    int swap;
    int pick;
    int first_after;
    watchdog_ns = 900000.0;
    ready_percent = random_range(60, 100);
    extra_idle_percent = 20;
    extra_idle_max = 12;
    load_case("reset_all");

    // every reset at its minimum length from the random start state
    initial_reset(1'b1);
    start_stimulus();

    order = '{0, 1, 2, 3, 0, 1, 2, 3};
    for (int index = 7; index > 0; index--) begin
      pick = random_range(0, index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end

    for (int step = 0; step < 8; step++) begin
      #(random_range(2000, 12000) * 1.0 + random_range(0, 99) * 0.073);
      case (order[step])
        0: begin
          $display("reset_all: rst_core_n alone at %0.1f ns", $realtime);
          pulse_resets(CORE_RESET_NS, 0.0, 0.0);
        end
        1: begin
          $display("reset_all: rst_fec_n alone at %0.1f ns", $realtime);
          pulse_resets(0.0, FEC_RESET_NS, 0.0);
        end
        2: begin
          // registers away from their reset values, with no burst opening
          input_pause = 1'b1;
          wait (input_paused || driver_done);
          repeat (8)
            align_core();
          write_expect(ADDR_LOOP_GAIN, random_range(0, 7), 4'hF, RESP_OKAY, "LOOP_GAIN before the register reset");
          write_expect(ADDR_STEP_COST, random_range(0, 1023), 4'hF, RESP_OKAY, "STEP_COST before the register reset");
          $display("reset_all: rst_cfg_n alone at %0.1f ns", $realtime);
          pulse_resets(0.0, 0.0, CFG_RESET_NS);
          check_reset_registers("after the register reset");
          input_pause = 1'b0;
        end
        default: begin
          input_pause = 1'b1;
          wait (input_paused || driver_done);
          repeat (8)
            align_core();
          write_expect(ADDR_LOOP_GAIN, random_range(0, 7), 4'hF, RESP_OKAY, "LOOP_GAIN before every reset");
          $display("reset_all: every reset at %0.1f ns", $realtime);
          pulse_resets(CORE_RESET_NS, FEC_RESET_NS, CFG_RESET_NS);
          check_reset_registers("after every reset");
          input_pause = 1'b0;
        end
      endcase

      // recovery: counters exact and the next burst whole
      first_after = opened_bursts;
      input_pause = 1'b1;
      check_counters("after a reset");
      input_pause = 1'b0;
      wait_burst_out(first_after, 80000);
    end

    // both resets together across the register transfers
    sweep_crossing(1'b1, 1'b1);

    drain_output(300000.0);
    check_counters("end of run");
    check_scan_mode();
    $display("reset_all: %0d bursts whole, %0d lost, %0d closed by a closing beat", whole_bursts, skipped_bursts,
             closing_beats);
  endtask

  // --------------------------------------------------------------------------
  // Stall rounds
  // --------------------------------------------------------------------------

  bit stall_reading     = 1'b0;
  bit stall_reader_busy = 1'b0;

  task automatic read_stalls_continuously(input string what);
    stall_reader_busy = 1'b1;
    while (stall_reading)
      read_stalls(what, random_range(0, 1));
    stall_reader_busy = 1'b0;
  endtask

  task automatic start_stall_reads(input string what);
    stall_reading = 1'b1;
    fork
      read_stalls_continuously(what);
    join_none
    wait (stall_reader_busy);
  endtask

  task automatic stop_stall_reads();
    stall_reading = 1'b0;
    wait (!stall_reader_busy);
  endtask

  // Each held pair of short bursts offers the second frequency beat 0 to 8
  // cycles after the first burst's last symbol, and the case data gives the
  // cycles that the port holds it back. Then five bursts take the four
  // buffers, and the last waits at the port until a reset comes in the
  // middle of its stall. STALLS is read back to back through the short stalls
  // and through the first core reset, and then once in the first cycle after
  // each reset, ahead of ID or after it.
  task automatic stall_rounds();
    string       where;
    logic [31:0] data;
    logic [1:0]  response;
    int          first;
    int          waited;
    int          kind;
    bit          core;
    bit          cfg;

    write_expect(ADDR_LOOP_GAIN, settings[SETTING_GAIN_RESET], 4'hF, RESP_OKAY, "LOOP_GAIN before the stall rounds");
    write_expect(ADDR_STEP_COST, settings[SETTING_COST_RESET], 4'hF, RESP_OKAY, "STEP_COST before the stall rounds");

    // after a tlast
    for (int round = 0; round < STALL_GAP_ROUNDS; round++) begin
      wait (driver_parked);
      settle_output(100000.0);
      repeat (round % 2)
        align_core();
      start_stall_reads("STALLS after a tlast");
      release_marker();
      wait (driver_parked);
      repeat (8)
        align_core();
      stop_stall_reads();
      check_counters($sformatf("after the stall round with a gap of %0d cycles", round));
    end

    // every buffer taken, then a reset in mid-stall
    for (int round = 0; round < STALL_RESET_ROUNDS; round++) begin
      wait (driver_parked);
      settle_output(200000.0);
      first = opened_bursts;
      release_marker();

      // kinds: 0 rst_core_n with reads through it, 1 rst_core_n, 2 rst_cfg_n, 3 both
      kind  = (round + 1) / 2;
      core  = kind != 2;
      cfg   = kind >= 2;
      where = core ? "rst_core_n" : "rst_cfg_n";
      if (core && cfg)
        where = "rst_core_n and rst_cfg_n";
      where = {where, " in mid-stall"};

      waited = STALL_RESET_AFTER / 2;
      wait (stall_run >= waited);
      if (kind == 0)
        start_stall_reads({"STALLS across ", where});
      waited = STALL_RESET_AFTER + random_range(0, 3);
      wait (stall_run >= waited);
      #(random_range(0, 99) * period_ns / 100.0);
      pulse_resets(core ? CORE_RESET_NS : 0.0, 0.0, cfg ? CFG_RESET_NS : 0.0);

      if (kind == 0) begin
        repeat (16)
          align_core();
        stop_stall_reads();
      end else if (round % 2 == 1) begin
        read_stalls({"first read after ", where}, 0, 1'b1);
        read_expect(ADDR_ID, ID_VALUE, RESP_OKAY, {"ID after ", where});
      end else begin
        axil_read(ADDR_ID, data, response, 0, 1'b1);
        if (response != RESP_OKAY || data != ID_VALUE)
          fail($sformatf("first read after %s: ID gave %08h resp %0d", where, data, response));
        read_stalls({"STALLS after ", where});
      end

      // The waiting beat is taken once the core leaves reset and sees a free buffer.
      wait (opened_bursts > first + STALL_BUFFERS);
      if (core && stall_count != CORE_RELEASE_STALLS)
        fail($sformatf("%s: %0d stalls counted after the release, expected %0d", where, stall_count,
                       CORE_RELEASE_STALLS));
      check_counters({"after ", where});
    end

    if (stall_runs_one == 0 || stall_runs_few == 0 || stall_runs_many == 0 || stall_reads_counting == 0)
      fail("scenario: the stall rounds missed a stall length or a read in a cycle that counts");
    $display("stalls: %0d runs of one cycle, %0d of 2 to 63, %0d longer; %0d of the reads accepted in a cycle that counted",
             stall_runs_one, stall_runs_few, stall_runs_many, stall_reads_counting);
  endtask

  // --------------------------------------------------------------------------
  // Counters and register access
  // --------------------------------------------------------------------------

  task automatic test_counters();
    logic [31:0] data;
    logic [31:0] old_gain;
    logic [1:0]  response;
    logic [1:0]  write_response;
    longint      write_cycle;
    watchdog_ns = 900000.0;
    load_case("counters");
    initial_reset();
    check_reset_registers("after reset");
    start_stimulus();
    while (!driver_done && !driver_parked) begin
      check_counter_in_flight(ADDR_SYMBOLS, "SYMBOLS");
      check_counter_in_flight(ADDR_BURSTS, "BURSTS");
      read_stalls("STALLS while counting");
    end

    // A decoder-side reset in the forward pass of a burst that holds two
    // history macros drops the burst, frees both macros and leaves the counters.
    wait_output_beats(100, 40000);
    if (burst_length[out_burst] <= 256)
      fail($sformatf("scenario: burst %0d under the decoder-side reset has only %0d symbols", out_burst,
                     burst_length[out_burst]));
    pulse_resets(0.0, FEC_RESET_NS, 0.0);
    check_counters("after the decoder-side reset");

    wait (driver_parked);
    settle_output(300000.0);
    check_counters("end of traffic");
    check_case_counters();

    // errors change nothing
    read_expect(ADDR_UNMAPPED, 32'h0, RESP_SLVERR, "unmapped read 0C");
    read_expect(ADDR_PAST_MAP, 32'h0, RESP_SLVERR, "unmapped read 28");
    read_expect(8'h80, 32'h0, RESP_SLVERR, "unmapped read 80");
    read_expect(8'hFC, 32'h0, RESP_SLVERR, "unmapped read FC");
    write_expect(ADDR_ID, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to ID");
    write_expect(ADDR_BURSTS, 32'h0, 4'hF, RESP_SLVERR, "write to BURSTS");
    write_expect(ADDR_STRAYS, 32'h0, 4'hF, RESP_SLVERR, "write to STRAYS");
    write_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write 0C");
    write_expect(ADDR_STALLS, 32'h0, 4'hF, RESP_SLVERR, "write to STALLS");
    write_expect(ADDR_PAST_MAP, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write 28");
    check_reset_registers("after the refused writes");
    check_counters("after the refused writes");

    // byte enables and unused bits
    write_expect(ADDR_STEP_COST, 32'hFFFF_FFFF, 4'h0, RESP_OKAY, "STEP_COST without strobes");
    read_expect(ADDR_STEP_COST, settings[SETTING_COST_RESET], RESP_OKAY, "STEP_COST after a write without strobes");
    write_expect(ADDR_STEP_COST, 32'hFFFF_FF5A, 4'h1, RESP_OKAY, "STEP_COST low byte");
    read_expect(ADDR_STEP_COST, {settings[SETTING_COST_RESET][31:8], 8'h5A} & 32'h3FF, RESP_OKAY, "STEP_COST low byte");
    write_expect(ADDR_STEP_COST, 32'hFFFF_FFFF, 4'h2, RESP_OKAY, "STEP_COST high bits");
    read_expect(ADDR_STEP_COST, 32'h35A, RESP_OKAY, "STEP_COST high bits");
    write_expect(ADDR_LOOP_GAIN, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "LOOP_GAIN all ones");
    read_expect(ADDR_LOOP_GAIN, 32'h7, RESP_OKAY, "LOOP_GAIN all ones");

    // address and data in either order
    axil_write(ADDR_LOOP_GAIN, 32'h2, 4'hF, write_response, 0, 3, 1);
    read_expect(ADDR_LOOP_GAIN, 32'h2, RESP_OKAY, "LOOP_GAIN written data late");
    axil_write(ADDR_STEP_COST, 32'h1C3, 4'hF, write_response, 4, 0, 0);
    read_expect(ADDR_STEP_COST, 32'h1C3, RESP_OKAY, "STEP_COST written address late");

    // a write and a read of one register offered together
    old_gain = 32'h2;
    fork
      axil_write_unlocked(ADDR_LOOP_GAIN, 32'h6, write_response);
      axil_read_unlocked(ADDR_LOOP_GAIN, data, response);
    join
    write_cycle = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
    if (write_response != RESP_OKAY || response != RESP_OKAY)
      fail("write and read together: error response");
    else if (ar_cycle <= write_cycle && data != old_gain)
      fail($sformatf("read accepted with the write returned %08h, expected the old value %08h", data, old_gain));
    else if (ar_cycle > write_cycle + 1 && data != 32'h6)
      fail($sformatf("read accepted after the write returned %08h, expected %08h", data, 32'h6));
    $display("counters: write accepted in cfg cycles %0d/%0d, read in %0d, read %08h", aw_cycle, w_cycle, ar_cycle,
             data);
    read_expect(ADDR_LOOP_GAIN, 32'h6, RESP_OKAY, "LOOP_GAIN after the write and read together");
    check_counters("after the register access");

    stall_rounds();
    drain_output(300000.0);
    check_counters("end of run");
  endtask

  // Both tasks start at the same clk_cfg edge, so each drives its own
  // channels without the lock.
  task automatic axil_write_unlocked(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    int previous;
    align_cfg();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    previous = b_count;
    while (b_count == previous) begin
      align_cfg();
      if (aw_cycle == cfg_cycle)
        s_axil_awvalid = 1'b0;
      if (w_cycle == cfg_cycle)
        s_axil_wvalid = 1'b0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    response = last_bresp;
  endtask

  task automatic axil_read_unlocked(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int previous;
    align_cfg();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    previous = r_count;
    while (r_count == previous) begin
      align_cfg();
      if (ar_cycle == cfg_cycle)
        s_axil_arvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    data = last_rdata;
    response = last_rresp;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    drive_delay_ns = period_ns / 8.0;
    random_state   = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;

    fork
      run_core_clocks();
      run_fec_clock();
      run_scan_clock();
      drive_decoder_ready();
    join_none

    case (test_name)
      "workload":   test_workload();
      "mixed":      test_mixed();
      "idle":       test_idle();
      "edges":      test_edges();
      "residual":   test_residual();
      "ramp":       test_ramp();
      "order":      test_order();
      "reset_core": test_reset_core();
      "reset_fec":  test_reset_fec();
      "reset_cfg":  test_reset_cfg();
      "reset_all":  test_reset_all();
      "counters":   test_counters();
      default:      fail({"unknown test ", test_name});
    endcase

    if (error_count == 0) begin
      $display("%s: %0d bursts whole, %0d beats, %0d lone latencies, %0.1f ns", test_name, whole_bursts, output_beats,
               lone_checked, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in %s", error_count, test_name);
    end
    $finish;
  end

  // the watchdog limit is set by each run before its traffic starts
  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_ns)
      #(1000.0);
    $display("BENCH FAIL %0.1f ns %s: watchdog, the run did not finish", $realtime, test_name);
    $finish;
  end

endmodule
