// ----------------------------------------------------------------------------
// flat_bad.v : a slow core clock branch and an over-long core path
// ----------------------------------------------------------------------------

module flat_bad (clk_core,
    clk_reg,
    enable,
    d,
    q);
 input clk_core;
 input clk_reg;
 input enable;
 input d;
 output q;

 wire clk_half;
 wire clk_qtr;
 wire low;
 wire core_leaf;
 wire core_q;
 wire late_q;
 wire half_q;
 wire qtr_q;
 wire reg_q;
 wire q_path_end;
 wire tree_1;
 wire tree_2;
 wire tree_3;
 wire tree_4;
 wire tree_5;
 wire tree_6;
 wire tree_7;
 wire tree_8;
 wire tree_9;
 wire tree_10;
 wire tree_11;
 wire tree_12;
 wire tree_13;
 wire tree_14;
 wire tree_15;
 wire tree_16;
 wire tree_17;
 wire tree_18;
 wire tree_19;
 wire tree_20;
 wire tree_21;
 wire tree_22;
 wire tree_23;
 wire tree_24;
 wire tree_25;
 wire tree_26;
 wire tree_27;
 wire tree_28;
 wire tree_29;
 wire tree_30;
 wire tree_31;
 wire tree_32;
 wire tree_33;
 wire tree_34;
 wire tree_35;
 wire tree_36;
 wire tree_37;
 wire tree_38;
 wire tree_39;
 wire tree_40;
 wire tree_41;
 wire tree_42;
 wire tree_43;
 wire tree_44;
 wire tree_45;
 wire tree_46;
 wire tree_47;
 wire tree_48;
 wire tree_49;
 wire tree_50;
 wire tree_51;
 wire tree_52;
 wire tree_53;
 wire tree_54;
 wire tree_55;
 wire tree_56;
 wire tree_57;
 wire tree_58;
 wire tree_59;
 wire path_1;
 wire path_2;
 wire path_3;
 wire path_4;
 wire path_5;
 wire path_6;
 wire path_7;
 wire path_8;
 wire path_9;
 wire path_10;
 wire path_11;
 wire path_12;
 wire path_13;
 wire path_14;
 wire path_15;
 wire path_16;
 wire path_17;
 wire path_18;
 wire path_19;
 wire path_20;
 wire path_21;
 wire path_22;
 wire path_23;
 wire path_24;
 wire path_25;
 wire path_26;
 wire path_27;
 wire path_28;
 wire path_29;
 wire path_30;
 wire path_31;
 wire path_32;
 wire path_33;
 wire path_34;
 wire path_35;
 wire path_36;
 wire path_37;
 wire path_38;
 wire path_39;
 wire path_40;
 wire path_41;
 wire path_42;
 wire path_43;
 wire path_44;
 wire path_45;
 wire path_46;
 wire path_47;
 wire path_48;
 wire path_49;
 wire path_50;
 wire path_51;
 wire path_52;
 wire path_53;
 wire path_54;
 wire path_55;
 wire path_56;
 wire path_57;
 wire path_58;
 wire path_59;
 wire path_60;
 wire path_61;
 wire path_62;
 wire path_63;
 wire path_64;
 wire path_65;
 wire path_66;
 wire path_67;
 wire path_68;
 wire path_69;
 wire path_70;
 wire path_71;
 wire path_72;
 wire path_73;
 wire path_74;
 wire path_75;
 wire path_76;
 wire path_77;
 wire path_78;
 wire path_79;

 TIELOx1_ASAP7_75t_R low_tie (.L(low));
 ICGx1_ASAP7_75t_R u_gate_half (.CLK(clk_core),
    .ENA(enable),
    .SE(low),
    .GCLK(clk_half));
 ICGx1_ASAP7_75t_R u_gate_qtr (.CLK(clk_core),
    .ENA(enable),
    .SE(low),
    .GCLK(clk_qtr));

 BUFx2_ASAP7_75t_R tree_buffer_0 (.A(clk_core),
    .Y(tree_1));
 BUFx2_ASAP7_75t_R tree_buffer_1 (.A(tree_1),
    .Y(tree_2));
 BUFx2_ASAP7_75t_R tree_buffer_2 (.A(tree_2),
    .Y(tree_3));
 BUFx2_ASAP7_75t_R tree_buffer_3 (.A(tree_3),
    .Y(tree_4));
 BUFx2_ASAP7_75t_R tree_buffer_4 (.A(tree_4),
    .Y(tree_5));
 BUFx2_ASAP7_75t_R tree_buffer_5 (.A(tree_5),
    .Y(tree_6));
 BUFx2_ASAP7_75t_R tree_buffer_6 (.A(tree_6),
    .Y(tree_7));
 BUFx2_ASAP7_75t_R tree_buffer_7 (.A(tree_7),
    .Y(tree_8));
 BUFx2_ASAP7_75t_R tree_buffer_8 (.A(tree_8),
    .Y(tree_9));
 BUFx2_ASAP7_75t_R tree_buffer_9 (.A(tree_9),
    .Y(tree_10));
 BUFx2_ASAP7_75t_R tree_buffer_10 (.A(tree_10),
    .Y(tree_11));
 BUFx2_ASAP7_75t_R tree_buffer_11 (.A(tree_11),
    .Y(tree_12));
 BUFx2_ASAP7_75t_R tree_buffer_12 (.A(tree_12),
    .Y(tree_13));
 BUFx2_ASAP7_75t_R tree_buffer_13 (.A(tree_13),
    .Y(tree_14));
 BUFx2_ASAP7_75t_R tree_buffer_14 (.A(tree_14),
    .Y(tree_15));
 BUFx2_ASAP7_75t_R tree_buffer_15 (.A(tree_15),
    .Y(tree_16));
 BUFx2_ASAP7_75t_R tree_buffer_16 (.A(tree_16),
    .Y(tree_17));
 BUFx2_ASAP7_75t_R tree_buffer_17 (.A(tree_17),
    .Y(tree_18));
 BUFx2_ASAP7_75t_R tree_buffer_18 (.A(tree_18),
    .Y(tree_19));
 BUFx2_ASAP7_75t_R tree_buffer_19 (.A(tree_19),
    .Y(tree_20));
 BUFx2_ASAP7_75t_R tree_buffer_20 (.A(tree_20),
    .Y(tree_21));
 BUFx2_ASAP7_75t_R tree_buffer_21 (.A(tree_21),
    .Y(tree_22));
 BUFx2_ASAP7_75t_R tree_buffer_22 (.A(tree_22),
    .Y(tree_23));
 BUFx2_ASAP7_75t_R tree_buffer_23 (.A(tree_23),
    .Y(tree_24));
 BUFx2_ASAP7_75t_R tree_buffer_24 (.A(tree_24),
    .Y(tree_25));
 BUFx2_ASAP7_75t_R tree_buffer_25 (.A(tree_25),
    .Y(tree_26));
 BUFx2_ASAP7_75t_R tree_buffer_26 (.A(tree_26),
    .Y(tree_27));
 BUFx2_ASAP7_75t_R tree_buffer_27 (.A(tree_27),
    .Y(tree_28));
 BUFx2_ASAP7_75t_R tree_buffer_28 (.A(tree_28),
    .Y(tree_29));
 BUFx2_ASAP7_75t_R tree_buffer_29 (.A(tree_29),
    .Y(tree_30));
 BUFx2_ASAP7_75t_R tree_buffer_30 (.A(tree_30),
    .Y(tree_31));
 BUFx2_ASAP7_75t_R tree_buffer_31 (.A(tree_31),
    .Y(tree_32));
 BUFx2_ASAP7_75t_R tree_buffer_32 (.A(tree_32),
    .Y(tree_33));
 BUFx2_ASAP7_75t_R tree_buffer_33 (.A(tree_33),
    .Y(tree_34));
 BUFx2_ASAP7_75t_R tree_buffer_34 (.A(tree_34),
    .Y(tree_35));
 BUFx2_ASAP7_75t_R tree_buffer_35 (.A(tree_35),
    .Y(tree_36));
 BUFx2_ASAP7_75t_R tree_buffer_36 (.A(tree_36),
    .Y(tree_37));
 BUFx2_ASAP7_75t_R tree_buffer_37 (.A(tree_37),
    .Y(tree_38));
 BUFx2_ASAP7_75t_R tree_buffer_38 (.A(tree_38),
    .Y(tree_39));
 BUFx2_ASAP7_75t_R tree_buffer_39 (.A(tree_39),
    .Y(tree_40));
 BUFx2_ASAP7_75t_R tree_buffer_40 (.A(tree_40),
    .Y(tree_41));
 BUFx2_ASAP7_75t_R tree_buffer_41 (.A(tree_41),
    .Y(tree_42));
 BUFx2_ASAP7_75t_R tree_buffer_42 (.A(tree_42),
    .Y(tree_43));
 BUFx2_ASAP7_75t_R tree_buffer_43 (.A(tree_43),
    .Y(tree_44));
 BUFx2_ASAP7_75t_R tree_buffer_44 (.A(tree_44),
    .Y(tree_45));
 BUFx2_ASAP7_75t_R tree_buffer_45 (.A(tree_45),
    .Y(tree_46));
 BUFx2_ASAP7_75t_R tree_buffer_46 (.A(tree_46),
    .Y(tree_47));
 BUFx2_ASAP7_75t_R tree_buffer_47 (.A(tree_47),
    .Y(tree_48));
 BUFx2_ASAP7_75t_R tree_buffer_48 (.A(tree_48),
    .Y(tree_49));
 BUFx2_ASAP7_75t_R tree_buffer_49 (.A(tree_49),
    .Y(tree_50));
 BUFx2_ASAP7_75t_R tree_buffer_50 (.A(tree_50),
    .Y(tree_51));
 BUFx2_ASAP7_75t_R tree_buffer_51 (.A(tree_51),
    .Y(tree_52));
 BUFx2_ASAP7_75t_R tree_buffer_52 (.A(tree_52),
    .Y(tree_53));
 BUFx2_ASAP7_75t_R tree_buffer_53 (.A(tree_53),
    .Y(tree_54));
 BUFx2_ASAP7_75t_R tree_buffer_54 (.A(tree_54),
    .Y(tree_55));
 BUFx2_ASAP7_75t_R tree_buffer_55 (.A(tree_55),
    .Y(tree_56));
 BUFx2_ASAP7_75t_R tree_buffer_56 (.A(tree_56),
    .Y(tree_57));
 BUFx2_ASAP7_75t_R tree_buffer_57 (.A(tree_57),
    .Y(tree_58));
 BUFx2_ASAP7_75t_R tree_buffer_58 (.A(tree_58),
    .Y(tree_59));
 BUFx2_ASAP7_75t_R tree_buffer_59 (.A(tree_59),
    .Y(core_leaf));

 DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_leaf),
    .D(half_q),
    .QN(core_q));
 DFFHQNx1_ASAP7_75t_R half_flop (.CLK(clk_half),
    .D(core_q),
    .QN(half_q));
 DFFHQNx1_ASAP7_75t_R qtr_flop (.CLK(clk_qtr),
    .D(core_q),
    .QN(qtr_q));
 DFFHQNx1_ASAP7_75t_R reg_flop (.CLK(clk_reg),
    .D(d),
    .QN(reg_q));

 BUFx2_ASAP7_75t_R path_buffer_0 (.A(qtr_q),
    .Y(path_1));
 BUFx2_ASAP7_75t_R path_buffer_1 (.A(path_1),
    .Y(path_2));
 BUFx2_ASAP7_75t_R path_buffer_2 (.A(path_2),
    .Y(path_3));
 BUFx2_ASAP7_75t_R path_buffer_3 (.A(path_3),
    .Y(path_4));
 BUFx2_ASAP7_75t_R path_buffer_4 (.A(path_4),
    .Y(path_5));
 BUFx2_ASAP7_75t_R path_buffer_5 (.A(path_5),
    .Y(path_6));
 BUFx2_ASAP7_75t_R path_buffer_6 (.A(path_6),
    .Y(path_7));
 BUFx2_ASAP7_75t_R path_buffer_7 (.A(path_7),
    .Y(path_8));
 BUFx2_ASAP7_75t_R path_buffer_8 (.A(path_8),
    .Y(path_9));
 BUFx2_ASAP7_75t_R path_buffer_9 (.A(path_9),
    .Y(path_10));
 BUFx2_ASAP7_75t_R path_buffer_10 (.A(path_10),
    .Y(path_11));
 BUFx2_ASAP7_75t_R path_buffer_11 (.A(path_11),
    .Y(path_12));
 BUFx2_ASAP7_75t_R path_buffer_12 (.A(path_12),
    .Y(path_13));
 BUFx2_ASAP7_75t_R path_buffer_13 (.A(path_13),
    .Y(path_14));
 BUFx2_ASAP7_75t_R path_buffer_14 (.A(path_14),
    .Y(path_15));
 BUFx2_ASAP7_75t_R path_buffer_15 (.A(path_15),
    .Y(path_16));
 BUFx2_ASAP7_75t_R path_buffer_16 (.A(path_16),
    .Y(path_17));
 BUFx2_ASAP7_75t_R path_buffer_17 (.A(path_17),
    .Y(path_18));
 BUFx2_ASAP7_75t_R path_buffer_18 (.A(path_18),
    .Y(path_19));
 BUFx2_ASAP7_75t_R path_buffer_19 (.A(path_19),
    .Y(path_20));
 BUFx2_ASAP7_75t_R path_buffer_20 (.A(path_20),
    .Y(path_21));
 BUFx2_ASAP7_75t_R path_buffer_21 (.A(path_21),
    .Y(path_22));
 BUFx2_ASAP7_75t_R path_buffer_22 (.A(path_22),
    .Y(path_23));
 BUFx2_ASAP7_75t_R path_buffer_23 (.A(path_23),
    .Y(path_24));
 BUFx2_ASAP7_75t_R path_buffer_24 (.A(path_24),
    .Y(path_25));
 BUFx2_ASAP7_75t_R path_buffer_25 (.A(path_25),
    .Y(path_26));
 BUFx2_ASAP7_75t_R path_buffer_26 (.A(path_26),
    .Y(path_27));
 BUFx2_ASAP7_75t_R path_buffer_27 (.A(path_27),
    .Y(path_28));
 BUFx2_ASAP7_75t_R path_buffer_28 (.A(path_28),
    .Y(path_29));
 BUFx2_ASAP7_75t_R path_buffer_29 (.A(path_29),
    .Y(path_30));
 BUFx2_ASAP7_75t_R path_buffer_30 (.A(path_30),
    .Y(path_31));
 BUFx2_ASAP7_75t_R path_buffer_31 (.A(path_31),
    .Y(path_32));
 BUFx2_ASAP7_75t_R path_buffer_32 (.A(path_32),
    .Y(path_33));
 BUFx2_ASAP7_75t_R path_buffer_33 (.A(path_33),
    .Y(path_34));
 BUFx2_ASAP7_75t_R path_buffer_34 (.A(path_34),
    .Y(path_35));
 BUFx2_ASAP7_75t_R path_buffer_35 (.A(path_35),
    .Y(path_36));
 BUFx2_ASAP7_75t_R path_buffer_36 (.A(path_36),
    .Y(path_37));
 BUFx2_ASAP7_75t_R path_buffer_37 (.A(path_37),
    .Y(path_38));
 BUFx2_ASAP7_75t_R path_buffer_38 (.A(path_38),
    .Y(path_39));
 BUFx2_ASAP7_75t_R path_buffer_39 (.A(path_39),
    .Y(path_40));
 BUFx2_ASAP7_75t_R path_buffer_40 (.A(path_40),
    .Y(path_41));
 BUFx2_ASAP7_75t_R path_buffer_41 (.A(path_41),
    .Y(path_42));
 BUFx2_ASAP7_75t_R path_buffer_42 (.A(path_42),
    .Y(path_43));
 BUFx2_ASAP7_75t_R path_buffer_43 (.A(path_43),
    .Y(path_44));
 BUFx2_ASAP7_75t_R path_buffer_44 (.A(path_44),
    .Y(path_45));
 BUFx2_ASAP7_75t_R path_buffer_45 (.A(path_45),
    .Y(path_46));
 BUFx2_ASAP7_75t_R path_buffer_46 (.A(path_46),
    .Y(path_47));
 BUFx2_ASAP7_75t_R path_buffer_47 (.A(path_47),
    .Y(path_48));
 BUFx2_ASAP7_75t_R path_buffer_48 (.A(path_48),
    .Y(path_49));
 BUFx2_ASAP7_75t_R path_buffer_49 (.A(path_49),
    .Y(path_50));
 BUFx2_ASAP7_75t_R path_buffer_50 (.A(path_50),
    .Y(path_51));
 BUFx2_ASAP7_75t_R path_buffer_51 (.A(path_51),
    .Y(path_52));
 BUFx2_ASAP7_75t_R path_buffer_52 (.A(path_52),
    .Y(path_53));
 BUFx2_ASAP7_75t_R path_buffer_53 (.A(path_53),
    .Y(path_54));
 BUFx2_ASAP7_75t_R path_buffer_54 (.A(path_54),
    .Y(path_55));
 BUFx2_ASAP7_75t_R path_buffer_55 (.A(path_55),
    .Y(path_56));
 BUFx2_ASAP7_75t_R path_buffer_56 (.A(path_56),
    .Y(path_57));
 BUFx2_ASAP7_75t_R path_buffer_57 (.A(path_57),
    .Y(path_58));
 BUFx2_ASAP7_75t_R path_buffer_58 (.A(path_58),
    .Y(path_59));
 BUFx2_ASAP7_75t_R path_buffer_59 (.A(path_59),
    .Y(path_60));
 BUFx2_ASAP7_75t_R path_buffer_60 (.A(path_60),
    .Y(path_61));
 BUFx2_ASAP7_75t_R path_buffer_61 (.A(path_61),
    .Y(path_62));
 BUFx2_ASAP7_75t_R path_buffer_62 (.A(path_62),
    .Y(path_63));
 BUFx2_ASAP7_75t_R path_buffer_63 (.A(path_63),
    .Y(path_64));
 BUFx2_ASAP7_75t_R path_buffer_64 (.A(path_64),
    .Y(path_65));
 BUFx2_ASAP7_75t_R path_buffer_65 (.A(path_65),
    .Y(path_66));
 BUFx2_ASAP7_75t_R path_buffer_66 (.A(path_66),
    .Y(path_67));
 BUFx2_ASAP7_75t_R path_buffer_67 (.A(path_67),
    .Y(path_68));
 BUFx2_ASAP7_75t_R path_buffer_68 (.A(path_68),
    .Y(path_69));
 BUFx2_ASAP7_75t_R path_buffer_69 (.A(path_69),
    .Y(path_70));
 BUFx2_ASAP7_75t_R path_buffer_70 (.A(path_70),
    .Y(path_71));
 BUFx2_ASAP7_75t_R path_buffer_71 (.A(path_71),
    .Y(path_72));
 BUFx2_ASAP7_75t_R path_buffer_72 (.A(path_72),
    .Y(path_73));
 BUFx2_ASAP7_75t_R path_buffer_73 (.A(path_73),
    .Y(path_74));
 BUFx2_ASAP7_75t_R path_buffer_74 (.A(path_74),
    .Y(path_75));
 BUFx2_ASAP7_75t_R path_buffer_75 (.A(path_75),
    .Y(path_76));
 BUFx2_ASAP7_75t_R path_buffer_76 (.A(path_76),
    .Y(path_77));
 BUFx2_ASAP7_75t_R path_buffer_77 (.A(path_77),
    .Y(path_78));
 BUFx2_ASAP7_75t_R path_buffer_78 (.A(path_78),
    .Y(path_79));
 BUFx2_ASAP7_75t_R path_buffer_79 (.A(path_79),
    .Y(q_path_end));
 DFFHQNx1_ASAP7_75t_R late_flop (.CLK(core_leaf),
    .D(q_path_end),
    .QN(late_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(late_q),
    .Y(q));
endmodule
