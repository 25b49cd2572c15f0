# =============================================================================
# floorplan_good_top.def : base top level that meets the floorplan targets
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 501984 207900 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 9296 BY 770 STEP 54 270 ;

COMPONENTS 23 ;
- u_bank0 l2c_bank + FIXED ( 0 109900 ) N ;
- u_bank1 l2c_bank + FIXED ( 305984 109900 ) FN ;
- u_bank2 l2c_bank + FIXED ( 0 0 ) FS ;
- u_bank3 l2c_bank + FIXED ( 305984 0 ) S ;
- u_walk l2c_walk + FIXED ( 208000 0 ) N ;
- u_journal/u_batch0/u_macro fakeram_256x64 + FIXED ( 230000 140000 ) N + HALO 2000 2000 2000 2000 ;
- u_journal/u_batch1/u_macro fakeram_256x64 + FIXED ( 256000 140000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra0 fakeram_256x64 + FIXED ( 200000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra1 fakeram_256x64 + FIXED ( 213000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra2 fakeram_256x64 + FIXED ( 226000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra3 fakeram_256x64 + FIXED ( 239000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra4 fakeram_256x64 + FIXED ( 252000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra5 fakeram_256x64 + FIXED ( 265000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra6 fakeram_256x64 + FIXED ( 278000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra7 fakeram_256x64 + FIXED ( 291000 20000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra8 fakeram_256x64 + FIXED ( 200000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra9 fakeram_256x64 + FIXED ( 213000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra10 fakeram_256x64 + FIXED ( 226000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra11 fakeram_256x64 + FIXED ( 239000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra12 fakeram_256x64 + FIXED ( 252000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra13 fakeram_256x64 + FIXED ( 265000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra14 fakeram_256x64 + FIXED ( 278000 70000 ) N + HALO 2000 2000 2000 2000 ;
- u_extra15 fakeram_256x64 + FIXED ( 291000 70000 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS

PINS 21 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 100000 ) N ;
- req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 100048 ) N ;
- req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 100096 ) N ;
- req_data[127] + NET req_data[127] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 104000 ) N ;
- ext_valid + NET ext_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 501984 100000 ) N ;
- ext_ready + NET ext_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -48 -12 ) ( 0 12 ) + PLACED ( 501984 100048 ) N ;
- ext_data[0] + NET ext_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 501984 100096 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 220000 0 ) N ;
- axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 230000 0 ) N ;
- axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 240000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 240000 207900 ) N ;
- clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 241000 207900 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 242000 207900 ) N ;
- rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 243000 207900 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 250000 207900 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 251000 207900 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 260000 207900 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 261000 207900 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 262000 207900 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 263000 207900 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS

NETS 0 ;
END NETS

END DESIGN
