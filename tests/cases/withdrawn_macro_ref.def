VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coho_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 99000 ) ;
COMPONENTS 1 ;
    - u_flow_table.u_macro fakeram_256x128 + PLACED ( 2000 60000 ) N ;
END COMPONENTS
END DESIGN
