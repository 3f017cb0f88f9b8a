# ============================================================================
# floorplan_macro_r0.def
# Bank 0 main macro left R0, its pins facing west
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amethyst_vrf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145368 211680 ) ;
ROW ROW_0 asap7sc7p5t 6480 6480 N DO 2452 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 6480 204930 FS DO 2452 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- g_bank\[0\].u_main.u_macro fakeram7_64x256 + FIXED ( 16470 152640 ) N ;
- g_bank\[1\].u_main.u_macro fakeram7_64x256 + FIXED ( 16470 105840 ) FN ;
- g_bank\[2\].u_main.u_macro fakeram7_64x256 + FIXED ( 16470 59040 ) FN ;
- g_bank\[3\].u_main.u_macro fakeram7_64x256 + FIXED ( 16470 12240 ) FN ;
- g_bank\[0\].u_side.u_macro fakeregfile_64x64 + FIXED ( 71712 162048 ) N ;
- g_bank\[1\].u_side.u_macro fakeregfile_64x64 + FIXED ( 71712 115248 ) N ;
- g_bank\[2\].u_side.u_macro fakeregfile_64x64 + FIXED ( 71712 68448 ) N ;
- g_bank\[3\].u_side.u_macro fakeregfile_64x64 + FIXED ( 71712 21648 ) N ;
- u_reset_reg.rst_n_q SDFHx1_ASAP7_75t_L + PLACED ( 100008 100980 ) N ;
END COMPONENTS
END DESIGN
