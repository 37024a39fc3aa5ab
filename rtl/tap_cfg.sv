// Partition settings. The ring node writes the shadow BASE and SHIFT on ring_clk. At the start of a line that
// carries apply, the core copies the shadows into the active settings. The shadows are held data at that moment:
// the front node voids every write while a commit is pending, and after a reset they take their defaults on the
// ring_clk edge on which the top requests the default commit.
module tap_cfg
  import ddp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       apply,
  output logic [7:0] base,
  output logic [2:0] shift
);

  logic [7:0] reg_address;
  logic       reg_write;
  logic [7:0] reg_write_data;
  logic [7:0] reg_read_data;
  logic       base_write;
  logic       shift_write;
  logic [7:0] shadow_base;
  logic [2:0] shadow_shift;
  logic [2:0] written_shift;
  logic       ring_started;
  logic       defaults_load;
  logic       defaults_applied;

  ddp_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .void_frame     (1'b0),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Shadow registers
  assign base_write = reg_write && reg_address == BASE_ADDRESS;
  assign shift_write = reg_write && reg_address == SHIFT_ADDRESS;
  assign written_shift = reg_write_data > 8'(SHIFT_MAX) ? SHIFT_MAX : reg_write_data[2:0];

  // Ring side leaving reset. defaults_load is high only in the second cycle after the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_started <= 1'b0;
      defaults_load <= 1'b0;
    end else begin
      ring_started <= 1'b1;
      defaults_load <= !ring_started;
    end
  end

  // The shadows have no reset, since a ring reset can fall while the core copies them. They take their defaults
  // only after the release, long after the reset has withdrawn the top's commit request.
  always_ff @(posedge ring_clk) begin
    if (defaults_load) begin
      shadow_base <= BASE_DEFAULT;
    end else if (base_write) begin
      shadow_base <= reg_write_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (defaults_load) begin
      shadow_shift <= SHIFT_DEFAULT;
    end else if (shift_write) begin
      shadow_shift <= written_shift;
    end
  end

  always_comb begin
    case (reg_address)
      BASE_ADDRESS: reg_read_data = shadow_base;
      SHIFT_ADDRESS: reg_read_data = {5'b00000, shadow_shift};
      default: reg_read_data = 8'h00;
    endcase
  end

  // Active settings. The first apply after a core reset is the default commit, which keeps the reset values, since
  // the shadows may not hold their defaults yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defaults_applied <= 1'b0;
    end else if (apply) begin
      defaults_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= BASE_DEFAULT;
      shift <= SHIFT_DEFAULT;
    end else if (apply && defaults_applied) begin
      base <= shadow_base;
      shift <= shadow_shift;
    end
  end

endmodule
