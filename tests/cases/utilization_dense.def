VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mps_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460800 226800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 120960 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 124740 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 128520 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 132300 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 136080 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 139860 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 143640 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 147420 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 0 151200 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 0 154980 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 0 158760 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 0 162540 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 0 166320 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 0 170100 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 0 173880 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 0 177660 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 0 181440 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 0 185220 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 0 189000 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 0 192780 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 0 196560 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 0 200340 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 0 204120 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 0 207900 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 0 211680 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 0 215460 FS DO 960 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 0 219240 N DO 960 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 0 223020 FS DO 960 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_profile RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 0 0 ) N ;
- u_first sg13g2_dfrbpq_1 + PLACED ( 0 200340 ) FS ;
- u_second sg13g2_dfrbpq_1 + PLACED ( 12960 200340 ) FS ;
END COMPONENTS
END DESIGN
