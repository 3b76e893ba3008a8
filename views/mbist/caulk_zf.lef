VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO caulk_zf
  FOREIGN caulk_zf 0 0 ;
  CLASS BLOCK ;
  SIZE 3008.64 BY 752.22 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.74 0.8 441.94 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.1 0.8 445.3 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.7 0.8 478.9 ;
    END
  END cfg_addr[10]
  PIN cfg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 482.06 0.8 482.26 ;
    END
  END cfg_addr[11]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.46 0.8 448.66 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.82 0.8 452.02 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 455.18 0.8 455.38 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.54 0.8 458.74 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 461.9 0.8 462.1 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 465.26 0.8 465.46 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 468.62 0.8 468.82 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 471.98 0.8 472.18 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.34 0.8 475.54 ;
    END
  END cfg_addr[9]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.26 0.8 381.46 ;
    END
  END cfg_clk
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.94 0.8 593.14 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.54 0.8 626.74 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.9 0.8 630.1 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 633.26 0.8 633.46 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.62 0.8 636.82 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.8 640.18 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.34 0.8 643.54 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.7 0.8 646.9 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.06 0.8 650.26 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653.42 0.8 653.62 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.8 656.98 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 596.3 0.8 596.5 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.8 660.34 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.5 0.8 663.7 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.86 0.8 667.06 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.22 0.8 670.42 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.58 0.8 673.78 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.94 0.8 677.14 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 680.3 0.8 680.5 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.66 0.8 683.86 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 687.02 0.8 687.22 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.38 0.8 690.58 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 599.66 0.8 599.86 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 693.74 0.8 693.94 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.1 0.8 697.3 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 603.02 0.8 603.22 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 606.38 0.8 606.58 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 609.74 0.8 609.94 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.1 0.8 613.3 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.46 0.8 616.66 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.82 0.8 620.02 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.18 0.8 623.38 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 435.02 0.8 435.22 ;
    END
  END cfg_req
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.34 0.8 391.54 ;
    END
  END cfg_rst_n
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 485.42 0.8 485.62 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 519.02 0.8 519.22 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.38 0.8 522.58 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.74 0.8 525.94 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 529.1 0.8 529.3 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 532.46 0.8 532.66 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.82 0.8 536.02 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 539.18 0.8 539.38 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.54 0.8 542.74 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 545.9 0.8 546.1 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 549.26 0.8 549.46 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 488.78 0.8 488.98 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 552.62 0.8 552.82 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.98 0.8 556.18 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.34 0.8 559.54 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.7 0.8 562.9 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.06 0.8 566.26 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569.42 0.8 569.62 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 572.78 0.8 572.98 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.14 0.8 576.34 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 579.5 0.8 579.7 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.86 0.8 583.06 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.14 0.8 492.34 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 586.22 0.8 586.42 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 589.58 0.8 589.78 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 495.5 0.8 495.7 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 498.86 0.8 499.06 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 502.22 0.8 502.42 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 505.58 0.8 505.78 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.94 0.8 509.14 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 512.3 0.8 512.5 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 515.66 0.8 515.86 ;
    END
  END cfg_wdata[9]
  PIN cfg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 438.38 0.8 438.58 ;
    END
  END cfg_we
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.18 0.8 371.38 ;
    END
  END clk
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1387.1 0 1387.3 0.8 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1435.1 0 1435.3 0.8 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1439.9 0 1440.1 0.8 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1444.7 0 1444.9 0.8 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1449.5 0 1449.7 0.8 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1454.3 0 1454.5 0.8 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1459.1 0 1459.3 0.8 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1463.9 0 1464.1 0.8 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1468.7 0 1468.9 0.8 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.5 0 1473.7 0.8 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1478.3 0 1478.5 0.8 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1391.9 0 1392.1 0.8 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1483.1 0 1483.3 0.8 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1487.9 0 1488.1 0.8 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1492.7 0 1492.9 0.8 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1497.5 0 1497.7 0.8 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1502.3 0 1502.5 0.8 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1507.1 0 1507.3 0.8 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1511.9 0 1512.1 0.8 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1516.7 0 1516.9 0.8 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1521.5 0 1521.7 0.8 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1526.3 0 1526.5 0.8 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1396.7 0 1396.9 0.8 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1531.1 0 1531.3 0.8 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1535.9 0 1536.1 0.8 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1540.7 0 1540.9 0.8 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1545.5 0 1545.7 0.8 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1550.3 0 1550.5 0.8 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1555.1 0 1555.3 0.8 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1559.9 0 1560.1 0.8 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1564.7 0 1564.9 0.8 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1569.5 0 1569.7 0.8 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1574.3 0 1574.5 0.8 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1401.5 0 1401.7 0.8 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1579.1 0 1579.3 0.8 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1583.9 0 1584.1 0.8 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1588.7 0 1588.9 0.8 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1593.5 0 1593.7 0.8 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1598.3 0 1598.5 0.8 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1603.1 0 1603.3 0.8 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1607.9 0 1608.1 0.8 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1612.7 0 1612.9 0.8 ;
    END
  END res_data[47]
  PIN res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1617.5 0 1617.7 0.8 ;
    END
  END res_data[48]
  PIN res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1622.3 0 1622.5 0.8 ;
    END
  END res_data[49]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1406.3 0 1406.5 0.8 ;
    END
  END res_data[4]
  PIN res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1627.1 0 1627.3 0.8 ;
    END
  END res_data[50]
  PIN res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1631.9 0 1632.1 0.8 ;
    END
  END res_data[51]
  PIN res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1636.7 0 1636.9 0.8 ;
    END
  END res_data[52]
  PIN res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1641.5 0 1641.7 0.8 ;
    END
  END res_data[53]
  PIN res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.3 0 1646.5 0.8 ;
    END
  END res_data[54]
  PIN res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1651.1 0 1651.3 0.8 ;
    END
  END res_data[55]
  PIN res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1655.9 0 1656.1 0.8 ;
    END
  END res_data[56]
  PIN res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1660.7 0 1660.9 0.8 ;
    END
  END res_data[57]
  PIN res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1665.5 0 1665.7 0.8 ;
    END
  END res_data[58]
  PIN res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1670.3 0 1670.5 0.8 ;
    END
  END res_data[59]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1411.1 0 1411.3 0.8 ;
    END
  END res_data[5]
  PIN res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1675.1 0 1675.3 0.8 ;
    END
  END res_data[60]
  PIN res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1679.9 0 1680.1 0.8 ;
    END
  END res_data[61]
  PIN res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1684.7 0 1684.9 0.8 ;
    END
  END res_data[62]
  PIN res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1689.5 0 1689.7 0.8 ;
    END
  END res_data[63]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1415.9 0 1416.1 0.8 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1420.7 0 1420.9 0.8 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1425.5 0 1425.7 0.8 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1430.3 0 1430.5 0.8 ;
    END
  END res_data[9]
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1382.3 0 1382.5 0.8 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1377.5 0 1377.7 0.8 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 361.1 0.8 361.3 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 147.74 0.8 147.94 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 152.78 0.8 152.98 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.18 0.8 203.38 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 208.22 0.8 208.42 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 213.26 0.8 213.46 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 218.3 0.8 218.5 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 223.34 0.8 223.54 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.38 0.8 228.58 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 157.82 0.8 158.02 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 162.86 0.8 163.06 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 167.9 0.8 168.1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.8 173.14 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.98 0.8 178.18 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.02 0.8 183.22 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.06 0.8 188.26 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 193.1 0.8 193.3 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.14 0.8 198.34 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233.42 0.8 233.62 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 283.82 0.8 284.02 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 288.86 0.8 289.06 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 293.9 0.8 294.1 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 298.94 0.8 299.14 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.98 0.8 304.18 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 309.02 0.8 309.22 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 238.46 0.8 238.66 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 243.5 0.8 243.7 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 248.54 0.8 248.74 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 253.58 0.8 253.78 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 258.62 0.8 258.82 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 263.66 0.8 263.86 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 268.7 0.8 268.9 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 273.74 0.8 273.94 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 278.78 0.8 278.98 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 142.7 0.8 142.9 ;
    END
  END test_mode
  PIN trk_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1466.3 751.42 1466.5 752.22 ;
    END
  END trk_data[0]
  PIN trk_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1514.3 751.42 1514.5 752.22 ;
    END
  END trk_data[10]
  PIN trk_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1519.1 751.42 1519.3 752.22 ;
    END
  END trk_data[11]
  PIN trk_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1523.9 751.42 1524.1 752.22 ;
    END
  END trk_data[12]
  PIN trk_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1528.7 751.42 1528.9 752.22 ;
    END
  END trk_data[13]
  PIN trk_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1533.5 751.42 1533.7 752.22 ;
    END
  END trk_data[14]
  PIN trk_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1538.3 751.42 1538.5 752.22 ;
    END
  END trk_data[15]
  PIN trk_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1543.1 751.42 1543.3 752.22 ;
    END
  END trk_data[16]
  PIN trk_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1547.9 751.42 1548.1 752.22 ;
    END
  END trk_data[17]
  PIN trk_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1552.7 751.42 1552.9 752.22 ;
    END
  END trk_data[18]
  PIN trk_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1557.5 751.42 1557.7 752.22 ;
    END
  END trk_data[19]
  PIN trk_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1471.1 751.42 1471.3 752.22 ;
    END
  END trk_data[1]
  PIN trk_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1562.3 751.42 1562.5 752.22 ;
    END
  END trk_data[20]
  PIN trk_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1567.1 751.42 1567.3 752.22 ;
    END
  END trk_data[21]
  PIN trk_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1571.9 751.42 1572.1 752.22 ;
    END
  END trk_data[22]
  PIN trk_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1576.7 751.42 1576.9 752.22 ;
    END
  END trk_data[23]
  PIN trk_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1581.5 751.42 1581.7 752.22 ;
    END
  END trk_data[24]
  PIN trk_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1586.3 751.42 1586.5 752.22 ;
    END
  END trk_data[25]
  PIN trk_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1591.1 751.42 1591.3 752.22 ;
    END
  END trk_data[26]
  PIN trk_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1595.9 751.42 1596.1 752.22 ;
    END
  END trk_data[27]
  PIN trk_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1600.7 751.42 1600.9 752.22 ;
    END
  END trk_data[28]
  PIN trk_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1605.5 751.42 1605.7 752.22 ;
    END
  END trk_data[29]
  PIN trk_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1475.9 751.42 1476.1 752.22 ;
    END
  END trk_data[2]
  PIN trk_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1610.3 751.42 1610.5 752.22 ;
    END
  END trk_data[30]
  PIN trk_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1615.1 751.42 1615.3 752.22 ;
    END
  END trk_data[31]
  PIN trk_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1480.7 751.42 1480.9 752.22 ;
    END
  END trk_data[3]
  PIN trk_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1485.5 751.42 1485.7 752.22 ;
    END
  END trk_data[4]
  PIN trk_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1490.3 751.42 1490.5 752.22 ;
    END
  END trk_data[5]
  PIN trk_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1495.1 751.42 1495.3 752.22 ;
    END
  END trk_data[6]
  PIN trk_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1499.9 751.42 1500.1 752.22 ;
    END
  END trk_data[7]
  PIN trk_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1504.7 751.42 1504.9 752.22 ;
    END
  END trk_data[8]
  PIN trk_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.5 751.42 1509.7 752.22 ;
    END
  END trk_data[9]
  PIN trk_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1456.7 751.42 1456.9 752.22 ;
    END
  END trk_last
  PIN trk_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1461.5 751.42 1461.7 752.22 ;
    END
  END trk_ready
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1451.9 751.42 1452.1 752.22 ;
    END
  END trk_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2972.42 11.12 2974.62 741.1 ;
        RECT  2896.82 11.12 2899.02 741.1 ;
        RECT  2821.22 11.12 2823.42 741.1 ;
        RECT  2745.62 11.12 2747.82 741.1 ;
        RECT  2670.02 11.12 2672.22 741.1 ;
        RECT  2594.42 11.12 2596.62 741.1 ;
        RECT  2518.82 11.12 2521.02 741.1 ;
        RECT  2443.22 11.12 2445.42 741.1 ;
        RECT  2367.62 11.12 2369.82 741.1 ;
        RECT  2292.02 11.12 2294.22 741.1 ;
        RECT  2216.42 11.12 2218.62 741.1 ;
        RECT  2140.82 11.12 2143.02 741.1 ;
        RECT  2065.22 10.71 2067.42 741.1 ;
        RECT  1989.62 10.71 1991.82 741.1 ;
        RECT  1914.02 10.71 1916.22 741.1 ;
        RECT  1838.42 10.71 1840.62 741.1 ;
        RECT  1762.82 10.71 1765.02 741.1 ;
        RECT  1687.22 10.71 1689.42 741.1 ;
        RECT  1611.62 10.71 1613.82 741.1 ;
        RECT  1536.02 10.71 1538.22 741.1 ;
        RECT  1460.42 10.71 1462.62 741.1 ;
        RECT  1384.82 10.71 1387.02 741.1 ;
        RECT  1309.22 10.71 1311.42 741.1 ;
        RECT  1233.62 10.71 1235.82 741.1 ;
        RECT  1158.02 10.71 1160.22 741.1 ;
        RECT  1082.42 10.71 1084.62 741.1 ;
        RECT  1006.82 10.71 1009.02 741.1 ;
        RECT  931.22 11.12 933.42 741.1 ;
        RECT  855.62 11.12 857.82 741.1 ;
        RECT  780.02 11.12 782.22 741.1 ;
        RECT  704.42 11.12 706.62 741.1 ;
        RECT  628.82 11.12 631.02 741.1 ;
        RECT  553.22 11.12 555.42 741.1 ;
        RECT  477.62 11.12 479.82 741.1 ;
        RECT  402.02 11.12 404.22 741.1 ;
        RECT  326.42 11.12 328.62 741.1 ;
        RECT  250.82 11.12 253.02 741.1 ;
        RECT  175.22 11.12 177.42 741.1 ;
        RECT  99.62 11.12 101.82 741.1 ;
        RECT  24.02 10.71 26.22 741.1 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2934.62 11.12 2936.82 741.1 ;
        RECT  2859.02 11.12 2861.22 741.1 ;
        RECT  2783.42 11.12 2785.62 741.1 ;
        RECT  2707.82 11.12 2710.02 741.1 ;
        RECT  2632.22 11.12 2634.42 741.1 ;
        RECT  2556.62 11.12 2558.82 741.1 ;
        RECT  2481.02 11.12 2483.22 741.1 ;
        RECT  2405.42 11.12 2407.62 741.1 ;
        RECT  2329.82 11.12 2332.02 741.1 ;
        RECT  2254.22 11.12 2256.42 741.1 ;
        RECT  2178.62 11.12 2180.82 741.1 ;
        RECT  2103.02 11.12 2105.22 741.1 ;
        RECT  2027.42 11.12 2029.62 741.51 ;
        RECT  1951.82 11.12 1954.02 741.51 ;
        RECT  1876.22 11.12 1878.42 741.51 ;
        RECT  1800.62 11.12 1802.82 741.51 ;
        RECT  1725.02 11.12 1727.22 741.51 ;
        RECT  1649.42 11.12 1651.62 741.51 ;
        RECT  1573.82 11.12 1576.02 741.51 ;
        RECT  1498.22 11.12 1500.42 741.51 ;
        RECT  1422.62 11.12 1424.82 741.51 ;
        RECT  1347.02 11.12 1349.22 741.51 ;
        RECT  1271.42 11.12 1273.62 741.51 ;
        RECT  1195.82 11.12 1198.02 741.51 ;
        RECT  1120.22 11.12 1122.42 741.51 ;
        RECT  1044.62 11.12 1046.82 741.51 ;
        RECT  969.02 11.12 971.22 741.51 ;
        RECT  893.42 11.12 895.62 741.1 ;
        RECT  817.82 11.12 820.02 741.1 ;
        RECT  742.22 11.12 744.42 741.1 ;
        RECT  666.62 11.12 668.82 741.1 ;
        RECT  591.02 11.12 593.22 741.1 ;
        RECT  515.42 11.12 517.62 741.1 ;
        RECT  439.82 11.12 442.02 741.1 ;
        RECT  364.22 11.12 366.42 741.1 ;
        RECT  288.62 11.12 290.82 741.1 ;
        RECT  213.02 11.12 215.22 741.1 ;
        RECT  137.42 11.12 139.62 741.1 ;
        RECT  61.82 11.12 64.02 741.51 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2997.12 752.22 ;
    LAYER Metal2 ;
     RECT  0 0 2997.12 752.22 ;
    LAYER Metal3 ;
     RECT  0 0 2997.12 752.22 ;
    LAYER Metal4 ;
     RECT  0 0 2997.12 752.22 ;
    LAYER Metal5 ;
     RECT  0 0 2997.12 752.22 ;
    LAYER TopMetal1 ;
     RECT  0 0 2997.12 752.22 ;
  END
END caulk_zf
END LIBRARY
