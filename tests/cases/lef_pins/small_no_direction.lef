VERSION 5.8 ;
MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 10 79.5 10.14 80 ;
    END
  END clk
  PIN data_out
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.5 40 100 40.3 ;
    END
  END data_out
END small
END LIBRARY
