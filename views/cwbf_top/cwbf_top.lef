VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cwbf_top
  FOREIGN cwbf_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2880 BY 1254.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1441.34 1253.96 1441.54 1254.96 ;
    END
  END clk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  597.5 1253.96 597.7 1254.96 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  568.7 1253.96 568.9 1254.96 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  565.82 1253.96 566.02 1254.96 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  594.62 1253.96 594.82 1254.96 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  591.74 1253.96 591.94 1254.96 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  588.86 1253.96 589.06 1254.96 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  585.98 1253.96 586.18 1254.96 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  583.1 1253.96 583.3 1254.96 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  580.22 1253.96 580.42 1254.96 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  577.34 1253.96 577.54 1254.96 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  574.46 1253.96 574.66 1254.96 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  571.58 1253.96 571.78 1254.96 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  643.58 1253.96 643.78 1254.96 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  470.78 1253.96 470.98 1254.96 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  441.98 1253.96 442.18 1254.96 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  439.1 1253.96 439.3 1254.96 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  436.22 1253.96 436.42 1254.96 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  433.34 1253.96 433.54 1254.96 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  430.46 1253.96 430.66 1254.96 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  427.58 1253.96 427.78 1254.96 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  424.7 1253.96 424.9 1254.96 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  421.82 1253.96 422.02 1254.96 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  418.94 1253.96 419.14 1254.96 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  416.06 1253.96 416.26 1254.96 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  467.9 1253.96 468.1 1254.96 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  413.18 1253.96 413.38 1254.96 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  410.3 1253.96 410.5 1254.96 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  407.42 1253.96 407.62 1254.96 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  404.54 1253.96 404.74 1254.96 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  401.66 1253.96 401.86 1254.96 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  398.78 1253.96 398.98 1254.96 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  395.9 1253.96 396.1 1254.96 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  393.02 1253.96 393.22 1254.96 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  390.14 1253.96 390.34 1254.96 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  387.26 1253.96 387.46 1254.96 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  465.02 1253.96 465.22 1254.96 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  384.38 1253.96 384.58 1254.96 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  381.5 1253.96 381.7 1254.96 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  462.14 1253.96 462.34 1254.96 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  459.26 1253.96 459.46 1254.96 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  456.38 1253.96 456.58 1254.96 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  453.5 1253.96 453.7 1254.96 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  450.62 1253.96 450.82 1254.96 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  447.74 1253.96 447.94 1254.96 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  444.86 1253.96 445.06 1254.96 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  640.7 1253.96 640.9 1254.96 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  637.82 1253.96 638.02 1254.96 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  634.94 1253.96 635.14 1254.96 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  632.06 1253.96 632.26 1254.96 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  629.18 1253.96 629.38 1254.96 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  626.3 1253.96 626.5 1254.96 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  623.42 1253.96 623.62 1254.96 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  620.54 1253.96 620.74 1254.96 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  609.02 1253.96 609.22 1254.96 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  603.26 1253.96 603.46 1254.96 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  562.94 1253.96 563.14 1254.96 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  534.14 1253.96 534.34 1254.96 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  531.26 1253.96 531.46 1254.96 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  528.38 1253.96 528.58 1254.96 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  525.5 1253.96 525.7 1254.96 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  522.62 1253.96 522.82 1254.96 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  519.74 1253.96 519.94 1254.96 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  516.86 1253.96 517.06 1254.96 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  513.98 1253.96 514.18 1254.96 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  511.1 1253.96 511.3 1254.96 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  508.22 1253.96 508.42 1254.96 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  560.06 1253.96 560.26 1254.96 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  505.34 1253.96 505.54 1254.96 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  502.46 1253.96 502.66 1254.96 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  499.58 1253.96 499.78 1254.96 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  496.7 1253.96 496.9 1254.96 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  493.82 1253.96 494.02 1254.96 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  490.94 1253.96 491.14 1254.96 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  488.06 1253.96 488.26 1254.96 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  485.18 1253.96 485.38 1254.96 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  482.3 1253.96 482.5 1254.96 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  479.42 1253.96 479.62 1254.96 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  557.18 1253.96 557.38 1254.96 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  476.54 1253.96 476.74 1254.96 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  473.66 1253.96 473.86 1254.96 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  554.3 1253.96 554.5 1254.96 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  551.42 1253.96 551.62 1254.96 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  548.54 1253.96 548.74 1254.96 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  545.66 1253.96 545.86 1254.96 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  542.78 1253.96 542.98 1254.96 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  539.9 1253.96 540.1 1254.96 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  537.02 1253.96 537.22 1254.96 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  600.38 1253.96 600.58 1254.96 ;
    END
  END hwrite
  PIN mod_bit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.38 0 516.58 1 ;
    END
  END mod_bit[0]
  PIN mod_bit[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  496.22 0 496.42 1 ;
    END
  END mod_bit[10]
  PIN mod_bit[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.86 0 493.06 1 ;
    END
  END mod_bit[11]
  PIN mod_bit[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  499.58 0 499.78 1 ;
    END
  END mod_bit[12]
  PIN mod_bit[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.42 0 479.62 1 ;
    END
  END mod_bit[13]
  PIN mod_bit[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.66 0 509.86 1 ;
    END
  END mod_bit[14]
  PIN mod_bit[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 0 469.54 1 ;
    END
  END mod_bit[15]
  PIN mod_bit[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.7 0 1228.9 1 ;
    END
  END mod_bit[16]
  PIN mod_bit[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1188.38 0 1188.58 1 ;
    END
  END mod_bit[17]
  PIN mod_bit[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.34 0 1225.54 1 ;
    END
  END mod_bit[18]
  PIN mod_bit[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.82 0 1202.02 1 ;
    END
  END mod_bit[19]
  PIN mod_bit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 0 476.26 1 ;
    END
  END mod_bit[1]
  PIN mod_bit[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1195.1 0 1195.3 1 ;
    END
  END mod_bit[20]
  PIN mod_bit[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.26 0 1215.46 1 ;
    END
  END mod_bit[21]
  PIN mod_bit[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1178.3 0 1178.5 1 ;
    END
  END mod_bit[22]
  PIN mod_bit[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1198.46 0 1198.66 1 ;
    END
  END mod_bit[23]
  PIN mod_bit[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.02 0 1185.22 1 ;
    END
  END mod_bit[24]
  PIN mod_bit[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1218.62 0 1218.82 1 ;
    END
  END mod_bit[25]
  PIN mod_bit[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1208.54 0 1208.74 1 ;
    END
  END mod_bit[26]
  PIN mod_bit[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.18 0 1205.38 1 ;
    END
  END mod_bit[27]
  PIN mod_bit[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.9 0 1212.1 1 ;
    END
  END mod_bit[28]
  PIN mod_bit[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1191.74 0 1191.94 1 ;
    END
  END mod_bit[29]
  PIN mod_bit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.02 0 513.22 1 ;
    END
  END mod_bit[2]
  PIN mod_bit[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1221.98 0 1222.18 1 ;
    END
  END mod_bit[30]
  PIN mod_bit[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1181.66 0 1181.86 1 ;
    END
  END mod_bit[31]
  PIN mod_bit[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1651.1 0 1651.3 1 ;
    END
  END mod_bit[32]
  PIN mod_bit[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1691.42 0 1691.62 1 ;
    END
  END mod_bit[33]
  PIN mod_bit[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1654.46 0 1654.66 1 ;
    END
  END mod_bit[34]
  PIN mod_bit[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1677.98 0 1678.18 1 ;
    END
  END mod_bit[35]
  PIN mod_bit[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1684.7 0 1684.9 1 ;
    END
  END mod_bit[36]
  PIN mod_bit[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1664.54 0 1664.74 1 ;
    END
  END mod_bit[37]
  PIN mod_bit[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1701.5 0 1701.7 1 ;
    END
  END mod_bit[38]
  PIN mod_bit[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1681.34 0 1681.54 1 ;
    END
  END mod_bit[39]
  PIN mod_bit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  489.5 0 489.7 1 ;
    END
  END mod_bit[3]
  PIN mod_bit[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1694.78 0 1694.98 1 ;
    END
  END mod_bit[40]
  PIN mod_bit[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1661.18 0 1661.38 1 ;
    END
  END mod_bit[41]
  PIN mod_bit[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1671.26 0 1671.46 1 ;
    END
  END mod_bit[42]
  PIN mod_bit[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1674.62 0 1674.82 1 ;
    END
  END mod_bit[43]
  PIN mod_bit[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1667.9 0 1668.1 1 ;
    END
  END mod_bit[44]
  PIN mod_bit[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1688.06 0 1688.26 1 ;
    END
  END mod_bit[45]
  PIN mod_bit[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1657.82 0 1658.02 1 ;
    END
  END mod_bit[46]
  PIN mod_bit[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1698.14 0 1698.34 1 ;
    END
  END mod_bit[47]
  PIN mod_bit[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2363.42 0 2363.62 1 ;
    END
  END mod_bit[48]
  PIN mod_bit[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2403.74 0 2403.94 1 ;
    END
  END mod_bit[49]
  PIN mod_bit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.78 0 482.98 1 ;
    END
  END mod_bit[4]
  PIN mod_bit[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2366.78 0 2366.98 1 ;
    END
  END mod_bit[50]
  PIN mod_bit[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2390.3 0 2390.5 1 ;
    END
  END mod_bit[51]
  PIN mod_bit[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2397.02 0 2397.22 1 ;
    END
  END mod_bit[52]
  PIN mod_bit[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2376.86 0 2377.06 1 ;
    END
  END mod_bit[53]
  PIN mod_bit[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2413.82 0 2414.02 1 ;
    END
  END mod_bit[54]
  PIN mod_bit[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2393.66 0 2393.86 1 ;
    END
  END mod_bit[55]
  PIN mod_bit[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2407.1 0 2407.3 1 ;
    END
  END mod_bit[56]
  PIN mod_bit[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2373.5 0 2373.7 1 ;
    END
  END mod_bit[57]
  PIN mod_bit[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2383.58 0 2383.78 1 ;
    END
  END mod_bit[58]
  PIN mod_bit[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2386.94 0 2387.14 1 ;
    END
  END mod_bit[59]
  PIN mod_bit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.94 0 503.14 1 ;
    END
  END mod_bit[5]
  PIN mod_bit[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2380.22 0 2380.42 1 ;
    END
  END mod_bit[60]
  PIN mod_bit[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2400.38 0 2400.58 1 ;
    END
  END mod_bit[61]
  PIN mod_bit[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2370.14 0 2370.34 1 ;
    END
  END mod_bit[62]
  PIN mod_bit[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2410.46 0 2410.66 1 ;
    END
  END mod_bit[63]
  PIN mod_bit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.98 0 466.18 1 ;
    END
  END mod_bit[6]
  PIN mod_bit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  486.14 0 486.34 1 ;
    END
  END mod_bit[7]
  PIN mod_bit[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.7 0 472.9 1 ;
    END
  END mod_bit[8]
  PIN mod_bit[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  506.3 0 506.5 1 ;
    END
  END mod_bit[9]
  PIN out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2239.1 1253.96 2239.3 1254.96 ;
    END
  END out_clk
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2247.74 1253.96 2247.94 1254.96 ;
    END
  END out_i[0]
  PIN out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2288.06 1253.96 2288.26 1254.96 ;
    END
  END out_i[10]
  PIN out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2290.94 1253.96 2291.14 1254.96 ;
    END
  END out_i[11]
  PIN out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2293.82 1253.96 2294.02 1254.96 ;
    END
  END out_i[12]
  PIN out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2296.7 1253.96 2296.9 1254.96 ;
    END
  END out_i[13]
  PIN out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2299.58 1253.96 2299.78 1254.96 ;
    END
  END out_i[14]
  PIN out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2302.46 1253.96 2302.66 1254.96 ;
    END
  END out_i[15]
  PIN out_i[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2305.34 1253.96 2305.54 1254.96 ;
    END
  END out_i[16]
  PIN out_i[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2308.22 1253.96 2308.42 1254.96 ;
    END
  END out_i[17]
  PIN out_i[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2311.1 1253.96 2311.3 1254.96 ;
    END
  END out_i[18]
  PIN out_i[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2313.98 1253.96 2314.18 1254.96 ;
    END
  END out_i[19]
  PIN out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2250.62 1253.96 2250.82 1254.96 ;
    END
  END out_i[1]
  PIN out_i[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2316.86 1253.96 2317.06 1254.96 ;
    END
  END out_i[20]
  PIN out_i[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2319.74 1253.96 2319.94 1254.96 ;
    END
  END out_i[21]
  PIN out_i[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2322.62 1253.96 2322.82 1254.96 ;
    END
  END out_i[22]
  PIN out_i[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2325.5 1253.96 2325.7 1254.96 ;
    END
  END out_i[23]
  PIN out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2253.5 1253.96 2253.7 1254.96 ;
    END
  END out_i[2]
  PIN out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2256.38 1253.96 2256.58 1254.96 ;
    END
  END out_i[3]
  PIN out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2259.26 1253.96 2259.46 1254.96 ;
    END
  END out_i[4]
  PIN out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2267.9 1253.96 2268.1 1254.96 ;
    END
  END out_i[5]
  PIN out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2276.54 1253.96 2276.74 1254.96 ;
    END
  END out_i[6]
  PIN out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2279.42 1253.96 2279.62 1254.96 ;
    END
  END out_i[7]
  PIN out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2282.3 1253.96 2282.5 1254.96 ;
    END
  END out_i[8]
  PIN out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2285.18 1253.96 2285.38 1254.96 ;
    END
  END out_i[9]
  PIN out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2328.38 1253.96 2328.58 1254.96 ;
    END
  END out_q[0]
  PIN out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2357.18 1253.96 2357.38 1254.96 ;
    END
  END out_q[10]
  PIN out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2360.06 1253.96 2360.26 1254.96 ;
    END
  END out_q[11]
  PIN out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2362.94 1253.96 2363.14 1254.96 ;
    END
  END out_q[12]
  PIN out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2365.82 1253.96 2366.02 1254.96 ;
    END
  END out_q[13]
  PIN out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2368.7 1253.96 2368.9 1254.96 ;
    END
  END out_q[14]
  PIN out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2371.58 1253.96 2371.78 1254.96 ;
    END
  END out_q[15]
  PIN out_q[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2374.46 1253.96 2374.66 1254.96 ;
    END
  END out_q[16]
  PIN out_q[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2377.34 1253.96 2377.54 1254.96 ;
    END
  END out_q[17]
  PIN out_q[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2380.22 1253.96 2380.42 1254.96 ;
    END
  END out_q[18]
  PIN out_q[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2383.1 1253.96 2383.3 1254.96 ;
    END
  END out_q[19]
  PIN out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2331.26 1253.96 2331.46 1254.96 ;
    END
  END out_q[1]
  PIN out_q[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2385.98 1253.96 2386.18 1254.96 ;
    END
  END out_q[20]
  PIN out_q[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2388.86 1253.96 2389.06 1254.96 ;
    END
  END out_q[21]
  PIN out_q[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2391.74 1253.96 2391.94 1254.96 ;
    END
  END out_q[22]
  PIN out_q[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2394.62 1253.96 2394.82 1254.96 ;
    END
  END out_q[23]
  PIN out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2334.14 1253.96 2334.34 1254.96 ;
    END
  END out_q[2]
  PIN out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2337.02 1253.96 2337.22 1254.96 ;
    END
  END out_q[3]
  PIN out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2339.9 1253.96 2340.1 1254.96 ;
    END
  END out_q[4]
  PIN out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2342.78 1253.96 2342.98 1254.96 ;
    END
  END out_q[5]
  PIN out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2345.66 1253.96 2345.86 1254.96 ;
    END
  END out_q[6]
  PIN out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2348.54 1253.96 2348.74 1254.96 ;
    END
  END out_q[7]
  PIN out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2351.42 1253.96 2351.62 1254.96 ;
    END
  END out_q[8]
  PIN out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2354.3 1253.96 2354.5 1254.96 ;
    END
  END out_q[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2241.98 1253.96 2242.18 1254.96 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2244.86 1253.96 2245.06 1254.96 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1444.22 1253.96 1444.42 1254.96 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1432.7 1253.96 1432.9 1254.96 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  698.3 1253.96 698.5 1254.96 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1475.9 1253.96 1476.1 1254.96 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1478.78 1253.96 1478.98 1254.96 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2181.5 1253.96 2181.7 1254.96 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2184.38 1253.96 2184.58 1254.96 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2190.14 1253.96 2190.34 1254.96 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2193.02 1253.96 2193.22 1254.96 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1429.82 1253.96 1430.02 1254.96 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1426.94 1253.96 1427.14 1254.96 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1424.06 1253.96 1424.26 1254.96 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1421.18 1253.96 1421.38 1254.96 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  695.42 1253.96 695.62 1254.96 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  692.54 1253.96 692.74 1254.96 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  686.78 1253.96 686.98 1254.96 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1409.66 1253.96 1409.86 1254.96 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1406.78 1253.96 1406.98 1254.96 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1403.9 1253.96 1404.1 1254.96 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1401.02 1253.96 1401.22 1254.96 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1470.14 1253.96 1470.34 1254.96 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.02 1253.96 1473.22 1254.96 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  606.14 1253.96 606.34 1254.96 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1553.66 1253.96 1553.86 1254.96 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1550.78 1253.96 1550.98 1254.96 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2273.66 1253.96 2273.86 1254.96 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2270.78 1253.96 2270.98 1254.96 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2265.02 1253.96 2265.22 1254.96 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2262.14 1253.96 2262.34 1254.96 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1418.3 1253.96 1418.5 1254.96 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1415.42 1253.96 1415.62 1254.96 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1412.54 1253.96 1412.74 1254.96 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1398.14 1253.96 1398.34 1254.96 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  611.9 1253.96 612.1 1254.96 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  614.78 1253.96 614.98 1254.96 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  617.66 1253.96 617.86 1254.96 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1320.38 1253.96 1320.58 1254.96 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1323.26 1253.96 1323.46 1254.96 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1326.14 1253.96 1326.34 1254.96 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1329.02 1253.96 1329.22 1254.96 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1559.42 1253.96 1559.62 1254.96 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1556.54 1253.96 1556.74 1254.96 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1395.26 1253.96 1395.46 1254.96 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  3.16 1186.86 2876.84 1191.86 ;
        RECT  3.16 1141.5 2876.84 1146.5 ;
        RECT  3.16 1096.14 2876.84 1101.14 ;
        RECT  3.16 1050.78 2876.84 1055.78 ;
        RECT  3.16 1005.42 2876.84 1010.42 ;
        RECT  3.16 960.06 2876.84 965.06 ;
        RECT  3.16 914.7 2876.84 919.7 ;
        RECT  3.16 869.34 2876.84 874.34 ;
        RECT  3.16 823.98 2876.84 828.98 ;
        RECT  3.16 778.62 2876.84 783.62 ;
        RECT  3.16 733.26 2876.84 738.26 ;
        RECT  3.16 687.9 2876.84 692.9 ;
        RECT  3.16 642.54 2876.84 647.54 ;
        RECT  3.16 597.18 2876.84 602.18 ;
        RECT  3.16 551.82 2876.84 556.82 ;
        RECT  3.16 506.46 2876.84 511.46 ;
        RECT  3.16 461.1 2876.84 466.1 ;
        RECT  3.16 415.74 2876.84 420.74 ;
        RECT  3.16 370.38 2876.84 375.38 ;
        RECT  3.16 325.02 2876.84 330.02 ;
        RECT  3.16 279.66 2876.84 284.66 ;
        RECT  3.16 234.3 2876.84 239.3 ;
        RECT  3.16 188.94 2876.84 193.94 ;
        RECT  3.16 143.58 2876.84 148.58 ;
        RECT  3.16 98.22 2876.84 103.22 ;
        RECT  3.16 52.86 2876.84 57.86 ;
      LAYER TopMetal1 ;
        RECT  2791.16 925.6 2795.16 1249.28 ;
        RECT  2791.16 5.68 2795.16 34.65 ;
        RECT  2715.56 925.6 2719.56 1249.28 ;
        RECT  2715.56 5.68 2719.56 34.65 ;
        RECT  2639.96 925.6 2643.96 1249.28 ;
        RECT  2639.96 5.68 2643.96 34.65 ;
        RECT  2564.36 925.6 2568.36 1249.28 ;
        RECT  2564.36 5.68 2568.36 34.65 ;
        RECT  2488.76 925.6 2492.76 1249.28 ;
        RECT  2488.76 5.68 2492.76 34.65 ;
        RECT  2413.16 925.6 2417.16 1249.28 ;
        RECT  2413.16 5.68 2417.16 34.65 ;
        RECT  2337.56 925.6 2341.56 1249.28 ;
        RECT  2337.56 5.68 2341.56 34.65 ;
        RECT  2261.96 925.6 2265.96 1249.28 ;
        RECT  2261.96 5.68 2265.96 34.65 ;
        RECT  2186.36 925.6 2190.36 1249.28 ;
        RECT  2186.36 5.68 2190.36 34.65 ;
        RECT  2110.76 925.6 2114.76 1249.28 ;
        RECT  2110.76 5.68 2114.76 34.65 ;
        RECT  2035.16 925.6 2039.16 1249.28 ;
        RECT  2035.16 5.68 2039.16 34.65 ;
        RECT  1959.56 925.6 1963.56 1249.28 ;
        RECT  1959.56 5.68 1963.56 34.65 ;
        RECT  1883.96 925.6 1887.96 1249.28 ;
        RECT  1883.96 5.68 1887.96 34.65 ;
        RECT  1808.36 925.6 1812.36 1249.28 ;
        RECT  1808.36 5.68 1812.36 34.65 ;
        RECT  1732.76 925.6 1736.76 1249.28 ;
        RECT  1732.76 5.68 1736.76 34.65 ;
        RECT  1657.16 925.6 1661.16 1249.28 ;
        RECT  1657.16 5.68 1661.16 34.65 ;
        RECT  1581.56 925.6 1585.56 1249.28 ;
        RECT  1581.56 5.68 1585.56 34.65 ;
        RECT  1505.96 925.6 1509.96 1249.28 ;
        RECT  1505.96 5.68 1509.96 34.65 ;
        RECT  1430.36 5.68 1434.36 1249.28 ;
        RECT  1354.76 925.6 1358.76 1249.28 ;
        RECT  1354.76 5.68 1358.76 34.65 ;
        RECT  1279.16 925.6 1283.16 1249.28 ;
        RECT  1279.16 5.68 1283.16 34.65 ;
        RECT  1203.56 925.6 1207.56 1249.28 ;
        RECT  1203.56 5.68 1207.56 34.65 ;
        RECT  1127.96 925.6 1131.96 1249.28 ;
        RECT  1127.96 5.68 1131.96 34.65 ;
        RECT  1052.36 925.6 1056.36 1249.28 ;
        RECT  1052.36 5.68 1056.36 34.65 ;
        RECT  976.76 925.6 980.76 1249.28 ;
        RECT  976.76 5.68 980.76 34.65 ;
        RECT  901.16 925.6 905.16 1249.28 ;
        RECT  901.16 5.68 905.16 34.65 ;
        RECT  825.56 925.6 829.56 1249.28 ;
        RECT  825.56 5.68 829.56 34.65 ;
        RECT  749.96 925.6 753.96 1249.28 ;
        RECT  749.96 5.68 753.96 34.65 ;
        RECT  674.36 925.6 678.36 1249.28 ;
        RECT  674.36 5.68 678.36 34.65 ;
        RECT  598.76 925.6 602.76 1249.28 ;
        RECT  598.76 5.68 602.76 34.65 ;
        RECT  523.16 925.6 527.16 1249.28 ;
        RECT  523.16 5.68 527.16 34.65 ;
        RECT  447.56 925.6 451.56 1249.28 ;
        RECT  447.56 5.68 451.56 34.65 ;
        RECT  371.96 925.6 375.96 1249.28 ;
        RECT  371.96 5.68 375.96 34.65 ;
        RECT  296.36 925.6 300.36 1249.28 ;
        RECT  296.36 5.68 300.36 34.65 ;
        RECT  220.76 925.6 224.76 1249.28 ;
        RECT  220.76 5.68 224.76 34.65 ;
        RECT  145.16 925.6 149.16 1249.28 ;
        RECT  145.16 5.68 149.16 34.65 ;
        RECT  69.56 925.6 73.56 1249.28 ;
        RECT  69.56 5.68 73.56 34.65 ;
      LAYER TopMetal2 ;
        RECT  3.16 1244.28 2876.84 1249.28 ;
        RECT  3.16 5.68 2876.84 10.68 ;
      LAYER TopMetal1 ;
        RECT  2871.84 5.68 2876.84 1249.28 ;
        RECT  3.16 5.68 8.16 1249.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  3.16 1209.54 2876.84 1214.54 ;
        RECT  3.16 1164.18 2876.84 1169.18 ;
        RECT  3.16 1118.82 2876.84 1123.82 ;
        RECT  3.16 1073.46 2876.84 1078.46 ;
        RECT  3.16 1028.1 2876.84 1033.1 ;
        RECT  3.16 982.74 2876.84 987.74 ;
        RECT  3.16 937.38 2876.84 942.38 ;
        RECT  3.16 892.02 2876.84 897.02 ;
        RECT  3.16 846.66 2876.84 851.66 ;
        RECT  3.16 801.3 2876.84 806.3 ;
        RECT  3.16 755.94 2876.84 760.94 ;
        RECT  3.16 710.58 2876.84 715.58 ;
        RECT  3.16 665.22 2876.84 670.22 ;
        RECT  3.16 619.86 2876.84 624.86 ;
        RECT  3.16 574.5 2876.84 579.5 ;
        RECT  3.16 529.14 2876.84 534.14 ;
        RECT  3.16 483.78 2876.84 488.78 ;
        RECT  3.16 438.42 2876.84 443.42 ;
        RECT  3.16 393.06 2876.84 398.06 ;
        RECT  3.16 347.7 2876.84 352.7 ;
        RECT  3.16 302.34 2876.84 307.34 ;
        RECT  3.16 256.98 2876.84 261.98 ;
        RECT  3.16 211.62 2876.84 216.62 ;
        RECT  3.16 166.26 2876.84 171.26 ;
        RECT  3.16 120.9 2876.84 125.9 ;
        RECT  3.16 75.54 2876.84 80.54 ;
        RECT  3.16 30.18 2876.84 35.18 ;
      LAYER TopMetal1 ;
        RECT  2828.96 925.6 2832.96 1249.28 ;
        RECT  2828.96 5.68 2832.96 35.18 ;
        RECT  2753.36 925.6 2757.36 1249.28 ;
        RECT  2753.36 5.68 2757.36 35.18 ;
        RECT  2677.76 925.6 2681.76 1249.28 ;
        RECT  2677.76 5.68 2681.76 35.18 ;
        RECT  2602.16 925.6 2606.16 1249.28 ;
        RECT  2602.16 5.68 2606.16 35.18 ;
        RECT  2526.56 925.6 2530.56 1249.28 ;
        RECT  2526.56 5.68 2530.56 35.18 ;
        RECT  2450.96 925.6 2454.96 1249.28 ;
        RECT  2450.96 5.68 2454.96 35.18 ;
        RECT  2375.36 925.6 2379.36 1249.28 ;
        RECT  2375.36 5.68 2379.36 35.18 ;
        RECT  2299.76 925.6 2303.76 1249.28 ;
        RECT  2299.76 5.68 2303.76 35.18 ;
        RECT  2224.16 925.6 2228.16 1249.28 ;
        RECT  2224.16 5.68 2228.16 35.18 ;
        RECT  2148.56 5.68 2152.56 1249.28 ;
        RECT  2072.96 925.6 2076.96 1249.28 ;
        RECT  2072.96 5.68 2076.96 35.18 ;
        RECT  1997.36 925.6 2001.36 1249.28 ;
        RECT  1997.36 5.68 2001.36 35.18 ;
        RECT  1921.76 925.6 1925.76 1249.28 ;
        RECT  1921.76 5.68 1925.76 35.18 ;
        RECT  1846.16 925.6 1850.16 1249.28 ;
        RECT  1846.16 5.68 1850.16 35.18 ;
        RECT  1770.56 925.6 1774.56 1249.28 ;
        RECT  1770.56 5.68 1774.56 35.18 ;
        RECT  1694.96 925.6 1698.96 1249.28 ;
        RECT  1694.96 5.68 1698.96 35.18 ;
        RECT  1619.36 925.6 1623.36 1249.28 ;
        RECT  1619.36 5.68 1623.36 35.18 ;
        RECT  1543.76 925.6 1547.76 1249.28 ;
        RECT  1543.76 5.68 1547.76 35.18 ;
        RECT  1468.16 925.6 1472.16 1249.28 ;
        RECT  1468.16 5.68 1472.16 35.18 ;
        RECT  1392.56 925.6 1396.56 1249.28 ;
        RECT  1392.56 5.68 1396.56 35.18 ;
        RECT  1316.96 925.6 1320.96 1249.28 ;
        RECT  1316.96 5.68 1320.96 35.18 ;
        RECT  1241.36 925.6 1245.36 1249.28 ;
        RECT  1241.36 5.68 1245.36 35.18 ;
        RECT  1165.76 925.6 1169.76 1249.28 ;
        RECT  1165.76 5.68 1169.76 35.18 ;
        RECT  1090.16 925.6 1094.16 1249.28 ;
        RECT  1090.16 5.68 1094.16 35.18 ;
        RECT  1014.56 925.6 1018.56 1249.28 ;
        RECT  1014.56 5.68 1018.56 35.18 ;
        RECT  938.96 925.6 942.96 1249.28 ;
        RECT  938.96 5.68 942.96 35.18 ;
        RECT  863.36 925.6 867.36 1249.28 ;
        RECT  863.36 5.68 867.36 35.18 ;
        RECT  787.76 925.6 791.76 1249.28 ;
        RECT  787.76 5.68 791.76 35.18 ;
        RECT  712.16 5.68 716.16 1249.28 ;
        RECT  636.56 925.6 640.56 1249.28 ;
        RECT  636.56 5.68 640.56 35.18 ;
        RECT  560.96 925.6 564.96 1249.28 ;
        RECT  560.96 5.68 564.96 35.18 ;
        RECT  485.36 925.6 489.36 1249.28 ;
        RECT  485.36 5.68 489.36 35.18 ;
        RECT  409.76 925.6 413.76 1249.28 ;
        RECT  409.76 5.68 413.76 35.18 ;
        RECT  334.16 925.6 338.16 1249.28 ;
        RECT  334.16 5.68 338.16 35.18 ;
        RECT  258.56 925.6 262.56 1249.28 ;
        RECT  258.56 5.68 262.56 35.18 ;
        RECT  182.96 925.6 186.96 1249.28 ;
        RECT  182.96 5.68 186.96 35.18 ;
        RECT  107.36 925.6 111.36 1249.28 ;
        RECT  107.36 5.68 111.36 35.18 ;
        RECT  31.76 925.6 35.76 1249.28 ;
        RECT  31.76 5.68 35.76 35.18 ;
      LAYER TopMetal2 ;
        RECT  13.16 1234.28 2866.84 1239.28 ;
        RECT  13.16 15.68 2866.84 20.68 ;
      LAYER TopMetal1 ;
        RECT  2861.84 15.68 2866.84 1239.28 ;
        RECT  13.16 15.68 18.16 1239.28 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER Metal2 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER Metal3 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER Metal4 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER Metal5 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER TopMetal1 ;
     RECT  3.16 0 2876.84 1254.96 ;
    LAYER TopMetal2 ;
     RECT  3.16 0 2876.84 1254.96 ;
  END
END cwbf_top
END LIBRARY
