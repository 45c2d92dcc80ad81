name,figure,value
carpinus_nms,bench_frame_cycles,23354
carpinus_nms,cell_area_um2,18462.6
carpinus_nms,core_area_um2,42578.3
carpinus_nms,die_area_um2,44416.5
carpinus_nms,excepted_endpoints,4
carpinus_nms,exceptions,5
carpinus_nms,hold_slack_ns,0.008332
carpinus_nms,max_delays_ns,0.36
carpinus_nms,period_ns,0.727
carpinus_nms,power_mw,72.6857
carpinus_nms,setup_slack_ns,0.111774
carpinus_nms,synth_cells,93403
carpinus_nms,timed_endpoints,129474
carpinus_nms,wire_length_um,876930
carpinus_nms_1600,bench_frame_cycles,23354
carpinus_nms_1600,cell_area_um2,18462.6
carpinus_nms_1600,core_area_um2,42578.3
carpinus_nms_1600,die_area_um2,44416.5
carpinus_nms_1600,excepted_endpoints,4
carpinus_nms_1600,exceptions,5
carpinus_nms_1600,hold_slack_ns,0.008332
carpinus_nms_1600,max_delays_ns,0.67
carpinus_nms_1600,period_ns,0.625
carpinus_nms_1600,power_mw,78.0808
carpinus_nms_1600,setup_slack_ns,0.009774
carpinus_nms_1600,synth_cells,93403
carpinus_nms_1600,timed_endpoints,129491
carpinus_nms_1600,wire_length_um,876930
