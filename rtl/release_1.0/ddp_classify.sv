// Classification of each map pixel by hole, spot and faint-area thresholds at three severities. The thresholds
// are copied from the configuration when the apply line's slot 0 has left the kernel, and become active at the
// next line's slot 0, so that every map line is classified with the thresholds applied when its own pixels were
// binned.
module ddp_classify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  hole_threshold,
  input  logic [17:0] spot_threshold,
  input  logic [23:0] faint_threshold,
  output logic        commit_switched,

  input  logic [23:0] point,
  input  logic [55:0] cluster_sum,
  input  logic [71:0] area_sum,
  input  logic        word_valid,
  input  logic        word_sol,
  input  logic        word_eol,
  input  logic        word_newline,
  input  logic        word_switch,

  output logic [31:0] map_data,
  output logic        map_valid,
  output logic        map_sol,
  output logic        map_eol,
  output logic        map_newline,
  output logic [63:0] area_magnitude,
  output logic [7:0]  area_negative
);

  logic        threshold_clk;
  logic [8:0]  hole_next;
  logic [17:0] spot_next;
  logic [23:0] faint_next;
  logic        active_clk;
  logic [8:0]  hole_active;
  logic [17:0] spot_active;
  logic [23:0] faint_active;
  logic        map_clk;
  logic [3:0]  code [8];
  logic [7:0]  magnitude [8];

  // Thresholds of the arriving line. They need no reset: the default commit that follows a core reset loads
  // them at line 0, and line 0 hands them on at line 1, before the first map line is classified.
  ddp_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (word_switch),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    hole_next <= hole_threshold;
    spot_next <= spot_threshold;
    faint_next <= faint_threshold;
  end

  // Thresholds of the map line
  ddp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (word_newline),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    hole_active <= hole_next;
    spot_active <= spot_next;
    faint_active <= faint_next;
  end

  assign commit_switched = word_switch;

  // Severities and map code
  for (genvar p = 0; p < 8; p++) begin : g_pixel
    logic        [2:0] point_score;
    logic signed [6:0] cluster;
    logic signed [8:0] area;
    logic        [2:0] hole_met;
    logic        [2:0] spot_met;
    logic        [2:0] faint_met;
    logic        [1:0] hole_severity;
    logic        [1:0] spot_severity;
    logic        [1:0] faint_severity;

    assign point_score = point[3*p+2:3*p];
    assign cluster = cluster_sum[7*p+6:7*p];
    assign area = area_sum[9*p+8:9*p];

    for (genvar i = 0; i < 3; i++) begin : g_level
      logic        [2:0] hole_level;
      logic        [5:0] spot_level;
      logic        [7:0] faint_level;
      logic signed [6:0] spot_bound;
      logic signed [9:0] faint_bound;

      assign hole_level = hole_active[3*i+2:3*i];
      assign spot_level = spot_active[6*i+5:6*i];
      assign faint_level = faint_active[8*i+7:8*i];
      assign spot_bound = {1'b0, spot_level};
      assign faint_bound = {2'b00, faint_level};
      assign hole_met[i] = hole_level != 3'd0 && point_score >= hole_level;
      assign spot_met[i] = spot_level != 6'd0 && cluster <= -spot_bound;
      assign faint_met[i] = faint_level != 8'd0 && (10'(area) >= faint_bound || 10'(area) <= -faint_bound);
    end

    assign hole_severity = 2'(hole_met[0]) + 2'(hole_met[1]) + 2'(hole_met[2]);
    assign spot_severity = 2'(spot_met[0]) + 2'(spot_met[1]) + 2'(spot_met[2]);
    assign faint_severity = 2'(faint_met[0]) + 2'(faint_met[1]) + 2'(faint_met[2]);

    always_comb begin
      if (hole_severity != 2'd0) begin
        code[p] = {2'b01, hole_severity};
      end else if (spot_severity != 2'd0) begin
        code[p] = {2'b10, spot_severity};
      end else if (faint_severity != 2'd0) begin
        code[p] = {2'b11, faint_severity};
      end else begin
        code[p] = 4'd0;
      end
    end

    assign magnitude[p] = area[8] ? 8'(-area) : area[7:0];
  end

  // Map register
  ddp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int p = 0; p < 8; p++) begin
      map_data[4*p+:4] <= code[p];
      area_magnitude[8*p+:8] <= magnitude[p];
      area_negative[p] <= area_sum[9*p+8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_sol <= 1'b0;
      map_eol <= 1'b0;
      map_newline <= 1'b0;
    end else begin
      map_valid <= word_valid;
      map_sol <= word_sol;
      map_eol <= word_eol;
      map_newline <= word_newline;
    end
  end

endmodule
