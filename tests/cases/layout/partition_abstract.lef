VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fcm_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fcm_partition 0 0 ;
  SIZE 1750 BY 670 ;
  SYMMETRY X Y ;
  PIN compare_record[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.90 0.00 20.10 1.00 ;
    END
  END compare_record[0]
  PIN compare_record[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 46.90 0.00 47.10 1.00 ;
    END
  END compare_record[1]
  PIN compare_record[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 73.90 0.00 74.10 1.00 ;
    END
  END compare_record[2]
  PIN compare_record[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 100.90 0.00 101.10 1.00 ;
    END
  END compare_record[3]
  PIN compare_record[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 127.90 0.00 128.10 1.00 ;
    END
  END compare_record[4]
  PIN compare_record[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 154.90 0.00 155.10 1.00 ;
    END
  END compare_record[5]
  PIN compare_record[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 181.90 0.00 182.10 1.00 ;
    END
  END compare_record[6]
  PIN compare_record[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 208.90 0.00 209.10 1.00 ;
    END
  END compare_record[7]
  PIN compare_record[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 235.90 0.00 236.10 1.00 ;
    END
  END compare_record[8]
  PIN compare_record[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 262.90 0.00 263.10 1.00 ;
    END
  END compare_record[9]
  PIN compare_record[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 289.90 0.00 290.10 1.00 ;
    END
  END compare_record[10]
  PIN compare_record[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 316.90 0.00 317.10 1.00 ;
    END
  END compare_record[11]
  PIN compare_record[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 343.90 0.00 344.10 1.00 ;
    END
  END compare_record[12]
  PIN compare_record[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 370.90 0.00 371.10 1.00 ;
    END
  END compare_record[13]
  PIN compare_record[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 397.90 0.00 398.10 1.00 ;
    END
  END compare_record[14]
  PIN compare_record[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 424.90 0.00 425.10 1.00 ;
    END
  END compare_record[15]
  PIN compare_record[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 451.90 0.00 452.10 1.00 ;
    END
  END compare_record[16]
  PIN compare_record[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 478.90 0.00 479.10 1.00 ;
    END
  END compare_record[17]
  PIN compare_record[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 505.90 0.00 506.10 1.00 ;
    END
  END compare_record[18]
  PIN compare_record[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 532.90 0.00 533.10 1.00 ;
    END
  END compare_record[19]
  PIN compare_record[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 559.90 0.00 560.10 1.00 ;
    END
  END compare_record[20]
  PIN compare_record[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 586.90 0.00 587.10 1.00 ;
    END
  END compare_record[21]
  PIN compare_record[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 613.90 0.00 614.10 1.00 ;
    END
  END compare_record[22]
  PIN compare_record[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 640.90 0.00 641.10 1.00 ;
    END
  END compare_record[23]
  PIN compare_record[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 667.90 0.00 668.10 1.00 ;
    END
  END compare_record[24]
  PIN compare_record[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 694.90 0.00 695.10 1.00 ;
    END
  END compare_record[25]
  PIN compare_record[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 721.90 0.00 722.10 1.00 ;
    END
  END compare_record[26]
  PIN compare_record[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 748.90 0.00 749.10 1.00 ;
    END
  END compare_record[27]
  PIN compare_record[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 775.90 0.00 776.10 1.00 ;
    END
  END compare_record[28]
  PIN compare_record[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 802.90 0.00 803.10 1.00 ;
    END
  END compare_record[29]
  PIN compare_record[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 829.90 0.00 830.10 1.00 ;
    END
  END compare_record[30]
  PIN compare_record[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 856.90 0.00 857.10 1.00 ;
    END
  END compare_record[31]
  PIN compare_record[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 883.90 0.00 884.10 1.00 ;
    END
  END compare_record[32]
  PIN compare_record[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 910.90 0.00 911.10 1.00 ;
    END
  END compare_record[33]
  PIN compare_record[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 937.90 0.00 938.10 1.00 ;
    END
  END compare_record[34]
  PIN compare_record[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 964.90 0.00 965.10 1.00 ;
    END
  END compare_record[35]
  PIN compare_record[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 991.90 0.00 992.10 1.00 ;
    END
  END compare_record[36]
  PIN compare_record[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1018.90 0.00 1019.10 1.00 ;
    END
  END compare_record[37]
  PIN compare_record[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1045.90 0.00 1046.10 1.00 ;
    END
  END compare_record[38]
  PIN compare_record[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1072.90 0.00 1073.10 1.00 ;
    END
  END compare_record[39]
  PIN compare_record[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1099.90 0.00 1100.10 1.00 ;
    END
  END compare_record[40]
  PIN compare_record[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1126.90 0.00 1127.10 1.00 ;
    END
  END compare_record[41]
  PIN compare_record[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1153.90 0.00 1154.10 1.00 ;
    END
  END compare_record[42]
  PIN compare_record[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1180.90 0.00 1181.10 1.00 ;
    END
  END compare_record[43]
  PIN compare_record[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1207.90 0.00 1208.10 1.00 ;
    END
  END compare_record[44]
  PIN compare_record[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1234.90 0.00 1235.10 1.00 ;
    END
  END compare_record[45]
  PIN compare_record[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1261.90 0.00 1262.10 1.00 ;
    END
  END compare_record[46]
  PIN compare_record[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1288.90 0.00 1289.10 1.00 ;
    END
  END compare_record[47]
  PIN compare_record[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1315.90 0.00 1316.10 1.00 ;
    END
  END compare_record[48]
  PIN compare_record[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1342.90 0.00 1343.10 1.00 ;
    END
  END compare_record[49]
  PIN compare_record[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1369.90 0.00 1370.10 1.00 ;
    END
  END compare_record[50]
  PIN compare_record[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1396.90 0.00 1397.10 1.00 ;
    END
  END compare_record[51]
  PIN compare_record[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1423.90 0.00 1424.10 1.00 ;
    END
  END compare_record[52]
  PIN compare_record[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1450.90 0.00 1451.10 1.00 ;
    END
  END compare_record[53]
  PIN compare_record[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1477.90 0.00 1478.10 1.00 ;
    END
  END compare_record[54]
  PIN compare_record[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1504.90 0.00 1505.10 1.00 ;
    END
  END compare_record[55]
  PIN compare_record[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1531.90 0.00 1532.10 1.00 ;
    END
  END compare_record[56]
  PIN compare_record[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1558.90 0.00 1559.10 1.00 ;
    END
  END compare_record[57]
  PIN compare_record[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1585.90 0.00 1586.10 1.00 ;
    END
  END compare_record[58]
  PIN compare_record[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1612.90 0.00 1613.10 1.00 ;
    END
  END compare_record[59]
  PIN compare_record[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1639.90 0.00 1640.10 1.00 ;
    END
  END compare_record[60]
  PIN compare_record[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1666.90 0.00 1667.10 1.00 ;
    END
  END compare_record[61]
  PIN compare_record[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1693.90 0.00 1694.10 1.00 ;
    END
  END compare_record[62]
  PIN compare_record[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1720.90 0.00 1721.10 1.00 ;
    END
  END compare_record[63]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 819.90 669.00 820.10 670.00 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 823.90 669.00 824.10 670.00 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 827.90 669.00 828.10 670.00 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 831.90 669.00 832.10 670.00 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 835.90 669.00 836.10 670.00 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 839.90 669.00 840.10 670.00 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 843.90 669.00 844.10 670.00 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 847.90 669.00 848.10 670.00 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 851.90 669.00 852.10 670.00 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 855.90 669.00 856.10 670.00 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 859.90 669.00 860.10 670.00 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 863.90 669.00 864.10 670.00 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 867.90 669.00 868.10 670.00 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 871.90 669.00 872.10 670.00 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 875.90 669.00 876.10 670.00 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 879.90 669.00 880.10 670.00 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 883.90 669.00 884.10 670.00 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 887.90 669.00 888.10 670.00 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 298 10 302 660 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 318 10 322 660 ;
    END
  END VSS
END fcm_partition

END LIBRARY
