// Two balanced scan chains, a spare flop off them, an ordinary flop tied off them in the same way,
// and a spare flop taken into use (D on a live net) but left off the chains
module sfb (clock, scan_en, scan_in, scan_out);
 input clock;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire second_q;
 wire third_q;
 wire fourth_q;
 wire loose_q;
 wire spare12_d001_low;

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
    .D(loose_q),
    .SE(scan_en),
    .SI(third_q));
 SDFHx1_ASAP7_75t_L loose (.CLK(clock),
    .QN(loose_q),
    .D(third_q),
    .SE(spare12_d001_low),
    .SI(spare12_d001_low));
 TIELOx1_ASAP7_75t_L spare12_d001_tielo (.L(spare12_d001_low));
 SDFHx1_ASAP7_75t_L spare12_d001_sdfh_0 (.CLK(clock),
    .D(spare12_d001_low),
    .SE(spare12_d001_low),
    .SI(spare12_d001_low));
 SDFHx1_ASAP7_75t_L spare12_d001_sdfh_1 (.CLK(clock),
    .D(second_q),
    .SE(spare12_d001_low),
    .SI(spare12_d001_low));
 assign scan_out[0] = second_q;
 assign scan_out[1] = fourth_q;
endmodule
