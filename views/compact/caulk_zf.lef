VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO caulk_zf
  FOREIGN caulk_zf 0 0 ;
  CLASS BLOCK ;
  SIZE 2840 BY 710 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 420.74 0.8 420.94 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.1 0.8 424.3 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.7 0.8 457.9 ;
    END
  END cfg_addr[10]
  PIN cfg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 461.06 0.8 461.26 ;
    END
  END cfg_addr[11]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 427.46 0.8 427.66 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 430.82 0.8 431.02 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 434.18 0.8 434.38 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 437.54 0.8 437.74 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 440.9 0.8 441.1 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.26 0.8 444.46 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 447.62 0.8 447.82 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.98 0.8 451.18 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.34 0.8 454.54 ;
    END
  END cfg_addr[9]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 359.84 0.8 360.04 ;
    END
  END cfg_clk
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.94 0.8 572.14 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 605.54 0.8 605.74 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.9 0.8 609.1 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 612.26 0.8 612.46 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 615.62 0.8 615.82 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.98 0.8 619.18 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.34 0.8 622.54 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.7 0.8 625.9 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.06 0.8 629.26 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 632.42 0.8 632.62 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.78 0.8 635.98 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 575.3 0.8 575.5 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.14 0.8 639.34 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.5 0.8 642.7 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.86 0.8 646.06 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.22 0.8 649.42 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.58 0.8 652.78 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.94 0.8 656.14 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.3 0.8 659.5 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.66 0.8 662.86 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.02 0.8 666.22 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.38 0.8 669.58 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 578.66 0.8 578.86 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.74 0.8 672.94 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.1 0.8 676.3 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.02 0.8 582.22 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 585.38 0.8 585.58 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 588.74 0.8 588.94 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.1 0.8 592.3 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 595.46 0.8 595.66 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 598.82 0.8 599.02 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 602.18 0.8 602.38 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.02 0.8 414.22 ;
    END
  END cfg_req
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.92 0.8 370.12 ;
    END
  END cfg_rst_n
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 464.42 0.8 464.62 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 498.02 0.8 498.22 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 501.38 0.8 501.58 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 504.74 0.8 504.94 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.1 0.8 508.3 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 511.46 0.8 511.66 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 514.82 0.8 515.02 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 518.18 0.8 518.38 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 521.54 0.8 521.74 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 524.9 0.8 525.1 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 528.26 0.8 528.46 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.78 0.8 467.98 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 531.62 0.8 531.82 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.98 0.8 535.18 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 538.34 0.8 538.54 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 541.7 0.8 541.9 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 545.06 0.8 545.26 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548.42 0.8 548.62 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.78 0.8 551.98 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.14 0.8 555.34 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 558.5 0.8 558.7 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.86 0.8 562.06 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 471.14 0.8 471.34 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 565.22 0.8 565.42 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.58 0.8 568.78 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.5 0.8 474.7 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.86 0.8 478.06 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 481.22 0.8 481.42 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 484.58 0.8 484.78 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 487.94 0.8 488.14 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 491.3 0.8 491.5 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 494.66 0.8 494.86 ;
    END
  END cfg_wdata[9]
  PIN cfg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 417.38 0.8 417.58 ;
    END
  END cfg_we
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.76 0.8 349.96 ;
    END
  END clk
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1302.62 0 1302.82 0.8 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1350.62 0 1350.82 0.8 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1355.42 0 1355.62 0.8 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1360.22 0 1360.42 0.8 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1365.02 0 1365.22 0.8 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1369.82 0 1370.02 0.8 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1374.62 0 1374.82 0.8 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1379.42 0 1379.62 0.8 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1384.22 0 1384.42 0.8 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1389.02 0 1389.22 0.8 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1393.82 0 1394.02 0.8 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1307.42 0 1307.62 0.8 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1398.62 0 1398.82 0.8 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1403.42 0 1403.62 0.8 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1408.22 0 1408.42 0.8 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1413.02 0 1413.22 0.8 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1417.82 0 1418.02 0.8 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1422.62 0 1422.82 0.8 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1427.42 0 1427.62 0.8 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1432.22 0 1432.42 0.8 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1437.02 0 1437.22 0.8 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1441.82 0 1442.02 0.8 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1312.22 0 1312.42 0.8 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1446.62 0 1446.82 0.8 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1451.42 0 1451.62 0.8 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1456.22 0 1456.42 0.8 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1461.02 0 1461.22 0.8 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1465.82 0 1466.02 0.8 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1470.62 0 1470.82 0.8 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1475.42 0 1475.62 0.8 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1480.22 0 1480.42 0.8 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1485.02 0 1485.22 0.8 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1489.82 0 1490.02 0.8 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1317.02 0 1317.22 0.8 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1494.62 0 1494.82 0.8 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1499.42 0 1499.62 0.8 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1504.22 0 1504.42 0.8 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.02 0 1509.22 0.8 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1513.82 0 1514.02 0.8 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1518.62 0 1518.82 0.8 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1523.42 0 1523.62 0.8 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1528.22 0 1528.42 0.8 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1533.02 0 1533.22 0.8 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1537.82 0 1538.02 0.8 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1321.82 0 1322.02 0.8 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1542.62 0 1542.82 0.8 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1547.42 0 1547.62 0.8 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1552.22 0 1552.42 0.8 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1557.02 0 1557.22 0.8 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1561.82 0 1562.02 0.8 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1566.62 0 1566.82 0.8 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1571.42 0 1571.62 0.8 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1576.22 0 1576.42 0.8 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1581.02 0 1581.22 0.8 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1585.82 0 1586.02 0.8 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1326.62 0 1326.82 0.8 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1590.62 0 1590.82 0.8 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1595.42 0 1595.62 0.8 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1600.22 0 1600.42 0.8 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1605.02 0 1605.22 0.8 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1331.42 0 1331.62 0.8 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1336.22 0 1336.42 0.8 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1341.02 0 1341.22 0.8 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1345.82 0 1346.02 0.8 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1297.82 0 1298.02 0.8 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1293.02 0 1293.22 0.8 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 339.68 0.8 339.88 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 126.74 0.8 126.94 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 131.78 0.8 131.98 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.18 0.8 182.38 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 187.22 0.8 187.42 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 192.26 0.8 192.46 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 197.3 0.8 197.5 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 202.34 0.8 202.54 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 207.38 0.8 207.58 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 136.82 0.8 137.02 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 141.86 0.8 142.06 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 146.9 0.8 147.1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 151.94 0.8 152.14 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 156.98 0.8 157.18 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 162.02 0.8 162.22 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 167.06 0.8 167.26 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.1 0.8 172.3 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.14 0.8 177.34 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 212.42 0.8 212.62 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 262.82 0.8 263.02 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 267.86 0.8 268.06 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 272.9 0.8 273.1 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 277.94 0.8 278.14 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.98 0.8 283.18 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 288.02 0.8 288.22 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.46 0.8 217.66 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.5 0.8 222.7 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.54 0.8 227.74 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.58 0.8 232.78 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 237.62 0.8 237.82 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 242.66 0.8 242.86 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 247.7 0.8 247.9 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 252.74 0.8 252.94 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.78 0.8 257.98 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 121.7 0.8 121.9 ;
    END
  END test_mode
  PIN trk_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1381.82 709.2 1382.02 710 ;
    END
  END trk_data[0]
  PIN trk_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1429.82 709.2 1430.02 710 ;
    END
  END trk_data[10]
  PIN trk_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1434.62 709.2 1434.82 710 ;
    END
  END trk_data[11]
  PIN trk_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1439.42 709.2 1439.62 710 ;
    END
  END trk_data[12]
  PIN trk_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1444.22 709.2 1444.42 710 ;
    END
  END trk_data[13]
  PIN trk_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1449.02 709.2 1449.22 710 ;
    END
  END trk_data[14]
  PIN trk_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1453.82 709.2 1454.02 710 ;
    END
  END trk_data[15]
  PIN trk_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1458.62 709.2 1458.82 710 ;
    END
  END trk_data[16]
  PIN trk_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1463.42 709.2 1463.62 710 ;
    END
  END trk_data[17]
  PIN trk_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1468.22 709.2 1468.42 710 ;
    END
  END trk_data[18]
  PIN trk_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.02 709.2 1473.22 710 ;
    END
  END trk_data[19]
  PIN trk_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1386.62 709.2 1386.82 710 ;
    END
  END trk_data[1]
  PIN trk_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1477.82 709.2 1478.02 710 ;
    END
  END trk_data[20]
  PIN trk_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1482.62 709.2 1482.82 710 ;
    END
  END trk_data[21]
  PIN trk_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1487.42 709.2 1487.62 710 ;
    END
  END trk_data[22]
  PIN trk_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1492.22 709.2 1492.42 710 ;
    END
  END trk_data[23]
  PIN trk_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1497.02 709.2 1497.22 710 ;
    END
  END trk_data[24]
  PIN trk_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1501.82 709.2 1502.02 710 ;
    END
  END trk_data[25]
  PIN trk_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1506.62 709.2 1506.82 710 ;
    END
  END trk_data[26]
  PIN trk_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1511.42 709.2 1511.62 710 ;
    END
  END trk_data[27]
  PIN trk_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1516.22 709.2 1516.42 710 ;
    END
  END trk_data[28]
  PIN trk_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1521.02 709.2 1521.22 710 ;
    END
  END trk_data[29]
  PIN trk_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1391.42 709.2 1391.62 710 ;
    END
  END trk_data[2]
  PIN trk_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1525.82 709.2 1526.02 710 ;
    END
  END trk_data[30]
  PIN trk_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1530.62 709.2 1530.82 710 ;
    END
  END trk_data[31]
  PIN trk_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1396.22 709.2 1396.42 710 ;
    END
  END trk_data[3]
  PIN trk_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1401.02 709.2 1401.22 710 ;
    END
  END trk_data[4]
  PIN trk_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1405.82 709.2 1406.02 710 ;
    END
  END trk_data[5]
  PIN trk_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1410.62 709.2 1410.82 710 ;
    END
  END trk_data[6]
  PIN trk_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1415.42 709.2 1415.62 710 ;
    END
  END trk_data[7]
  PIN trk_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1420.22 709.2 1420.42 710 ;
    END
  END trk_data[8]
  PIN trk_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1425.02 709.2 1425.22 710 ;
    END
  END trk_data[9]
  PIN trk_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1372.22 709.2 1372.42 710 ;
    END
  END trk_last
  PIN trk_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1377.02 709.2 1377.22 710 ;
    END
  END trk_ready
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1367.42 709.2 1367.62 710 ;
    END
  END trk_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2821.22 11.12 2823.42 695.74 ;
        RECT  2745.62 11.12 2747.82 695.74 ;
        RECT  2670.02 11.12 2672.22 695.74 ;
        RECT  2594.42 11.12 2596.62 695.74 ;
        RECT  2518.82 11.12 2521.02 695.74 ;
        RECT  2443.22 11.12 2445.42 695.74 ;
        RECT  2367.62 11.12 2369.82 695.74 ;
        RECT  2292.02 11.12 2294.22 695.74 ;
        RECT  2216.42 11.12 2218.62 695.74 ;
        RECT  2140.82 11.12 2143.02 695.74 ;
        RECT  2065.22 11.12 2067.42 695.74 ;
        RECT  1989.62 11.12 1991.82 695.74 ;
        RECT  1914.02 10.71 1916.22 695.74 ;
        RECT  1838.42 10.71 1840.62 695.74 ;
        RECT  1762.82 10.71 1765.02 695.74 ;
        RECT  1687.22 10.71 1689.42 695.74 ;
        RECT  1611.62 10.71 1613.82 695.74 ;
        RECT  1536.02 10.71 1538.22 695.74 ;
        RECT  1460.42 10.71 1462.62 695.74 ;
        RECT  1384.82 10.71 1387.02 695.74 ;
        RECT  1309.22 10.71 1311.42 695.74 ;
        RECT  1233.62 10.71 1235.82 695.74 ;
        RECT  1158.02 10.71 1160.22 695.74 ;
        RECT  1082.42 10.71 1084.62 695.74 ;
        RECT  1006.82 10.71 1009.02 695.74 ;
        RECT  931.22 11.12 933.42 695.74 ;
        RECT  855.62 11.12 857.82 695.74 ;
        RECT  780.02 11.12 782.22 695.74 ;
        RECT  704.42 11.12 706.62 695.74 ;
        RECT  628.82 11.12 631.02 695.74 ;
        RECT  553.22 11.12 555.42 695.74 ;
        RECT  477.62 11.12 479.82 695.74 ;
        RECT  402.02 11.12 404.22 695.74 ;
        RECT  326.42 11.12 328.62 695.74 ;
        RECT  250.82 11.12 253.02 695.74 ;
        RECT  175.22 11.12 177.42 695.74 ;
        RECT  99.62 11.12 101.82 695.74 ;
        RECT  24.02 10.71 26.22 695.74 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2783.42 11.12 2785.62 695.74 ;
        RECT  2707.82 11.12 2710.02 695.74 ;
        RECT  2632.22 11.12 2634.42 695.74 ;
        RECT  2556.62 11.12 2558.82 695.74 ;
        RECT  2481.02 11.12 2483.22 695.74 ;
        RECT  2405.42 11.12 2407.62 695.74 ;
        RECT  2329.82 11.12 2332.02 695.74 ;
        RECT  2254.22 11.12 2256.42 695.74 ;
        RECT  2178.62 11.12 2180.82 695.74 ;
        RECT  2103.02 11.12 2105.22 695.74 ;
        RECT  2027.42 11.12 2029.62 695.74 ;
        RECT  1951.82 11.12 1954.02 695.74 ;
        RECT  1876.22 11.12 1878.42 696.15 ;
        RECT  1800.62 11.12 1802.82 696.15 ;
        RECT  1725.02 11.12 1727.22 696.15 ;
        RECT  1649.42 11.12 1651.62 696.15 ;
        RECT  1573.82 11.12 1576.02 696.15 ;
        RECT  1498.22 11.12 1500.42 696.15 ;
        RECT  1422.62 11.12 1424.82 696.15 ;
        RECT  1347.02 11.12 1349.22 696.15 ;
        RECT  1271.42 11.12 1273.62 696.15 ;
        RECT  1195.82 11.12 1198.02 696.15 ;
        RECT  1120.22 11.12 1122.42 696.15 ;
        RECT  1044.62 11.12 1046.82 696.15 ;
        RECT  969.02 11.12 971.22 696.15 ;
        RECT  893.42 11.12 895.62 695.74 ;
        RECT  817.82 11.12 820.02 695.74 ;
        RECT  742.22 11.12 744.42 695.74 ;
        RECT  666.62 11.12 668.82 695.74 ;
        RECT  591.02 11.12 593.22 695.74 ;
        RECT  515.42 11.12 517.62 695.74 ;
        RECT  439.82 11.12 442.02 695.74 ;
        RECT  364.22 11.12 366.42 695.74 ;
        RECT  288.62 11.12 290.82 695.74 ;
        RECT  213.02 11.12 215.22 695.74 ;
        RECT  137.42 11.12 139.62 695.74 ;
        RECT  61.82 11.12 64.02 696.15 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2828.16 710 ;
    LAYER Metal2 ;
     RECT  0 0 2828.16 710 ;
    LAYER Metal3 ;
     RECT  0 0 2828.16 710 ;
    LAYER Metal4 ;
     RECT  0 0 2828.16 710 ;
    LAYER Metal5 ;
     RECT  0 0 2828.16 710 ;
    LAYER TopMetal1 ;
     RECT  0 0 2828.16 710 ;
  END
END caulk_zf
END LIBRARY
