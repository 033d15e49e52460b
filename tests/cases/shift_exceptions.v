// Three scan cells on one chain, a clock gate with a test enable and two plain flops
module shift_case (clk, rst_n, scan_en, scan_in, data_in, data_out, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output scan_out;
  wire scan_enable;
  wire first_qn;
  wire second_qn;
  wire sync_qn;
  wire gated_clk;
  BUFx2_ASAP7_75t_R u_enable_buffer (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data_in), .SE(scan_enable), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_qn), .SE(scan_enable), .SI(first_qn), .QN(second_qn));
  SDFHx1_ASAP7_75t_L u_third (.CLK(gated_clk), .D(second_qn), .SE(scan_enable), .SI(second_qn), .QN(scan_out));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(data_in), .SE(scan_enable), .GCLK(gated_clk));
  DFFASRHQNx1_ASAP7_75t_R u_sync (.CLK(clk), .D(data_in), .RESETN(rst_n), .SETN(1'b1), .QN(sync_qn));
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(sync_qn), .QN(data_out));
endmodule
