name,figure,value
carpinus_nms,bench_frame_cycles,23354
carpinus_nms,cell_area_um2,17620.3
carpinus_nms,core_area_um2,48212
carpinus_nms,die_area_um2,50166.9
carpinus_nms,excepted_endpoints,4
carpinus_nms,exceptions,5
carpinus_nms,hold_slack_ns,0.009337
carpinus_nms,max_delays_ns,0.36
carpinus_nms,period_ns,0.727
carpinus_nms,power_mw,131.353
carpinus_nms,setup_slack_ns,0.018652
carpinus_nms,synth_cells,90739
carpinus_nms,timed_endpoints,127333
carpinus_nms,wire_length_um,921458
carpinus_nms-eco1,bench_frame_cycles,23354
carpinus_nms-eco1,cell_area_um2,17622.5
carpinus_nms-eco1,core_area_um2,48212
carpinus_nms-eco1,die_area_um2,50166.9
carpinus_nms-eco1,excepted_endpoints,4
carpinus_nms-eco1,exceptions,5
carpinus_nms-eco1,hold_slack_ns,0.005526
carpinus_nms-eco1,max_delays_ns,0.36
carpinus_nms-eco1,period_ns,0.727
carpinus_nms-eco1,power_mw,131.357
carpinus_nms-eco1,setup_slack_ns,0.018664
carpinus_nms-eco1,synth_cells,91097
carpinus_nms-eco1,timed_endpoints,127346
carpinus_nms-eco1,wire_length_um,921959
