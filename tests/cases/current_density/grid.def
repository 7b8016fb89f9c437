# Current-density case: two supply nets of a small grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;

VIAS 5 ;
- via1_pair + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 50 125 + ROWCOL 1 2 ;
- via2_pair + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 50 125 50 125 + ROWCOL 1 2 ;
- via3_pair + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 125 50 125 + ROWCOL 1 2 ;
- via4_pair + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 50 125 50 125 + ROWCOL 1 2 ;
- top1_six + VIARULE viaTop1Array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 420 420 420 420 + ROWCOL 2 3 ;
END VIAS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal1 ( -3000 0 ) ( 3000 10000 ) + FIXED ( 50000 0 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal1 ( -3000 0 ) ( 3000 10000 ) + FIXED ( 70000 0 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60000 )
    NEW Metal5 3000 + SHAPE STRIPE ( 10000 30000 ) ( 90000 30000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 30000 ) top1_six
    NEW Metal4 2000 + SHAPE STRIPE ( 20000 9000 ) ( 20000 31000 )
    NEW Metal5 0 + SHAPE STRIPE ( 20000 30000 ) via4_pair
    NEW Metal3 0 + SHAPE STRIPE ( 20000 10000 ) via3_pair
    NEW Metal2 0 + SHAPE STRIPE ( 20000 10000 ) via2_pair
    NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_pair
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 90000 10000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 70000 0 ) ( 70000 60000 )
    NEW Metal5 3000 + SHAPE STRIPE ( 10000 40000 ) ( 90000 40000 )
    NEW Metal5 0 + SHAPE STRIPE ( 70000 40000 ) top1_six ;
END SPECIALNETS

END DESIGN
