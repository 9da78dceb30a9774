VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_bank0 ccsc_bank + FIXED ( 10000 10000 ) N ;
    - u_sched ccsc_sched + FIXED ( 60000 10000 ) N ;
END COMPONENTS
END DESIGN
