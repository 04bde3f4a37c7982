VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 146880 ) ;
COMPONENTS 8 ;
    - u_slice0 prc_slice + FIXED ( 2976 31860 ) N ;
    - u_slice1 prc_slice + FIXED ( 122976 31860 ) N ;
    - u_slice2 prc_slice + FIXED ( 242976 31860 ) N ;
    - u_slice3 prc_slice + FIXED ( 362976 31860 ) N ;
    - u_slice4 prc_slice + FIXED ( 482976 31860 ) N ;
    - u_slice5 prc_slice + FIXED ( 602976 31860 ) N ;
    - u_slice6 prc_slice + FIXED ( 722976 31860 ) N ;
    - u_slice7 prc_slice + FIXED ( 842976 31860 ) N ;
END COMPONENTS
PINS 32 ;
    - ant0_first + NET ant0_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 4572 146736 ) N ;
    - ant0_valid + NET ant0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 6636 146736 ) N ;
    - ant0_data[0] + NET ant0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 8700 146736 ) N ;
    - ant0_data[1] + NET ant0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 10764 146736 ) N ;
    - ant1_first + NET ant1_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 124572 146736 ) N ;
    - ant1_valid + NET ant1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 126636 146736 ) N ;
    - ant1_data[0] + NET ant1_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 128700 146736 ) N ;
    - ant1_data[1] + NET ant1_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 130764 146736 ) N ;
    - ant2_first + NET ant2_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 244572 146736 ) N ;
    - ant2_valid + NET ant2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 246636 146736 ) N ;
    - ant2_data[0] + NET ant2_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 248700 146736 ) N ;
    - ant2_data[1] + NET ant2_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 250764 146736 ) N ;
    - ant3_first + NET ant3_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 364572 146736 ) N ;
    - ant3_valid + NET ant3_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 366636 146736 ) N ;
    - ant3_data[0] + NET ant3_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 368700 146736 ) N ;
    - ant3_data[1] + NET ant3_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 370764 146736 ) N ;
    - ant4_first + NET ant4_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 484572 146736 ) N ;
    - ant4_valid + NET ant4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 486636 146736 ) N ;
    - ant4_data[0] + NET ant4_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 488700 146736 ) N ;
    - ant4_data[1] + NET ant4_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 490764 146736 ) N ;
    - ant5_first + NET ant5_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 604572 146736 ) N ;
    - ant5_valid + NET ant5_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 606636 146736 ) N ;
    - ant5_data[0] + NET ant5_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 608700 146736 ) N ;
    - ant5_data[1] + NET ant5_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 610764 146736 ) N ;
    - ant6_first + NET ant6_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 724572 146736 ) N ;
    - ant6_valid + NET ant6_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 726636 146736 ) N ;
    - ant6_data[0] + NET ant6_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 728700 146736 ) N ;
    - ant6_data[1] + NET ant6_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 730764 146736 ) N ;
    - ant7_first + NET ant7_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 844572 146736 ) N ;
    - ant7_valid + NET ant7_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 846636 146736 ) N ;
    - ant7_data[0] + NET ant7_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 848700 146736 ) N ;
    - ant7_data[1] + NET ant7_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 850764 146736 ) N ;
END PINS
END DESIGN
