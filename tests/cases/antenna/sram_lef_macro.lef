# Test input for flow/sram_antenna_lef.py: an input with its own ratio of 50, one with
# two gate areas and ratios of 20 and 40, and an output without a ratio
VERSION 5.8 ;
MACRO TESTRAM
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN A[0]
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 10 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2 LAYER Metal2 ;
      ANTENNAMAXAREACAR 50 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 1 0 1.26 0.26 ;
    END
  END A[0]
  PIN EN
    DIRECTION INPUT ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1 LAYER Metal1 ;
      ANTENNAGATEAREA 2 LAYER Metal2 ;
      ANTENNAMAXAREACAR 20 LAYER Metal1 ;
      ANTENNAMAXAREACAR 40 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 2 0 2.26 0.26 ;
    END
  END EN
  PIN Q
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 3 0 3.26 0.26 ;
    END
  END Q
END TESTRAM
END LIBRARY
