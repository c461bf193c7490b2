# Well taps, none in the pin channels (their rows are cut)

source flow/common.tcl
load_stage 4_grid

tapcell -tapcell_master $::env(TAPCELL_MASTER) -distance $::env(TAPCELL_DISTANCE) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)
global_connect

save_stage 5_taps
