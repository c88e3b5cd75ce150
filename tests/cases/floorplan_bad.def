# A placed dmfb DEF that breaks the floorplan and scan targets, for make test-check-floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101520 119880 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 117450 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 30024 60210 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - gen_matcher\[0\].u_matcher.u_table.u_ram fakeram7_256x32 + FIXED ( 20016 75696 ) FN + HALO 2000 2000 2000 2000 ;
    - u_stage.u_bank0.u_ram fakeram7_64x256 + FIXED ( 30000 20016 ) FN ;
    - u_dac dac_frontend + FIXED ( 69360 9936 ) N + HALO 4000 4000 4000 4000 ;
    - input_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 19008 80190 ) N ;
    - u_inbuf.in_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 2160 ) FS ;
    - scan_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 8046 2160 ) FS ;
    - channel_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 44010 70200 ) N ;
END COMPONENTS
PINS 4 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40020 119832 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30012 48 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -59940 ) ( 800 59940 )
        + FIXED ( 10000 59940 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -59940 ) ( 800 59940 )
        + FIXED ( 14320 59940 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 40032 60000 ) ( 49008 100000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 119880 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 14320 0 ) ( 14320 119880 ) ;
END SPECIALNETS
NETS 3 ;
    - in_data[0] ( PIN in_data[0] ) ( input_buffer_1 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_buffer_1 A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
