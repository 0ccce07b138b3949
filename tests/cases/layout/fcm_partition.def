VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1750080 341460 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 85680 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 89460 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 93240 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 97020 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 100800 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 104580 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 108360 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 112140 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 115920 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 119700 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 123480 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 127260 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 131040 N DO 3604 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 134820 FS DO 3604 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 794880 138600 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 794880 142380 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 794880 146160 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 794880 149940 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 794880 153720 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 794880 157500 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 794880 161280 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 794880 165060 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 794880 168840 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 794880 172620 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 794880 176400 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 794880 180180 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 794880 183960 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 794880 187740 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 794880 191520 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 794880 195300 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 794880 199080 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 794880 202860 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 794880 206640 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 794880 210420 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 794880 214200 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 794880 217980 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 794880 221760 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 794880 225540 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 794880 229320 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 794880 233100 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 794880 236880 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 794880 240660 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 794880 244440 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 794880 248220 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 794880 252000 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 794880 255780 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 794880 259560 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 794880 263340 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 794880 267120 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 794880 270900 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 794880 274680 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 794880 278460 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 794880 282240 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 794880 286020 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 794880 289800 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 794880 293580 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 794880 297360 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 794880 301140 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 794880 304920 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 794880 308700 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 794880 312480 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 794880 316260 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 794880 320040 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 794880 323820 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 794880 327600 N DO 334 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via_tm1_m5 + VIARULE viaTop1Array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 420 420 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 20 ;
    - u_history/u_sram_even RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 140040 ) N ;
    - u_history/u_sram_odd RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 955520 140040 ) N ;
    - u_stats/chain0_reg0 sg13g2_sdfrbpq_1 + PLACED ( 100320 17640 ) N ;
    - u_stats/chain0_reg1 sg13g2_sdfrbpq_1 + PLACED ( 120480 17640 ) N ;
    - u_stats/chain1_reg0 sg13g2_sdfrbpq_1 + PLACED ( 300480 17640 ) N ;
    - u_stats/chain1_reg1 sg13g2_sdfrbpq_1 + PLACED ( 320640 17640 ) N ;
    - u_stats/chain2_reg0 sg13g2_sdfrbpq_1 + PLACED ( 500640 17640 ) N ;
    - u_stats/chain2_reg1 sg13g2_sdfrbpq_1 + PLACED ( 520800 17640 ) N ;
    - u_stats/chain3_reg0 sg13g2_sdfrbpq_1 + PLACED ( 700800 17640 ) N ;
    - u_stats/chain3_reg1 sg13g2_sdfrbpq_1 + PLACED ( 720960 17640 ) N ;
    - u_stats/chain4_reg0 sg13g2_sdfrbpq_1 + PLACED ( 900960 17640 ) N ;
    - u_stats/chain4_reg1 sg13g2_sdfrbpq_1 + PLACED ( 921120 17640 ) N ;
    - u_stats/chain5_reg0 sg13g2_sdfrbpq_1 + PLACED ( 1101120 17640 ) N ;
    - u_stats/chain5_reg1 sg13g2_sdfrbpq_1 + PLACED ( 1121280 17640 ) N ;
    - u_stats/chain6_reg0 sg13g2_sdfrbpq_1 + PLACED ( 1301280 17640 ) N ;
    - u_stats/chain6_reg1 sg13g2_sdfrbpq_1 + PLACED ( 1321440 17640 ) N ;
    - u_stats/chain7_reg0 sg13g2_sdfrbpq_1 + PLACED ( 1501440 17640 ) N ;
    - u_stats/chain7_reg1 sg13g2_sdfrbpq_1 + PLACED ( 1521600 17640 ) N ;
    - u_scan_buffer sg13g2_buf_1 + PLACED ( 60000 17640 ) N ;
    - u_scan_delay sg13g2_dlygate4sd3_1 + PLACED ( 340320 17640 ) N ;
END COMPONENTS
PINS 88 ;
    - compare_record[0] + NET compare_record[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 500 ) N ;
    - compare_record[1] + NET compare_record[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 56000 500 ) N ;
    - compare_record[2] + NET compare_record[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 82000 500 ) N ;
    - compare_record[3] + NET compare_record[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 108000 500 ) N ;
    - compare_record[4] + NET compare_record[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 134000 500 ) N ;
    - compare_record[5] + NET compare_record[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 160000 500 ) N ;
    - compare_record[6] + NET compare_record[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 186000 500 ) N ;
    - compare_record[7] + NET compare_record[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 212000 500 ) N ;
    - compare_record[8] + NET compare_record[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 238000 500 ) N ;
    - compare_record[9] + NET compare_record[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 264000 500 ) N ;
    - compare_record[10] + NET compare_record[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 290000 500 ) N ;
    - compare_record[11] + NET compare_record[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 316000 500 ) N ;
    - compare_record[12] + NET compare_record[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 342000 500 ) N ;
    - compare_record[13] + NET compare_record[13] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 368000 500 ) N ;
    - compare_record[14] + NET compare_record[14] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 394000 500 ) N ;
    - compare_record[15] + NET compare_record[15] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 420000 500 ) N ;
    - compare_record[16] + NET compare_record[16] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 446000 500 ) N ;
    - compare_record[17] + NET compare_record[17] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 472000 500 ) N ;
    - compare_record[18] + NET compare_record[18] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 498000 500 ) N ;
    - compare_record[19] + NET compare_record[19] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 524000 500 ) N ;
    - compare_record[20] + NET compare_record[20] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 550000 500 ) N ;
    - compare_record[21] + NET compare_record[21] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 576000 500 ) N ;
    - compare_record[22] + NET compare_record[22] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 602000 500 ) N ;
    - compare_record[23] + NET compare_record[23] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 628000 500 ) N ;
    - compare_record[24] + NET compare_record[24] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 654000 500 ) N ;
    - compare_record[25] + NET compare_record[25] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 680000 500 ) N ;
    - compare_record[26] + NET compare_record[26] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 706000 500 ) N ;
    - compare_record[27] + NET compare_record[27] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 732000 500 ) N ;
    - compare_record[28] + NET compare_record[28] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 758000 500 ) N ;
    - compare_record[29] + NET compare_record[29] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 784000 500 ) N ;
    - compare_record[30] + NET compare_record[30] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 810000 500 ) N ;
    - compare_record[31] + NET compare_record[31] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 836000 500 ) N ;
    - compare_record[32] + NET compare_record[32] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 862000 500 ) N ;
    - compare_record[33] + NET compare_record[33] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 888000 500 ) N ;
    - compare_record[34] + NET compare_record[34] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 914000 500 ) N ;
    - compare_record[35] + NET compare_record[35] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 940000 500 ) N ;
    - compare_record[36] + NET compare_record[36] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 966000 500 ) N ;
    - compare_record[37] + NET compare_record[37] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 992000 500 ) N ;
    - compare_record[38] + NET compare_record[38] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1018000 500 ) N ;
    - compare_record[39] + NET compare_record[39] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1044000 500 ) N ;
    - compare_record[40] + NET compare_record[40] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1070000 500 ) N ;
    - compare_record[41] + NET compare_record[41] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1096000 500 ) N ;
    - compare_record[42] + NET compare_record[42] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1122000 500 ) N ;
    - compare_record[43] + NET compare_record[43] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1148000 500 ) N ;
    - compare_record[44] + NET compare_record[44] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1174000 500 ) N ;
    - compare_record[45] + NET compare_record[45] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1200000 500 ) N ;
    - compare_record[46] + NET compare_record[46] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1226000 500 ) N ;
    - compare_record[47] + NET compare_record[47] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1252000 500 ) N ;
    - compare_record[48] + NET compare_record[48] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1278000 500 ) N ;
    - compare_record[49] + NET compare_record[49] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1304000 500 ) N ;
    - compare_record[50] + NET compare_record[50] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1330000 500 ) N ;
    - compare_record[51] + NET compare_record[51] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1356000 500 ) N ;
    - compare_record[52] + NET compare_record[52] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1382000 500 ) N ;
    - compare_record[53] + NET compare_record[53] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1408000 500 ) N ;
    - compare_record[54] + NET compare_record[54] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1434000 500 ) N ;
    - compare_record[55] + NET compare_record[55] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1460000 500 ) N ;
    - compare_record[56] + NET compare_record[56] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1486000 500 ) N ;
    - compare_record[57] + NET compare_record[57] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1512000 500 ) N ;
    - compare_record[58] + NET compare_record[58] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1538000 500 ) N ;
    - compare_record[59] + NET compare_record[59] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1564000 500 ) N ;
    - compare_record[60] + NET compare_record[60] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1590000 500 ) N ;
    - compare_record[61] + NET compare_record[61] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1616000 500 ) N ;
    - compare_record[62] + NET compare_record[62] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1642000 500 ) N ;
    - compare_record[63] + NET compare_record[63] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1668000 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 820000 340960 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 824000 340960 ) N ;
    - capture_enable + NET capture_enable + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 828000 340960 ) N ;
    - freeze + NET freeze + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 832000 340960 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 836000 340960 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 840000 340960 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 844000 340960 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 848000 340960 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 852000 340960 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 856000 340960 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 860000 340960 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 864000 340960 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 868000 340960 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 872000 340960 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 876000 340960 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 880000 340960 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 884000 340960 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 888000 340960 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 892000 340960 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 896000 340960 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 340960 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 904000 340960 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -160650 ) ( 2000 160650 )
        + FIXED ( 300000 170730 ) N
      + PORT
        + LAYER TopMetal1 ( -2000 -160650 ) ( 2000 160650 )
        + FIXED ( 1450000 170730 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -160650 ) ( 2000 160650 )
        + FIXED ( 320000 170730 ) N
      + PORT
        + LAYER TopMetal1 ( -2000 -160650 ) ( 2000 160650 )
        + FIXED ( 1470000 170730 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 10080 ) ( 1740000 10080 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 17640 ) ( 1740000 17640 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10080 300000 ) ( 1740000 300000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 300000 10080 ) ( 300000 331380 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1450000 10080 ) ( 1450000 331380 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 300000 300000 ) via_tm1_m5
      NEW TopMetal1 0 + SHAPE STRIPE ( 1450000 300000 ) via_tm1_m5 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 13860 ) ( 1740000 13860 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10080 310000 ) ( 1740000 310000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 320000 10080 ) ( 320000 331380 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1470000 10080 ) ( 1470000 331380 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 320000 310000 ) via_tm1_m5 DO 1 BY 1 STEP 0 0
      NEW TopMetal1 0 + SHAPE STRIPE ( 1470000 310000 ) via_tm1_m5 ;
END SPECIALNETS
NETS 93 ;
    - clk ( PIN clk ) ( u_stats/chain0_reg0 CLK ) ( u_stats/chain0_reg1 CLK ) ( u_stats/chain1_reg0 CLK ) ( u_stats/chain1_reg1 CLK ) ( u_stats/chain2_reg0 CLK ) ( u_stats/chain2_reg1 CLK ) ( u_stats/chain3_reg0 CLK ) ( u_stats/chain3_reg1 CLK ) ( u_stats/chain4_reg0 CLK ) ( u_stats/chain4_reg1 CLK ) ( u_stats/chain5_reg0 CLK ) ( u_stats/chain5_reg1 CLK ) ( u_stats/chain6_reg0 CLK ) ( u_stats/chain6_reg1 CLK ) ( u_stats/chain7_reg0 CLK ) ( u_stats/chain7_reg1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 820000 340960 ) ( * 200000 ) Via2_YX
      NEW Metal3 ( 820000 200000 ) ( 100000 * ) ;
    - scan_en ( PIN scan_en ) ( u_stats/chain0_reg0 SCE ) ( u_stats/chain0_reg1 SCE ) ( u_stats/chain1_reg0 SCE ) ( u_stats/chain1_reg1 SCE ) ( u_stats/chain2_reg0 SCE ) ( u_stats/chain2_reg1 SCE ) ( u_stats/chain3_reg0 SCE ) ( u_stats/chain3_reg1 SCE ) ( u_stats/chain4_reg0 SCE ) ( u_stats/chain4_reg1 SCE ) ( u_stats/chain5_reg0 SCE ) ( u_stats/chain5_reg1 SCE ) ( u_stats/chain6_reg0 SCE ) ( u_stats/chain6_reg1 SCE ) ( u_stats/chain7_reg0 SCE ) ( u_stats/chain7_reg1 SCE ) + USE SIGNAL ;
    - freeze ( PIN freeze ) + USE SIGNAL
      + ROUTED Metal2 ( 832000 340960 ) ( * 250000 ) Via2_YX ( 900000 * ) Via3_XY ( * 200000 ) Via4_YX
      NEW Metal5 ( 900000 200000 ) ( 1000000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_buffer A ) + USE SIGNAL ;
    - scan_buffered ( u_scan_buffer X ) ( u_stats/chain0_reg0 SCD ) + USE SIGNAL ;
    - chain0_link ( u_stats/chain0_reg0 Q ) ( u_stats/chain0_reg1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_stats/chain0_reg1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_stats/chain1_reg0 SCD ) + USE SIGNAL ;
    - chain1_link ( u_stats/chain1_reg0 Q ) ( u_scan_delay A ) + USE SIGNAL ;
    - chain1_delayed ( u_scan_delay X ) ( u_stats/chain1_reg1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_stats/chain1_reg1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_stats/chain2_reg0 SCD ) + USE SIGNAL ;
    - chain2_link ( u_stats/chain2_reg0 Q ) ( u_stats/chain2_reg1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_stats/chain2_reg1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_stats/chain3_reg0 SCD ) + USE SIGNAL ;
    - chain3_link ( u_stats/chain3_reg0 Q ) ( u_stats/chain3_reg1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_stats/chain3_reg1 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_stats/chain4_reg0 SCD ) + USE SIGNAL ;
    - chain4_link ( u_stats/chain4_reg0 Q ) ( u_stats/chain4_reg1 SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_stats/chain4_reg1 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_stats/chain5_reg0 SCD ) + USE SIGNAL ;
    - chain5_link ( u_stats/chain5_reg0 Q ) ( u_stats/chain5_reg1 SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_stats/chain5_reg1 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_stats/chain6_reg0 SCD ) + USE SIGNAL ;
    - chain6_link ( u_stats/chain6_reg0 Q ) ( u_stats/chain6_reg1 SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_stats/chain6_reg1 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_stats/chain7_reg0 SCD ) + USE SIGNAL ;
    - chain7_link ( u_stats/chain7_reg0 Q ) ( u_stats/chain7_reg1 SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_stats/chain7_reg1 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - compare_record[0] ( PIN compare_record[0] ) + USE SIGNAL ;
    - compare_record[1] ( PIN compare_record[1] ) + USE SIGNAL ;
    - compare_record[2] ( PIN compare_record[2] ) + USE SIGNAL ;
    - compare_record[3] ( PIN compare_record[3] ) + USE SIGNAL ;
    - compare_record[4] ( PIN compare_record[4] ) + USE SIGNAL ;
    - compare_record[5] ( PIN compare_record[5] ) + USE SIGNAL ;
    - compare_record[6] ( PIN compare_record[6] ) + USE SIGNAL ;
    - compare_record[7] ( PIN compare_record[7] ) + USE SIGNAL ;
    - compare_record[8] ( PIN compare_record[8] ) + USE SIGNAL ;
    - compare_record[9] ( PIN compare_record[9] ) + USE SIGNAL ;
    - compare_record[10] ( PIN compare_record[10] ) + USE SIGNAL ;
    - compare_record[11] ( PIN compare_record[11] ) + USE SIGNAL ;
    - compare_record[12] ( PIN compare_record[12] ) + USE SIGNAL ;
    - compare_record[13] ( PIN compare_record[13] ) + USE SIGNAL ;
    - compare_record[14] ( PIN compare_record[14] ) + USE SIGNAL ;
    - compare_record[15] ( PIN compare_record[15] ) + USE SIGNAL ;
    - compare_record[16] ( PIN compare_record[16] ) + USE SIGNAL ;
    - compare_record[17] ( PIN compare_record[17] ) + USE SIGNAL ;
    - compare_record[18] ( PIN compare_record[18] ) + USE SIGNAL ;
    - compare_record[19] ( PIN compare_record[19] ) + USE SIGNAL ;
    - compare_record[20] ( PIN compare_record[20] ) + USE SIGNAL ;
    - compare_record[21] ( PIN compare_record[21] ) + USE SIGNAL ;
    - compare_record[22] ( PIN compare_record[22] ) + USE SIGNAL ;
    - compare_record[23] ( PIN compare_record[23] ) + USE SIGNAL ;
    - compare_record[24] ( PIN compare_record[24] ) + USE SIGNAL ;
    - compare_record[25] ( PIN compare_record[25] ) + USE SIGNAL ;
    - compare_record[26] ( PIN compare_record[26] ) + USE SIGNAL ;
    - compare_record[27] ( PIN compare_record[27] ) + USE SIGNAL ;
    - compare_record[28] ( PIN compare_record[28] ) + USE SIGNAL ;
    - compare_record[29] ( PIN compare_record[29] ) + USE SIGNAL ;
    - compare_record[30] ( PIN compare_record[30] ) + USE SIGNAL ;
    - compare_record[31] ( PIN compare_record[31] ) + USE SIGNAL ;
    - compare_record[32] ( PIN compare_record[32] ) + USE SIGNAL ;
    - compare_record[33] ( PIN compare_record[33] ) + USE SIGNAL ;
    - compare_record[34] ( PIN compare_record[34] ) + USE SIGNAL ;
    - compare_record[35] ( PIN compare_record[35] ) + USE SIGNAL ;
    - compare_record[36] ( PIN compare_record[36] ) + USE SIGNAL ;
    - compare_record[37] ( PIN compare_record[37] ) + USE SIGNAL ;
    - compare_record[38] ( PIN compare_record[38] ) + USE SIGNAL ;
    - compare_record[39] ( PIN compare_record[39] ) + USE SIGNAL ;
    - compare_record[40] ( PIN compare_record[40] ) + USE SIGNAL ;
    - compare_record[41] ( PIN compare_record[41] ) + USE SIGNAL ;
    - compare_record[42] ( PIN compare_record[42] ) + USE SIGNAL ;
    - compare_record[43] ( PIN compare_record[43] ) + USE SIGNAL ;
    - compare_record[44] ( PIN compare_record[44] ) + USE SIGNAL ;
    - compare_record[45] ( PIN compare_record[45] ) + USE SIGNAL ;
    - compare_record[46] ( PIN compare_record[46] ) + USE SIGNAL ;
    - compare_record[47] ( PIN compare_record[47] ) + USE SIGNAL ;
    - compare_record[48] ( PIN compare_record[48] ) + USE SIGNAL ;
    - compare_record[49] ( PIN compare_record[49] ) + USE SIGNAL ;
    - compare_record[50] ( PIN compare_record[50] ) + USE SIGNAL ;
    - compare_record[51] ( PIN compare_record[51] ) + USE SIGNAL ;
    - compare_record[52] ( PIN compare_record[52] ) + USE SIGNAL ;
    - compare_record[53] ( PIN compare_record[53] ) + USE SIGNAL ;
    - compare_record[54] ( PIN compare_record[54] ) + USE SIGNAL ;
    - compare_record[55] ( PIN compare_record[55] ) + USE SIGNAL ;
    - compare_record[56] ( PIN compare_record[56] ) + USE SIGNAL ;
    - compare_record[57] ( PIN compare_record[57] ) + USE SIGNAL ;
    - compare_record[58] ( PIN compare_record[58] ) + USE SIGNAL ;
    - compare_record[59] ( PIN compare_record[59] ) + USE SIGNAL ;
    - compare_record[60] ( PIN compare_record[60] ) + USE SIGNAL ;
    - compare_record[61] ( PIN compare_record[61] ) + USE SIGNAL ;
    - compare_record[62] ( PIN compare_record[62] ) + USE SIGNAL ;
    - compare_record[63] ( PIN compare_record[63] ) + USE SIGNAL ;
END NETS
END DESIGN
