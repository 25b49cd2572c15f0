module part (clk, data_in, data_out, flag, spare);
  input clk;
  input [1:0] data_in;
  output [1:0] data_out;
  output flag;
  input spare;

  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire flag_port;

  BUFx2_ASAP7_75t_L input1 (.A(data_in[0]), .Y(net1));
  INVx1_ASAP7_75t_L extra1 (.A(data_in[0]), .Y(net4));
  BUFx2_ASAP7_75t_L input2 (.A(data_in[1]), .Y(net2));
  BUFx2_ASAP7_75t_L output1 (.A(net1), .Y(data_out[0]));
  BUFx2_ASAP7_75t_L output2 (.A(net2), .Y(data_out[1]));
  BUFx2_ASAP7_75t_L output3 (.A(net3), .Y(flag_port));
  INVx1_ASAP7_75t_L inverter1 (.A(net4), .Y(net3));
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(net3), .QN(net4));
  assign flag = flag_port;
endmodule
