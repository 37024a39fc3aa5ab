// Macro accesses of u_tap0 on one bench case, written to the file named by +case_counts
module case_monitor;

  localparam int COUNT_MACROS = 6;
  localparam int SUBLANE_COUNT = 2;
  localparam string TAP = "ostia_ddp_tb.dut.u_tap0";

  localparam string MACRO_NAMES [COUNT_MACROS] = '{
    "u_hist0.u_count_low", "u_hist0.u_count_mid", "u_hist0.u_count_high",
    "u_hist1.u_count_low", "u_hist1.u_count_mid", "u_hist1.u_count_high"
  };
  localparam int MACRO_WIDTHS [COUNT_MACROS] = '{32, 32, 16, 32, 32, 16};

  logic                                 clk;
  logic                                 line_start;
  logic [COUNT_MACROS-1:0]              read_enable;
  logic [COUNT_MACROS-1:0]              write_enable;
  logic [COUNT_MACROS-1:0][7:0]         write_address;
  logic [COUNT_MACROS-1:0][31:0]        write_data;
  logic                                 history_enable;
  logic                                 history_write;

  // Macro pins
  // The gate netlist keeps the macros' instance names, flattened into escaped names.
  assign clk = ostia_ddp_tb.dut.u_tap0.clk;
  assign line_start = ostia_ddp_tb.dut.u_tap0.tap_valid && ostia_ddp_tb.dut.u_tap0.tap_sol;

`ifdef CASE_MONITOR_GATE
  assign read_enable[0] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_low.u_macro .A_MEN;
  assign read_enable[1] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_mid.u_macro .A_MEN;
  assign read_enable[2] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_high.u_macro .A_MEN;
  assign read_enable[3] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_low.u_macro .A_MEN;
  assign read_enable[4] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_mid.u_macro .A_MEN;
  assign read_enable[5] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_high.u_macro .A_MEN;
  assign write_enable[0] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_low.u_macro .B_MEN;
  assign write_enable[1] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_mid.u_macro .B_MEN;
  assign write_enable[2] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_high.u_macro .B_MEN;
  assign write_enable[3] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_low.u_macro .B_MEN;
  assign write_enable[4] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_mid.u_macro .B_MEN;
  assign write_enable[5] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_high.u_macro .B_MEN;
  assign write_address[0] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_low.u_macro .B_ADDR;
  assign write_address[1] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_mid.u_macro .B_ADDR;
  assign write_address[2] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_high.u_macro .B_ADDR;
  assign write_address[3] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_low.u_macro .B_ADDR;
  assign write_address[4] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_mid.u_macro .B_ADDR;
  assign write_address[5] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_high.u_macro .B_ADDR;
  assign write_data[0] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_low.u_macro .B_DIN;
  assign write_data[1] = ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_mid.u_macro .B_DIN;
  assign write_data[2] = 32'(ostia_ddp_tb.dut.u_tap0.\u_hist0.u_count_high.u_macro .B_DIN);
  assign write_data[3] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_low.u_macro .B_DIN;
  assign write_data[4] = ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_mid.u_macro .B_DIN;
  assign write_data[5] = 32'(ostia_ddp_tb.dut.u_tap0.\u_hist1.u_count_high.u_macro .B_DIN);
  assign history_enable = ostia_ddp_tb.dut.u_tap0.\u_history.u_sram.u_macro .A_MEN;
  assign history_write = ostia_ddp_tb.dut.u_tap0.\u_history.u_sram.u_macro .A_WEN;
`else
  assign read_enable[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_low.u_macro.A_MEN;
  assign read_enable[1] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_mid.u_macro.A_MEN;
  assign read_enable[2] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_high.u_macro.A_MEN;
  assign read_enable[3] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_low.u_macro.A_MEN;
  assign read_enable[4] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_mid.u_macro.A_MEN;
  assign read_enable[5] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_high.u_macro.A_MEN;
  assign write_enable[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_low.u_macro.B_MEN;
  assign write_enable[1] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_mid.u_macro.B_MEN;
  assign write_enable[2] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_high.u_macro.B_MEN;
  assign write_enable[3] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_low.u_macro.B_MEN;
  assign write_enable[4] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_mid.u_macro.B_MEN;
  assign write_enable[5] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_high.u_macro.B_MEN;
  assign write_address[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_low.u_macro.B_ADDR;
  assign write_address[1] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_mid.u_macro.B_ADDR;
  assign write_address[2] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_high.u_macro.B_ADDR;
  assign write_address[3] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_low.u_macro.B_ADDR;
  assign write_address[4] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_mid.u_macro.B_ADDR;
  assign write_address[5] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_high.u_macro.B_ADDR;
  assign write_data[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_low.u_macro.B_DIN;
  assign write_data[1] = ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_mid.u_macro.B_DIN;
  assign write_data[2] = 32'(ostia_ddp_tb.dut.u_tap0.u_hist0.u_count_high.u_macro.B_DIN);
  assign write_data[3] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_low.u_macro.B_DIN;
  assign write_data[4] = ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_mid.u_macro.B_DIN;
  assign write_data[5] = 32'(ostia_ddp_tb.dut.u_tap0.u_hist1.u_count_high.u_macro.B_DIN);
  assign history_enable = ostia_ddp_tb.dut.u_tap0.u_history.u_sram.u_macro.A_MEN;
  assign history_write = ostia_ddp_tb.dut.u_tap0.u_history.u_sram.u_macro.A_WEN;

  // Write-back slots and bin changes, from the count update of each sub-lane
  logic [SUBLANE_COUNT-1:0] write_back;
  logic [SUBLANE_COUNT-1:0] update;
  logic [SUBLANE_COUNT-1:0] bin_change;

  assign write_back[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.write_back && !ostia_ddp_tb.dut.u_tap0.u_hist0.scan_en;
  assign write_back[1] = ostia_ddp_tb.dut.u_tap0.u_hist1.write_back && !ostia_ddp_tb.dut.u_tap0.u_hist1.scan_en;
  assign update[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.update;
  assign update[1] = ostia_ddp_tb.dut.u_tap0.u_hist1.update;
  assign bin_change[0] = ostia_ddp_tb.dut.u_tap0.u_hist0.update_first || !ostia_ddp_tb.dut.u_tap0.u_hist0.update_full
      || ostia_ddp_tb.dut.u_tap0.u_hist0.new_bin != ostia_ddp_tb.dut.u_tap0.u_hist0.old_bin;
  assign bin_change[1] = ostia_ddp_tb.dut.u_tap0.u_hist1.update_first || !ostia_ddp_tb.dut.u_tap0.u_hist1.update_full
      || ostia_ddp_tb.dut.u_tap0.u_hist1.new_bin != ostia_ddp_tb.dut.u_tap0.u_hist1.old_bin;

  logic [SUBLANE_COUNT-1:0] change_pending;
  longint slots [SUBLANE_COUNT];
  longint changing_slots [SUBLANE_COUNT];
`endif

  // Counts
  longint cycles;
  longint lines;
  longint unknown_enables;
  longint reads [COUNT_MACROS];
  longint writes [COUNT_MACROS];
  longint changing_writes [COUNT_MACROS];
  longint history_reads;
  longint history_writes;
  logic [31:0] stored [COUNT_MACROS][256];

  initial begin
    cycles = 0;
    lines = 0;
    unknown_enables = 0;
    history_reads = 0;
    history_writes = 0;
    for (int m = 0; m < COUNT_MACROS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      changing_writes[m] = 0;
      for (int a = 0; a < 256; a++) begin
        stored[m][a] = 'x;
      end
    end
`ifndef CASE_MONITOR_GATE
    change_pending = '0;
    for (int s = 0; s < SUBLANE_COUNT; s++) begin
      slots[s] = 0;
      changing_slots[s] = 0;
    end
`endif
  end

  // Value dump of the partition for power
  initial begin
    string vcd_path;
    if ($value$plusargs("case_vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(0, ostia_ddp_tb.dut.u_tap0);
    end
  end

  // The pins are read half a cycle before the edge that the macros sample them on, where the zero-delay
  // netlist has settled.
  always @(negedge clk) begin
    cycles++;
    if (line_start === 1'b1) begin
      lines++;
    end
    for (int m = 0; m < COUNT_MACROS; m++) begin
      if ($isunknown({read_enable[m], write_enable[m]})) begin
        unknown_enables++;
      end
      if (read_enable[m] === 1'b1) begin
        reads[m]++;
      end
      if (write_enable[m] === 1'b1) begin
        writes[m]++;
        if (write_data[m] !== stored[m][write_address[m]]) begin
          changing_writes[m]++;
        end
        stored[m][write_address[m]] = write_data[m];
      end
    end
    if ($isunknown(history_enable)) begin
      unknown_enables++;
    end else if (history_enable && history_write === 1'b1) begin
      history_writes++;
    end else if (history_enable) begin
      history_reads++;
    end
`ifndef CASE_MONITOR_GATE
    for (int s = 0; s < SUBLANE_COUNT; s++) begin
      // The update cycle comes one cycle before its write-back slot.
      if (write_back[s] === 1'b1) begin
        slots[s]++;
        if (change_pending[s]) begin
          changing_slots[s]++;
        end
      end
      change_pending[s] = update[s] === 1'b1 && bin_change[s] !== 1'b0;
    end
`endif
  end

  final begin
    string path;
    int file;
    if (!$value$plusargs("case_counts=%s", path)) begin
      $fatal(1, "case_monitor: no +case_counts");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "case_monitor: cannot write %s", path);
    end
    $fdisplay(file, "tap %s", TAP);
    $fdisplay(file, "cycles %0d", cycles);
    $fdisplay(file, "lines %0d", lines);
    $fdisplay(file, "unknown_enables %0d", unknown_enables);
    for (int m = 0; m < COUNT_MACROS; m++) begin
      $fdisplay(file, "macro %s %0d reads %0d writes %0d changing_writes %0d", MACRO_NAMES[m], MACRO_WIDTHS[m],
                reads[m], writes[m], changing_writes[m]);
    end
    $fdisplay(file, "macro u_history.u_sram 64 reads %0d writes %0d changing_writes -1", history_reads,
              history_writes);
`ifndef CASE_MONITOR_GATE
    for (int s = 0; s < SUBLANE_COUNT; s++) begin
      $fdisplay(file, "sublane u_hist%0d slots %0d bin_change_slots %0d", s, slots[s], changing_slots[s]);
    end
`endif
    $fclose(file);
  end

endmodule
