VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 240000 ) ;

COMPONENTS 7 ;
- u_tile0 xbr_tile + FIXED ( 10000 10000 ) N ;
- u_tile1 xbr_tile + FIXED ( 150000 10000 ) FN ;
- u_tile2 xbr_tile + FIXED ( 10000 150000 ) FS ;
- u_tile3 xbr_tile + FIXED ( 150000 150000 ) S ;
- match sg13g2_dfrbpq_1 + PLACED ( 120000 100000 ) N ;
- grant sg13g2_nand2_1 + PLACED ( 120000 103780 ) N ;
- clk_trunk_delay sg13g2_dlygate4sd3_1 + PLACED ( 120000 107560 ) N ;
END COMPONENTS

NETS 1 ;
- clk_trunk ( clk_trunk_delay X ) ( match CLK ) + USE CLOCK ;
END NETS

END DESIGN
