VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barasat_sq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
- u_fast0 INVx2_ASAP7_75t_SL ;
- u_fast1 NAND2x1_ASAP7_75t_SL ;
- u_fast2 BUFx4_ASAP7_75t_SL ;
- u_fast3 DFFHQNx1_ASAP7_75t_SL ;
- u_base0 INVx2_ASAP7_75t_R ;
- u_base1 NAND2x1_ASAP7_75t_R ;
- u_base2 BUFx4_ASAP7_75t_R ;
- u_base3 DFFHQNx1_ASAP7_75t_L ;
- u_base4 AND2x2_ASAP7_75t_L ;
- u_tap0 TAPCELL_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
