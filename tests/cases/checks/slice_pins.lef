VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO prc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.000 BY 112.860 ;
  SYMMETRY X Y ;
  PIN ant_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.584 112.776 1.608 112.860 ;
    END
  END ant_first
  PIN ant_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.648 112.776 3.672 112.860 ;
    END
  END ant_valid
  PIN ant_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.712 112.776 5.736 112.860 ;
    END
  END ant_data[0]
  PIN ant_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 112.776 7.800 112.860 ;
    END
  END ant_data[1]
END prc_slice

END LIBRARY
