name,figure,value
civet_aie,bench_lanes,4
civet_aie,bench_site_cycles,21165
civet_aie,cell_area_um2,2361.86
civet_aie,core_area_um2,58310.9
civet_aie,die_area_um2,59944.8
civet_aie,excepted_endpoints,6184
civet_aie,exceptions,15
civet_aie,hold_slack_ns,0.005292
civet_aie,max_delays_ns,0.943
civet_aie,period_ns,0.943
civet_aie,power_mw,205.393
civet_aie,setup_slack_ns,0.002384
civet_aie,site_cycles_x_lanes,84660
civet_aie,synth_cells,9024
civet_aie,timed_endpoints,18944
civet_aie,wire_length_um,268286
civet_aie_eco,bench_lanes,4
civet_aie_eco,bench_site_cycles,21165
civet_aie_eco,cell_area_um2,2417.42
civet_aie_eco,core_area_um2,58310.9
civet_aie_eco,die_area_um2,59944.8
civet_aie_eco,excepted_endpoints,6184
civet_aie_eco,exceptions,15
civet_aie_eco,hold_slack_ns,0.002317
civet_aie_eco,max_delays_ns,0.943
civet_aie_eco,period_ns,0.943
civet_aie_eco,power_mw,205.637
civet_aie_eco,setup_slack_ns,0.012583
civet_aie_eco,site_cycles_x_lanes,84660
civet_aie_eco,synth_cells,9024
civet_aie_eco,timed_endpoints,18944
civet_aie_eco,wire_length_um,269703
civet_contour,bench_lanes,4
civet_contour,bench_site_cycles,21265
civet_contour,cell_area_um2,3429.04
civet_contour,core_area_um2,9237.89
civet_contour,die_area_um2,9500.33
civet_contour,excepted_endpoints,7324
civet_contour,exceptions,3
civet_contour,hold_slack_ns,0.015234
civet_contour,max_delays_ns,0.7
civet_contour,period_ns,0.943
civet_contour,power_mw,39.5072
civet_contour,setup_slack_ns,0.141752
civet_contour,synth_cells,20456
civet_contour,timed_endpoints,19108
civet_contour,wire_length_um,135821
civet_contour_eco,bench_lanes,4
civet_contour_eco,bench_site_cycles,21265
civet_contour_eco,cell_area_um2,3496.11
civet_contour_eco,core_area_um2,9237.89
civet_contour_eco,die_area_um2,9500.33
civet_contour_eco,excepted_endpoints,7324
civet_contour_eco,exceptions,3
civet_contour_eco,hold_slack_ns,0.010237
civet_contour_eco,max_delays_ns,0.7
civet_contour_eco,period_ns,0.943
civet_contour_eco,power_mw,39.6133
civet_contour_eco,setup_slack_ns,0.137593
civet_contour_eco,synth_cells,20456
civet_contour_eco,timed_endpoints,19108
civet_contour_eco,wire_length_um,136186
civet_conv,bench_lanes,4
civet_conv,bench_site_cycles,21265
civet_conv,cell_area_um2,4336.35
civet_conv,core_area_um2,10150.5
civet_conv,die_area_um2,10370.5
civet_conv,excepted_endpoints,6862
civet_conv,exceptions,3
civet_conv,hold_slack_ns,0.01034
civet_conv,max_delays_ns,0.7
civet_conv,period_ns,0.943
civet_conv,power_mw,38.4918
civet_conv,setup_slack_ns,0.115567
civet_conv,synth_cells,27156
civet_conv,timed_endpoints,18141
civet_conv,wire_length_um,138814
civet_conv_eco,bench_lanes,4
civet_conv_eco,bench_site_cycles,21265
civet_conv_eco,cell_area_um2,4380.82
civet_conv_eco,core_area_um2,10150.5
civet_conv_eco,die_area_um2,10370.5
civet_conv_eco,excepted_endpoints,6862
civet_conv_eco,exceptions,3
civet_conv_eco,hold_slack_ns,0.009996
civet_conv_eco,max_delays_ns,0.7
civet_conv_eco,period_ns,0.943
civet_conv_eco,power_mw,38.6069
civet_conv_eco,setup_slack_ns,0.052364
civet_conv_eco,synth_cells,27156
civet_conv_eco,timed_endpoints,18141
civet_conv_eco,wire_length_um,139640
