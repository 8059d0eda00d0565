// Four-input AND of three core flops and an input, captured by a register-clock flop
module kat_and4 (clk_core, clk_reg, scan_en, scan_in, scan_out, mode_en, data_in);
  input clk_core;
  input clk_reg;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input mode_en;
  input [3:0] data_in;

  wire src0_qn;
  wire src1_qn;
  wire src2_qn;
  wire src2_q;
  wire all_set;
  wire obs_qn;

  // chain 0, core clock
  SDFHx1_ASAP7_75t_R u_src0 (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(src0_qn));
  SDFHx1_ASAP7_75t_R u_src1 (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(src0_qn), .QN(src1_qn));
  SDFHx1_ASAP7_75t_R u_src2 (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(src1_qn), .QN(src2_qn));
  BUFx2_ASAP7_75t_R u_so0 (.A(src2_qn), .Y(scan_out[0]));

  INVx1_ASAP7_75t_R u_inv (.A(src2_qn), .Y(src2_q));
  AND4x1_ASAP7_75t_R u_and4 (.A(src0_qn), .B(src1_qn), .C(src2_q), .D(mode_en), .Y(all_set));

  // chain 1, register clock
  SDFHx1_ASAP7_75t_R u_obs (.CLK(clk_reg), .D(all_set), .SE(scan_en), .SI(scan_in[1]), .QN(obs_qn));
  SDFHx1_ASAP7_75t_R u_aux (.CLK(clk_reg), .D(data_in[3]), .SE(scan_en), .SI(obs_qn), .QN(scan_out[1]));
endmodule
