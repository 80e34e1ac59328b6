// Scan netlist with known fault classes
module atpg_small (clk_det, clk_sys, rst_det_n, rst_sys_n, scan_en, scan_mode, enable, data_in, data_out, scan_in, scan_out);
 input clk_det;
 input clk_sys;
 input rst_det_n;
 input rst_sys_n;
 input scan_en;
 input scan_mode;
 input enable;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n_f0, n_f1, n_f2, n_f3, n_f4, n_f5, n_f6, n_and, n_or, n_lockup, n_gclk, n_reset, n_se, n_xor;
 wire n_ram_in, n_ram_out, n_low, n_spare_low, n_spare_out;

 sky130_fd_sc_hd__conb_1 tie (.LO(n_low));
 sky130_fd_sc_hd__buf_2 scan_en_buffer (.A(scan_en), .X(n_se));

 // Chain 0 on clk_det
 sky130_fd_sc_hd__sdfxtp_1 f0 (.CLK(clk_det), .D(data_in[0]), .SCD(scan_in[0]), .SCE(n_se), .Q(n_f0));
 sky130_fd_sc_hd__and2_1 redundant_and (.A(n_f0), .B(data_in[1]), .X(n_and));
 sky130_fd_sc_hd__or2_1 redundant_or (.A(n_f0), .B(n_and), .X(n_or));
 sky130_fd_sc_hd__sdfxtp_1 f1 (.CLK(clk_det), .D(n_or), .SCD(n_f0), .SCE(n_se), .Q(n_f1));
 sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(clk_det), .GATE(enable), .SCE(n_se), .GCLK(n_gclk));
 sky130_fd_sc_hd__sdfxtp_1 f2 (.CLK(n_gclk), .D(data_in[1]), .SCD(n_f1), .SCE(n_se), .Q(n_f2));
 sky130_fd_sc_hd__mux2_1 reset_bypass (.A0(n_f0), .A1(rst_det_n), .S(scan_mode), .X(n_reset));
 sky130_fd_sc_hd__sdfrtp_1 f3 (.CLK(clk_det), .D(n_f2), .SCD(n_f2), .SCE(n_se), .RESET_B(n_reset), .Q(n_f3));
 sky130_fd_sc_hd__buf_1 out_buffer (.A(n_f3), .X(data_out));

 // Chain 1 from clk_det to clk_sys through a lockup latch
 sky130_fd_sc_hd__sdfxtp_1 f4 (.CLK(clk_det), .D(n_ram_out), .SCD(scan_in[1]), .SCE(n_se), .Q(n_f4));
 sky130_fd_sc_hd__buf_1 ram_buffer (.A(n_f4), .X(n_ram_in));
 sky130_fd_sc_hd__dlxtn_1 lockup (.D(n_f4), .GATE_N(clk_det), .Q(n_lockup));
 sky130_fd_sc_hd__xor2_1 mix (.A(n_f4), .B(data_in[0]), .X(n_xor));
 sky130_fd_sc_hd__sdfxtp_1 f5 (.CLK(clk_sys), .D(n_xor), .SCD(n_lockup), .SCE(n_se), .Q(n_f5));
 sky130_fd_sc_hd__sdfxtp_1 f6 (.CLK(clk_sys), .D(n_f5), .SCD(n_f5), .SCE(n_se), .Q(n_f6));
 sky130_fd_sc_hd__buf_1 scan_out_buffer (.A(n_f6), .X(scan_out[1]));
 assign scan_out[0] = n_f3;

 // Memory with one data bit in use
 sky130_sram_1kbyte_1rw1r_8x1024_8 ram (.din0({n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_ram_in}),
    .addr0({n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low}),
    .addr1({n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low, n_low}),
    .csb0(n_low), .csb1(n_low), .web0(n_low), .clk0(clk_det), .clk1(clk_det), .wmask0(n_low),
    .dout0({n_ram_out}));

 // Spare cell on its own tie
 sky130_fd_sc_hd__conb_1 spare_tie (.LO(n_spare_low));
 sky130_fd_sc_hd__and2_1 spare_and (.A(n_spare_low), .B(n_spare_low), .X(n_spare_out));
endmodule
