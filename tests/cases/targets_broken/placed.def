# check_targets must fail on this design: the core is square and too full, the
# keep-out is off its place and crossed by a rail, bank 0 faces the wrong way,
# dec_valid[0] sits on the south edge and rob_ret_valid on M8, one chain crosses
# from clk to hclk and ends on a synchronizer's first stage, eight chains are
# missing, and half of the cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 101790 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_log.g_bank\[0\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 2160 15000 ) N ;
    - u_log.g_bank\[1\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 96088 15000 ) N ;
    - u_log.g_bank\[2\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 2160 33800 ) FN ;
    - u_log.g_bank\[3\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 96088 33800 ) N ;
    - u_log.g_bank\[4\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 2160 52600 ) FN ;
    - u_log.g_bank\[5\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 96088 52600 ) N ;
    - u_log.g_bank\[6\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 2160 71400 ) FN ;
    - u_log.g_bank\[7\].u_bank.u_ram fakeregfile_32x46 + FIXED ( 96088 71400 ) N ;
    - u_decode.a_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - u_ahb.b_reg SDFHx1_ASAP7_75t_SL + PLACED ( 31350 30000 ) N ;
    - u_free.c_reg SDFHx1_ASAP7_75t_SL + PLACED ( 50000 50000 ) N ;
    - u_cdc.u_req_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 32700 30000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 40 8000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 40 9000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 40 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 40 11000 ) N ;
    - dec_valid[0] + NET dec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 30000 40 ) N ;
    - dsp_valid[0] + NET dsp_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 20000 40 ) N ;
    - rob_ret_valid + NET rob_ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 0 ) ( 12 48 ) + FIXED ( 104280 50000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 0 ) ( 12 48 ) + FIXED ( 40 90000 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 20000 60000 ) ( 32000 72000 ) ;
    - LAYER M2 RECT ( 20000 60000 ) ( 32000 72000 ) ;
    - LAYER M3 RECT ( 20000 60000 ) ( 32000 72000 ) ;
    - LAYER M4 RECT ( 20000 60000 ) ( 32000 72000 ) ;
    - PLACEMENT RECT ( 20000 60000 ) ( 32000 72000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 66150 ) ( 102160 66150 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( u_decode.a_reg CLK ) ( u_free.c_reg CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_ahb.b_reg CLK ) ( u_cdc.u_req_sync.meta CLK ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_decode.a_reg SI ) + USE SIGNAL ;
    - a ( u_decode.a_reg QN ) ( u_ahb.b_reg SI ) + USE SIGNAL ;
    - b ( u_ahb.b_reg QN ) ( u_cdc.u_req_sync.meta SI ) + USE SIGNAL ;
    - d ( PIN dec_valid[0] ) ( u_cdc.u_req_sync.meta D ) + USE SIGNAL ;
    - s ( u_cdc.u_req_sync.meta QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
