# Clock trunk case with a taper in the middle of the trunk, 15 um from any pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 320 SPACING 360
  + LAYER Metal2 WIDTH 400 SPACING 420
  + LAYER Metal3 WIDTH 400 SPACING 420
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280
  + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES

COMPONENTS 14 ;
- root sg13g2_buf_16 + PLACED ( 94000 3780 ) N ;
- junction_west sg13g2_buf_16 + PLACED ( 90000 49140 ) N ;
- junction_east sg13g2_buf_16 + PLACED ( 110000 49140 ) N ;
- branch_0 sg13g2_buf_16 + PLACED ( 40000 52920 ) N ;
- branch_1 sg13g2_buf_16 + PLACED ( 70000 52920 ) N ;
- branch_2 sg13g2_buf_16 + PLACED ( 130000 52920 ) N ;
- branch_3 sg13g2_buf_16 + PLACED ( 160000 52920 ) N ;
- memory_west sg13g2_buf_16 + PLACED ( 60000 45360 ) N ;
- memory_east sg13g2_buf_16 + PLACED ( 140000 45360 ) N ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 40000 60480 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 70000 60480 ) N ;
- flop_2 sg13g2_dfrbpq_1 + PLACED ( 130000 60480 ) N ;
- flop_3 sg13g2_dfrbpq_1 + PLACED ( 160000 60480 ) N ;
- flop_4 sg13g2_dfrbpq_1 + PLACED ( 60000 37800 ) N ;
END COMPONENTS

PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal4 ( -200 0 ) ( 200 1000 ) + FIXED ( 104850 0 ) N ;
END PINS

NETS 10 ;
- clk_core ( PIN clk_core ) ( root A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal4 ( 104850 0 ) ( 104850 5465 ) + USE CLOCK ;
- trunk ( root X ) ( junction_west A ) ( junction_east A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal4 ( 100000 7000 ) ( 100000 20000 )
    NEW Metal4 TAPER ( 100000 20000 ) ( 100000 30000 )
    NEW Metal4 ( 100000 30000 ) ( 100000 51500 )
    NEW Metal5 ( 90000 51500 ) ( 120000 51500 )
    NEW Metal2 TAPER ( 100850 51500 ) ( 100850 50825 ) + USE CLOCK ;
- half_west ( junction_west X ) ( branch_0 A ) ( branch_1 A ) ( memory_west A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal5 ( 45000 54000 ) ( 97000 54000 ) + USE CLOCK ;
- half_east ( junction_east X ) ( branch_2 A ) ( branch_3 A ) ( memory_east A ) + NONDEFAULTRULE clock_trunk
  + ROUTED Metal5 ( 117000 54000 ) ( 165000 54000 ) + USE CLOCK ;
- region_0 ( branch_0 X ) ( flop_0 CLK ) + ROUTED Metal3 ( 47000 56000 ) ( 47000 61000 ) + USE CLOCK ;
- region_1 ( branch_1 X ) ( flop_1 CLK ) + ROUTED Metal3 ( 77000 56000 ) ( 77000 61000 ) + USE CLOCK ;
- region_2 ( branch_2 X ) ( flop_2 CLK ) + ROUTED Metal3 ( 137000 56000 ) ( 137000 61000 ) + USE CLOCK ;
- region_3 ( branch_3 X ) ( flop_3 CLK ) + ROUTED Metal3 ( 167000 56000 ) ( 167000 61000 ) + USE CLOCK ;
- memory_west_clock ( memory_west X ) ( flop_4 CLK ) + ROUTED Metal3 ( 67000 40000 ) ( 67000 45000 ) + USE CLOCK ;
- memory_east_clock ( memory_east X ) + ROUTED Metal3 ( 147000 40000 ) ( 147000 45000 ) + USE CLOCK ;
END NETS

END DESIGN
