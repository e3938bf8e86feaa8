# Bank floorplan that breaks the plan's rules, for scripts/check_floorplan.py.
# The check must fail on it, and on each of these:
#   utilization      two cells in the whole core
#   pin sides        cor_valid on the north edge, res_valid on the west edge
#   pin table        the same two pins away from the spine window, the rest missing
#   pin layers       clk on M7, above the bank's M6
#   macro rules      u_mem0 unmirrored in the western column (faces the edge),
#                    u_mem1 turned by 90 degrees, u_mem3 off the site grid
#   scan             a plain DFFHQNx1 left, chain 1 missing, one scan flop off chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54972 118800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 976 BY 432 STEP 54 270 ;
COMPONENTS 8 ;
    - u_mem0 fakeregfile_128x64 + FIXED ( 1080 58320 ) N ;
    - u_mem1 fakeregfile_128x64 + FIXED ( 1080 23760 ) W ;
    - u_mem2 fakeregfile_128x64 + FIXED ( 45522 58320 ) N ;
    - u_mem3 fakeregfile_128x64 + FIXED ( 45530 23760 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 100000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 21000 100000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 22000 100000 ) N ;
    - flop_d DFFHQNx1_ASAP7_75t_L + PLACED ( 23000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 96 )
        + FIXED ( 27012 118800 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 28020 118800 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 28500 118800 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 29028 118800 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 29508 118800 ) S ;
    - cor_valid + NET cor_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 30012 118800 ) S ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 96 12 )
        + FIXED ( 0 60012 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 3000 ) ( 53892 3000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 3384 ) ( 53892 3384 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - q_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - q_b ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
