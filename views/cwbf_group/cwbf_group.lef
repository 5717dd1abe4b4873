VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cwbf_group
  FOREIGN cwbf_group 0 0 ;
  CLASS BLOCK ;
  SIZE 682.56 BY 884.52 ;
  PIN beam_sum[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  590.3 883.8 590.5 884.52 ;
    END
  END beam_sum[0]
  PIN beam_sum[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.74 883.8 435.94 884.52 ;
    END
  END beam_sum[1]
  PIN beam_sum[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.1 883.8 439.3 884.52 ;
    END
  END beam_sum[2]
  PIN beam_sum[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.46 883.8 442.66 884.52 ;
    END
  END beam_sum[3]
  PIN beam_sum[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  445.82 883.8 446.02 884.52 ;
    END
  END beam_sum[4]
  PIN beam_sum[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  449.18 883.8 449.38 884.52 ;
    END
  END beam_sum[5]
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  452.54 883.8 452.74 884.52 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  455.9 883.8 456.1 884.52 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.26 883.8 459.46 884.52 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.62 883.8 462.82 884.52 ;
    END
  END cfg_addr[3]
  PIN cfg_apply
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.98 883.8 466.18 884.52 ;
    END
  END cfg_apply
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 883.8 469.54 884.52 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.7 883.8 472.9 884.52 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 883.8 476.26 884.52 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.42 883.8 479.62 884.52 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.78 883.8 482.98 884.52 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  486.14 883.8 486.34 884.52 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  489.5 883.8 489.7 884.52 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.86 883.8 493.06 884.52 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  496.22 883.8 496.42 884.52 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  499.58 883.8 499.78 884.52 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.94 883.8 503.14 884.52 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  506.3 883.8 506.5 884.52 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.66 883.8 509.86 884.52 ;
    END
  END cfg_rdata[9]
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.02 883.8 513.22 884.52 ;
    END
  END cfg_valid
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.38 883.8 516.58 884.52 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.74 883.8 519.94 884.52 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  523.1 883.8 523.3 884.52 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  526.46 883.8 526.66 884.52 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  529.82 883.8 530.02 884.52 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.18 883.8 533.38 884.52 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.54 883.8 536.74 884.52 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  539.9 883.8 540.1 884.52 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  543.26 883.8 543.46 884.52 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  546.62 883.8 546.82 884.52 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  549.98 883.8 550.18 884.52 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  553.34 883.8 553.54 884.52 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  556.7 883.8 556.9 884.52 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  560.06 883.8 560.26 884.52 ;
    END
  END cfg_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  563.42 883.8 563.62 884.52 ;
    END
  END clk
  PIN clk_d2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  566.78 883.8 566.98 884.52 ;
    END
  END clk_d2
  PIN mod_bit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  486.14 0 486.34 0.72 ;
    END
  END mod_bit[0]
  PIN mod_bit[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.98 0 466.18 0.72 ;
    END
  END mod_bit[10]
  PIN mod_bit[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.62 0 462.82 0.72 ;
    END
  END mod_bit[11]
  PIN mod_bit[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 0 469.54 0.72 ;
    END
  END mod_bit[12]
  PIN mod_bit[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  449.18 0 449.38 0.72 ;
    END
  END mod_bit[13]
  PIN mod_bit[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.42 0 479.62 0.72 ;
    END
  END mod_bit[14]
  PIN mod_bit[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.1 0 439.3 0.72 ;
    END
  END mod_bit[15]
  PIN mod_bit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  445.82 0 446.02 0.72 ;
    END
  END mod_bit[1]
  PIN mod_bit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.78 0 482.98 0.72 ;
    END
  END mod_bit[2]
  PIN mod_bit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.26 0 459.46 0.72 ;
    END
  END mod_bit[3]
  PIN mod_bit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  452.54 0 452.74 0.72 ;
    END
  END mod_bit[4]
  PIN mod_bit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.7 0 472.9 0.72 ;
    END
  END mod_bit[5]
  PIN mod_bit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.74 0 435.94 0.72 ;
    END
  END mod_bit[6]
  PIN mod_bit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  455.9 0 456.1 0.72 ;
    END
  END mod_bit[7]
  PIN mod_bit[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.46 0 442.66 0.72 ;
    END
  END mod_bit[8]
  PIN mod_bit[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 0 476.26 0.72 ;
    END
  END mod_bit[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  570.14 883.8 570.34 884.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  573.5 883.8 573.7 884.52 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  667.58 883.8 667.78 884.52 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  664.22 883.8 664.42 884.52 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  660.86 883.8 661.06 884.52 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.5 883.8 657.7 884.52 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  576.86 883.8 577.06 884.52 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  580.22 883.8 580.42 884.52 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.58 883.8 583.78 884.52 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  586.94 883.8 587.14 884.52 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  654.14 883.8 654.34 884.52 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  622.1 3.15 624.3 881.37 ;
        RECT  546.5 3.15 548.7 881.37 ;
        RECT  470.9 3.15 473.1 881.37 ;
        RECT  395.3 3.56 397.5 880.96 ;
        RECT  319.7 3.56 321.9 880.96 ;
        RECT  244.1 3.56 246.3 880.96 ;
        RECT  168.5 3.56 170.7 880.96 ;
        RECT  92.9 3.56 95.1 880.96 ;
        RECT  17.3 3.56 19.5 880.96 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  659.9 3.56 662.1 880.96 ;
        RECT  584.3 3.56 586.5 880.96 ;
        RECT  508.7 3.56 510.9 880.96 ;
        RECT  433.1 3.56 435.3 880.96 ;
        RECT  357.5 3.56 359.7 880.96 ;
        RECT  281.9 3.56 284.1 880.96 ;
        RECT  206.3 3.56 208.5 880.96 ;
        RECT  130.7 3.56 132.9 880.96 ;
        RECT  55.1 3.56 57.3 880.96 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  4.8 0 677.905 884.52 ;
    LAYER Metal2 ;
     RECT  4.8 0 677.905 884.52 ;
    LAYER Metal3 ;
     RECT  4.8 0 677.905 884.52 ;
    LAYER Metal4 ;
     RECT  4.8 0 677.905 884.52 ;
    LAYER Metal5 ;
     RECT  4.8 0 677.905 884.52 ;
    LAYER TopMetal1 ;
     RECT  4.8 0 677.905 884.52 ;
  END
END cwbf_group
END LIBRARY
