# =============================================================================
# floorplan_bad_walk_channel.def : walk 2.4 um east, 14.06 um from u_bank2
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 591216 246360 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10908 BY 904 STEP 54 270 ;

COMPONENTS 7 ;
- u_bank0 l2c_bank + FIXED ( 1104 129024 ) N ;
- u_bank1 l2c_bank + FIXED ( 403464 129024 ) FN ;
- u_bank2 l2c_bank + FIXED ( 1104 1092 ) FS ;
- u_bank3 l2c_bank + FIXED ( 403464 1092 ) S ;
- u_walk l2c_walk + FIXED ( 201792 1104 ) N ;
- u_journal/u_batch0/u_macro fakeram_256x64 + FIXED ( 187758 203040 ) FN + HALO 2000 2000 2000 2000 ;
- u_journal/u_batch1/u_macro fakeram_256x64 + FIXED ( 386694 203040 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS

PINS 21 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 117240 ) N ;
- req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 117288 ) N ;
- req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 117336 ) N ;
- req_data[127] + NET req_data[127] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 122760 ) N ;
- ext_valid + NET ext_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 591216 117240 ) N ;
- ext_ready + NET ext_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -48 -12 ) ( 0 12 ) + PLACED ( 591216 117288 ) N ;
- ext_data[0] + NET ext_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 591216 117336 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 220000 0 ) N ;
- axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 230000 0 ) N ;
- axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 240000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 240000 246360 ) N ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 241000 246360 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 242000 246360 ) N ;
- rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 243000 246360 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 250000 246360 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 251000 246360 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 260000 246360 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 261000 246360 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 262000 246360 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 263000 246360 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS

NETS 0 ;
END NETS

END DESIGN
