# Test input for flow/sram_antenna_lef.py: two routing layers with one cumulative limit
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  ANTENNACUMAREARATIO 200 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  ANTENNAAREARATIO 20 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  ANTENNACUMAREARATIO 200 ;
END Metal2
END LIBRARY
