VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xbr_top
  FOREIGN xbr_top 0 0 ;
  CLASS BLOCK ;
  SIZE 210 BY 170 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.7254 LAYER TopMetal1 ;
    PORT
      LAYER TopMetal1 ;
        RECT  103.5 83.5 106.5 86.5 ;
    END
  END clk
  PIN link0_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 100.1 1.2 100.3 ;
    END
  END link0_rx_valid
  PIN link1_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.1 1.2 20.3 ;
    END
  END link1_rx_valid
  PIN link0_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.1 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 60.1 1.2 60.3 ;
    END
  END link0_tx_valid
  PIN link0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  208.8 60.1 210 60.3 ;
    END
  END link0_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1 70 209 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  1 120 209 130 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 210 170 ;
    LAYER Metal2 ;
     RECT  0 0 210 170 ;
    LAYER Metal3 ;
     RECT  0 0 210 170 ;
    LAYER Metal4 ;
     RECT  0 0 210 170 ;
    LAYER Metal5 ;
     RECT  0 0 210 170 ;
    LAYER TopMetal1 ;
     RECT  0 0 210 83.5 ;
     RECT  0 86.5 210 170 ;
     RECT  0 83.5 103.5 86.5 ;
     RECT  106.5 83.5 210 86.5 ;
    LAYER TopMetal2 ;
     RECT  0 0 210 70 ;
     RECT  108 80 210 84 ;
     RECT  0 84 102 120 ;
     RECT  102 88 108 120 ;
     RECT  108 84 210 120 ;
     RECT  0 130 210 170 ;
     RECT  0 70 1 80 ;
     RECT  209 70 210 80 ;
     RECT  0 120 1 130 ;
     RECT  209 120 210 130 ;
  END
END xbr_top

END LIBRARY
