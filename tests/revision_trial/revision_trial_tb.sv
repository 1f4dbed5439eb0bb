// REVISION read on a netlist

`timescale 1ns/1ps

module revision_trial_tb;

  localparam real SPI_HALF_NS = 20.0;
  localparam real SPI_MOSI_DELAY_NS = 16.0;
  localparam real SPI_CS_SETUP_NS = 24.0;
  localparam bit [6:0] ADDR_ID = 7'h00;
  localparam bit [6:0] ADDR_REVISION = 7'h0D;
  localparam bit [31:0] ID_FIXED = 32'h4143_5100;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  fe_i = 2'b00;
  logic [1:0]  fe_q = 2'b00;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [14:0] scan_in = '0;
  wire  [14:0] scan_out;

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

  always #4.7165 clk_core = ~clk_core;
  always #244.1405 clk_sample = ~clk_sample;

  // Read one register in SPI mode 0
  // The address byte and the dummy byte go out first; MOSI changes 16 ns after each
  // falling edge and MISO is sampled on each rising edge.
  task automatic read_register(input bit [6:0] address, output logic [31:0] data);
    bit [15:0] header;

    header = {1'b1, address, 8'h00};
    data = 'x;
    spi_cs_n = 1'b0;
    spi_mosi = header[15];
    #(SPI_CS_SETUP_NS);
    for (int index = 0; index < 48; index++) begin
      spi_sclk = 1'b1;
      if (index >= 16)
        data[47 - index] = spi_miso;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      #(SPI_MOSI_DELAY_NS);
      spi_mosi = (index + 1 < 16) ? header[14 - index] : 1'b0;
      #(SPI_HALF_NS - SPI_MOSI_DELAY_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  logic [31:0] expected;
  logic [31:0] id;
  logic [31:0] revision;
  int          failures = 0;

  initial begin
    if (!$value$plusargs("expected=%h", expected)) begin
      $display("revision_trial: no +expected=VALUE given");
      $display("REVISION FAIL");
      $finish;
    end

    // Reset with the clocks running
    $display("revision_trial: reset asserted");
    #1003.7;
    rst_n = 1'b1;
    #3000.0;
    $display("revision_trial: reset released at %0.1f ns", $realtime);

    // Read ID to show that the SPI path works
    read_register(ADDR_ID, id);
    $display("revision_trial: ID read 0x%08h", id);
    if ((id & 32'hFFFF_FF00) !== ID_FIXED) begin
      $display("revision_trial: ID read 0x%08h, expected 0x414351nn", id);
      failures++;
    end

    // Read REVISION twice
    for (int round = 0; round < 2; round++) begin
      read_register(ADDR_REVISION, revision);
      $display("revision_trial: REVISION read 0x%08h, expected 0x%08h", revision, expected);
      if (revision !== expected)
        failures++;
    end

    if (failures == 0)
      $display("REVISION PASS");
    else
      $display("REVISION FAIL");
    $finish;
  end

endmodule
