VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cwbf_group
  CLASS BLOCK ;
  SIZE 682.56 BY 884.52 ;
  PIN mod_bit[0]
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT  486.14 0 486.34 0.72 ;
    END
  END mod_bit[0]
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT  563.42 883.8 563.62 884.52 ;
    END
  END clk
  PIN clk_d2
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT  566.42 883.8 566.62 884.52 ;
    END
  END clk_d2
END cwbf_group

MACRO sg13g2_buf_4
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_buf_4

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
END sg13g2_slgcp_1

END LIBRARY
