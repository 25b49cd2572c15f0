# =============================================================================
# floorplan_bad_keepout.def : data macro without a keep-out
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 98010 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 2296 BY 363 STEP 54 270 ;

COMPONENTS 19 ;
- u_data0/u_macro fakeram_256x128 + FIXED ( 0 7000 ) FN + HALO 2000 2000 2000 2000 ;
- u_data1/u_macro fakeram_256x128 + FIXED ( 22720 7000 ) FN + HALO 2000 2000 2000 2000 ;
- u_data2/u_macro fakeram_256x128 + FIXED ( 45440 7000 ) FN ;
- u_data3/u_macro fakeram_256x128 + FIXED ( 68160 7000 ) FN + HALO 2000 2000 2000 2000 ;
- u_tags/u_macro fakeram_256x64 + FIXED ( 90880 7000 ) FN + HALO 2000 2000 2000 2000 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 110160 10260 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 110160 80190 ) N ;
- u_scan0_first SDFHx1_ASAP7_75t_R + PLACED ( 111240 20250 ) N ;
- u_scan0_second SDFHx1_ASAP7_75t_R + PLACED ( 112752 20250 ) N ;
- u_scan0_buffer BUFx2_ASAP7_75t_R + PLACED ( 114264 20250 ) N ;
- u_scan1_first SDFHx1_ASAP7_75t_R + PLACED ( 111240 22950 ) N ;
- u_scan1_second SDFHx1_ASAP7_75t_R + PLACED ( 112752 22950 ) N ;
- u_scan1_buffer BUFx2_ASAP7_75t_R + PLACED ( 114264 22950 ) N ;
- u_scan2_first SDFHx1_ASAP7_75t_R + PLACED ( 111240 25650 ) N ;
- u_scan2_second SDFHx1_ASAP7_75t_R + PLACED ( 112752 25650 ) N ;
- u_scan2_buffer BUFx2_ASAP7_75t_R + PLACED ( 114264 25650 ) N ;
- u_scan3_first SDFHx1_ASAP7_75t_R + PLACED ( 111240 28350 ) N ;
- u_scan3_second SDFHx1_ASAP7_75t_R + PLACED ( 112752 28350 ) N ;
- u_scan3_buffer BUFx2_ASAP7_75t_R + PLACED ( 114264 28350 ) N ;
END COMPONENTS

PINS 17 ;
- acc_valid + NET acc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 124000 20000 ) N ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 124000 20048 ) N ;
- fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -48 -12 ) ( 0 12 ) + PLACED ( 124000 20096 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 112000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 113000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 114000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 115000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 116000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 116500 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 117000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 117500 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 118000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 118500 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 119000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 119500 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

NETS 16 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan0_first SI ) ;
- u_scan0_first/QN ( u_scan0_first QN ) ( u_scan0_second SI ) ;
- u_scan0_second/QN ( u_scan0_second QN ) ( u_scan0_buffer A ) ;
- scan_out[0] ( u_scan0_buffer Y ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan1_first SI ) ;
- u_scan1_first/QN ( u_scan1_first QN ) ( u_scan1_second SI ) ;
- u_scan1_second/QN ( u_scan1_second QN ) ( u_scan1_buffer A ) ;
- scan_out[1] ( u_scan1_buffer Y ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_scan2_first SI ) ;
- u_scan2_first/QN ( u_scan2_first QN ) ( u_scan2_second SI ) ;
- u_scan2_second/QN ( u_scan2_second QN ) ( u_scan2_buffer A ) ;
- scan_out[2] ( u_scan2_buffer Y ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_scan3_first SI ) ;
- u_scan3_first/QN ( u_scan3_first QN ) ( u_scan3_second SI ) ;
- u_scan3_second/QN ( u_scan3_second QN ) ( u_scan3_buffer A ) ;
- scan_out[3] ( u_scan3_buffer Y ) ( PIN scan_out[3] ) ;
END NETS

END DESIGN
