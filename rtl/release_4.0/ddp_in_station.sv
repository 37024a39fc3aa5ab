// Input station at half rate. The pins are registered at every edge and framed into lines of accepted words, two
// cycles apart: a word one cycle after an accepted word is not taken, and a line whose next word is not there two
// cycles after its last ends short. At each line start the station decides once for all partitions whether a
// commit applies, whether the window restarts and whether the line is sampled, and sends the decision with tap_sol
// as tap_ctrl = {apply, full, first, sample} through one distribution register per partition and a fifth copy
// towards the kernel.
module ddp_in_station
  import ddp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [63:0]              pix_data,
  input  logic                     pix_valid,
  input  logic                     pix_sol,

  input  logic                     commit_waiting,
  input  logic                     commit_restart,
  input  logic [7:0]               commit_period,
  output logic                     commit_taken,

  output logic [TAPS*16-1:0]       tap_data,
  output logic [TAPS-1:0]          tap_valid,
  output logic [TAPS-1:0]          tap_sol,
  output logic [TAPS*4-1:0]        tap_ctrl,

  output logic                     line_start,
  output logic                     line_apply,

  output logic [15:0]              malformed_lines,
  output logic [15:0]              lines,
  output logic [4:0]               window_fill
);

  localparam logic [4:0] FILL_FULL = 5'(WINDOW_LINES);
  localparam int EARLY_CYCLES = ddp_cadence_pkg::WORD_CYCLES - 1;

  logic        pin_clk;
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_sol;

  logic        line_open;
  logic        line_complete;
  logic [7:0]  word_index;
  logic        line_sampled;
  logic        line_full;
  logic        restart_pending;

  logic [EARLY_CYCLES-1:0] recent_accept;
  logic        word_early;
  logic        word_start;
  logic        start_lost;
  logic        word_next;
  logic        word_accept;
  logic        line_short_end;
  logic        line_long;
  logic        short_restart;
  logic        previous_restart;

  logic        apply;
  logic        restart;
  logic [7:0]  period_active;
  logic [7:0]  period_used;
  logic [7:0]  phase;
  logic [7:0]  phase_used;
  logic [4:0]  fill;
  logic [4:0]  fill_used;
  logic        sample;
  logic        first;
  logic        full;
  logic [3:0]  control;

  // Pin registers
  ddp_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= pix_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sol <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_sol <= pix_sol;
    end
  end

  // Line framing
  // A word earlier than WORD_CYCLES after the last accepted one is not taken. A line start there is lost, and any
  // other word there ends the open line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_accept <= '0;
    end else begin
      recent_accept <= EARLY_CYCLES'({recent_accept, word_accept});
    end
  end

  assign word_early = |recent_accept;
  assign word_start = pin_valid && pin_sol && !word_early;
  assign start_lost = pin_valid && pin_sol && word_early;
  assign word_next = pin_valid && !pin_sol && line_open && !word_early;
  assign word_accept = word_start || word_next;
  assign line_short_end = line_open && (word_early ? pin_valid && !pin_sol : word_start || !pin_valid);
  assign line_long = line_complete && pin_valid && !pin_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_complete <= 1'b0;
      word_index <= 8'd0;
    end else if (word_start) begin
      line_open <= 1'b1;
      line_complete <= 1'b0;
      word_index <= 8'd0;
    end else if (word_next) begin
      line_open <= word_index != 8'(LINE_WORDS - 2);
      line_complete <= word_index == 8'(LINE_WORDS - 2);
      word_index <= word_index + 8'd1;
    end else if (line_short_end || line_long) begin
      line_open <= 1'b0;
      line_complete <= 1'b0;
    end
  end

  // Malformed lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_lines <= 16'd0;
    end else if ((line_short_end || line_long || start_lost) && malformed_lines != 16'hFFFF) begin
      malformed_lines <= malformed_lines + 16'd1;
    end
  end

  // Short sampled line: restart when the window was not full or fewer than 4 words arrived
  assign short_restart = line_sampled && (!line_full || word_index < 8'd3);
  assign previous_restart = line_open ? short_restart : restart_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (word_start) begin
      restart_pending <= 1'b0;
    end else if (line_short_end) begin
      restart_pending <= short_restart;
    end
  end

  // Line start decision
  assign apply = commit_waiting;
  assign restart = (apply && commit_restart) || previous_restart;
  assign fill_used = restart ? 5'd0 : fill;
  assign phase_used = apply ? 8'd0 : phase;
  assign period_used = apply ? commit_period : period_active;
  assign sample = phase_used == 8'd0;
  assign first = sample && fill_used == 5'd0;
  assign full = fill_used == FILL_FULL;
  assign control = {apply, full, first, sample};
  assign commit_taken = word_start && apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_active <= 8'd0;
      phase <= 8'd0;
      fill <= 5'd0;
      line_sampled <= 1'b0;
      line_full <= 1'b0;
      lines <= 16'd0;
    end else if (word_start) begin
      period_active <= period_used;
      phase <= phase_used == period_used ? 8'd0 : phase_used + 8'd1;
      fill <= sample && !full ? fill_used + 5'd1 : fill_used;
      line_sampled <= sample;
      line_full <= full;
      lines <= lines + 16'd1;
    end
  end

  assign window_fill = fill;

  // Distribution towards the partitions
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic        tap_clk;
    logic [15:0] data;

    ddp_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (word_accept),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      data <= pin_data[16*t+15:16*t];
    end

    assign tap_data[16*t+15:16*t] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_valid[t] <= 1'b0;
        tap_sol[t] <= 1'b0;
        tap_ctrl[4*t+3:4*t] <= 4'd0;
      end else begin
        tap_valid[t] <= word_accept;
        tap_sol[t] <= word_start;
        tap_ctrl[4*t+3:4*t] <= word_start ? control : 4'd0;
      end
    end
  end

  // Kernel copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      line_apply <= 1'b0;
    end else begin
      line_start <= word_start;
      line_apply <= commit_taken;
    end
  end

endmodule
