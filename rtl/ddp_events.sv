// Event merging along each map line. A word of eight map codes is reduced to its defect span, classes, severity,
// count and peak, and then merged with the open event: since an event closes after eight clean columns, only the
// gap across the word boundary decides, and at most one event closes per word. Closed events go to the FIFO,
// except those with fewer defect pixels than their map line's minimum event size, which are only counted.
module ddp_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] map_data,
  input  logic        map_valid,
  input  logic        map_sol,
  input  logic        map_eol,
  input  logic        map_newline,
  input  logic [63:0] area_magnitude,
  input  logic [7:0]  area_negative,
  input  logic [3:0]  map_minimum,

  output logic [63:0] ev_data,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [15:0] lost_events,
  output logic [15:0] filtered_events
);

  // The counter steps at each line start and names the map line that the line forms, one behind it, so it starts
  // two below 0 after a reset.
  localparam logic [15:0] LINE_RESET = 16'hFFFE;

  logic [7:0]  defect;
  logic [2:0]  defect_class [8];
  logic [2:0]  first_index;
  logic [2:0]  last_index;
  logic [3:0]  defect_count;
  logic [2:0]  word_class;
  logic [1:0]  word_severity;
  logic        pair_valid [4];
  logic [7:0]  pair_magnitude [4];
  logic        pair_negative [4];
  logic        half_valid [2];
  logic [7:0]  half_magnitude [2];
  logic        half_negative [2];

  logic        reduce_clk;
  logic        r_valid;
  logic        r_sol;
  logic        r_eol;
  logic        r_newline;
  logic        r_any;
  logic [2:0]  r_first;
  logic [2:0]  r_last;
  logic [3:0]  r_count;
  logic [2:0]  r_class;
  logic [1:0]  r_severity;
  logic        r_half_valid [2];
  logic [7:0]  r_half_magnitude [2];
  logic        r_half_negative [2];

  logic        peak_right;
  logic [7:0]  word_peak_magnitude;
  logic        word_peak_negative;
  logic [7:0]  word_index;
  logic [7:0]  column_word;
  logic        event_open;
  logic        line_end;
  logic        continues;
  logic        closing;
  logic        peak_replace;
  logic [15:0] line_number;
  logic [3:0]  line_minimum;
  logic        filtered;
  logic [10:0] event_first;
  logic [10:0] event_last;
  logic [2:0]  event_class;
  logic [1:0]  event_severity;
  logic [11:0] event_count;
  logic [7:0]  event_peak_magnitude;
  logic        event_peak_negative;
  logic [8:0]  event_peak;
  logic [63:0] event_data;

  // Word reduction
  for (genvar p = 0; p < 8; p++) begin : g_defect
    logic [1:0] code_class;

    assign code_class = map_data[4*p+3:4*p+2];
    assign defect[p] = code_class != 2'b00;
    assign defect_class[p] = {code_class == 2'b11, code_class == 2'b10, code_class == 2'b01};
  end

  always_comb begin
    first_index = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (defect[p]) begin
        first_index = 3'(p);
      end
    end
  end

  always_comb begin
    last_index = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (defect[p]) begin
        last_index = 3'(p);
      end
    end
  end

  always_comb begin
    defect_count = 4'd0;
    word_class = 3'd0;
    word_severity = 2'd0;
    for (int p = 0; p < 8; p++) begin
      defect_count = defect_count + 4'(defect[p]);
      word_class = word_class | defect_class[p];
      if (map_data[4*p+:2] > word_severity) begin
        word_severity = map_data[4*p+:2];
      end
    end
  end

  // Peak, first two rounds: the left pixel wins a tie
  for (genvar q = 0; q < 4; q++) begin : g_pair
    logic take_right;

    assign take_right = defect[2*q+1] && (!defect[2*q] || area_magnitude[16*q+15:16*q+8] > area_magnitude[16*q+7:16*q]);
    assign pair_valid[q] = defect[2*q] || defect[2*q+1];
    assign pair_magnitude[q] = take_right ? area_magnitude[16*q+15:16*q+8] : area_magnitude[16*q+7:16*q];
    assign pair_negative[q] = take_right ? area_negative[2*q+1] : area_negative[2*q];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic take_right;

    assign take_right = pair_valid[2*h+1] && (!pair_valid[2*h] || pair_magnitude[2*h+1] > pair_magnitude[2*h]);
    assign half_valid[h] = pair_valid[2*h] || pair_valid[2*h+1];
    assign half_magnitude[h] = take_right ? pair_magnitude[2*h+1] : pair_magnitude[2*h];
    assign half_negative[h] = take_right ? pair_negative[2*h+1] : pair_negative[2*h];
  end

  ddp_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    r_any <= defect != 8'd0;
    r_first <= first_index;
    r_last <= last_index;
    r_count <= defect_count;
    r_class <= word_class;
    r_severity <= word_severity;
    for (int h = 0; h < 2; h++) begin
      r_half_valid[h] <= half_valid[h];
      r_half_magnitude[h] <= half_magnitude[h];
      r_half_negative[h] <= half_negative[h];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_sol <= 1'b0;
      r_eol <= 1'b0;
      r_newline <= 1'b0;
    end else begin
      r_valid <= map_valid;
      r_sol <= map_sol;
      r_eol <= map_eol;
      r_newline <= map_newline;
    end
  end

  // Peak, last round
  assign peak_right = r_half_valid[1] && (!r_half_valid[0] || r_half_magnitude[1] > r_half_magnitude[0]);
  assign word_peak_magnitude = peak_right ? r_half_magnitude[1] : r_half_magnitude[0];
  assign word_peak_negative = peak_right ? r_half_negative[1] : r_half_negative[0];

  // Merge with the open event, whose last defect is always in the previous word
  assign column_word = r_sol ? 8'd0 : word_index;
  assign continues = event_open && r_any && r_first <= event_last[2:0];
  assign closing = event_open && (line_end || (r_valid && !continues));
  assign peak_replace = !continues || word_peak_magnitude > event_peak_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 8'd0;
      event_open <= 1'b0;
      line_end <= 1'b0;
      line_number <= LINE_RESET;
      line_minimum <= 4'd0;
    end else begin
      if (r_valid) begin
        word_index <= column_word + 8'd1;
        event_open <= r_any;
      end else if (line_end) begin
        event_open <= 1'b0;
      end
      line_end <= r_valid && r_eol;
      // A map line's last event can close after the classifier has moved on to the next line's minimum, so the
      // minimum steps here, together with the line number.
      if (r_newline) begin
        line_number <= line_number + 16'd1;
        line_minimum <= map_minimum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && r_any) begin
      event_last <= {column_word, r_last};
      if (continues) begin
        event_class <= event_class | r_class;
        event_severity <= r_severity > event_severity ? r_severity : event_severity;
        event_count <= event_count + 12'(r_count);
      end else begin
        event_first <= {column_word, r_first};
        event_class <= r_class;
        event_severity <= r_severity;
        event_count <= 12'(r_count);
      end
      if (peak_replace) begin
        event_peak_magnitude <= word_peak_magnitude;
        event_peak_negative <= word_peak_negative;
      end
    end
  end

  // Event word
  assign event_peak = event_peak_negative ? -{1'b0, event_peak_magnitude} : {1'b0, event_peak_magnitude};
  assign event_data = {line_number, event_first, event_last, event_class, event_severity, event_count, event_peak};

  // Minimum event size
  assign filtered = closing && event_count < 12'(line_minimum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_events <= 16'd0;
    end else if (filtered && filtered_events != 16'hFFFF) begin
      filtered_events <= filtered_events + 16'd1;
    end
  end

  ddp_event_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (closing && !filtered),
    .push_data   (event_data),
    .ev_data     (ev_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .lost_events (lost_events)
  );

endmodule
