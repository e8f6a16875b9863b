// ----------------------------------------------------------------------------
// clock_pairs_bad.v : early core register off the worst crossing paths
// ----------------------------------------------------------------------------

module clock_pairs (clk_core,
    clk_reg,
    enable,
    d,
    phase,
    q);
 input clk_core;
 input clk_reg;
 input enable;
 input d;
 output phase;
 output q;

 wire clk_half;
 wire clk_qtr;
 wire low;
 wire core_early;
 wire core_late;
 wire half_leaf;
 wire qtr_leaf;
 wire early_tree_1;
 wire late_tree_1;
 wire late_tree_2;
 wire late_tree_3;
 wire late_tree_4;
 wire half_tree_1;
 wire half_tree_2;
 wire half_tree_3;
 wire half_tree_4;
 wire half_tree_5;
 wire half_tree_6;
 wire qtr_tree_1;
 wire qtr_tree_2;
 wire qtr_tree_3;
 wire early_q;
 wire slow_q;
 wire fast_q;
 wire early_end;
 wire slow_end;
 wire merged;
 wire half_q;
 wire qtr_q;
 wire back;
 wire core_q;
 wire phase_q;
 wire reg_q;
 wire early_path_1;
 wire early_path_2;
 wire early_path_3;
 wire early_path_4;
 wire early_path_5;
 wire early_path_6;
 wire early_path_7;
 wire slow_path_1;
 wire slow_path_2;
 wire slow_path_3;
 wire slow_path_4;
 wire slow_path_5;
 wire slow_path_6;
 wire slow_path_7;
 wire slow_path_8;
 wire slow_path_9;
 wire slow_path_10;
 wire slow_path_11;

 TIELOx1_ASAP7_75t_R low_tie (.L(low));
 ICGx1_ASAP7_75t_R u_gate_half (.CLK(clk_core),
    .ENA(enable),
    .SE(low),
    .GCLK(clk_half));
 ICGx1_ASAP7_75t_R u_gate_qtr (.CLK(clk_core),
    .ENA(enable),
    .SE(low),
    .GCLK(clk_qtr));
 BUFx2_ASAP7_75t_R early_tree_buffer_0 (.A(clk_core),
    .Y(early_tree_1));
 BUFx2_ASAP7_75t_R early_tree_buffer_1 (.A(early_tree_1),
    .Y(core_early));
 BUFx2_ASAP7_75t_R late_tree_buffer_0 (.A(clk_core),
    .Y(late_tree_1));
 BUFx2_ASAP7_75t_R late_tree_buffer_1 (.A(late_tree_1),
    .Y(late_tree_2));
 BUFx2_ASAP7_75t_R late_tree_buffer_2 (.A(late_tree_2),
    .Y(late_tree_3));
 BUFx2_ASAP7_75t_R late_tree_buffer_3 (.A(late_tree_3),
    .Y(late_tree_4));
 BUFx2_ASAP7_75t_R late_tree_buffer_4 (.A(late_tree_4),
    .Y(core_late));
 BUFx2_ASAP7_75t_R half_tree_buffer_0 (.A(clk_half),
    .Y(half_tree_1));
 BUFx2_ASAP7_75t_R half_tree_buffer_1 (.A(half_tree_1),
    .Y(half_tree_2));
 BUFx2_ASAP7_75t_R half_tree_buffer_2 (.A(half_tree_2),
    .Y(half_tree_3));
 BUFx2_ASAP7_75t_R half_tree_buffer_3 (.A(half_tree_3),
    .Y(half_tree_4));
 BUFx2_ASAP7_75t_R half_tree_buffer_4 (.A(half_tree_4),
    .Y(half_tree_5));
 BUFx2_ASAP7_75t_R half_tree_buffer_5 (.A(half_tree_5),
    .Y(half_tree_6));
 BUFx2_ASAP7_75t_R half_tree_buffer_6 (.A(half_tree_6),
    .Y(half_leaf));
 BUFx2_ASAP7_75t_R qtr_tree_buffer_0 (.A(clk_qtr),
    .Y(qtr_tree_1));
 BUFx2_ASAP7_75t_R qtr_tree_buffer_1 (.A(qtr_tree_1),
    .Y(qtr_tree_2));
 BUFx2_ASAP7_75t_R qtr_tree_buffer_2 (.A(qtr_tree_2),
    .Y(qtr_tree_3));
 BUFx2_ASAP7_75t_R qtr_tree_buffer_3 (.A(qtr_tree_3),
    .Y(qtr_leaf));
 DFFHQNx1_ASAP7_75t_R early_flop (.CLK(core_early),
    .D(early_q),
    .QN(early_q));
 DFFHQNx1_ASAP7_75t_R slow_flop (.CLK(core_late),
    .D(slow_q),
    .QN(slow_q));
 DFFHQNx1_ASAP7_75t_R fast_flop (.CLK(core_late),
    .D(fast_q),
    .QN(fast_q));
 BUFx2_ASAP7_75t_R early_path_buffer_0 (.A(early_q),
    .Y(early_path_1));
 BUFx2_ASAP7_75t_R early_path_buffer_1 (.A(early_path_1),
    .Y(early_path_2));
 BUFx2_ASAP7_75t_R early_path_buffer_2 (.A(early_path_2),
    .Y(early_path_3));
 BUFx2_ASAP7_75t_R early_path_buffer_3 (.A(early_path_3),
    .Y(early_path_4));
 BUFx2_ASAP7_75t_R early_path_buffer_4 (.A(early_path_4),
    .Y(early_path_5));
 BUFx2_ASAP7_75t_R early_path_buffer_5 (.A(early_path_5),
    .Y(early_path_6));
 BUFx2_ASAP7_75t_R early_path_buffer_6 (.A(early_path_6),
    .Y(early_path_7));
 BUFx2_ASAP7_75t_R early_path_buffer_7 (.A(early_path_7),
    .Y(early_end));
 BUFx2_ASAP7_75t_R slow_path_buffer_0 (.A(slow_q),
    .Y(slow_path_1));
 BUFx2_ASAP7_75t_R slow_path_buffer_1 (.A(slow_path_1),
    .Y(slow_path_2));
 BUFx2_ASAP7_75t_R slow_path_buffer_2 (.A(slow_path_2),
    .Y(slow_path_3));
 BUFx2_ASAP7_75t_R slow_path_buffer_3 (.A(slow_path_3),
    .Y(slow_path_4));
 BUFx2_ASAP7_75t_R slow_path_buffer_4 (.A(slow_path_4),
    .Y(slow_path_5));
 BUFx2_ASAP7_75t_R slow_path_buffer_5 (.A(slow_path_5),
    .Y(slow_path_6));
 BUFx2_ASAP7_75t_R slow_path_buffer_6 (.A(slow_path_6),
    .Y(slow_path_7));
 BUFx2_ASAP7_75t_R slow_path_buffer_7 (.A(slow_path_7),
    .Y(slow_path_8));
 BUFx2_ASAP7_75t_R slow_path_buffer_8 (.A(slow_path_8),
    .Y(slow_path_9));
 BUFx2_ASAP7_75t_R slow_path_buffer_9 (.A(slow_path_9),
    .Y(slow_path_10));
 BUFx2_ASAP7_75t_R slow_path_buffer_10 (.A(slow_path_10),
    .Y(slow_path_11));
 BUFx2_ASAP7_75t_R slow_path_buffer_11 (.A(slow_path_11),
    .Y(slow_end));
 OR3x1_ASAP7_75t_R merge (.A(early_end),
    .B(slow_end),
    .C(fast_q),
    .Y(merged));
 DFFHQNx1_ASAP7_75t_R half_flop (.CLK(half_leaf),
    .D(merged),
    .QN(half_q));
 DFFHQNx1_ASAP7_75t_R qtr_flop (.CLK(qtr_leaf),
    .D(fast_q),
    .QN(qtr_q));
 AND2x2_ASAP7_75t_R back_gate (.A(half_q),
    .B(qtr_q),
    .Y(back));
 DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_late),
    .D(back),
    .QN(core_q));
 DFFHQNx1_ASAP7_75t_R phase_flop (.CLK(half_leaf),
    .D(phase_q),
    .QN(phase_q));
 DFFHQNx1_ASAP7_75t_R reg_flop (.CLK(clk_reg),
    .D(d),
    .QN(reg_q));
 BUFx2_ASAP7_75t_R phase_buffer (.A(phase_q),
    .Y(phase));
 BUFx2_ASAP7_75t_R output_buffer (.A(reg_q),
    .Y(q));
endmodule
