s/^\( *- u_lane2 trg_lane + FIXED ( \)2016960 /\12036960 /
s/^\( *- u_record_fifo\.u_record_ram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* ) \)N ;/\1FS ;/
