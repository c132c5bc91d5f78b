# group role pin net, written by eco/start_guard/eco.tcl (make -f flow/eco.mk eco-layout)
012 aoi22 A1 net7821
012 aoi22 A2 eco_status_copy
012 aoi22 B1 _07934_
012 aoi22 B2 spare_g012_one
012 aoi22 Y eco_rdata3_next_n
012 inv0 A eco_rdata3_next_n
012 inv0 Y eco_rdata3_next
012 nor A net8469
012 nor B eco_receiving_copy_n
012 nor Y eco_status_copy
022 aoi22 A1 net12620
022 aoi22 A2 eco_receiving_copy
022 aoi22 B1 net12888
022 aoi22 B2 spare_g022_one
022 aoi22 Y eco_bresp_next_n
022 inv0 A eco_bresp_next_n
022 inv0 Y eco_bresp_next
024 ao22 A1 _05844_
024 ao22 A2 _05845_
024 ao22 Y eco_left_pair_zero
024 nand A _15274_
024 nand B eco_left_pair_zero
024 nand Y eco_receiving
025 ao22 A1 net12620
025 ao22 A2 eco_receiving_copy_n
025 ao22 Y eco_start_launch_next
025 flop CLK clknet_leaf_12_cfg_clk
025 flop D eco_receiving
025 flop QN eco_receiving_copy_n
025 flop SE scan_enable_tree_0_23_out
025 flop SI _00349_
025 inv0 A eco_receiving_copy_n
025 inv0 Y eco_receiving_copy
025 inv1 A eco_start_armed_n_n
025 inv1 Y eco_start_armed_n
025 nand A _06346_
025 nand B _06325_
025 nand Y eco_start_armed_n_n
