[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the board's 10 pF lies above the output pads' own Liberty limits, inside their tables
[[timing.macro_pin]]
name = ["pad_clk_out/pad", "pad_out_valid/pad", "pad_out_data_*/pad", "pad_ring_dout/pad", "pad_ring_alert/pad"]
reason = "the board load of 10 pF exceeds the output pads' Liberty capacitance limit, and lies inside their delay tables, which reach 30 pF for the 30 mA pads and 15 pF for the 16 mA pads (ring_dout, ring_alert)"

# the pad cells' views join each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan shift: the tester drives and strobes every port against clk_core, a fifth of the 40 ns period either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.clear_toggle", "u_config_ring.core_ack", "u_config_ring.core_request", "u_config_ring.load_toggle", "u_config_ring.sample_ack", "u_config_ring.sample_request", "u_lane_*.u_block_metadata_queue.push_gray", "u_lane_*.u_block_metadata_queue.push_count[2]", "u_lane_*.u_block_metadata_queue.release_gray", "u_lane_*.u_block_metadata_queue.release_count[2]", "u_lane_*.u_range_gain.sweep_done", "u_output_port.read_slot_gray", "u_output_port.read_slot[4]", "u_packer.write_slot_gray", "u_packer.publish_slot[4]"]
reason = "toggles of the ring handshakes, Gray block and slot counters of the metadata queues and the packer buffer, and the sweep-done level, each into a two-flop synchronizer; a Gray counter's top bit equals its binary count's, so synthesis keeps one flop for both and the binary count's top bit is listed"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.core_soft_reset", "u_config_ring.sample_soft_reset", "u_core_domain_reset.held_n", "u_sample_domain_reset.held_n"]
reason = "the soft reset bits into their domain, and each domain's reset into the other domain, each through a two-flop synchronizer ahead of a reset flop clocked in the receiving domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the chip reset reaches only the reset synchronizers of the three domains"

[[crossing]]
scheme = "qualified"
from = ["u_lane_*.u_block_metadata_queue.g_entry*"]
reason = "metadata entries are written on the clk_sample edge that moves the Gray push count, and the core reads an entry two clk_core cycles after the first synchronizer stage takes the count, which the constraints bound to 8.33 ns"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.config_shadow"]
reason = "the shadow is stable while the core copies it, a fixed delay after the synchronized load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.core_snapshot", "u_config_ring.sample_snapshot"]
reason = "status snapshots are held while their request toggle is pending and taken into the holding registers after the synchronized request"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added by the floorplan and placement hooks, and test_mode puts the chain tails on out_data[3:0] in place of the RTL's tie cells"
