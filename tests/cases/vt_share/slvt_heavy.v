// Ten logic cells and a tap, four of the cells SLVT (40%)
module sfb (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 BUFx2_ASAP7_75t_L stage_0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL stage_1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L stage_2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL stage_3 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L stage_4 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_L stage_5 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_SL stage_6 (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_L stage_7 (.A(n7),
    .Y(n8));
 BUFx2_ASAP7_75t_SL stage_8 (.A(n8),
    .Y(n9));
 BUFx2_ASAP7_75t_L stage_9 (.A(n9),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
