// Control testbench

`timescale 1ns / 1ps

module tb_control;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] COMMAND = 7'h01;
  localparam logic [6:0] RESET = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] IRQ_STATUS = 7'h04;
  localparam logic [6:0] IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ERROR = 7'h06;
  localparam logic [6:0] SEARCH_CONFIG = 7'h07;
  localparam logic [6:0] NCO_WORD = 7'h08;
  localparam logic [6:0] BIST_RESULT = 7'h09;
  localparam logic [6:0] SEARCH_CYCLES = 7'h0A;
  localparam logic [6:0] PERIOD_CYCLES = 7'h0B;
  localparam logic [6:0] PEAK_MAG0 = 7'h10;
  localparam logic [6:0] PEAK_INFO0 = 7'h11;

  localparam logic [31:0] ERROR_BUSY = 32'h01;
  localparam logic [31:0] ERROR_PRN = 32'h02;
  localparam logic [31:0] ERROR_NO_CAPTURE = 32'h04;
  localparam logic [31:0] ERROR_IN_RESET = 32'h08;
  localparam logic [31:0] ERROR_COMMAND = 32'h10;

  localparam real CORE_HALF = 4.717;
  localparam real SAMPLE_HALF = 244.140;
  localparam real SCLK_HALF = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n;
  logic [1:0]  fe_i = 2'b00;
  logic [1:0]  fe_q = 2'b00;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [14:0] scan_in = '0;
  wire         spi_miso;
  wire         irq;
  wire  [14:0] scan_out;

  int          failures = 0;
  int          checks = 0;
  logic [31:0] value;
  logic [31:0] id_value;

  // Start the clocks once the reset is applied, as at power-up with the clocks
  // held still, so that a register that the reset does not clear keeps its
  // unknown value into the first reset for the four-state run
  initial begin
    #10;
    fork
      forever #(CORE_HALF) clk_core = ~clk_core;
      forever #(SAMPLE_HALF) clk_sample = ~clk_sample;
    join
  end

  acq_chip dut (
    .clk_core   (clk_core),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Compare and count
  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL at %t: %s: got 0x%08h, expected 0x%08h", $realtime, what, got, expected);
    end
  endtask

  // Send a write frame
  // With release set, spi_cs_n rises 1 ns after the last rising edge.
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input bit release_early = 1'b0);
    logic [39:0] frame;
    frame = {1'b0, address, data};
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SCLK_HALF) spi_sclk = 1'b1;
      if (i == 0 && release_early) begin
        #1 spi_cs_n = 1'b1;
        #(SCLK_HALF - 1.0) spi_sclk = 1'b0;
      end else begin
        #(SCLK_HALF) spi_sclk = 1'b0;
      end
    end
    #(SCLK_HALF) spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  // Send a frame cut after some data bits
  task automatic spi_short_write(input logic [6:0] address, input logic [31:0] data, input int data_bits);
    logic [39:0] frame;
    frame = {1'b0, address, data};
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 39; i >= 32 - data_bits; i--) begin
      spi_mosi = frame[i];
      #(SCLK_HALF) spi_sclk = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    #(SCLK_HALF) spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  // Read a register, checking MISO in the header and its release after
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [15:0] header;
    logic        header_miso;
    header = {1'b1, address, 8'h00};
    header_miso = 1'b0;
    check("MISO released before the frame", {31'd0, dut.pad_spi_miso.c2p_en}, 32'd0);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = header[i];
      #(SCLK_HALF) spi_sclk = 1'b1;
      header_miso = header_miso | spi_miso;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      #(SCLK_HALF) spi_sclk = 1'b1;
      data[i] = spi_miso;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    check("MISO driven during the frame", {31'd0, dut.pad_spi_miso.c2p_en}, 32'd1);
    #(SCLK_HALF) spi_cs_n = 1'b1;
    #1;
    check("MISO released after the frame", {31'd0, dut.pad_spi_miso.c2p_en}, 32'd0);
    check("MISO low in address and dummy bytes", {31'd0, header_miso}, 32'd0);
    #(2 * SCLK_HALF - 1.0);
  endtask

  task automatic expect_register(input string what, input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    check(what, data, expected);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Poll STATUS until the bits are clear
  task automatic wait_idle(input logic [31:0] mask, input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = mask;
    while ((data & mask) != 0 && polls < limit) begin
      wait_cycles(500);
      spi_read(STATUS, data);
      polls++;
    end
    check("operation finished", data & mask, 32'd0);
  endtask

  task automatic clear_events(input logic [3:0] irq_bits = 4'hF);
    spi_write(ERROR, 32'h1F);
    spi_write(IRQ_STATUS, {28'd0, irq_bits});
  endtask

  // Follow the unit clocks
  // A start pulse needs a gated edge in the cycle before it, and a done
  // pulse needs the edge at the end of its own cycle.
  logic capture_enable_last = 1'b0;
  logic engine_enable_last = 1'b0;
  logic combiner_enable_last = 1'b0;
  logic bist_enable_last = 1'b0;
  int   gate_faults = 0;
  int   search_busy_cycles = 0;
  int   bist_cycles = 0;
  int   phase_changes = 0;
  logic [2:0] phase_last = 3'd0;

  always @(posedge clk_core) begin
    if (dut.u_core.capture_run && !dut.u_core.u_capture.run_last && !(capture_enable_last && dut.u_core.capture_clock_enable)) begin
      gate_faults++;
    end
    if ((dut.u_core.start_code || dut.u_core.start_period) && !(engine_enable_last && dut.u_core.engine_clock_enable)) begin
      gate_faults++;
    end
    if (dut.u_core.combiner_start && !(combiner_enable_last && dut.u_core.combiner_clock_enable)) begin
      gate_faults++;
    end
    if (dut.u_core.bist_start && !(bist_enable_last && dut.u_core.bist_clock_enable)) begin
      gate_faults++;
    end
    if ((dut.u_core.capture_done && !dut.u_core.capture_clock_enable) || (dut.u_core.correlator_done && !dut.u_core.engine_clock_enable) || (dut.u_core.combiner_done && !dut.u_core.combiner_clock_enable) || (dut.u_core.bist_done && !dut.u_core.bist_clock_enable)) begin
      gate_faults++;
    end
    if (dut.u_core.u_sequencer.state == dut.u_core.u_sequencer.IDLE && dut.u_core.u_sequencer.state_next == dut.u_core.u_sequencer.IDLE && (dut.u_core.capture_clock_enable || dut.u_core.engine_clock_enable || dut.u_core.combiner_clock_enable || dut.u_core.bist_clock_enable)) begin
      gate_faults++;
    end
    capture_enable_last <= dut.u_core.capture_clock_enable;
    engine_enable_last <= dut.u_core.engine_clock_enable;
    combiner_enable_last <= dut.u_core.combiner_clock_enable;
    bist_enable_last <= dut.u_core.bist_clock_enable;
    if (dut.u_core.search_busy) begin
      search_busy_cycles <= search_busy_cycles + 1;
    end
    if (dut.u_core.bist_busy) begin
      bist_cycles <= bist_cycles + 1;
    end
    if (dut.u_core.phase != phase_last) begin
      phase_changes <= phase_changes + 1;
    end
    phase_last <= dut.u_core.phase;
  end

  // Count gated edges for the idle check
  int capture_edges = 0;
  int engine_edges = 0;
  int combiner_edges = 0;
  int bist_edges = 0;
  int regs_edges = 0;

  always @(posedge dut.u_core.capture_clk) capture_edges++;
  always @(posedge dut.u_core.engine_clk) engine_edges++;
  always @(posedge dut.u_core.combiner_clk) combiner_edges++;
  always @(posedge dut.u_core.bist_clk) bist_edges++;
  always @(posedge dut.u_core.regs_clk) regs_edges++;

  // Hold each SRAM's gated clock to its accesses
  // Outside scan a macro's clock may rise only in a cycle whose access enable,
  // functional or BIST, was set before the edge. Read at the core clock's edge,
  // before the design's registers change, and 1 ns after it.
  int macro_clock_faults = 0;
  int macro_clock_edges = 0;

`define MACRO_CLOCK_CHECK(unit) \
  always @(posedge clk_core) begin : unit``_clock_check \
    logic allowed; \
    allowed = dut.u_core.unit.men || dut.u_core.unit.bist_men || scan_en; \
    #1; \
    if (dut.u_core.unit.macro_clk === 1'b1) begin \
      macro_clock_edges++; \
      if (!allowed) begin \
        if (macro_clock_faults < 5) $display("macro clock of %s rose outside an access at %t", `"unit`", $time); \
        macro_clock_faults++; \
      end \
    end \
  end

  `MACRO_CLOCK_CHECK(u_buf0)
  `MACRO_CLOCK_CHECK(u_buf1)
  `MACRO_CLOCK_CHECK(u_work0)
  `MACRO_CLOCK_CHECK(u_work1)
  `MACRO_CLOCK_CHECK(u_code)
  `MACRO_CLOCK_CHECK(u_bank0)
  `MACRO_CLOCK_CHECK(u_bank1)
  `MACRO_CLOCK_CHECK(u_bank2)
  `MACRO_CLOCK_CHECK(u_bank3)
  `MACRO_CLOCK_CHECK(u_bank4)
  `MACRO_CLOCK_CHECK(u_bank5)
  `MACRO_CLOCK_CHECK(u_bank6)
  `MACRO_CLOCK_CHECK(u_bank7)

  // Check the BIST's done flag at the end of each chip reset
  // Only a four-state simulator sees a flag that the reset does not clear; the
  // Icarus run of this bench is that check.
  int reset_releases = 0;
  int done_faults = 0;
  always @(posedge rst_n) begin
    reset_releases++;
    if (dut.u_core.u_mbist.done !== 1'b0) begin
      $display("BIST done flag is %b at the end of a reset at %t", dut.u_core.u_mbist.done, $time);
      done_faults++;
    end
  end

  int start_edges[5];

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset and read in the first frame
    // Drive the resets after time 0 so that every flip-flop sees their edge
    $display("reset");
    #1 spi_cs_n = 1'b1;
    #4 rst_n = 1'b0;
    #200 rst_n = 1'b1;
    #100;

    // Take the size byte of ID from the core's configuration
    id_value = {24'h41_4351, 8'(dut.u_core.DOPPLER_OUTPUTS)};
    check("DOPPLER_OUTPUTS is 8 or 16", {31'd0, id_value[7:0] == 8'd8 || id_value[7:0] == 8'd16}, 32'd1);
    expect_register("ID in the first frame after reset", ID, id_value);
    expect_register("STATUS after reset", STATUS, 32'd0);

    // Write and read back the register map
    $display("register map");
    spi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, 32'h0000_000F);
    spi_write(IRQ_ENABLE, 32'h0);
    spi_write(SEARCH_CONFIG, 32'hFFFF_FFFF);
    expect_register("SEARCH_CONFIG", SEARCH_CONFIG, 32'h0000_3F01);
    spi_write(NCO_WORD, 32'h1234_5678);
    expect_register("NCO_WORD", NCO_WORD, 32'h1234_5678);
    spi_write(RESET, 32'hFFFF_FFFF);
    expect_register("RESET", RESET, 32'h0000_0003);
    spi_write(RESET, 32'h0);
    expect_register("RESET cleared", RESET, 32'h0);
    spi_write(ID, 32'h0);
    expect_register("ID after a write", ID, id_value);
    spi_write(STATUS, 32'hFFFF_FFFF);
    expect_register("STATUS after a write", STATUS, 32'h0);
    spi_write(BIST_RESULT, 32'hFFFF_FFFF);
    expect_register("BIST_RESULT after a write", BIST_RESULT, 32'h0);
    expect_register("COMMAND reads 0", COMMAND, 32'h0);
    expect_register("unlisted 0x0C", 7'h0C, 32'h0);
    expect_register("unlisted 0x20", 7'h20, 32'h0);
    expect_register("unlisted 0x7F", 7'h7F, 32'h0);
    expect_register("PEAK_MAG7 after reset", 7'h1E, 32'h0);
    expect_register("PEAK_INFO7 after reset", 7'h1F, 32'h0);

    // Complete writes whose frame ends right after the last bit
    $display("back-to-back writes");
    spi_write(NCO_WORD, 32'hA5A5_0001, 1'b1);
    spi_write(SEARCH_CONFIG, 32'h0000_0105, 1'b1);
    spi_write(IRQ_ENABLE, 32'h0000_0005, 1'b1);
    spi_write(NCO_WORD, 32'h8000_0003, 1'b1);
    expect_register("NCO_WORD after early release", NCO_WORD, 32'h8000_0003);
    expect_register("SEARCH_CONFIG after early release", SEARCH_CONFIG, 32'h0000_0101);
    expect_register("IRQ_ENABLE after early release", IRQ_ENABLE, 32'h0000_0005);

    // Drop frames that end early
    $display("short frames");
    spi_short_write(NCO_WORD, 32'h0BAD_0BAD, 31);
    spi_short_write(NCO_WORD, 32'h0BAD_0BAD, 0);
    spi_short_write(IRQ_ENABLE, 32'h0000_000A, 16);
    expect_register("NCO_WORD after short frames", NCO_WORD, 32'h8000_0003);
    expect_register("IRQ_ENABLE after short frames", IRQ_ENABLE, 32'h0000_0005);

    // Refuse commands
    $display("refusals");
    spi_write(IRQ_ENABLE, 32'h0000_000F);
    spi_write(SEARCH_CONFIG, 32'h0000_0100);
    spi_write(COMMAND, 32'h2);
    expect_register("ERROR for a search without capture", ERROR, ERROR_NO_CAPTURE);
    expect_register("IRQ_STATUS for a refusal", IRQ_STATUS, 32'h8);
    check("irq for a refusal", {31'd0, irq}, 32'd1);
    expect_register("STATUS after a refusal", STATUS, 32'h0);
    clear_events();
    expect_register("ERROR cleared", ERROR, 32'h0);
    expect_register("IRQ_STATUS cleared", IRQ_STATUS, 32'h0);
    check("irq cleared", {31'd0, irq}, 32'd0);
    spi_write(COMMAND, 32'h3);
    expect_register("ERROR for two command bits", ERROR, ERROR_COMMAND | ERROR_NO_CAPTURE);
    clear_events();
    spi_write(COMMAND, 32'h7);
    expect_register("ERROR for three command bits", ERROR, ERROR_COMMAND | ERROR_NO_CAPTURE);
    expect_register("STATUS after a command error", STATUS, 32'h0);
    clear_events();
    spi_write(COMMAND, 32'h0);
    expect_register("ERROR for an empty command", ERROR, 32'h0);
    expect_register("IRQ_STATUS for an empty command", IRQ_STATUS, 32'h0);
    spi_write(RESET, 32'h1);
    spi_write(COMMAND, 32'h1);
    expect_register("ERROR for a capture in reset", ERROR, ERROR_IN_RESET);
    expect_register("STATUS for a capture in reset", STATUS, 32'h0);
    clear_events();

    // Capture in the first frame after CAPTURE_RESET returns to 0
    $display("capture");
    spi_write(RESET, 32'h0);
    start_edges[0] = capture_edges;
    spi_write(COMMAND, 32'h1);
    expect_register("STATUS while capturing", STATUS, 32'h1);
    spi_write(COMMAND, 32'h4);
    expect_register("ERROR for a BIST during a capture", ERROR, ERROR_BUSY);
    clear_events(4'h8);
    wait_idle(32'h1, 20);
    expect_register("STATUS after a capture", STATUS, 32'h2);
    expect_register("IRQ_STATUS after a capture", IRQ_STATUS, 32'h1);
    check("irq after a capture", {31'd0, irq}, 32'd1);
    spi_write(IRQ_ENABLE, 32'h0000_000E);
    check("irq masked", {31'd0, irq}, 32'd0);
    spi_write(IRQ_ENABLE, 32'h0000_000F);
    spi_write(IRQ_STATUS, 32'h1);
    check("irq after a clear", {31'd0, irq}, 32'd0);

    // Check PRN ranges
    $display("PRN ranges");
    spi_write(SEARCH_CONFIG, 32'h0000_0000);
    spi_write(COMMAND, 32'h2);
    expect_register("GPS PRN 0", ERROR, ERROR_PRN);
    clear_events();
    spi_write(SEARCH_CONFIG, 32'h0000_2100);
    spi_write(COMMAND, 32'h2);
    expect_register("GPS PRN 33", ERROR, ERROR_PRN);
    clear_events();
    spi_write(SEARCH_CONFIG, 32'h0000_0501);
    spi_write(COMMAND, 32'h2);
    expect_register("BeiDou GEO PRN 5", ERROR, ERROR_PRN);
    clear_events();
    spi_write(SEARCH_CONFIG, 32'h0000_3B01);
    spi_write(COMMAND, 32'h2);
    expect_register("BeiDou GEO PRN 59", ERROR, ERROR_PRN);
    clear_events();
    spi_write(SEARCH_CONFIG, 32'h0000_0101);
    spi_write(COMMAND, 32'h2);
    expect_register("BeiDou GEO PRN 1", ERROR, ERROR_PRN);
    expect_register("STATUS after PRN refusals", STATUS, 32'h2);
    clear_events();

    // Refuse a search in reset, then accept it in the next frame
    $display("search");
    spi_write(SEARCH_CONFIG, 32'h0000_3A01);
    spi_write(NCO_WORD, 32'h0102_0304);
    spi_write(RESET, 32'h2);
    spi_write(COMMAND, 32'h2);
    expect_register("ERROR for a search in reset", ERROR, ERROR_IN_RESET);
    clear_events();
    spi_write(RESET, 32'h0);
    spi_write(COMMAND, 32'h2);
    value = 32'h0;
    spi_read(STATUS, value);
    check("SEARCH_BUSY", value & 32'h4, 32'h4);
    check("PHASE while searching", {29'd0, value[10:8]} != 0 ? 32'd1 : 32'd0, 32'd1);
    expect_register("PEAK_MAG0 hidden while searching", PEAK_MAG0, 32'h0);

    // Change the settings and refuse starts during the search
    spi_write(SEARCH_CONFIG, 32'h0000_2800);
    spi_write(NCO_WORD, 32'hFFFF_0000);
    expect_register("SEARCH_CONFIG written during a search", SEARCH_CONFIG, 32'h0000_2800);
    check("latched PRN", {26'd0, dut.u_core.search_prn}, 32'd58);
    check("latched system", {31'd0, dut.u_core.search_system}, 32'd1);
    check("latched NCO_WORD", dut.u_core.search_nco_word, 32'h0102_0304);
    spi_write(COMMAND, 32'h2);
    expect_register("ERROR for a search during a search", ERROR, ERROR_BUSY | ERROR_PRN);
    spi_write(COMMAND, 32'h1);
    spi_write(COMMAND, 32'h4);
    expect_register("ERROR for starts during a search", ERROR, ERROR_BUSY | ERROR_PRN);
    clear_events(4'h8);
    spi_write(COMMAND, 32'h5);
    expect_register("ERROR for two command bits during a search", ERROR, ERROR_BUSY | ERROR_COMMAND);
    clear_events(4'h8);
    wait_idle(32'h4, 100);
    expect_register("STATUS after a search", STATUS, 32'h0000_000A);
    expect_register("IRQ_STATUS after a search", IRQ_STATUS, 32'h2);
    expect_register("SEARCH_CYCLES", SEARCH_CYCLES, search_busy_cycles);
    expect_register("PERIOD_CYCLES", PERIOD_CYCLES, 32'd1515);
    expect_register("PEAK_MAG0", PEAK_MAG0, 32'd100000);
    expect_register("PEAK_INFO0", PEAK_INFO0, 32'h8040_0007);
    expect_register("PEAK_MAG7", 7'h1E, 32'd93000);
    expect_register("PEAK_INFO7", 7'h1F, 32'h8047_72C3);
    check("phase steps in the search", phase_changes, 32'd4);
    check("period starts", dut.u_core.u_correlator.starts, 32'd16);
    check("burst-buffer reads", dut.u_core.u_correlator.errors, 32'd0);
    check("bank reads", dut.u_core.u_combiner.errors, 32'd0);
    clear_events();

    // Abort a search with ENGINE_RESET
    $display("engine reset");
    spi_write(SEARCH_CONFIG, 32'h0000_0100);
    spi_write(COMMAND, 32'h2);
    wait (dut.u_core.phase == 3'd2);
    wait_cycles(100);
    spi_write(RESET, 32'h2);
    expect_register("STATUS after ENGINE_RESET", STATUS, 32'h2);
    expect_register("SEARCH_CYCLES after ENGINE_RESET", SEARCH_CYCLES, 32'h0);
    expect_register("PERIOD_CYCLES after ENGINE_RESET", PERIOD_CYCLES, 32'h0);
    expect_register("PEAK_MAG0 after ENGINE_RESET", PEAK_MAG0, 32'h0);
    expect_register("PEAK_INFO0 after ENGINE_RESET", PEAK_INFO0, 32'h0);
    spi_write(RESET, 32'h0);
    spi_write(COMMAND, 32'h2);
    wait_idle(32'h4, 100);
    expect_register("IRQ_STATUS after an aborted and a full search", IRQ_STATUS, 32'h2);
    expect_register("STATUS after the repeated search", STATUS, 32'h0000_000A);
    expect_register("PEAK_MAG0 after the repeated search", PEAK_MAG0, 32'd100000);
    clear_events();

    // Abort a capture with CAPTURE_RESET
    $display("capture reset");
    spi_write(COMMAND, 32'h1);
    wait_cycles(50);
    spi_write(RESET, 32'h1);
    expect_register("STATUS after CAPTURE_RESET", STATUS, 32'h0000_0008);
    wait_cycles(5000);
    expect_register("IRQ_STATUS after CAPTURE_RESET", IRQ_STATUS, 32'h0);
    spi_write(RESET, 32'h0);

    // Hold an event bit that is set during its own clear
    $display("write-1-to-clear race");
    fork
      spi_write(ERROR, 32'h1);
      begin
        wait (dut.u_core.u_regs.write_valid == 1'b1);
        force dut.u_core.u_sequencer.error_event = 5'b00001;
        @(posedge clk_core);
        #1 force dut.u_core.u_sequencer.error_event = 5'b00000;
        @(posedge clk_core);
        #1 release dut.u_core.u_sequencer.error_event;
      end
    join
    expect_register("ERROR set during its clear", ERROR, ERROR_BUSY);
    spi_write(ERROR, 32'h1);
    expect_register("ERROR cleared after the race", ERROR, 32'h0);
    fork
      spi_write(IRQ_STATUS, 32'h8);
      begin
        wait (dut.u_core.u_regs.write_valid == 1'b1);
        force dut.u_core.u_sequencer.error_event = 5'b00010;
        @(posedge clk_core);
        #1 force dut.u_core.u_sequencer.error_event = 5'b00000;
        @(posedge clk_core);
        #1 release dut.u_core.u_sequencer.error_event;
      end
    join
    expect_register("IRQ_STATUS.ERROR set during its clear", IRQ_STATUS, 32'h8);
    clear_events();

    // Run BIST with CAPTURE_RESET pulsed on the way
    $display("BIST");
    spi_write(COMMAND, 32'h1);
    wait_idle(32'h1, 20);
    expect_register("CAPTURE_VALID before BIST", STATUS, 32'hA);
    bist_cycles = 0;
    spi_write(COMMAND, 32'h4);
    expect_register("STATUS during BIST", STATUS, 32'h18);
    spi_write(RESET, 32'h1);
    spi_write(RESET, 32'h0);
    spi_write(COMMAND, 32'h2);
    expect_register("ERROR for a search during BIST", ERROR, ERROR_BUSY | ERROR_NO_CAPTURE);
    wait_idle(32'h10, 400);
    expect_register("STATUS after BIST", STATUS, 32'h68);
    expect_register("BIST_RESULT", BIST_RESULT, 32'h0);
    expect_register("IRQ_STATUS after BIST", IRQ_STATUS, 32'h0000_000D);
    $display("BIST took %0d cycles", bist_cycles);
    clear_events();

    // Inject a stuck-at-0 bit on BANK3
    $display("BIST with a fault");
    force dut.u_core.u_bank3.macro_dout[17] = 1'b0;
    spi_write(COMMAND, 32'h4);
    wait_idle(32'h10, 400);
    release dut.u_core.u_bank3.macro_dout[17];
    expect_register("STATUS after a failing BIST", STATUS, 32'h28);
    expect_register("BIST_RESULT with BANK3 failing", BIST_RESULT, 32'h0000_0100);
    clear_events();

    // Stay idle with every unit clock stopped
    $display("idle clocks");
    start_edges[0] = capture_edges;
    start_edges[1] = engine_edges;
    start_edges[2] = combiner_edges;
    start_edges[3] = bist_edges;
    start_edges[4] = regs_edges;
    wait_cycles(2000);
    check("capture clock edges while idle", capture_edges - start_edges[0], 0);
    check("engine clock edges while idle", engine_edges - start_edges[1], 0);
    check("combiner clock edges while idle", combiner_edges - start_edges[2], 0);
    check("BIST clock edges while idle", bist_edges - start_edges[3], 0);
    check("register clock edges while idle", regs_edges - start_edges[4], 0);
    check("clock gate faults", gate_faults, 0);

    // Reset in the middle of a write frame
    $display("chip reset in a frame");
    spi_write(IRQ_ENABLE, 32'h0000_0003);
    spi_write(NCO_WORD, 32'h5555_AAAA);
    fork
      spi_write(NCO_WORD, 32'h1111_2222);
      begin
        #(30 * SCLK_HALF);
        rst_n = 1'b0;
        #(40 * SCLK_HALF);
        rst_n = 1'b1;
      end
    join
    #100;
    expect_register("NCO_WORD in the first frame after reset", NCO_WORD, 32'h0);
    expect_register("IRQ_ENABLE after reset", IRQ_ENABLE, 32'h0);
    expect_register("STATUS after reset keeps no capture", STATUS, 32'h0);
    spi_write(NCO_WORD, 32'h0F0F_0F0F);
    expect_register("NCO_WORD written after reset", NCO_WORD, 32'h0F0F_0F0F);

    $display("SRAM clock edges: %0d in accesses, %0d outside; %0d reset releases", macro_clock_edges - macro_clock_faults, macro_clock_faults, reset_releases);
    check("SRAM clock edges outside an access", macro_clock_faults, 0);
    check("SRAM clock edges seen", {31'd0, macro_clock_edges > 0}, 32'd1);
    check("BIST done flag after each reset", done_faults, 0);
    check("reset releases seen", {31'd0, reset_releases >= 2}, 32'd1);
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $display("TEST FAILED");
      $fatal(1);
    end
    $display("TEST PASSED");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("TEST FAILED: time-out");
    $fatal(1);
  end

endmodule
