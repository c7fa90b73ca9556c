VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scrubwren ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4301280 1636740 ) ;
COMPONENTS 4 ;
    - u_channel0 channel + FIXED ( 20000 0 ) N ;
    - u_channel1 channel + FIXED ( 1090240 0 ) N ;
    - u_channel2 channel + FIXED ( 2160480 0 ) N ;
    - u_channel3 channel + FIXED ( 3230720 0 ) N ;
END COMPONENTS
END DESIGN
