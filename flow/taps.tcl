# Tap cells

set checkpoint 2_power
source flow/open.tcl

# Place taps within reach of every row position, with rows kept out of the macro halos
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo
global_connect

write_db $build/3_taps.odb
