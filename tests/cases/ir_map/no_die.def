VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
