// Top-level testbench of ostia_ddp, driven by the case files in tests/cases
`timescale 1ns / 1ps

module ostia_ddp_tb;

  localparam int DRAIN_CYCLES = 1000;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RELEASE_EDGES = 4;
  localparam int LATENCY_LIMIT = 340;
  localparam int LINE_PERIOD_LIMIT = 320;
  localparam int MIN_MAP_LINES = 20;
  localparam int WORDS_PER_LINE = 256;
  localparam int PRINT_LIMIT = 20;

  // The ring clock runs at 40.2 ns from a 3.1 ns phase, so with an 8 ns clk its edges never meet a clk edge.
  localparam realtime RING_HALF_PERIOD = 20.1ns;
  localparam realtime RING_PHASE = 3.1ns;

  // Clocks
  real  period_ns = 8.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PERIOD);
      ring_clk = 1'b0;
      #(RING_HALF_PERIOD);
    end
  end

  // Design ports
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        ev_ready = 1'b0;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_sol;
  logic [63:0] ev_data;
  logic        ev_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [14:0] scan_out;

  ostia_ddp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sol        (pix_sol),
    .map_data       (map_data),
    .map_valid      (map_valid),
    .map_sol        (map_sol),
    .ev_data        (ev_data),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (15'd0),
    .scan_out       (scan_out)
  );

  // Ring side
  int cycle = -1;

  ring_host u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .cycle          (cycle),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Case contents
  string       test_name = "";
  string       case_path = "";
  logic [71:0] stim[$];
  logic [63:0] map_expected[$];
  logic [63:0] events_expected[$];
  int          map_next = 0;
  int          events_next = 0;
  int          errors = 0;
  bit          run_over = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT || run_over)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  // Case files: one value a line, exactly the given number of hex digits
  function automatic void load_hex(string path, int digits, ref logic [71:0] values[$]);
    int          fd;
    int          line_index;
    string       text;
    logic [71:0] value;
    bit          good;
    byte         character;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_index = 0;
    while ($fgets(text, fd) != 0) begin
      line_index++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r" ||
                                text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0)
        continue;
      good = text.len() == digits;
      value = '0;
      for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        value = value << 4;
        if (character >= "0" && character <= "9")
          value[3:0] = 4'(character - 8'd48);
        else if (character >= "a" && character <= "f")
          value[3:0] = 4'(character - 8'd87);
        else if (character >= "A" && character <= "F")
          value[3:0] = 4'(character - 8'd55);
        else
          good = 1'b0;
      end
      if (!good)
        fail($sformatf("%s line %0d is not %0d hex digits: %s", path, line_index, digits, text));
      values.push_back(value);
    end
    $fclose(fd);
  endfunction

  function automatic void load_case();
    logic [71:0] values[$];

    load_hex({case_path, "stim.hex"}, 18, stim);
    foreach (stim[i])
      if (stim[i][71:69] != 3'b000)
        fail($sformatf("stim.hex line %0d sets bits 71:69", i + 1));

    load_hex({case_path, "map.hex"}, 16, values);
    foreach (values[i]) begin
      map_expected.push_back(values[i][63:0]);
      if (values[i][39:33] != 7'd0)
        fail($sformatf("map.hex line %0d sets bits 39:33", i + 1));
      if (i > 0 && values[i][63:40] <= values[i - 1][63:40])
        fail($sformatf("map.hex line %0d is not later than the line before", i + 1));
    end

    load_hex({case_path, "events.hex"}, 16, values);
    foreach (values[i])
      events_expected.push_back(values[i][63:0]);

    load_hex({case_path, "ring.hex"}, 16, values);
    foreach (values[i]) begin
      u_ring.frames.push_back(values[i][63:0]);
      if (i > 0 && values[i][63:40] < values[i - 1][63:40])
        fail($sformatf("ring.hex line %0d goes back in time", i + 1));
    end
  endfunction

  // Stimulus, one line per edge from edge 0, then the drain
  bit driving = 1'b0;
  int drive_index = 0;

  always @(posedge clk) begin
    logic [71:0] line;
    if (driving) begin
      if (drive_index < stim.size()) begin
        line = stim[drive_index];
      end else begin
        line = stim[stim.size() - 1];
        line[67] = 1'b0;
      end
      pix_data <= line[63:0];
      rst_n <= line[64];
      ring_rst_n <= line[65];
      ev_ready <= line[66];
      pix_valid <= line[67];
      pix_sol <= line[68];
      drive_index++;
    end
  end

  // Core reset as the ports see it
  int core_release_count = 0;
  int core_reset_edges = 0;

  function automatic bit core_in_reset();
    return !rst_n || core_release_count < RELEASE_EDGES;
  endfunction

  // Map and event checks
  bit          hold_last = 1'b0;
  logic [63:0] hold_data = '0;

  // Outputs and inputs of this cycle
  task automatic check_outputs();
    logic [63:0] expected;
    bit          in_reset;
    in_reset = core_in_reset();

    if (in_reset) begin
      assert (map_valid === 1'b0)
      else fail("map_valid is not low while the core is in reset");
      assert (ev_valid === 1'b0)
      else fail("ev_valid is not low while the core is in reset");
    end else begin
      assert (!$isunknown(map_valid))
      else fail("map_valid is unknown");
      assert (!$isunknown(map_sol))
      else fail("map_sol is unknown");
      assert (!$isunknown(ev_valid))
      else fail("ev_valid is unknown");
    end

    // Held event
    if (hold_last && !in_reset) begin
      assert (ev_valid === 1'b1 && ev_data === hold_data)
      else fail($sformatf("event %h was not held while ev_ready was low (now valid %b, data %h)", hold_data,
                          ev_valid, ev_data));
    end
    hold_last = !in_reset && ev_valid === 1'b1 && ev_ready === 1'b0;
    hold_data = ev_data;

    // Map word
    expected = map_next < map_expected.size() ? map_expected[map_next] : '0;
    if (map_valid === 1'b1) begin
      if (map_next < map_expected.size() && int'(expected[63:40]) == cycle) begin
        if (map_sol !== expected[32] || map_data !== expected[31:0])
          fail($sformatf("map word sol %b data %h, expected sol %b data %h", map_sol, map_data, expected[32],
                         expected[31:0]));
        map_next++;
      end else begin
        fail($sformatf("unexpected map word sol %b data %h", map_sol, map_data));
      end
    end else if (map_next < map_expected.size() && int'(expected[63:40]) == cycle) begin
      fail($sformatf("map word sol %b data %h missing", expected[32], expected[31:0]));
      map_next++;
    end

    // Event handshake
    if (ev_valid === 1'b1 && ev_ready === 1'b1 && !in_reset) begin
      if (events_next < events_expected.size()) begin
        if (ev_data !== events_expected[events_next])
          fail($sformatf("event %0d is %h, expected %h", events_next, ev_data, events_expected[events_next]));
        events_next++;
      end else begin
        fail($sformatf("unexpected event %h", ev_data));
      end
    end
  endtask

  // Throughput and latency figures
  int sample_edge[int];
  int line_number = -1;
  int word_number = 0;
  bit line_open = 1'b0;
  int map_line = -1;
  int map_word = 0;
  int map_starts = 0;
  int first_map_start = 0;
  int last_map_start = 0;
  int latency_max = 0;
  int latency_unmatched = 0;

  task automatic measure();
    if (core_in_reset()) begin
      line_number = -1;
      line_open = 1'b0;
      map_line = -1;
      return;
    end

    // Line framing of the word sampled at the next edge
    if (pix_valid && pix_sol) begin
      line_number++;
      word_number = 0;
      line_open = 1'b1;
      sample_edge[line_number * WORDS_PER_LINE] = cycle + 1;
    end else if (pix_valid && line_open && word_number < WORDS_PER_LINE - 1) begin
      word_number++;
      sample_edge[line_number * WORDS_PER_LINE + word_number] = cycle + 1;
    end else begin
      line_open = 1'b0;
    end
    if (word_number == WORDS_PER_LINE - 1)
      line_open = 1'b0;

    // Map word against its own pixel word
    if (map_valid === 1'b1) begin
      if (map_sol === 1'b1) begin
        map_line++;
        map_word = 0;
        if (map_starts == 0)
          first_map_start = cycle;
        last_map_start = cycle;
        map_starts++;
      end else begin
        map_word++;
      end
      if (map_line >= 0 && map_word < WORDS_PER_LINE && sample_edge.exists(map_line * WORDS_PER_LINE + map_word)) begin
        if (cycle - sample_edge[map_line * WORDS_PER_LINE + map_word] > latency_max)
          latency_max = cycle - sample_edge[map_line * WORDS_PER_LINE + map_word];
      end else begin
        latency_unmatched++;
      end
    end
  endtask

  task automatic report_figures();
    real line_cycles;
    if (map_starts < MIN_MAP_LINES) begin
      fail($sformatf("only %0d map lines, the line figure needs %0d", map_starts, MIN_MAP_LINES));
      return;
    end
    if (latency_unmatched != 0)
      fail($sformatf("%0d map words have no pixel word to measure latency from", latency_unmatched));
    line_cycles = real'(last_map_start - first_map_start) / real'(map_starts - 1);
    if ((last_map_start - first_map_start) % (map_starts - 1) == 0)
      $display("FIGURE line_cycles %0d", (last_map_start - first_map_start) / (map_starts - 1));
    else
      $display("FIGURE line_cycles %0.2f", line_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (line_cycles > real'(LINE_PERIOD_LIMIT))
      fail($sformatf("line period %0.2f cycles is over %0d", line_cycles, LINE_PERIOD_LIMIT));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is over %0d", latency_max, LATENCY_LIMIT));
  endtask

  // End of run
  task automatic finish_run();
    int total;
    run_over = 1'b1;
    u_ring.run_over = 1'b1;
    if (cycle >= 0) begin
      if (map_next < map_expected.size())
        fail($sformatf("%0d expected map words never appeared, first at cycle %0d", map_expected.size() - map_next,
                       map_expected[map_next][63:40]));
      if (events_next < events_expected.size())
        fail($sformatf("%0d expected events never appeared, first %h", events_expected.size() - events_next,
                       events_expected[events_next]));
      u_ring.finish();
      if (test_name == "workload")
        report_figures();
    end
    total = errors + u_ring.errors;
    $display("SUMMARY test=%s cycles=%0d map_words=%0d/%0d events=%0d/%0d ring_frames=%0d/%0d lost_frames=%0d errors=%0d",
             test_name, cycle + 1, map_next, map_expected.size(), events_next, events_expected.size(),
             u_ring.checked, u_ring.frames.size(), u_ring.lost, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    case_path = {"tests/cases/", test_name, "/"};
    load_case();
    if (stim.size() == 0)
      fail("the case has no stimulus");
    if (errors == 0)
      simulate();
    finish_run();
  end

  task automatic simulate();
    int run_cycles;

    // Watchdog
    run_cycles = stim.size() + DRAIN_CYCLES;
    fork
      begin
        #((run_cycles + WATCHDOG_MARGIN) * period_ns * 1ns);
        run_over = 1'b1;
        fail($sformatf("watchdog: the run did not end within %0d cycles", run_cycles + WATCHDOG_MARGIN));
        finish_run();
      end
    join_none

    // Only the resets and ev_ready of the first line before the first edge
    // The resets start high and fall 1 ns in, so that every asynchronous reset sees a falling edge.
    #(1ns);
    rst_n = stim[0][64];
    ring_rst_n = stim[0][65];
    ev_ready = stim[0][66];
    driving = 1'b1;

    for (int edge_index = 0; edge_index < run_cycles; edge_index++) begin
      @(posedge clk);
      cycle = edge_index;
      if (!rst_n) begin
        core_release_count = 0;
        core_reset_edges++;
      end else if (core_release_count < RELEASE_EDGES) begin
        core_release_count++;
      end

      // Outputs are judged from the second edge that sees the reset
      @(negedge clk);
      if (core_reset_edges >= 2) begin
        check_outputs();
        if (test_name == "workload")
          measure();
      end
    end
  endtask

endmodule
