# Test input for flow/sram_antenna_lef.py: an input whose own ratio reaches the limit
VERSION 5.8 ;
MACRO TESTRAM
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN A[0]
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 10 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2 LAYER Metal2 ;
      ANTENNAMAXAREACAR 200 LAYER Metal2 ;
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
