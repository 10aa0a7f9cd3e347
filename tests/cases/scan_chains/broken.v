// Two scan chains, the second cut after its first flop and joined to the end of the first
module sfb (clock, scan_en, scan_in, scan_out);
 input clock;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire second_q;
 wire third_q;
 wire fourth_q;

 SDFHx1_ASAP7_75t_L first (.CLK(clock),
    .QN(first_q),
    .D(fourth_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second (.CLK(clock),
    .QN(second_q),
    .D(first_q),
    .SE(scan_en),
    .SI(first_q));
 SDFHx1_ASAP7_75t_L third (.CLK(clock),
    .QN(third_q),
    .D(second_q),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L fourth (.CLK(clock),
    .QN(fourth_q),
    .D(third_q),
    .SE(scan_en),
    .SI(second_q));
 assign scan_out[0] = second_q;
 assign scan_out[1] = fourth_q;
endmodule
