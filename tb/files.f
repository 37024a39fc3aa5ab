// Kit models
// The SRAM models' functional view leaves out their timing checks, which fail in a zero-delay simulation.
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

// Design
rtl/ddp_pkg.sv
rtl/ddp_cfg.sv
rtl/ddp_classify.sv
rtl/ddp_clock_gate.sv
rtl/ddp_event_fifo.sv
rtl/ddp_events.sv
rtl/ddp_in_station.sv
rtl/ddp_kernel.sv
rtl/ddp_reset_ctrl.sv
rtl/ddp_reset_sync.sv
rtl/ddp_ring_node.sv
rtl/ddp_sram_1p_512x64.sv
rtl/ddp_sram_2p_256x16.sv
rtl/ddp_sram_2p_256x32.sv
rtl/ddp_sync.sv
rtl/ddp_tap.sv
rtl/ostia_ddp.sv
rtl/tap_cfg.sv
rtl/tap_hist.sv
rtl/tap_history.sv
rtl/tap_ingress.sv
rtl/tap_rank.sv
rtl/tap_score.sv

// Testbench
tb/ring_host.sv
tb/ostia_ddp_tb.sv
