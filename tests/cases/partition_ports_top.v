module top (clk, data_in, data_out, flag, ready, spare);
  input clk;
  input [1:0] data_in;
  output [1:0] data_out;
  output flag;
  output ready;
  input spare;

  wire net1;

  BUFx2_ASAP7_75t_L input1 (.A(spare), .Y(net1));
  part u_part (.clk(clk),
    .data_in({data_in[1],
    data_in[0]}),
    .data_out({data_out[1],
    data_out[0]}),
    .flag(flag),
    .spare(net1));
  TIELOx1_ASAP7_75t_L tie0 (.L(ready));
endmodule
