VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 720000 210000 ) ;

COMPONENTS 12 ;
- u_tile0 xbr_tile + FIXED ( 10000 10000 ) N ;
- u_tile1 xbr_tile + FIXED ( 610000 10000 ) FN ;
- u_tile2 xbr_tile + FIXED ( 10000 120000 ) FS ;
- u_tile3 xbr_tile + FIXED ( 610000 120000 ) S ;
- clk_root_buffer sg13g2_buf_8 + PLACED ( 357000 85000 ) N ;
- clk_trunk_end sg13g2_buf_8 + PLACED ( 357000 108000 ) N ;
- clk_arm_driver_west sg13g2_buf_16 + PLACED ( 330000 103000 ) N ;
- clk_arm_driver_east sg13g2_buf_16 + PLACED ( 378000 103000 ) N ;
- clk_tap_buffer_u_tile0 sg13g2_buf_8 + PLACED ( 57000 93000 ) N ;
- clk_tap_buffer_u_tile1 sg13g2_buf_8 + PLACED ( 657000 93000 ) N ;
- clk_tap_buffer_u_tile2 sg13g2_buf_8 + PLACED ( 57000 113000 ) FS ;
- clk_tap_buffer_u_tile3 sg13g2_buf_8 + PLACED ( 657000 113000 ) FS ;
END COMPONENTS

PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER TopMetal1 ( -1500 -1500 ) ( 1500 1500 ) + FIXED ( 360000 105000 ) N ;
- link0_rx_valid + NET link0_rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 50100 ) N ;
END PINS

NETS 10 ;
- clk ( PIN clk ) ( clk_root_buffer A ) + USE CLOCK
  + ROUTED TopMetal1 ( 360000 105000 ) TopVia1EWNS
  NEW Metal5 ( 360000 105000 ) Via4_YX
  NEW Metal4 ( 360000 105000 ) ( * 87000 ) ;
- clk_trunk_start ( clk_root_buffer X ) ( clk_trunk_end A ) + USE CLOCK
  + ROUTED Metal3 ( 362000 87000 ) ( 372000 * ) Via3_XY_s
  NEW Metal4 ( 372000 87000 ) Via4_YX
  NEW Metal5 ( 372000 87000 ) TopVia1EWNS
  NEW TopMetal1 ( 372000 87000 ) ( * 109500 ) TopVia1EWNS
  NEW Metal5 ( 372000 109500 ) ( 358000 * ) ;
- clk_split ( clk_trunk_end X ) ( clk_arm_driver_west A ) ( clk_arm_driver_east A ) + USE CLOCK
  + ROUTED Metal5 ( 362000 109500 ) ( 368000 * ) TopVia1EWNS
  NEW TopMetal1 ( 368000 109500 ) ( * 105000 ) TopVia1EWNS
  NEW Metal5 ( 368000 105000 ) ( 340000 * )
  NEW Metal5 ( 368000 105000 ) ( 388000 * ) ;
- clk_arm_west ( clk_arm_driver_west X ) ( clk_tap_buffer_u_tile0 A ) ( clk_tap_buffer_u_tile2 A ) + USE CLOCK
  + ROUTED Metal5 ( 332000 105000 ) ( 58000 * ) TopVia1EWNS
  NEW TopMetal1 ( 58000 95000 ) ( * 115000 ) ;
- clk_arm_east ( clk_arm_driver_east X ) ( clk_tap_buffer_u_tile1 A ) ( clk_tap_buffer_u_tile3 A ) + USE CLOCK
  + ROUTED Metal5 ( 380000 105000 ) ( 658000 * ) TopVia1EWNS
  NEW TopMetal1 ( 658000 95000 ) ( * 115000 ) ;
- clk_tap_u_tile0 ( clk_tap_buffer_u_tile0 X ) ( u_tile0 clk ) + USE CLOCK
  + ROUTED TopMetal1 ( 62000 95000 ) ( * 92600 ) TopVia1EWNS
  NEW Metal5 ( 62000 92600 ) ( 60000 * ) Via4_YX
  NEW Metal4 ( 60000 92600 ) Via3_XY_s
  NEW Metal3 ( 60000 92600 ) Via2_YY_s
  NEW Metal2 ( 60000 92600 ) ( * 89500 ) ;
- clk_tap_u_tile1 ( clk_tap_buffer_u_tile1 X ) ( u_tile1 clk ) + USE CLOCK
  + ROUTED TopMetal1 ( 662000 95000 ) ( * 92600 ) TopVia1EWNS
  NEW Metal5 ( 662000 92600 ) ( 660000 * ) Via4_YX
  NEW Metal4 ( 660000 92600 ) Via3_XY_s
  NEW Metal3 ( 660000 92600 ) Via2_YY_s
  NEW Metal2 ( 660000 92600 ) ( * 89500 ) ;
- clk_tap_u_tile2 ( clk_tap_buffer_u_tile2 X ) ( u_tile2 clk ) + USE CLOCK
  + ROUTED TopMetal1 ( 62000 115000 ) ( * 117400 ) TopVia1EWNS
  NEW Metal5 ( 62000 117400 ) ( 60000 * ) Via4_YX
  NEW Metal4 ( 60000 117400 ) Via3_XY_s
  NEW Metal3 ( 60000 117400 ) Via2_YY_s
  NEW Metal2 ( 60000 117400 ) ( * 120500 ) ;
- clk_tap_u_tile3 ( clk_tap_buffer_u_tile3 X ) ( u_tile3 clk ) + USE CLOCK
  + ROUTED TopMetal1 ( 662000 115000 ) ( * 117400 ) TopVia1EWNS
  NEW Metal5 ( 662000 117400 ) ( 660000 * ) Via4_YX
  NEW Metal4 ( 660000 117400 ) Via3_XY_s
  NEW Metal3 ( 660000 117400 ) Via2_YY_s
  NEW Metal2 ( 660000 117400 ) ( * 120500 ) ;
- link0_rx_valid ( PIN link0_rx_valid ) ( u_tile0 link0_rx_valid ) + USE SIGNAL
  + ROUTED Metal3 ( 500 50100 ) ( 10500 * ) ;
END NETS

END DESIGN
