# ==============================================================================
# outline_bad.def: square core at 37% utilization
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49680 49680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 840 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 840 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 840 BY 1 STEP 54 0 ;
COMPONENTS 203 ;
    - u_macro_0 fakeram7_256x32 + FIXED ( 4000 2160 ) N ;
    - u_macro_1 fakeram7_256x32 + FIXED ( 20000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - cell_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 40000 ) N ;
    - cell_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 40000 ) N ;
    - cell_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 40000 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 40000 ) N ;
    - cell_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 40000 ) N ;
    - cell_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 40000 ) N ;
    - cell_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 40000 ) N ;
    - cell_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 40000 ) N ;
    - cell_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 40000 ) N ;
    - cell_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 40000 ) N ;
    - cell_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 40000 ) N ;
    - cell_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 40000 ) N ;
    - cell_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 40000 ) N ;
    - cell_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 40000 ) N ;
    - cell_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 40000 ) N ;
    - cell_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 40000 ) N ;
    - cell_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 40000 ) N ;
    - cell_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 40000 ) N ;
    - cell_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 40000 ) N ;
    - cell_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 40000 ) N ;
    - cell_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 40270 ) N ;
    - cell_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 40270 ) N ;
    - cell_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 40270 ) N ;
    - cell_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 40270 ) N ;
    - cell_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 40270 ) N ;
    - cell_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 40270 ) N ;
    - cell_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 40270 ) N ;
    - cell_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 40270 ) N ;
    - cell_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 40270 ) N ;
    - cell_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 40270 ) N ;
    - cell_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 40270 ) N ;
    - cell_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 40270 ) N ;
    - cell_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 40270 ) N ;
    - cell_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 40270 ) N ;
    - cell_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 40270 ) N ;
    - cell_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 40270 ) N ;
    - cell_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 40270 ) N ;
    - cell_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 40270 ) N ;
    - cell_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 40270 ) N ;
    - cell_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 40270 ) N ;
    - cell_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 40540 ) N ;
    - cell_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 40540 ) N ;
    - cell_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 40540 ) N ;
    - cell_43 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 40540 ) N ;
    - cell_44 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 40540 ) N ;
    - cell_45 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 40540 ) N ;
    - cell_46 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 40540 ) N ;
    - cell_47 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 40540 ) N ;
    - cell_48 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 40540 ) N ;
    - cell_49 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 40540 ) N ;
    - cell_50 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 40540 ) N ;
    - cell_51 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 40540 ) N ;
    - cell_52 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 40540 ) N ;
    - cell_53 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 40540 ) N ;
    - cell_54 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 40540 ) N ;
    - cell_55 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 40540 ) N ;
    - cell_56 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 40540 ) N ;
    - cell_57 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 40540 ) N ;
    - cell_58 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 40540 ) N ;
    - cell_59 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 40540 ) N ;
    - cell_60 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 40810 ) N ;
    - cell_61 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 40810 ) N ;
    - cell_62 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 40810 ) N ;
    - cell_63 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 40810 ) N ;
    - cell_64 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 40810 ) N ;
    - cell_65 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 40810 ) N ;
    - cell_66 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 40810 ) N ;
    - cell_67 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 40810 ) N ;
    - cell_68 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 40810 ) N ;
    - cell_69 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 40810 ) N ;
    - cell_70 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 40810 ) N ;
    - cell_71 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 40810 ) N ;
    - cell_72 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 40810 ) N ;
    - cell_73 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 40810 ) N ;
    - cell_74 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 40810 ) N ;
    - cell_75 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 40810 ) N ;
    - cell_76 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 40810 ) N ;
    - cell_77 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 40810 ) N ;
    - cell_78 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 40810 ) N ;
    - cell_79 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 40810 ) N ;
    - cell_80 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 41080 ) N ;
    - cell_81 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 41080 ) N ;
    - cell_82 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 41080 ) N ;
    - cell_83 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 41080 ) N ;
    - cell_84 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 41080 ) N ;
    - cell_85 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 41080 ) N ;
    - cell_86 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 41080 ) N ;
    - cell_87 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 41080 ) N ;
    - cell_88 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 41080 ) N ;
    - cell_89 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 41080 ) N ;
    - cell_90 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 41080 ) N ;
    - cell_91 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 41080 ) N ;
    - cell_92 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 41080 ) N ;
    - cell_93 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 41080 ) N ;
    - cell_94 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 41080 ) N ;
    - cell_95 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 41080 ) N ;
    - cell_96 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 41080 ) N ;
    - cell_97 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 41080 ) N ;
    - cell_98 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 41080 ) N ;
    - cell_99 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 41080 ) N ;
    - cell_100 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 41350 ) N ;
    - cell_101 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 41350 ) N ;
    - cell_102 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 41350 ) N ;
    - cell_103 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 41350 ) N ;
    - cell_104 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 41350 ) N ;
    - cell_105 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 41350 ) N ;
    - cell_106 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 41350 ) N ;
    - cell_107 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 41350 ) N ;
    - cell_108 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 41350 ) N ;
    - cell_109 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 41350 ) N ;
    - cell_110 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 41350 ) N ;
    - cell_111 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 41350 ) N ;
    - cell_112 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 41350 ) N ;
    - cell_113 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 41350 ) N ;
    - cell_114 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 41350 ) N ;
    - cell_115 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 41350 ) N ;
    - cell_116 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 41350 ) N ;
    - cell_117 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 41350 ) N ;
    - cell_118 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 41350 ) N ;
    - cell_119 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 41350 ) N ;
    - cell_120 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 41620 ) N ;
    - cell_121 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 41620 ) N ;
    - cell_122 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 41620 ) N ;
    - cell_123 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 41620 ) N ;
    - cell_124 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 41620 ) N ;
    - cell_125 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 41620 ) N ;
    - cell_126 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 41620 ) N ;
    - cell_127 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 41620 ) N ;
    - cell_128 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 41620 ) N ;
    - cell_129 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 41620 ) N ;
    - cell_130 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 41620 ) N ;
    - cell_131 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 41620 ) N ;
    - cell_132 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 41620 ) N ;
    - cell_133 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 41620 ) N ;
    - cell_134 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 41620 ) N ;
    - cell_135 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 41620 ) N ;
    - cell_136 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 41620 ) N ;
    - cell_137 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 41620 ) N ;
    - cell_138 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 41620 ) N ;
    - cell_139 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 41620 ) N ;
    - cell_140 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 41890 ) N ;
    - cell_141 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 41890 ) N ;
    - cell_142 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 41890 ) N ;
    - cell_143 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 41890 ) N ;
    - cell_144 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 41890 ) N ;
    - cell_145 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 41890 ) N ;
    - cell_146 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 41890 ) N ;
    - cell_147 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 41890 ) N ;
    - cell_148 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 41890 ) N ;
    - cell_149 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 41890 ) N ;
    - cell_150 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 41890 ) N ;
    - cell_151 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 41890 ) N ;
    - cell_152 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 41890 ) N ;
    - cell_153 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 41890 ) N ;
    - cell_154 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 41890 ) N ;
    - cell_155 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 41890 ) N ;
    - cell_156 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 41890 ) N ;
    - cell_157 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 41890 ) N ;
    - cell_158 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 41890 ) N ;
    - cell_159 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 41890 ) N ;
    - cell_160 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 42160 ) N ;
    - cell_161 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 42160 ) N ;
    - cell_162 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 42160 ) N ;
    - cell_163 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 42160 ) N ;
    - cell_164 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 42160 ) N ;
    - cell_165 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 42160 ) N ;
    - cell_166 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 42160 ) N ;
    - cell_167 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 42160 ) N ;
    - cell_168 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 42160 ) N ;
    - cell_169 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 42160 ) N ;
    - cell_170 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 42160 ) N ;
    - cell_171 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 42160 ) N ;
    - cell_172 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 42160 ) N ;
    - cell_173 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 42160 ) N ;
    - cell_174 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 42160 ) N ;
    - cell_175 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 42160 ) N ;
    - cell_176 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 42160 ) N ;
    - cell_177 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 42160 ) N ;
    - cell_178 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 42160 ) N ;
    - cell_179 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 42160 ) N ;
    - cell_180 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 42430 ) N ;
    - cell_181 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 42430 ) N ;
    - cell_182 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 42430 ) N ;
    - cell_183 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 42430 ) N ;
    - cell_184 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 42430 ) N ;
    - cell_185 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 42430 ) N ;
    - cell_186 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 42430 ) N ;
    - cell_187 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 42430 ) N ;
    - cell_188 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 42430 ) N ;
    - cell_189 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 42430 ) N ;
    - cell_190 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 42430 ) N ;
    - cell_191 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 42430 ) N ;
    - cell_192 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 42430 ) N ;
    - cell_193 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 42430 ) N ;
    - cell_194 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 42430 ) N ;
    - cell_195 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 42430 ) N ;
    - cell_196 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 42430 ) N ;
    - cell_197 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 42430 ) N ;
    - cell_198 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 42430 ) N ;
    - cell_199 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 42430 ) N ;
END COMPONENTS
END DESIGN
