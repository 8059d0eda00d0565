// Memory read data captured by two scan flops, beside a clock-gated flop
module kat_memory (clk_core, scan_en, scan_mode, scan_in, scan_out, request, write, gate_en);
  input clk_core;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input request;
  input write;
  input gate_en;

  wire tie_lo;
  wire enable;
  wire src0_qn;
  wire src1_qn;
  wire mixed;
  wire read_bit;
  wire cap_qn;
  wire cap2_qn;
  wire gclk;
  wire gated_d;
  wire src0_d;
  wire [63:0] read_data;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));

  // memory
  AO21x1_ASAP7_75t_R u_enable (.A1(request), .A2(src0_qn), .B(write), .Y(enable));
  fakeram_256x64 u_ram (.clk(clk_core), .ce_in(enable), .we_in(write),
    .addr_in({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, src1_qn, src0_qn}),
    .wd_in({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo,
      tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo,
      tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo,
      tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, src1_qn, src0_qn}),
    .rd_out(read_data));

  // read data into chain 0
  XOR2x2_ASAP7_75t_R u_mix (.A(read_data[0]), .B(src1_qn), .Y(mixed));
  BUFx2_ASAP7_75t_R u_buf (.A(read_data[1]), .Y(read_bit));

  // chain 0
  OR2x2_ASAP7_75t_R u_src0_d (.A(request), .B(cap2_qn), .Y(src0_d));
  SDFHx1_ASAP7_75t_R u_src0 (.CLK(clk_core), .D(src0_d), .SE(scan_en), .SI(scan_in[0]), .QN(src0_qn));
  SDFHx1_ASAP7_75t_R u_src1 (.CLK(clk_core), .D(write), .SE(scan_en), .SI(src0_qn), .QN(src1_qn));
  SDFHx1_ASAP7_75t_R u_cap (.CLK(clk_core), .D(mixed), .SE(scan_en), .SI(src1_qn), .QN(cap_qn));
  SDFHx1_ASAP7_75t_R u_cap2 (.CLK(clk_core), .D(read_bit), .SE(scan_en), .SI(cap_qn), .QN(cap2_qn));
  INVx1_ASAP7_75t_R u_gated_d (.A(src0_qn), .Y(gated_d));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_core), .ENA(gate_en), .SE(scan_mode), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(gated_d), .SE(scan_en), .SI(cap2_qn), .QN(scan_out[0]));
endmodule
