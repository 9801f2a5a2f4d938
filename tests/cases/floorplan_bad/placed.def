VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135648 214380 ) ;
COMPONENTS 15 ;
    - u_back_fifo\/u_word_rf_0\/u_macro fakeregfile_64x64 + FIXED ( 105072 17280 ) FN ;
    - u_out_fifo\/gen_high.u_word_rf_1\/u_macro fakeregfile_64x64 + FIXED ( 105072 51264 ) FN ;
    - u_out_fifo\/u_word_rf_0\/u_macro fakeregfile_64x64 + FIXED ( 105072 85248 ) FN ;
    - u_pending\/u_body_rf_0\/u_macro fakeregfile_64x64 + FIXED ( 54672 94032 ) N ;
    - u_pending\/u_body_rf_1\/u_macro fakeregfile_64x64 + FIXED ( 54672 60000 ) N ;
    - u_tracker\/g_ctr\[0\].u_ctr_sram\/u_macro fakeram7_256x32 + FIXED ( 2160 128208 ) FN ;
    - u_tracker\/g_ctr\[1\].u_ctr_sram\/u_macro fakeram7_256x32 + FIXED ( 34896 128208 ) N ;
    - u_tracker\/g_ctr\[2\].u_ctr_sram\/u_macro fakeram7_256x32 + FIXED ( 60000 128208 ) FN ;
    - u_tracker\/g_ctr\[3\].u_ctr_sram\/u_macro fakeram7_256x32 + FIXED ( 84384 128208 ) N ;
    - u_tracker\/g_hist\[0\].u_hist_sram\/u_macro fakeram7_256x34 + FIXED ( 99552 128208 ) FN ;
    - u_tracker\/g_hist\[1\].u_hist_sram\/u_macro fakeram7_256x34 + FIXED ( 124512 128208 ) N ;
    - u_tracker\/g_tag\[0\].u_tag_sram\/u_macro fakeram_256x64 + FIXED ( 2160 170208 ) N ;
    - u_tracker\/g_tag\[1\].u_tag_sram\/u_macro fakeram_256x64 + FIXED ( 34896 170208 ) N ;
    - u_tracker\/g_tag\[2\].u_tag_sram\/u_macro fakeram_256x64 + FIXED ( 51648 170208 ) FN ;
    - u_tracker\/g_tag\[3\].u_tag_sram\/u_macro fakeram_256x64 + FIXED ( 84384 170208 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -105039 ) ( 800 105039 )
        + LAYER M9 ( -11600 -105039 ) ( -10000 105039 )
        + LAYER M9 ( -22400 -105039 ) ( -20800 105039 )
        + LAYER M9 ( -33200 -105039 ) ( -31600 105039 )
        + LAYER M9 ( -44000 -105039 ) ( -42400 105039 )
        + LAYER M9 ( -54800 -105039 ) ( -53200 105039 )
        + LAYER M9 ( -65600 -105039 ) ( -64000 105039 )
        + LAYER M9 ( -76400 -105039 ) ( -74800 105039 )
        + LAYER M9 ( -87200 -105039 ) ( -85600 105039 )
        + LAYER M9 ( -98000 -105039 ) ( -96400 105039 )
        + LAYER M9 ( -108800 -105039 ) ( -107200 105039 )
        + LAYER M9 ( -119600 -105039 ) ( -118000 105039 )
        + FIXED ( 125360 107190 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -105039 ) ( 800 105039 )
        + LAYER M9 ( -11600 -105039 ) ( -10000 105039 )
        + LAYER M9 ( -22400 -105039 ) ( -20800 105039 )
        + LAYER M9 ( -33200 -105039 ) ( -31600 105039 )
        + LAYER M9 ( -44000 -105039 ) ( -42400 105039 )
        + LAYER M9 ( -54800 -105039 ) ( -53200 105039 )
        + LAYER M9 ( -65600 -105039 ) ( -64000 105039 )
        + LAYER M9 ( -76400 -105039 ) ( -74800 105039 )
        + LAYER M9 ( -87200 -105039 ) ( -85600 105039 )
        + LAYER M9 ( -98000 -105039 ) ( -96400 105039 )
        + LAYER M9 ( -108800 -105039 ) ( -107200 105039 )
        + LAYER M9 ( -119600 -105039 ) ( -118000 105039 )
        + FIXED ( 122960 107190 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 0 107184 ) N ;
    - lnk_flit[0] + NET lnk_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 67260 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110364 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 109212 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114492 42 ) N ;
END PINS
BLOCKAGES 16 ;
    - PLACEMENT + SOFT RECT ( 10560 128208 ) ( 13560 170208 ) ;
    - PLACEMENT + SOFT RECT ( 18912 170208 ) ( 21912 212208 ) ;
    - PLACEMENT + SOFT RECT ( 31896 128208 ) ( 34896 170208 ) ;
    - PLACEMENT + SOFT RECT ( 31896 170208 ) ( 34896 212208 ) ;
    - PLACEMENT + SOFT RECT ( 51672 60000 ) ( 54672 88000 ) ;
    - PLACEMENT + SOFT RECT ( 51672 94032 ) ( 54672 122032 ) ;
    - PLACEMENT + SOFT RECT ( 68400 128208 ) ( 71400 170208 ) ;
    - PLACEMENT + SOFT RECT ( 68400 170208 ) ( 71400 212208 ) ;
    - PLACEMENT + SOFT RECT ( 81384 128208 ) ( 84384 170208 ) ;
    - PLACEMENT + SOFT RECT ( 81384 170208 ) ( 84384 212208 ) ;
    - PLACEMENT RECT ( 92784 128208 ) ( 99552 170208 ) ;
    - PLACEMENT + SOFT RECT ( 108528 128208 ) ( 111528 170208 ) ;
    - PLACEMENT + SOFT RECT ( 113472 17280 ) ( 116472 45280 ) ;
    - PLACEMENT + SOFT RECT ( 113472 51264 ) ( 116472 79264 ) ;
    - PLACEMENT + SOFT RECT ( 113472 85248 ) ( 116472 113248 ) ;
    - PLACEMENT + SOFT RECT ( 121512 128208 ) ( 124512 170208 ) ;
END BLOCKAGES
END DESIGN
