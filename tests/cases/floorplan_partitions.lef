# =============================================================================
# floorplan_partitions.lef : base partition outlines for the floorplan cases
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2c_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 196.000 BY 98.000 ;
  SYMMETRY X Y ;
  PIN acc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 195.952 20.000 196.000 20.024 ;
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
  SIZE 86.000 BY 98.000 ;
  SYMMETRY X Y ;
  PIN miss_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 40.000 97.952 40.024 98.000 ;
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
