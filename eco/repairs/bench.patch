diff -ruN a/tb/acq_chip_tb.sv b/tb/acq_chip_tb.sv
--- a/tb/acq_chip_tb.sv
+++ b/tb/acq_chip_tb.sv
@@ -29,9 +29,20 @@
   localparam int  WINDOW_GUARD_CYCLES = 64;
   localparam int  BIST_GUARD_CYCLES = 32;
   localparam real IDLE_NS = 20_000.0;
+  localparam real WRITE_LAST_BIT_NS = SPI_CS_SETUP_NS + 78.0 * SPI_HALF_NS;
+  localparam int  END_SAMPLE_CYCLES = 3;
+  localparam int  END_SLOW_CYCLES = 32;
+  localparam int  END_SLOW_EDGES = 8;
+  localparam int  END_RUN_EDGES = 8;
+  localparam int  END_FIRST_THIRD = -2;
+  localparam int  END_ATTEMPTS = 8;
+  localparam int  END_READS = 5;
+  localparam int  ABORT_WORD = 250;
+  localparam int  ABORT_RATE_EDGES = 48;
+  localparam int  ABORT_LATE_EDGES = 64;
 
-  // Cases of the release 1.2 copy, whose expected words end in SEARCH_EXPONENT
-  localparam string CASE_FOLDER = "build/eco/spare_cells/tests/cases/";
+  // Cases of the release 1.3 copy, whose expected words end in SEARCH_EXPONENT
+  localparam string CASE_FOLDER = "build/eco/repairs/tests/cases/";
   localparam int    CASE_WORDS = 35;
   localparam int    EXPONENT_WORD = 34;
 
@@ -74,13 +85,16 @@
 
   // Bench state
   real     core_period_ns = 9.433;
+  int      core_period_ps = 9433;
   real     sample_period_ns = SAMPLE_PERIOD_NS;
   bit      sample_running = 1'b1;
+  int      sample_edges_left = -1;
   int      sample_edge = 0;
   int      file_base_edge = -SAMPLES;
   int      doppler_outputs = 16;
   realtime last_bit_time = 0.0;
   realtime irq_rise_time = 0.0;
+  int      irq_rise_edge = 0;
   bit      irq_seen = 1'b0;
 
   logic [3:0]  case_samples [SAMPLES];
@@ -97,29 +111,31 @@
   bit [6:0]  unmapped_addresses [9] = '{7'h0E, 7'h0F, 7'h20, 7'h21, 7'h30, 7'h40, 7'h55, 7'h60, 7'h7F};
   int        abort_lengths [6] = '{3, 8, 9, 20, 38, 39};
 
-  // Core clock
+  // Core clock, rising edge n at n core periods
   initial begin
-    int period_ps;
     int high_ps;
 
     if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
       core_period_ns = 9.433;
-    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
-    high_ps = period_ps / 2;
+    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
+    high_ps = core_period_ps / 2;
     forever begin
       clk_core = 1'b1;
       #(high_ps * 1ps);
       clk_core = 1'b0;
-      #((period_ps - high_ps) * 1ps);
+      #((core_period_ps - high_ps) * 1ps);
     end
   end
 
-  // Sample clock, parked low while sample_running is clear
+  // Sample clock, parked low while sample_running is clear or once
+  // sample_edges_left rising edges have been given (-1 for no limit)
   initial begin
     forever begin
       int period_ps;
 
-      wait (sample_running);
+      wait (sample_running && sample_edges_left != 0);
+      if (sample_edges_left > 0)
+        sample_edges_left--;
       period_ps = $rtoi(sample_period_ns * 1000.0 + 0.5);
       clk_sample = 1'b1;
       #((period_ps / 2) * 1ps);
@@ -146,6 +162,7 @@
     if (irq === 1'b1 && !irq_seen) begin
       irq_seen = 1'b1;
       irq_rise_time = $realtime;
+      irq_rise_edge = sample_edge;
     end
   end
 
@@ -196,6 +213,8 @@
       while (requests_done == host.requests_queued)
         @(posedge clk_core);
       request = host.requests.pop_front();
+      if (request.start_ns > $realtime)
+        #(request.start_ns - $realtime);
       reset_count_at_start = reset_count;
       checks_enabled = rst_n;
       if (request.kind == OP_NOTE) begin
@@ -1360,6 +1379,511 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Captures started with clk_sample held low, and edges placed in core cycles
+
+  // CAPTURE, then STATUS until CAPTURE_BUSY, with clk_sample held low by the
+  // caller
+  task automatic start_held_capture(input string what);
+    bit [31:0] status;
+    int        reads;
+
+    host.reg_write(ADDR_COMMAND, COMMAND_CAPTURE);
+    reads = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      reads++;
+      if ((status & STATUS_CAPTURE_BUSY) == 0 && reads == 16)
+        host.abort($sformatf("%s not started: STATUS 0x%08h after %0d reads", what, status, reads));
+    end while ((status & STATUS_CAPTURE_BUSY) == 0);
+    if ((status & STATUS_FLAGS) != STATUS_CAPTURE_BUSY)
+      host.fail($sformatf("STATUS 0x%08h after %s, expected CAPTURE_BUSY alone", status, what));
+    host.check_reg(ADDR_ERROR, 32'h0, {"ERROR after ", what});
+    wait_spi();
+    file_base_edge = sample_edge + FIRST_SAMPLE_EDGE;
+  endtask
+
+  // Core cycle n runs from rising edge n of clk_core to edge n + 1
+  function automatic longint cycle_at(realtime at);
+    return longint'($floor((at * 1000.0 + 0.5) / core_period_ps));
+  endfunction
+
+  function automatic realtime cycle_time(longint cycle, int sixths);
+    return (real'(cycle) * core_period_ps + $floor(sixths * core_period_ps / 6.0 + 0.5)) / 1000.0;
+  endfunction
+
+  // Capture edges 1 to SAMPLES come every END_SAMPLE_CYCLES cycles, later
+  // ones every END_SLOW_CYCLES, each a third into its cycle
+  function automatic longint edge_cycle(longint first_cycle, int edge_index);
+    if (edge_index <= SAMPLES)
+      return first_cycle + longint'(edge_index - 1) * END_SAMPLE_CYCLES;
+    return first_cycle + longint'(SAMPLES - 1) * END_SAMPLE_CYCLES + longint'(edge_index - SAMPLES) * END_SLOW_CYCLES;
+  endfunction
+
+  task automatic give_sample_edges(input longint first_cycle, input int edge_index, input int count);
+    #(cycle_time(edge_cycle(first_cycle, edge_index), 2) - $realtime);
+    sample_edges_left = count;
+  endtask
+
+  task automatic wait_irq_cycles(input int cycles);
+    for (int cycle = 0; cycle < cycles && !irq_seen; cycle++)
+      @(posedge clk_core);
+  endtask
+
+  // Cycles from the 32nd data bit of an IRQ_ENABLE write, placed sixths/6
+  // into its cycle, to the first rising edge of clk_core that sees irq high.
+  // IRQ_STATUS.ERROR must be pending and IRQ_ENABLE 0.
+  task automatic measure_write(input int sixths, output int cycles);
+    longint  bit_cycle;
+    realtime bit_time;
+
+    wait_spi();
+    irq_seen = 1'b0;
+    bit_cycle = cycle_at($realtime) + 400;
+    bit_time = cycle_time(bit_cycle, sixths);
+    host.reg_write_at(ADDR_IRQ_ENABLE, IRQ_ERROR, bit_time - WRITE_LAST_BIT_NS);
+    wait_spi();
+    if (last_bit_time - bit_time > 0.0015 || bit_time - last_bit_time > 0.0015)
+      host.abort($sformatf("IRQ_ENABLE write ended at %0.3f ns, aimed at %0.3f ns", last_bit_time, bit_time));
+    wait_irq_cycles(64);
+    if (!irq_seen)
+      host.abort("no irq after the IRQ_ENABLE write with IRQ_STATUS.ERROR pending");
+    cycles = int'(cycle_at(irq_rise_time) - bit_cycle);
+    host.reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    wait_spi();
+    if (irq !== 1'b0)
+      host.fail("irq high after IRQ_ENABLE was cleared");
+  endtask
+
+  //--------------------------------------------------------------------------
+  // test=capture_restart: a capture started at once after the irq of the
+  // previous CAPTURE_DONE, with clk_sample held low from that irq until
+  // CAPTURE_BUSY reads 1, stores from the second edge on like any other. The
+  // first capture takes noise with clk_sample running, the second
+  // gps_no_edge, which is searched and compared with the model. Captures run
+  // at sixteen times the sample rate, except the last edges of the first.
+  task automatic test_capture_restart();
+    realtime deadline;
+    int      start_edge;
+    int      held_edge;
+    int      edges;
+
+    case_name = "gps_no_edge";
+    load_case(case_name, 1'b0);
+    start_chip(SAMPLE_PERIOD_NS / 16.0);
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_CAPTURE_DONE);
+
+    // First capture, clk_sample running
+    host.step("first capture, clk_sample running");
+    start_edge = sample_edge;
+    host.expect_started(COMMAND_CAPTURE, STATUS_CAPTURE_BUSY, "first CAPTURE");
+    wait_spi();
+
+    // Give the last edges at the sample rate, so that irq rises well ahead of
+    // the next edge, as on the board. At sixteen times the rate the sample
+    // domain would see edges between the end and irq.
+    while (sample_edge < start_edge + SAMPLES - 64)
+      @(posedge clk_core);
+    sample_period_ns = SAMPLE_PERIOD_NS;
+    deadline = $realtime + capture_timeout_ns();
+    while (irq !== 1'b1) begin
+      if ($realtime > deadline)
+        host.abort("no irq for the first CAPTURE_DONE");
+      @(posedge clk_core);
+    end
+
+    // Hold clk_sample low before its next rising edge
+    sample_running = 1'b0;
+    @(posedge clk_core);
+    held_edge = sample_edge;
+    host.note($sformatf("irq for the first CAPTURE_DONE, clk_sample held low after edge %0d", held_edge));
+
+    // Restart while held
+    host.step("second capture, clk_sample held low from the irq until CAPTURE_BUSY reads 1");
+    start_held_capture("CAPTURE after the first CAPTURE_DONE");
+    host.check_reg(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE, "IRQ_STATUS after the second CAPTURE");
+    wait_spi();
+    if (sample_edge != held_edge)
+      host.fail($sformatf("clk_sample gave %0d edges while held", sample_edge - held_edge));
+    sample_period_ns = SAMPLE_PERIOD_NS / 16.0;
+    sample_running = 1'b1;
+    host.reg_write(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the first CAPTURE_DONE");
+    wait_spi();
+    if (irq !== 1'b0)
+      host.fail("irq high after clearing the first CAPTURE_DONE");
+    irq_seen = 1'b0;
+    wait_event(IRQ_CAPTURE_DONE, capture_timeout_ns(), "second CAPTURE_DONE");
+
+    // Sample 32767 comes at edge SAMPLES + 1
+    edges = irq_rise_edge - held_edge;
+    host.note($sformatf("second capture: irq %0d clk_sample edges after the release", edges));
+    if (edges < SAMPLES + FIRST_SAMPLE_EDGE - 1)
+      host.fail($sformatf("second capture ended %0d edges after the release, before the edge of its last sample (%0d)",
+                          edges, SAMPLES + FIRST_SAMPLE_EDGE - 1));
+    host.check_status(STATUS_FLAGS | STATUS_PHASE, STATUS_CAPTURE_VALID, "after the second capture");
+    host.check_reg(ADDR_ERROR, 32'h0, "ERROR after the second capture");
+
+    // Search of the second capture
+    run_search(1'b0);
+    check_search_cycles(1'b0);
+    check_peaks(case_name);
+    wait_spi();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // test=search_at_end: a SEARCH that meets the end of a capture is either
+  // refused with BUSY and NO_CAPTURE or starts. clk_sample runs in phase with
+  // clk_core, so that every capture ends in the same cycle after its last
+  // edge. A first capture finds that edge and the cycle of its irq, and
+  // IRQ_ENABLE writes with ERROR pending give the cycle in which a write
+  // takes effect at each third of a cycle. Both take irq to follow a set bit
+  // of IRQ_STATUS and of IRQ_ENABLE in the same number of cycles. A few
+  // captures then each meet one STATUS read, moved a cycle at a time until it
+  // has read CAPTURE_BUSY and CAPTURE_VALID, which is only reported. Each
+  // later capture meets one SEARCH, whose 32nd data bit comes a third of a
+  // cycle after the one before, from one cycle ahead of the cycle that sets
+  // CAPTURE_DONE on, until a search starts. That search runs to its end on
+  // gps_strong_period.
+  int end_last_edge;
+  int end_cycles;
+  int end_captures;
+
+  // One capture that meets a frame whose aimed bit, bit_offset_ns into the
+  // frame, comes cycles from the cycle of the capture's irq, sixths/6 into
+  // its cycle
+  task automatic meet_capture_end(input bit [7:0] header, input bit [31:0] data, input real bit_offset_ns,
+                                  input int cycles, input int sixths);
+    longint  first_cycle;
+    longint  end_cycle;
+    realtime bit_time;
+    realtime last_time;
+    int      bits;
+    string   what;
+
+    // Free edges let the sample domain see the last capture end
+    end_captures++;
+    what = $sformatf("CAPTURE %0d", end_captures);
+    wait_spi();
+    give_sample_edges(cycle_at($realtime) + 2, 1, END_RUN_EDGES);
+    #((END_RUN_EDGES + 2) * sample_period_ns);
+    start_held_capture(what);
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, {"IRQ_STATUS after ", what});
+    wait_spi();
+
+    // Aim the frame, then run the capture to its last edge
+    irq_seen = 1'b0;
+    first_cycle = cycle_at($realtime) + 16;
+    end_cycle = edge_cycle(first_cycle, end_last_edge) + end_cycles;
+    bit_time = cycle_time(end_cycle + cycles, sixths);
+    bits = header[7] ? 48 : 40;
+    last_time = bit_time - bit_offset_ns + SPI_CS_SETUP_NS + (bits - 1) * 2.0 * SPI_HALF_NS;
+    host.queue_request(OP_FRAME, header, data, 32'h0, bits, 40.0, "", bit_time - bit_offset_ns);
+    give_sample_edges(first_cycle, 1, SAMPLES);
+    for (int edge_index = SAMPLES + 1; edge_index <= end_last_edge; edge_index++)
+      give_sample_edges(first_cycle, edge_index, 1);
+    wait_spi();
+    wait_irq_cycles(END_SLOW_CYCLES);
+    if (last_bit_time - last_time > 0.0015 || last_time - last_bit_time > 0.0015)
+      host.abort($sformatf("%s: frame ended at %0.3f ns, aimed at %0.3f ns", what, last_bit_time, last_time));
+    if (!irq_seen || cycle_at(irq_rise_time) != end_cycle)
+      host.fail($sformatf("%s: irq in cycle %0d, expected %0d as in the first capture", what,
+                          irq_seen ? cycle_at(irq_rise_time) : 0, end_cycle));
+  endtask
+
+  task automatic test_search_at_end();
+    int        write_cycles [3];
+    longint    first_cycle;
+    int        third;
+    int        sixths;
+    int        offset;
+    int        read_offset;
+    int        earliest;
+    int        latest;
+    string     reads;
+    bit [31:0] error_bits;
+    bit [31:0] status;
+    bit [31:0] events;
+    bit        seen_busy;
+    bit        seen_valid;
+    bit        started;
+    bit        first_refused;
+
+    case_name = "gps_strong_period";
+    load_case(case_name, 1'b0);
+    start_chip(END_SAMPLE_CYCLES * core_period_ps / 1000.0);
+    host.reg_write(ADDR_IRQ_ENABLE, 32'h0);
+
+    // Write latency, with IRQ_STATUS.ERROR pending from COMMAND 0x5
+    host.step("cycles from the 32nd data bit of a write to irq");
+    host.reg_write(ADDR_COMMAND, COMMAND_CAPTURE | COMMAND_BIST);
+    host.check_reg(ADDR_ERROR, ERROR_COMMAND, "ERROR after COMMAND 0x5");
+    host.check_reg(ADDR_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS after COMMAND 0x5");
+    foreach (write_cycles[index])
+      measure_write(2 * index + 1, write_cycles[index]);
+    host.note($sformatf("IRQ_ENABLE write: irq %0d, %0d and %0d cycles after a 32nd data bit at 1/6, 3/6 and 5/6 of its cycle",
+                        write_cycles[0], write_cycles[1], write_cycles[2]));
+    host.reg_write(ADDR_ERROR, 32'h1F);
+    host.reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    host.check_reg(ADDR_ERROR, 32'h0, "ERROR after write 1 to clear");
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after write 1 to clear");
+    host.reg_write(ADDR_SEARCH_CONFIG, case_expected[0]);
+    host.reg_write(ADDR_NCO_WORD, case_expected[1]);
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_CAPTURE_DONE);
+
+    // First capture: find the edge that ends it, one slow edge at a time
+    host.step("capture to find its last edge and the cycle of its irq");
+    wait_spi();
+    sample_edges_left = 0;
+    #(2.0 * sample_period_ns);
+    start_held_capture("CAPTURE 1");
+    end_captures = 1;
+    irq_seen = 1'b0;
+    first_cycle = cycle_at($realtime) + 16;
+    give_sample_edges(first_cycle, 1, SAMPLES);
+    #(cycle_time(edge_cycle(first_cycle, SAMPLES + 1), 0) - $realtime);
+    if (irq_seen)
+      host.abort($sformatf("capture ended before edge %0d, which takes its last sample", SAMPLES + 1));
+    end_last_edge = 0;
+    for (int edge_index = SAMPLES + 1; edge_index <= SAMPLES + END_SLOW_EDGES && end_last_edge == 0; edge_index++) begin
+      give_sample_edges(first_cycle, edge_index, 1);
+      #((END_SLOW_CYCLES - 1) * core_period_ns);
+      if (irq_seen)
+        end_last_edge = edge_index;
+    end
+    if (end_last_edge == 0)
+      host.abort($sformatf("capture not ended %0d edges after its last sample", END_SLOW_EDGES));
+    end_cycles = int'(cycle_at(irq_rise_time) - edge_cycle(first_cycle, end_last_edge));
+    host.note($sformatf("capture ends at edge %0d, irq %0d cycles after it", end_last_edge, end_cycles));
+    host.check_reg(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE, "IRQ_STATUS after the first capture");
+    host.check_status(STATUS_FLAGS, STATUS_CAPTURE_VALID, "after the first capture");
+    host.reg_write(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
+
+    // STATUS around the end, one read a capture. Read offset r puts the last
+    // address bit where the 32nd data bit of a write would take effect r
+    // cycles from the cycle that sets CAPTURE_DONE.
+    host.step("STATUS read around the end of a capture");
+    read_offset = 0;
+    earliest = 0;
+    latest = 0;
+    seen_busy = 1'b0;
+    seen_valid = 1'b0;
+    reads = "";
+    for (int read = 0; read < END_READS && !(seen_busy && seen_valid); read++) begin
+      meet_capture_end({1'b1, ADDR_STATUS}, 32'h0, STATUS_REQUEST_NS, read_offset - write_cycles[1], 3);
+      status = response_data;
+      host.note($sformatf("capture %0d: STATUS 0x%08h at read offset %0d", end_captures, status, read_offset));
+      reads = {reads, $sformatf(" %0d:0x%02h", read_offset, status & STATUS_FLAGS)};
+      earliest = read_offset < earliest ? read_offset : earliest;
+      latest = read_offset > latest ? read_offset : latest;
+      if ((status & STATUS_FLAGS) == STATUS_CAPTURE_BUSY)
+        seen_busy = 1'b1;
+      else if ((status & STATUS_FLAGS) == STATUS_CAPTURE_VALID)
+        seen_valid = 1'b1;
+      read_offset = seen_busy ? latest + 1 : earliest - 1;
+      host.reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    end
+    host.note($sformatf("STATUS flags by read offset:%s", reads));
+
+    // One SEARCH at the end of each capture
+    started = 1'b0;
+    first_refused = 1'b0;
+    for (int attempt = 0; attempt < END_ATTEMPTS && !started; attempt++) begin
+      third = END_FIRST_THIRD + attempt;
+      sixths = ((2 * third + 3) % 6 + 6) % 6;
+      offset = (2 * third + 3 - sixths) / 6;
+      host.step($sformatf("capture %0d, SEARCH to take effect %0d cycle(s) from CAPTURE_DONE, bit at %0d/6 of its cycle",
+                          end_captures + 1, offset, sixths));
+      meet_capture_end({1'b0, ADDR_COMMAND}, COMMAND_SEARCH, WRITE_LAST_BIT_NS, offset - write_cycles[sixths / 2],
+                       sixths);
+
+      // Outcome
+      reg_read(ADDR_ERROR, error_bits);
+      reg_read(ADDR_STATUS, status);
+      reg_read(ADDR_IRQ_STATUS, events);
+      if (error_bits == (ERROR_BUSY | ERROR_NO_CAPTURE) && (status & STATUS_FLAGS) == STATUS_CAPTURE_VALID &&
+          events == (IRQ_CAPTURE_DONE | IRQ_ERROR)) begin
+        host.note($sformatf("capture %0d: SEARCH refused, ERROR 0x%02h, STATUS 0x%08h", end_captures, error_bits, status));
+        if (attempt == 0)
+          first_refused = 1'b1;
+      end else if (error_bits == 0 && (status & STATUS_FLAGS) == (STATUS_CAPTURE_VALID | STATUS_SEARCH_BUSY) &&
+                   events == IRQ_CAPTURE_DONE) begin
+        host.note($sformatf("capture %0d: search started, STATUS 0x%08h", end_captures, status));
+        started = 1'b1;
+      end else begin
+        host.fail($sformatf("capture %0d: ERROR 0x%02h, STATUS 0x%08h, IRQ_STATUS 0x%h after a SEARCH at its end, expected ERROR 0x05 and no search, or the search started",
+                            end_captures, error_bits, status, events));
+      end
+      host.reg_write(ADDR_ERROR, 32'h1F);
+      host.reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+      host.check_reg(ADDR_ERROR, 32'h0, "ERROR after write 1 to clear");
+      host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after write 1 to clear");
+    end
+
+    // The sweep must begin ahead of the end and reach a start
+    if (!first_refused)
+      host.fail("the first SEARCH of the sweep was not refused, so the sweep did not begin ahead of the capture's end");
+    if (!started)
+      host.abort($sformatf("no search started in %0d captures", END_ATTEMPTS));
+
+    // The search that met the end runs to SEARCH_DONE
+    host.step("search that met the end of the capture");
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_SEARCH_DONE);
+    wait_event(IRQ_SEARCH_DONE, search_timeout_ns(), "SEARCH_DONE");
+    host.check_status(STATUS_FLAGS | STATUS_PHASE, STATUS_CAPTURE_VALID | STATUS_SEARCH_DONE, "after the search");
+    host.check_reg(ADDR_ERROR, 32'h0, "ERROR after the search");
+    check_peaks(case_name);
+    wait_spi();
+  endtask
+
+  //--------------------------------------------------------------------------
+  // test=abort_restart: a capture aborted by CAPTURE_RESET with clk_sample
+  // held low, and the capture started in the first frame after RESET returns
+  // to 0 while clk_sample is still held, stores from the second edge after
+  // CAPTURE_BUSY on. Each aborted capture starts with clk_sample running and
+  // is held after a sample counted from its own sample 0: first after the
+  // last sample of a word, then after the one before it, which leaves the
+  // aborted word one sample short when clk_sample runs again. Each restarted
+  // capture must end at the edge after its sample 32767, and the second one
+  // takes gps_workload, which is searched and compared with the model.
+  // Captures run at sixteen times the sample rate, except near their start,
+  // the release and their end.
+
+  // CAPTURE with clk_sample running at the sample rate. The 32nd data bit
+  // comes a quarter period after an edge, so CAPTURE_BUSY is set well ahead
+  // of the next edge, and sample 0 is taken at the edge after that one.
+  task automatic start_running_capture(input string what, output int first_edge);
+    realtime edge_time;
+    realtime bit_time;
+    int      period_ps;
+    int      edges_ahead;
+    int      bit_edge;
+
+    wait_spi();
+    period_ps = $rtoi(sample_period_ns * 1000.0 + 0.5);
+    edges_ahead = int'($ceil((WRITE_LAST_BIT_NS + 100.0) * 1000.0 / period_ps));
+    @(posedge clk_sample);
+    edge_time = $realtime;
+    #1;
+    bit_edge = sample_edge + edges_ahead;
+    bit_time = edge_time + (edges_ahead * period_ps + period_ps / 4) / 1000.0;
+    host.reg_write_at(ADDR_COMMAND, COMMAND_CAPTURE, bit_time - WRITE_LAST_BIT_NS);
+    wait_spi();
+    if (last_bit_time - bit_time > 0.0015 || bit_time - last_bit_time > 0.0015)
+      host.abort($sformatf("%s: 32nd data bit at %0.3f ns, aimed at %0.3f ns", what, last_bit_time, bit_time));
+    if (sample_edge != bit_edge)
+      host.abort($sformatf("%s: clk_sample at edge %0d after the frame, expected %0d", what, sample_edge, bit_edge));
+    host.check_status(STATUS_FLAGS, STATUS_CAPTURE_BUSY, {"after ", what});
+    host.check_reg(ADDR_ERROR, 32'h0, {"ERROR after ", what});
+    wait_spi();
+    first_edge = bit_edge + FIRST_SAMPLE_EDGE;
+    host.note($sformatf("%s: 32nd data bit a quarter period after edge %0d, sample 0 at edge %0d", what, bit_edge,
+                        first_edge));
+  endtask
+
+  // Give clk_sample edges up to the one numbered last_edge, then hold it low.
+  // The count is set just after an edge, so that no edge is in progress.
+  task automatic hold_sample_after(input int last_edge);
+    @(posedge clk_sample);
+    #1;
+    if (last_edge <= sample_edge)
+      host.abort($sformatf("hold after edge %0d asked for at edge %0d", last_edge, sample_edge));
+    sample_edges_left = last_edge - sample_edge;
+    while (sample_edges_left != 0 || clk_sample)
+      @(posedge clk_core);
+  endtask
+
+  // Capture number aborted after its sample held_sample, and the next one
+  // started behind it and run to its end
+  task automatic abort_and_restart(input int number, input int held_sample);
+    int    first_edge;
+    int    held_edge;
+    int    end_edges;
+    string what;
+
+    // Capture to abort
+    host.step($sformatf("capture %0d, clk_sample running, to be held after its sample %0d with %0d samples of word %0d taken",
+                        number, held_sample, held_sample % 16 + 1, held_sample / 16));
+    sample_period_ns = SAMPLE_PERIOD_NS;
+    start_running_capture($sformatf("CAPTURE %0d", number), first_edge);
+    while (sample_edge < first_edge + ABORT_RATE_EDGES)
+      @(posedge clk_core);
+    sample_period_ns = SAMPLE_PERIOD_NS / 16.0;
+    hold_sample_after(first_edge + held_sample);
+    held_edge = sample_edge;
+    host.note($sformatf("clk_sample held low after edge %0d, sample %0d of capture %0d", held_edge,
+                        held_edge - first_edge, number));
+
+    // Abort and restart, clk_sample held
+    what = $sformatf("CAPTURE %0d in the first frame after CAPTURE_RESET", number + 1);
+    host.step("CAPTURE_RESET, RESET 0, then CAPTURE, clk_sample held low");
+    host.check_status(STATUS_FLAGS, STATUS_CAPTURE_BUSY, "with clk_sample held");
+    host.reg_write(ADDR_RESET, RESET_CAPTURE);
+    host.check_status(STATUS_FLAGS, 32'h0, "with CAPTURE_RESET and clk_sample held");
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with CAPTURE_RESET");
+    host.reg_write(ADDR_RESET, 32'h0);
+    start_held_capture(what);
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, {"IRQ_STATUS after ", what});
+    wait_spi();
+    if (irq !== 1'b0)
+      host.fail($sformatf("irq high after %s", what));
+    if (sample_edge != held_edge)
+      host.fail($sformatf("clk_sample gave %0d edges while held", sample_edge - held_edge));
+
+    // Give the first edges after the release at the sample rate. The edges
+    // ahead of the restarted sample 0 can complete the aborted word, and the
+    // chip has one sample period to tell it from the words of the new
+    // capture, which at sixteen times the rate is only about three core cycles.
+    host.step($sformatf("capture %0d, clk_sample released, sample 0 at edge %0d", number + 1, file_base_edge));
+    irq_seen = 1'b0;
+    sample_period_ns = SAMPLE_PERIOD_NS;
+    sample_edges_left = -1;
+    while (sample_edge < file_base_edge + ABORT_RATE_EDGES)
+      @(posedge clk_core);
+    host.check_status(STATUS_FLAGS, STATUS_CAPTURE_BUSY, "after the release");
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the release");
+    host.check_reg(ADDR_ERROR, 32'h0, "ERROR after the release");
+    wait_spi();
+    sample_period_ns = SAMPLE_PERIOD_NS / 16.0;
+
+    // Give the last edges at the sample rate, so that CAPTURE_DONE comes
+    // ahead of the edge after the one that ends the capture
+    while (sample_edge < file_base_edge + SAMPLES - ABORT_RATE_EDGES)
+      @(posedge clk_core);
+    sample_period_ns = SAMPLE_PERIOD_NS;
+    while (!irq_seen && sample_edge < file_base_edge + SAMPLES + ABORT_LATE_EDGES)
+      @(posedge clk_core);
+    if (!irq_seen)
+      host.abort($sformatf("no CAPTURE_DONE of capture %0d by edge %0d after its sample 0", number + 1,
+                           SAMPLES + ABORT_LATE_EDGES));
+    end_edges = irq_rise_edge - file_base_edge;
+    host.note($sformatf("capture %0d: irq after edge %0d from its sample 0", number + 1, end_edges));
+    if (end_edges != SAMPLES)
+      host.fail($sformatf("capture %0d ended at edge %0d from its sample 0, expected %0d, the edge after sample %0d",
+                          number + 1, end_edges, SAMPLES, SAMPLES - 1));
+    wait_event(IRQ_CAPTURE_DONE, capture_timeout_ns(), $sformatf("CAPTURE_DONE of capture %0d", number + 1));
+    host.check_status(STATUS_FLAGS | STATUS_PHASE, STATUS_CAPTURE_VALID, $sformatf("after capture %0d", number + 1));
+    host.check_reg(ADDR_ERROR, 32'h0, $sformatf("ERROR after capture %0d", number + 1));
+    wait_spi();
+  endtask
+
+  task automatic test_abort_restart();
+    case_name = "gps_workload";
+    load_case(case_name, 1'b0);
+    start_chip(SAMPLE_PERIOD_NS);
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_CAPTURE_DONE);
+
+    // Abort at a word boundary, then one sample before one
+    abort_and_restart(1, 16 * ABORT_WORD + 15);
+    abort_and_restart(3, 16 * ABORT_WORD + 14);
+
+    // Search of the last capture
+    run_search(1'b0);
+    check_search_cycles(1'b0);
+    check_peaks(case_name);
+    wait_spi();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Test selection and watchdog
   initial begin
     real limit_ms;
@@ -1367,16 +1891,19 @@
     if ($value$plusargs("test=%s", host.test_name) == 0)
       host.test_name = "workload";
     case (host.test_name)
-      "workload":      limit_ms = 24.0;
-      "beidou":        limit_ms = 10.0;
-      "no_edge":       limit_ms = 9.0;
-      "registers":     limit_ms = 3.0;
-      "chip_reset":    limit_ms = 6.0;
-      "part_reset":    limit_ms = 6.0;
-      "bist":          limit_ms = 6.0;
-      "strong_period": limit_ms = 9.0;
-      "two_searches":  limit_ms = 24.0;
-      default:         limit_ms = 0.0;
+      "workload":        limit_ms = 24.0;
+      "beidou":          limit_ms = 10.0;
+      "no_edge":         limit_ms = 9.0;
+      "registers":       limit_ms = 3.0;
+      "chip_reset":      limit_ms = 6.0;
+      "part_reset":      limit_ms = 6.0;
+      "bist":            limit_ms = 6.0;
+      "strong_period":   limit_ms = 9.0;
+      "two_searches":    limit_ms = 24.0;
+      "capture_restart": limit_ms = 10.0;
+      "search_at_end":   limit_ms = 20.0;
+      "abort_restart":   limit_ms = 12.0;
+      default:           limit_ms = 0.0;
     endcase
     if (limit_ms == 0.0) begin
       host.abort($sformatf("unknown test %s", host.test_name));
@@ -1436,5 +1963,29 @@
       host.finish();
     end
   end
+
+  initial begin
+    #1;
+    if (host.test_name == "capture_restart") begin
+      test_capture_restart();
+      host.finish();
+    end
+  end
+
+  initial begin
+    #1;
+    if (host.test_name == "search_at_end") begin
+      test_search_at_end();
+      host.finish();
+    end
+  end
+
+  initial begin
+    #1;
+    if (host.test_name == "abort_restart") begin
+      test_abort_restart();
+      host.finish();
+    end
+  end
 
 endmodule
diff -ruN a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -53,7 +53,7 @@
 
   parameter bit [31:0] ALL_BITS       = 32'hFFFF_FFFF;
   parameter bit [31:0] ID_FIXED       = 32'h4143_5100;
-  parameter bit [31:0] REVISION       = 32'h0000_0102;
+  parameter bit [31:0] REVISION       = 32'h0000_0103;
   parameter bit [31:0] PEAK_MAG_MASK  = 32'h001F_FFFF;
   parameter bit [31:0] PEAK_INFO_MASK = 32'h807F_F7FF;
 
@@ -66,6 +66,7 @@
     bit [31:0]  mask;
     int         bits;
     real        gap_ns;
+    real        start_ns;
     string      what;
   } request_t;
 
@@ -142,7 +143,7 @@
     endfunction
 
     function void queue_request(operation_t kind, bit [7:0] header, bit [31:0] data, bit [31:0] mask,
-                                int bits, real gap_ns, string what);
+                                int bits, real gap_ns, string what, real start_ns = 0.0);
       request_t request;
 
       request.kind = kind;
@@ -151,6 +152,7 @@
       request.mask = mask;
       request.bits = bits;
       request.gap_ns = gap_ns;
+      request.start_ns = start_ns;
       request.what = what;
       requests.push_back(request);
       requests_queued++;
@@ -171,6 +173,12 @@
       queue_request(OP_FRAME, {1'b0, address}, data, 32'h0, 40, 40.0, "");
     endfunction
 
+    // Frame whose chip select falls at start_ns and not earlier, so that its
+    // last bit lands at a chosen point of a core cycle
+    function void reg_write_at(bit [6:0] address, bit [31:0] data, real start_ns);
+      queue_request(OP_FRAME, {1'b0, address}, data, 32'h0, 40, 40.0, "", start_ns);
+    endfunction
+
     function void check_field(bit [6:0] address, bit [31:0] mask, bit [31:0] expected, string what);
       queue_request(OP_CHECK, {1'b1, address}, expected, mask, 48, 40.0, what);
     endfunction
