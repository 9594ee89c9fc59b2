VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channelizer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 10 BY 1 STEP 480 0 ;
NETS 0 ;
END NETS
END DESIGN
