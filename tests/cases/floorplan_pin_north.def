VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pts_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101574 67500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1841 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 N DO 1841 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 FS DO 1841 BY 1 STEP 54 0 ;
PINS 81 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -49707 -144 ) ( 49707 144 )
        + FIXED ( 50787 61377 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -49707 -144 ) ( 49707 144 )
        + FIXED ( 50787 66393 ) N ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47196 42 ) N ;
    - bc_data[10] + NET bc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49596 42 ) N ;
    - bc_data[11] + NET bc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49836 42 ) N ;
    - bc_data[1] + NET bc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47436 42 ) N ;
    - bc_data[2] + NET bc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47676 42 ) N ;
    - bc_data[3] + NET bc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47916 42 ) N ;
    - bc_data[4] + NET bc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48156 42 ) N ;
    - bc_data[5] + NET bc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48396 42 ) N ;
    - bc_data[6] + NET bc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48636 42 ) N ;
    - bc_data[7] + NET bc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48876 42 ) N ;
    - bc_data[8] + NET bc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49116 42 ) N ;
    - bc_data[9] + NET bc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49356 42 ) N ;
    - bc_first + NET bc_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50796 42 ) N ;
    - bc_last + NET bc_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51036 42 ) N ;
    - bc_pass + NET bc_pass + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51276 42 ) N ;
    - bc_tag[0] + NET bc_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50076 42 ) N ;
    - bc_tag[1] + NET bc_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50316 42 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50556 42 ) N ;
    - chain_in_data[0] + NET chain_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2988 ) N ;
    - chain_in_data[10] + NET chain_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5388 ) N ;
    - chain_in_data[11] + NET chain_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5628 ) N ;
    - chain_in_data[1] + NET chain_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3228 ) N ;
    - chain_in_data[2] + NET chain_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3468 ) N ;
    - chain_in_data[3] + NET chain_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3708 ) N ;
    - chain_in_data[4] + NET chain_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3948 ) N ;
    - chain_in_data[5] + NET chain_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4188 ) N ;
    - chain_in_data[6] + NET chain_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4428 ) N ;
    - chain_in_data[7] + NET chain_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4668 ) N ;
    - chain_in_data[8] + NET chain_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4908 ) N ;
    - chain_in_data[9] + NET chain_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5148 ) N ;
    - chain_in_tag[0] + NET chain_in_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5868 ) N ;
    - chain_in_tag[1] + NET chain_in_tag[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6108 ) N ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6348 ) N ;
    - chain_out_data[0] + NET chain_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 2988 ) N ;
    - chain_out_data[10] + NET chain_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 5388 ) N ;
    - chain_out_data[11] + NET chain_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 5628 ) N ;
    - chain_out_data[1] + NET chain_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 3228 ) N ;
    - chain_out_data[2] + NET chain_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 3468 ) N ;
    - chain_out_data[3] + NET chain_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 3708 ) N ;
    - chain_out_data[4] + NET chain_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 3948 ) N ;
    - chain_out_data[5] + NET chain_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 4188 ) N ;
    - chain_out_data[6] + NET chain_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 4428 ) N ;
    - chain_out_data[7] + NET chain_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 4668 ) N ;
    - chain_out_data[8] + NET chain_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 4908 ) N ;
    - chain_out_data[9] + NET chain_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 5148 ) N ;
    - chain_out_tag[0] + NET chain_out_tag[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 5868 ) N ;
    - chain_out_tag[1] + NET chain_out_tag[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 6108 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101532 6348 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51516 42 ) N ;
    - psum_data[0] + NET psum_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51996 42 ) N ;
    - psum_data[10] + NET psum_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54396 42 ) N ;
    - psum_data[11] + NET psum_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54636 42 ) N ;
    - psum_data[12] + NET psum_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54876 42 ) N ;
    - psum_data[13] + NET psum_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55116 42 ) N ;
    - psum_data[14] + NET psum_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55356 42 ) N ;
    - psum_data[15] + NET psum_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55596 42 ) N ;
    - psum_data[1] + NET psum_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52236 42 ) N ;
    - psum_data[2] + NET psum_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52476 42 ) N ;
    - psum_data[3] + NET psum_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52716 42 ) N ;
    - psum_data[4] + NET psum_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52956 42 ) N ;
    - psum_data[5] + NET psum_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53196 42 ) N ;
    - psum_data[6] + NET psum_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53436 42 ) N ;
    - psum_data[7] + NET psum_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53676 42 ) N ;
    - psum_data[8] + NET psum_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53916 42 ) N ;
    - psum_data[9] + NET psum_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54156 42 ) N ;
    - psum_valid + NET psum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51756 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46956 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45996 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45036 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45276 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45516 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45756 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55836 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56076 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56316 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56556 42 ) N ;
    - tile_index[0] + NET tile_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46236 42 ) N ;
    - tile_index[1] + NET tile_index[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46476 67458 ) S ;
    - tile_index[2] + NET tile_index[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46716 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 22500 ) ( 101574 45000 ) ;
END BLOCKAGES
COMPONENTS 8 ;
    - chain_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - chain_0_buffer BUFx2_ASAP7_75t_L + PLACED ( 22000 1080 ) N ;
    - chain_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 35000 1080 ) N ;
    - chain_1_buffer BUFx2_ASAP7_75t_L + PLACED ( 37000 1080 ) N ;
    - chain_2_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 1080 ) N ;
    - chain_2_buffer BUFx2_ASAP7_75t_L + PLACED ( 52000 1080 ) N ;
    - chain_3_flop SDFHx1_ASAP7_75t_L + PLACED ( 65000 1080 ) N ;
    - chain_3_buffer BUFx2_ASAP7_75t_L + PLACED ( 67000 1080 ) N ;
END COMPONENTS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_flop SI ) + USE SIGNAL ;
    - chain_0_link ( chain_0_flop QN ) ( chain_0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( chain_0_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_flop SI ) + USE SIGNAL ;
    - chain_1_link ( chain_1_flop QN ) ( chain_1_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( chain_1_buffer Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_flop SI ) + USE SIGNAL ;
    - chain_2_link ( chain_2_flop QN ) ( chain_2_buffer A ) + USE SIGNAL ;
    - scan_out[2] ( chain_2_buffer Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_flop SI ) + USE SIGNAL ;
    - chain_3_link ( chain_3_flop QN ) ( chain_3_buffer A ) + USE SIGNAL ;
    - scan_out[3] ( chain_3_buffer Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
