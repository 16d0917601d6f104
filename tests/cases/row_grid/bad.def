VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mimodet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 371520 185760 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6880 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 6880 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 6880 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 6880 BY 1 STEP 54 0 ;
TRACKS X 116 DO 4643 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 2321 STEP 80 LAYER Pad ;
TRACKS X 116 DO 4643 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 2321 STEP 80 LAYER M9 ;
TRACKS X 116 DO 4643 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 2321 STEP 80 LAYER M8 ;
TRACKS X 16 DO 5805 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2903 STEP 64 LAYER M7 ;
TRACKS X 60 DO 7739 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2903 STEP 64 LAYER M6 ;
TRACKS X 12 DO 7740 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3870 STEP 48 LAYER M5 ;
TRACKS X 45 DO 10319 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3870 STEP 48 LAYER M4 ;
TRACKS X 9 DO 10320 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 5160 STEP 36 LAYER M3 ;
TRACKS X 9 DO 10320 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 688 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 687 STEP 270 LAYER M2 ;
TRACKS X 9 DO 10320 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 5160 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 652 STEP 570 ;
GCELLGRID Y 0 DO 326 STEP 570 ;
VIAS 1 ;
    - via8_9_800_96_1_2_114_114
      + VIARULE M9_M8widePWR0p576 + CUTSIZE 64 64 + LAYERS M8 V8 M9 + CUTSPACING 50 50
      + ENCLOSURE 368 16 16 16 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 1 ;
    - TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 10 ;
    - chan_tdata[0] + NET chan_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1990 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 185724 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 187212 42 ) N ;
    - dec_tready + NET dec_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 369516 42 ) N ;
    - west_scan[0] + NET west_scan[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - east_scan[0] + NET east_scan[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 371478 5004 ) N ;
    - west_slot + NET west_slot + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85452 ) N ;
    - east_slot + NET east_slot + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 371478 85500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -92889 ) ( 400 92889 )
        + FIXED ( 3160 92880 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -92889 ) ( 400 92889 )
        + FIXED ( 1000 92880 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 3160 -9 ) ( 3160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 7480 -9 ) ( 7480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 11800 -9 ) ( 11800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 16120 -9 ) ( 16120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 20440 -9 ) ( 20440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 24760 -9 ) ( 24760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 29080 -9 ) ( 29080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 33400 -9 ) ( 33400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 37720 -9 ) ( 37720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 42040 -9 ) ( 42040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 46360 -9 ) ( 46360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 50680 -9 ) ( 50680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 55000 -9 ) ( 55000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 59320 -9 ) ( 59320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 63640 -9 ) ( 63640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 67960 -9 ) ( 67960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 72280 -9 ) ( 72280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 76600 -9 ) ( 76600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 80920 -9 ) ( 80920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 85240 -9 ) ( 85240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 89560 -9 ) ( 89560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 93880 -9 ) ( 93880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 98200 -9 ) ( 98200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 102520 -9 ) ( 102520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 106840 -9 ) ( 106840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 111160 -9 ) ( 111160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 115480 -9 ) ( 115480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 119800 -9 ) ( 119800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 124120 -9 ) ( 124120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 128440 -9 ) ( 128440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 132760 -9 ) ( 132760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 137080 -9 ) ( 137080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 141400 -9 ) ( 141400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 145720 -9 ) ( 145720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 150040 -9 ) ( 150040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 154360 -9 ) ( 154360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 158680 -9 ) ( 158680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 163000 -9 ) ( 163000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 167320 -9 ) ( 167320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 171640 -9 ) ( 171640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 175960 -9 ) ( 175960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 180280 -9 ) ( 180280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 184600 -9 ) ( 184600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 188920 -9 ) ( 188920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 193240 -9 ) ( 193240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 197560 -9 ) ( 197560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 201880 -9 ) ( 201880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 206200 -9 ) ( 206200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 210520 -9 ) ( 210520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 214840 -9 ) ( 214840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 219160 -9 ) ( 219160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 223480 -9 ) ( 223480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 227800 -9 ) ( 227800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 232120 -9 ) ( 232120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 236440 -9 ) ( 236440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 240760 -9 ) ( 240760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 245080 -9 ) ( 245080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 249400 -9 ) ( 249400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 253720 -9 ) ( 253720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 258040 -9 ) ( 258040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 262360 -9 ) ( 262360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 266680 -9 ) ( 266680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 271000 -9 ) ( 271000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 275320 -9 ) ( 275320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 279640 -9 ) ( 279640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 283960 -9 ) ( 283960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 288280 -9 ) ( 288280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 292600 -9 ) ( 292600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 296920 -9 ) ( 296920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 301240 -9 ) ( 301240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 305560 -9 ) ( 305560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 309880 -9 ) ( 309880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 314200 -9 ) ( 314200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 318520 -9 ) ( 318520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 322840 -9 ) ( 322840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 327160 -9 ) ( 327160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 331480 -9 ) ( 331480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 335800 -9 ) ( 335800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 340120 -9 ) ( 340120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 344440 -9 ) ( 344440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 348760 -9 ) ( 348760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 353080 -9 ) ( 353080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 357400 -9 ) ( 357400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 361720 -9 ) ( 361720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 366040 -9 ) ( 366040 185769 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 371520 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 371520 270 )
      NEW M8 40 + SHAPE DRCFILL ( 7386 270 ) ( 7574 270 )
      NEW M8 0 + SHAPE STRIPE ( 7480 270 ) via8_9_800_96_1_2_114_114
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 371520 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 371520 810 )
      NEW M8 40 + SHAPE DRCFILL ( 7386 810 ) ( 7574 810 )
      NEW M8 0 + SHAPE STRIPE ( 7480 810 ) via8_9_800_96_1_2_114_114
      NEW M8 1600 + SHAPE STRIPE ( 39820 104840 ) ( 42524 104840 )
      NEW M8 1600 + SHAPE STRIPE ( 39820 112840 ) ( 42524 112840 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 1000 -9 ) ( 1000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 5320 -9 ) ( 5320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 9640 -9 ) ( 9640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 13960 -9 ) ( 13960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 18280 -9 ) ( 18280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 22600 -9 ) ( 22600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 26920 -9 ) ( 26920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 31240 -9 ) ( 31240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 35560 -9 ) ( 35560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 39880 -9 ) ( 39880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 44200 -9 ) ( 44200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 48520 -9 ) ( 48520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 52840 -9 ) ( 52840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 57160 -9 ) ( 57160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 61480 -9 ) ( 61480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 65800 -9 ) ( 65800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 70120 -9 ) ( 70120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 74440 -9 ) ( 74440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 78760 -9 ) ( 78760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 83080 -9 ) ( 83080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 87400 -9 ) ( 87400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 91720 -9 ) ( 91720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 96040 -9 ) ( 96040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 100360 -9 ) ( 100360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 104680 -9 ) ( 104680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 109000 -9 ) ( 109000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 113320 -9 ) ( 113320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 117640 -9 ) ( 117640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 121960 -9 ) ( 121960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 126280 -9 ) ( 126280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 130600 -9 ) ( 130600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 134920 -9 ) ( 134920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 139240 -9 ) ( 139240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 143560 -9 ) ( 143560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 147880 -9 ) ( 147880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 152200 -9 ) ( 152200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 156520 -9 ) ( 156520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 160840 -9 ) ( 160840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 165160 -9 ) ( 165160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 169480 -9 ) ( 169480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 173800 -9 ) ( 173800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 178120 -9 ) ( 178120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 182440 -9 ) ( 182440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 186760 -9 ) ( 186760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 191080 -9 ) ( 191080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 195400 -9 ) ( 195400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 199720 -9 ) ( 199720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 204040 -9 ) ( 204040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 208360 -9 ) ( 208360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 212680 -9 ) ( 212680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 217000 -9 ) ( 217000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 221320 -9 ) ( 221320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 225640 -9 ) ( 225640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 229960 -9 ) ( 229960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 234280 -9 ) ( 234280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 238600 -9 ) ( 238600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 242920 -9 ) ( 242920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 247240 -9 ) ( 247240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 251560 -9 ) ( 251560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 255880 -9 ) ( 255880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 260200 -9 ) ( 260200 185769 )
      NEW M9 800 + SHAPE STRIPE ( 264520 -9 ) ( 264520 185769 )
      NEW M9 800 + SHAPE STRIPE ( 268840 -9 ) ( 268840 185769 )
      NEW M9 800 + SHAPE STRIPE ( 273160 -9 ) ( 273160 185769 )
      NEW M9 800 + SHAPE STRIPE ( 277480 -9 ) ( 277480 185769 )
      NEW M9 800 + SHAPE STRIPE ( 281800 -9 ) ( 281800 185769 )
      NEW M9 800 + SHAPE STRIPE ( 286120 -9 ) ( 286120 185769 )
      NEW M9 800 + SHAPE STRIPE ( 290440 -9 ) ( 290440 185769 )
      NEW M9 800 + SHAPE STRIPE ( 294760 -9 ) ( 294760 185769 )
      NEW M9 800 + SHAPE STRIPE ( 299080 -9 ) ( 299080 185769 )
      NEW M9 800 + SHAPE STRIPE ( 303400 -9 ) ( 303400 185769 )
      NEW M9 800 + SHAPE STRIPE ( 307720 -9 ) ( 307720 185769 )
      NEW M9 800 + SHAPE STRIPE ( 312040 -9 ) ( 312040 185769 )
      NEW M9 800 + SHAPE STRIPE ( 316360 -9 ) ( 316360 185769 )
      NEW M9 800 + SHAPE STRIPE ( 320680 -9 ) ( 320680 185769 )
      NEW M9 800 + SHAPE STRIPE ( 325000 -9 ) ( 325000 185769 )
      NEW M9 800 + SHAPE STRIPE ( 329320 -9 ) ( 329320 185769 )
      NEW M9 800 + SHAPE STRIPE ( 333640 -9 ) ( 333640 185769 )
      NEW M9 800 + SHAPE STRIPE ( 337960 -9 ) ( 337960 185769 )
      NEW M9 800 + SHAPE STRIPE ( 342280 -9 ) ( 342280 185769 )
      NEW M9 800 + SHAPE STRIPE ( 346600 -9 ) ( 346600 185769 )
      NEW M9 800 + SHAPE STRIPE ( 350920 -9 ) ( 350920 185769 )
      NEW M9 800 + SHAPE STRIPE ( 355240 -9 ) ( 355240 185769 )
      NEW M9 800 + SHAPE STRIPE ( 359560 -9 ) ( 359560 185769 )
      NEW M9 800 + SHAPE STRIPE ( 363880 -9 ) ( 363880 185769 )
      NEW M9 800 + SHAPE STRIPE ( 368200 -9 ) ( 368200 185769 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 371520 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 371520 0 )
      NEW M8 40 + SHAPE DRCFILL ( 5226 0 ) ( 5414 0 )
      NEW M8 0 + SHAPE STRIPE ( 5320 0 ) via8_9_800_96_1_2_114_114
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 371000 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 371520 540 )
      NEW M8 40 + SHAPE DRCFILL ( 5226 540 ) ( 5414 540 )
      NEW M8 0 + SHAPE STRIPE ( 5320 540 ) via8_9_800_96_1_2_114_114
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 371520 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 371520 1080 )
      NEW M8 40 + SHAPE DRCFILL ( 5226 1080 ) ( 5414 1080 )
      NEW M8 0 + SHAPE STRIPE ( 5320 1080 ) via8_9_800_96_1_2_114_114
      NEW M8 1600 + SHAPE STRIPE ( 39820 108840 ) ( 42524 108840 )
      NEW M8 1600 + SHAPE STRIPE ( 39820 116840 ) ( 42524 116840 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( TAPCELL_ROW_0_0 A ) + USE CLOCK
      + ROUTED M5 ( 185772 12 ) ( * 8700 ) ;
END NETS
END DESIGN
