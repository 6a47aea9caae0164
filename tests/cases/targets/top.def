VERSION 5.8 ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 625370 312660 ) ;
COMPONENTS 4 ;
- u_part0 wcb_partition + FIXED ( 20000 40000 ) N ;
- u_part1 wcb_partition + FIXED ( 173800 40000 ) N ;
- u_part2 wcb_partition + FIXED ( 20000 200000 ) FS ;
- u_part3 wcb_partition + FIXED ( 175520 200000 ) FS ;
END COMPONENTS
END DESIGN
