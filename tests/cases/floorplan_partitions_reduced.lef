# =============================================================================
# floorplan_partitions_reduced.lef : reduced partition outlines for the cases
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2c_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 197.424 BY 109.940 ;
  SYMMETRY X Y ;
  PIN acc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 197.376 20.000 197.424 20.024 ;
    END
  END acc_valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 180.000 0.000 180.024 0.048 ;
    END
  END clk
END l2c_bank

MACRO l2c_walk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 183.816 BY 109.940 ;
  SYMMETRY X Y ;
  PIN miss_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.000 109.892 40.024 109.940 ;
    END
  END miss_valid
  PIN axi_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.000 0.000 20.024 0.048 ;
    END
  END axi_arvalid
END l2c_walk

END LIBRARY
