# Partition floorplan with a turned SRAM and a port on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1150080 1630440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2354 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1614060 FS DO 2354 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_phase_table.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 182880 385560 ) S ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 1000 )
        + FIXED ( 575040 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 1000 )
        + FIXED ( 300000 1630440 ) S ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ;
    - res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
