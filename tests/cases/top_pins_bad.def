# Top pins out of place, one rule each
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lombok_aqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 6 ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 0 ) ( 36 144 ) + PLACED ( 40000 60000 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 0 ) ( 36 144 ) + PLACED ( 50000 60000 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 0 ) ( 36 144 ) + PLACED ( 95000 60000 ) N ;
    - dep_valid + NET dep_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 0 ) ( 36 144 ) + PLACED ( 0 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 0 ;
END NETS
END DESIGN
