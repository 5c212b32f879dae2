VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nolina_rde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 284000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3962 BY 1 STEP 54 0 ;
ROW ROW_1042 asap7sc7p5t 1080 282420 N DO 3962 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_slice0 rde_slice + FIXED ( 5994 54000 ) N ;
- u_slice1 rde_slice + FIXED ( 113994 54000 ) N ;
- u_slice2 rde_slice + FIXED ( 5994 171990 ) N ;
- u_slice3 rde_slice + FIXED ( 113994 171990 ) FN ;
- u_exp_table0.u_ram fakeram7_64x256 + FIXED ( 5994 5130 ) FN ;
- u_exp_table1.u_ram fakeram7_64x256 + FIXED ( 176742 5130 ) N ;
END COMPONENTS

PINS 16 ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 30000 0 ) N ;
- ing1_valid + NET ing1_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 80000 0 ) N ;
- ing2_valid + NET ing2_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 130000 0 ) N ;
- ing3_valid + NET ing3_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 180000 0 ) N ;
- crd[0] + NET crd[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 31000 0 ) N ;
- egr0_valid + NET egr0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 40000 283600 ) N ;
- egr1_valid + NET egr1_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 150000 283600 ) N ;
- egr2_valid + NET egr2_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 60000 0 ) N ;
- egr3_valid + NET egr3_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 170000 283600 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 166000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 20000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 21000 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 22000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 23000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 24000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 25000 ) N ;
END PINS

NETS 16 ;
- ing0_valid ( PIN ing0_valid ) ;
- ing1_valid ( PIN ing1_valid ) ;
- ing2_valid ( PIN ing2_valid ) ;
- ing3_valid ( PIN ing3_valid ) ;
- crd[0] ( PIN crd[0] ) ;
- egr0_valid ( PIN egr0_valid ) ;
- egr1_valid ( PIN egr1_valid ) ;
- egr2_valid ( PIN egr2_valid ) ;
- egr3_valid ( PIN egr3_valid ) ;
- core_clk ( PIN core_clk ) ;
- ring_clk ( PIN ring_clk ) ;
- core_rst_n ( PIN core_rst_n ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
