VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36 1428 ) N ;
END PINS
NETS 1 ;
    - in ( PIN in )
      + ROUTED M4 ( 36 1428 ) ( 3636 * ) VIA34
      NEW M3 ( 3636 1428 ) VIA23
      NEW M2 ( 3636 1428 ) VIA12
      NEW M4 ( 3636 1428 ) VIA45 ;
END NETS
END DESIGN
