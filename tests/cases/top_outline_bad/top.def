# Square top with a 15 um channel between a group and the packer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enping_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 3 ;
    - u_group0 enping_group + FIXED ( 24000 20000 ) N ;
    - u_group1 enping_group + FIXED ( 24000 127470 ) N ;
    - u_packer enping_packer + FIXED ( 24000 239940 ) N ;
END COMPONENTS
END DESIGN
