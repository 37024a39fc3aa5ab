// Top-level testbench of ostia_ddp, driven by the case files in tests/cases
`timescale 1ns / 1ps

module ostia_ddp_tb;

  localparam int DRAIN_CYCLES = 1000;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RELEASE_EDGES = 4;
  localparam int LINE_IDLE_CYCLES = 64;
  localparam int LATENCY_MARGIN = 20;
  localparam int MIN_MAP_LINES = 20;
  localparam int WORDS_PER_LINE = 256;
  localparam int PRINT_LIMIT = 20;

  // Clock periods and the ring phase, in ps
  longint clk_half_ps = 4000;
  longint ring_half_ps = 20000;
  longint ring_phase_ps = 0;
  longint ring_seed = 1;
  longint word_cycles = 1;
  string  cases_folder = "tests/cases";
  bit     settings_good = 1'b1;
  bit     settings_read = 1'b0;

  // A decimal period in ns to half a period in ps, rounded half up, exactly as the generator does
  function automatic bit half_period_ps(string text, output longint half_ps);
    longint mantissa;
    longint scale;
    int     digits;
    int     places;
    bit     point;
    half_ps = 0;
    mantissa = 0;
    scale = 1;
    digits = 0;
    places = 0;
    point = 1'b0;
    foreach (text[i]) begin
      if (text[i] == "." && !point) begin
        point = 1'b1;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        mantissa = mantissa * 10 + longint'(text[i]) - 48;
        digits++;
        if (point) begin
          places++;
          scale = scale * 10;
        end
      end else begin
        return 1'b0;
      end
    end
    if (digits == 0 || digits > 15 || places > 9)
      return 1'b0;
    half_ps = (mantissa * 1000 + scale) / (2 * scale);
    return half_ps > 0 && half_ps <= 1000000;
  endfunction

  function automatic bit decimal_integer(string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 18)
      return 1'b0;
    foreach (text[i]) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + longint'(text[i]) - 48;
    end
    return 1'b1;
  endfunction

  // Run settings from the plusargs
  function automatic void read_settings();
    string text;

    if (!$value$plusargs("period_ns=%s", text))
      text = "8.0";
    if (!half_period_ps(text, clk_half_ps)) begin
      settings_good = 1'b0;
      $display("ERROR +period_ns=%s is not a period in ns", text);
    end

    if (!$value$plusargs("ring_ns=%s", text))
      text = "40.0";
    if (!half_period_ps(text, ring_half_ps)) begin
      settings_good = 1'b0;
      $display("ERROR +ring_ns=%s is not a period in ns", text);
    end

    if (!$value$plusargs("ring_seed=%s", text))
      text = "1";
    if (!decimal_integer(text, ring_seed)) begin
      settings_good = 1'b0;
      $display("ERROR +ring_seed=%s is not a decimal integer", text);
    end

    // Cycles from one word of a line to the next: 2 for the half-rate derivative
    if (!$value$plusargs("word_cycles=%s", text))
      text = "1";
    if (!decimal_integer(text, word_cycles) || !(word_cycles inside {1, 2})) begin
      settings_good = 1'b0;
      $display("ERROR +word_cycles=%s is neither 1 nor 2", text);
    end

    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if (cases_folder.len() == 0) begin
      settings_good = 1'b0;
      $display("ERROR +cases names no folder");
    end

    // 64-bit arithmetic: the product below stays under 2^48.
    ring_phase_ps = ((2 * ring_half_ps) * ((ring_seed * 64'd2654435761) & 64'hFFFF_FFFF)) >> 32;
    settings_read = 1'b1;
  endfunction

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    wait (settings_read);
    forever begin
      #(clk_half_ps * 1ps);
      clk = ~clk;
    end
  end

  // The time goes through a variable: a product with $realtime itself loses the fraction of a ns in Verilator.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The ring clock runs only during a case and stops low after a whole high phase. Its first rising edge in a
  // case comes at edge 0 plus the phase.
  bit     ring_run = 1'b0;
  bit     ring_idle = 1'b1;
  longint ring_start_ps = 0;
  longint ring_fall_ps = 0;

  initial begin
    forever begin
      ring_idle = 1'b1;
      wait (ring_run);
      ring_idle = 1'b0;
      #((ring_start_ps - now_ps()) * 1ps);
      while (ring_run) begin
        ring_clk = 1'b1;
        #(ring_half_ps * 1ps);
        ring_clk = 1'b0;
        ring_fall_ps = now_ps();
        if (!ring_run)
          break;
        #(ring_half_ps * 1ps);
      end
    end
  end

  // Design ports
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        ev_ready = 1'b0;
  logic        test_mode = 1'b0;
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
    .test_mode      (test_mode),
    .scan_in        (15'd0),
    .scan_out       (scan_out)
  );

  // Ring side
  int     cycle = -1;
  longint edge0_ps = 0;

  ring_host u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .cycle          (cycle),
    .edge0_ps       (edge0_ps),
    .clk_period_ps  (2 * clk_half_ps),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Case contents
  string       test_list = "";
  string       test_name = "";
  string       case_path = "";
  logic [71:0] stim[$];
  logic [63:0] map_expected[$];
  logic [63:0] events_expected[$];
  int          map_next = 0;
  int          events_next = 0;
  int          errors = 0;
  int          case_errors = 0;
  bit          run_over = 1'b0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= PRINT_LIMIT || run_over)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    else if (case_errors == PRINT_LIMIT + 1)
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
      if (stim[i][71:70] != 2'b00)
        fail($sformatf("stim.hex line %0d sets bits 71:70", i + 1));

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
      test_mode <= line[69];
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
  int last_word_edge = -2;
  int map_line = -1;
  int map_word = 0;
  int map_starts = 0;
  int first_map_start = 0;
  int last_map_start = 0;
  int latency_max = 0;
  int latency_unmatched = 0;

  // Half rate: a word one cycle after an accepted word is not taken, and a line start there is lost. A word
  // without pix_sol there, or a second idle cycle, ends the line.
  task automatic frame_half_rate();
    int after;
    after = cycle + 1 - last_word_edge;
    if (pix_valid && pix_sol && after != 1) begin
      line_number++;
      word_number = 0;
      line_open = 1'b1;
      last_word_edge = cycle + 1;
      sample_edge[line_number * WORDS_PER_LINE] = cycle + 1;
    end else if (pix_valid && !pix_sol && line_open && after == 2) begin
      word_number++;
      last_word_edge = cycle + 1;
      sample_edge[line_number * WORDS_PER_LINE + word_number] = cycle + 1;
    end else if ((pix_valid && !pix_sol) || after >= 2) begin
      line_open = 1'b0;
    end
  endtask

  task automatic measure();
    if (core_in_reset()) begin
      line_number = -1;
      line_open = 1'b0;
      last_word_edge = -2;
      map_line = -1;
      return;
    end

    // Line framing of the word sampled at the next edge
    if (word_cycles == 2) begin
      frame_half_rate();
    end else if (pix_valid && pix_sol) begin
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

  // The nominal line and the required latency bound of one line period plus 20 cycles
  task automatic report_figures();
    real line_cycles;
    int  line_period_limit;
    int  latency_limit;
    line_period_limit = WORDS_PER_LINE * int'(word_cycles) + LINE_IDLE_CYCLES;
    latency_limit = line_period_limit + LATENCY_MARGIN;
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
    if (line_cycles > real'(line_period_limit))
      fail($sformatf("line period %0.2f cycles is over %0d", line_cycles, line_period_limit));
    if (latency_max > latency_limit)
      fail($sformatf("latency %0d cycles is over %0d", latency_max, latency_limit));
  endtask

  // End of a case
  task automatic finish_case();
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
    total = case_errors + u_ring.errors;
    $display("SUMMARY test=%s cycles=%0d map_words=%0d/%0d events=%0d/%0d ring_frames=%0d/%0d lost_frames=%0d errors=%0d",
             test_name, cycle + 1, map_next, map_expected.size(), events_next, events_expected.size(),
             u_ring.checked, u_ring.frames.size(), u_ring.lost, total);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_ring.total_errors + u_ring.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Each case starts from its own resets, with its cycles counted from 0.
  task automatic clear_case();
    u_ring.clear();
    stim.delete();
    map_expected.delete();
    events_expected.delete();
    map_next = 0;
    events_next = 0;
    case_errors = 0;
    run_over = 1'b0;
    cycle = -1;
    driving = 1'b0;
    drive_index = 0;
    core_release_count = 0;
    core_reset_edges = 0;
    hold_last = 1'b0;
    sample_edge.delete();
    line_number = -1;
    word_number = 0;
    line_open = 1'b0;
    last_word_edge = -2;
    map_line = -1;
    map_word = 0;
    map_starts = 0;
    latency_max = 0;
    latency_unmatched = 0;
  endtask

  // Run: +test=NAME, or several case names separated by commas, run one after another
  initial begin
    string names[$];
    int    from;
    read_settings();
    if (!$value$plusargs("test=%s", test_list))
      fail("no +test=NAME given");
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i > from)
          names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (names.size() == 0)
      fail("no test named in +test");
    if (!settings_good)
      fail("the run's settings are not valid");
    else
      $display("RING period_ns=%0.3f ring_ns=%0.3f phase_ns=%0.3f seed=%0d", real'(2 * clk_half_ps) / 1000.0,
               real'(2 * ring_half_ps) / 1000.0, real'(ring_phase_ps) / 1000.0, ring_seed);

    foreach (names[i]) begin
      if (!settings_good)
        break;
      clear_case();
      test_name = names[i];
      case_path = {cases_folder, "/", test_name, "/"};
      load_case();
      if (stim.size() == 0)
        fail("the case has no stimulus");
      if (case_errors == 0)
        simulate();
      finish_case();
    end
    finish_run();
  end

  // Watchdog over the case that runs
  realtime watchdog_deadline = 0.0;

  initial begin
    forever begin
      #(1us);
      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
        run_over = 1'b1;
        fail("watchdog: the case did not end in time");
        finish_case();
        finish_run();
      end
    end
  end

  function automatic void drive_first_line();
    rst_n = stim[0][64];
    ring_rst_n = stim[0][65];
    ev_ready = stim[0][66];
    test_mode = stim[0][69];
  endfunction

  task automatic simulate();
    int     run_cycles;
    longint period_ps;
    bit     first_case;

    period_ps = 2 * clk_half_ps;
    run_cycles = stim.size() + DRAIN_CYCLES;
    watchdog_deadline = $realtime + (run_cycles + WATCHDOG_MARGIN) * period_ps * 1ps;

    // Edge 0 is the first clk rising edge that can follow the resets of line 0, postponed by whole cycles until
    // the ring clock stays low for at least half its period before it starts again at edge 0 plus the phase.
    // The resets start high and fall at 1 ns, so that every asynchronous reset sees a falling edge before the
    // first clk edge. A later case takes them half a cycle before its edge 0.
    wait (ring_idle);
    first_case = now_ps() < 1000;
    if (first_case) begin
      #(1ns);
      drive_first_line();
      edge0_ps = (now_ps() + clk_half_ps) / period_ps * period_ps + clk_half_ps;
    end else begin
      edge0_ps = (now_ps() + period_ps - 1) / period_ps * period_ps + clk_half_ps;
    end
    while (edge0_ps + ring_phase_ps - ring_fall_ps < ring_half_ps)
      edge0_ps += period_ps;
    if (edge0_ps - clk_half_ps > now_ps())
      #((edge0_ps - clk_half_ps - now_ps()) * 1ps);
    if (!first_case)
      drive_first_line();
    ring_start_ps = edge0_ps + ring_phase_ps;
    ring_run = 1'b1;
    driving = 1'b1;

    for (int edge_index = 0; edge_index < run_cycles; edge_index++) begin
      @(posedge clk);
      cycle = edge_index;
      if (edge_index == 0 && now_ps() != edge0_ps)
        fail($sformatf("edge 0 came at %0d ps, expected at %0d ps", now_ps(), edge0_ps));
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

    ring_run = 1'b0;
    wait (ring_idle);
    watchdog_deadline = 0.0;
  endtask

endmodule
