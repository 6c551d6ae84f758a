# ---------------------------------------------------------------------------
# measure_bad_top.def : square top, wide channels, ECO hold buffers
# ---------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 60000 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60270 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60540 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 60810 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_block_0 measure_block + FIXED ( 10000 150000 ) N ;
- u_block_1 measure_block + FIXED ( 10000 10000 ) FS ;
- u_block_2 measure_block + FIXED ( 70000 150000 ) N ;
- u_block_3 measure_block + FIXED ( 70000 10000 ) FS ;
- u_bank_0 fakeregfile_128x64 + FIXED ( 15000 80000 ) FN ;
- u_bank_1 fakeregfile_128x64 + FIXED ( 40000 80000 ) N ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 60000 ) N ;
- u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1404 60000 ) N ;
- eco12_7_repair_4_hold17 BUFx12f_ASAP7_75t_R + PLACED ( 2160 60270 ) FS ;
- eco12_7_repair_5_hold3 BUFx12f_ASAP7_75t_R + PLACED ( 3240 60270 ) FS ;
END COMPONENTS
END DESIGN
