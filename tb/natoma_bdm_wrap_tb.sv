// ============================================================================
// natoma_bdm_wrap_tb.sv : STALLS wrap with a preloaded count
// ============================================================================
`timescale 1ns/1ps

module natoma_bdm_wrap_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_BURSTS = 8'h10;
  localparam logic [7:0]  ADDR_STALLS = 8'h24;
  localparam logic [31:0] ID_VALUE    = 32'h4E42_0101;

  // Each deposit leaves at most this many counts to a carry out of bit 31 or
  // bit 30, fewer than the eight cycles that a frequency beat waits after a
  // tlast.
  localparam int WRAP_MARGIN = 5;
  localparam int ROUNDS      = 3;

  function automatic logic [31:0] deposit(input int round);
    case (round)
      0:       return 32'hFFFF_FFFF - WRAP_MARGIN + 1;
      1:       return 32'h7FFF_FFFF - WRAP_MARGIN + 1;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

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

  logic [31:0] s_axis_tdata   = 32'h0;
  logic [7:0]  s_axis_tuser   = 8'h00;
  logic        s_axis_tlast   = 1'b0;
  logic        s_axis_tvalid  = 1'b0;
  wire         s_axis_tready;

  wire  [15:0] m_axis_tdata;
  wire  [8:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;

  logic [7:0]  s_axil_araddr  = 8'h00;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  natoma_bdm dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_fec        (clk_fec),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_fec_n      (rst_fec_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (8'h00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Clocks and checks
  // ==========================================================================

  real period_ns   = 7.5;
  int  error_count = 0;
  int  port_stalls = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // clk_cfg toggles on every rising clk_core edge, so the two stay edge-aligned
  initial begin : core_clocks
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : fec_clock
    #3.3;
    forever begin
      clk_fec = ~clk_fec;
      #5.005;
    end
  end

  initial begin : scan_clock
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge clk_core)
    if (rst_core_n && s_axis_tvalid && !s_axis_tready)
      port_stalls++;

  task automatic align_core();
    @(posedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    #(period_ns / 8.0);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    do
      @(posedge clk_cfg);
    while (!s_axil_arready);
    #(period_ns / 8.0);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      @(posedge clk_cfg);
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00)
      fail($sformatf("read of %02h answered resp %0d", address, s_axil_rresp));
    #(period_ns / 8.0);
    s_axil_rready = 1'b0;
  endtask

  task automatic offer_beat(input logic [31:0] data, input logic last);
    s_axis_tdata  = data;
    s_axis_tuser  = 8'h5A;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk_core);
    while (!s_axis_tready);
    #(period_ns / 8.0);
    s_axis_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each round deposits a count just below a wrap of STALLS while the port
  // is idle, then sends a one-symbol burst and its next frequency beat at
  // once, so that the port holds that beat back past the wrap.
  initial begin : main
    logic [31:0] data;
    logic [31:0] expected;
    int          stalls_before;

    void'($value$plusargs("period_ns=%f", period_ns));
    #60.0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_fec_n  = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_fec_n  = 1'b1;
    repeat (16)
      align_core();

    read_register(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID read %08h", data));

    for (int round = 0; round < ROUNDS; round++) begin
      repeat (400)
        align_core();
      force dut.u_counters.count_stalls = deposit(round);
      align_core();
      release dut.u_counters.count_stalls;
      read_register(ADDR_STALLS, data);
      if (data != deposit(round))
        fail($sformatf("round %0d: STALLS read %08h after the deposit of %08h", round, data, deposit(round)));

      stalls_before = port_stalls;
      offer_beat(32'h8000_0000, 1'b0);
      offer_beat(32'h0000_0000, 1'b1);
      offer_beat(32'h8000_0000, 1'b0);
      offer_beat(32'h0000_0000, 1'b1);
      repeat (8)
        align_core();
      expected = deposit(round) + 32'(port_stalls - stalls_before);
      read_register(ADDR_STALLS, data);
      $display("round %0d: STALLS %08h + %0d stalls gave %08h", round, deposit(round), port_stalls - stalls_before,
               data);
      if (port_stalls - stalls_before <= WRAP_MARGIN)
        fail($sformatf("round %0d: only %0d stalls, too few to pass the wrap", round, port_stalls - stalls_before));
      if (data != expected)
        fail($sformatf("round %0d: STALLS read %08h, expected %08h", round, data, expected));
    end

    // the other counters go on as before
    read_register(ADDR_BURSTS, data);
    if (data != 32'd6)
      fail($sformatf("BURSTS read %0d, expected 6", data));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s)", error_count);
    $finish;
  end

  initial begin : watchdog
    #200000.0;
    $display("BENCH FAIL watchdog, the run did not finish");
    $finish;
  end

endmodule
