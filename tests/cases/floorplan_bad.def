# ============================================================================
# floorplan_bad.def
# Slice floorplan with planted faults for the floorplan check
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125280 186840 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 186030 FS DO 2300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_queue_bank0_low fakeram7_64x256 + FIXED ( 540 109800 ) FN + HALO 1080 540 1080 540 ;
    - u_queue_bank1_low fakeram7_64x256 + FIXED ( 540 63000 ) FN + HALO 1080 540 1080 540 ;
    - u_tag_lines fakeram7_64x256 + FIXED ( 540 16200 ) N + HALO 1080 540 1080 540 ;
    - u_queue_mask fakeregfile_128x64 + FIXED ( 116380 123000 ) N ;
    - u_queue_bank0_high fakeram7_64x256 + FIXED ( 91490 76200 ) N + HALO 1080 540 1080 540 ;
    - u_queue_bank1_high fakeram7_64x256 + FIXED ( 91490 29400 ) N + HALO 1080 540 1080 540 ;
    - u_in_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 180000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 3 ;
    - l2_data[0] + NET l2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 1164 186740 ) N ;
    - ch_wr_data[0] + NET ch_wr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 40000 ) N ;
    - mclk + NET mclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 176000 ) N ;
END PINS
NETS 3 ;
    - l2_data[0] ( PIN l2_data[0] ) ( u_in_reg D ) + USE SIGNAL ;
    - ch_wr_data[0] ( PIN ch_wr_data[0] ) ( u_in_reg QN ) + USE SIGNAL ;
    - mclk ( PIN mclk ) ( u_in_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
