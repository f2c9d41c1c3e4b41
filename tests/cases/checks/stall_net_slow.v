module fde (clk,
    dec_ready,
    eng_prod_ready,
    stall,
    product_stall);
 input clk;
 input dec_ready;
 input eng_prod_ready;
 output stall;
 output product_stall;

 wire dec_ready_n;
 wire prod_ready_n;
 wire chain_0;
 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire chain_4;
 wire chain_5;
 wire chain_6;
 wire chain_7;
 wire chain_8;
 wire chain_9;
 wire chain_10;
 wire chain_11;
 wire chain_12;
 wire chain_13;
 wire chain_14;
 wire chain_15;
 wire chain_16;
 wire chain_17;
 wire chain_18;
 wire chain_19;
 wire chain_20;
 wire chain_21;
 wire chain_22;
 wire chain_23;
 wire chain_24;
 wire chain_25;
 wire chain_26;
 wire chain_27;
 wire chain_28;
 wire chain_29;
 wire chain_30;
 wire chain_31;
 wire chain_32;
 wire chain_33;
 wire chain_34;
 wire chain_35;
 wire chain_36;
 wire chain_37;
 wire chain_38;
 wire chain_39;
 wire chain_40;
 wire chain_41;
 wire chain_42;
 wire chain_43;
 wire chain_44;
 wire chain_45;
 wire chain_46;
 wire chain_47;
 wire chain_48;
 wire chain_49;
 wire chain_50;
 wire chain_51;
 wire chain_52;
 wire chain_53;
 wire chain_54;
 wire chain_55;
 wire chain_56;
 wire chain_57;
 wire chain_58;
 wire chain_59;
 wire chain_60;
 wire chain_61;
 wire chain_62;
 wire chain_63;
 wire chain_64;
 wire chain_65;
 wire chain_66;
 wire chain_67;
 wire chain_68;
 wire chain_69;
 wire chain_70;
 wire chain_71;
 wire chain_72;
 wire chain_73;
 wire chain_74;
 wire chain_75;
 wire chain_76;
 wire chain_77;
 wire chain_78;
 wire chain_79;
 wire chain_80;
 wire chain_81;
 wire chain_82;
 wire chain_83;
 wire chain_84;
 wire chain_85;
 wire chain_86;
 wire chain_87;
 wire chain_88;
 wire chain_89;
 wire chain_90;
 wire chain_91;
 wire chain_92;
 wire chain_93;
 wire chain_94;
 wire chain_95;
 wire chain_96;
 wire chain_97;
 wire chain_98;
 wire chain_99;
 wire chain_100;
 wire chain_101;
 wire chain_102;
 wire chain_103;
 wire chain_104;
 wire chain_105;
 wire chain_106;
 wire chain_107;
 wire chain_108;
 wire chain_109;
 wire chain_110;
 wire chain_111;
 wire chain_112;
 wire chain_113;
 wire chain_114;
 wire chain_115;
 wire chain_116;
 wire chain_117;
 wire chain_118;
 wire chain_119;
 wire chain_120;
 wire chain_121;
 wire chain_122;
 wire chain_123;
 wire chain_124;
 wire chain_125;
 wire chain_126;
 wire chain_127;
 wire chain_128;
 wire chain_129;
 wire chain_130;
 wire chain_131;
 wire chain_132;
 wire chain_133;
 wire chain_134;
 wire chain_135;
 wire chain_136;
 wire chain_137;
 wire chain_138;
 wire chain_139;
 wire chain_140;
 wire chain_141;
 wire chain_142;
 wire chain_143;
 wire chain_144;
 wire chain_145;
 wire chain_146;
 wire chain_147;
 wire chain_148;
 wire chain_149;
 wire chain_150;
 wire prod_ready;
 wire stall_n;
 wire product_stall_n;

 DFFHQNx1_ASAP7_75t_R u_feedback_dec_ready_q_reg (.CLK(clk),
    .D(dec_ready),
    .QN(dec_ready_n));
 INVx1_ASAP7_75t_R chain_inverter_0 (.A(dec_ready_n),
    .Y(chain_0));
 INVx1_ASAP7_75t_R chain_inverter_1 (.A(chain_0),
    .Y(chain_1));
 INVx1_ASAP7_75t_R chain_inverter_2 (.A(chain_1),
    .Y(chain_2));
 INVx1_ASAP7_75t_R chain_inverter_3 (.A(chain_2),
    .Y(chain_3));
 INVx1_ASAP7_75t_R chain_inverter_4 (.A(chain_3),
    .Y(chain_4));
 INVx1_ASAP7_75t_R chain_inverter_5 (.A(chain_4),
    .Y(chain_5));
 INVx1_ASAP7_75t_R chain_inverter_6 (.A(chain_5),
    .Y(chain_6));
 INVx1_ASAP7_75t_R chain_inverter_7 (.A(chain_6),
    .Y(chain_7));
 INVx1_ASAP7_75t_R chain_inverter_8 (.A(chain_7),
    .Y(chain_8));
 INVx1_ASAP7_75t_R chain_inverter_9 (.A(chain_8),
    .Y(chain_9));
 INVx1_ASAP7_75t_R chain_inverter_10 (.A(chain_9),
    .Y(chain_10));
 INVx1_ASAP7_75t_R chain_inverter_11 (.A(chain_10),
    .Y(chain_11));
 INVx1_ASAP7_75t_R chain_inverter_12 (.A(chain_11),
    .Y(chain_12));
 INVx1_ASAP7_75t_R chain_inverter_13 (.A(chain_12),
    .Y(chain_13));
 INVx1_ASAP7_75t_R chain_inverter_14 (.A(chain_13),
    .Y(chain_14));
 INVx1_ASAP7_75t_R chain_inverter_15 (.A(chain_14),
    .Y(chain_15));
 INVx1_ASAP7_75t_R chain_inverter_16 (.A(chain_15),
    .Y(chain_16));
 INVx1_ASAP7_75t_R chain_inverter_17 (.A(chain_16),
    .Y(chain_17));
 INVx1_ASAP7_75t_R chain_inverter_18 (.A(chain_17),
    .Y(chain_18));
 INVx1_ASAP7_75t_R chain_inverter_19 (.A(chain_18),
    .Y(chain_19));
 INVx1_ASAP7_75t_R chain_inverter_20 (.A(chain_19),
    .Y(chain_20));
 INVx1_ASAP7_75t_R chain_inverter_21 (.A(chain_20),
    .Y(chain_21));
 INVx1_ASAP7_75t_R chain_inverter_22 (.A(chain_21),
    .Y(chain_22));
 INVx1_ASAP7_75t_R chain_inverter_23 (.A(chain_22),
    .Y(chain_23));
 INVx1_ASAP7_75t_R chain_inverter_24 (.A(chain_23),
    .Y(chain_24));
 INVx1_ASAP7_75t_R chain_inverter_25 (.A(chain_24),
    .Y(chain_25));
 INVx1_ASAP7_75t_R chain_inverter_26 (.A(chain_25),
    .Y(chain_26));
 INVx1_ASAP7_75t_R chain_inverter_27 (.A(chain_26),
    .Y(chain_27));
 INVx1_ASAP7_75t_R chain_inverter_28 (.A(chain_27),
    .Y(chain_28));
 INVx1_ASAP7_75t_R chain_inverter_29 (.A(chain_28),
    .Y(chain_29));
 INVx1_ASAP7_75t_R chain_inverter_30 (.A(chain_29),
    .Y(chain_30));
 INVx1_ASAP7_75t_R chain_inverter_31 (.A(chain_30),
    .Y(chain_31));
 INVx1_ASAP7_75t_R chain_inverter_32 (.A(chain_31),
    .Y(chain_32));
 INVx1_ASAP7_75t_R chain_inverter_33 (.A(chain_32),
    .Y(chain_33));
 INVx1_ASAP7_75t_R chain_inverter_34 (.A(chain_33),
    .Y(chain_34));
 INVx1_ASAP7_75t_R chain_inverter_35 (.A(chain_34),
    .Y(chain_35));
 INVx1_ASAP7_75t_R chain_inverter_36 (.A(chain_35),
    .Y(chain_36));
 INVx1_ASAP7_75t_R chain_inverter_37 (.A(chain_36),
    .Y(chain_37));
 INVx1_ASAP7_75t_R chain_inverter_38 (.A(chain_37),
    .Y(chain_38));
 INVx1_ASAP7_75t_R chain_inverter_39 (.A(chain_38),
    .Y(chain_39));
 INVx1_ASAP7_75t_R chain_inverter_40 (.A(chain_39),
    .Y(chain_40));
 INVx1_ASAP7_75t_R chain_inverter_41 (.A(chain_40),
    .Y(chain_41));
 INVx1_ASAP7_75t_R chain_inverter_42 (.A(chain_41),
    .Y(chain_42));
 INVx1_ASAP7_75t_R chain_inverter_43 (.A(chain_42),
    .Y(chain_43));
 INVx1_ASAP7_75t_R chain_inverter_44 (.A(chain_43),
    .Y(chain_44));
 INVx1_ASAP7_75t_R chain_inverter_45 (.A(chain_44),
    .Y(chain_45));
 INVx1_ASAP7_75t_R chain_inverter_46 (.A(chain_45),
    .Y(chain_46));
 INVx1_ASAP7_75t_R chain_inverter_47 (.A(chain_46),
    .Y(chain_47));
 INVx1_ASAP7_75t_R chain_inverter_48 (.A(chain_47),
    .Y(chain_48));
 INVx1_ASAP7_75t_R chain_inverter_49 (.A(chain_48),
    .Y(chain_49));
 INVx1_ASAP7_75t_R chain_inverter_50 (.A(chain_49),
    .Y(chain_50));
 INVx1_ASAP7_75t_R chain_inverter_51 (.A(chain_50),
    .Y(chain_51));
 INVx1_ASAP7_75t_R chain_inverter_52 (.A(chain_51),
    .Y(chain_52));
 INVx1_ASAP7_75t_R chain_inverter_53 (.A(chain_52),
    .Y(chain_53));
 INVx1_ASAP7_75t_R chain_inverter_54 (.A(chain_53),
    .Y(chain_54));
 INVx1_ASAP7_75t_R chain_inverter_55 (.A(chain_54),
    .Y(chain_55));
 INVx1_ASAP7_75t_R chain_inverter_56 (.A(chain_55),
    .Y(chain_56));
 INVx1_ASAP7_75t_R chain_inverter_57 (.A(chain_56),
    .Y(chain_57));
 INVx1_ASAP7_75t_R chain_inverter_58 (.A(chain_57),
    .Y(chain_58));
 INVx1_ASAP7_75t_R chain_inverter_59 (.A(chain_58),
    .Y(chain_59));
 INVx1_ASAP7_75t_R chain_inverter_60 (.A(chain_59),
    .Y(chain_60));
 INVx1_ASAP7_75t_R chain_inverter_61 (.A(chain_60),
    .Y(chain_61));
 INVx1_ASAP7_75t_R chain_inverter_62 (.A(chain_61),
    .Y(chain_62));
 INVx1_ASAP7_75t_R chain_inverter_63 (.A(chain_62),
    .Y(chain_63));
 INVx1_ASAP7_75t_R chain_inverter_64 (.A(chain_63),
    .Y(chain_64));
 INVx1_ASAP7_75t_R chain_inverter_65 (.A(chain_64),
    .Y(chain_65));
 INVx1_ASAP7_75t_R chain_inverter_66 (.A(chain_65),
    .Y(chain_66));
 INVx1_ASAP7_75t_R chain_inverter_67 (.A(chain_66),
    .Y(chain_67));
 INVx1_ASAP7_75t_R chain_inverter_68 (.A(chain_67),
    .Y(chain_68));
 INVx1_ASAP7_75t_R chain_inverter_69 (.A(chain_68),
    .Y(chain_69));
 INVx1_ASAP7_75t_R chain_inverter_70 (.A(chain_69),
    .Y(chain_70));
 INVx1_ASAP7_75t_R chain_inverter_71 (.A(chain_70),
    .Y(chain_71));
 INVx1_ASAP7_75t_R chain_inverter_72 (.A(chain_71),
    .Y(chain_72));
 INVx1_ASAP7_75t_R chain_inverter_73 (.A(chain_72),
    .Y(chain_73));
 INVx1_ASAP7_75t_R chain_inverter_74 (.A(chain_73),
    .Y(chain_74));
 INVx1_ASAP7_75t_R chain_inverter_75 (.A(chain_74),
    .Y(chain_75));
 INVx1_ASAP7_75t_R chain_inverter_76 (.A(chain_75),
    .Y(chain_76));
 INVx1_ASAP7_75t_R chain_inverter_77 (.A(chain_76),
    .Y(chain_77));
 INVx1_ASAP7_75t_R chain_inverter_78 (.A(chain_77),
    .Y(chain_78));
 INVx1_ASAP7_75t_R chain_inverter_79 (.A(chain_78),
    .Y(chain_79));
 INVx1_ASAP7_75t_R chain_inverter_80 (.A(chain_79),
    .Y(chain_80));
 INVx1_ASAP7_75t_R chain_inverter_81 (.A(chain_80),
    .Y(chain_81));
 INVx1_ASAP7_75t_R chain_inverter_82 (.A(chain_81),
    .Y(chain_82));
 INVx1_ASAP7_75t_R chain_inverter_83 (.A(chain_82),
    .Y(chain_83));
 INVx1_ASAP7_75t_R chain_inverter_84 (.A(chain_83),
    .Y(chain_84));
 INVx1_ASAP7_75t_R chain_inverter_85 (.A(chain_84),
    .Y(chain_85));
 INVx1_ASAP7_75t_R chain_inverter_86 (.A(chain_85),
    .Y(chain_86));
 INVx1_ASAP7_75t_R chain_inverter_87 (.A(chain_86),
    .Y(chain_87));
 INVx1_ASAP7_75t_R chain_inverter_88 (.A(chain_87),
    .Y(chain_88));
 INVx1_ASAP7_75t_R chain_inverter_89 (.A(chain_88),
    .Y(chain_89));
 INVx1_ASAP7_75t_R chain_inverter_90 (.A(chain_89),
    .Y(chain_90));
 INVx1_ASAP7_75t_R chain_inverter_91 (.A(chain_90),
    .Y(chain_91));
 INVx1_ASAP7_75t_R chain_inverter_92 (.A(chain_91),
    .Y(chain_92));
 INVx1_ASAP7_75t_R chain_inverter_93 (.A(chain_92),
    .Y(chain_93));
 INVx1_ASAP7_75t_R chain_inverter_94 (.A(chain_93),
    .Y(chain_94));
 INVx1_ASAP7_75t_R chain_inverter_95 (.A(chain_94),
    .Y(chain_95));
 INVx1_ASAP7_75t_R chain_inverter_96 (.A(chain_95),
    .Y(chain_96));
 INVx1_ASAP7_75t_R chain_inverter_97 (.A(chain_96),
    .Y(chain_97));
 INVx1_ASAP7_75t_R chain_inverter_98 (.A(chain_97),
    .Y(chain_98));
 INVx1_ASAP7_75t_R chain_inverter_99 (.A(chain_98),
    .Y(chain_99));
 INVx1_ASAP7_75t_R chain_inverter_100 (.A(chain_99),
    .Y(chain_100));
 INVx1_ASAP7_75t_R chain_inverter_101 (.A(chain_100),
    .Y(chain_101));
 INVx1_ASAP7_75t_R chain_inverter_102 (.A(chain_101),
    .Y(chain_102));
 INVx1_ASAP7_75t_R chain_inverter_103 (.A(chain_102),
    .Y(chain_103));
 INVx1_ASAP7_75t_R chain_inverter_104 (.A(chain_103),
    .Y(chain_104));
 INVx1_ASAP7_75t_R chain_inverter_105 (.A(chain_104),
    .Y(chain_105));
 INVx1_ASAP7_75t_R chain_inverter_106 (.A(chain_105),
    .Y(chain_106));
 INVx1_ASAP7_75t_R chain_inverter_107 (.A(chain_106),
    .Y(chain_107));
 INVx1_ASAP7_75t_R chain_inverter_108 (.A(chain_107),
    .Y(chain_108));
 INVx1_ASAP7_75t_R chain_inverter_109 (.A(chain_108),
    .Y(chain_109));
 INVx1_ASAP7_75t_R chain_inverter_110 (.A(chain_109),
    .Y(chain_110));
 INVx1_ASAP7_75t_R chain_inverter_111 (.A(chain_110),
    .Y(chain_111));
 INVx1_ASAP7_75t_R chain_inverter_112 (.A(chain_111),
    .Y(chain_112));
 INVx1_ASAP7_75t_R chain_inverter_113 (.A(chain_112),
    .Y(chain_113));
 INVx1_ASAP7_75t_R chain_inverter_114 (.A(chain_113),
    .Y(chain_114));
 INVx1_ASAP7_75t_R chain_inverter_115 (.A(chain_114),
    .Y(chain_115));
 INVx1_ASAP7_75t_R chain_inverter_116 (.A(chain_115),
    .Y(chain_116));
 INVx1_ASAP7_75t_R chain_inverter_117 (.A(chain_116),
    .Y(chain_117));
 INVx1_ASAP7_75t_R chain_inverter_118 (.A(chain_117),
    .Y(chain_118));
 INVx1_ASAP7_75t_R chain_inverter_119 (.A(chain_118),
    .Y(chain_119));
 INVx1_ASAP7_75t_R chain_inverter_120 (.A(chain_119),
    .Y(chain_120));
 INVx1_ASAP7_75t_R chain_inverter_121 (.A(chain_120),
    .Y(chain_121));
 INVx1_ASAP7_75t_R chain_inverter_122 (.A(chain_121),
    .Y(chain_122));
 INVx1_ASAP7_75t_R chain_inverter_123 (.A(chain_122),
    .Y(chain_123));
 INVx1_ASAP7_75t_R chain_inverter_124 (.A(chain_123),
    .Y(chain_124));
 INVx1_ASAP7_75t_R chain_inverter_125 (.A(chain_124),
    .Y(chain_125));
 INVx1_ASAP7_75t_R chain_inverter_126 (.A(chain_125),
    .Y(chain_126));
 INVx1_ASAP7_75t_R chain_inverter_127 (.A(chain_126),
    .Y(chain_127));
 INVx1_ASAP7_75t_R chain_inverter_128 (.A(chain_127),
    .Y(chain_128));
 INVx1_ASAP7_75t_R chain_inverter_129 (.A(chain_128),
    .Y(chain_129));
 INVx1_ASAP7_75t_R chain_inverter_130 (.A(chain_129),
    .Y(chain_130));
 INVx1_ASAP7_75t_R chain_inverter_131 (.A(chain_130),
    .Y(chain_131));
 INVx1_ASAP7_75t_R chain_inverter_132 (.A(chain_131),
    .Y(chain_132));
 INVx1_ASAP7_75t_R chain_inverter_133 (.A(chain_132),
    .Y(chain_133));
 INVx1_ASAP7_75t_R chain_inverter_134 (.A(chain_133),
    .Y(chain_134));
 INVx1_ASAP7_75t_R chain_inverter_135 (.A(chain_134),
    .Y(chain_135));
 INVx1_ASAP7_75t_R chain_inverter_136 (.A(chain_135),
    .Y(chain_136));
 INVx1_ASAP7_75t_R chain_inverter_137 (.A(chain_136),
    .Y(chain_137));
 INVx1_ASAP7_75t_R chain_inverter_138 (.A(chain_137),
    .Y(chain_138));
 INVx1_ASAP7_75t_R chain_inverter_139 (.A(chain_138),
    .Y(chain_139));
 INVx1_ASAP7_75t_R chain_inverter_140 (.A(chain_139),
    .Y(chain_140));
 INVx1_ASAP7_75t_R chain_inverter_141 (.A(chain_140),
    .Y(chain_141));
 INVx1_ASAP7_75t_R chain_inverter_142 (.A(chain_141),
    .Y(chain_142));
 INVx1_ASAP7_75t_R chain_inverter_143 (.A(chain_142),
    .Y(chain_143));
 INVx1_ASAP7_75t_R chain_inverter_144 (.A(chain_143),
    .Y(chain_144));
 INVx1_ASAP7_75t_R chain_inverter_145 (.A(chain_144),
    .Y(chain_145));
 INVx1_ASAP7_75t_R chain_inverter_146 (.A(chain_145),
    .Y(chain_146));
 INVx1_ASAP7_75t_R chain_inverter_147 (.A(chain_146),
    .Y(chain_147));
 INVx1_ASAP7_75t_R chain_inverter_148 (.A(chain_147),
    .Y(chain_148));
 INVx1_ASAP7_75t_R chain_inverter_149 (.A(chain_148),
    .Y(chain_149));
 INVx1_ASAP7_75t_R chain_inverter_150 (.A(chain_149),
    .Y(chain_150));
 DFFHQNx1_ASAP7_75t_R u_feedback_stall_reg (.CLK(clk),
    .D(chain_150),
    .QN(stall_n));
 INVx2_ASAP7_75t_R stall_output (.A(stall_n),
    .Y(stall));
 DFFHQNx1_ASAP7_75t_R u_feedforward_prod_ready_q_reg (.CLK(clk),
    .D(eng_prod_ready),
    .QN(prod_ready_n));
 INVx2_ASAP7_75t_R prod_ready_inverter (.A(prod_ready_n),
    .Y(prod_ready));
 DFFHQNx1_ASAP7_75t_R u_feedforward_stall_reg (.CLK(clk),
    .D(prod_ready),
    .QN(product_stall_n));
 INVx2_ASAP7_75t_R product_stall_output (.A(product_stall_n),
    .Y(product_stall));
endmodule
