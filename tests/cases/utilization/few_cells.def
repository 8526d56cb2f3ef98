VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barasat_sq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207144 248130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3796 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 246780 N DO 3796 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
- u_bank0.u_data0.u_macro fakeram_256x128 + FIXED ( 71982 162576 ) FN ;
- u_bank0.u_data1.u_macro fakeram_256x128 + FIXED ( 104706 162576 ) N ;
- u_bank0.u_data2.u_macro fakeram_256x128 + FIXED ( 121662 162576 ) FN ;
- u_bank0.u_data3.u_macro fakeram_256x128 + FIXED ( 154386 162576 ) N ;
- u_bank0.u_enables.u_macro fakeram_256x64 + FIXED ( 55080 204672 ) N ;
- u_bank0.u_record.u_macro fakeram7_256x32 + FIXED ( 55080 162000 ) N ;
- u_bank1.u_data0.u_macro fakeram_256x128 + FIXED ( 71982 1392 ) FN ;
- u_bank1.u_data1.u_macro fakeram_256x128 + FIXED ( 104706 1392 ) N ;
- u_bank1.u_data2.u_macro fakeram_256x128 + FIXED ( 121662 1392 ) FN ;
- u_bank1.u_data3.u_macro fakeram_256x128 + FIXED ( 154386 1392 ) N ;
- u_bank1.u_enables.u_macro fakeram_256x64 + FIXED ( 55080 1392 ) N ;
- u_bank1.u_record.u_macro fakeram7_256x32 + FIXED ( 55080 43776 ) N ;
- u_cell0 INVx2_ASAP7_75t_L ;
- u_cell1 NAND2x1_ASAP7_75t_L ;
- u_cell2 DFFHQNx1_ASAP7_75t_L ;
- u_cell3 BUFx4_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
