# A placed dmfb DEF whose scan chains break the chain rules, for make test-check-chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101520 119880 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 117450 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_inbuf.in_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10044 2160 ) FS ;
    - u_inbuf.in_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11016 2160 ) FS ;
    - u_axi.wr_addr\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 11988 2160 ) FS ;
    - u_frame.code\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 90018 117450 ) N ;
    - u_core_rst_sync.sync_first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 2160 ) FS ;
    - u_inbuf.in_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 2160 ) FS ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 48 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50200 48 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 52000 48 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 54000 48 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 56000 48 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 56200 48 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 58000 48 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 58200 48 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 48 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -59940 ) ( 800 59940 )
        + FIXED ( 10000 59940 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -59940 ) ( 800 59940 )
        + FIXED ( 14320 59940 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 119880 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 14320 0 ) ( 14320 119880 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_inbuf.in_reg\[0\]$_DFF_P_ CLK ) ( u_inbuf.in_reg\[1\]$_DFF_P_ CLK ) ( u_frame.code\[0\]$_SDFF_PP0_ CLK ) ( u_core_rst_sync.sync_first$_DFF_P_ CLK ) ( u_inbuf.in_reg\[2\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) ( u_axi.wr_addr\[2\]$_SDFFE_PP0P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_inbuf.in_reg\[0\]$_DFF_P_ SE ) ( u_inbuf.in_reg\[1\]$_DFF_P_ SE ) ( u_axi.wr_addr\[2\]$_SDFFE_PP0P_ SE ) ( u_frame.code\[0\]$_SDFF_PP0_ SE ) ( u_core_rst_sync.sync_first$_DFF_P_ SE ) ( u_inbuf.in_reg\[2\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_inbuf.in_reg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - link_1 ( u_inbuf.in_reg\[0\]$_DFF_P_ QN ) ( u_inbuf.in_reg\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - link_2 ( u_inbuf.in_reg\[1\]$_DFF_P_ QN ) ( u_axi.wr_addr\[2\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - link_3 ( u_axi.wr_addr\[2\]$_SDFFE_PP0P_ QN ) ( u_frame.code\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_frame.code\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_rst_sync.sync_first$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_core_rst_sync.sync_first$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core_rst_sync.sync_first$_DFF_P_ D ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( u_inbuf.in_reg\[2\]$_DFF_P_ D ) ( u_inbuf.in_reg\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
