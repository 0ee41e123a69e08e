VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq_top
  FOREIGN acq_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2016 BY 1344 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2013.02 1343.28 2013.22 1344 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1326.62 1343.28 1326.82 1344 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1324.22 1343.28 1324.42 1344 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1319.42 1343.28 1319.62 1344 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2010.62 1343.28 2010.82 1344 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.02 1343.28 1245.22 1344 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.82 1343.28 1166.02 1344 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1300.22 1343.28 1300.42 1344 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.42 1343.28 1223.62 1344 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  892.22 1343.28 892.42 1344 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.82 1343.28 1226.02 1344 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1213.82 1343.28 1214.02 1344 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.22 1343.28 1168.42 1344 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1285.82 1343.28 1286.02 1344 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1321.82 1343.28 1322.02 1344 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1276.22 1343.28 1276.42 1344 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1261.82 1343.28 1262.02 1344 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1305.02 1343.28 1305.22 1344 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1264.22 1343.28 1264.42 1344 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1297.82 1343.28 1298.02 1344 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1273.82 1343.28 1274.02 1344 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1345.82 1343.28 1346.02 1344 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1333.82 1343.28 1334.02 1344 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1331.42 1343.28 1331.62 1344 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1283.42 1343.28 1283.62 1344 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1269.02 1343.28 1269.22 1344 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1307.42 1343.28 1307.62 1344 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1338.62 1343.28 1338.82 1344 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1249.82 1343.28 1250.02 1344 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1254.62 1343.28 1254.82 1344 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1290.62 1343.28 1290.82 1344 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1257.02 1343.28 1257.22 1344 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1295.42 1343.28 1295.62 1344 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1288.22 1343.28 1288.42 1344 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1302.62 1343.28 1302.82 1344 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1309.82 1343.28 1310.02 1344 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1341.02 1343.28 1341.22 1344 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1336.22 1343.28 1336.42 1344 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1317.02 1343.28 1317.22 1344 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1259.42 1343.28 1259.62 1344 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1266.62 1343.28 1266.82 1344 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1343.42 1343.28 1343.62 1344 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1329.02 1343.28 1329.22 1344 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1314.62 1343.28 1314.82 1344 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1293.02 1343.28 1293.22 1344 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1252.22 1343.28 1252.42 1344 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1230.62 1343.28 1230.82 1344 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.22 1343.28 1228.42 1344 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1312.22 1343.28 1312.42 1344 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  957.02 1343.28 957.22 1344 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  954.62 1343.28 954.82 1344 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.02 1343.28 933.22 1344 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.42 1343.28 1211.62 1344 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  897.02 1343.28 897.22 1344 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1216.22 1343.28 1216.42 1344 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  964.22 1343.28 964.42 1344 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1041.02 1343.28 1041.22 1344 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1060.22 1343.28 1060.42 1344 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.42 1343.28 1031.62 1344 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1053.02 1343.28 1053.22 1344 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  976.22 1343.28 976.42 1344 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1077.02 1343.28 1077.22 1344 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.42 1343.28 1163.62 1344 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1084.22 1343.28 1084.42 1344 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1115.42 1343.28 1115.62 1344 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1170.62 1343.28 1170.82 1344 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1161.02 1343.28 1161.22 1344 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1247.42 1343.28 1247.62 1344 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1271.42 1343.28 1271.62 1344 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.22 1343.28 1192.42 1344 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.22 1343.28 1156.42 1344 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.82 1343.28 1202.02 1344 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.02 1343.28 1233.22 1344 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1278.62 1343.28 1278.82 1344 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 1343.28 1187.62 1344 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  889.82 1343.28 890.02 1344 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.82 1343.28 986.02 1344 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.22 1343.28 928.42 1344 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  887.42 1343.28 887.62 1344 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1019.42 1343.28 1019.62 1344 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  971.42 1343.28 971.62 1344 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.02 1343.28 1281.22 1344 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1007.87 0 1008.13 0.52 ;
    END
  END clk
  PIN dm_cn0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 705.08 2016 705.28 ;
    END
  END dm_cn0[0]
  PIN dm_cn0[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 778.58 2016 778.78 ;
    END
  END dm_cn0[1]
  PIN dm_cn0[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 789.08 2016 789.28 ;
    END
  END dm_cn0[2]
  PIN dm_cn0[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 833.18 2016 833.38 ;
    END
  END dm_cn0[3]
  PIN dm_cn0[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 784.88 2016 785.08 ;
    END
  END dm_cn0[4]
  PIN dm_cn0[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 774.38 2016 774.58 ;
    END
  END dm_cn0[5]
  PIN dm_cn0[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 839.48 2016 839.68 ;
    END
  END dm_cn0[6]
  PIN dm_cn0[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 837.38 2016 837.58 ;
    END
  END dm_cn0[7]
  PIN dm_code_phase[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 822.68 2016 822.88 ;
    END
  END dm_code_phase[0]
  PIN dm_code_phase[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 807.98 2016 808.18 ;
    END
  END dm_code_phase[10]
  PIN dm_code_phase[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 828.98 2016 829.18 ;
    END
  END dm_code_phase[11]
  PIN dm_code_phase[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 841.58 2016 841.78 ;
    END
  END dm_code_phase[12]
  PIN dm_code_phase[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 826.88 2016 827.08 ;
    END
  END dm_code_phase[13]
  PIN dm_code_phase[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 793.28 2016 793.48 ;
    END
  END dm_code_phase[1]
  PIN dm_code_phase[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 776.48 2016 776.68 ;
    END
  END dm_code_phase[2]
  PIN dm_code_phase[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 831.08 2016 831.28 ;
    END
  END dm_code_phase[3]
  PIN dm_code_phase[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 820.58 2016 820.78 ;
    END
  END dm_code_phase[4]
  PIN dm_code_phase[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 805.88 2016 806.08 ;
    END
  END dm_code_phase[5]
  PIN dm_code_phase[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 810.08 2016 810.28 ;
    END
  END dm_code_phase[6]
  PIN dm_code_phase[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 824.78 2016 824.98 ;
    END
  END dm_code_phase[7]
  PIN dm_code_phase[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 814.28 2016 814.48 ;
    END
  END dm_code_phase[8]
  PIN dm_code_phase[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 818.48 2016 818.68 ;
    END
  END dm_code_phase[9]
  PIN dm_doppler[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1041.08 2016 1041.28 ;
    END
  END dm_doppler[0]
  PIN dm_doppler[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 938.18 2016 938.38 ;
    END
  END dm_doppler[10]
  PIN dm_doppler[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 959.18 2016 959.38 ;
    END
  END dm_doppler[11]
  PIN dm_doppler[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 933.98 2016 934.18 ;
    END
  END dm_doppler[12]
  PIN dm_doppler[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 946.58 2016 946.78 ;
    END
  END dm_doppler[13]
  PIN dm_doppler[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 931.88 2016 932.08 ;
    END
  END dm_doppler[14]
  PIN dm_doppler[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 999.08 2016 999.28 ;
    END
  END dm_doppler[15]
  PIN dm_doppler[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1011.68 2016 1011.88 ;
    END
  END dm_doppler[16]
  PIN dm_doppler[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 944.48 2016 944.68 ;
    END
  END dm_doppler[17]
  PIN dm_doppler[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1001.18 2016 1001.38 ;
    END
  END dm_doppler[18]
  PIN dm_doppler[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 948.68 2016 948.88 ;
    END
  END dm_doppler[19]
  PIN dm_doppler[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1015.88 2016 1016.08 ;
    END
  END dm_doppler[1]
  PIN dm_doppler[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 965.48 2016 965.68 ;
    END
  END dm_doppler[20]
  PIN dm_doppler[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 950.78 2016 950.98 ;
    END
  END dm_doppler[21]
  PIN dm_doppler[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1003.28 2016 1003.48 ;
    END
  END dm_doppler[22]
  PIN dm_doppler[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 927.68 2016 927.88 ;
    END
  END dm_doppler[23]
  PIN dm_doppler[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1032.68 2016 1032.88 ;
    END
  END dm_doppler[2]
  PIN dm_doppler[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1009.58 2016 1009.78 ;
    END
  END dm_doppler[3]
  PIN dm_doppler[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1013.78 2016 1013.98 ;
    END
  END dm_doppler[4]
  PIN dm_doppler[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1005.38 2016 1005.58 ;
    END
  END dm_doppler[5]
  PIN dm_doppler[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 994.88 2016 995.08 ;
    END
  END dm_doppler[6]
  PIN dm_doppler[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 996.98 2016 997.18 ;
    END
  END dm_doppler[7]
  PIN dm_doppler[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 1007.48 2016 1007.68 ;
    END
  END dm_doppler[8]
  PIN dm_doppler[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 975.98 2016 976.18 ;
    END
  END dm_doppler[9]
  PIN dm_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 812.18 2016 812.38 ;
    END
  END dm_ready
  PIN dm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 816.38 2016 816.58 ;
    END
  END dm_valid
  PIN fe_agc_gain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 883.58 0.72 883.78 ;
    END
  END fe_agc_gain[0]
  PIN fe_agc_gain[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 891.98 0.72 892.18 ;
    END
  END fe_agc_gain[1]
  PIN fe_agc_gain[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 894.08 0.72 894.28 ;
    END
  END fe_agc_gain[2]
  PIN fe_agc_gain[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 885.68 0.72 885.88 ;
    END
  END fe_agc_gain[3]
  PIN fe_agc_gain[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 889.88 0.72 890.08 ;
    END
  END fe_agc_gain[4]
  PIN fe_agc_gain[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 881.48 0.72 881.68 ;
    END
  END fe_agc_gain[5]
  PIN fe_agc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 896.18 0.72 896.38 ;
    END
  END fe_agc_valid
  PIN fe_az_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1288.88 0.72 1289.08 ;
    END
  END fe_az_i[0]
  PIN fe_az_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1301.48 0.72 1301.68 ;
    END
  END fe_az_i[1]
  PIN fe_az_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1311.98 0.72 1312.18 ;
    END
  END fe_az_i[2]
  PIN fe_az_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1293.08 0.72 1293.28 ;
    END
  END fe_az_i[3]
  PIN fe_az_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1316.18 0.72 1316.38 ;
    END
  END fe_az_i[4]
  PIN fe_az_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1299.38 0.72 1299.58 ;
    END
  END fe_az_i[5]
  PIN fe_az_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1305.68 0.72 1305.88 ;
    END
  END fe_az_i[6]
  PIN fe_az_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1295.18 0.72 1295.38 ;
    END
  END fe_az_i[7]
  PIN fe_az_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1219.58 0.72 1219.78 ;
    END
  END fe_az_q[0]
  PIN fe_az_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1213.28 0.72 1213.48 ;
    END
  END fe_az_q[1]
  PIN fe_az_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1223.78 0.72 1223.98 ;
    END
  END fe_az_q[2]
  PIN fe_az_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1225.88 0.72 1226.08 ;
    END
  END fe_az_q[3]
  PIN fe_az_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1221.68 0.72 1221.88 ;
    END
  END fe_az_q[4]
  PIN fe_az_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1211.18 0.72 1211.38 ;
    END
  END fe_az_q[5]
  PIN fe_az_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1230.08 0.72 1230.28 ;
    END
  END fe_az_q[6]
  PIN fe_az_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1227.98 0.72 1228.18 ;
    END
  END fe_az_q[7]
  PIN fe_el_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.58 0.72 400.78 ;
    END
  END fe_el_i[0]
  PIN fe_el_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 0.72 411.28 ;
    END
  END fe_el_i[1]
  PIN fe_el_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.88 0.72 407.08 ;
    END
  END fe_el_i[2]
  PIN fe_el_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.78 0.72 404.98 ;
    END
  END fe_el_i[3]
  PIN fe_el_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.48 0.72 398.68 ;
    END
  END fe_el_i[4]
  PIN fe_el_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.08 0.72 390.28 ;
    END
  END fe_el_i[5]
  PIN fe_el_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.78 0.72 383.98 ;
    END
  END fe_el_i[6]
  PIN fe_el_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 394.28 0.72 394.48 ;
    END
  END fe_el_i[7]
  PIN fe_el_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.88 0.72 386.08 ;
    END
  END fe_el_q[0]
  PIN fe_el_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.58 0.72 379.78 ;
    END
  END fe_el_q[1]
  PIN fe_el_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.38 0.72 375.58 ;
    END
  END fe_el_q[2]
  PIN fe_el_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 377.48 0.72 377.68 ;
    END
  END fe_el_q[3]
  PIN fe_el_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.18 0.72 371.38 ;
    END
  END fe_el_q[4]
  PIN fe_el_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 364.88 0.72 365.08 ;
    END
  END fe_el_q[5]
  PIN fe_el_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 354.38 0.72 354.58 ;
    END
  END fe_el_q[6]
  PIN fe_el_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.98 0.72 367.18 ;
    END
  END fe_el_q[7]
  PIN fe_nco_freq[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.58 0.72 1030.78 ;
    END
  END fe_nco_freq[0]
  PIN fe_nco_freq[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 986.48 0.72 986.68 ;
    END
  END fe_nco_freq[10]
  PIN fe_nco_freq[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 975.98 0.72 976.18 ;
    END
  END fe_nco_freq[11]
  PIN fe_nco_freq[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 967.58 0.72 967.78 ;
    END
  END fe_nco_freq[12]
  PIN fe_nco_freq[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 982.28 0.72 982.48 ;
    END
  END fe_nco_freq[13]
  PIN fe_nco_freq[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 950.78 0.72 950.98 ;
    END
  END fe_nco_freq[14]
  PIN fe_nco_freq[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1001.18 0.72 1001.38 ;
    END
  END fe_nco_freq[15]
  PIN fe_nco_freq[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1009.58 0.72 1009.78 ;
    END
  END fe_nco_freq[16]
  PIN fe_nco_freq[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 954.98 0.72 955.18 ;
    END
  END fe_nco_freq[17]
  PIN fe_nco_freq[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.38 0.72 1005.58 ;
    END
  END fe_nco_freq[18]
  PIN fe_nco_freq[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 984.38 0.72 984.58 ;
    END
  END fe_nco_freq[19]
  PIN fe_nco_freq[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.18 0.72 1022.38 ;
    END
  END fe_nco_freq[1]
  PIN fe_nco_freq[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 994.88 0.72 995.08 ;
    END
  END fe_nco_freq[20]
  PIN fe_nco_freq[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 988.58 0.72 988.78 ;
    END
  END fe_nco_freq[21]
  PIN fe_nco_freq[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1011.68 0.72 1011.88 ;
    END
  END fe_nco_freq[22]
  PIN fe_nco_freq[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 938.18 0.72 938.38 ;
    END
  END fe_nco_freq[23]
  PIN fe_nco_freq[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1057.88 0.72 1058.08 ;
    END
  END fe_nco_freq[2]
  PIN fe_nco_freq[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.38 0.72 1047.58 ;
    END
  END fe_nco_freq[3]
  PIN fe_nco_freq[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.48 0.72 1049.68 ;
    END
  END fe_nco_freq[4]
  PIN fe_nco_freq[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1055.78 0.72 1055.98 ;
    END
  END fe_nco_freq[5]
  PIN fe_nco_freq[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.28 0.72 1024.48 ;
    END
  END fe_nco_freq[6]
  PIN fe_nco_freq[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1013.78 0.72 1013.98 ;
    END
  END fe_nco_freq[7]
  PIN fe_nco_freq[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.08 0.72 999.28 ;
    END
  END fe_nco_freq[8]
  PIN fe_nco_freq[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 996.98 0.72 997.18 ;
    END
  END fe_nco_freq[9]
  PIN fe_nco_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1051.58 0.72 1051.78 ;
    END
  END fe_nco_valid
  PIN fe_sum_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.08 0.72 747.28 ;
    END
  END fe_sum_i[0]
  PIN fe_sum_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 0.72 740.98 ;
    END
  END fe_sum_i[1]
  PIN fe_sum_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.38 0.72 732.58 ;
    END
  END fe_sum_i[2]
  PIN fe_sum_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.48 0.72 713.68 ;
    END
  END fe_sum_i[3]
  PIN fe_sum_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.38 0.72 753.58 ;
    END
  END fe_sum_i[4]
  PIN fe_sum_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 770.18 0.72 770.38 ;
    END
  END fe_sum_i[5]
  PIN fe_sum_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.98 0.72 766.18 ;
    END
  END fe_sum_i[6]
  PIN fe_sum_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.98 0.72 724.18 ;
    END
  END fe_sum_i[7]
  PIN fe_sum_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.38 0.72 816.58 ;
    END
  END fe_sum_q[0]
  PIN fe_sum_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 833.18 0.72 833.38 ;
    END
  END fe_sum_q[1]
  PIN fe_sum_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 805.88 0.72 806.08 ;
    END
  END fe_sum_q[2]
  PIN fe_sum_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 812.18 0.72 812.38 ;
    END
  END fe_sum_q[3]
  PIN fe_sum_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.88 0.72 827.08 ;
    END
  END fe_sum_q[4]
  PIN fe_sum_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 837.38 0.72 837.58 ;
    END
  END fe_sum_q[5]
  PIN fe_sum_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 824.78 0.72 824.98 ;
    END
  END fe_sum_q[6]
  PIN fe_sum_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.58 0.72 799.78 ;
    END
  END fe_sum_q[7]
  PIN fe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.48 0.72 776.68 ;
    END
  END fe_valid
  PIN gc_az_error[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 717.68 2016 717.88 ;
    END
  END gc_az_error[0]
  PIN gc_az_error[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 757.58 2016 757.78 ;
    END
  END gc_az_error[10]
  PIN gc_az_error[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 765.98 2016 766.18 ;
    END
  END gc_az_error[11]
  PIN gc_az_error[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 742.88 2016 743.08 ;
    END
  END gc_az_error[12]
  PIN gc_az_error[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 753.38 2016 753.58 ;
    END
  END gc_az_error[13]
  PIN gc_az_error[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 744.98 2016 745.18 ;
    END
  END gc_az_error[14]
  PIN gc_az_error[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 730.28 2016 730.48 ;
    END
  END gc_az_error[15]
  PIN gc_az_error[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 711.38 2016 711.58 ;
    END
  END gc_az_error[1]
  PIN gc_az_error[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 713.48 2016 713.68 ;
    END
  END gc_az_error[2]
  PIN gc_az_error[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 732.38 2016 732.58 ;
    END
  END gc_az_error[3]
  PIN gc_az_error[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 747.08 2016 747.28 ;
    END
  END gc_az_error[4]
  PIN gc_az_error[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 721.88 2016 722.08 ;
    END
  END gc_az_error[5]
  PIN gc_az_error[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 738.68 2016 738.88 ;
    END
  END gc_az_error[6]
  PIN gc_az_error[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 749.18 2016 749.38 ;
    END
  END gc_az_error[7]
  PIN gc_az_error[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 755.48 2016 755.68 ;
    END
  END gc_az_error[8]
  PIN gc_az_error[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 759.68 2016 759.88 ;
    END
  END gc_az_error[9]
  PIN gc_el_error[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 799.58 2016 799.78 ;
    END
  END gc_el_error[0]
  PIN gc_el_error[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 723.98 2016 724.18 ;
    END
  END gc_el_error[10]
  PIN gc_el_error[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 715.58 2016 715.78 ;
    END
  END gc_el_error[11]
  PIN gc_el_error[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 709.28 2016 709.48 ;
    END
  END gc_el_error[12]
  PIN gc_el_error[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 707.18 2016 707.38 ;
    END
  END gc_el_error[13]
  PIN gc_el_error[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 728.18 2016 728.38 ;
    END
  END gc_el_error[14]
  PIN gc_el_error[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 795.38 2016 795.58 ;
    END
  END gc_el_error[15]
  PIN gc_el_error[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 791.18 2016 791.38 ;
    END
  END gc_el_error[1]
  PIN gc_el_error[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 803.78 2016 803.98 ;
    END
  END gc_el_error[2]
  PIN gc_el_error[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 772.28 2016 772.48 ;
    END
  END gc_el_error[3]
  PIN gc_el_error[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 801.68 2016 801.88 ;
    END
  END gc_el_error[4]
  PIN gc_el_error[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 734.48 2016 734.68 ;
    END
  END gc_el_error[5]
  PIN gc_el_error[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 780.68 2016 780.88 ;
    END
  END gc_el_error[6]
  PIN gc_el_error[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 761.78 2016 761.98 ;
    END
  END gc_el_error[7]
  PIN gc_el_error[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 786.98 2016 787.18 ;
    END
  END gc_el_error[8]
  PIN gc_el_error[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 782.78 2016 782.98 ;
    END
  END gc_el_error[9]
  PIN gc_quality[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 719.78 2016 719.98 ;
    END
  END gc_quality[0]
  PIN gc_quality[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 763.88 2016 764.08 ;
    END
  END gc_quality[1]
  PIN gc_quality[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 768.08 2016 768.28 ;
    END
  END gc_quality[2]
  PIN gc_quality[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 726.08 2016 726.28 ;
    END
  END gc_quality[3]
  PIN gc_quality[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 751.28 2016 751.48 ;
    END
  END gc_quality[4]
  PIN gc_quality[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 736.58 2016 736.78 ;
    END
  END gc_quality[5]
  PIN gc_quality[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 740.78 2016 740.98 ;
    END
  END gc_quality[6]
  PIN gc_quality[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 770.18 2016 770.38 ;
    END
  END gc_quality[7]
  PIN gc_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 797.48 2016 797.68 ;
    END
  END gc_ready
  PIN gc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2015.28 835.28 2016 835.48 ;
    END
  END gc_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.62 1343.28 1242.82 1344 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.02 1343.28 1209.22 1344 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 0 1187.62 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  18.62 0 18.82 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1.82 0 2.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  4.22 0 4.42 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  6.62 0 6.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  9.02 0 9.22 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  11.42 0 11.62 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  13.82 0 14.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  16.22 0 16.42 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.02 0 21.22 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.42 0 23.62 0.72 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1996.22 0 1996.42 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1991.42 0 1991.62 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1984.22 0 1984.42 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1981.82 0 1982.02 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1979.42 0 1979.62 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1989.02 0 1989.22 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1977.02 0 1977.22 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1986.62 0 1986.82 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1993.82 0 1994.02 0.72 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.62 0 1206.82 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1933 10.71 1935.2 1330.78 ;
        RECT  1857.4 10.71 1859.6 1330.78 ;
        RECT  1781.8 10.71 1784 1330.78 ;
        RECT  1706.2 10.71 1708.4 1330.78 ;
        RECT  1630.6 10.71 1632.8 1330.78 ;
        RECT  1555 10.71 1557.2 1330.78 ;
        RECT  1479.4 10.71 1481.6 1330.78 ;
        RECT  1403.8 10.71 1406 1330.78 ;
        RECT  1328.2 10.71 1330.4 1330.78 ;
        RECT  1252.6 10.71 1254.8 1330.78 ;
        RECT  1177 10.71 1179.2 1330.78 ;
        RECT  1101.4 10.71 1103.6 1330.78 ;
        RECT  1025.8 10.71 1028 1330.78 ;
        RECT  950.2 10.71 952.4 1330.78 ;
        RECT  874.6 10.71 876.8 1330.78 ;
        RECT  799 10.71 801.2 1330.78 ;
        RECT  723.4 10.71 725.6 1330.78 ;
        RECT  647.8 10.71 650 1330.78 ;
        RECT  572.2 10.71 574.4 1330.78 ;
        RECT  496.6 10.71 498.8 1330.78 ;
        RECT  421 10.71 423.2 1330.78 ;
        RECT  345.4 10.71 347.6 1330.78 ;
        RECT  269.8 10.71 272 1330.78 ;
        RECT  194.2 10.71 196.4 1330.78 ;
        RECT  118.6 10.71 120.8 1330.78 ;
        RECT  43 10.71 45.2 1330.78 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1970.8 11.12 1973 1331.19 ;
        RECT  1895.2 11.12 1897.4 1331.19 ;
        RECT  1819.6 11.12 1821.8 1331.19 ;
        RECT  1744 11.12 1746.2 1331.19 ;
        RECT  1668.4 11.12 1670.6 1331.19 ;
        RECT  1592.8 11.12 1595 1331.19 ;
        RECT  1517.2 11.12 1519.4 1331.19 ;
        RECT  1441.6 11.12 1443.8 1331.19 ;
        RECT  1366 11.12 1368.2 1331.19 ;
        RECT  1290.4 11.12 1292.6 1331.19 ;
        RECT  1214.8 11.12 1217 1331.19 ;
        RECT  1139.2 11.12 1141.4 1331.19 ;
        RECT  1063.6 11.12 1065.8 1331.19 ;
        RECT  988 11.12 990.2 1331.19 ;
        RECT  912.4 11.12 914.6 1331.19 ;
        RECT  836.8 11.12 839 1331.19 ;
        RECT  761.2 11.12 763.4 1331.19 ;
        RECT  685.6 11.12 687.8 1331.19 ;
        RECT  610 11.12 612.2 1331.19 ;
        RECT  534.4 11.12 536.6 1331.19 ;
        RECT  458.8 11.12 461 1331.19 ;
        RECT  383.2 11.12 385.4 1331.19 ;
        RECT  307.6 11.12 309.8 1331.19 ;
        RECT  232 11.12 234.2 1331.19 ;
        RECT  156.4 11.12 158.6 1331.19 ;
        RECT  80.8 11.12 83 1331.19 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2016 1344 ;
    LAYER Metal2 ;
     RECT  0 0 2016 1344 ;
    LAYER Metal3 ;
     RECT  0 0 2016 1344 ;
    LAYER Metal4 ;
     RECT  0 0 2016 1344 ;
    LAYER Metal5 ;
     RECT  0 0 2016 1344 ;
    LAYER TopMetal1 ;
     RECT  0 0 2016 1344 ;
  END
END acq_top
END LIBRARY
