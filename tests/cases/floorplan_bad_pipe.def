VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irl_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104976 99900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1944 BY 370 STEP 54 270 ;
COMPONENTS 10 ;
- g_row\[0\].u_sketch_row.u_sram.u_macro fakeregfile_128x64 + FIXED ( 20000 66300 ) N ;
- g_row\[1\].u_sketch_row.u_sram.u_macro fakeregfile_128x64 + FIXED ( 31000 66300 ) N ;
- g_row\[2\].u_sketch_row.u_sram.u_macro fakeregfile_128x64 + FIXED ( 60000 91540 ) E ;
- g_row\[3\].u_sketch_row.u_sram.u_macro fakeregfile_128x64 + FIXED ( 89000 66300 ) N ;
- u_source_table.u_bucket_sram.u_macro fakeregfile_128x64 + FIXED ( 14000 0 ) N ;
- u_source_table.u_profile_sram.u_macro fakeram7_64x28 + FIXED ( 37000 0 ) N ;
- u_destination_table.u_bucket_sram.u_macro fakeregfile_128x64 + FIXED ( 66000 0 ) N ;
- u_destination_table.u_profile_sram.u_macro fakeram7_64x28 + FIXED ( 89000 0 ) N ;
- u_hash.sum_reg SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 104976 50000 ) N ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 104976 40000 ) N ;
- verdict_valid + NET verdict_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 41000 ) N ;
- agg_grant + NET agg_grant + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 104976 60000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 70000 ) N ;
END PINS
BLOCKAGES 6 ;
- PLACEMENT + SOFT RECT ( 18000 66300 ) ( 20000 99900 ) ;
- PLACEMENT + SOFT RECT ( 29000 66300 ) ( 31000 99900 ) ;
- PLACEMENT + SOFT RECT ( 87000 66300 ) ( 89000 99900 ) ;
- PLACEMENT + SOFT RECT ( 12000 0 ) ( 14000 33600 ) ;
- PLACEMENT + SOFT RECT ( 35000 0 ) ( 37000 6000 ) ;
- PLACEMENT + SOFT RECT ( 64000 0 ) ( 66000 33600 ) ;
END BLOCKAGES
NETS 1 ;
- desc_valid ( PIN desc_valid ) ( u_hash.sum_reg D )
  + ROUTED M7 ( 104976 40000 ) ( 50000 * ) ;
END NETS
END DESIGN
