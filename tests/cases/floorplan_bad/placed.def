VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN daetra_slb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 391770 153360 ) ;
COMPONENTS 11 ;
    - u_map.u_store0.u_macro fakeram_256x128 + FIXED ( 2160 34560 ) FN ;
    - u_table.g_bank\[0\].u_bank.u_macro fakeram7_256x256 + FIXED ( 34880 34560 ) N ;
    - u_table.g_bank\[1\].u_bank.u_macro fakeram7_256x256 + FIXED ( 70130 34560 ) FN ;
    - u_table.g_bank\[2\].u_bank.u_macro fakeram7_256x256 + FIXED ( 119380 34560 ) N ;
    - u_table.g_bank\[3\].u_bank.u_macro fakeram7_256x256 + FIXED ( 154630 34560 ) S ;
    - u_table.g_bank\[4\].u_bank.u_macro fakeram7_256x256 + FIXED ( 203880 34560 ) N ;
    - u_table.g_bank\[5\].u_bank.u_macro fakeram7_256x256 + FIXED ( 239130 34560 ) FN ;
    - u_table.g_bank\[6\].u_bank.u_macro fakeram7_256x256 + FIXED ( 288380 34560 ) N ;
    - u_table.g_bank\[7\].u_bank.u_macro fakeram7_256x256 + FIXED ( 323630 34560 ) FN ;
    - u_map.u_store1.u_macro fakeram_256x128 + FIXED ( 372880 34560 ) N ;
    - u_park.u_store.u_macro fakeram7_64x28 + FIXED ( 195912 9450 ) N ;
END COMPONENTS
PINS 2 ;
    - dec_tvalid + NET dec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 120000 153325 ) N ;
    - desc_tvalid + NET desc_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 140000 153325 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 68130 33480 ) ( 70130 119640 ) ;
    - PLACEMENT RECT ( 152630 33480 ) ( 154630 119640 ) ;
    - PLACEMENT RECT ( 237130 33480 ) ( 239130 119640 ) ;
    - PLACEMENT RECT ( 321630 33480 ) ( 323630 119640 ) ;
END BLOCKAGES
NETS 2 ;
    - dec_tvalid ( PIN dec_tvalid ) + USE SIGNAL ;
    - desc_tvalid ( PIN desc_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
