VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channelizer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 10 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 15360 15120 ) N ;
    - _11_ sg13g2_nand2_9 + PLACED ( 16800 15120 ) N ;
END COMPONENTS
NETS 1 ;
    - n10 ( _10_ Y ) ( _11_ A ) + USE SIGNAL ;
END NETS
END DESIGN
