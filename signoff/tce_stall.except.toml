# generated-by: eco/stall/except.py from the stall stage's plan (make stall-except)
# The [frozen] exceptions of release 1.3: the 25 spares that the fix uses, the 3 start cells with
# a pin on a new net and the 60 nets it changes (new, tapped and rerouted whole), and the
# crossing of the stall flag's snapshot.
[frozen]
except = [
    "spare_c00_05_flop1",
    "spare_c00_05_hold1",
    "spare_c00_05_hold2",
    "spare_c00_09_buf1",
    "spare_c01_01_inv2",
    "spare_c02_02_hold1",
    "spare_c04_00_aoi221",
    "spare_c04_00_inv1",
    "spare_c04_00_inv2",
    "spare_c04_00_nor21",
    "spare_c04_00_oai221",
    "spare_c05_05_flop1",
    "spare_c05_05_flop2",
    "spare_c05_09_inv1",
    "spare_c05_09_nand21",
    "spare_c05_09_nor21",
    "spare_c05_11_aoi221",
    "spare_c07_07_nand21",
    "spare_c07_07_nor21",
    "spare_c07_09_inv1",
    "spare_c07_09_nand21",
    "spare_c07_09_nor21",
    "spare_c08_09_nand21",
    "spare_c09_09_aoi221",
    "spare_c09_09_nand21",
    "u_regs.read_data[21]$_DFFE_PP_",
    "u_regs.status_data[45]$_DFFE_PP_",
    "u_stats.running_reused[2]$_DFF_P_",
    "_014742_",
    "_014743_",
    "_014744_",
    "_014844_",
    "_014896_",
    "_016078_",
    "_016106_",
    "_019429_",
    "fs_n_016432",
    "fs_n_023634",
    "fs_n_023682",
    "fs_n_033044",
    "net10693",
    "net17199",
    "net1891",
    "net1913",
    "net1918",
    "net21202",
    "net333",
    "spare_c00_05_tielo_net",
    "spare_c00_09_tielo_net",
    "spare_c01_01_tielo_net",
    "spare_c02_02_tielo_net",
    "spare_c04_00_tiehi_net",
    "spare_c04_00_tielo_net",
    "spare_c05_05_tielo_net",
    "spare_c05_09_tiehi_net",
    "spare_c05_09_tielo_net",
    "spare_c05_11_tiehi_net",
    "spare_c07_07_tiehi_net",
    "spare_c07_07_tielo_net",
    "spare_c07_09_tiehi_net",
    "spare_c07_09_tielo_net",
    "spare_c08_09_tiehi_net",
    "spare_c09_09_tiehi_net",
    "stall_answer_select",
    "stall_answer_select_n",
    "stall_close_keep",
    "stall_close_load",
    "stall_gap_high",
    "stall_gap_low",
    "stall_held_flag_n",
    "stall_held_next_n",
    "stall_late_n",
    "stall_open_flag",
    "stall_open_n",
    "stall_open_next",
    "stall_read_next",
    "stall_read_old_n",
    "stall_snapshot",
    "stall_snapshot_next",
    "stall_snapshot_scan",
    "stall_stall_held",
    "stall_stall_held_scan",
    "stall_stall_open",
    "stall_stall_open_scan",
    "stall_valid_buffer",
    "stall_valid_ready",
    "stall_wait_high",
    "stall_wait_low",
]

# The plan's count of changed nets is the most that the stage may reroute.
[[goal]]
figure = "nets_rerouted"
max = 60

[[crossing]]
scheme = "qualified"
from = ["spare_c00_05_flop1"]
reason = "stall flag snapshot, the spare flop that holds bit 21 of FRAME_SEARCHED; loaded as the acknowledge rises and held until the next request, like status_data; the APB side takes it on the synchronized acknowledge"
